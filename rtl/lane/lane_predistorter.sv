// Two-table memory predistorter: y = x[n]*G0(|x[n]|^2) + x[n-1]*G1(|x[n-1]|^2).
module lane_predistorter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pd_enable,
  input  logic [4:0]         index_shift,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               sample_valid,

  // table read port B
  output logic [7:0]         index0,
  output logic [7:0]         index1,
  input  logic [31:0]        table0_data,
  input  logic [31:0]        table1_data,

  // pending table write on port A
  input  logic               table0_write_en,
  input  logic               table1_write_en,
  input  logic               table_write,
  input  logic [7:0]         table_write_addr,
  input  logic [31:0]        table_write_data,

  output logic signed [11:0] pd_i,
  output logic signed [11:0] pd_q,
  output logic               pd_valid
);

  localparam logic [31:0] UNITY_GAIN = 32'h4000_0000;   // 1.0 + j0 in Q2.14

  logic signed [11:0] delay_i [7];
  logic signed [11:0] delay_q [7];
  logic [7:0]         valid_pipe;

  logic signed [17:0] square_lo_i;
  logic signed [17:0] square_lo_q;
  logic signed [17:0] square_hi_i;
  logic signed [17:0] square_hi_q;
  logic [23:0]        magnitude;
  logic [23:0]        magnitude_shifted;

  logic               collision0;
  logic               collision1;
  logic               bypass0;
  logic               bypass1;
  logic [31:0]        bypass0_data;
  logic [31:0]        bypass1_data;
  logic               bypass0_late;
  logic               bypass1_late;
  logic [31:0]        bypass0_late_data;
  logic [31:0]        bypass1_late_data;
  logic [31:0]        table0_word;
  logic [31:0]        table1_word;
  logic [31:0]        table0_gain;
  logic [31:0]        table1_gain;
  logic [31:0]        gain0;
  logic [31:0]        gain1;

  // half products: rr = x_re*g_re, ii = x_im*g_im, ri = x_re*g_im, ir = x_im*g_re
  logic signed [19:0] lo_rr0, lo_ii0, lo_ri0, lo_ir0;
  logic signed [19:0] lo_rr1, lo_ii1, lo_ri1, lo_ir1;
  logic signed [19:0] hi_rr0, hi_ii0, hi_ri0, hi_ir0;
  logic signed [19:0] hi_rr1, hi_ii1, hi_ri1, hi_ir1;

  logic signed [15:0] round_lo_re;
  logic signed [15:0] round_lo_im;
  logic signed [22:0] total_hi_re;
  logic signed [22:0] total_hi_im;

  // SAMPLE DELAY LINE
  // delay_*[5] is x[n] and delay_*[6] is x[n-1] when the gains arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 7; d++) begin
        delay_i[d] <= '0;
        delay_q[d] <= '0;
      end
      valid_pipe <= '0;
    end else begin
      delay_i[0] <= sample_i;
      delay_q[0] <= sample_q;
      for (int d = 1; d < 7; d++) begin
        delay_i[d] <= delay_i[d-1];
        delay_q[d] <= delay_q[d-1];
      end
      valid_pipe <= {valid_pipe[6:0], sample_valid};
    end
  end

  // SQUARED MAGNITUDE
  // x^2 = x*x[5:0] + 64*x*x[11:6], split to keep each stage short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_lo_i <= '0;
      square_lo_q <= '0;
      square_hi_i <= '0;
      square_hi_q <= '0;
    end else begin
      square_lo_i <= sample_i * $signed({1'b0, sample_i[5:0]});
      square_lo_q <= sample_q * $signed({1'b0, sample_q[5:0]});
      square_hi_i <= sample_i * $signed(sample_i[11:6]);
      square_hi_q <= sample_q * $signed(sample_q[11:6]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else begin
      magnitude <= 24'(26'(square_lo_i) + 26'(square_lo_q) + ((26'(square_hi_i) + 26'(square_hi_q)) <<< 6));
    end
  end

  // TABLE INDEX
  assign magnitude_shifted = magnitude >> index_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index0 <= '0;
      index1 <= '0;
    end else begin
      index0 <= (magnitude_shifted > 24'd255) ? 8'd255 : magnitude_shifted[7:0];
      index1 <= index0;
    end
  end

  // COLLISION BYPASS
  // The two-port macro has no collision handling, so a write on port A and a
  // read on port B of one address at one edge returns the write data instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass0           <= 1'b0;
      bypass1           <= 1'b0;
      bypass0_data      <= '0;
      bypass1_data      <= '0;
      bypass0_late      <= 1'b0;
      bypass1_late      <= 1'b0;
      bypass0_late_data <= '0;
      bypass1_late_data <= '0;
    end else begin
      bypass0           <= collision0;
      bypass1           <= collision1;
      bypass0_data      <= table_write_data;
      bypass1_data      <= table_write_data;
      bypass0_late      <= bypass0;
      bypass1_late      <= bypass1;
      bypass0_late_data <= bypass0_data;
      bypass1_late_data <= bypass1_data;
    end
  end

  // TABLE READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table0_word <= '0;
      table1_word <= '0;
    end else begin
      table0_word <= table0_data;
      table1_word <= table1_data;
    end
  end

  // GAIN SELECT
  // registered on its own because each gain bit fans out to 24 partial products
  assign table0_gain = bypass0_late ? bypass0_late_data : table0_word;
  assign table1_gain = bypass1_late ? bypass1_late_data : table1_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain0 <= '0;
      gain1 <= '0;
    end else begin
      gain0 <= pd_enable ? table0_gain : UNITY_GAIN;
      gain1 <= pd_enable ? table1_gain : 32'd0;
    end
  end

  // HALF PRODUCTS
  // g = 256*g[15:8] + g[7:0] with the low byte unsigned
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {lo_rr0, lo_ii0, lo_ri0, lo_ir0} <= '0;
      {lo_rr1, lo_ii1, lo_ri1, lo_ir1} <= '0;
      {hi_rr0, hi_ii0, hi_ri0, hi_ir0} <= '0;
      {hi_rr1, hi_ii1, hi_ri1, hi_ir1} <= '0;
    end else begin
      lo_rr0 <= delay_i[5] * $signed({1'b0, gain0[23:16]});
      lo_ii0 <= delay_q[5] * $signed({1'b0, gain0[7:0]});
      lo_ri0 <= delay_i[5] * $signed({1'b0, gain0[7:0]});
      lo_ir0 <= delay_q[5] * $signed({1'b0, gain0[23:16]});
      hi_rr0 <= delay_i[5] * $signed(gain0[31:24]);
      hi_ii0 <= delay_q[5] * $signed(gain0[15:8]);
      hi_ri0 <= delay_i[5] * $signed(gain0[15:8]);
      hi_ir0 <= delay_q[5] * $signed(gain0[31:24]);
      lo_rr1 <= delay_i[6] * $signed({1'b0, gain1[23:16]});
      lo_ii1 <= delay_q[6] * $signed({1'b0, gain1[7:0]});
      lo_ri1 <= delay_i[6] * $signed({1'b0, gain1[7:0]});
      lo_ir1 <= delay_q[6] * $signed({1'b0, gain1[23:16]});
      hi_rr1 <= delay_i[6] * $signed(gain1[31:24]);
      hi_ii1 <= delay_q[6] * $signed(gain1[15:8]);
      hi_ri1 <= delay_i[6] * $signed(gain1[15:8]);
      hi_ir1 <= delay_q[6] * $signed(gain1[31:24]);
    end
  end

  // SUMS OF HALVES
  // 2^13 is the rounding half of the final shift by 14
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_lo_re <= '0;
      round_lo_im <= '0;
      total_hi_re <= '0;
      total_hi_im <= '0;
    end else begin
      round_lo_re <= 16'((23'sd8192 + 23'(lo_rr0) - 23'(lo_ii0) + 23'(lo_rr1) - 23'(lo_ii1)) >>> 8);
      round_lo_im <= 16'((23'sd8192 + 23'(lo_ri0) + 23'(lo_ir0) + 23'(lo_ri1) + 23'(lo_ir1)) >>> 8);
      total_hi_re <= 23'(hi_rr0) - 23'(hi_ii0) + 23'(hi_rr1) - 23'(hi_ii1);
      total_hi_im <= 23'(hi_ri0) + 23'(hi_ir0) + 23'(hi_ri1) + 23'(hi_ir1);
    end
  end

  // FINAL SUM AND SATURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_i     <= '0;
      pd_q     <= '0;
      pd_valid <= 1'b0;
    end else begin
      pd_i     <= saturate_12(24'(total_hi_re) + 24'(round_lo_re));
      pd_q     <= saturate_12(24'(total_hi_im) + 24'(round_lo_im));
      pd_valid <= valid_pipe[7];
    end
  end

  function automatic logic signed [11:0] saturate_12(input logic signed [23:0] value);
    logic signed [23:0] shifted;
    shifted = value >>> 6;
    if (shifted > 24'sd2047) begin
      return 12'sd2047;
    end else if (shifted < -24'sd2048) begin
      return -12'sd2048;
    end
    return shifted[11:0];
  endfunction

  // ASSERTIONS
  assign collision0 = table0_write_en & table_write & (table_write_addr == index0);
  assign collision1 = table1_write_en & table_write & (table_write_addr == index1);

  bypass_table0 : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(collision0, 2) || (table0_gain == $past(table_write_data, 2)));
  bypass_table1 : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(collision1, 2) || (table1_gain == $past(table_write_data, 2)));

endmodule
