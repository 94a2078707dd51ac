// Skew FIFO read side on dac_clk: alignment, read pointer, level and slip.
module lane_skew_read (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       align_dac,

  // write side, core_clk domain
  input  logic       core_reset_n,
  input  logic [7:0] write_gray,
  input  logic [7:0] start_addr,
  input  logic [7:0] skew,

  // read port
  output logic       read_enable,
  output logic [7:0] read_addr,

  // status toward core_clk
  output logic       slip_flag,
  output logic [7:0] level_hold,
  output logic       level_toggle
);

  localparam logic [7:0] SYNC_STAGES = 8'd2;

  logic       core_alive;
  logic [7:0] write_gray_sync;
  logic [7:0] write_addr_sync;
  logic [7:0] level;
  logic [7:0] skew_aligned;
  logic [8:0] margin;
  logic [1:0] settle;
  logic       checking;
  logic       slip_now;
  logic [3:0] slip_stretch;
  logic [3:0] snapshot_count;

  // CROSSINGS
  // The core side's reset status is synchronized like a reset, so that a dac
  // reset alone does not restart it and align_dac counts from the first cycle.
  reset_sync u_core_alive_sync (
    .clk       (clk),
    .rst_n_in  (core_reset_n),
    .rst_n_out (core_alive)
  );

  sync_2ff #(
    .WIDTH (8)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_addr_sync[b] = ^(write_gray_sync >> b);
    end
  end

  // ALIGNMENT AND READ POINTER
  // start_addr and skew come from core_clk registers that have been still for
  // at least eight cycles when align_dac samples them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_addr    <= '0;
      skew_aligned <= '0;
    end else if (!core_alive) begin
      read_enable <= 1'b0;
    end else if (align_dac) begin
      read_enable  <= 1'b1;
      read_addr    <= start_addr;
      skew_aligned <= skew;
    end else if (read_enable) begin
      read_addr <= read_addr + 8'd1;
    end
  end

  // LEVEL AND SLIP
  // The level adds back the two synchronizer stages, so it reads the number of
  // samples written and not yet read, to within one. It settles inside
  // [skew+3, skew+10], which keeps a whole word between the read and the write at
  // both ends (3 and 253 at skew 243), because the macro has no conflict handling.
  // Every alignment restarts the settling, because the level still holds the old
  // read pointer in the cycle after align_dac.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level    <= '0;
      settle   <= '0;
      checking <= 1'b0;
      slip_now <= 1'b0;
    end else begin
      level    <= write_addr_sync + SYNC_STAGES - read_addr;
      settle   <= (read_enable & ~align_dac) ? ((settle == 2'd3) ? settle : settle + 2'd1) : 2'd0;
      checking <= read_enable & ~align_dac & (settle == 2'd3);
      slip_now <= checking & (margin[8] | (margin < 9'd3) | (margin > 9'd10));
    end
  end

  assign margin = {1'b0, level} - {1'b0, skew_aligned};

  // a slip is stretched to five cycles, so the core side cannot miss it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_stretch <= '0;
      slip_flag    <= 1'b0;
    end else begin
      slip_stretch <= {slip_stretch[2:0], slip_now};
      slip_flag    <= slip_now | (|slip_stretch);
    end
  end

  // LEVEL SNAPSHOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_count <= '0;
      level_hold     <= '0;
      level_toggle   <= 1'b0;
    end else begin
      snapshot_count <= snapshot_count + 4'd1;
      if (snapshot_count == 4'd15) begin
        level_hold   <= read_enable ? level : 8'd0;
        level_toggle <= ~level_toggle;
      end
    end
  end

endmodule
