// Unit test of the encoder ingress and the crossbar.
`timescale 1ns / 1ps

module xbar_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.7035 clk = ~clk;

  // ENCODER DRIVERS
  logic [31:0] enc_tdata [2];
  logic        enc_tvalid [2];
  logic        enc_tlast [2];
  logic [1:0]  enc_tdest [2];
  logic        enc_tready [2];

  logic [31:0] port_data [2];
  logic        port_valid [2];
  logic        port_last [2];
  logic [1:0]  port_dest [2];
  logic        port_ready [2];

  logic [3:0]  lane_map;
  logic [1:0]  discard;
  logic [31:0] lane_data [4];
  logic        lane_valid [4];
  logic        lane_last [4];
  logic        lane_ready [4];

  for (genvar port = 0; port < 2; port++) begin : g_port
    enc_ingress u_ingress (
      .clk      (clk),
      .rst_n    (rst_n),
      .s_tdata  (enc_tdata[port]),
      .s_tvalid (enc_tvalid[port]),
      .s_tlast  (enc_tlast[port]),
      .s_tdest  (enc_tdest[port]),
      .s_tready (enc_tready[port]),
      .m_data   (port_data[port]),
      .m_valid  (port_valid[port]),
      .m_last   (port_last[port]),
      .m_dest   (port_dest[port]),
      .m_ready  (port_ready[port])
    );
  end

  xbar u_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_map   (lane_map),
    .port_data  (port_data),
    .port_valid (port_valid),
    .port_last  (port_last),
    .port_dest  (port_dest),
    .port_ready (port_ready),
    .discard    (discard),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_last  (lane_last),
    .lane_ready (lane_ready)
  );

  // Beat word: [31] port, [29:28] lane, [27] last, [15:0] number within port and lane
  function automatic logic [31:0] beat_word(int port, int lane, int number, bit last);
    return {port[0], 1'b0, lane[1:0], last, 11'd0, number[15:0]};
  endfunction

  // SCOREBOARD
  logic [31:0] expected [4][$];
  int          received [4];
  int          discarded [2];
  int          errors = 0;
  int          lane_stall [4];      // cycles of ready low per lane, set by the scenario
  bit          lane_random [4];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_valid[lane] && lane_ready[lane]) begin
          if (expected[lane].size() == 0) begin
            $display("ERROR lane %0d got unexpected beat %h", lane, lane_data[lane]);
            errors++;
          end else begin
            logic [31:0] want;
            want = expected[lane].pop_front();
            if (lane_data[lane] !== want || lane_last[lane] !== want[27]) begin
              $display("ERROR lane %0d got %h last %0b, expected %h", lane, lane_data[lane], lane_last[lane], want);
              errors++;
            end
          end
          received[lane]++;
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (discard[port]) begin
          discarded[port]++;
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_stall[lane] > 0) begin
        lane_ready[lane] <= 1'b0;
      end else if (lane_random[lane]) begin
        lane_ready[lane] <= ($urandom_range(0, 3) != 0);
      end else begin
        lane_ready[lane] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_stall[lane] > 0) begin
        lane_stall[lane]--;
      end
    end
  end

  // One beat on an encoder port, with AXI4-Stream handshake and a cycle limit
  task automatic send(int port, int lane, int number, bit last, bit routed);
    int wait_cycles;
    enc_tdata[port]  <= beat_word(port, lane, number, last);
    enc_tdest[port]  <= lane[1:0];
    enc_tlast[port]  <= last;
    enc_tvalid[port] <= 1'b1;
    if (routed) begin
      expected[lane].push_back(beat_word(port, lane, number, last));
    end
    wait_cycles = 0;
    @(posedge clk);
    while (!enc_tready[port]) begin
      wait_cycles++;
      if (wait_cycles > 2000) begin
        $display("ERROR port %0d stuck on a beat for lane %0d", port, lane);
        errors++;
        break;
      end
      @(posedge clk);
    end
    enc_tvalid[port] <= 1'b0;
  endtask

  task automatic drain(int limit);
    int cycles;
    cycles = 0;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()) != 0 && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (expected[lane].size() != 0) begin
        $display("ERROR lane %0d still waits for %0d beats", lane, expected[lane].size());
        errors++;
        expected[lane].delete();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // SCENARIOS
  initial begin
    for (int port = 0; port < 2; port++) begin
      enc_tvalid[port] = 1'b0;
      enc_tdata[port]  = '0;
      enc_tlast[port]  = 1'b0;
      enc_tdest[port]  = '0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_stall[lane]  = 0;
      lane_random[lane] = 1'b0;
      lane_ready[lane]  = 1'b1;
    end
    lane_map = 4'b1100;

    // ready is low in reset
    repeat (3) @(posedge clk);
    if (enc_tready[0] || enc_tready[1]) begin
      $display("ERROR tready high during reset");
      errors++;
    end
    rst_n = 1'b1;
    @(posedge clk);

    // Case 1: each port interleaves its own two lanes, lanes randomly back-pressured
    $display("case 1: interleaved frames on both ports");
    for (int lane = 0; lane < 4; lane++) lane_random[lane] = 1'b1;
    fork
      for (int beat = 0; beat < 200; beat++) begin
        send(0, beat % 2, beat / 2, (beat / 2) % 10 == 9, 1'b1);
      end
      for (int beat = 0; beat < 200; beat++) begin
        send(1, 2 + beat % 2, beat / 2, (beat / 2) % 10 == 9, 1'b1);
      end
    join
    drain(2000);
    for (int lane = 0; lane < 4; lane++) lane_random[lane] = 1'b0;

    // Case 2: the case that deadlocked per-frame locking. Port 0 opens a frame on lane 0
    // and then sends to lane 1, while port 1 opens one on lane 1 and sends to lane 0.
    // Beats for lanes that belong to the other port must be dropped and flagged.
    $display("case 2: crossed frames from both ports");
    lane_map = 4'b1010;
    repeat (2) @(posedge clk);
    discarded[0] = 0;
    discarded[1] = 0;
    fork
      for (int beat = 0; beat < 40; beat++) begin
        send(0, beat % 2, beat / 2, (beat / 2) == 19, (beat % 2) == 0);
      end
      for (int beat = 0; beat < 40; beat++) begin
        send(1, 1 - beat % 2, beat / 2, (beat / 2) == 19, (beat % 2) == 0);
      end
    join
    drain(500);
    if (discarded[0] != 20 || discarded[1] != 20) begin
      $display("ERROR discards %0d and %0d, expected 20 each", discarded[0], discarded[1]);
      errors++;
    end

    // Case 3: a map change waits for the end of the open frame on that lane
    $display("case 3: map change in the middle of a frame");
    lane_map = 4'b1100;
    repeat (2) @(posedge clk);
    discarded[1] = 0;
    send(0, 1, 0, 1'b0, 1'b1);
    send(0, 1, 1, 1'b0, 1'b1);
    lane_map = 4'b1110;
    repeat (3) @(posedge clk);
    send(1, 1, 0, 1'b0, 1'b0);
    send(0, 1, 2, 1'b1, 1'b1);
    repeat (3) @(posedge clk);
    send(1, 1, 1, 1'b0, 1'b1);
    send(1, 1, 2, 1'b1, 1'b1);
    send(0, 1, 3, 1'b1, 1'b0);
    drain(200);
    if (discarded[1] != 1 || discarded[0] != 21) begin
      $display("ERROR discards after the map change %0d and %0d, expected 21 and 1", discarded[0], discarded[1]);
      errors++;
    end

    // Case 4: a stalled lane holds only its own port
    $display("case 4: stalled lane blocks only its own port");
    lane_map = 4'b1100;
    repeat (2) @(posedge clk);
    lane_stall[0] = 300;
    fork
      for (int beat = 0; beat < 6; beat++) begin
        send(0, 0, 100 + beat, 1'b0, 1'b1);
      end
      begin
        for (int beat = 0; beat < 50; beat++) begin
          send(1, 3, 100 + beat, beat == 49, 1'b1);
        end
        if (lane_stall[0] == 0) begin
          $display("ERROR port 1 was held by the stall on lane 0");
          errors++;
        end
      end
    join
    drain(1000);

    // Case 5: reset with beats held in the buffers; none of them may come out afterwards
    $display("case 5: reset with beats in flight");
    lane_stall[0] = 1000;
    for (int beat = 0; beat < 3; beat++) begin
      send(0, 0, 200 + beat, 1'b0, 1'b0);
    end
    rst_n = 1'b0;
    #1;
    if (enc_tready[0] || enc_tready[1]) begin
      $display("ERROR tready high in reset");
      errors++;
    end
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    lane_stall[0] = 0;
    @(posedge clk);
    send(0, 0, 300, 1'b1, 1'b1);
    drain(100);

    if (errors == 0) begin
      $display("PASS xbar_tb");
    end else begin
      $display("FAIL xbar_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
