// AXI4-Stream slave for one encoder port, with a two-entry skid buffer.
module enc_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // encoder side
  input  logic [31:0] s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tlast,
  input  logic [1:0]  s_tdest,
  output logic        s_tready,

  // crossbar side
  output logic [31:0] m_data,
  output logic        m_valid,
  output logic        m_last,
  output logic [1:0]  m_dest,
  input  logic        m_ready,
  output logic [3:0]  m_holds        // lanes with a beat held here or accepted this cycle
);

  // BUFFER STATE
  logic [34:0] head_beat;        // {dest, last, data}
  logic        head_valid;
  logic [34:0] skid_beat;
  logic        skid_valid;
  logic        ready;

  logic        accept;
  logic        head_free;
  logic        skid_valid_next;

  assign accept    = s_tvalid & ready;
  assign head_free = ~head_valid | m_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // tready comes straight from a flop because the encoder budget leaves no room for logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~skid_valid_next;
    end
  end

  assign s_tready = ready;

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
          head_beat  <= {s_tdest, s_tlast, s_tdata};
          head_valid <= accept;
        end
      end else if (accept) begin
        skid_beat <= {s_tdest, s_tlast, s_tdata};
      end
    end
  end

  assign m_data  = head_beat[31:0];
  assign m_last  = head_beat[32];
  assign m_dest  = head_beat[34:33];
  assign m_valid = head_valid;

  always_comb begin
    m_holds = '0;
    if (head_valid) m_holds[head_beat[34:33]] = 1'b1;
    if (skid_valid) m_holds[skid_beat[34:33]] = 1'b1;
    if (accept)     m_holds[s_tdest]          = 1'b1;
  end

  // RULES
  no_accept_in_reset : assert property (@(posedge clk) !rst_n |-> !s_tready);

endmodule
