// Four registered partial products of a signed product, aligned for a common sum.
module fit_partial #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 24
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
  // wider than 17 by 14 bits and each fits in one cycle at the slow corner. Every half
  // is taken from a or b for one product and from its complement for the other. Where
  // the complements come from flops of their own, this halves the load on each flop.
  logic signed [A_WIDTH-17:0] a_high;
  logic signed [16:0]         a_low;
  logic signed [B_WIDTH-13:0] b_high;
  logic signed [12:0]         b_low;
  logic signed [A_WIDTH-17:0] a_high_copy;
  logic signed [16:0]         a_low_copy;
  logic signed [B_WIDTH-13:0] b_high_copy;
  logic signed [12:0]         b_low_copy;

  assign a_high      = a[A_WIDTH-1:16];
  assign a_low       = {1'b0, a[15:0]};
  assign b_high      = b[B_WIDTH-1:12];
  assign b_low       = {1'b0, b[11:0]};
  assign a_high_copy = ~a_n[A_WIDTH-1:16];
  assign a_low_copy  = {1'b0, ~a_n[15:0]};
  assign b_high_copy = ~b_n[B_WIDTH-1:12];
  assign b_low_copy  = {1'b0, ~b_n[11:0]};

  // PARTIAL PRODUCTS
  logic signed [A_WIDTH+B_WIDTH-29:0] high_high;
  logic signed [A_WIDTH-4:0]          high_low;
  logic signed [B_WIDTH+4:0]          low_high;
  logic signed [29:0]                 low_low;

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

  assign term[0] = 57'(high_high) <<< 28;
  assign term[1] = 57'(high_low) <<< 16;
  assign term[2] = 57'(low_high) <<< 12;
  assign term[3] = 57'(low_low);

endmodule
