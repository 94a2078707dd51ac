// Polyphase root-raised-cosine shaper at two samples per symbol.
module lane_shaper #(
  parameter int TAPS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2*TAPS-1:0][15:0]    coefficients,
  input  logic                       symbol_load,
  input  logic signed [11:0]         mapped_i,
  input  logic signed [11:0]         mapped_q,
  input  logic                       mapped_valid,
  output logic signed [11:0]         sample_i,
  output logic signed [11:0]         sample_q,
  output logic                       sample_valid
);

  // Each 12x16 product is formed as two 12x8 halves, and the halves are summed
  // separately, because a full product or a 30-bit carry chain does not fit one
  // cycle at the slow corner. acc = 256*sum(hi) + sum(lo) is exact.
  localparam int GROUPS = (TAPS + 2) / 3;

  logic signed [11:0] history_i [TAPS];
  logic signed [11:0] history_q [TAPS];
  logic signed [11:0] older_i [1:TAPS-1];
  logic signed [11:0] older_q [1:TAPS-1];
  logic signed [15:0] coefficient [TAPS];

  logic signed [19:0] lo_i [TAPS];
  logic signed [19:0] lo_q [TAPS];
  logic signed [19:0] hi_i [TAPS];
  logic signed [19:0] hi_q [TAPS];

  logic signed [21:0] group_lo_i [GROUPS];
  logic signed [21:0] group_lo_q [GROUPS];
  logic signed [21:0] group_hi_i [GROUPS];
  logic signed [21:0] group_hi_q [GROUPS];

  logic signed [21:0] group_sum_lo_i [GROUPS];
  logic signed [21:0] group_sum_lo_q [GROUPS];
  logic signed [21:0] group_sum_hi_i [GROUPS];
  logic signed [21:0] group_sum_hi_q [GROUPS];
  logic signed [23:0] total_sum_lo_i;
  logic signed [23:0] total_sum_lo_q;
  logic signed [23:0] total_sum_hi_i;
  logic signed [23:0] total_sum_hi_q;

  logic signed [15:0] round_lo_i;
  logic signed [15:0] round_lo_q;
  logic signed [23:0] total_hi_i;
  logic signed [23:0] total_hi_q;

  logic [2:0]         valid_pipe;

  // SYMBOL HISTORY
  // the mapper register is the newest symbol s[k]
  assign history_i[0] = mapped_i;
  assign history_q[0] = mapped_q;

  for (genvar t = 1; t < TAPS; t++) begin : g_history
    assign history_i[t] = older_i[t];
    assign history_q[t] = older_q[t];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 1; t < TAPS; t++) begin
        older_i[t] <= '0;
        older_q[t] <= '0;
      end
    end else if (symbol_load) begin
      for (int t = 1; t < TAPS; t++) begin
        older_i[t] <= history_i[t-1];
        older_q[t] <= history_q[t-1];
      end
    end
  end

  // PHASE COEFFICIENTS
  // selected a cycle early: phase 0 follows a symbol load, phase 1 otherwise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        coefficient[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        coefficient[t] <= symbol_load ? coefficients[2*t] : coefficients[2*t+1];
      end
    end
  end

  // HALF PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        lo_i[t] <= '0;
        lo_q[t] <= '0;
        hi_i[t] <= '0;
        hi_q[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        lo_i[t] <= history_i[t] * $signed({1'b0, coefficient[t][7:0]});
        lo_q[t] <= history_q[t] * $signed({1'b0, coefficient[t][7:0]});
        hi_i[t] <= history_i[t] * $signed(coefficient[t][15:8]);
        hi_q[t] <= history_q[t] * $signed(coefficient[t][15:8]);
      end
    end
  end

  // GROUP SUMS OF THREE TAPS
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum_lo_i[g] = '0;
      group_sum_lo_q[g] = '0;
      group_sum_hi_i[g] = '0;
      group_sum_hi_q[g] = '0;
      for (int t = 0; t < TAPS; t++) begin
        if (t / 3 == g) begin
          group_sum_lo_i[g] = group_sum_lo_i[g] + 22'(lo_i[t]);
          group_sum_lo_q[g] = group_sum_lo_q[g] + 22'(lo_q[t]);
          group_sum_hi_i[g] = group_sum_hi_i[g] + 22'(hi_i[t]);
          group_sum_hi_q[g] = group_sum_hi_q[g] + 22'(hi_q[t]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_lo_i[g] <= '0;
        group_lo_q[g] <= '0;
        group_hi_i[g] <= '0;
        group_hi_q[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_lo_i[g] <= group_sum_lo_i[g];
        group_lo_q[g] <= group_sum_lo_q[g];
        group_hi_i[g] <= group_sum_hi_i[g];
        group_hi_q[g] <= group_sum_hi_q[g];
      end
    end
  end

  // TOTALS AND ROUNDING
  // 2^14 is the rounding half of the final shift by 15, added to the low half
  always_comb begin
    total_sum_lo_i = 24'sd16384;
    total_sum_lo_q = 24'sd16384;
    total_sum_hi_i = '0;
    total_sum_hi_q = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_sum_lo_i = total_sum_lo_i + 24'(group_lo_i[g]);
      total_sum_lo_q = total_sum_lo_q + 24'(group_lo_q[g]);
      total_sum_hi_i = total_sum_hi_i + 24'(group_hi_i[g]);
      total_sum_hi_q = total_sum_hi_q + 24'(group_hi_q[g]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_lo_i <= '0;
      round_lo_q <= '0;
      total_hi_i <= '0;
      total_hi_q <= '0;
    end else begin
      round_lo_i <= 16'(total_sum_lo_i >>> 8);
      round_lo_q <= 16'(total_sum_lo_q >>> 8);
      total_hi_i <= total_sum_hi_i;
      total_hi_q <= total_sum_hi_q;
    end
  end

  // FINAL SUM AND SATURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= lane_saturate_12(25'(total_hi_i) + 25'(round_lo_i), 7);
      sample_q <= lane_saturate_12(25'(total_hi_q) + 25'(round_lo_q), 7);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe   <= '0;
      sample_valid <= 1'b0;
    end else begin
      valid_pipe   <= {valid_pipe[1:0], mapped_valid};
      sample_valid <= valid_pipe[2];
    end
  end

  function automatic logic signed [11:0] lane_saturate_12(input logic signed [24:0] value, input int shift);
    logic signed [24:0] shifted;
    shifted = value >>> shift;
    if (shifted > 25'sd2047) begin
      return 12'sd2047;
    end else if (shifted < -25'sd2048) begin
      return -12'sd2048;
    end
    return shifted[11:0];
  endfunction

endmodule
