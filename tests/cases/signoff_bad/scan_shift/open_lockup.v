module dpd_lane (core_clk,
    core_rst_n,
    dac_clk,
    dac_rst_n,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input dac_clk;
 input dac_rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire held;
 wire q3;
 wire q4;
 wire q5;
 wire core_leaf;
 wire dac_leaf;
 wire gated_clk;
 wire high;

 sg13g2_buf_4 clkbuf_core (.A(core_clk),
    .X(core_leaf));
 sg13g2_buf_4 clkbuf_dac (.A(dac_clk),
    .X(dac_leaf));
 sg13g2_slgcp_1 gate (.CLK(core_leaf),
    .GATE(1'b0),
    .SCE(scan_en),
    .GCLK(gated_clk));
 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_sdfrbpq_1 first (.CLK(core_leaf),
    .D(1'b0),
    .Q(q0),
    .RESET_B(core_rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 second (.CLK(core_leaf),
    .D(q2),
    .Q(q1),
    .RESET_B(core_rst_n),
    .SCD(q0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 third (.CLK(core_clk),
    .D(q1),
    .Q(q2),
    .RESET_B(core_rst_n),
    .SCD(q1),
    .SCE(scan_en));
 sg13g2_dlhrq_1 scan_lockup_0_0 (.D(q2),
    .GATE(core_clk),
    .Q(held),
    .RESET_B(high));
 sg13g2_sdfrbpq_1 fourth (.CLK(dac_leaf),
    .D(q0),
    .Q(q3),
    .RESET_B(dac_rst_n),
    .SCD(held),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 fifth (.CLK(gated_clk),
    .D(q3),
    .Q(q4),
    .RESET_B(core_rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 sixth (.CLK(gated_clk),
    .D(q4),
    .Q(q5),
    .RESET_B(core_rst_n),
    .SCD(q4),
    .SCE(scan_en));
 assign scan_out[0] = q3;
 assign scan_out[1] = q5;
endmodule
