// DAC output stage: skew FIFO read data to the registered DAC port.
module lane_dac_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [31:0] read_data,
  output logic [23:0] dac_data,
  output logic        dac_valid
);

  logic        read_done;
  logic [23:0] sample;
  logic        sample_valid;

  // read data is registered straight from the macro, then gated to zero
  // until the first aligned sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done    <= 1'b0;
      sample       <= '0;
      sample_valid <= 1'b0;
      dac_data     <= '0;
      dac_valid    <= 1'b0;
    end else begin
      read_done    <= read_enable;
      sample       <= read_data[23:0];
      sample_valid <= read_done;
      dac_data     <= sample_valid ? sample : 24'd0;
      dac_valid    <= sample_valid;
    end
  end

endmodule
