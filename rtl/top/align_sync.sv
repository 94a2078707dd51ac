// Single dac_clk synchronizer of the align request and the align_dac broadcast to every lane.
module align_sync (
  input  logic dac_clk,
  input  logic dac_rst_n,
  input  logic align_toggle,     // core_clk, flips once per align_start
  input  logic core_ready,       // core domain out of reset, asynchronous
  output logic align_dac
);

  localparam logic [3:0] ALIGN_DELAY = 4'd8;

  // SYNCHRONIZERS
  logic toggle_sync;
  logic core_ready_sync;

  sync_2ff #(.WIDTH(1)) u_toggle_sync (
    .clk   (dac_clk),
    .rst_n (dac_rst_n),
    .d     (align_toggle),
    .q     (toggle_sync)
  );

  sync_2ff #(.WIDTH(1)) u_core_ready_sync (
    .clk   (dac_clk),
    .rst_n (dac_rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // EDGE DETECT AND COUNT
  logic       toggle_seen;
  logic       counting;
  logic [3:0] count;
  logic [1:0] settle;

  // After a dac reset the synchronizer refills with the current toggle, which is taken as the
  // starting value rather than as an align request.
  // A core reset clears the toggle too. Both crossings resolve within a cycle of each other,
  // so a count is cancelled whenever the core side is seen in reset during it.
  always_ff @(posedge dac_clk or negedge dac_rst_n) begin
    if (!dac_rst_n) begin
      toggle_seen <= 1'b0;
      counting    <= 1'b0;
      count       <= '0;
      settle      <= '0;
      align_dac   <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      align_dac   <= 1'b0;
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end else if (!core_ready_sync) begin
        counting <= 1'b0;
      end else if (counting) begin
        count <= count + 4'd1;
        if (count == ALIGN_DELAY - 4'd2) begin
          align_dac <= 1'b1;
          counting  <= 1'b0;
        end
      end else if (toggle_sync != toggle_seen) begin
        counting <= 1'b1;
        count    <= '0;
      end
    end
  end

  // RULES
  single_pulse : assert property (@(posedge dac_clk) disable iff (!dac_rst_n) align_dac |=> !align_dac);

endmodule
