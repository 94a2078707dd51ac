`timescale 1ns/1ps
// Reference model of one lane datapath, from the symbol words to the DAC samples.
package top_lane_model_pkg;

  function automatic int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int saturate12(longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return int'(value);
  endfunction

  function automatic logic [23:0] pack(int i, int q);
    return {i[11:0], q[11:0]};
  endfunction

  function automatic int sample_i(logic [23:0] sample);
    return signed12(sample[23:12]);
  endfunction

  function automatic int sample_q(logic [23:0] sample);
    return signed12(sample[11:0]);
  endfunction

  function automatic int bits_per_symbol(int modulation);
    case (modulation)
      1: return 3;
      2: return 4;
      default: return 2;
    endcase
  endfunction

  function automatic int symbols_per_word(int modulation);
    case (modulation)
      1: return 10;
      2: return 8;
      default: return 16;
    endcase
  endfunction

  class top_lane_model;
    int          modulation;
    logic [31:0] points[16];       // CONST register words
    int          coefficients[16]; // signed Q1.15
    int          taps;
    int          index_shift;
    bit          predistort;
    logic [31:0] table0[256];
    logic [31:0] table1[256];
    logic [31:0] words[$];         // words delivered to the lane in order

    function new();
      modulation = 0;
      taps = 6;
      index_shift = 15;
      predistort = 0;
      foreach (coefficients[k])
        coefficients[k] = 0;
      foreach (points[k])
        points[k] = 0;
      foreach (table0[k]) begin
        table0[k] = 32'h4000_0000;
        table1[k] = 32'h0000_0000;
      end
    endfunction

    // SYMBOLS
    function automatic void symbols(int first_word, int word_count, ref int values[$]);
      int bits;
      int count;
      bits = bits_per_symbol(modulation);
      count = symbols_per_word(modulation);
      values.delete();
      for (int w = first_word; w < first_word + word_count && w < words.size(); w++)
        for (int j = 0; j < count; j++)
          values.push_back(int'((words[w] >> (bits * j)) & ((1 << bits) - 1)));
    endfunction

    // SHAPER
    function automatic void shape(ref int values[$], ref int out_i[$], ref int out_q[$]);
      int point_i[$];
      int point_q[$];
      out_i.delete();
      out_q.delete();
      foreach (values[k]) begin
        point_i.push_back(signed12(points[values[k]][27:16]));
        point_q.push_back(signed12(points[values[k]][11:0]));
      end
      for (int k = 0; k < values.size(); k++)
        for (int phase = 0; phase < 2; phase++) begin
          longint acc_i;
          longint acc_q;
          acc_i = 0;
          acc_q = 0;
          for (int t = 0; t < taps; t++)
            if (k - t >= 0) begin
              acc_i += longint'(coefficients[2 * t + phase]) * point_i[k - t];
              acc_q += longint'(coefficients[2 * t + phase]) * point_q[k - t];
            end
          out_i.push_back(saturate12((acc_i + (1 << 14)) >>> 15));
          out_q.push_back(saturate12((acc_q + (1 << 14)) >>> 15));
        end
    endfunction

    function automatic int table_index(int i, int q);
      longint power;
      longint index;
      power = longint'(i) * i + longint'(q) * q;
      index = power >> index_shift;
      return (index > 255) ? 255 : int'(index);
    endfunction

    // PREDISTORTER, one sample with chosen table words
    function automatic logic [23:0] predistort_one(int i0, int q0, int i1, int q1, logic [31:0] gain0, logic [31:0] gain1);
      longint gr0;
      longint gi0;
      longint gr1;
      longint gi1;
      longint sum_i;
      longint sum_q;
      gr0 = longint'($signed(gain0[31:16]));
      gi0 = longint'($signed(gain0[15:0]));
      gr1 = longint'($signed(gain1[31:16]));
      gi1 = longint'($signed(gain1[15:0]));
      sum_i = i0 * gr0 - q0 * gi0 + i1 * gr1 - q1 * gi1;
      sum_q = i0 * gi0 + q0 * gr0 + i1 * gi1 + q1 * gr1;
      return pack(saturate12((sum_i + (1 << 13)) >>> 14), saturate12((sum_q + (1 << 13)) >>> 14));
    endfunction

    // WHOLE LANE
    function automatic void samples(int first_word, int word_count, ref logic [23:0] out[$]);
      int values[$];
      int x_i[$];
      int x_q[$];
      symbols(first_word, word_count, values);
      shape(values, x_i, x_q);
      out.delete();
      for (int n = 0; n < x_i.size(); n++) begin
        int i1;
        int q1;
        i1 = (n > 0) ? x_i[n - 1] : 0;
        q1 = (n > 0) ? x_q[n - 1] : 0;
        if (predistort)
          out.push_back(predistort_one(x_i[n], x_q[n], i1, q1,
                                       table0[table_index(x_i[n], x_q[n])], table1[table_index(i1, q1)]));
        else
          out.push_back(pack(x_i[n], x_q[n]));
      end
    endfunction

    // Shaper output alone, the linear target of the amplifier loop
    function automatic void linear(int first_word, int word_count, ref logic [23:0] out[$]);
      int values[$];
      int x_i[$];
      int x_q[$];
      symbols(first_word, word_count, values);
      shape(values, x_i, x_q);
      out.delete();
      foreach (x_i[n])
        out.push_back(pack(x_i[n], x_q[n]));
    endfunction
  endclass

endpackage
