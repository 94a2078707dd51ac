// Core-side register block and its half of the register bridge.
module top_registers (
  input  logic        clk,
  input  logic        rst_n,

  // bridge from the hclk side, held while request is up
  input  logic        request,          // asynchronous
  input  logic        request_write,
  input  logic [13:0] request_address,  // word address
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,
  output logic        irq,

  // lane register bus
  output logic        lane_req,
  output logic [1:0]  lane_select,
  output logic        lane_we,
  output logic [9:0]  lane_addr,
  output logic [31:0] lane_wdata,
  input  logic        lane_grant,
  input  logic        lane_rvalid,
  input  logic [31:0] lane_rdata,

  // crossbar
  output logic [3:0]  xbar_map,
  input  logic [1:0]  xbar_discard,

  // alignment
  output logic        align_start,
  output logic        align_toggle,

  // fitter
  output logic        fit_start,
  output logic [1:0]  fit_lane,
  output logic [3:0]  fit_lambda_shift,
  output logic [7:0]  fit_cap_delay,
  output logic        fit_load_tables,
  output logic [31:0] fit_energy_min,
  input  logic        fit_busy,
  input  logic        fit_done,
  input  logic        fit_error,
  input  logic [2:0]  fit_error_code,
  input  logic [3:0]  fit_best_lag,
  input  logic [9:0]  fit_frac_delay,            // signed, 1/256 sample
  input  logic [31:0] fit_cycles,
  input  logic [15:0] fit_samples,
  output logic [4:0]  weight_index,
  input  logic [31:0] weight_data
);

  localparam logic [5:0] ADDR_ID          = 6'h00;
  localparam logic [5:0] ADDR_XBAR_MAP    = 6'h01;
  localparam logic [5:0] ADDR_XBAR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_ALIGN       = 6'h03;
  localparam logic [5:0] ADDR_FIT_CTRL    = 6'h04;
  localparam logic [5:0] ADDR_FIT_CMD     = 6'h05;
  localparam logic [5:0] ADDR_FIT_STATUS  = 6'h06;
  localparam logic [5:0] ADDR_IRQ_STATUS  = 6'h07;
  localparam logic [5:0] ADDR_IRQ_ENABLE  = 6'h08;
  localparam logic [5:0] ADDR_ENERGY_MIN  = 6'h09;
  localparam logic [5:0] ADDR_FIT_CYCLES  = 6'h0A;
  localparam logic [5:0] ADDR_FIT_SAMPLES = 6'h0B;
  localparam logic [5:0] ADDR_WEIGHT_LOW  = 6'h10;
  localparam logic [5:0] ADDR_WEIGHT_HIGH = 6'h23;

  localparam logic [31:0] ID_VALUE = 32'h44504431;

  // BRIDGE SYNCHRONIZER
  logic request_sync;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // ACCESS CONTROL
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    LANE_ISSUE,
    LANE_READ,
    HOLD
  } state_t;

  state_t      state;
  logic        access_write;
  logic [13:0] access_address;
  logic [31:0] access_wdata;
  logic [5:0]  read_offset;             // access_address[5:0] of reads only
  logic        lane_access;
  logic [31:0] register_rdata;

  // WRITE STROBES
  // Each register has its own strobe flop, decoded in DECODE, so the write lands one cycle after the acknowledge
  // rises. That is still two hclk edges before the bridge can see the acknowledge. A single decode of
  // access_address drove every enable before, and its buffer tree missed setup.
  logic register_write;
  logic write_xbar_map;
  logic write_fit_ctrl;
  logic write_irq_enable;
  logic write_energy_min;
  logic write_fit_cmd;
  logic write_align;
  logic clear_xbar;
  logic clear_irq;

  assign register_write = state == DECODE && !lane_access && access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_xbar_map   <= 1'b0;
      write_fit_ctrl   <= 1'b0;
      write_irq_enable <= 1'b0;
      write_energy_min <= 1'b0;
      write_fit_cmd    <= 1'b0;
      write_align      <= 1'b0;
      clear_xbar       <= 1'b0;
      clear_irq        <= 1'b0;
    end else begin
      write_xbar_map   <= register_write && access_address[5:0] == ADDR_XBAR_MAP;
      write_fit_ctrl   <= register_write && access_address[5:0] == ADDR_FIT_CTRL;
      write_irq_enable <= register_write && access_address[5:0] == ADDR_IRQ_ENABLE;
      write_energy_min <= register_write && access_address[5:0] == ADDR_ENERGY_MIN;
      write_fit_cmd    <= register_write && access_address[5:0] == ADDR_FIT_CMD;
      write_align      <= register_write && access_address[5:0] == ADDR_ALIGN;
      clear_xbar       <= register_write && access_address[5:0] == ADDR_XBAR_STATUS;
      clear_irq        <= register_write && access_address[5:0] == ADDR_IRQ_STATUS;
    end
  end

  assign lane_req    = state == LANE_ISSUE;
  assign lane_select = access_address[11:10] - 2'd1;
  assign lane_we     = access_write;
  assign lane_addr   = access_address[9:0];
  assign lane_wdata  = access_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      access_write      <= 1'b0;
      access_address    <= '0;
      access_wdata      <= '0;
      read_offset       <= '0;
      lane_access       <= 1'b0;
      weight_index      <= '0;
      acknowledge       <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            access_write   <= request_write;
            access_address <= request_address;
            access_wdata   <= request_wdata;
            lane_access    <= request_address[13:10] != 4'h0;
            state          <= DECODE;
          end

          // The read mux and the fitter's readback mux get their own copy of the offset, which is loaded on
          // reads only. Loaded on every access it would be merged back into access_address in synthesis.
          if (request_sync && !request_write) begin
            read_offset  <= request_address[5:0];
            weight_index <= 5'(request_address[5:0] - ADDR_WEIGHT_LOW);
          end
        end

        DECODE: begin
          if (lane_access) begin
            state <= LANE_ISSUE;
          end else begin
            acknowledge       <= 1'b1;
            state             <= HOLD;
          end
        end

        // A requester that went away in its own reset is not answered
        LANE_ISSUE: begin
          if (!request_sync) begin
            state <= IDLE;
          end else if (lane_grant) begin
            if (access_write) begin
              acknowledge       <= 1'b1;
              state             <= HOLD;
            end else begin
              state <= LANE_READ;
            end
          end
        end

        LANE_READ: begin
          if (lane_rvalid) begin
            acknowledge       <= 1'b1;
            state             <= HOLD;
          end
        end

        HOLD: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The answer has no reset, so a core reset never changes it under an acknowledge that hclk may still be sampling.
  always_ff @(posedge clk) begin
    if (state == DECODE && !lane_access) begin
      acknowledge_rdata <= access_write ? 32'd0 : register_rdata;
    end else if (state == LANE_ISSUE && lane_grant && access_write) begin
      acknowledge_rdata <= '0;
    end else if (state == LANE_READ && lane_rvalid) begin
      acknowledge_rdata <= lane_rdata;
    end
  end

  // CONFIGURATION REGISTERS
  logic [2:0] irq_enable;
  logic [3:0] lambda_written;

  // Lambda shifts outside 7 to 12 are clamped on write. Below 7, P can leave its Q12.20 range
  // within one fit, and above 12 the fitter's scaling is not built.
  always_comb begin
    lambda_written = access_wdata[7:4];
    if (access_wdata[7:4] < 4'd7) begin
      lambda_written = 4'd7;
    end else if (access_wdata[7:4] > 4'd12) begin
      lambda_written = 4'd12;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbar_map         <= 4'b1100;
      fit_lane         <= 2'd0;
      fit_lambda_shift <= 4'd8;
      fit_cap_delay    <= 8'd0;
      fit_load_tables  <= 1'b1;
      fit_energy_min   <= 32'h00000100;
      irq_enable       <= 3'b000;
    end else begin
      if (write_xbar_map) begin
        xbar_map <= access_wdata[3:0];
      end
      if (write_fit_ctrl) begin
        fit_lane         <= access_wdata[1:0];
        fit_lambda_shift <= lambda_written;
        fit_cap_delay    <= access_wdata[15:8];
        fit_load_tables  <= access_wdata[16];
      end
      if (write_irq_enable) begin
        irq_enable <= access_wdata[2:0];
      end
      if (write_energy_min) begin
        fit_energy_min <= access_wdata;
      end
    end
  end

  // STATUS AND EVENTS
  logic [1:0] xbar_status;
  logic [2:0] irq_status;
  logic       last_ok;
  logic       last_error;
  logic [2:0] last_error_code;
  logic       status_busy;

  // the result flags are set one edge after the fitter drops busy, so busy reads on through that cycle
  assign status_busy = fit_busy | fit_done | fit_error;

  // An event in the cycle of a write-one-to-clear wins, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbar_status     <= '0;
      irq_status      <= '0;
      last_ok         <= 1'b0;
      last_error      <= 1'b0;
      last_error_code <= '0;
      irq             <= 1'b0;
    end else begin
      xbar_status <= (xbar_status & ~({2{clear_xbar}} & access_wdata[1:0])) | xbar_discard;
      irq_status  <= (irq_status & ~({3{clear_irq}} & access_wdata[2:0])) | {|xbar_discard, fit_error, fit_done};
      irq         <= |(irq_status & irq_enable);
      if (fit_start) begin
        last_ok    <= 1'b0;
        last_error <= 1'b0;
      end
      if (fit_done) begin
        last_ok <= 1'b1;
      end
      if (fit_error) begin
        last_error      <= 1'b1;
        last_error_code <= fit_error_code;
      end
    end
  end

  // COMMANDS
  logic [3:0] align_holdoff;

  // A second ALIGN inside 16 cycles is dropped, so the dac side never sees two toggles in one count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_start     <= 1'b0;
      align_start   <= 1'b0;
      align_toggle  <= 1'b0;
      align_holdoff <= '0;
    end else begin
      fit_start   <= write_fit_cmd && access_wdata[0] && !fit_busy;
      align_start <= 1'b0;
      if (align_holdoff != 4'd0) begin
        align_holdoff <= align_holdoff - 4'd1;
      end else if (write_align && access_wdata[0]) begin
        align_start   <= 1'b1;
        align_toggle  <= ~align_toggle;
        align_holdoff <= 4'd15;
      end
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    register_rdata = '0;
    case (read_offset)
      ADDR_ID:          register_rdata = ID_VALUE;
      ADDR_XBAR_MAP:    register_rdata = {28'd0, xbar_map};
      ADDR_XBAR_STATUS: register_rdata = {30'd0, xbar_status};
      ADDR_FIT_CTRL:    register_rdata = {15'd0, fit_load_tables, fit_cap_delay, fit_lambda_shift, 2'd0, fit_lane};
      ADDR_FIT_STATUS:  register_rdata = {6'd0, fit_frac_delay, 4'd0, fit_best_lag, 1'b0, last_error_code, 1'b0, last_error, last_ok, status_busy};
      ADDR_IRQ_STATUS:  register_rdata = {29'd0, irq_status};
      ADDR_IRQ_ENABLE:  register_rdata = {29'd0, irq_enable};
      ADDR_ENERGY_MIN:  register_rdata = fit_energy_min;
      ADDR_FIT_CYCLES:  register_rdata = fit_cycles;
      ADDR_FIT_SAMPLES: register_rdata = {16'd0, fit_samples};
      default: begin
        if (read_offset >= ADDR_WEIGHT_LOW && read_offset <= ADDR_WEIGHT_HIGH) begin
          register_rdata = weight_data;
        end
      end
    endcase
  end

  // RULES
  ack_falls_after_request : assert property (@(posedge clk) disable iff (!rst_n) $fell(acknowledge) |-> $past(!request_sync));
  ack_data_held           : assert property (@(posedge clk) disable iff (!rst_n) acknowledge && $past(acknowledge) |-> $stable(acknowledge_rdata));

endmodule
