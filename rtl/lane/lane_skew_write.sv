// Skew FIFO write side on core_clk, with the status that returns from dac_clk.
module lane_skew_write (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       align_start,
  input  logic [7:0] skew,

  // write port and pointers
  output logic       write_enable,
  output logic [7:0] write_addr,
  output logic [7:0] write_gray,
  output logic [7:0] start_addr,

  // read side status, dac_clk domain
  input  logic       dac_reset_n,
  input  logic       read_aligned,
  input  logic       read_slip,
  input  logic [7:0] read_level,
  input  logic       read_level_toggle,

  // synchronized status
  output logic       aligned,
  output logic       slip_active,
  output logic [7:0] fifo_level
);

  // Two samples short of the eight dac_clk cycles from align_start to align_dac, so the level
  // settles two samples higher and stays clear of the word being written.
  localparam logic [7:0] ALIGN_DELAY = 8'd6;

  logic [7:0] next_addr;
  logic [7:0] anchor;                          // W0
  logic       dac_alive;
  logic       aligned_sync;
  logic       slip_sync;
  logic       toggle_sync;
  logic       toggle_seen;

  // WRITE POINTER
  // The pointer only ever steps by one, so its Gray copy changes one bit per
  // cycle and can cross through a plain two-stage synchronizer.
  assign next_addr = write_addr + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_addr   <= '0;
      write_gray   <= '0;
    end else begin
      write_enable <= 1'b1;
      if (write_enable) begin
        write_addr <= next_addr;
        write_gray <= next_addr ^ (next_addr >> 1);
      end
    end
  end

  // ALIGNMENT ANCHOR
  // start_addr is read on dac_clk at align_dac, at least eight cycles after
  // anchor last changed, so it is stable when sampled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor     <= '0;
      start_addr <= '0;
    end else begin
      if (align_start) begin
        anchor <= write_addr;
      end
      start_addr <= anchor + ALIGN_DELAY - skew;
    end
  end

  // READ SIDE STATUS
  sync_2ff u_dac_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dac_reset_n),
    .q     (dac_alive)
  );

  sync_2ff u_aligned_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_aligned),
    .q     (aligned_sync)
  );

  sync_2ff u_slip_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_slip),
    .q     (slip_sync)
  );

  sync_2ff u_level_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_level_toggle),
    .q     (toggle_sync)
  );

  assign aligned     = aligned_sync & dac_alive;
  assign slip_active = slip_sync & dac_alive;

  // read_level is held for 16 dac_clk cycles after each toggle, so it is
  // stable when the synchronized toggle is seen here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      fifo_level  <= '0;
    end else begin
      toggle_seen <= toggle_sync;
      if (!dac_alive) begin
        fifo_level <= '0;
      end else if (toggle_sync != toggle_seen) begin
        fifo_level <= read_level;
      end
    end
  end

endmodule
