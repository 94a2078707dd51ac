// One carrier lane: map, shape, predistort and align the carrier into the DAC clock.
module dpd_lane #(
  parameter int TAPS = 4                 // shaper taps per phase, 4 to 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dac_clk,
  input  logic        dac_rst_n,

  // symbol stream
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_last,
  output logic        in_ready,

  // lane register bus
  input  logic        lrb_en,
  input  logic        lrb_we,
  input  logic [9:0]  lrb_addr,
  input  logic [31:0] lrb_wdata,
  output logic [31:0] lrb_rdata,
  output logic        lrb_rvalid,

  // carrier alignment
  input  logic        align_start,
  input  logic        align_dac,

  // predistorter tap
  output logic [23:0] pd_data,
  output logic        pd_valid,

  // DAC port
  output logic [23:0] dac_data,
  output logic        dac_valid,

  // test
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic                     core_reset_n;
  logic                     dac_reset_n;

  logic                     table0_en;
  logic                     table1_en;
  logic                     table_write;
  logic [7:0]               table_addr;
  logic [31:0]              table_wdata;
  logic [31:0]              table0_bus_data;
  logic [31:0]              table1_bus_data;
  logic [7:0]               index0;
  logic [7:0]               index1;
  logic [31:0]              table0_pd_data;
  logic [31:0]              table1_pd_data;

  logic [1:0]               modulation;
  logic                     lane_enable;
  logic                     pd_enable;
  logic [7:0]               skew;
  logic [4:0]               index_shift;
  logic [15:0][23:0]        constellation;
  logic [2*TAPS-1:0][15:0]  coefficients;
  logic                     slip_active;
  logic                     aligned;
  logic [7:0]               fifo_level;

  logic [31:0]              word;
  logic                     word_valid;
  logic                     word_pop;
  logic                     symbol_load;
  logic [3:0]               symbol;
  logic                     symbol_valid;
  logic                     underflow_event;
  logic signed [11:0]       mapped_i;
  logic signed [11:0]       mapped_q;
  logic                     mapped_valid;
  logic signed [11:0]       sample_i;
  logic signed [11:0]       sample_q;
  logic                     sample_valid;
  logic signed [11:0]       pd_i;
  logic signed [11:0]       pd_q;

  logic                     write_enable;
  logic [7:0]               write_addr;
  logic [7:0]               write_gray;
  logic [7:0]               start_addr;
  logic                     read_enable;
  logic [7:0]               read_addr;
  logic [31:0]              read_data;
  logic                     read_slip;
  logic [7:0]               read_level;
  logic                     read_level_toggle;

  // Framing belongs to the crossbar, and scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // RESETS
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_dac_reset_sync (
    .clk       (dac_clk),
    .rst_n_in  (dac_rst_n),
    .rst_n_out (dac_reset_n)
  );

  // REGISTERS
  lane_registers #(
    .TAPS (TAPS)
  ) u_registers (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .lrb_en          (lrb_en),
    .lrb_we          (lrb_we),
    .lrb_addr        (lrb_addr),
    .lrb_wdata       (lrb_wdata),
    .lrb_rdata       (lrb_rdata),
    .lrb_rvalid      (lrb_rvalid),
    .table0_en       (table0_en),
    .table1_en       (table1_en),
    .table_write     (table_write),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .table0_rdata    (table0_bus_data),
    .table1_rdata    (table1_bus_data),
    .modulation      (modulation),
    .lane_enable     (lane_enable),
    .pd_enable       (pd_enable),
    .skew            (skew),
    .index_shift     (index_shift),
    .constellation   (constellation),
    .coefficients    (coefficients),
    .underflow_event (underflow_event),
    .slip_active     (slip_active),
    .aligned         (aligned),
    .fifo_level      (fifo_level)
  );

  // SYMBOL PATH
  lane_ingress u_ingress (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .lane_enable (lane_enable),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .word        (word),
    .word_valid  (word_valid),
    .word_pop    (word_pop)
  );

  lane_unpacker u_unpacker (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .align_start     (align_start),
    .lane_enable     (lane_enable),
    .modulation      (modulation),
    .word            (word),
    .word_valid      (word_valid),
    .word_pop        (word_pop),
    .symbol_load     (symbol_load),
    .symbol          (symbol),
    .symbol_valid    (symbol_valid),
    .underflow_event (underflow_event)
  );

  lane_mapper u_mapper (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .constellation (constellation),
    .symbol_load   (symbol_load),
    .symbol        (symbol),
    .symbol_valid  (symbol_valid),
    .mapped_i      (mapped_i),
    .mapped_q      (mapped_q),
    .mapped_valid  (mapped_valid)
  );

  lane_shaper #(
    .TAPS (TAPS)
  ) u_shaper (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .coefficients (coefficients),
    .symbol_load  (symbol_load),
    .mapped_i     (mapped_i),
    .mapped_q     (mapped_q),
    .mapped_valid (mapped_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid)
  );

  // PREDISTORTER AND GAIN TABLES
  lane_predistorter u_predistorter (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .pd_enable        (pd_enable),
    .index_shift      (index_shift),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .sample_valid     (sample_valid),
    .index0           (index0),
    .index1           (index1),
    .table0_data      (table0_pd_data),
    .table1_data      (table1_pd_data),
    .table0_write_en  (table0_en),
    .table1_write_en  (table1_en),
    .table_write      (table_write),
    .table_write_addr (table_addr),
    .table_write_data (table_wdata),
    .pd_i             (pd_i),
    .pd_q             (pd_q),
    .pd_valid         (pd_valid)
  );

  assign pd_data = {pd_i, pd_q};

  sram_2p_256x32 u_tbl0 (
    .a_clk   (core_clk),
    .a_en    (table0_en),
    .a_we    (table_write),
    .a_addr  (table_addr),
    .a_wdata (table_wdata),
    .a_rdata (table0_bus_data),
    .b_clk   (core_clk),
    .b_en    (1'b1),
    .b_we    (1'b0),
    .b_addr  (index0),
    .b_wdata (32'd0),
    .b_rdata (table0_pd_data)
  );

  sram_2p_256x32 u_tbl1 (
    .a_clk   (core_clk),
    .a_en    (table1_en),
    .a_we    (table_write),
    .a_addr  (table_addr),
    .a_wdata (table_wdata),
    .a_rdata (table1_bus_data),
    .b_clk   (core_clk),
    .b_en    (1'b1),
    .b_we    (1'b0),
    .b_addr  (index1),
    .b_wdata (32'd0),
    .b_rdata (table1_pd_data)
  );

  // SKEW FIFO
  lane_skew_write u_skew_write (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .align_start       (align_start),
    .skew              (skew),
    .write_enable      (write_enable),
    .write_addr        (write_addr),
    .write_gray        (write_gray),
    .start_addr        (start_addr),
    .dac_reset_n       (dac_reset_n),
    .read_aligned      (read_enable),
    .read_slip         (read_slip),
    .read_level        (read_level),
    .read_level_toggle (read_level_toggle),
    .aligned           (aligned),
    .slip_active       (slip_active),
    .fifo_level        (fifo_level)
  );

  sram_2p_256x32 u_sfifo (
    .a_clk   (core_clk),
    .a_en    (write_enable),
    .a_we    (write_enable),
    .a_addr  (write_addr),
    .a_wdata ({7'd0, pd_valid, pd_i, pd_q}),
    .a_rdata (),
    .b_clk   (dac_clk),
    .b_en    (read_enable),
    .b_we    (1'b0),
    .b_addr  (read_addr),
    .b_wdata (32'd0),
    .b_rdata (read_data)
  );

  lane_skew_read u_skew_read (
    .clk          (dac_clk),
    .rst_n        (dac_reset_n),
    .align_dac    (align_dac),
    .core_reset_n (core_reset_n),
    .write_gray   (write_gray),
    .start_addr   (start_addr),
    .skew         (skew),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .slip_flag    (read_slip),
    .level_hold   (read_level),
    .level_toggle (read_level_toggle)
  );

  lane_dac_stage u_dac_stage (
    .clk         (dac_clk),
    .rst_n       (dac_reset_n),
    .read_enable (read_enable),
    .read_data   (read_data),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid)
  );

endmodule
