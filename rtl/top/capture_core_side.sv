// Capture sequencer and predistorter tap recorder on core_clk.
module capture_core_side (
  input  logic        clk,
  input  logic        rst_n,

  // fitter
  input  logic        start,
  input  logic [1:0]  lane,
  input  logic [7:0]  delay,
  output logic        busy,
  output logic        done,
  output logic        error,
  output logic [1:0]  error_code,

  // predistorter taps of the four lanes
  input  logic [23:0] pd_data [4],
  input  logic [3:0]  pd_valid,

  // handshake to the fb side
  output logic        request,
  output logic        request_number,
  output logic [7:0]  delay_hold,
  input  logic        acknowledge,     // asynchronous
  input  logic        acknowledge_number,
  input  logic        fb_ready,        // fb domain out of reset, asynchronous

  // write port of the predistorter buffer
  output logic        mem_en,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata
);

  localparam logic [1:0] ERROR_TIMEOUT   = 2'd1;
  localparam logic [1:0] ERROR_UNDERFLOW = 2'd2;

  // HANDSHAKE SYNCHRONIZERS
  logic acknowledge_sync;
  logic acknowledge_number_sync;
  logic fb_ready_sync;

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff #(.WIDTH(1)) u_acknowledge_number_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge_number),
    .q     (acknowledge_number_sync)
  );

  sync_2ff #(.WIDTH(1)) u_fb_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fb_ready),
    .q     (fb_ready_sync)
  );

  // TAP STAGE
  logic [24:0] tap [4];          // {valid, I, Q}
  logic [24:0] selected;
  logic [1:0]  lane_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        tap[index] <= '0;
      end
      selected <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        tap[index] <= {pd_valid[index], pd_data[index]};
      end
      selected <= tap[lane_hold];
    end
  end

  // CAPTURE CONTROL
  typedef enum logic [2:0] {
    IDLE,
    WAIT_LOW,
    ARM,
    RECORD,
    WAIT_ACK,
    DROP
  } state_t;

  state_t     state;
  logic [7:0] count;
  logic [9:0] timer;
  logic       arm_count;
  logic       underflow;
  logic       lost;

  // The fb side is lost when it is in reset or the capture has run 1,024 cycles.
  assign lost = !fb_ready_sync || timer == 10'd1023;
  assign busy = state != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      lane_hold      <= '0;
      delay_hold     <= '0;
      request        <= 1'b0;
      request_number <= 1'b0;
      count          <= '0;
      timer          <= '0;
      arm_count      <= 1'b0;
      underflow      <= 1'b0;
      done           <= 1'b0;
      error          <= 1'b0;
      error_code     <= '0;
      mem_en         <= 1'b0;
      mem_addr       <= '0;
      mem_wdata      <= '0;
    end else begin
      done   <= 1'b0;
      error  <= 1'b0;
      mem_en <= 1'b0;
      if (state != IDLE) begin
        timer <= timer + 10'd1;
      end

      case (state)
        IDLE: begin
          timer <= '0;
          if (start) begin
            lane_hold  <= lane;
            delay_hold <= delay;
            state      <= WAIT_LOW;
          end
        end

        // The number changes two cycles before the request rises, so the fb side never pairs a new request with an old number.
        WAIT_LOW: begin
          if (timer == 10'd1023) begin
            error      <= 1'b1;
            error_code <= ERROR_TIMEOUT;
            state      <= DROP;
          end else if (!acknowledge_sync) begin
            request_number <= ~request_number;
            arm_count      <= 1'b0;
            state          <= ARM;
          end
        end

        ARM: begin
          arm_count <= 1'b1;
          if (acknowledge_sync) begin
            state <= WAIT_LOW;
          end else if (arm_count) begin
            request   <= 1'b1;
            count     <= '0;
            underflow <= 1'b0;
            state     <= RECORD;
          end
        end

        RECORD: begin
          mem_en    <= 1'b1;
          mem_addr  <= count;
          mem_wdata <= {8'd0, selected[23:0]};
          count     <= count + 8'd1;
          if (!selected[24]) begin
            underflow <= 1'b1;
          end
          if (lost) begin
            error      <= 1'b1;
            error_code <= ERROR_TIMEOUT;
            state      <= DROP;
          end else if (count == 8'd255) begin
            if (underflow || !selected[24]) begin
              error      <= 1'b1;
              error_code <= ERROR_UNDERFLOW;
              state      <= DROP;
            end else begin
              state <= WAIT_ACK;
            end
          end
        end

        WAIT_ACK: begin
          if (acknowledge_sync && acknowledge_number_sync == request_number) begin
            done  <= 1'b1;
            state <= DROP;
          end else if (lost) begin
            error      <= 1'b1;
            error_code <= ERROR_TIMEOUT;
            state      <= DROP;
          end
        end

        DROP: begin
          request <= 1'b0;
          state   <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RULES
  request_rises_after_low_ack : assert property (@(posedge clk) disable iff (!rst_n) $rose(request) |-> $past(!acknowledge_sync));
  done_on_matching_ack        : assert property (@(posedge clk) disable iff (!rst_n) $rose(done) |-> $past(acknowledge_sync && acknowledge_number_sync == request_number));
  setup_held_with_request     : assert property (@(posedge clk) disable iff (!rst_n) request |-> $stable(delay_hold) && $stable(request_number));

endmodule
