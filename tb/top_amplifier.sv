`timescale 1ns/1ps
// Tube amplifier and feedback ADC model with a known nonlinearity and loop delay.
module top_amplifier (
  input  logic        dac_clk,
  input  logic        fb_clk,
  input  logic [23:0] dac_data,
  output logic [23:0] fb_data,
  output logic        fb_valid
);

  // y = gain * x * (1 + gain3 * q + gain5 * q^2) + memory * x_previous, with q = 2 |x / 2048|^2
  real gain_re = 1.0;
  real gain_im = 0.0;
  real gain3_re = -0.25;
  real gain3_im = 0.08;
  real gain5_re = 0.0;
  real gain5_im = 0.0;
  real memory_re = 0.0;
  real memory_im = 0.0;

  real delay_ns = 60.0;       // from the DAC output register to the fb_clk edge that samples
  real period_ns = 7.407;
  bit  interpolate = 1'b0;    // 0: the DAC holds each sample, 1: band-limited between samples
  bit  silent = 1'b0;         // 1: fb_valid low, with the samples still on fb_data
  bit  hold = 1'b0;           // 1: fb_data is hold_data with fb_valid high, whatever the DAC sends
  logic [23:0] hold_data = '0;

  localparam int DEPTH = 4096;
  localparam int HALF_TAPS = 8;   // the interpolator spans 2 * HALF_TAPS DAC samples

  real         launch[DEPTH];
  int          input_i[DEPTH];
  int          input_q[DEPTH];
  longint      count = 0;
  real         last_rise = 0.0;
  real         previous_i = 0.0;
  real         previous_q = 0.0;
  logic [23:0] next_data = '0;
  logic        next_valid = 1'b0;
  logic [23:0] output_trace[$];   // every fb_data value driven, one per fb_clk cycle
  longint      source_trace[$];   // DAC cycle (count of dac_clk falling edges) of the sample behind it
  real         position_trace[$]; // sampling instant after that sample's launch, in DAC periods
  real         weight_position = -1.0;
  real         weights[2 * HALF_TAPS];

  initial begin
    fb_data = '0;
    fb_valid = 1'b0;
  end

  // DAC SAMPLES WITH THEIR LAUNCH TIMES
  always @(posedge dac_clk)
    last_rise = $realtime;

  always @(negedge dac_clk) begin
    launch[count % DEPTH] = last_rise;
    input_i[count % DEPTH] = int'($signed(dac_data[23:12]));
    input_q[count % DEPTH] = int'($signed(dac_data[11:0]));
    count++;
  end

  function automatic real window_sinc(real t);
    real pi;
    real s;
    pi = 3.14159265358979;
    if (t > -1e-9 && t < 1e-9)
      return 1.0;
    if (t <= -real'(HALF_TAPS) || t >= real'(HALF_TAPS))
      return 0.0;
    s = $sin(pi * t) / (pi * t);
    return s * (0.5 + 0.5 * $cos(pi * t / real'(HALF_TAPS)));
  endfunction

  // Output for an input sample x and the input one DAC period earlier, before the ADC's rounding
  function automatic void respond(input real x_i, input real x_q, input real earlier_i, input real earlier_q,
                                  output real y_i, output real y_q);
    real q;
    real g_re;
    real g_im;
    real l_re;
    real l_im;
    q = 2.0 * (x_i * x_i + x_q * x_q) / (2048.0 * 2048.0);
    g_re = 1.0 + gain3_re * q + gain5_re * q * q;
    g_im = gain3_im * q + gain5_im * q * q;
    l_re = x_i * g_re - x_q * g_im;
    l_im = x_i * g_im + x_q * g_re;
    y_i = gain_re * l_re - gain_im * l_im + memory_re * earlier_i - memory_im * earlier_q;
    y_q = gain_re * l_im + gain_im * l_re + memory_re * earlier_q + memory_im * earlier_i;
  endfunction

  function automatic int clip12(real value);
    int rounded;
    rounded = $rtoi(value + ((value >= 0.0) ? 0.5 : -0.5));
    if (rounded > 2047)
      return 2047;
    if (rounded < -2048)
      return -2048;
    return rounded;
  endfunction

  // FEEDBACK SAMPLES
  always @(posedge fb_clk) begin
    real t;
    real x_i;
    real x_q;
    real y_i;
    real y_q;
    real mu;
    longint newest;
    int out_i;
    int out_q;

    t = $realtime - delay_ns;
    x_i = 0.0;
    x_q = 0.0;
    mu = 0.0;
    newest = -1;
    for (longint j = count - 1; j >= 0 && j > count - DEPTH + 8; j--)
      if (launch[j % DEPTH] <= t) begin
        newest = j;
        break;
      end
    if (newest >= 0 && !interpolate) begin
      x_i = input_i[newest % DEPTH];
      x_q = input_q[newest % DEPTH];
    end else if (newest >= HALF_TAPS - 1 && newest + HALF_TAPS < count) begin
      mu = (t - launch[newest % DEPTH]) / period_ns;
      // The position repeats while the clocks keep their phases, so the weights are kept.
      if (mu != weight_position) begin
        for (int k = 1 - HALF_TAPS; k <= HALF_TAPS; k++)
          weights[k + HALF_TAPS - 1] = window_sinc(mu - k);
        weight_position = mu;
      end
      for (int k = 1 - HALF_TAPS; k <= HALF_TAPS; k++) begin
        x_i += input_i[(newest + k) % DEPTH] * weights[k + HALF_TAPS - 1];
        x_q += input_q[(newest + k) % DEPTH] * weights[k + HALF_TAPS - 1];
      end
    end

    respond(x_i, x_q, previous_i, previous_q, y_i, y_q);
    previous_i = x_i;
    previous_q = x_q;
    out_i = clip12(y_i);
    out_q = clip12(y_q);

    source_trace.push_back(newest);
    position_trace.push_back(mu);
    next_data = hold ? hold_data : {out_i[11:0], out_q[11:0]};
    next_valid = hold || !silent;
    output_trace.push_back(next_data);
  end

  // The sample computed at one rising edge is driven at the falling edge and taken at the next rising edge.
  always @(negedge fb_clk) begin
    fb_data = next_data;
    fb_valid = next_valid;
  end

endmodule
