`timescale 1ns/1ps

module fourstate_lane_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic dac_clk = 1'b0;

  initial #0.9 forever #3.7035 core_clk = ~core_clk;
  initial #2.3 forever #3.7035 dac_clk = ~dac_clk;

  // PORTS
  logic        core_rst_n = 1'b0;
  logic        dac_rst_n = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic        in_ready;
  logic        lrb_en = 1'b0;
  logic        lrb_we = 1'b0;
  logic [9:0]  lrb_addr = '0;
  logic [31:0] lrb_wdata = '0;
  logic [31:0] lrb_rdata;
  logic        lrb_rvalid;
  logic        align_start = 1'b0;
  logic        align_dac = 1'b0;
  logic [23:0] pd_data;
  logic        pd_valid;
  logic [23:0] dac_data;
  logic        dac_valid;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  dpd_lane dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dac_clk     (dac_clk),
    .dac_rst_n   (dac_rst_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_last     (in_last),
    .in_ready    (in_ready),
    .lrb_en      (lrb_en),
    .lrb_we      (lrb_we),
    .lrb_addr    (lrb_addr),
    .lrb_wdata   (lrb_wdata),
    .lrb_rdata   (lrb_rdata),
    .lrb_rvalid  (lrb_rvalid),
    .align_start (align_start),
    .align_dac   (align_dac),
    .pd_data     (pd_data),
    .pd_valid    (pd_valid),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 5;
  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS] = '{"in_ready", "lrb_rvalid", "pd_valid", "dac_valid", "scan_out"};
  assign control = {(^scan_out), dac_valid, pd_valid, lrb_rvalid, in_ready};

  // Checking starts once the resets have been held for their minimum length of 16 core_clk periods.
  logic checking = 1'b0;
  int samples = 0;
  int unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];
  logic [CONTROLS-1:0] seen_high = '0;
  int data_unknown = 0;

  task automatic sample_controls();
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
          unknown_samples[index]++;
        end
        if (control[index] === 1'b1) seen_high[index] = 1'b1;
      end
    end
  endtask

  always @(negedge core_clk) sample_controls();
  always @(negedge dac_clk) sample_controls();

  always @(negedge core_clk) begin
    if (checking && ((lrb_rvalid === 1'b1 && ^lrb_rdata === 1'bx) || (pd_valid === 1'b1 && ^pd_data === 1'bx))) begin
      data_unknown++;
    end
  end

  // LANE REGISTER BUS
  task automatic lane_write(input logic [9:0] address, input logic [31:0] data);
    @(posedge core_clk);
    #1;
    lrb_en = 1'b1;
    lrb_we = 1'b1;
    lrb_addr = address;
    lrb_wdata = data;
    @(posedge core_clk);
    #1;
    lrb_en = 1'b0;
    lrb_we = 1'b0;
  endtask

  task automatic lane_read(input logic [9:0] address);
    @(posedge core_clk);
    #1;
    lrb_en = 1'b1;
    lrb_we = 1'b0;
    lrb_addr = address;
    @(posedge core_clk);
    #1;
    lrb_en = 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  // SEQUENCE
  int failures;

  initial begin
    for (int index = 0; index < CONTROLS; index++) unknown_samples[index] = 0;

    repeat (16) @(posedge core_clk);
    checking = 1'b1;
    repeat (8) @(posedge core_clk);
    #1.7;
    dac_rst_n = 1'b1;
    #2.9;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    lane_read(10'h200);
    lane_read(10'h203);
    for (int point = 0; point < 16; point++) begin
      lane_write(10'h210 + 10'(point), {4'd0, 12'(point * 64), 4'd0, 12'(256 - point * 16)});
    end
    lane_write(10'h220, 32'h0000_4000);
    lane_write(10'h200, 32'h0000_0004);

    @(posedge core_clk);
    #1;
    in_valid = 1'b1;
    in_data = 32'h1234_5678;
    repeat (3) @(posedge core_clk);
    #1;
    in_valid = 1'b0;

    @(posedge core_clk);
    #1;
    align_start = 1'b1;
    @(posedge core_clk);
    #1;
    align_start = 1'b0;
    repeat (12) @(posedge dac_clk);
    #1;
    align_dac = 1'b1;
    @(posedge dac_clk);
    #1;
    align_dac = 1'b0;
    repeat (200) @(posedge core_clk);
    lane_read(10'h203);

    for (int index = 0; index < CONTROLS; index++) begin
      if (!seen_high[index]) $display("fourstate dpd_lane: note: %s never rose in this run", control_name[index]);
    end
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("fourstate dpd_lane: %s unknown in %0d samples, first at %0.3f ns", control_name[index],
                 unknown_samples[index], first_unknown[index]);
        failures++;
      end
    end
    if (data_unknown != 0) begin
      $display("fourstate dpd_lane: note: register or tap data unknown while valid in %0d core_clk cycles", data_unknown);
    end
    $display("FOURSTATE dpd_lane %s: %0d of %0d control outputs unknown after reset (%0d samples)",
             failures ? "FAIL" : "PASS", failures, CONTROLS, samples);
    $finish;
  end

  initial begin
    #100000;
    $display("FOURSTATE dpd_lane FAIL: watchdog at 100 us");
    $finish;
  end

endmodule
