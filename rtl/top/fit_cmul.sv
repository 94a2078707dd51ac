// Pipelined complex multiplier on three Booth-coded real products, 32-bit by 24-bit operands, four stages.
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

  localparam int SPLIT = 26;               // low bits of the final add, taken in stage 3

  // STAGE 1: PRE-ADDS
  // With x = a (or conj a) and y = b (or conj b), the products are
  // k1 = y_re (x_re + x_im), k2 = x_re (y_im - y_re), k3 = x_im (y_re + y_im),
  // and x y = (k1 - k3) + j (k1 + k2). Both sums of a and both sums of b are formed, and the
  // conjugate flags only select between them. The signs left over (k2 always, k3 unless
  // conj_a) go onto the Booth digits.
  logic signed [32:0] a_plus;
  logic signed [32:0] a_minus;
  logic signed [32:0] a_sum_next;
  logic signed [24:0] b_plus;
  logic signed [24:0] b_minus;
  logic signed [25:0] b_sum_next;
  logic        [12:0] k3_neg_next;

  // The operand registers sit near their own loads in the fitter, so the widest pre-add takes
  // a kept prefix adder to leave room for the wire. The difference has an adder of its own,
  // because conj_a fanned out into the adder inputs missed setup by 0.449 ns at the slow
  // corner in the second multiplier.
  fit_brent_kung_adder #(
    .WIDTH (33)
  ) u_add_a_plus (
    .a        (33'(a_re)),
    .b        (33'(a_im)),
    .carry_in (1'b0),
    .sum      (a_plus)
  );

  fit_brent_kung_adder #(
    .WIDTH (33)
  ) u_add_a_minus (
    .a        (33'(a_re)),
    .b        (~33'(a_im)),
    .carry_in (1'b1),
    .sum      (a_minus)
  );

  assign a_sum_next = conj_a ? a_minus : a_plus;

  assign b_plus     = 25'(b_re) + 25'(b_im);
  assign b_minus    = 25'(b_re) - 25'(b_im);
  assign b_sum_next = 26'(conj_b ? b_minus : b_plus);

  // The digit signs of k3 are registered with the flag already applied, so that conj_a does
  // not fan out through stage 2.
  for (genvar i = 0; i < 13; i++) begin : g_k3_sign
    assign k3_neg_next[i] = b_sum_next[2 * i + 1] ^ !conj_a;
  end

  logic signed [32:0] a_sum;
  logic signed [31:0] a_re_q;
  logic signed [31:0] a_im_q;
  logic signed [23:0] b_re_q;
  logic signed [25:0] b_diff;              // -(y_im - y_re)
  logic signed [25:0] b_sum;               // y_re + y_im
  logic        [12:0] k3_neg;
  logic               round_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_sum    <= '0;
      a_re_q   <= '0;
      a_im_q   <= '0;
      b_re_q   <= '0;
      b_diff   <= '0;
      b_sum    <= '0;
      k3_neg   <= '0;
      round_s1 <= 1'b0;
    end else begin
      a_sum    <= a_sum_next;
      a_re_q   <= a_re;
      a_im_q   <= a_im;
      b_re_q   <= b_re;
      b_diff   <= 26'(conj_b ? b_plus : b_minus);
      b_sum    <= b_sum_next;
      k3_neg   <= k3_neg_next;
      round_s1 <= round;
    end
  end

  // STAGE 2: PARTIAL PRODUCTS AND CARRY-SAVE TREES
  logic [11:0] k1_neg;
  logic [12:0] k2_neg;

  for (genvar i = 0; i < 12; i++) begin : g_k1_sign
    assign k1_neg[i] = b_re_q[2 * i + 1];
  end

  for (genvar i = 0; i < 13; i++) begin : g_k2_sign
    assign k2_neg[i] = !b_diff[2 * i + 1];
  end

  logic [56:0] k1_booth [13];
  logic [56:0] k2_booth [14];
  logic [56:0] k3_booth [14];
  logic [56:0] k1_terms [13];
  logic [56:0] k2_terms [13];
  logic [56:0] k3_terms [13];

  fit_booth #(
    .M_WIDTH (33),
    .Y_WIDTH (24)
  ) u_booth_k1 (
    .multiplicand (a_sum),
    .multiplier   (b_re_q),
    .neg          (k1_neg),
    .term         (k1_booth)
  );

  fit_booth #(
    .M_WIDTH (32),
    .Y_WIDTH (26)
  ) u_booth_k2 (
    .multiplicand (a_re_q),
    .multiplier   (b_diff),
    .neg          (k2_neg),
    .term         (k2_booth)
  );

  fit_booth #(
    .M_WIDTH (32),
    .Y_WIDTH (26)
  ) u_booth_k3 (
    .multiplicand (a_im_q),
    .multiplier   (b_sum),
    .neg          (k3_neg),
    .term         (k3_booth)
  );

  // k1 is shared by both results, so the rounding constant rides on its last term. The last
  // terms of k2 and k3 hold a single correction bit each. They are added in stage 3 to keep
  // both trees at thirteen terms, one level of full adders less.
  always_comb begin
    for (int n = 0; n < 12; n++) begin
      k1_terms[n] = k1_booth[n];
    end
    k1_terms[12] = k1_booth[12] + (round_s1 ? (57'd1 << ROUND_BIT) : 57'd0);
    for (int n = 0; n < 13; n++) begin
      k2_terms[n] = k2_booth[n];
      k3_terms[n] = k3_booth[n];
    end
  end

  logic [56:0] k1_sum;
  logic [56:0] k1_carry;
  logic [56:0] k2_sum;
  logic [56:0] k2_carry;
  logic [56:0] k3_sum;
  logic [56:0] k3_carry;

  fit_carry_save #(
    .TERMS (13)
  ) u_compress_k1 (
    .term  (k1_terms),
    .sum   (k1_sum),
    .carry (k1_carry)
  );

  fit_carry_save #(
    .TERMS (13)
  ) u_compress_k2 (
    .term  (k2_terms),
    .sum   (k2_sum),
    .carry (k2_carry)
  );

  fit_carry_save #(
    .TERMS (13)
  ) u_compress_k3 (
    .term  (k3_terms),
    .sum   (k3_sum),
    .carry (k3_carry)
  );

  logic [56:0] k1_sum_q;
  logic [56:0] k1_carry_q;
  logic [56:0] k2_sum_q;
  logic [56:0] k2_carry_q;
  logic [56:0] k3_sum_q;
  logic [56:0] k3_carry_q;
  logic [56:0] k2_last_q;
  logic [56:0] k3_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k1_sum_q   <= '0;
      k1_carry_q <= '0;
      k2_sum_q   <= '0;
      k2_carry_q <= '0;
      k3_sum_q   <= '0;
      k3_carry_q <= '0;
      k2_last_q  <= '0;
      k3_last_q  <= '0;
    end else begin
      k1_sum_q   <= k1_sum;
      k1_carry_q <= k1_carry;
      k2_sum_q   <= k2_sum;
      k2_carry_q <= k2_carry;
      k3_sum_q   <= k3_sum;
      k3_carry_q <= k3_carry;
      k2_last_q  <= k2_booth[13];
      k3_last_q  <= k3_booth[13];
    end
  end

  // STAGE 3: COMBINATION AND LOW HALF OF THE ADD
  logic [56:0] re_terms [5];
  logic [56:0] im_terms [5];
  logic [56:0] re_sum;
  logic [56:0] re_carry;
  logic [56:0] im_sum;
  logic [56:0] im_carry;

  assign re_terms = '{k1_sum_q, k1_carry_q, k3_sum_q, k3_carry_q, k3_last_q};
  assign im_terms = '{k1_sum_q, k1_carry_q, k2_sum_q, k2_carry_q, k2_last_q};

  fit_carry_save #(
    .TERMS (5)
  ) u_compress_re (
    .term  (re_terms),
    .sum   (re_sum),
    .carry (re_carry)
  );

  fit_carry_save #(
    .TERMS (5)
  ) u_compress_im (
    .term  (im_terms),
    .sum   (im_sum),
    .carry (im_carry)
  );

  logic [SPLIT:0]      re_low_next;
  logic [SPLIT:0]      im_low_next;
  logic [SPLIT:0]      re_low;               // carry out on top
  logic [SPLIT:0]      im_low;
  logic [56-SPLIT:0]   re_high_sum;
  logic [56-SPLIT:0]   re_high_carry;
  logic [56-SPLIT:0]   im_high_sum;
  logic [56-SPLIT:0]   im_high_carry;

  assign re_low_next = (SPLIT + 1)'(re_sum[SPLIT-1:0]) + (SPLIT + 1)'(re_carry[SPLIT-1:0]);
  assign im_low_next = (SPLIT + 1)'(im_sum[SPLIT-1:0]) + (SPLIT + 1)'(im_carry[SPLIT-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_low        <= '0;
      im_low        <= '0;
      re_high_sum   <= '0;
      re_high_carry <= '0;
      im_high_sum   <= '0;
      im_high_carry <= '0;
    end else begin
      re_low        <= re_low_next;
      im_low        <= im_low_next;
      re_high_sum   <= re_sum[56:SPLIT];
      re_high_carry <= re_carry[56:SPLIT];
      im_high_sum   <= im_sum[56:SPLIT];
      im_high_carry <= im_carry[56:SPLIT];
    end
  end

  // STAGE 4: HIGH HALF OF THE ADD
  // The product registers are placed near their loads in the fitter, far from this logic, so
  // the high half takes a kept prefix adder rather than the near-ripple chain of a plain add.
  logic [56-SPLIT:0] re_high;
  logic [56-SPLIT:0] im_high;

  fit_brent_kung_adder #(
    .WIDTH (57 - SPLIT)
  ) u_add_re (
    .a        (re_high_sum),
    .b        (re_high_carry),
    .carry_in (re_low[SPLIT]),
    .sum      (re_high)
  );

  fit_brent_kung_adder #(
    .WIDTH (57 - SPLIT)
  ) u_add_im (
    .a        (im_high_sum),
    .b        (im_high_carry),
    .carry_in (im_low[SPLIT]),
    .sum      (im_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re <= '0;
      p_im <= '0;
    end else begin
      p_re <= {re_high, re_low[SPLIT-1:0]};
      p_im <= {im_high, im_low[SPLIT-1:0]};
    end
  end

endmodule
