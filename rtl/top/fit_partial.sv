// Four registered partial products of a signed product, aligned for a common sum.
module fit_partial #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 24,
  parameter int A_SPLIT = 16,              // width of the unsigned low halves
  parameter int B_SPLIT = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic signed [A_WIDTH-1:0] a_n,      // complements of a and b
  input  logic signed [B_WIDTH-1:0] b_n,
  output logic signed [56:0]        term [4]   // a * b = term[0] + term[1] + term[2] + term[3]
);

  // OPERAND HALVES
  // Upper halves are signed and lower halves unsigned, so that no partial product is
  // wider than 17 by 14 bits with the default splits. Every half
  // is taken from a or b for one product and from its complement for the other. Where
  // the complements come from flops of their own, this halves the load on each flop.
  logic signed [A_WIDTH-A_SPLIT-1:0] a_high;
  logic signed [A_SPLIT:0]           a_low;
  logic signed [B_WIDTH-B_SPLIT-1:0] b_high;
  logic signed [B_SPLIT:0]           b_low;
  logic signed [A_WIDTH-A_SPLIT-1:0] a_high_copy;
  logic signed [A_SPLIT:0]           a_low_copy;
  logic signed [B_WIDTH-B_SPLIT-1:0] b_high_copy;
  logic signed [B_SPLIT:0]           b_low_copy;

  assign a_high      = a[A_WIDTH-1:A_SPLIT];
  assign a_low       = {1'b0, a[A_SPLIT-1:0]};
  assign b_high      = b[B_WIDTH-1:B_SPLIT];
  assign b_low       = {1'b0, b[B_SPLIT-1:0]};
  assign a_high_copy = ~a_n[A_WIDTH-1:A_SPLIT];
  assign a_low_copy  = {1'b0, ~a_n[A_SPLIT-1:0]};
  assign b_high_copy = ~b_n[B_WIDTH-1:B_SPLIT];
  assign b_low_copy  = {1'b0, ~b_n[B_SPLIT-1:0]};

  // PARTIAL PRODUCTS
  logic signed [A_WIDTH+B_WIDTH-A_SPLIT-B_SPLIT-1:0] high_high;
  logic signed [A_WIDTH-A_SPLIT+B_SPLIT:0]           high_low;
  logic signed [B_WIDTH-B_SPLIT+A_SPLIT:0]           low_high;
  logic signed [A_SPLIT+B_SPLIT+1:0]                 low_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_high <= '0;
      high_low  <= '0;
      low_high  <= '0;
      low_low   <= '0;
    end else begin
      high_high <= a_high * b_high;
      high_low  <= a_high_copy * b_low;
      low_high  <= a_low * b_high_copy;
      low_low   <= a_low_copy * b_low_copy;
    end
  end

  assign term[0] = 57'(high_high) <<< (A_SPLIT + B_SPLIT);
  assign term[1] = 57'(high_low) <<< A_SPLIT;
  assign term[2] = 57'(low_high) <<< B_SPLIT;
  assign term[3] = 57'(low_low);

endmodule
