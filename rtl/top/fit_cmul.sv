// Pipelined complex multiplier on three real products, 32-bit by 24-bit operands.
module fit_cmul #(
  parameter int ROUND_BIT = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               conj_a,
  input  logic               conj_b,
  input  logic               round,         // add 2^ROUND_BIT to both results
  input  logic signed [31:0] a_re,
  input  logic signed [31:0] a_im,
  input  logic signed [23:0] b_re,
  input  logic signed [23:0] b_im,
  output logic signed [56:0] p_re,
  output logic signed [56:0] p_im
);

  // STAGE 1: PRE-ADDS
  // With x = a (or conj a) and y = b (or conj b), the products are
  // k1 = y_re (x_re + x_im), k2 = x_re (y_im - y_re), k3 = x_im (y_re + y_im),
  // and x y = (k1 - k3) + j (k1 + k2). The sign of x_im is moved onto the last
  // factor of k3, so that stage 3 only adds. Every sum is exact, so results equal
  // the four-product form bit for bit.
  logic signed [32:0] a_sum;
  logic signed [31:0] a_re_q;
  logic signed [31:0] a_im_q;
  logic signed [23:0] b_re_q;
  logic signed [25:0] b_diff;
  logic signed [25:0] b_sum;
  logic               round_s1;
  logic signed [32:0] a_sum_n;             // complements for the second half of the loads
  logic signed [31:0] a_re_n;
  logic signed [31:0] a_im_n;
  logic signed [23:0] b_re_n;
  logic signed [25:0] b_diff_n;
  logic signed [25:0] b_sum_n;

  logic signed [25:0] b_im_signed;
  logic signed [25:0] b_total;

  assign b_im_signed = conj_b ? -26'(b_im) : 26'(b_im);
  assign b_total     = 26'(b_re) + b_im_signed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_sum    <= '0;
      a_re_q   <= '0;
      a_im_q   <= '0;
      b_re_q   <= '0;
      b_diff   <= '0;
      b_sum    <= '0;
      round_s1 <= 1'b0;
      a_sum_n  <= '1;
      a_re_n   <= '1;
      a_im_n   <= '1;
      b_re_n   <= '1;
      b_diff_n <= '1;
      b_sum_n  <= '1;
    end else begin
      a_sum    <= conj_a ? 33'(a_re) - 33'(a_im) : 33'(a_re) + 33'(a_im);
      a_re_q   <= a_re;
      a_im_q   <= a_im;
      b_re_q   <= b_re;
      b_diff   <= b_im_signed - 26'(b_re);
      b_sum    <= conj_a ? b_total : -b_total;
      round_s1 <= round;
      a_sum_n  <= ~(conj_a ? 33'(a_re) - 33'(a_im) : 33'(a_re) + 33'(a_im));
      a_re_n   <= ~a_re;
      a_im_n   <= ~a_im;
      b_re_n   <= ~b_re;
      b_diff_n <= ~(b_im_signed - 26'(b_re));
      b_sum_n  <= ~(conj_a ? b_total : -b_total);
    end
  end

  // STAGE 2: PARTIAL PRODUCTS
  logic signed [56:0] k1 [4];
  logic signed [56:0] k2 [4];
  logic signed [56:0] k3 [4];
  logic               round_s2;

  fit_partial #(
    .A_WIDTH (33),
    .B_WIDTH (24)
  ) u_k1 (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a_sum),
    .b     (b_re_q),
    .a_n   (a_sum_n),
    .b_n   (b_re_n),
    .term  (k1)
  );

  fit_partial #(
    .A_WIDTH (32),
    .B_WIDTH (26)
  ) u_k2 (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a_re_q),
    .b     (b_diff),
    .a_n   (a_re_n),
    .b_n   (b_diff_n),
    .term  (k2)
  );

  fit_partial #(
    .A_WIDTH (32),
    .B_WIDTH (26)
  ) u_k3 (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a_im_q),
    .b     (b_sum),
    .a_n   (a_im_n),
    .b_n   (b_sum_n),
    .term  (k3)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_s2 <= 1'b0;
    end else begin
      round_s2 <= round_s1;
    end
  end

  // STAGE 3: COMPLEX COMBINE
  // Each output is one sum of eight partial products, so it maps to a single carry-save tree.
  logic [56:0] round_value;

  assign round_value = round_s2 ? (57'd1 << ROUND_BIT) : 57'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re <= '0;
      p_im <= '0;
    end else begin
      p_re <= k1[0] + k1[1] + k1[2] + k1[3] + k3[0] + k3[1] + k3[2] + k3[3] + round_value;
      p_im <= k1[0] + k1[1] + k1[2] + k1[3] + k2[0] + k2[1] + k2[2] + k2[3] + round_value;
    end
  end

endmodule
