// Evaluates the fitted gain polynomials into the two gain tables of one lane.
module evaluator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [1:0]  lane,
  output logic        busy,
  output logic        done_pulse,

  // weight read port to the fitter
  output logic [3:0]  weight_index,        // 2k+m
  input  logic [31:0] weight_re,
  input  logic [31:0] weight_im,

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
  localparam int STEP_CYCLES = 8;          // two issues for each of the four gain parts
  localparam int LAST_CYCLES = 14;         // last step, until every result of the index is written

  typedef enum logic [2:0] {
    IDLE,
    READ_REQUEST,
    READ_WAIT,
    EVALUATE,
    WRITE_FIRST,
    WRITE_SECOND,
    FINISH
  } state_t;

  state_t state;

  logic [1:0]         lane_q;
  logic [4:0]         index_shift;
  logic [7:0]         index;
  logic [17:0]        u;                   // Q6.12
  logic [2:0]         order;               // Horner step, k = 3 down to 0
  logic [3:0]         cycle;
  logic signed [31:0] gain_re [2];
  logic signed [31:0] gain_im [2];

  // MID-POINT OF THE INDEX IN REGRESSOR UNITS: u = (2i+1) * 2^(shift-22)
  logic [17:0] u_next;
  logic [26:0] u_wide;

  always_comb begin
    u_wide = '0;
    if (index_shift >= 5'd10) begin
      u_wide = 27'({index, 1'b1}) << (index_shift - 5'd10);
    end else begin
      u_wide = 27'({index, 1'b1}) >> (5'd10 - index_shift);
    end
    // from INDEX_SHIFT 28 every u is at least 2^18, and above it the shift leaves 27 bits
    if (index_shift > 5'd27 || u_wide > 27'h003FFFF) begin
      u_next = 18'h3FFFF;
    end else begin
      u_next = u_wide[17:0];
    end
  end

  // PRODUCT G * u
  // G is complex and u is real, so one real multiplier takes the real and the imaginary
  // part of both gains in turn, each in two passes over nine bits of u: cycle bits 2:1 select
  // the part (table, imaginary) and bit 0 the half of u. Age n of the pipelines below is
  // n + 1 cycles after the issue.
  logic               issue;
  logic signed [31:0] operand;
  logic [8:0]         digit;
  logic [4:0]         issue_pipe;          // valid per age
  logic [4:0]         high_pipe;           // upper half of u
  logic [4:0]         select_pipe;         // table
  logic [4:0]         part_pipe;           // imaginary part
  logic [1:0]         order_pipe [5];

  assign issue = (state == EVALUATE) && (order != 3'd7) && (cycle < 4'(STEP_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand     <= '0;
      digit       <= '0;
      issue_pipe  <= '0;
      high_pipe   <= '0;
      select_pipe <= '0;
      part_pipe   <= '0;
      for (int n = 0; n < 5; n++) begin
        order_pipe[n] <= '0;
      end
    end else begin
      operand     <= cycle[1] ? gain_im[cycle[2]] : gain_re[cycle[2]];
      digit       <= cycle[0] ? u[17:9] : u[8:0];
      issue_pipe  <= {issue_pipe[3:0], issue};
      high_pipe   <= {high_pipe[3:0], cycle[0]};
      select_pipe <= {select_pipe[3:0], cycle[2]};
      part_pipe   <= {part_pipe[3:0], cycle[1]};
      order_pipe[0] <= order[1:0];
      for (int n = 1; n < 5; n++) begin
        order_pipe[n] <= order_pipe[n - 1];
      end
    end
  end

  logic multiplier_clk;

  clock_gate u_gate_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  // G times nine bits of u, as two partial products and then their sum
  logic signed [25:0] partial_high;        // G[31:16] * digit
  logic [24:0]        partial_low;         // G[15:0] * digit
  logic signed [40:0] partial;
  logic signed [31:0] low_half;            // (G * u[8:0]) >>> 9

  always_ff @(posedge multiplier_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
      partial_low  <= '0;
      partial      <= '0;
      low_half     <= '0;
    end else begin
      partial_high <= $signed(operand[31:16]) * $signed({1'b0, digit});
      partial_low  <= operand[15:0] * digit;
      partial      <= {25'(partial_high) + 25'(partial_low[24:16]), partial_low[15:0]};
      if (!high_pipe[2]) begin
        low_half <= partial[40:9];
      end
    end
  end

  // (G * u) >>> 9 = (G * u[8:0]) >>> 9 + G * u[17:9]
  logic signed [41:0] scaled;
  logic signed [41:0] scaled_q;

  fit_adder #(
    .WIDTH (42),
    .GROUP (4)
  ) u_scale_add (
    .a        (42'(low_half)),
    .b        (42'(partial)),
    .carry_in (1'b0),
    .sum      (scaled)
  );

  always_ff @(posedge multiplier_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_q <= '0;
    end else begin
      scaled_q <= scaled;
    end
  end

  // HORNER STEP: G = round(G * u) + w_(k,m)
  // The fitter registers the select of its weight read, and the weight is registered here,
  // so the index is presented two cycles before the weight is used.
  logic signed [31:0] weight_q_re;
  logic signed [31:0] weight_q_im;
  logic signed [31:0] weight_term;
  logic signed [44:0] sum;
  logic signed [44:0] sum_q;               // round(G * u) + w

  // Rounding G * u at bit 12 and adding the weight there is one 45-bit add of the upper product bits, with
  // bit 11 as the carry in. It uses the prefix adder because a mapped ripple carry misses setup after placement.
  assign weight_term = part_pipe[3] ? weight_q_im : weight_q_re;

  fit_adder #(
    .WIDTH (45),
    .GROUP (4)
  ) u_horner_add (
    .a        (45'($signed(scaled_q[41:3]))),
    .b        (45'(weight_term)),
    .carry_in (scaled_q[2]),
    .sum      (sum)
  );

  always_ff @(posedge multiplier_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
    end else begin
      sum_q <= sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_q_re <= '0;
      weight_q_im <= '0;
    end else begin
      weight_q_re <= weight_re;
      weight_q_im <= weight_im;
    end
  end

  assign weight_index = (state == EVALUATE && order != 3'd7) ? {1'b0, order_pipe[1], select_pipe[1]}
                                                             : {3'd4, cycle[0]};

  function automatic logic signed [31:0] saturate32(input logic signed [44:0] value);
    if (value > 45'sh0000_7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (value < -45'sh0000_8000_0000) begin
      return -32'sh8000_0000;
    end else begin
      return value[31:0];
    end
  endfunction

  function automatic logic [15:0] table_part(input logic signed [31:0] value);
    logic signed [32:0] rounded;
    rounded = (33'(value) + 33'sd32) >>> 6;
    if (rounded > 33'sh0_0000_7FFF) begin
      return 16'h7FFF;
    end else if (rounded < -33'sh0_0000_8000) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      lane_q      <= '0;
      index_shift <= 5'd15;
      index       <= '0;
      u           <= '0;
      order       <= '0;
      cycle       <= '0;
      done_pulse  <= 1'b0;
      gain_re[0]  <= '0;
      gain_im[0]  <= '0;
      gain_re[1]  <= '0;
      gain_im[1]  <= '0;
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
            cycle       <= '0;
            order       <= 3'd7;
            state       <= EVALUATE;
          end
        end

        // load w_(4,m), then four Horner steps of eight cycles each, the last one drained
        EVALUATE: begin
          if (order == 3'd7) begin
            u     <= u_next;
            cycle <= cycle + 4'd1;
            if (cycle >= 4'd2) begin
              gain_re[cycle[0]] <= weight_q_re;
              gain_im[cycle[0]] <= weight_q_im;
            end
            if (cycle == 4'd3) begin
              cycle <= '0;
              order <= 3'd3;
            end
          end else begin
            if (issue_pipe[4] && high_pipe[4] && !part_pipe[4]) begin
              gain_re[select_pipe[4]] <= saturate32(sum_q);
            end
            if (issue_pipe[4] && high_pipe[4] && part_pipe[4]) begin
              gain_im[select_pipe[4]] <= saturate32(sum_q);
            end
            cycle <= cycle + 4'd1;
            if (order != 3'd0 && cycle == 4'(STEP_CYCLES - 1)) begin
              cycle <= '0;
              order <= order - 3'd1;
            end
            if (order == 3'd0 && cycle == 4'(LAST_CYCLES - 1)) begin
              state <= WRITE_FIRST;
            end
          end
        end

        WRITE_FIRST: begin
          if (ev_grant) begin
            state <= WRITE_SECOND;
          end
        end
        WRITE_SECOND: begin
          if (ev_grant) begin
            index <= index + 8'd1;
            order <= 3'd7;
            cycle <= '0;
            if (index == 8'd255) begin
              state <= FINISH;
            end else begin
              state <= EVALUATE;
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

  // TABLE WORDS
  // The words are registered so that the lane bus mux sees no rounding logic. Each gain is
  // final at least one cycle before its write.
  logic [31:0] table_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_word[0] <= '0;
      table_word[1] <= '0;
    end else begin
      table_word[0] <= {table_part(gain_re[0]), table_part(gain_im[0])};
      table_word[1] <= {table_part(gain_re[1]), table_part(gain_im[1])};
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
      WRITE_FIRST: begin
        ev_req   = 1'b1;
        ev_we    = 1'b1;
        ev_addr  = {2'b00, index};
        ev_wdata = table_word[0];
      end
      WRITE_SECOND: begin
        ev_req   = 1'b1;
        ev_we    = 1'b1;
        ev_addr  = {2'b01, index};
        ev_wdata = table_word[1];
      end
      default: begin
      end
    endcase
  end

  assign busy    = (state != IDLE);
  assign ev_lane = lane_q;

endmodule
