// Normalized reciprocal of the positive gain denominator by restoring division.
module fit_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [47:0] denominator,
  output logic        done,
  output logic [5:0]  msb,          // position of the leading one
  output logic [22:0] quotient      // floor(2^45 / mantissa), mantissa = top 24 bits
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    DIVIDE
  } state_t;

  state_t      state;
  logic [47:0] value;
  logic [23:0] mantissa;
  logic [24:0] remainder;
  logic [4:0]  bit_count;
  logic [5:0]  leading;

  // LEADING ONE
  // The leading one is found as a one-hot vector and the mantissa is an AND-OR select over
  // it, because a priority loop here maps to a 48-stage chain.
  logic [47:0] above;                     // some bit above i is set
  logic [47:0] first;                     // one-hot leading one
  logic [23:0] normalized;

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      above[i] = (value >> (i + 1)) != 48'd0;
    end
    first   = value & ~above;
    leading = '0;
    normalized = '0;
    for (int i = 0; i < 48; i++) begin
      leading = leading | ({6{first[i]}} & 6'(i));
      if (i >= 23) begin
        normalized = normalized | ({24{first[i]}} & 24'(value >> (i - 23)));
      end
    end
  end

  logic [24:0] doubled;
  logic [25:0] trial;

  assign doubled = {remainder[23:0], 1'b0};

  // The borrow out selects both the new remainder and the quotient bit, so the subtraction is
  // kept as a prefix tree rather than the ripple carry that the mapper makes of it.
  fit_adder #(
    .WIDTH (26)
  ) u_trial (
    .a        ({1'b0, doubled}),
    .b        (~{2'b00, mantissa}),
    .carry_in (1'b1),
    .sum      (trial)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      value     <= '0;
      mantissa  <= '0;
      remainder <= '0;
      bit_count <= '0;
      msb       <= '0;
      quotient  <= '0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            value <= denominator;
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          msb       <= leading;
          mantissa  <= normalized;
          remainder <= 25'h0400000;
          quotient  <= '0;
          bit_count <= 5'd22;
          state     <= DIVIDE;
        end
        DIVIDE: begin
          if (!trial[25]) begin
            remainder <= trial[24:0];
            quotient  <= {quotient[21:0], 1'b1};
          end else begin
            remainder <= doubled;
            quotient  <= {quotient[21:0], 1'b0};
          end
          if (bit_count == 5'd0) begin
            done  <= 1'b1;
            state <= IDLE;
          end else begin
            bit_count <= bit_count - 5'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
