// Top level of the four-lane downlink modulator with digital predistortion.
module dpd_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dac_clk,
  input  logic        dac_rst_n,
  input  logic        fb_clk,
  input  logic        fb_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // encoders
  input  logic [31:0] enc0_tdata,
  input  logic        enc0_tvalid,
  input  logic        enc0_tlast,
  input  logic [1:0]  enc0_tdest,
  output logic        enc0_tready,
  input  logic [31:0] enc1_tdata,
  input  logic        enc1_tvalid,
  input  logic        enc1_tlast,
  input  logic [1:0]  enc1_tdest,
  output logic        enc1_tready,

  // DAC
  output logic [23:0] dac0_data,
  output logic        dac0_valid,
  output logic [23:0] dac1_data,
  output logic        dac1_valid,
  output logic [23:0] dac2_data,
  output logic        dac2_valid,
  output logic [23:0] dac3_data,
  output logic        dac3_valid,

  // feedback ADC
  input  logic [23:0] fb_data,
  input  logic        fb_valid,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  // test
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic dac_reset_n;
  logic fb_reset_n;
  logic hclk_reset_n;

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

  reset_sync u_fb_reset_sync (
    .clk       (fb_clk),
    .rst_n_in  (fb_rst_n),
    .rst_n_out (fb_reset_n)
  );

  reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (hclk_reset_n)
  );

  // ENCODER INGRESS
  logic [31:0] port_data [2];
  logic        port_valid [2];
  logic        port_last [2];
  logic [1:0]  port_dest [2];
  logic [3:0]  port_holds [2];
  logic        port_ready [2];

  enc_ingress u_ingress0 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .s_tdata  (enc0_tdata),
    .s_tvalid (enc0_tvalid),
    .s_tlast  (enc0_tlast),
    .s_tdest  (enc0_tdest),
    .s_tready (enc0_tready),
    .m_data   (port_data[0]),
    .m_valid  (port_valid[0]),
    .m_last   (port_last[0]),
    .m_dest   (port_dest[0]),
    .m_ready  (port_ready[0]),
    .m_holds  (port_holds[0])
  );

  enc_ingress u_ingress1 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .s_tdata  (enc1_tdata),
    .s_tvalid (enc1_tvalid),
    .s_tlast  (enc1_tlast),
    .s_tdest  (enc1_tdest),
    .s_tready (enc1_tready),
    .m_data   (port_data[1]),
    .m_valid  (port_valid[1]),
    .m_last   (port_last[1]),
    .m_dest   (port_dest[1]),
    .m_ready  (port_ready[1]),
    .m_holds  (port_holds[1])
  );

  // CROSSBAR
  logic [3:0]  xbar_map;
  logic [1:0]  xbar_discard;
  logic [31:0] lane_in_data [4];
  logic        lane_in_valid [4];
  logic        lane_in_last [4];
  logic        lane_in_ready [4];

  xbar u_xbar (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .lane_map   (xbar_map),
    .port_data  (port_data),
    .port_valid (port_valid),
    .port_last  (port_last),
    .port_dest  (port_dest),
    .port_holds (port_holds),
    .port_ready (port_ready),
    .discard    (xbar_discard),
    .lane_data  (lane_in_data),
    .lane_valid (lane_in_valid),
    .lane_last  (lane_in_last),
    .lane_ready (lane_in_ready)
  );

  // LANE REGISTER BUS
  logic        ev_req;
  logic [1:0]  ev_lane;
  logic        ev_we;
  logic [9:0]  ev_addr;
  logic [31:0] ev_wdata;
  logic        ev_grant;
  logic        ev_rvalid;
  logic [31:0] ev_rdata;

  logic        bridge_lane_req;
  logic [1:0]  bridge_lane_select;
  logic        bridge_lane_we;
  logic [9:0]  bridge_lane_addr;
  logic [31:0] bridge_lane_wdata;
  logic        bridge_lane_grant;
  logic        bridge_lane_rvalid;
  logic [31:0] bridge_lane_rdata;

  logic        align_start;
  logic        align_toggle;
  logic [3:0]  lane_align_start;
  logic        align_dac;

  logic [3:0]  lrb_en;
  logic [3:0]  lrb_we;
  logic [9:0]  lrb_addr [4];
  logic [31:0] lrb_wdata [4];
  logic [31:0] lrb_rdata [4];
  logic [3:0]  lrb_rvalid;

  lane_bus u_lane_bus (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .ev_req           (ev_req),
    .ev_lane          (ev_lane),
    .ev_we            (ev_we),
    .ev_addr          (ev_addr),
    .ev_wdata         (ev_wdata),
    .ev_grant         (ev_grant),
    .ev_rvalid        (ev_rvalid),
    .ev_rdata         (ev_rdata),
    .br_req           (bridge_lane_req),
    .br_lane          (bridge_lane_select),
    .br_we            (bridge_lane_we),
    .br_addr          (bridge_lane_addr),
    .br_wdata         (bridge_lane_wdata),
    .br_grant         (bridge_lane_grant),
    .br_rvalid        (bridge_lane_rvalid),
    .br_rdata         (bridge_lane_rdata),
    .align_start      (align_start),
    .lane_align_start (lane_align_start),
    .lrb_en           (lrb_en),
    .lrb_we           (lrb_we),
    .lrb_addr         (lrb_addr),
    .lrb_wdata        (lrb_wdata),
    .lrb_rdata        (lrb_rdata),
    .lrb_rvalid       (lrb_rvalid)
  );

  // CARRIER ALIGNMENT
  align_sync u_align_sync (
    .dac_clk      (dac_clk),
    .dac_rst_n    (dac_reset_n),
    .align_toggle (align_toggle),
    .core_ready   (core_reset_n),
    .align_dac    (align_dac)
  );

  // LANES
  logic [23:0] pd_data [4];
  logic [3:0]  pd_valid;

  dpd_lane u_lane0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dac_clk     (dac_clk),
    .dac_rst_n   (dac_rst_n),
    .in_data     (lane_in_data[0]),
    .in_valid    (lane_in_valid[0]),
    .in_last     (lane_in_last[0]),
    .in_ready    (lane_in_ready[0]),
    .lrb_en      (lrb_en[0]),
    .lrb_we      (lrb_we[0]),
    .lrb_addr    (lrb_addr[0]),
    .lrb_wdata   (lrb_wdata[0]),
    .lrb_rdata   (lrb_rdata[0]),
    .lrb_rvalid  (lrb_rvalid[0]),
    .align_start (lane_align_start[0]),
    .align_dac   (align_dac),
    .pd_data     (pd_data[0]),
    .pd_valid    (pd_valid[0]),
    .dac_data    (dac0_data),
    .dac_valid   (dac0_valid),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  dpd_lane u_lane1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dac_clk     (dac_clk),
    .dac_rst_n   (dac_rst_n),
    .in_data     (lane_in_data[1]),
    .in_valid    (lane_in_valid[1]),
    .in_last     (lane_in_last[1]),
    .in_ready    (lane_in_ready[1]),
    .lrb_en      (lrb_en[1]),
    .lrb_we      (lrb_we[1]),
    .lrb_addr    (lrb_addr[1]),
    .lrb_wdata   (lrb_wdata[1]),
    .lrb_rdata   (lrb_rdata[1]),
    .lrb_rvalid  (lrb_rvalid[1]),
    .align_start (lane_align_start[1]),
    .align_dac   (align_dac),
    .pd_data     (pd_data[1]),
    .pd_valid    (pd_valid[1]),
    .dac_data    (dac1_data),
    .dac_valid   (dac1_valid),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  dpd_lane u_lane2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dac_clk     (dac_clk),
    .dac_rst_n   (dac_rst_n),
    .in_data     (lane_in_data[2]),
    .in_valid    (lane_in_valid[2]),
    .in_last     (lane_in_last[2]),
    .in_ready    (lane_in_ready[2]),
    .lrb_en      (lrb_en[2]),
    .lrb_we      (lrb_we[2]),
    .lrb_addr    (lrb_addr[2]),
    .lrb_wdata   (lrb_wdata[2]),
    .lrb_rdata   (lrb_rdata[2]),
    .lrb_rvalid  (lrb_rvalid[2]),
    .align_start (lane_align_start[2]),
    .align_dac   (align_dac),
    .pd_data     (pd_data[2]),
    .pd_valid    (pd_valid[2]),
    .dac_data    (dac2_data),
    .dac_valid   (dac2_valid),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  dpd_lane u_lane3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dac_clk     (dac_clk),
    .dac_rst_n   (dac_rst_n),
    .in_data     (lane_in_data[3]),
    .in_valid    (lane_in_valid[3]),
    .in_last     (lane_in_last[3]),
    .in_ready    (lane_in_ready[3]),
    .lrb_en      (lrb_en[3]),
    .lrb_we      (lrb_we[3]),
    .lrb_addr    (lrb_addr[3]),
    .lrb_wdata   (lrb_wdata[3]),
    .lrb_rdata   (lrb_rdata[3]),
    .lrb_rvalid  (lrb_rvalid[3]),
    .align_start (lane_align_start[3]),
    .align_dac   (align_dac),
    .pd_data     (pd_data[3]),
    .pd_valid    (pd_valid[3]),
    .dac_data    (dac3_data),
    .dac_valid   (dac3_valid),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  // CAPTURE
  logic        cap_start;
  logic [1:0]  cap_lane;
  logic [7:0]  cap_delay;
  logic        cap_busy;
  logic        cap_done;
  logic        cap_error;
  logic [1:0]  cap_error_code;
  logic        fb_rd_en;
  logic [7:0]  fb_rd_addr;
  logic [31:0] fb_rd_data;
  logic        pd_rd_en;
  logic [7:0]  pd_rd_addr;
  logic [31:0] pd_rd_data;

  capture u_capture (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .fb_clk         (fb_clk),
    .fb_rst_n       (fb_reset_n),
    .fb_data        (fb_data),
    .fb_valid       (fb_valid),
    .pd_data        (pd_data),
    .pd_valid       (pd_valid),
    .cap_start      (cap_start),
    .cap_lane       (cap_lane),
    .cap_delay      (cap_delay),
    .cap_busy       (cap_busy),
    .cap_done       (cap_done),
    .cap_error      (cap_error),
    .cap_error_code (cap_error_code),
    .fb_rd_en       (fb_rd_en),
    .fb_rd_addr     (fb_rd_addr),
    .fb_rd_data     (fb_rd_data),
    .pd_rd_en       (pd_rd_en),
    .pd_rd_addr     (pd_rd_addr),
    .pd_rd_data     (pd_rd_data)
  );

  // REGISTERS
  logic        bridge_request;
  logic        bridge_write;
  logic [13:0] bridge_address;
  logic [31:0] bridge_wdata;
  logic        bridge_acknowledge;
  logic [31:0] bridge_rdata;
  logic        core_irq;

  // The slave leaves its reset two hclk edges after hresetn rises. In those two
  // cycles hreadyout is held low, so a transfer started in the first cycle
  // after the bus reset waits instead of being lost. During the bus reset
  // itself hreadyout stays high, as AHB-Lite asks.
  logic        slave_hreadyout;

  assign ahb_hreadyout = slave_hreadyout & (hclk_reset_n | ~hresetn);

  ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .hresetn           (hclk_reset_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (slave_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .request           (bridge_request),
    .request_write     (bridge_write),
    .request_address   (bridge_address),
    .request_wdata     (bridge_wdata),
    .acknowledge       (bridge_acknowledge),
    .acknowledge_rdata (bridge_rdata),
    .core_ready        (core_reset_n),
    .core_irq          (core_irq)
  );

  logic        fit_start;
  logic [1:0]  fit_lane;
  logic [3:0]  fit_lambda_shift;
  logic [7:0]  fit_cap_delay;
  logic        fit_load_tables;
  logic [31:0] fit_energy_min;
  logic        fit_busy;
  logic        fit_done;
  logic        fit_error;
  logic [2:0]  fit_error_code;
  logic [3:0]  fit_best_lag;
  logic [9:0]  fit_frac_delay;
  logic [31:0] fit_cycles;
  logic [15:0] fit_samples;
  logic [4:0]  weight_index;
  logic [31:0] weight_data;

  top_registers u_top_registers (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .request           (bridge_request),
    .request_write     (bridge_write),
    .request_address   (bridge_address),
    .request_wdata     (bridge_wdata),
    .acknowledge       (bridge_acknowledge),
    .acknowledge_rdata (bridge_rdata),
    .irq               (core_irq),
    .lane_req          (bridge_lane_req),
    .lane_select       (bridge_lane_select),
    .lane_we           (bridge_lane_we),
    .lane_addr         (bridge_lane_addr),
    .lane_wdata        (bridge_lane_wdata),
    .lane_grant        (bridge_lane_grant),
    .lane_rvalid       (bridge_lane_rvalid),
    .lane_rdata        (bridge_lane_rdata),
    .xbar_map          (xbar_map),
    .xbar_discard      (xbar_discard),
    .align_start       (align_start),
    .align_toggle      (align_toggle),
    .fit_start         (fit_start),
    .fit_lane          (fit_lane),
    .fit_lambda_shift  (fit_lambda_shift),
    .fit_cap_delay     (fit_cap_delay),
    .fit_load_tables   (fit_load_tables),
    .fit_energy_min    (fit_energy_min),
    .fit_busy          (fit_busy),
    .fit_done          (fit_done),
    .fit_error         (fit_error),
    .fit_error_code    (fit_error_code),
    .fit_best_lag      (fit_best_lag),
    .fit_frac_delay    (fit_frac_delay),
    .fit_cycles        (fit_cycles),
    .fit_samples       (fit_samples),
    .weight_index      (weight_index),
    .weight_data       (weight_data)
  );

  // FITTER AND EVALUATOR
  logic        eval_start;
  logic [1:0]  eval_lane;
  logic        eval_done;
  logic        eval_ready;
  logic [4:0]  eval_index_shift;
  logic        eval_empty;
  logic        eval_valid;
  logic [31:0] eval_word0;
  logic [31:0] eval_word1;

  fitter u_fitter (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .start             (fit_start),
    .lane_sel          (fit_lane),
    .lambda_shift      (fit_lambda_shift),
    .cap_delay_cfg     (fit_cap_delay),
    .load_tables       (fit_load_tables),
    .energy_min        (fit_energy_min),
    .busy              (fit_busy),
    .done_pulse        (fit_done),
    .error_pulse       (fit_error),
    .error_code        (fit_error_code),
    .best_lag          (fit_best_lag),
    .frac_delay        (fit_frac_delay),
    .fit_cycles        (fit_cycles),
    .fit_samples       (fit_samples),
    .weight_index      (weight_index),
    .weight_data       (weight_data),
    .cap_start         (cap_start),
    .cap_lane          (cap_lane),
    .cap_delay         (cap_delay),
    .cap_busy          (cap_busy),
    .cap_done          (cap_done),
    .cap_error         (cap_error),
    .cap_error_code    (cap_error_code),
    .fb_rd_en          (fb_rd_en),
    .fb_rd_addr        (fb_rd_addr),
    .fb_rd_data        (fb_rd_data),
    .pd_rd_en          (pd_rd_en),
    .pd_rd_addr        (pd_rd_addr),
    .pd_rd_data        (pd_rd_data),
    .eval_start        (eval_start),
    .eval_lane         (eval_lane),
    .eval_done         (eval_done),
    .eval_ready        (eval_ready),
    .eval_index_shift  (eval_index_shift),
    .eval_empty        (eval_empty),
    .eval_valid        (eval_valid),
    .eval_word0        (eval_word0),
    .eval_word1        (eval_word1)
  );

  evaluator u_evaluator (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .start        (eval_start),
    .lane         (eval_lane),
    .busy         (),
    .done_pulse   (eval_done),
    .ready        (eval_ready),
    .index_shift  (eval_index_shift),
    .empty        (eval_empty),
    .word_valid   (eval_valid),
    .word0        (eval_word0),
    .word1        (eval_word1),
    .ev_req       (ev_req),
    .ev_lane      (ev_lane),
    .ev_we        (ev_we),
    .ev_addr      (ev_addr),
    .ev_wdata     (ev_wdata),
    .ev_grant     (ev_grant),
    .ev_rvalid    (ev_rvalid),
    .ev_rdata     (ev_rdata)
  );

endmodule
