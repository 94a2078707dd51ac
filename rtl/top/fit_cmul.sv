// Pipelined complex multiplier, 32-bit by 24-bit operands, three register stages.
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

  // OPERAND HALVES
  // Upper halves are signed, lower halves unsigned, so that every multiplier of the
  // first stage is at most 17 by 13 bits.
  logic signed [15:0] a_high [2];
  logic signed [16:0] a_low  [2];
  logic signed [11:0] b_high [2];
  logic signed [12:0] b_low  [2];

  assign a_high[0] = a_re[31:16];
  assign a_high[1] = a_im[31:16];
  assign a_low[0]  = {1'b0, a_re[15:0]};
  assign a_low[1]  = {1'b0, a_im[15:0]};
  assign b_high[0] = b_re[23:12];
  assign b_high[1] = b_im[23:12];
  assign b_low[0]  = {1'b0, b_re[11:0]};
  assign b_low[1]  = {1'b0, b_im[11:0]};

  // STAGE 1: PARTIAL PRODUCTS, index 2*a + b with 0 = real and 1 = imaginary
  logic signed [27:0] high_high [4];
  logic signed [28:0] high_low  [4];
  logic signed [28:0] low_high  [4];
  logic signed [29:0] low_low   [4];
  logic [1:0]         conj_s1;
  logic               round_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        high_high[n] <= '0;
        high_low[n]  <= '0;
        low_high[n]  <= '0;
        low_low[n]   <= '0;
      end
      conj_s1  <= '0;
      round_s1 <= 1'b0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        high_high[n] <= a_high[n / 2] * b_high[n % 2];
        high_low[n]  <= a_high[n / 2] * b_low[n % 2];
        low_high[n]  <= a_low[n / 2] * b_high[n % 2];
        low_low[n]   <= a_low[n / 2] * b_low[n % 2];
      end
      conj_s1  <= {conj_a, conj_b};
      round_s1 <= round;
    end
  end

  // STAGE 2: REAL PRODUCTS rr, ri, ir, ii
  // The subtrahend of the complex combine is inverted here, and its +1 and the rounding
  // constant go to stage 3 as a third operand, so that stage 3 is one adder per output.
  logic signed [55:0] product_sum [4];
  logic signed [55:0] real_product [4];
  logic [3:0]         invert;
  logic [56:0]        extra_re;
  logic [56:0]        extra_im;
  logic [56:0]        round_value;

  assign round_value = round_s1 ? (57'd1 << ROUND_BIT) : 57'd0;

  // conj(a)*b: re = rr + ii, im = ri - ir; a*conj(b): re = rr + ii, im = ir - ri
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      product_sum[n] = (56'(high_high[n]) <<< 28) + (56'(high_low[n]) <<< 16)
                       + (56'(low_high[n]) <<< 12) + 56'(low_low[n]);
    end
    invert[0] = 1'b0;
    invert[3] = !(conj_s1[1] ^ conj_s1[0]);
    invert[2] = conj_s1[1];
    invert[1] = !conj_s1[1] && conj_s1[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        real_product[n] <= '0;
      end
      extra_re <= '0;
      extra_im <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        real_product[n] <= invert[n] ? ~product_sum[n] : product_sum[n];
      end
      extra_re <= round_value + 57'(invert[3]);
      extra_im <= round_value + 57'(invert[1] || invert[2]);
    end
  end

  // STAGE 3: COMPLEX COMBINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re <= '0;
      p_im <= '0;
    end else begin
      p_re <= 57'(real_product[0]) + 57'(real_product[3]) + extra_re;
      p_im <= 57'(real_product[1]) + 57'(real_product[2]) + extra_im;
    end
  end

endmodule
