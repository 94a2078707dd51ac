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
  localparam int HORNER_CYCLES = 7;        // four issues, two product stages, add, saturate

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
  logic [2:0]         cycle;
  logic               table_select;        // polynomial of the current cycle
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
    if (index_shift > 5'd26 || u_wide > 27'h003FFFF) begin
      u_next = 18'h3FFFF;
    end else begin
      u_next = u_wide[17:0];
    end
  end

  // PRODUCT G * u
  // G is complex and u is real, so one real multiplier takes the real and the imaginary
  // part of both gains in turn: cycle bit 1 selects the table and bit 0 the part.
  logic signed [31:0] operand;
  logic [3:0]         issue_pipe;          // valid per stage
  logic [3:0]         select_pipe;
  logic [3:0]         part_pipe;

  logic issue;

  assign issue = (state == EVALUATE) && (cycle < 3'd4) && (order != 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand     <= '0;
      issue_pipe  <= '0;
      select_pipe <= '0;
      part_pipe   <= '0;
    end else begin
      operand     <= cycle[0] ? gain_im[cycle[1]] : gain_re[cycle[1]];
      issue_pipe  <= {issue_pipe[2:0], issue};
      select_pipe <= {select_pipe[2:0], cycle[1]};
      part_pipe   <= {part_pipe[2:0], cycle[0]};
    end
  end

  logic multiplier_clk;

  clock_gate u_gate_multiplier (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  logic signed [56:0] scaled;

  fit_product #(
    .A_WIDTH (32),
    .B_WIDTH (19)
  ) u_scale (
    .clk     (multiplier_clk),
    .rst_n   (rst_n),
    .a       (operand),
    .b       ({1'b0, u}),
    .product (scaled)
  );

  // HORNER STEP: G = round(G * u) + w_(k,m), both results of one index interleaved
  // The weight is registered here because its read port is a mux inside the fitter.
  // The index is therefore presented one cycle before the weight is used.
  logic signed [31:0] weight_q_re;
  logic signed [31:0] weight_q_im;
  logic signed [31:0] weight_term;
  logic signed [44:0] sum;
  logic signed [44:0] sum_q;               // round(G * u) + w

  // Rounding G * u at bit 12 and adding the weight there is one 45-bit add of the upper product bits, with
  // bit 11 as the carry in. It uses the prefix adder because a mapped ripple carry misses setup after placement.
  assign weight_term = part_pipe[2] ? weight_q_im : weight_q_re;

  fit_adder #(
    .WIDTH (45)
  ) u_horner_add (
    .a        (scaled[56:12]),
    .b        (45'(weight_term)),
    .carry_in (scaled[11]),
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

  assign weight_index = (state == EVALUATE && order != 3'd7) ? {1'b0, order[1:0], table_select}
                                                             : {3'd4, table_select};
  assign table_select = (state == EVALUATE && order != 3'd7) ? select_pipe[1] : cycle[0];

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

        // load w_(4,m), then four Horner steps of eight cycles each
        EVALUATE: begin
          if (order == 3'd7) begin
            u     <= u_next;
            cycle <= cycle + 3'd1;
            if (cycle != 3'd0) begin
              gain_re[!cycle[0]] <= weight_q_re;
              gain_im[!cycle[0]] <= weight_q_im;
            end
            if (cycle == 3'd2) begin
              cycle <= '0;
              order <= 3'd3;
            end
          end else begin
            if (issue_pipe[3] && !part_pipe[3]) begin
              gain_re[select_pipe[3]] <= saturate32(sum_q);
            end
            if (issue_pipe[3] && part_pipe[3]) begin
              gain_im[select_pipe[3]] <= saturate32(sum_q);
            end
            cycle <= cycle + 3'd1;
            if (cycle == 3'(HORNER_CYCLES)) begin
              cycle <= '0;
              if (order == 3'd0) begin
                state <= WRITE_FIRST;
              end else begin
                order <= order - 3'd1;
              end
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
