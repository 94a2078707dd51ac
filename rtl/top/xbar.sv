// Two-by-four crossbar that routes every encoder beat to the lane named by its tdest.
module xbar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  lane_map,      // XBAR_MAP, port of each lane

  // encoder ports after the skid buffers
  input  logic [31:0] port_data [2],
  input  logic        port_valid [2],
  input  logic        port_last [2],
  input  logic [1:0]  port_dest [2],
  input  logic [3:0]  port_holds [2],  // lanes with a beat in or entering each skid buffer
  output logic        port_ready [2],
  output logic [1:0]  discard,       // one-cycle pulse per dropped beat

  // lane streams
  output logic [31:0] lane_data [4],
  output logic        lane_valid [4],
  output logic        lane_last [4],
  input  logic        lane_ready [4]
);

  // LANE OWNERSHIP
  logic [3:0] owner;             // port that currently feeds each lane
  logic [3:0] frame_open;

  logic [31:0] slice_data [4];
  logic        slice_last [4];
  logic        slice_valid [4];
  logic        slice_ready [4];

  logic [3:0]  deliver;
  logic [3:0]  frame_open_next;
  logic [3:0]  held_by_owner;

  // BEAT ROUTING
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      if (owner[port_dest[port]] == port[0]) begin
        port_ready[port] = slice_ready[port_dest[port]];
        discard[port]    = 1'b0;
      end else begin
        port_ready[port] = 1'b1;
        discard[port]    = port_valid[port];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      slice_data[lane]  = port_data[owner[lane]];
      slice_last[lane]  = port_last[owner[lane]];
      slice_valid[lane] = port_valid[owner[lane]] && port_dest[owner[lane]] == lane[1:0];
      deliver[lane]     = slice_valid[lane] && slice_ready[lane];
      frame_open_next[lane] = deliver[lane] ? !slice_last[lane] : frame_open[lane];
      held_by_owner[lane]   = port_holds[owner[lane]][lane];
    end
  end

  // A map change waits until the lane has no open frame and the old port holds no beat for
  // it, so a frame never mixes two ports and every beat that the old port accepted arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner      <= 4'b1100;
      frame_open <= 4'b0000;
    end else begin
      frame_open <= frame_open_next;
      for (int lane = 0; lane < 4; lane++) begin
        if (!frame_open_next[lane] && !held_by_owner[lane]) begin
          owner[lane] <= lane_map[lane];
        end
      end
    end
  end

  // LANE SLICES
  for (genvar lane = 0; lane < 4; lane++) begin : g_slice
    xbar_slice u_slice (
      .clk     (clk),
      .rst_n   (rst_n),
      .s_data  (slice_data[lane]),
      .s_last  (slice_last[lane]),
      .s_valid (slice_valid[lane]),
      .s_ready (slice_ready[lane]),
      .m_data  (lane_data[lane]),
      .m_last  (lane_last[lane]),
      .m_valid (lane_valid[lane]),
      .m_ready (lane_ready[lane])
    );
  end

  // RULES
  for (genvar lane = 0; lane < 4; lane++) begin : g_rules
    owner_fixed_in_frame : assert property (@(posedge clk) disable iff (!rst_n)
      frame_open_next[lane] |=> $stable(owner[lane]));
    owner_fixed_while_held : assert property (@(posedge clk) disable iff (!rst_n)
      held_by_owner[lane] |=> $stable(owner[lane]));
  end

endmodule
