// Signed product over two register stages, partial products and then their sum.
module fit_product #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 24
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [56:0]        product
);

  logic signed [56:0] term [4];

  fit_partial #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH)
  ) u_partial (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a),
    .b     (b),
    .a_n   (~a),
    .b_n   (~b),
    .term  (term)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= term[0] + term[1] + term[2] + term[3];
    end
  end

endmodule
