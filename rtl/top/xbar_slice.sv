// Full register slice with a registered ready, placed in front of one lane.
module xbar_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_data,
  input  logic        s_last,
  input  logic        s_valid,
  output logic        s_ready,

  output logic [31:0] m_data,
  output logic        m_last,
  output logic        m_valid,
  input  logic        m_ready
);

  // SLICE STATE
  logic [32:0] head_beat;        // {last, data}
  logic        head_valid;
  logic [32:0] skid_beat;
  logic        skid_valid;
  logic        ready;

  logic        accept;
  logic        head_free;
  logic        skid_valid_next;

  assign accept    = s_valid & ready;
  assign head_free = ~head_valid | m_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~skid_valid_next;
    end
  end

  assign s_ready = ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_beat  <= '0;
      head_valid <= 1'b0;
      skid_beat  <= '0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (head_free) begin
        if (skid_valid) begin
          head_beat  <= skid_beat;
          head_valid <= 1'b1;
        end else begin
          head_beat  <= {s_last, s_data};
          head_valid <= accept;
        end
      end else if (accept) begin
        skid_beat <= {s_last, s_data};
      end
    end
  end

  assign m_data  = head_beat[31:0];
  assign m_last  = head_beat[32];
  assign m_valid = head_valid;

  // RULES
  no_accept_when_full : assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> !ready);

endmodule
