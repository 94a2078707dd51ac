// Writes the gain tables that the fitter evaluates into one lane over the lane bus.
module evaluator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [1:0]  lane,
  output logic        busy,
  output logic        done_pulse,

  // table words from the fitter, one index after the other from index 0
  output logic        ready,               // index_shift holds the lane's INDEX_SHIFT
  output logic [4:0]  index_shift,
  output logic        empty,
  input  logic        word_valid,
  input  logic [31:0] word0,               // table 0
  input  logic [31:0] word1,               // table 1

  // lane bus master
  output logic        ev_req,
  output logic [1:0]  ev_lane,
  output logic        ev_we,
  output logic [9:0]  ev_addr,
  output logic [31:0] ev_wdata,
  input  logic        ev_grant,
  input  logic        ev_rvalid,
  input  logic [31:0] ev_rdata
);

  localparam logic [9:0] INDEX_SHIFT_ADDRESS = 10'h202;
  localparam int DEPTH = 6;                // one group of the fitter's Horner slots

  typedef enum logic [2:0] {
    IDLE,
    READ_REQUEST,
    READ_WAIT,
    WRITE,
    FINISH
  } state_t;

  state_t state;

  logic [1:0]  lane_q;
  logic [7:0]  index;
  logic        second;                     // table 1 word of the index is next
  logic [63:0] buffer [DEPTH];             // {table 1, table 0}, the head in entry 0
  logic [2:0]  count;

  // WORD BUFFER
  // The head stays in entry 0, so that the lane bus sees a two-way select.
  logic pop;
  logic buffer_clk;

  assign pop   = (state == WRITE) && (count != 3'd0) && second && ev_grant;
  assign empty = (count == 3'd0);

  clock_gate u_gate_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (word_valid || pop),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        buffer[e] <= '0;
      end
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (word_valid && 3'(e) == count - 3'(pop)) begin
          buffer[e] <= {word1, word0};
        end else if (pop && e < DEPTH - 1) begin
          buffer[e] <= buffer[e + 1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 3'(word_valid) - 3'(pop);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(word_valid && count == 3'(DEPTH) && !pop))
    else $error("table word into a full buffer");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !word_valid || state == WRITE)
    else $error("table word outside the table update");

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      lane_q      <= '0;
      index_shift <= 5'd15;
      index       <= '0;
      second      <= 1'b0;
      done_pulse  <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            lane_q <= lane;
            state  <= READ_REQUEST;
          end
        end
        READ_REQUEST: begin
          if (ev_grant) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (ev_rvalid) begin
            index_shift <= ev_rdata[4:0];
            index       <= '0;
            second      <= 1'b0;
            state       <= WRITE;
          end
        end

        // table 0 and then table 1 at each index
        WRITE: begin
          if (count != 3'd0 && ev_grant) begin
            second <= !second;
            if (second) begin
              index <= index + 8'd1;
              if (index == 8'd255) begin
                state <= FINISH;
              end
            end
          end
        end
        FINISH: begin
          done_pulse <= 1'b1;
          state      <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // LANE BUS REQUESTS
  always_comb begin
    ev_req   = 1'b0;
    ev_we    = 1'b0;
    ev_addr  = '0;
    ev_wdata = '0;
    case (state)
      READ_REQUEST: begin
        ev_req  = 1'b1;
        ev_addr = INDEX_SHIFT_ADDRESS;
      end
      WRITE: begin
        ev_req   = (count != 3'd0);
        ev_we    = 1'b1;
        ev_addr  = {1'b0, second, index};
        ev_wdata = second ? buffer[0][63:32] : buffer[0][31:0];
      end
      default: begin
      end
    endcase
  end

  assign busy    = (state != IDLE);
  assign ready   = (state == WRITE);
  assign ev_lane = lane_q;

endmodule
