// AHB-Lite slave on hclk and its half of the register bridge to core_clk.
module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  // bridge, address and data held while request is up
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,  // word address
  output logic [31:0] request_wdata,
  input  logic        acknowledge,      // asynchronous
  input  logic [31:0] acknowledge_rdata,
  input  logic        core_ready,       // core domain out of reset, asynchronous
  input  logic        core_irq          // asynchronous
);

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic core_ready_sync;

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // The core status keeps running through an hclk reset, so the first access after it sees the true state.
  sync_2ff #(.WIDTH(1)) u_core_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  sync_2ff #(.WIDTH(1)) u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_irq),
    .q     (irq)
  );

  // ADDRESS DECODE
  logic transfer;
  logic size_ok;
  logic address_mapped;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign size_ok  = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;

  always_comb begin
    case (ahb_haddr[15:12])
      4'h0:    address_mapped = ahb_haddr[11:8] == 4'h0;
      4'h1,
      4'h2,
      4'h3,
      4'h4:    address_mapped = 1'b1;
      default: address_mapped = 1'b0;
    endcase
  end

  // TRANSFER CONTROL
  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    ISSUE,
    WAIT_ACK,
    ERROR_FIRST
  } state_t;

  state_t state;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state           <= IDLE;
      ahb_hreadyout   <= 1'b1;
      ahb_hresp       <= 1'b0;
      ahb_hrdata      <= '0;
      request         <= 1'b0;
    end else begin
      case (state)
        // hreadyout is high here, so this is also the last cycle of an ERROR response
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (transfer) begin
            if (!size_ok || !address_mapped || !core_ready_sync) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
              state         <= ERROR_FIRST;
            end else begin
              ahb_hreadyout <= 1'b0;
              state         <= ahb_hwrite ? WRITE_DATA : ISSUE;
            end
          end
        end

        WRITE_DATA: begin
          state <= ISSUE;
        end

        ISSUE: begin
          if (!core_ready_sync) begin
            ahb_hresp <= 1'b1;
            state     <= ERROR_FIRST;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state   <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (!core_ready_sync) begin
            request   <= 1'b0;
            ahb_hresp <= 1'b1;
            state     <= ERROR_FIRST;
          end else if (acknowledge_sync) begin
            request       <= 1'b0;
            ahb_hrdata    <= acknowledge_rdata;
            ahb_hreadyout <= 1'b1;
            state         <= IDLE;
          end
        end

        ERROR_FIRST: begin
          ahb_hreadyout <= 1'b1;
          state         <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BRIDGE HOLDING REGISTERS
  // These have no reset, so an hclk reset never changes them under a request that the core side may still be sampling.
  always_ff @(posedge hclk) begin
    if (state == IDLE && transfer && size_ok && address_mapped && core_ready_sync) begin
      request_write   <= ahb_hwrite;
      request_address <= ahb_haddr[15:2];
    end
    if (state == WRITE_DATA) begin
      request_wdata <= ahb_hwdata;
    end
  end

  // RULES
  request_rises_after_low_ack : assert property (@(posedge hclk) disable iff (!hresetn) $rose(request) |-> $past(!acknowledge_sync));
  bridge_held_with_request    : assert property (@(posedge hclk) disable iff (!hresetn) request |-> $stable(request_address) && $stable(request_wdata) && $stable(request_write));
  error_takes_two_cycles      : assert property (@(posedge hclk) disable iff (!hresetn) (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout));

endmodule
