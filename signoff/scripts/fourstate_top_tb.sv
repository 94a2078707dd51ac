`timescale 1ns/1ps

module fourstate_top_tb;

  // CLOCKS
  // The four clocks start at different phases, so that no two domains share an edge.
  logic core_clk = 1'b0;
  logic dac_clk = 1'b0;
  logic fb_clk = 1'b0;
  logic hclk = 1'b0;

  initial #0.9 forever #3.7035 core_clk = ~core_clk;
  initial #2.3 forever #3.7035 dac_clk = ~dac_clk;
  initial #4.1 forever #3.7035 fb_clk = ~fb_clk;
  initial #1.6 forever #10.0 hclk = ~hclk;

  // PORTS
  logic        core_rst_n = 1'b0;
  logic        dac_rst_n = 1'b0;
  logic        fb_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [31:0] enc0_tdata = '0;
  logic        enc0_tvalid = 1'b0;
  logic        enc0_tlast = 1'b0;
  logic [1:0]  enc0_tdest = '0;
  logic        enc0_tready;
  logic [31:0] enc1_tdata = '0;
  logic        enc1_tvalid = 1'b0;
  logic        enc1_tlast = 1'b0;
  logic [1:0]  enc1_tdest = '0;
  logic        enc1_tready;
  logic [23:0] dac0_data;
  logic [23:0] dac1_data;
  logic [23:0] dac2_data;
  logic [23:0] dac3_data;
  logic        dac0_valid;
  logic        dac1_valid;
  logic        dac2_valid;
  logic        dac3_valid;
  logic [23:0] fb_data = '0;
  logic        fb_valid = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dpd_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .dac_clk       (dac_clk),
    .dac_rst_n     (dac_rst_n),
    .fb_clk        (fb_clk),
    .fb_rst_n      (fb_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .enc0_tdata    (enc0_tdata),
    .enc0_tvalid   (enc0_tvalid),
    .enc0_tlast    (enc0_tlast),
    .enc0_tdest    (enc0_tdest),
    .enc0_tready   (enc0_tready),
    .enc1_tdata    (enc1_tdata),
    .enc1_tvalid   (enc1_tvalid),
    .enc1_tlast    (enc1_tlast),
    .enc1_tdest    (enc1_tdest),
    .enc1_tready   (enc1_tready),
    .dac0_data     (dac0_data),
    .dac0_valid    (dac0_valid),
    .dac1_data     (dac1_data),
    .dac1_valid    (dac1_valid),
    .dac2_data     (dac2_data),
    .dac2_valid    (dac2_valid),
    .dac3_data     (dac3_data),
    .dac3_valid    (dac3_valid),
    .fb_data       (fb_data),
    .fb_valid      (fb_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 10;
  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS] = '{"enc0_tready", "enc1_tready", "dac0_valid", "dac1_valid", "dac2_valid",
                                     "dac3_valid", "ahb_hreadyout", "ahb_hresp", "irq", "scan_out"};
  assign control = {(^scan_out), irq, ahb_hresp, ahb_hreadyout, dac3_valid, dac2_valid, dac1_valid, dac0_valid,
                    enc1_tready, enc0_tready};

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
  always @(negedge hclk) sample_controls();

  always @(negedge dac_clk) begin
    if (checking && (((dac0_valid === 1'b1) && (^dac0_data === 1'bx)) || ((dac1_valid === 1'b1) && (^dac1_data === 1'bx))
        || ((dac2_valid === 1'b1) && (^dac2_data === 1'bx)) || ((dac3_valid === 1'b1) && (^dac3_data === 1'bx)))) begin
      data_unknown++;
    end
  end

  // AHB ACCESS
  task automatic ahb_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 200) begin
      @(posedge hclk);
      waited++;
    end
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    @(posedge hclk);
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 200) begin
      @(posedge hclk);
      waited++;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (waited >= 200) begin
      $display("fourstate dpd_top: note: AHB access to 0x%04h had no answer in 200 hclk cycles", address);
    end
  endtask

  // SEQUENCE
  logic [31:0] rdata;
  logic error;
  int failures;

  initial begin
    for (int index = 0; index < CONTROLS; index++) unknown_samples[index] = 0;

    repeat (16) @(posedge core_clk);
    checking = 1'b1;
    repeat (8) @(posedge core_clk);
    #0.3;
    hresetn = 1'b1;
    #2.1;
    fb_rst_n = 1'b1;
    #1.7;
    dac_rst_n = 1'b1;
    #2.9;
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    ahb_access(1'b0, 16'h0000, 32'd0, rdata, error);
    if (rdata !== 32'h44504431 || error !== 1'b0) begin
      $display("fourstate dpd_top: note: ID read gave 0x%08h with hresp %b", rdata, error);
    end
    ahb_access(1'b1, 16'h0020, 32'h7, rdata, error);
    ahb_access(1'b1, 16'h1800, 32'h4, rdata, error);
    ahb_access(1'b1, 16'h000C, 32'h1, rdata, error);
    ahb_access(1'b0, 16'h0018, 32'd0, rdata, error);
    ahb_access(1'b0, 16'h8000, 32'd0, rdata, error);

    @(posedge core_clk);
    #1;
    enc0_tvalid = 1'b1;
    enc0_tdest = 2'd0;
    enc0_tdata = 32'hA5C3_0F96;
    repeat (4) @(posedge core_clk);
    #1;
    enc0_tlast = 1'b1;
    @(posedge core_clk);
    #1;
    enc0_tvalid = 1'b0;
    enc0_tlast = 1'b0;

    // Lane 0 belongs to port 0, so this beat is discarded and raises irq.
    enc1_tvalid = 1'b1;
    enc1_tdest = 2'd0;
    enc1_tlast = 1'b1;
    enc1_tdata = 32'h0F0F_F0F0;
    @(posedge core_clk);
    #1;
    enc1_tvalid = 1'b0;
    enc1_tlast = 1'b0;
    repeat (200) @(posedge core_clk);

    for (int index = 0; index < CONTROLS; index++) begin
      if (!seen_high[index]) $display("fourstate dpd_top: note: %s never rose in this run", control_name[index]);
    end
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("fourstate dpd_top: %s unknown in %0d samples, first at %0.3f ns", control_name[index],
                 unknown_samples[index], first_unknown[index]);
        failures++;
      end
    end
    if (data_unknown != 0) begin
      $display("fourstate dpd_top: note: DAC data unknown while valid in %0d dac_clk cycles", data_unknown);
    end
    $display("FOURSTATE dpd_top %s: %0d of %0d control outputs unknown after reset (%0d samples)",
             failures ? "FAIL" : "PASS", failures, CONTROLS, samples);
    $finish;
  end

  initial begin
    #200000;
    $display("FOURSTATE dpd_top FAIL: watchdog at 200 us");
    $finish;
  end

endmodule
