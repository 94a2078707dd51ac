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

  localparam int A_SPLIT = 17;             // low bits of the pre-add of a
  localparam int B_SPLIT = 13;             // low bits of the pre-adds of b
  localparam int BLOCK   = 19;             // bits per block of the final add

  // STAGE 1: PRE-ADDS
  // With x = a (or conj a) and y = b (or conj b), the products are
  // k1 = y_re (x_re + x_im), k2 = x_re (y_im - y_re), k3 = x_im (y_re + y_im),
  // and x y = (k1 - k3) + j (k1 + k2). Both sums of a and both sums of b are formed, and the
  // conjugate flags only select between them. The signs left over (k2 always, k3 unless
  // conj_a) go onto the Booth digits.
  // Every pre-add is cut into a low and a high half that are added side by side, and the carry
  // between them is registered instead of added. A pre-add s thus reaches stage 2 as
  // s0 + c 2^SPLIT. The Booth rows multiply s0, and c times the other operand joins the sum as
  // one more term. This keeps the mapper from turning a full-width add into one ripple carry.
  logic signed [33:0] a_re_wide;
  logic signed [33:0] a_im_wide;
  logic signed [25:0] b_re_wide;
  logic signed [25:0] b_im_wide;

  assign a_re_wide = 34'(a_re);
  assign a_im_wide = 34'(a_im);
  assign b_re_wide = 26'(b_re);
  assign b_im_wide = 26'(b_im);

  logic [A_SPLIT:0]    a_plus_low;         // carry out on top
  logic [A_SPLIT:0]    a_minus_low;
  logic [33-A_SPLIT:0] a_plus_high;
  logic [33-A_SPLIT:0] a_minus_high;
  logic [B_SPLIT:0]    b_plus_low;
  logic [B_SPLIT:0]    b_minus_low;
  logic [25-B_SPLIT:0] b_plus_high;
  logic [25-B_SPLIT:0] b_minus_high;

  assign a_plus_low   = (A_SPLIT + 1)'(a_re[A_SPLIT-1:0]) + (A_SPLIT + 1)'(a_im[A_SPLIT-1:0]);
  assign a_minus_low  = (A_SPLIT + 1)'(a_re[A_SPLIT-1:0]) + {1'b0, ~a_im[A_SPLIT-1:0]} + (A_SPLIT + 1)'(1);
  assign a_plus_high  = a_re_wide[33:A_SPLIT] + a_im_wide[33:A_SPLIT];
  assign a_minus_high = a_re_wide[33:A_SPLIT] + ~a_im_wide[33:A_SPLIT];

  assign b_plus_low   = (B_SPLIT + 1)'(b_re[B_SPLIT-1:0]) + (B_SPLIT + 1)'(b_im[B_SPLIT-1:0]);
  assign b_minus_low  = (B_SPLIT + 1)'(b_re[B_SPLIT-1:0]) + {1'b0, ~b_im[B_SPLIT-1:0]} + (B_SPLIT + 1)'(1);
  assign b_plus_high  = b_re_wide[25:B_SPLIT] + b_im_wide[25:B_SPLIT];
  assign b_minus_high = b_re_wide[25:B_SPLIT] + ~b_im_wide[25:B_SPLIT];

  logic [33:0] a_sum_next;
  logic        a_carry_next;
  logic [25:0] b_plus;
  logic [25:0] b_minus;
  logic [25:0] b_sum_next;
  logic [12:0] k3_neg_next;

  assign a_sum_next   = conj_a ? {a_minus_high, a_minus_low[A_SPLIT-1:0]} : {a_plus_high, a_plus_low[A_SPLIT-1:0]};
  assign a_carry_next = conj_a ? a_minus_low[A_SPLIT] : a_plus_low[A_SPLIT];

  assign b_plus     = {b_plus_high, b_plus_low[B_SPLIT-1:0]};
  assign b_minus    = {b_minus_high, b_minus_low[B_SPLIT-1:0]};
  assign b_sum_next = conj_b ? b_minus : b_plus;

  // The digit signs of k3 are registered with the flag already applied, so that conj_a does
  // not fan out through stage 2.
  for (genvar i = 0; i < 13; i++) begin : g_k3_sign
    assign k3_neg_next[i] = b_sum_next[2 * i + 1] ^ !conj_a;
  end

  logic signed [33:0] a_sum;
  logic               a_carry;
  logic signed [31:0] a_re_q;
  logic signed [31:0] a_im_q;
  logic signed [23:0] b_re_q;
  logic signed [25:0] b_diff;              // -(y_im - y_re), less diff_carry 2^B_SPLIT
  logic               diff_carry;
  logic signed [25:0] b_sum;               // y_re + y_im, less sum_carry 2^B_SPLIT
  logic               sum_carry;
  logic        [12:0] k3_neg;
  logic               k3_negate;
  logic               round_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_sum      <= '0;
      a_carry    <= 1'b0;
      a_re_q     <= '0;
      a_im_q     <= '0;
      b_re_q     <= '0;
      b_diff     <= '0;
      diff_carry <= 1'b0;
      b_sum      <= '0;
      sum_carry  <= 1'b0;
      k3_neg     <= '0;
      k3_negate  <= 1'b0;
      round_s1   <= 1'b0;
    end else begin
      a_sum      <= a_sum_next;
      a_carry    <= a_carry_next;
      a_re_q     <= a_re;
      a_im_q     <= a_im;
      b_re_q     <= b_re;
      b_diff     <= conj_b ? b_plus : b_minus;
      diff_carry <= conj_b ? b_plus_low[B_SPLIT] : b_minus_low[B_SPLIT];
      b_sum      <= b_sum_next;
      sum_carry  <= conj_b ? b_minus_low[B_SPLIT] : b_plus_low[B_SPLIT];
      k3_neg     <= k3_neg_next;
      k3_negate  <= !conj_a;
      round_s1   <= round;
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
    .M_WIDTH (34),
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

  // The k1 tree takes the carry term of its own pre-add. The last Booth terms hold single
  // correction bits and go to stage 3, together with the rounding constant, the carry terms of
  // k2 and k3 and the +1 of their negation, so that every tree stays at thirteen terms.
  always_comb begin
    for (int n = 0; n < 12; n++) begin
      k1_terms[n] = k1_booth[n];
    end
    k1_terms[12] = a_carry ? (57'(b_re_q) << A_SPLIT) : 57'd0;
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

  logic [56:0] round_term;
  logic [56:0] re_bits_next;
  logic [56:0] im_bits_next;
  logic [56:0] k2_carry_term;
  logic [56:0] k3_carry_term;

  // The single bits sit in distinct columns, so the additions below reduce to wiring.
  assign round_term    = round_s1 ? (57'd1 << ROUND_BIT) : 57'd0;
  assign re_bits_next  = k1_booth[12] + k3_booth[13] + round_term + (57'(sum_carry && k3_negate) << B_SPLIT);
  assign im_bits_next  = k1_booth[12] + k2_booth[13] + round_term + (57'(diff_carry) << B_SPLIT);
  assign k2_carry_term = diff_carry ? (~57'(a_re_q) << B_SPLIT) : 57'd0;
  assign k3_carry_term = sum_carry ? ((57'(a_im_q) ^ {57{k3_negate}}) << B_SPLIT) : 57'd0;

  logic [56:0] k1_sum_q;
  logic [56:0] k1_carry_q;
  logic [56:0] k2_sum_q;
  logic [56:0] k2_carry_q;
  logic [56:0] k3_sum_q;
  logic [56:0] k3_carry_q;
  logic [56:0] k2_extra_q;                 // carry term of k2
  logic [56:0] k3_extra_q;
  logic [56:0] re_bits_q;                  // single bits of the real part
  logic [56:0] im_bits_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k1_sum_q   <= '0;
      k1_carry_q <= '0;
      k2_sum_q   <= '0;
      k2_carry_q <= '0;
      k3_sum_q   <= '0;
      k3_carry_q <= '0;
      k2_extra_q <= '0;
      k3_extra_q <= '0;
      re_bits_q  <= '0;
      im_bits_q  <= '0;
    end else begin
      k1_sum_q   <= k1_sum;
      k1_carry_q <= k1_carry;
      k2_sum_q   <= k2_sum;
      k2_carry_q <= k2_carry;
      k3_sum_q   <= k3_sum;
      k3_carry_q <= k3_carry;
      k2_extra_q <= k2_carry_term;
      k3_extra_q <= k3_carry_term;
      re_bits_q  <= re_bits_next;
      im_bits_q  <= im_bits_next;
    end
  end

  // STAGE 3: COMBINATION AND BLOCK SUMS
  logic [56:0] re_terms [6];
  logic [56:0] im_terms [6];
  logic [56:0] re_sum;
  logic [56:0] re_carry;
  logic [56:0] im_sum;
  logic [56:0] im_carry;

  assign re_terms = '{k1_sum_q, k1_carry_q, k3_sum_q, k3_carry_q, k3_extra_q, re_bits_q};
  assign im_terms = '{k1_sum_q, k1_carry_q, k2_sum_q, k2_carry_q, k2_extra_q, im_bits_q};

  fit_carry_save #(
    .TERMS (6)
  ) u_compress_re (
    .term  (re_terms),
    .sum   (re_sum),
    .carry (re_carry)
  );

  fit_carry_save #(
    .TERMS (6)
  ) u_compress_im (
    .term  (im_terms),
    .sum   (im_sum),
    .carry (im_carry)
  );

  // The three blocks are added side by side, each without a carry in. The middle block also
  // records whether a carry in would pass through it, which is the case exactly when its sum
  // and carry words have no column with equal bits.
  logic [BLOCK:0]   re_low;                // carry out on top
  logic [BLOCK:0]   re_middle;
  logic             re_middle_through;
  logic [BLOCK-1:0] re_high;
  logic [BLOCK:0]   im_low;
  logic [BLOCK:0]   im_middle;
  logic             im_middle_through;
  logic [BLOCK-1:0] im_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_low            <= '0;
      re_middle         <= '0;
      re_middle_through <= 1'b0;
      re_high           <= '0;
      im_low            <= '0;
      im_middle         <= '0;
      im_middle_through <= 1'b0;
      im_high           <= '0;
    end else begin
      re_low            <= (BLOCK + 1)'(re_sum[BLOCK-1:0]) + (BLOCK + 1)'(re_carry[BLOCK-1:0]);
      re_middle         <= (BLOCK + 1)'(re_sum[2*BLOCK-1:BLOCK]) + (BLOCK + 1)'(re_carry[2*BLOCK-1:BLOCK]);
      re_middle_through <= &(re_sum[2*BLOCK-1:BLOCK] ^ re_carry[2*BLOCK-1:BLOCK]);
      re_high           <= re_sum[56:2*BLOCK] + re_carry[56:2*BLOCK];
      im_low            <= (BLOCK + 1)'(im_sum[BLOCK-1:0]) + (BLOCK + 1)'(im_carry[BLOCK-1:0]);
      im_middle         <= (BLOCK + 1)'(im_sum[2*BLOCK-1:BLOCK]) + (BLOCK + 1)'(im_carry[2*BLOCK-1:BLOCK]);
      im_middle_through <= &(im_sum[2*BLOCK-1:BLOCK] ^ im_carry[2*BLOCK-1:BLOCK]);
      im_high           <= im_sum[56:2*BLOCK] + im_carry[56:2*BLOCK];
    end
  end

  // STAGE 4: BLOCK CARRIES
  logic re_high_in;
  logic im_high_in;

  assign re_high_in = re_middle[BLOCK] || (re_middle_through && re_low[BLOCK]);
  assign im_high_in = im_middle[BLOCK] || (im_middle_through && im_low[BLOCK]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re <= '0;
      p_im <= '0;
    end else begin
      p_re <= {re_high + BLOCK'(re_high_in), re_middle[BLOCK-1:0] + BLOCK'(re_low[BLOCK]), re_low[BLOCK-1:0]};
      p_im <= {im_high + BLOCK'(im_high_in), im_middle[BLOCK-1:0] + BLOCK'(im_low[BLOCK]), im_low[BLOCK-1:0]};
    end
  end

endmodule
