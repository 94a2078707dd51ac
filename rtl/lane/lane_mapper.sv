// Constellation mapper: symbol value to 12-bit I and Q through the CONST table.
module lane_mapper (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0][23:0]  constellation,
  input  logic               symbol_load,
  input  logic [3:0]         symbol,
  input  logic               symbol_valid,
  output logic signed [11:0] mapped_i,
  output logic signed [11:0] mapped_q,
  output logic               mapped_valid
);

  logic [23:0] point;

  assign point = constellation[symbol];

  // an underflow symbol maps to zero, not to a table entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mapped_i     <= '0;
      mapped_q     <= '0;
      mapped_valid <= 1'b0;
    end else if (symbol_load) begin
      mapped_i     <= symbol_valid ? point[23:12] : 12'sd0;
      mapped_q     <= symbol_valid ? point[11:0] : 12'sd0;
      mapped_valid <= symbol_valid;
    end
  end

endmodule
