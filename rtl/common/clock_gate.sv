// Latch-based clock gate with a scan test enable. The gate is also open while the reset is asserted, so
// that the registers behind it see clock edges during reset: a simulator applies an asynchronous reset only
// on its falling edge, and a reset that is already low when simulation starts would otherwise leave those
// registers at their start value.
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | ~rst_n),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
