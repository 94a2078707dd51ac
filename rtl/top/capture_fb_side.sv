// Feedback input stage and capture writer on fb_clk.
module capture_fb_side (
  input  logic        clk,
  input  logic        rst_n,

  // feedback ADC
  input  logic [23:0] fb_data,
  input  logic        fb_valid,

  // handshake from the core side, asynchronous
  input  logic        request,
  input  logic        request_number,
  input  logic [7:0]  delay,           // held while request is up
  output logic        acknowledge,
  output logic        acknowledge_number,

  // port A of the feedback buffer
  output logic        mem_en,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata
);

  // INPUT STAGE
  logic [23:0] input_data;
  logic        input_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data  <= '0;
      input_valid <= 1'b0;
    end else begin
      input_data  <= fb_data;
      input_valid <= fb_valid;
    end
  end

  // HANDSHAKE SYNCHRONIZERS
  logic request_sync;
  logic number_sync;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  sync_2ff #(.WIDTH(1)) u_number_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_number),
    .q     (number_sync)
  );

  // CAPTURE CONTROL
  typedef enum logic [1:0] {
    IDLE,
    DELAY,
    WRITE,
    ACK
  } state_t;

  state_t     state;
  logic [7:0] count;
  logic       number;
  logic       stale;

  // A request whose number has changed belongs to a newer capture, so the current one is dropped.
  assign stale = !request_sync || number_sync != number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      count       <= '0;
      number      <= 1'b0;
      acknowledge <= 1'b0;
      mem_en      <= 1'b0;
      mem_addr    <= '0;
      mem_wdata   <= '0;
    end else begin
      mem_en <= 1'b0;
      case (state)
        IDLE: begin
          if (request_sync) begin
            number <= number_sync;
            count  <= delay;
            state  <= DELAY;
          end
        end

        DELAY: begin
          if (stale) begin
            state <= IDLE;
          end else if (count == 8'd0) begin
            state <= WRITE;
          end else begin
            count <= count - 8'd1;
          end
        end

        WRITE: begin
          if (stale) begin
            state <= IDLE;
          end else begin
            mem_en    <= 1'b1;
            mem_addr  <= count;
            mem_wdata <= input_valid ? {8'd0, input_data} : 32'd0;
            count     <= count + 8'd1;
            if (count == 8'd255) begin
              state <= ACK;
            end
          end
        end

        // The acknowledge rises at the edge at which the macro takes the write of address 255, so a reset that
        // drops that write drops the acknowledge with it.
        ACK: begin
          if (stale) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end else begin
            acknowledge <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign acknowledge_number = number;

  // RULES
  ack_only_for_request : assert property (@(posedge clk) disable iff (!rst_n) $rose(acknowledge) |-> $past(request_sync));
  ack_number_steady    : assert property (@(posedge clk) disable iff (!rst_n) acknowledge |-> $stable(number));
  ack_after_last_write : assert property (@(posedge clk) disable iff (!rst_n) $rose(acknowledge) |-> $past(mem_en && mem_addr == 8'd255));

endmodule
