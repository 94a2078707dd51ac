// Unit test of the capture handshake, its resets and the two capture buffers.
`timescale 1ns / 1ps

module capture_tb;

  // CLOCKS AND RESETS
  // fb_clk runs slightly slow so that its phase walks across core_clk during the test
  logic core_clk = 1'b0;
  logic fb_clk = 1'b0;
  bit   fb_clock_run = 1'b1;
  logic core_rst_n = 1'b0;
  logic fb_rst_n = 1'b0;
  logic core_reset_n;
  logic fb_reset_n;

  always #3.7035 core_clk = ~core_clk;
  always #3.7110 if (fb_clock_run) fb_clk = ~fb_clk;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_fb_reset_sync (
    .clk       (fb_clk),
    .rst_n_in  (fb_rst_n),
    .rst_n_out (fb_reset_n)
  );

  // SOURCES
  // Every lane tap counts up with the lane number in bits 23:20, the feedback counts in its own domain.
  logic [23:0] pd_data [4];
  logic [3:0]  pd_valid;
  logic [19:0] pd_count = '0;
  logic [23:0] fb_data;
  logic        fb_valid = 1'b1;
  logic [19:0] fb_count = '0;
  bit          pd_gap = 1'b0;

  always @(posedge core_clk) begin
    pd_count <= pd_count + 20'd1;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pd_data[lane]  = {lane[3:0], pd_count};
      pd_valid[lane] = !(pd_gap && lane == 2);
    end
  end

  always @(posedge fb_clk) begin
    fb_count <= fb_count + 20'd1;
  end

  assign fb_data = {4'hF, fb_count};

  // DEVICE
  logic        cap_start = 1'b0;
  logic [1:0]  cap_lane = 2'd0;
  logic [7:0]  cap_delay = 8'd0;
  logic        cap_busy;
  logic        cap_done;
  logic        cap_error;
  logic [1:0]  cap_error_code;
  logic        fb_rd_en = 1'b0;
  logic [7:0]  fb_rd_addr = '0;
  logic [31:0] fb_rd_data;
  logic        pd_rd_en = 1'b0;
  logic [7:0]  pd_rd_addr = '0;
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

  int errors = 0;

  // HELPERS
  task automatic start_capture(int lane, int delay);
    @(posedge core_clk);
    cap_lane  <= lane[1:0];
    cap_delay <= delay[7:0];
    cap_start <= 1'b1;
    @(posedge core_clk);
    cap_start <= 1'b0;
  endtask

  // Result: 0 done, 1 or 2 error code, -1 nothing within the limit
  task automatic wait_result(int limit, output int result, output int cycles);
    result = -1;
    cycles = 0;
    while (cycles < limit) begin
      @(posedge core_clk);
      cycles++;
      if (cap_done) begin
        result = 0;
        break;
      end
      if (cap_error) begin
        result = cap_error_code;
        break;
      end
    end
  endtask

  // Both buffers must hold 256 consecutive samples of the right source
  task automatic check_buffers(int lane);
    logic [31:0] first_pd;
    logic [31:0] first_fb;
    logic [31:0] word;
    for (int address = 0; address < 256; address++) begin
      @(posedge core_clk);
      pd_rd_en   <= 1'b1;
      pd_rd_addr <= address[7:0];
      fb_rd_en   <= 1'b1;
      fb_rd_addr <= address[7:0];
      @(posedge core_clk);
      pd_rd_en <= 1'b0;
      fb_rd_en <= 1'b0;
      @(negedge core_clk);
      if (address == 0) begin
        first_pd = pd_rd_data;
        first_fb = fb_rd_data;
      end
      word = pd_rd_data;
      if (word[31:24] != 8'd0 || word[23:20] != lane[3:0] || word[19:0] != first_pd[19:0] + address[19:0]) begin
        $display("ERROR pd buffer word %0d is %h (first %h)", address, word, first_pd);
        errors++;
        break;
      end
      word = fb_rd_data;
      if (word[31:24] != 8'd0 || word[23:20] != 4'hF || word[19:0] != first_fb[19:0] + address[19:0]) begin
        $display("ERROR fb buffer word %0d is %h (first %h)", address, word, first_fb);
        errors++;
        break;
      end
    end
  endtask

  task automatic expect_result(string name, int want, int limit);
    int result;
    int cycles;
    wait_result(limit, result, cycles);
    if (result != want) begin
      $display("ERROR %s: result %0d after %0d cycles, expected %0d", name, result, cycles, want);
      errors++;
    end else begin
      $display("%s: result %0d after %0d cycles", name, result, cycles);
    end
  endtask

  // SCENARIOS
  initial begin
    int result;
    int cycles;

    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    fb_rst_n   = 1'b1;
    repeat (10) @(posedge core_clk);

    // Case 1: a normal capture on each lane, then both buffers are read back
    for (int lane = 0; lane < 4; lane++) begin
      start_capture(lane, 3 * lane);
      expect_result($sformatf("case 1 lane %0d", lane), 0, 2000);
      check_buffers(lane);
    end

    // Case 2: fb_rst_n at several points of a capture ends it with error 1, never done
    for (int offset = 20; offset <= 250; offset += 46) begin
      start_capture(1, 0);
      repeat (offset) @(posedge core_clk);
      fb_rst_n = 1'b0;
      expect_result($sformatf("case 2 fb reset at %0d", offset), 1, 40);
      repeat (16) @(posedge core_clk);
      fb_rst_n = 1'b1;
      repeat (2) @(posedge core_clk);
      start_capture(1, 0);
      expect_result("case 2 capture after the fb reset", 0, 2000);
      check_buffers(1);
    end

    // Case 3: core_rst_n during a capture, and a start in the first cycle after release
    for (int offset = 30; offset <= 330; offset += 150) begin
      start_capture(0, 0);
      repeat (offset) @(posedge core_clk);
      core_rst_n = 1'b0;
      repeat (16) @(posedge core_clk);
      core_rst_n = 1'b1;
      @(posedge core_reset_n);
      @(negedge core_clk);
      cap_lane  = 2'd3;
      cap_delay = 8'd0;
      cap_start = 1'b1;
      @(negedge core_clk);
      cap_start = 1'b0;
      expect_result($sformatf("case 3 core reset at %0d", offset), 0, 2000);
      check_buffers(3);
    end

    // Case 4: fb_clk stops in the middle of a capture, the core side times out
    start_capture(2, 0);
    repeat (100) @(posedge core_clk);
    fb_clock_run = 1'b0;
    expect_result("case 4 fb_clk stopped", 1, 1100);
    repeat (50) @(posedge core_clk);
    fb_clock_run = 1'b1;
    repeat (10) @(posedge core_clk);
    start_capture(2, 0);
    expect_result("case 4 capture after fb_clk returns", 0, 2000);
    check_buffers(2);

    // Case 5: an underflow sample inside the window ends with error 2
    start_capture(2, 0);
    repeat (60) @(posedge core_clk);
    pd_gap = 1'b1;
    @(posedge core_clk);
    pd_gap = 1'b0;
    expect_result("case 5 underflow in window", 2, 2000);

    // Case 6: back-to-back captures with restarts at growing offsets after the last one ended
    for (int offset = 0; offset <= 300; offset += 75) begin
      repeat (offset) @(posedge core_clk);
      start_capture(offset % 4, offset % 7);
      expect_result($sformatf("case 6 restart after %0d", offset), 0, 2000);
    end
    check_buffers(0);

    // Case 7: the largest coarse delay still finishes inside the timeout
    start_capture(1, 255);
    expect_result("case 7 delay 255", 0, 1100);
    check_buffers(1);

    if (errors == 0) begin
      $display("PASS capture_tb");
    end else begin
      $display("FAIL capture_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
