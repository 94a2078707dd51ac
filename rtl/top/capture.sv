// Feedback and predistorter capture buffers with their request and acknowledge crossing.
module capture (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fb_clk,
  input  logic        fb_rst_n,

  // feedback ADC
  input  logic [23:0] fb_data,
  input  logic        fb_valid,

  // predistorter taps
  input  logic [23:0] pd_data [4],
  input  logic [3:0]  pd_valid,

  // fitter control
  input  logic        cap_start,
  input  logic [1:0]  cap_lane,
  input  logic [7:0]  cap_delay,
  output logic        cap_busy,
  output logic        cap_done,
  output logic        cap_error,
  output logic [1:0]  cap_error_code,

  // fitter reads, data one cycle after the request
  input  logic        fb_rd_en,
  input  logic [7:0]  fb_rd_addr,
  output logic [31:0] fb_rd_data,
  input  logic        pd_rd_en,
  input  logic [7:0]  pd_rd_addr,
  output logic [31:0] pd_rd_data
);

  // CROSSING
  logic       request;
  logic       request_number;
  logic [7:0] delay_hold;
  logic       acknowledge;
  logic       acknowledge_number;

  // FEEDBACK SIDE
  logic        fb_mem_en;
  logic [7:0]  fb_mem_addr;
  logic [31:0] fb_mem_wdata;

  capture_fb_side u_fb_side (
    .clk                (fb_clk),
    .rst_n              (fb_rst_n),
    .fb_data            (fb_data),
    .fb_valid           (fb_valid),
    .request            (request),
    .request_number     (request_number),
    .delay              (delay_hold),
    .acknowledge        (acknowledge),
    .acknowledge_number (acknowledge_number),
    .mem_en             (fb_mem_en),
    .mem_addr           (fb_mem_addr),
    .mem_wdata          (fb_mem_wdata)
  );

  sram_2p_256x32 u_fbcap (
    .a_clk   (fb_clk),
    .a_en    (fb_mem_en),
    .a_we    (fb_mem_en),
    .a_addr  (fb_mem_addr),
    .a_wdata (fb_mem_wdata),
    .a_rdata (),
    .b_clk   (core_clk),
    .b_en    (fb_rd_en),
    .b_we    (1'b0),
    .b_addr  (fb_rd_addr),
    .b_wdata (32'd0),
    .b_rdata (fb_rd_data)
  );

  // CORE SIDE
  logic        pd_mem_en;
  logic [7:0]  pd_mem_addr;
  logic [31:0] pd_mem_wdata;

  capture_core_side u_core_side (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .start              (cap_start),
    .lane               (cap_lane),
    .delay              (cap_delay),
    .busy               (cap_busy),
    .done               (cap_done),
    .error              (cap_error),
    .error_code         (cap_error_code),
    .pd_data            (pd_data),
    .pd_valid           (pd_valid),
    .request            (request),
    .request_number     (request_number),
    .delay_hold         (delay_hold),
    .acknowledge        (acknowledge),
    .acknowledge_number (acknowledge_number),
    .fb_ready           (fb_rst_n),
    .mem_en             (pd_mem_en),
    .mem_addr           (pd_mem_addr),
    .mem_wdata          (pd_mem_wdata)
  );

  // The recorder owns the single port while it writes, and the fitter reads only after the capture is done.
  sram_1p_256x32 u_pdcap (
    .clk   (core_clk),
    .en    (pd_mem_en | pd_rd_en),
    .we    (pd_mem_en),
    .addr  (pd_mem_en ? pd_mem_addr : pd_rd_addr),
    .wdata (pd_mem_wdata),
    .rdata (pd_rd_data)
  );

  // RULES
  no_read_while_recording : assert property (@(posedge core_clk) disable iff (!core_rst_n) !(pd_mem_en && pd_rd_en));

endmodule
