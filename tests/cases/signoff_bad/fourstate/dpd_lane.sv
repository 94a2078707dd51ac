// Lane stand-in whose DAC valid flop has no reset and whose stream ready is left floating.
module dpd_lane #(
  parameter int TAPS = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dac_clk,
  input  logic        dac_rst_n,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_last,
  output logic        in_ready,
  input  logic        lrb_en,
  input  logic        lrb_we,
  input  logic [9:0]  lrb_addr,
  input  logic [31:0] lrb_wdata,
  output logic [31:0] lrb_rdata,
  output logic        lrb_rvalid,
  input  logic        align_start,
  input  logic        align_dac,
  output logic [23:0] pd_data,
  output logic        pd_valid,
  output logic [23:0] dac_data,
  output logic        dac_valid,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic [2:0] read_delay;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[1:0], lrb_en & ~lrb_we};
    end
  end

  always_ff @(posedge dac_clk) begin
    dac_valid <= dac_valid | align_dac;
  end

  assign in_ready = 1'bz;
  assign lrb_rvalid = read_delay[2];
  assign lrb_rdata = '0;
  assign pd_data = '0;
  assign pd_valid = 1'b0;
  assign dac_data = '0;
  assign scan_out = 2'b00;

endmodule
