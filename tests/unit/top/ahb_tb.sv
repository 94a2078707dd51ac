// Unit test of the AHB-Lite slave, the register bridge, the lane bus and the align broadcast.
`timescale 1ns / 1ps

module ahb_tb;

  // CLOCKS AND RESETS
  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic dac_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic dac_rst_n = 1'b0;
  logic hclk_reset_n;
  logic core_reset_n;
  logic dac_reset_n;

  always #10.0 hclk = ~hclk;
  always #3.7035 core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #3.7035 dac_clk = ~dac_clk;
  end

  reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (hclk_reset_n)
  );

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

  // AHB MASTER SIGNALS
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  // BRIDGE
  logic        bridge_request;
  logic        bridge_write;
  logic [13:0] bridge_address;
  logic [31:0] bridge_wdata;
  logic        bridge_acknowledge;
  logic [31:0] bridge_rdata;
  logic        core_irq;

  ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .hresetn           (hclk_reset_n),
    .ahb_hsel          (hsel),
    .ahb_haddr         (haddr),
    .ahb_htrans        (htrans),
    .ahb_hwrite        (hwrite),
    .ahb_hsize         (hsize),
    .ahb_hwdata        (hwdata),
    .ahb_hready        (hreadyout),
    .ahb_hrdata        (hrdata),
    .ahb_hreadyout     (hreadyout),
    .ahb_hresp         (hresp),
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

  // CORE REGISTERS WITH A FITTER DRIVEN BY THE TEST
  logic        lane_req;
  logic [1:0]  lane_select;
  logic        lane_we;
  logic [9:0]  lane_addr;
  logic [31:0] lane_wdata;
  logic        lane_grant;
  logic        lane_rvalid;
  logic [31:0] lane_rdata;
  logic [3:0]  xbar_map;
  logic [1:0]  xbar_discard = 2'b00;
  logic        align_start;
  logic        align_toggle;
  logic        fit_start;
  logic [1:0]  fit_lane;
  logic [3:0]  fit_lambda_shift;
  logic [7:0]  fit_cap_delay;
  logic        fit_load_tables;
  logic [31:0] fit_energy_min;
  logic        fit_busy = 1'b0;
  logic        fit_done = 1'b0;
  logic        fit_error = 1'b0;
  logic [1:0]  fit_error_code = 2'd0;
  logic [4:0]  weight_index;
  logic [31:0] weight_data;

  assign weight_data = {27'h5A5A5A0, weight_index};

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
    .lane_req          (lane_req),
    .lane_select       (lane_select),
    .lane_we           (lane_we),
    .lane_addr         (lane_addr),
    .lane_wdata        (lane_wdata),
    .lane_grant        (lane_grant),
    .lane_rvalid       (lane_rvalid),
    .lane_rdata        (lane_rdata),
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
    .fit_best_lag      (4'hC),
    .fit_frac_delay    (4'h3),
    .fit_cycles        (32'd54321),
    .fit_samples       (16'd248),
    .weight_index      (weight_index),
    .weight_data       (weight_data)
  );

  // LANE BUS AND LANE MODELS
  logic        ev_req = 1'b0;
  logic [1:0]  ev_lane = '0;
  logic        ev_we = 1'b0;
  logic [9:0]  ev_addr = '0;
  logic [31:0] ev_wdata = '0;
  logic        ev_grant;
  logic        ev_rvalid;
  logic [31:0] ev_rdata;
  logic [3:0]  lane_align_start;
  logic [3:0]  lrb_en;
  logic [3:0]  lrb_we;
  logic [9:0]  lrb_addr [4];
  logic [31:0] lrb_wdata [4];
  logic [31:0] lrb_rdata [4];
  logic [3:0]  lrb_rvalid;
  logic        align_dac;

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
    .br_req           (lane_req),
    .br_lane          (lane_select),
    .br_we            (lane_we),
    .br_addr          (lane_addr),
    .br_wdata         (lane_wdata),
    .br_grant         (lane_grant),
    .br_rvalid        (lane_rvalid),
    .br_rdata         (lane_rdata),
    .align_start      (align_start),
    .lane_align_start (lane_align_start),
    .lrb_en           (lrb_en),
    .lrb_we           (lrb_we),
    .lrb_addr         (lrb_addr),
    .lrb_wdata        (lrb_wdata),
    .lrb_rdata        (lrb_rdata),
    .lrb_rvalid       (lrb_rvalid)
  );

  align_sync u_align_sync (
    .dac_clk      (dac_clk),
    .dac_rst_n    (dac_reset_n),
    .align_toggle (align_toggle),
    .core_ready   (core_reset_n),
    .align_dac    (align_dac)
  );

  // Each lane answers a read three cycles after the request, as its register bus does
  logic [31:0] lane_memory [4][1024];
  logic [31:0] read_pipe [4][3];
  logic        read_valid_pipe [4][3];
  int          lane_access_log [$];   // lane * 4096 + address of every request, in order

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      read_valid_pipe[lane][0] <= lrb_en[lane] && !lrb_we[lane];
      read_pipe[lane][0]       <= lane_memory[lane][lrb_addr[lane]];
      for (int stage = 1; stage < 3; stage++) begin
        read_valid_pipe[lane][stage] <= read_valid_pipe[lane][stage - 1];
        read_pipe[lane][stage]       <= read_pipe[lane][stage - 1];
      end
      if (lrb_en[lane]) begin
        lane_access_log.push_back(lane * 4096 + int'(lrb_addr[lane]));
        if (lrb_we[lane]) begin
          lane_memory[lane][lrb_addr[lane]] <= lrb_wdata[lane];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lrb_rvalid[lane] = read_valid_pipe[lane][2];
      lrb_rdata[lane]  = read_valid_pipe[lane][2] ? read_pipe[lane][2] : 32'd0;
    end
  end

  int errors = 0;

  // AHB TRANSFERS
  // One single transfer; response 0 OKAY, 1 ERROR. The error response must take two cycles.
  task automatic ahb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output int response);
    int wait_cycles;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    wait_cycles = 0;
    while (!hreadyout) begin
      if (hresp) begin
        @(posedge hclk);
        #1;
        if (!hreadyout || !hresp) begin
          $display("ERROR second cycle of the ERROR response is wrong");
          errors++;
        end
        break;
      end
      @(posedge hclk);
      #1;
      wait_cycles++;
      if (wait_cycles > 2000) begin
        $display("ERROR access to %h never completed", address);
        errors++;
        break;
      end
    end
    read_data = hrdata;
    response  = hresp ? 1 : 0;
  endtask

  task automatic expect_read(string name, logic [15:0] address, logic [31:0] want);
    logic [31:0] data;
    int response;
    ahb_access(1'b0, address, 32'd0, 3'b010, data, response);
    if (response != 0 || data !== want) begin
      $display("ERROR %s: read %h response %0d, expected %h OKAY", name, data, response, want);
      errors++;
    end
  endtask

  task automatic expect_write(string name, logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    int response;
    ahb_access(1'b1, address, data, 3'b010, unused, response);
    if (response != 0) begin
      $display("ERROR %s: write to %h answered ERROR", name, address);
      errors++;
    end
  endtask

  task automatic expect_error(string name, logic write, logic [15:0] address, logic [2:0] size);
    logic [31:0] data;
    int response;
    ahb_access(write, address, 32'h12345678, size, data, response);
    if (response != 1) begin
      $display("ERROR %s: access to %h answered OKAY", name, address);
      errors++;
    end
  endtask

  // ALIGN MONITOR
  int align_start_count = 0;
  int align_dac_count = 0;

  realtime align_start_time = 0.0;
  realtime align_dac_delay_min = 1.0e9;
  int      align_start_spacing_min = 1000000;
  int      cycles_since_align = 1000000;

  always @(posedge core_clk) begin
    cycles_since_align++;
    if (lane_align_start != 4'b0000) begin
      if (cycles_since_align < align_start_spacing_min) begin
        align_start_spacing_min = cycles_since_align;
      end
      cycles_since_align = 0;
      align_start_time = $realtime;
      align_start_count++;
      if (lane_align_start != 4'b1111) begin
        $display("ERROR align_start reached only lanes %b", lane_align_start);
        errors++;
      end
    end
  end

  always @(posedge dac_clk) begin
    if (align_dac) begin
      if ($realtime - align_start_time < align_dac_delay_min) begin
        align_dac_delay_min = $realtime - align_start_time;
      end
      align_dac_count++;
    end
  end

  initial begin
    #2ms;
    $display("FAIL ahb_tb: watchdog expired");
    $finish;
  end

  // SCENARIOS
  initial begin
    logic [31:0] data;
    int response;

    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 0; address < 1024; address++) begin
        lane_memory[lane][address] = {lane[7:0], 14'd0, address[9:0]};
      end
      for (int stage = 0; stage < 3; stage++) begin
        read_valid_pipe[lane][stage] = 1'b0;
        read_pipe[lane][stage]       = '0;
      end
    end

    $display("case 1: core in reset");
    // Case 1: everything in reset answers ERROR on the core side
    hresetn = 1'b1;
    dac_rst_n = 1'b1;
    repeat (5) @(posedge hclk);
    expect_error("core in reset", 1'b0, 16'h0000, 3'b010);
    core_rst_n = 1'b1;
    expect_error("first cycle after the core reset", 1'b0, 16'h0000, 3'b010);
    repeat (5) @(posedge hclk);

    $display("case 2: top registers");
    // Case 2: top registers
    expect_read("ID", 16'h0000, 32'h44504431);
    expect_read("XBAR_MAP reset", 16'h0004, 32'h0000000C);
    expect_write("XBAR_MAP", 16'h0004, 32'h00000005);
    expect_read("XBAR_MAP", 16'h0004, 32'h00000005);
    if (xbar_map != 4'h5) begin
      $display("ERROR xbar_map output %h", xbar_map);
      errors++;
    end
    expect_read("FIT_CTRL reset", 16'h0010, 32'h00010080);
    expect_write("FIT_CTRL", 16'h0010, 32'h0000ABF2);
    expect_read("FIT_CTRL clamped", 16'h0010, 32'h0000ABC2);
    expect_read("ENERGY_MIN reset", 16'h0024, 32'h00000100);
    expect_read("FIT_CYCLES", 16'h0028, 32'd54321);
    expect_read("FIT_SAMPLES", 16'h002C, 32'd248);
    expect_read("WEIGHT first", 16'h0040, 32'hB4B4B400);
    expect_read("WEIGHT last", 16'h008C, 32'hB4B4B413);
    expect_read("unused top offset", 16'h00F0, 32'h00000000);

    $display("case 3: error responses");
    // Case 3: bad size, unaligned and unmapped addresses
    expect_error("byte read", 1'b0, 16'h0000, 3'b000);
    expect_error("halfword write", 1'b1, 16'h0004, 3'b001);
    expect_error("unaligned word", 1'b0, 16'h0002, 3'b010);
    expect_error("hole above the top registers", 1'b0, 16'h0100, 3'b010);
    expect_error("above lane 3", 1'b1, 16'h5000, 3'b010);
    expect_error("top of the map", 1'b0, 16'hFFFC, 3'b010);
    expect_read("XBAR_MAP after the errors", 16'h0004, 32'h00000005);

    $display("case 4: lane accesses");
    // Case 4: lane accesses go to the right lane only
    lane_access_log.delete();
    expect_write("lane 1 write", 16'h2000 + 16'h0204, 32'hCAFE0001);
    expect_read("lane 1 read", 16'h2000 + 16'h0204, 32'hCAFE0001);
    expect_read("lane 3 read", 16'h4000 + 16'h0FFC, {8'd3, 14'd0, 10'h3FF});
    expect_read("lane 0 read", 16'h1000, {8'd0, 14'd0, 10'h000});
    if (lane_access_log.size() != 4 || lane_access_log[0] != 4096 + 'h81 || lane_access_log[2] != 3 * 4096 + 'h3FF) begin
      $display("ERROR lane access log %p", lane_access_log);
      errors++;
    end

    $display("case 5: evaluator priority");
    // Case 5: the evaluator holds the bus and the bridge waits for it
    lane_access_log.delete();
    @(negedge core_clk);
    ev_req  = 1'b1;
    ev_lane = 2'd2;
    ev_we   = 1'b1;
    fork
      begin
        for (int index = 0; index < 120; index++) begin
          ev_addr  = index[9:0];
          ev_wdata = 32'hE0000000 + index;
          @(negedge core_clk);
        end
        ev_req = 1'b0;
        ev_we  = 1'b0;
      end
      expect_read("lane 2 read behind the evaluator", 16'h3000 + 16'h0008, 32'hE0000002);
    join
    if (lane_access_log.size() != 121 || lane_access_log[120] != 2 * 4096 + 2) begin
      $display("ERROR bridge read did not follow the 120 evaluator writes (%0d requests)", lane_access_log.size());
      errors++;
    end

    $display("case 6: interrupt");
    // Case 6: interrupt from a fit event, cleared by write-one-to-clear
    expect_write("IRQ_ENABLE", 16'h0020, 32'h00000001);
    @(negedge core_clk);
    fit_done = 1'b1;
    @(negedge core_clk);
    fit_done = 1'b0;
    repeat (4) @(posedge hclk);
    if (!irq) begin
      $display("ERROR irq low after fit done");
      errors++;
    end
    expect_read("IRQ_STATUS", 16'h001C, 32'h00000001);
    expect_read("FIT_STATUS after done", 16'h0018, 32'h00003C02);
    expect_write("IRQ_STATUS clear", 16'h001C, 32'h00000001);
    repeat (4) @(posedge hclk);
    if (irq) begin
      $display("ERROR irq still high after clear");
      errors++;
    end

    // Case 7: ALIGN reaches every lane in one cycle and each one is followed by exactly one align_dac,
    // at least 8 dac_clk cycles later, also for two writes back to back
    $display("case 7: align");
    align_start_count = 0;
    align_dac_count = 0;
    expect_write("ALIGN", 16'h000C, 32'h00000001);
    expect_write("ALIGN again", 16'h000C, 32'h00000001);
    repeat (40) @(posedge dac_clk);
    if (align_start_count != 2 || align_dac_count != 2) begin
      $display("ERROR align_start %0d times, align_dac %0d times, expected 2 and 2", align_start_count, align_dac_count);
      errors++;
    end
    if (align_dac_delay_min < 8.0 * 7.407 || align_start_spacing_min < 16) begin
      $display("ERROR align_dac %0.1f ns after align_start, align_start spacing %0d cycles", align_dac_delay_min, align_start_spacing_min);
      errors++;
    end

    // Case 8: a core reset takes no align_dac with it
    $display("case 8: core reset after an align");
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (40) @(posedge dac_clk);
    if (align_dac_count != 2) begin
      $display("ERROR core reset produced an align_dac");
      errors++;
    end

    $display("case 9: core reset during an access");
    // Case 9: core reset in the middle of a lane read behind the evaluator ends with ERROR
    @(negedge core_clk);
    ev_req = 1'b1;
    ev_we  = 1'b0;
    fork
      begin
        repeat (30) @(posedge core_clk);
        core_rst_n = 1'b0;
        repeat (16) @(posedge core_clk);
        ev_req = 1'b0;
        core_rst_n = 1'b1;
      end
      expect_error("core reset during an access", 1'b0, 16'h1000, 3'b010);
    join
    repeat (8) @(posedge hclk);
    expect_read("ID after the core reset", 16'h0000, 32'h44504431);

    $display("case 10: hclk reset during an access");
    // Case 10: hclk reset while a lane access waits, then an access in the first cycle after it
    @(negedge core_clk);
    ev_req = 1'b1;
    fork
      begin
        logic [31:0] unused;
        int ignored;
        ahb_access(1'b0, 16'h1004, 32'd0, 3'b010, unused, ignored);
      end
    join_none
    repeat (6) @(posedge hclk);
    hresetn = 1'b0;
    disable fork;
    repeat (6) @(posedge hclk);
    hresetn = 1'b1;
    hsel   = 1'b0;
    htrans = 2'b00;
    ev_req = 1'b0;
    @(posedge hclk_reset_n);
    expect_read("lane 0 read in the first cycle after the hclk reset", 16'h1008, {8'd0, 14'd0, 10'h002});
    expect_read("XBAR_MAP kept over the hclk reset", 16'h0004, 32'h0000000C);

    // Case 11: a dac reset with the align toggle set gives no align_dac, the next ALIGN still works
    $display("case 11: dac reset after an align");
    align_dac_count = 0;
    expect_write("ALIGN before the dac reset", 16'h000C, 32'h00000001);
    repeat (40) @(posedge dac_clk);
    dac_rst_n = 1'b0;
    repeat (16) @(posedge dac_clk);
    dac_rst_n = 1'b1;
    repeat (40) @(posedge dac_clk);
    if (align_dac_count != 1) begin
      $display("ERROR dac reset gave %0d align_dac pulses, expected 1", align_dac_count);
      errors++;
    end
    expect_write("ALIGN after the dac reset", 16'h000C, 32'h00000001);
    repeat (40) @(posedge dac_clk);
    if (align_dac_count != 2) begin
      $display("ERROR ALIGN after the dac reset gave %0d pulses in total, expected 2", align_dac_count);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS ahb_tb");
    end else begin
      $display("FAIL ahb_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
