// Pipelined complex multiplier on three real products, 32-bit by 24-bit operands, four stages.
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

  // The four signed sums of b are formed side by side and the conjugate flags only select
  // among them, so that neither flag starts a carry chain.
  logic signed [32:0] a_plus;
  logic signed [32:0] a_minus;
  logic signed [32:0] a_sum_next;

  fit_adder #(
    .WIDTH (33)
  ) u_add_a (
    .a        (33'(a_re)),
    .b        (33'(a_im)),
    .carry_in (1'b0),
    .sum      (a_plus)
  );

  fit_adder #(
    .WIDTH (33)
  ) u_subtract_a (
    .a        (33'(a_re)),
    .b        (~33'(a_im)),
    .carry_in (1'b1),
    .sum      (a_minus)
  );

  assign a_sum_next = conj_a ? a_minus : a_plus;

  logic signed [25:0] b_plus;              // b_re + b_im
  logic signed [25:0] b_minus;             // b_re - b_im
  logic signed [25:0] b_plus_negated;      // -b_re - b_im
  logic signed [25:0] b_minus_negated;     // b_im - b_re
  logic signed [25:0] b_diff_next;
  logic signed [25:0] b_sum_next;

  fit_adder #(
    .WIDTH (26)
  ) u_add_b (
    .a        (26'(b_re)),
    .b        (26'(b_im)),
    .carry_in (1'b0),
    .sum      (b_plus)
  );

  fit_adder #(
    .WIDTH (26)
  ) u_subtract_b (
    .a        (26'(b_re)),
    .b        (~26'(b_im)),
    .carry_in (1'b1),
    .sum      (b_minus)
  );

  // -b_re - b_im is ~b_re + ~b_im + 1 + 1. One carry-save level takes in the first 1 and the
  // carry input the second.
  logic [25:0] negated_sum;
  logic [25:0] negated_carry;

  assign negated_sum   = ~26'(b_re) ^ ~26'(b_im) ^ 26'd1;
  assign negated_carry = ((~26'(b_re) & ~26'(b_im)) | ((~26'(b_re) | ~26'(b_im)) & 26'd1)) << 1;

  fit_adder #(
    .WIDTH (26)
  ) u_add_b_negated (
    .a        (negated_sum),
    .b        (negated_carry),
    .carry_in (1'b1),
    .sum      (b_plus_negated)
  );

  fit_adder #(
    .WIDTH (26)
  ) u_subtract_b_negated (
    .a        (26'(b_im)),
    .b        (~26'(b_re)),
    .carry_in (1'b1),
    .sum      (b_minus_negated)
  );
  assign b_diff_next     = conj_b ? b_plus_negated : b_minus_negated;
  assign b_sum_next      = conj_a ? (conj_b ? b_minus : b_plus) : (conj_b ? b_minus_negated : b_plus_negated);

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
      a_sum    <= a_sum_next;
      a_re_q   <= a_re;
      a_im_q   <= a_im;
      b_re_q   <= b_re;
      b_diff   <= b_diff_next;
      b_sum    <= b_sum_next;
      round_s1 <= round;
      a_sum_n  <= ~a_sum_next;
      a_re_n   <= ~a_re;
      a_im_n   <= ~a_im;
      b_re_n   <= ~b_re;
      b_diff_n <= ~b_diff_next;
      b_sum_n  <= ~b_sum_next;
    end
  end

  // STAGE 2: PARTIAL PRODUCTS
  // Each product is split at bit 12 of b, and each piece again at bit 6, so that the
  // partial products are at most 17 by 8 bits.
  logic signed [56:0] k1_high [4];
  logic signed [56:0] k1_low [4];
  logic signed [56:0] k2_high [4];
  logic signed [56:0] k2_low [4];
  logic signed [56:0] k3_high [4];
  logic signed [56:0] k3_low [4];
  logic               round_s2;

  fit_partial #(
    .A_WIDTH (33),
    .B_WIDTH (12),
    .B_SPLIT (6)
  ) u_k1_high (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a_sum),
    .b     (b_re_q[23:12]),
    .a_n   (a_sum_n),
    .b_n   (b_re_n[23:12]),
    .term  (k1_high)
  );

  fit_partial #(
    .A_WIDTH (33),
    .B_WIDTH (13),
    .B_SPLIT (6)
  ) u_k1_low (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a_sum),
    .b     ({1'b0, b_re_q[11:0]}),
    .a_n   (a_sum_n),
    .b_n   ({1'b1, b_re_n[11:0]}),
    .term  (k1_low)
  );

  fit_partial #(
    .A_WIDTH (32),
    .B_WIDTH (14),
    .B_SPLIT (6)
  ) u_k2_high (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a_re_q),
    .b     (b_diff[25:12]),
    .a_n   (a_re_n),
    .b_n   (b_diff_n[25:12]),
    .term  (k2_high)
  );

  fit_partial #(
    .A_WIDTH (32),
    .B_WIDTH (13),
    .B_SPLIT (6)
  ) u_k2_low (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a_re_q),
    .b     ({1'b0, b_diff[11:0]}),
    .a_n   (a_re_n),
    .b_n   ({1'b1, b_diff_n[11:0]}),
    .term  (k2_low)
  );

  fit_partial #(
    .A_WIDTH (32),
    .B_WIDTH (14),
    .B_SPLIT (6)
  ) u_k3_high (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a_im_q),
    .b     (b_sum[25:12]),
    .a_n   (a_im_n),
    .b_n   (b_sum_n[25:12]),
    .term  (k3_high)
  );

  fit_partial #(
    .A_WIDTH (32),
    .B_WIDTH (13),
    .B_SPLIT (6)
  ) u_k3_low (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (a_im_q),
    .b     ({1'b0, b_sum[11:0]}),
    .a_n   (a_im_n),
    .b_n   ({1'b1, b_sum_n[11:0]}),
    .term  (k3_low)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_s2 <= 1'b0;
    end else begin
      round_s2 <= round_s1;
    end
  end

  // STAGE 3: CARRY-SAVE COMPRESSION
  // Each output is a sum of sixteen partial products and the rounding constant. Six levels
  // of full adders take the terms to a sum and a carry word, which are registered before
  // the carry-propagate add. All words wrap at 57 bits, so the result is exact.
  logic [56:0] round_value;
  logic [56:0] re_terms [17];
  logic [56:0] im_terms [17];
  logic [56:0] re_sum;
  logic [56:0] re_carry;
  logic [56:0] im_sum;
  logic [56:0] im_carry;

  assign round_value = round_s2 ? (57'd1 << ROUND_BIT) : 57'd0;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      re_terms[n]      = k1_high[n] << 12;
      re_terms[n + 4]  = k1_low[n];
      re_terms[n + 8]  = k3_high[n] << 12;
      re_terms[n + 12] = k3_low[n];
      im_terms[n]      = k1_high[n] << 12;
      im_terms[n + 4]  = k1_low[n];
      im_terms[n + 8]  = k2_high[n] << 12;
      im_terms[n + 12] = k2_low[n];
    end
    re_terms[16] = round_value;
    im_terms[16] = round_value;
  end

  fit_compress #(
    .TERMS (17)
  ) u_compress_re (
    .term  (re_terms),
    .sum   (re_sum),
    .carry (re_carry)
  );

  fit_compress #(
    .TERMS (17)
  ) u_compress_im (
    .term  (im_terms),
    .sum   (im_sum),
    .carry (im_carry)
  );

  logic [56:0] re_sum_q;
  logic [56:0] re_carry_q;
  logic [56:0] im_sum_q;
  logic [56:0] im_carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_sum_q   <= '0;
      re_carry_q <= '0;
      im_sum_q   <= '0;
      im_carry_q <= '0;
    end else begin
      re_sum_q   <= re_sum;
      re_carry_q <= re_carry;
      im_sum_q   <= im_sum;
      im_carry_q <= im_carry;
    end
  end

  // STAGE 4: CARRY-PROPAGATE ADD
  logic [56:0] re_total;
  logic [56:0] im_total;

  fit_adder #(
    .WIDTH (57)
  ) u_add_re (
    .a        (re_sum_q),
    .b        (re_carry_q),
    .carry_in (1'b0),
    .sum      (re_total)
  );

  fit_adder #(
    .WIDTH (57)
  ) u_add_im (
    .a        (im_sum_q),
    .b        (im_carry_q),
    .carry_in (1'b0),
    .sum      (im_total)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re <= '0;
      p_im <= '0;
    end else begin
      p_re <= re_total;
      p_im <= im_total;
    end
  end

endmodule
