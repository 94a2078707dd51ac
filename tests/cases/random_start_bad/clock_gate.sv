// Bad input for tests/random_start/run.sh: the clock gate as it was before it opened during reset. The reset
// input is left unread, so registers behind a gate see no clock edge in reset.
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
