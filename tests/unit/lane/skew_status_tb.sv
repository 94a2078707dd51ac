`timescale 1ns/1ps
module skew_status_tb;

  localparam int  SNAPSHOTS = 2000;
  localparam int  LAG_LIMIT = 6;          // core cycles from a dac-side copy to STATUS
  localparam real CORE_PERIOD = 7.407;
  localparam real DAC_PERIOD = 7.391;     // slightly fast, so the phase slides through every value

  // The crossing constraint lets every bit of the level and the toggle arrive up to one core_clk period
  // late. Each bit gets its own random delay below that, so the bus is seen half old and half new
  // unless the core side waits for the synchronized toggle.
  localparam real SKEW_LIMIT = 7.0;

  // CLOCKS AND RESET
  logic core_clk = 1'b0;
  logic dac_clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(DAC_PERIOD / 2.0) dac_clk = ~dac_clk;
  end

  // DEVICE UNDER TEST
  logic [7:0] read_level = '0;
  logic       read_level_toggle = 1'b0;
  logic       write_enable;
  logic [7:0] write_addr;
  logic [7:0] write_gray;
  logic [7:0] start_addr;
  logic       aligned;
  logic       slip_active;
  logic [7:0] fifo_level;

  lane_skew_write dut (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .align_start       (1'b0),
    .skew              (8'd0),
    .write_enable      (write_enable),
    .write_addr        (write_addr),
    .write_gray        (write_gray),
    .start_addr        (start_addr),
    .dac_reset_n       (1'b1),
    .read_aligned      (1'b1),
    .read_slip         (1'b0),
    .read_level        (read_level),
    .read_level_toggle (read_level_toggle),
    .aligned           (aligned),
    .slip_active       (slip_active),
    .fifo_level        (fifo_level)
  );

  // DAC-SIDE SOURCE
  // A new level every 16 dac_clk cycles, held until the next one. Each new level differs from the last
  // in at least three bits, so a capture of a changing bus shows as a value that was never sent.
  logic [7:0] held [3] = '{8'd0, 8'd0, 8'd0};   // newest first
  realtime    sent_at = 0;
  int         snapshots = 0;
  int         dac_count = 0;

  function automatic logic [7:0] next_level(logic [7:0] last);
    logic [7:0] value;
    do
      value = 8'($urandom);
    while ($countones(value ^ last) < 3);
    return value;
  endfunction

  task automatic arrive_bit(int index, logic value);
    #($urandom_range(0, int'(SKEW_LIMIT * 1000.0)) / 1000.0);
    read_level[index] = value;
  endtask

  task automatic arrive_toggle(logic value);
    #($urandom_range(0, int'(SKEW_LIMIT * 1000.0)) / 1000.0);
    read_level_toggle = value;
  endtask

  always @(posedge dac_clk)
    if (rst_n) begin
      dac_count++;
      if (dac_count % 16 == 0) begin
        logic [7:0] value;
        logic       toggle;
        value = next_level(held[0]);
        held[2] = held[1];
        held[1] = held[0];
        held[0] = value;
        toggle = (snapshots % 2 == 0);
        sent_at = $realtime;
        snapshots++;
        for (int b = 0; b < 8; b++)
          fork
            automatic int index = b;
            automatic logic bit_value = value[b];
            arrive_bit(index, bit_value);
          join_none
        fork
          automatic logic toggle_value = toggle;
          arrive_toggle(toggle_value);
        join_none
      end
    end

  // CHECKS
  // STATUS may show the newest level or the one before, never a mixture, and must show each new level
  // within LAG_LIMIT core cycles.
  int errors = 0;
  int checked = 0;
  int late = 0;

  always @(negedge core_clk)
    if (rst_n) begin
      checked++;
      if (fifo_level !== held[0] && fifo_level !== held[1] && fifo_level !== held[2]) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH at %0.3f ns: STATUS level %02h, the dac side sent %02h and before it %02h",
                   $realtime, fifo_level, held[0], held[1]);
      end
      if (snapshots > 0 && $realtime - sent_at > LAG_LIMIT * CORE_PERIOD && $realtime - sent_at < 12 * CORE_PERIOD
          && fifo_level !== held[0]) begin
        late++;
        errors++;
        if (errors <= 10)
          $display("MISMATCH at %0.3f ns: STATUS level %02h, %02h was sent %0.1f ns ago", $realtime, fifo_level,
                   held[0], $realtime - sent_at);
      end
    end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (20) @(posedge core_clk);
    #0.5 rst_n = 1'b1;
    wait (snapshots == SNAPSHOTS);
    repeat (20) @(posedge core_clk);
    $display("%0d level copies, %0d core cycles checked, %0d late", snapshots, checked, late);
    if (errors == 0)
      $display("PASS skew_status_tb");
    else
      $display("FAIL skew_status_tb: %0d errors", errors);
    $finish;
  end

endmodule
