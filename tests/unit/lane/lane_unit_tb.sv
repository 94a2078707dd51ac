// Unit testbench of dpd_lane against vectors from the lane reference model.
`timescale 1ns / 1ps

module lane_unit_tb;

  parameter int TAPS = 6;

  localparam int MAX_CYCLES = 20000;
  localparam int MAX_WORDS  = 8192;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic dac_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic dac_rst_n = 1'b0;
  real  core_period = 7.407;
  real  dac_period = 7.407;
  real  dac_phase = 2.1;
  int   drift = 0;

  initial begin
    if ($value$plusargs("dac_period=%f", dac_period)) begin
      drift = 1;
    end
    void'($value$plusargs("dac_phase=%f", dac_phase));
  end

  always #(core_period / 2) core_clk = ~core_clk;

  initial begin
    #(dac_phase);
    forever #(dac_period / 2) dac_clk = ~dac_clk;
  end

  // DUT
  logic [31:0] in_data;
  logic        in_valid;
  logic        in_ready;
  logic        lrb_en;
  logic        lrb_we;
  logic [9:0]  lrb_addr;
  logic [31:0] lrb_wdata;
  logic [31:0] lrb_rdata;
  logic        lrb_rvalid;
  logic        align_start;
  logic        align_dac;
  logic [23:0] pd_data;
  logic        pd_valid;
  logic [23:0] dac_data;
  logic        dac_valid;
  logic [1:0]  scan_out;

  dpd_lane #(
    .TAPS (TAPS)
  ) dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dac_clk     (dac_clk),
    .dac_rst_n   (dac_rst_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_last     (1'b0),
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
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  // VECTORS
  logic [0:0]  stim_align [MAX_CYCLES];
  logic [0:0]  stim_offer [MAX_CYCLES];
  logic [0:0]  stim_en [MAX_CYCLES];
  logic [0:0]  stim_we [MAX_CYCLES];
  logic [9:0]  stim_addr [MAX_CYCLES];
  logic [31:0] stim_wdata [MAX_CYCLES];
  logic [0:0]  exp_ready [MAX_CYCLES];
  logic [0:0]  exp_pd_valid [MAX_CYCLES];
  logic [23:0] exp_pd_data [MAX_CYCLES];
  logic [0:0]  exp_rvalid [MAX_CYCLES];
  logic [31:0] exp_rdata [MAX_CYCLES];
  logic [31:0] exp_rmask [MAX_CYCLES];
  logic [31:0] words [MAX_WORDS];
  logic [23:0] pd_record [MAX_CYCLES];
  real         cycle_start [MAX_CYCLES];
  int          cycles;
  int          word_count;
  int          align_cycle;
  int          skew;
  int          symbol_to_pd;

  initial begin
    string folder;
    int    fd;
    int    code;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    fd = $fopen({folder, "/meta.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/meta.txt", folder);
    code = $fscanf(fd, "%h %h %h %h %h", cycles, word_count, align_cycle, skew, symbol_to_pd);
    $fclose(fd);
    if (cycles > MAX_CYCLES || word_count > MAX_WORDS) $fatal(1, "vector set too large");
    fd = $fopen({folder, "/stimulus.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open stimulus");
    for (int n = 0; n < cycles; n++) begin
      code = $fscanf(fd, "%h %h %h %h %h %h", stim_align[n], stim_offer[n], stim_en[n], stim_we[n], stim_addr[n], stim_wdata[n]);
    end
    $fclose(fd);
    fd = $fopen({folder, "/expected.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open expected");
    for (int n = 0; n < cycles; n++) begin
      code = $fscanf(fd, "%h %h %h %h %h %h", exp_ready[n], exp_pd_valid[n], exp_pd_data[n], exp_rvalid[n], exp_rdata[n], exp_rmask[n]);
    end
    $fclose(fd);
    $readmemh({folder, "/words.txt"}, words, 0, word_count - 1);
  end

  // CORE SIDE
  int cycle = -1;
  int word_head = 0;
  int errors = 0;
  int status_checks = 0;
  int slip_seen = 0;
  int level_min = 256;
  int level_max = -1;
  logic align_toggle = 1'b0;
  logic ready_last = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("MISMATCH %s", text);
  endtask

  initial begin
    in_valid    = 1'b0;
    in_data     = '0;
    lrb_en      = 1'b0;
    lrb_we      = 1'b0;
    lrb_addr    = '0;
    lrb_wdata   = '0;
    align_start = 1'b0;
    #100;
    dac_rst_n = 1'b1;
    #37;
    core_rst_n = 1'b1;
  end

  // Inputs of cycle n are driven and outputs of cycle n are checked at its
  // falling edge. Cycle 0 is the first one with the lane's core reset released.
  always @(negedge core_clk) begin
    if (dut.core_reset_n && cycle + 1 < cycles) begin
      cycle = cycle + 1;
      cycle_start[cycle] = $realtime - core_period / 2;

      if (in_ready !== exp_ready[cycle]) fail($sformatf("cycle %0d in_ready %b expected %b", cycle, in_ready, exp_ready[cycle]));
      if (pd_valid !== exp_pd_valid[cycle]) fail($sformatf("cycle %0d pd_valid %b expected %b", cycle, pd_valid, exp_pd_valid[cycle]));
      if (pd_data !== exp_pd_data[cycle]) fail($sformatf("cycle %0d pd_data %06h expected %06h", cycle, pd_data, exp_pd_data[cycle]));
      if (lrb_rvalid !== exp_rvalid[cycle]) fail($sformatf("cycle %0d lrb_rvalid %b expected %b", cycle, lrb_rvalid, exp_rvalid[cycle]));
      if ((lrb_rdata & exp_rmask[cycle]) !== exp_rdata[cycle]) fail($sformatf("cycle %0d lrb_rdata %08h expected %08h", cycle, lrb_rdata, exp_rdata[cycle]));
      pd_record[cycle] = pd_data;

      // STATUS reads after alignment carry the dac_clk side
      if (lrb_rvalid && exp_rmask[cycle] != 32'hFFFF_FFFF && cycle > align_cycle + 100) begin
        status_checks++;
        if (lrb_rdata[1]) slip_seen++;
        if (!drift) begin
          if (!lrb_rdata[2]) fail($sformatf("cycle %0d STATUS not aligned", cycle));
          if (lrb_rdata[1]) fail($sformatf("cycle %0d STATUS slip", cycle));
          if (int'(lrb_rdata[15:8]) < skew + 3 || int'(lrb_rdata[15:8]) > skew + 10) begin
            fail($sformatf("cycle %0d STATUS level %0d outside [%0d, %0d]", cycle, lrb_rdata[15:8], skew + 3, skew + 10));
          end
        end
        if (int'(lrb_rdata[15:8]) < level_min) level_min = lrb_rdata[15:8];
        if (int'(lrb_rdata[15:8]) > level_max) level_max = lrb_rdata[15:8];
      end

      if (in_valid && ready_last) begin
        word_head++;
      end
      ready_last  = in_ready;
      in_valid    = stim_offer[cycle] && word_head < word_count;
      in_data     = words[word_head];
      align_start = stim_align[cycle];
      lrb_en      = stim_en[cycle];
      lrb_we      = stim_we[cycle];
      lrb_addr    = stim_addr[cycle];
      lrb_wdata   = stim_wdata[cycle];
    end else if (cycle >= 0) begin
      in_valid    = 1'b0;
      align_start = 1'b0;
      lrb_en      = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (align_start) align_toggle <= ~align_toggle;
  end

  // ALIGN_DAC AS THE TOP MAKES IT
  // two-stage synchronizer, edge detect, then C = 8 dac_clk cycles
  logic [2:0] toggle_sync = '0;
  int         align_count = -1;

  always @(posedge dac_clk) begin
    toggle_sync <= {toggle_sync[1:0], align_toggle};
    align_dac   <= 1'b0;
    if (toggle_sync[2] != toggle_sync[1]) begin
      align_count <= 7;
    end else if (align_count > 0) begin
      align_count <= align_count - 1;
    end else if (align_count == 0) begin
      align_dac   <= 1'b1;
      align_count <= -1;
    end
  end

  // DAC SIDE
  int   dac_index = 0;
  int   dac_checked = 0;
  logic dac_started = 1'b0;
  real  latency_max = 0.0;
  real  align_dac_time = 0.0;

  always @(posedge dac_clk) begin
    if (align_dac) align_dac_time = $realtime;
  end

  always @(negedge dac_clk) begin
    int  source;
    real latency;
    if (dac_started && !dac_valid) fail("dac_valid dropped");
    if (!dac_valid && dac_data !== 24'd0) fail("dac_data not zero before alignment");
    if (dac_valid && !drift) begin
      dac_started = 1'b1;
      source = align_cycle + 6 - skew + dac_index;
      if (source < cycle - 2) begin
        if (dac_data !== pd_record[source]) begin
          fail($sformatf("dac sample %0d %06h expected pd_data of cycle %0d %06h", dac_index, dac_data, source, pd_record[source]));
        end
        dac_checked++;
        if (source - symbol_to_pd >= 0) begin
          latency = ($realtime - dac_period / 2 - cycle_start[source - symbol_to_pd]) / core_period - skew;
          if (latency > latency_max) latency_max = latency;
        end
      end
      dac_index++;
    end else if (dac_valid) begin
      dac_started = 1'b1;
    end
  end

  // END OF RUN
  initial begin
    wait (cycle == cycles - 1);
    @(negedge core_clk);
    $display("align_dac %0.1f core cycles after align_start", (align_dac_time - cycle_start[align_cycle]) / core_period);
    $display("STATUS reads checked %0d, level %0d to %0d, slip seen %0d", status_checks, level_min, level_max, slip_seen);
    $display("dac samples checked %0d", dac_checked);
    if (!drift) begin
      $display("FIGURE lane_latency_cycles %0d", $rtoi(latency_max + 0.999));
      $display("latency %0.2f core cycles (symbol hand-off to DAC port, less skew)", latency_max);
      if (dac_checked < 100) fail("too few DAC samples checked");
    end else begin
      if (slip_seen == 0) fail("no slip reported under clock drift");
    end
    if (status_checks == 0) fail("no STATUS read after alignment");
    if (errors == 0) begin
      $display("LANE UNIT PASS");
    end else begin
      $display("LANE UNIT FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #500000;
    $display("LANE UNIT FAIL watchdog");
    $finish;
  end

endmodule
