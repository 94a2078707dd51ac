`timescale 1ns/1ps

package lane_model;

  function automatic longint saturate12(longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  // Round half up, then arithmetic shift
  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint signed12(logic [11:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic int bits_per_symbol(int modulation);
    case (modulation)
      1: return 3;
      2: return 4;
      default: return 2;
    endcase
  endfunction

  function automatic int table_index(longint i, longint q, int shift);
    longint power;
    power = (i * i + q * q) >> shift;
    return (power > 255) ? 255 : int'(power);
  endfunction

  // y = x[n] G0 + x[n-1] G1 with Q2.14 gains
  function automatic logic [23:0] predistort(longint xi, longint xq, longint pi, longint pq,
                                             logic [31:0] gain0, logic [31:0] gain1);
    longint sum_i;
    longint sum_q;
    longint yi;
    longint yq;
    sum_i = xi * signed16(gain0[31:16]) - xq * signed16(gain0[15:0])
          + pi * signed16(gain1[31:16]) - pq * signed16(gain1[15:0]);
    sum_q = xi * signed16(gain0[15:0]) + xq * signed16(gain0[31:16])
          + pi * signed16(gain1[15:0]) + pq * signed16(gain1[31:16]);
    yi = saturate12(round_shift(sum_i, 14));
    yq = saturate12(round_shift(sum_q, 14));
    return {yi[11:0], yq[11:0]};
  endfunction

endpackage
