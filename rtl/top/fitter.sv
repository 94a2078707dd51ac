// Recursive least-squares fitter of the memory-polynomial predistorter.
module fitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // control and status
  input  logic        start,
  input  logic [1:0]  lane_sel,
  input  logic [3:0]  lambda_shift,
  input  logic [7:0]  cap_delay_cfg,
  input  logic        load_tables,
  input  logic [31:0] energy_min,
  output logic        busy,
  output logic        done_pulse,
  output logic        error_pulse,
  output logic [1:0]  error_code,
  output logic [3:0]  best_lag,            // signed, -4 to +4
  output logic [3:0]  frac_delay,          // signed, 1/16 sample
  output logic [31:0] fit_cycles,
  output logic [15:0] fit_samples,

  // register readback: weight_index = {2k+m, imaginary}
  input  logic [4:0]  weight_index,
  output logic [31:0] weight_data,

  // capture
  output logic        cap_start,
  output logic [1:0]  cap_lane,
  output logic [7:0]  cap_delay,
  input  logic        cap_busy,
  input  logic        cap_done,
  input  logic        cap_error,
  input  logic [1:0]  cap_error_code,
  output logic        fb_rd_en,
  output logic [7:0]  fb_rd_addr,
  input  logic [31:0] fb_rd_data,
  output logic        pd_rd_en,
  output logic [7:0]  pd_rd_addr,
  input  logic [31:0] pd_rd_data,

  // evaluator
  output logic        eval_start,
  output logic [1:0]  eval_lane,
  input  logic        eval_done,
  input  logic [3:0]  eval_weight_index,   // 2k+m
  output logic [31:0] eval_weight_re,
  output logic [31:0] eval_weight_im
);

  // OPERATION KINDS CARRIED WITH EACH PRODUCT
  localparam logic [2:0] OP_POW  = 3'd1;   // regressor power
  localparam logic [2:0] OP_ACC  = 3'd2;   // accumulate into acc[index]
  localparam logic [2:0] OP_DSUM = 3'd3;   // gain denominator
  localparam logic [2:0] OP_ESUM = 3'd4;   // model output for the error
  localparam logic [2:0] OP_GAIN = 3'd5;   // gain vector
  localparam logic [2:0] OP_PUPD = 3'd6;   // P update
  localparam logic [2:0] OP_WUPD = 3'd7;   // weight update

  localparam int SAMPLES = 248;
  localparam int LOOP_CYCLES = 7;          // P read to P write-back
  localparam logic [31:0] PMAT_DIAGONAL = 32'h0400_0000;   // delta = 64 in Q12.20

  typedef enum logic [4:0] {
    IDLE,
    CAPTURE_ISSUE,
    CAPTURE_WAIT,
    SCAN,
    SCAN_DRAIN,
    PICK,
    ENERGY,
    FRACTION_LOAD,
    FRACTION_SETUP,
    FRACTION_DIVIDE,
    PMAT_INIT,
    FETCH,
    PRODUCT,
    ERROR_TERM,
    DENOMINATOR,
    RECIPROCAL,
    GAIN,
    UPDATE,
    EVALUATE,
    FINISH
  } state_t;

  state_t state;

  // CONFIGURATION LATCHED AT START
  logic [1:0]  lane;
  logic [3:0]  shift;
  logic        load;
  logic [31:0] threshold;

  // SEQUENCER COUNTERS
  logic [8:0]  sample;                     // capture index of the current sample
  logic [8:0]  scan_index;
  logic [1:0]  scan_phase;
  logic [6:0]  step;
  logic [5:0]  entry;                      // P entry address
  logic [3:0]  row;
  logic [3:0]  column;
  logic        priming;
  logic [7:0]  fitted;

  // CAPTURE READ DATA, REGISTERED STRAIGHT FROM THE PORTS
  logic [23:0] fb_q;
  logic [23:0] pd_q;

  // P MATRIX PORTS
  logic        pmat_rd_en;
  logic [7:0]  pmat_rd_addr;
  logic [31:0] pmat_re_rdata;
  logic [31:0] pmat_im_rdata;
  logic        pmat_wr_en;
  logic [7:0]  pmat_wr_addr;
  logic [31:0] pmat_wr_re;
  logic [31:0] pmat_wr_im;
  logic signed [31:0] p_re_q;
  logic signed [31:0] p_im_q;

  // DATAPATH STATE
  logic signed [23:0] phi_re   [10];
  logic signed [23:0] phi_im   [10];
  logic signed [47:0] acc_re   [10];
  logic signed [47:0] acc_im   [10];
  logic signed [31:0] w_re     [10];
  logic signed [31:0] w_im     [10];
  logic signed [23:0] g_re     [10];
  logic signed [23:0] g_im     [10];

  logic signed [11:0] y_low_i;
  logic signed [11:0] y_low_q;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic signed [11:0] z_i;
  logic signed [11:0] z_q;
  logic [22:0]        square;              // (I^2+Q^2) >> 1 of the current sample
  logic [22:0]        window [9];          // |y|^2 >> 1 around the lag-search centre
  logic [22:0]        centre_power;        // |z|^2 >> 1 at the centre
  logic signed [47:0] dsum;
  logic signed [47:0] esum_re;
  logic signed [47:0] esum_im;
  logic signed [31:0] error_re;
  logic signed [31:0] error_im;

  // lag search
  logic signed [47:0] best_value;
  logic signed [3:0]  best;
  logic [3:0]         pick_index;
  logic signed [3:0]  fraction;
  logic signed [47:0] corr_minus;
  logic signed [47:0] corr_centre;
  logic signed [47:0] corr_plus;
  logic [47:0]        divide_remainder;
  logic [47:0]        divide_step;
  logic               num_negative;
  logic [3:0]         divide_count;

  // MULTIPLIER OPERANDS AND TAGS
  logic signed [31:0] m1_a_re, m1_a_im, m2_a_re, m2_a_im;
  logic signed [23:0] m1_b_re, m1_b_im, m2_b_re, m2_b_im;
  logic               m1_conj_a, m1_conj_b, m2_conj_a, m2_conj_b;
  logic               m1_round, m2_round;
  logic signed [56:0] m1_p_re, m1_p_im, m2_p_re, m2_p_im;

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic [3:0] index;
    logic [5:0] address;
    logic       diagonal;
  } tag_t;

  tag_t m1_tag [4];
  tag_t m2_tag [4];
  tag_t m1_issue;
  tag_t m2_issue;

  // CORRELATION OF ONE LAG: lag + 4 = 2 * accumulator + imaginary
  function automatic logic signed [47:0] corr_at(input logic [3:0] position);
    if (position[0]) begin
      return acc_im[4'(position[3:1])];
    end else begin
      return acc_re[4'(position[3:1])];
    end
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [47:0] value);
    if (value > 48'sh0000_7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (value < -48'sh0000_8000_0000) begin
      return -32'sh8000_0000;
    end else begin
      return value[31:0];
    end
  endfunction

  function automatic logic signed [39:0] saturate40(input logic signed [56:0] value);
    if (value > 57'sh7F_FFFF_FFFF) begin
      return 40'sh7F_FFFF_FFFF;
    end else if (value < -57'sh80_0000_0000) begin
      return -40'sh80_0000_0000;
    end else begin
      return value[39:0];
    end
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [47:0] value);
    if (value > 48'sh0000_007F_FFFF) begin
      return 24'sh7F_FFFF;
    end else if (value < -48'sh0000_0080_0000) begin
      return -24'sh80_0000;
    end else begin
      return value[23:0];
    end
  endfunction

  // P ENTRY ORDER: ROW BY ROW OVER THE UPPER TRIANGLE
  logic [3:0] next_row;
  logic [3:0] next_column;

  always_comb begin
    if (column == 4'd9) begin
      next_row    = row + 4'd1;
      next_column = row + 4'd1;
    end else begin
      next_row    = row;
      next_column = column + 4'd1;
    end
  end

  // PI OF THE ENTRY IN USE
  logic [3:0]         pi_index;
  logic signed [31:0] pi_re;
  logic signed [31:0] pi_im;

  assign pi_index = (state == UPDATE) ? column : step[3:0];
  assign pi_re    = saturate32(acc_re[pi_index] >>> 6);
  assign pi_im    = saturate32(acc_im[pi_index] >>> 6);

  // FEEDBACK POSITION OF A SAMPLE
  logic signed [9:0] feedback_base;
  logic [3:0]        fraction_weight;

  assign feedback_base   = $signed({1'b0, sample}) + 10'(best) - (fraction < 0 ? 10'sd1 : 10'sd0);
  assign fraction_weight = fraction[3:0];

  // INTERPOLATION BETWEEN TWO FEEDBACK SAMPLES
  logic signed [11:0] fb_i;
  logic signed [11:0] fb_q_part;
  logic signed [16:0] slope_i;
  logic signed [16:0] slope_q;
  logic signed [11:0] interp_i;
  logic signed [11:0] interp_q;

  assign fb_i      = fb_q[23:12];
  assign fb_q_part = fb_q[11:0];
  assign slope_i   = (17'(fb_i) - 17'(y_low_i)) * $signed({13'd0, fraction_weight}) + 17'sd8;
  assign slope_q   = (17'(fb_q_part) - 17'(y_low_q)) * $signed({13'd0, fraction_weight}) + 17'sd8;
  assign interp_i  = y_low_i + 12'(slope_i >>> 4);
  assign interp_q  = y_low_q + 12'(slope_q >>> 4);

  // SQUARED MAGNITUDES
  logic [23:0] power_y;
  logic [23:0] power_z;

  assign power_y = 24'(y_i * y_i) + 24'(y_q * y_q);
  assign power_z = 24'(z_i * z_i) + 24'(z_q * z_q);

  // LAMBDA IN Q22.26
  logic signed [47:0] lambda_value;

  assign lambda_value = 48'sh0000_0400_0000 - (48'sh0000_0400_0000 >>> shift);

  // SEQUENCER
  logic        fit_counting;
  logic        reciprocal_done;
  logic [5:0]  recip_msb;
  logic [22:0] recip_value;
  logic [47:0] denominator_next;

  assign denominator_next = 48'((dsum < 0 ? 48'sd0 : dsum) + lambda_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      lane          <= '0;
      shift         <= 4'd8;
      load          <= 1'b0;
      threshold     <= '0;
      cap_start     <= 1'b0;
      cap_delay     <= '0;
      done_pulse    <= 1'b0;
      error_pulse   <= 1'b0;
      error_code    <= '0;
      eval_start    <= 1'b0;
      sample        <= '0;
      scan_index    <= '0;
      scan_phase    <= '0;
      step          <= '0;
      entry         <= '0;
      row           <= '0;
      column        <= '0;
      priming       <= 1'b0;
      fitted        <= '0;
      fit_counting  <= 1'b0;
      fit_cycles    <= '0;
      fit_samples   <= '0;
      best          <= '0;
      best_value    <= '0;
      pick_index    <= '0;
      fraction      <= '0;
      corr_minus    <= '0;
      corr_centre   <= '0;
      corr_plus     <= '0;
      divide_remainder <= '0;
      divide_step   <= '0;
      num_negative  <= 1'b0;
      divide_count  <= '0;
      best_lag      <= '0;
      frac_delay    <= '0;
    end else begin
      cap_start   <= 1'b0;
      done_pulse  <= 1'b0;
      error_pulse <= 1'b0;
      eval_start  <= 1'b0;
      if (fit_counting) begin
        fit_cycles <= fit_cycles + 32'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            lane      <= lane_sel;
            shift     <= (lambda_shift < 4'd4) ? 4'd4 : ((lambda_shift > 4'd12) ? 4'd12 : lambda_shift);
            cap_delay <= cap_delay_cfg;
            load      <= load_tables;
            threshold <= energy_min;
            state     <= CAPTURE_ISSUE;
          end
        end

        // capture of one window
        CAPTURE_ISSUE: begin
          if (!cap_busy) begin
            cap_start <= 1'b1;
            state     <= CAPTURE_WAIT;
          end
        end
        CAPTURE_WAIT: begin
          if (cap_error) begin
            error_code  <= cap_error_code;
            error_pulse <= 1'b1;
            state       <= IDLE;
          end else if (cap_done) begin
            scan_index <= '0;
            scan_phase <= '0;
            state      <= SCAN;
          end
        end

        // energy and correlation over lags -4 to +4, three cycles per index
        SCAN: begin
          if (scan_phase == 2'd2) begin
            scan_phase <= '0;
            scan_index <= scan_index + 9'd1;
            if (scan_index == 9'd257) begin
              step  <= '0;
              state <= SCAN_DRAIN;
            end
          end else begin
            scan_phase <= scan_phase + 2'd1;
          end
        end
        SCAN_DRAIN: begin
          step <= step + 7'd1;
          if (step == 7'd6) begin
            pick_index <= '0;
            best       <= -4'sd4;
            best_value <= corr_at(4'd0);
            state      <= PICK;
          end
        end

        // first maximum of the correlation
        PICK: begin
          if (corr_at(pick_index) > best_value) begin
            best_value <= corr_at(pick_index);
            best       <= 4'(pick_index) - 4'sd4;
          end
          pick_index <= pick_index + 4'd1;
          if (pick_index == 4'd8) begin
            state <= ENERGY;
          end
        end
        ENERGY: begin
          if ((acc_re[5] >>> 7) < $signed({16'd0, threshold}) || (acc_im[5] >>> 7) < $signed({16'd0, threshold})) begin
            error_code  <= 2'd3;
            error_pulse <= 1'b1;
            state       <= IDLE;
          end else begin
            best_lag <= best;
            state    <= FRACTION_LOAD;
          end
        end

        // parabolic interpolation of the correlation peak
        FRACTION_LOAD: begin
          fraction    <= '0;
          corr_minus  <= corr_at(4'(best + 4'sd3));
          corr_centre <= corr_at(4'(best + 4'sd4));
          corr_plus   <= corr_at(4'(best + 4'sd5));
          if (best == -4'sd4 || best == 4'sd4) begin
            state <= PMAT_INIT;
            entry <= '0;
            row   <= '0;
            column <= '0;
          end else begin
            state <= FRACTION_SETUP;
          end
        end
        FRACTION_SETUP: begin
          num_negative     <= corr_plus < corr_minus;
          divide_step      <= 48'((corr_centre <<< 1) - corr_minus - corr_plus) << 1;
          divide_remainder <= (corr_plus < corr_minus ? 48'(corr_minus - corr_plus) : 48'(corr_plus - corr_minus)) * 48'd16
                              + 48'((corr_centre <<< 1) - corr_minus - corr_plus);
          divide_count     <= '0;
          if (((corr_centre <<< 1) - corr_minus - corr_plus) == 48'sd0) begin
            state  <= PMAT_INIT;
            entry  <= '0;
            row    <= '0;
            column <= '0;
          end else begin
            state <= FRACTION_DIVIDE;
          end
        end
        FRACTION_DIVIDE: begin
          if (divide_remainder >= divide_step && divide_count != 4'd8) begin
            divide_remainder <= divide_remainder - divide_step;
            divide_count     <= divide_count + 4'd1;
          end else begin
            if (num_negative) begin
              fraction <= -$signed(divide_count);
            end else if (divide_count == 4'd8) begin
              fraction <= 4'sd7;
            end else begin
              fraction <= $signed(divide_count);
            end
            entry  <= '0;
            row    <= '0;
            column <= '0;
            state  <= PMAT_INIT;
          end
        end

        // P = delta * I
        PMAT_INIT: begin
          frac_delay <= fraction;
          entry  <= entry + 6'd1;
          row    <= next_row;
          column <= next_column;
          if (entry == 6'd54) begin
            sample  <= (best < 0) ? 9'd4 : 9'd3;
            priming <= 1'b1;
            fitted  <= '0;
            fit_cycles <= '0;
            step    <= '0;
            state   <= FETCH;
          end
        end

        // one sample: feedback, regressor powers
        FETCH: begin
          step <= step + 7'd1;
          if (step == 7'd24) begin
            if (priming) begin
              fit_counting <= 1'b1;
              priming <= 1'b0;
              sample  <= sample + 9'd1;
              step    <= '0;
            end else begin
              step   <= '0;
              entry  <= '0;
              row    <= '0;
              column <= '0;
              state  <= PRODUCT;
            end
          end
        end

        // pi = P phi
        PRODUCT: begin
          step <= step + 7'd1;
          if (step < 7'd55) begin
            entry  <= entry + 6'd1;
            row    <= next_row;
            column <= next_column;
          end
          if (step == 7'd60) begin
            step  <= '0;
            state <= ERROR_TERM;
          end
        end

        // d and the a-priori error
        ERROR_TERM: begin
          step <= step + 7'd1;
          if (step == 7'd13) begin
            state <= DENOMINATOR;
          end
        end
        DENOMINATOR: begin
          step  <= '0;
          state <= RECIPROCAL;
        end
        RECIPROCAL: begin
          if (reciprocal_done) begin
            step  <= '0;
            state <= GAIN;
          end
        end

        // g = pi / d
        GAIN: begin
          step <= step + 7'd1;
          if (step == 7'd14) begin
            step   <= '0;
            entry  <= '0;
            row    <= '0;
            column <= '0;
            state  <= UPDATE;
          end
        end

        // w and P updates
        UPDATE: begin
          step <= step + 7'd1;
          if (step < 7'd55) begin
            entry  <= entry + 6'd1;
            row    <= next_row;
            column <= next_column;
          end
          if (step == 7'd61) begin
            step   <= '0;
            fitted <= fitted + 8'd1;
            sample <= sample + 9'd1;
            if (fitted == 8'(SAMPLES - 1)) begin
              fit_counting <= 1'b0;
              fit_samples  <= 16'(SAMPLES);
              if (load) begin
                eval_start <= 1'b1;
                state      <= EVALUATE;
              end else begin
                state <= FINISH;
              end
            end else begin
              state <= FETCH;
            end
          end
        end

        EVALUATE: begin
          if (eval_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          error_code <= '0;
          done_pulse <= 1'b1;
          state      <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy      = (state != IDLE);
  assign cap_lane  = lane;
  assign eval_lane = lane;

  // CAPTURE READS
  logic signed [9:0] fb_address;
  logic signed [9:0] pd_address;

  always_comb begin
    fb_rd_en   = 1'b0;
    pd_rd_en   = 1'b0;
    fb_address = '0;
    pd_address = '0;
    if (state == SCAN && scan_phase == 2'd0) begin
      fb_rd_en   = (scan_index <= 9'd255);
      fb_address = $signed({1'b0, scan_index});
      pd_rd_en   = (scan_index >= 9'd8) && (scan_index <= 9'd255);
      pd_address = $signed({1'b0, scan_index}) - 10'sd4;
    end else if (state == FETCH && step == 7'd0) begin
      fb_rd_en   = 1'b1;
      fb_address = feedback_base;
      pd_rd_en   = 1'b1;
      pd_address = $signed({1'b0, sample});
    end else if (state == FETCH && step == 7'd1) begin
      fb_rd_en   = (fraction != 4'sd0);
      fb_address = feedback_base + 10'sd1;
    end
  end

  assign fb_rd_addr = fb_address[7:0];
  assign pd_rd_addr = pd_address[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_q <= '0;
      pd_q <= '0;
    end else begin
      fb_q <= fb_rd_data[23:0];
      pd_q <= pd_rd_data[23:0];
    end
  end

  // SAMPLE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_low_i      <= '0;
      y_low_q      <= '0;
      y_i          <= '0;
      y_q          <= '0;
      z_i          <= '0;
      z_q          <= '0;
      square       <= '0;
      centre_power <= '0;
      for (int e = 0; e < 9; e++) begin
        window[e] <= '0;
      end
    end else begin
      if (state == SCAN && scan_phase == 2'd2) begin
        y_i <= fb_q[23:12];
        y_q <= fb_q[11:0];
        z_i <= pd_q[23:12];
        z_q <= pd_q[11:0];
      end
      if (state == SCAN && scan_phase == 2'd0) begin
        for (int e = 0; e < 8; e++) begin
          window[e] <= window[e + 1];
        end
        window[8]    <= power_y[23:1];
        centre_power <= power_z[23:1];
      end
      if (state == FETCH && step == 7'd2) begin
        y_low_i <= fb_q[23:12];
        y_low_q <= fb_q[11:0];
        z_i     <= pd_q[23:12];
        z_q     <= pd_q[11:0];
      end
      if (state == FETCH && step == 7'd3) begin
        if (fraction == 4'sd0) begin
          y_i <= y_low_i;
          y_q <= y_low_q;
        end else begin
          y_i <= interp_i;
          y_q <= interp_q;
        end
      end
      if (state == FETCH && step == 7'd4) begin
        square <= power_y[23:1];
      end
    end
  end

  // ISSUE: OPERANDS AND TAGS FOR BOTH MULTIPLIERS
  logic [3:0] pow_source;

  always_comb begin
    if (step < 7'd10) begin
      pow_source = 4'd0;
    end else if (step < 7'd15) begin
      pow_source = 4'd1;
    end else if (step < 7'd20) begin
      pow_source = 4'd2;
    end else begin
      pow_source = 4'd3;
    end
  end

  logic [3:0] scan_slot;
  logic       scan_centre;

  assign scan_slot   = (scan_phase == 2'd1) ? 4'd0 : ((scan_phase == 2'd2) ? 4'd1 : 4'd2);
  assign scan_centre = (scan_phase == 2'd0) ? (scan_index >= 9'd10 && scan_index <= 9'd257)
                                            : (scan_index >= 9'd9 && scan_index <= 9'd256);

  // delayed entry for the P reads of the product pass
  logic       product_read_d1;
  logic       product_read_d2;
  logic [3:0] product_row_d1;
  logic [3:0] product_row_d2;
  logic [3:0] product_column_d1;
  logic [3:0] product_column_d2;

  // delayed entry for the P reads of the update pass
  logic       update_read_d1;
  logic       update_read_d2;
  logic [5:0] update_entry_d1;
  logic [5:0] update_entry_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_read_d1   <= 1'b0;
      product_read_d2   <= 1'b0;
      product_row_d1    <= '0;
      product_row_d2    <= '0;
      product_column_d1 <= '0;
      product_column_d2 <= '0;
      update_read_d1    <= 1'b0;
      update_read_d2    <= 1'b0;
      update_entry_d1   <= '0;
      update_entry_d2   <= '0;
    end else begin
      product_read_d1   <= (state == PRODUCT) && (step < 7'd55);
      product_read_d2   <= product_read_d1;
      product_row_d1    <= row;
      product_row_d2    <= product_row_d1;
      product_column_d1 <= column;
      product_column_d2 <= product_column_d1;
      update_read_d1    <= (state == UPDATE) && (step < 7'd55);
      update_read_d2    <= update_read_d1;
      update_entry_d1   <= entry;
      update_entry_d2   <= update_entry_d1;
    end
  end

  always_comb begin
    m1_issue = '0;
    m2_issue = '0;
    case (state)
      SCAN: begin
        m1_issue.valid = scan_centre;
        m1_issue.kind  = OP_ACC;
        m1_issue.index = 4'(scan_slot * 2);
        m2_issue.valid = scan_centre;
        m2_issue.kind  = OP_ACC;
        m2_issue.index = (scan_slot == 4'd2) ? 4'd5 : 4'(scan_slot * 2 + 1);
      end
      FETCH: begin
        m1_issue.valid = (step == 7'd5) || (step == 7'd10) || (step == 7'd15) || (step == 7'd20);
        m1_issue.kind  = OP_POW;
        m1_issue.index = pow_source + 4'd1;
      end
      PRODUCT: begin
        m1_issue.valid = product_read_d2;
        m1_issue.kind  = OP_ACC;
        m1_issue.index = product_row_d2;
        m2_issue.valid = product_read_d2 && (product_row_d2 != product_column_d2);
        m2_issue.kind  = OP_ACC;
        m2_issue.index = product_column_d2;
      end
      ERROR_TERM: begin
        m1_issue.valid = (step < 7'd10);
        m1_issue.kind  = OP_DSUM;
        m1_issue.index = step[3:0];
        m2_issue.valid = (step < 7'd10);
        m2_issue.kind  = OP_ESUM;
        m2_issue.index = step[3:0];
      end
      GAIN: begin
        m1_issue.valid = (step < 7'd10);
        m1_issue.kind  = OP_GAIN;
        m1_issue.index = step[3:0];
      end
      UPDATE: begin
        m1_issue.valid    = (step < 7'd55);
        m1_issue.kind     = OP_PUPD;
        m1_issue.index    = row;
        m1_issue.address  = entry;
        m1_issue.diagonal = (row == column);
        m2_issue.valid    = (step < 7'd10);
        m2_issue.kind     = OP_WUPD;
        m2_issue.index    = step[3:0];
      end
      default: begin
      end
    endcase
  end

  // operand selection

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_a_re   <= '0;
      m1_a_im   <= '0;
      m1_b_re   <= '0;
      m1_b_im   <= '0;
      m2_a_re   <= '0;
      m2_a_im   <= '0;
      m2_b_re   <= '0;
      m2_b_im   <= '0;
      m1_conj_a <= 1'b0;
      m1_conj_b <= 1'b0;
      m2_conj_a <= 1'b0;
      m2_conj_b <= 1'b0;
      m1_round  <= 1'b0;
      m2_round  <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        m1_tag[s] <= '0;
        m2_tag[s] <= '0;
      end
    end else begin
      m1_tag[0] <= m1_issue;
      m2_tag[0] <= m2_issue;
      m1_round  <= (m1_issue.kind == OP_POW);
      m2_round  <= (m2_issue.kind == OP_WUPD);
      for (int s = 1; s < 4; s++) begin
        m1_tag[s] <= m1_tag[s - 1];
        m2_tag[s] <= m2_tag[s - 1];
      end
      m1_conj_a <= 1'b0;
      m1_conj_b <= 1'b0;
      m2_conj_a <= 1'b0;
      m2_conj_b <= 1'b0;
      case (state)
        SCAN: begin
          m1_a_re <= 32'(centre_power);
          m1_a_im <= '0;
          m1_b_re <= 24'(window[scan_slot * 4]);
          m1_b_im <= (scan_slot == 4'd2) ? 24'd0 : 24'(window[scan_slot * 4 + 1]);
          m2_a_re <= (scan_slot == 4'd2) ? 32'sd4096 : 32'(centre_power);
          m2_a_im <= '0;
          m2_b_re <= (scan_slot == 4'd2) ? 24'(window[4]) : 24'(window[scan_slot * 4 + 2]);
          m2_b_im <= (scan_slot == 4'd2) ? 24'(centre_power) : 24'(window[scan_slot * 4 + 3]);
        end
        FETCH: begin
          m1_a_re <= 32'(square);
          m1_a_im <= '0;
          m1_b_re <= phi_re[pow_source * 2];
          m1_b_im <= phi_im[pow_source * 2];
        end
        PRODUCT: begin
          m1_a_re   <= p_re_q;
          m1_a_im   <= p_im_q;
          m1_b_re   <= phi_re[product_column_d2];
          m1_b_im   <= phi_im[product_column_d2];
          m2_a_re   <= p_re_q;
          m2_a_im   <= p_im_q;
          m2_b_re   <= phi_re[product_row_d2];
          m2_b_im   <= phi_im[product_row_d2];
          m2_conj_a <= 1'b1;
        end
        ERROR_TERM: begin
          m1_a_re   <= pi_re;
          m1_a_im   <= pi_im;
          m1_b_re   <= phi_re[step[3:0]];
          m1_b_im   <= phi_im[step[3:0]];
          m1_conj_b <= 1'b1;
          m2_a_re   <= w_re[step[3:0]];
          m2_a_im   <= w_im[step[3:0]];
          m2_b_re   <= phi_re[step[3:0]];
          m2_b_im   <= phi_im[step[3:0]];
        end
        GAIN: begin
          m1_a_re <= pi_re;
          m1_a_im <= pi_im;
          m1_b_re <= 24'(recip_value);
          m1_b_im <= '0;
        end
        UPDATE: begin
          m1_a_re   <= pi_re;
          m1_a_im   <= pi_im;
          m1_b_re   <= g_re[row];
          m1_b_im   <= g_im[row];
          m1_conj_a <= 1'b1;
          m2_a_re   <= error_re;
          m2_a_im   <= error_im;
          m2_b_re   <= g_re[step[3:0]];
          m2_b_im   <= g_im[step[3:0]];
          m2_conj_b <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // MULTIPLIERS
  logic datapath_clk;

  clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Each multiplier adds the rounding constant of the one operation that rounds its product.
  fit_cmul #(
    .ROUND_BIT (19)
  ) u_cmul_first (
    .clk    (datapath_clk),
    .rst_n  (rst_n),
    .conj_a (m1_conj_a),
    .conj_b (m1_conj_b),
    .round  (m1_round),
    .a_re   (m1_a_re),
    .a_im   (m1_a_im),
    .b_re   (m1_b_re),
    .b_im   (m1_b_im),
    .p_re   (m1_p_re),
    .p_im   (m1_p_im)
  );

  fit_cmul #(
    .ROUND_BIT (17)
  ) u_cmul_second (
    .clk    (datapath_clk),
    .rst_n  (rst_n),
    .conj_a (m2_conj_a),
    .conj_b (m2_conj_b),
    .round  (m2_round),
    .a_re   (m2_a_re),
    .a_im   (m2_a_im),
    .b_re   (m2_b_re),
    .b_im   (m2_b_im),
    .p_re   (m2_p_re),
    .p_im   (m2_p_im)
  );

  tag_t m1_result;
  tag_t m2_result;

  assign m1_result = m1_tag[3];
  assign m2_result = m2_tag[3];

  // products aligned to the accumulators (Q18.38 to Q22.26)
  logic signed [47:0] m1_scaled_re;
  logic signed [47:0] m1_scaled_im;
  logic signed [47:0] m2_scaled_re;
  logic signed [47:0] m2_scaled_im;

  assign m1_scaled_re = 48'(m1_p_re >>> 12);
  assign m1_scaled_im = 48'(m1_p_im >>> 12);
  assign m2_scaled_re = 48'(m2_p_re >>> 12);
  assign m2_scaled_im = 48'(m2_p_im >>> 12);

  // ACCUMULATORS
  // Each multiplier has one 48-bit adder that reads the accumulator it hits and writes the
  // sum back in the same cycle. The two multipliers never hit one accumulator in the same
  // cycle because the product pass gives them the row and the column of an off-diagonal entry.
  logic               acc_clear;
  logic signed [47:0] acc_first_re;
  logic signed [47:0] acc_first_im;
  logic signed [47:0] acc_second_re;
  logic signed [47:0] acc_second_im;

  // The accumulator selects are decoded one cycle early into one-hot registers, because
  // they fan out to every accumulator bit and a decoded index there needs a deep buffer tree.
  logic [9:0] hit_first_q;
  logic [9:0] hit_second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_first_q  <= '0;
      hit_second_q <= '0;
    end else begin
      for (int e = 0; e < 10; e++) begin
        hit_first_q[e]  <= m1_tag[2].valid && (m1_tag[2].kind == OP_ACC) && (m1_tag[2].index == 4'(e));
        hit_second_q[e] <= m2_tag[2].valid && (m2_tag[2].kind == OP_ACC) && (m2_tag[2].index == 4'(e));
      end
    end
  end

  logic signed [47:0] acc_read_first_re;
  logic signed [47:0] acc_read_first_im;
  logic signed [47:0] acc_read_second_re;
  logic signed [47:0] acc_read_second_im;

  always_comb begin
    acc_read_first_re  = '0;
    acc_read_first_im  = '0;
    acc_read_second_re = '0;
    acc_read_second_im = '0;
    for (int e = 0; e < 10; e++) begin
      acc_read_first_re  = acc_read_first_re | (acc_re[e] & {48{hit_first_q[e]}});
      acc_read_first_im  = acc_read_first_im | (acc_im[e] & {48{hit_first_q[e]}});
      acc_read_second_re = acc_read_second_re | (acc_re[e] & {48{hit_second_q[e]}});
      acc_read_second_im = acc_read_second_im | (acc_im[e] & {48{hit_second_q[e]}});
    end
  end

  assign acc_clear     = (state == CAPTURE_WAIT) || (state == FETCH && step == 7'd0 && !priming);
  assign acc_first_re  = acc_read_first_re + m1_scaled_re;
  assign acc_first_im  = acc_read_first_im + m1_scaled_im;
  assign acc_second_re = acc_read_second_re + m2_scaled_re;
  assign acc_second_im = acc_read_second_im + m2_scaled_im;

  for (genvar e = 0; e < 10; e++) begin : g_acc
    logic acc_clk;
    logic hit_first;
    logic hit_second;

    assign hit_first  = hit_first_q[e];
    assign hit_second = hit_second_q[e];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (acc_clear || hit_first || hit_second),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_re[e] <= '0;
        acc_im[e] <= '0;
      end else if (acc_clear) begin
        acc_re[e] <= '0;
        acc_im[e] <= '0;
      end else if (hit_first) begin
        acc_re[e] <= acc_first_re;
        acc_im[e] <= acc_first_im;
      end else begin
        acc_re[e] <= acc_second_re;
        acc_im[e] <= acc_second_im;
      end
    end
  end

  // DENOMINATOR AND ERROR SUMS
  // The error is subtracted in DENOMINATOR and saturated in the cycle after it, which is
  // long before the weight update reads it.
  logic signed [47:0] error_diff_re;
  logic signed [47:0] error_diff_im;
  logic               error_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsum          <= '0;
      esum_re       <= '0;
      esum_im       <= '0;
      error_diff_re <= '0;
      error_diff_im <= '0;
      error_ready   <= 1'b0;
      error_re      <= '0;
      error_im      <= '0;
    end else begin
      if (state == PRODUCT) begin
        dsum    <= '0;
        esum_re <= '0;
        esum_im <= '0;
      end
      if (m1_result.valid && m1_result.kind == OP_DSUM) begin
        dsum <= dsum + m1_scaled_re;
      end
      if (m2_result.valid && m2_result.kind == OP_ESUM) begin
        esum_re <= esum_re + m2_scaled_re;
        esum_im <= esum_im + m2_scaled_im;
      end
      error_ready <= (state == DENOMINATOR);
      if (state == DENOMINATOR) begin
        error_diff_re <= (48'(z_i) <<< 15) - esum_re;
        error_diff_im <= (48'(z_q) <<< 15) - esum_im;
      end
      if (error_ready) begin
        error_re <= saturate32(error_diff_re >>> 6);
        error_im <= saturate32(error_diff_im >>> 6);
      end
    end
  end

  // RECIPROCAL OF D
  fit_reciprocal u_reciprocal (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .start       (state == DENOMINATOR),
    .denominator (denominator_next),
    .done        (reciprocal_done),
    .msb         (recip_msb),
    .quotient    (recip_value)
  );

  // REGRESSOR POWERS
  logic signed [56:0] pow_round_re;
  logic signed [56:0] pow_round_im;

  assign pow_round_re = m1_p_re >>> 20;
  assign pow_round_im = m1_p_im >>> 20;

  logic signed [23:0] pow_next_re;
  logic signed [23:0] pow_next_im;
  logic               phi_load;
  logic               pow_hit;

  assign pow_next_re = saturate24(48'(pow_round_re));
  assign pow_next_im = saturate24(48'(pow_round_im));

  assign phi_load = (state == FETCH) && (step == 7'd4);
  assign pow_hit  = m1_result.valid && (m1_result.kind == OP_POW);

  for (genvar k = 0; k < 5; k++) begin : g_phi
    logic current_clk;
    logic previous_clk;
    logic current_write;

    assign current_write = (k == 0) ? phi_load : (pow_hit && (m1_result.index == 4'(k)));

    clock_gate u_gate_current (
      .clk         (clk),
      .enable      (current_write),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    clock_gate u_gate_previous (
      .clk         (clk),
      .enable      (phi_load),
      .test_enable (scan_en),
      .gated_clk   (previous_clk)
    );

    always_ff @(posedge current_clk or negedge rst_n) begin
      if (!rst_n) begin
        phi_re[2 * k] <= '0;
        phi_im[2 * k] <= '0;
      end else if (k == 0) begin
        phi_re[2 * k] <= 24'(y_i) <<< 7;
        phi_im[2 * k] <= 24'(y_q) <<< 7;
      end else begin
        phi_re[2 * k] <= pow_next_re;
        phi_im[2 * k] <= pow_next_im;
      end
    end

    always_ff @(posedge previous_clk or negedge rst_n) begin
      if (!rst_n) begin
        phi_re[2 * k + 1] <= '0;
        phi_im[2 * k + 1] <= '0;
      end else begin
        phi_re[2 * k + 1] <= phi_re[2 * k];
        phi_im[2 * k + 1] <= phi_im[2 * k];
      end
    end
  end

  // GAIN VECTOR
  // The product is shifted by msb - 3 first and rounded in the next cycle.
  logic signed [39:0] gain_shifted_re;
  logic signed [39:0] gain_shifted_im;
  logic               gain_valid;
  logic [3:0]         gain_index;
  logic [5:0]         gain_shift;

  assign gain_shift = recip_msb - 6'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_shifted_re <= '0;
      gain_shifted_im <= '0;
      gain_valid      <= 1'b0;
      gain_index      <= '0;
    end else begin
      gain_valid <= m1_result.valid && (m1_result.kind == OP_GAIN);
      gain_index <= m1_result.index;
      gain_shifted_re <= saturate40(m1_p_re >>> gain_shift);
      gain_shifted_im <= saturate40(m1_p_im >>> gain_shift);
    end
  end

  logic signed [23:0] gain_next_re;
  logic signed [23:0] gain_next_im;

  assign gain_next_re = saturate24(48'(gain_shifted_re) + 48'sd1 >>> 1);
  assign gain_next_im = saturate24(48'(gain_shifted_im) + 48'sd1 >>> 1);

  for (genvar e = 0; e < 10; e++) begin : g_gain
    logic gain_clk;
    logic gain_write;

    assign gain_write = gain_valid && (gain_index == 4'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (gain_write),
      .test_enable (scan_en),
      .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        g_re[e] <= '0;
        g_im[e] <= '0;
      end else begin
        g_re[e] <= gain_next_re;
        g_im[e] <= gain_next_im;
      end
    end
  end

  // WEIGHT UPDATE
  logic signed [38:0] delta_re;
  logic signed [38:0] delta_im;
  logic [9:0]         delta_hit;           // one-hot weight index, to keep the selects shallow

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_re    <= '0;
      delta_im    <= '0;
      delta_hit   <= '0;
    end else begin
      for (int e = 0; e < 10; e++) begin
        delta_hit[e] <= m2_result.valid && (m2_result.kind == OP_WUPD) && (m2_result.index == 4'(e));
      end
      delta_re    <= 39'(m2_p_re >>> 18);
      delta_im    <= 39'(m2_p_im >>> 18);
    end
  end

  logic signed [31:0] weight_next_re;
  logic signed [31:0] weight_next_im;
  logic               weight_clear;

  logic signed [31:0] weight_read_re;
  logic signed [31:0] weight_read_im;

  always_comb begin
    weight_read_re = '0;
    weight_read_im = '0;
    for (int e = 0; e < 10; e++) begin
      weight_read_re = weight_read_re | (w_re[e] & {32{delta_hit[e]}});
      weight_read_im = weight_read_im | (w_im[e] & {32{delta_hit[e]}});
    end
  end

  assign weight_next_re = saturate32(48'(weight_read_re) + 48'(delta_re));
  assign weight_next_im = saturate32(48'(weight_read_im) + 48'(delta_im));

  assign weight_clear = (state == PMAT_INIT);

  for (genvar e = 0; e < 10; e++) begin : g_weight
    logic weight_clk;
    logic weight_write;

    assign weight_write = delta_hit[e];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (weight_write || weight_clear),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        w_re[e] <= '0;
        w_im[e] <= '0;
      end else if (weight_clear) begin
        w_re[e] <= '0;
        w_im[e] <= '0;
      end else begin
        w_re[e] <= weight_next_re;
        w_im[e] <= weight_next_im;
      end
    end
  end

  // P UPDATE LOOP
  // read P (cycle 0), register it (1), subtract (2), shift (3), sum (4), round (5),
  // saturate (6), write (7)
  logic signed [47:0] update_diff_re;
  logic signed [47:0] update_diff_im;
  logic signed [47:0] update_term_re [3];
  logic signed [47:0] update_term_im [3];
  logic signed [47:0] update_scaled_re;
  logic signed [47:0] update_scaled_im;
  logic signed [47:0] update_rounded_re;
  logic signed [47:0] update_rounded_im;
  logic [3:0]         update_valid;
  logic [5:0]         update_address [4];
  logic [3:0]         update_diagonal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_diff_re    <= '0;
      update_diff_im    <= '0;
      update_scaled_re  <= '0;
      update_scaled_im  <= '0;
      update_rounded_re <= '0;
      update_rounded_im <= '0;
      update_valid      <= '0;
      update_diagonal   <= '0;
      for (int n = 0; n < 4; n++) begin
        update_address[n] <= '0;
      end
      for (int n = 0; n < 3; n++) begin
        update_term_re[n] <= '0;
        update_term_im[n] <= '0;
      end
    end else begin
      update_valid[0]    <= m1_result.valid && (m1_result.kind == OP_PUPD);
      update_address[0]  <= m1_result.address;
      update_diagonal[0] <= m1_result.diagonal;
      for (int n = 1; n < 4; n++) begin
        update_valid[n]    <= update_valid[n - 1];
        update_address[n]  <= update_address[n - 1];
        update_diagonal[n] <= update_diagonal[n - 1];
      end
      update_diff_re    <= (48'(p_re_q) <<< 6) - m1_scaled_re;
      update_diff_im    <= (48'(p_im_q) <<< 6) - m1_scaled_im;
      update_term_re[0] <= update_diff_re;
      update_term_re[1] <= update_diff_re >>> shift;
      update_term_re[2] <= update_diff_re >>> (5'(shift) << 1);
      update_term_im[0] <= update_diff_im;
      update_term_im[1] <= update_diff_im >>> shift;
      update_term_im[2] <= update_diff_im >>> (5'(shift) << 1);
      update_scaled_re  <= update_term_re[0] + update_term_re[1] + update_term_re[2];
      update_scaled_im  <= update_term_im[0] + update_term_im[1] + update_term_im[2];
      update_rounded_re <= (update_scaled_re + 48'sd32) >>> 6;
      update_rounded_im <= (update_scaled_im + 48'sd32) >>> 6;
    end
  end

  // P WRITE PORT
  logic [5:0] init_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pmat_wr_en   <= 1'b0;
      pmat_wr_addr <= '0;
      pmat_wr_re   <= '0;
      pmat_wr_im   <= '0;
    end else begin
      pmat_wr_en <= 1'b0;
      if (state == PMAT_INIT) begin
        pmat_wr_en   <= 1'b1;
        pmat_wr_addr <= 8'(entry);
        pmat_wr_re   <= (row == column) ? PMAT_DIAGONAL : 32'd0;
        pmat_wr_im   <= '0;
      end else if (update_valid[3]) begin
        pmat_wr_en   <= 1'b1;
        pmat_wr_addr <= 8'(update_address[3]);
        pmat_wr_re   <= saturate32(update_rounded_re);
        pmat_wr_im   <= update_diagonal[3] ? 32'd0 : saturate32(update_rounded_im);
      end
    end
  end

  // P READ PORT
  always_comb begin
    pmat_rd_en   = 1'b0;
    pmat_rd_addr = '0;
    if (state == PRODUCT && step < 7'd55) begin
      pmat_rd_en   = 1'b1;
      pmat_rd_addr = 8'(entry);
    end else if (update_read_d2) begin
      pmat_rd_en   = 1'b1;
      pmat_rd_addr = 8'(update_entry_d2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re_q <= '0;
      p_im_q <= '0;
    end else begin
      p_re_q <= pmat_re_rdata;
      p_im_q <= pmat_im_rdata;
    end
  end

  // P MATRIX MACROS: port A reads, port B writes
  sram_2p_256x32 u_pmat_re (
    .a_clk   (clk),
    .a_en    (pmat_rd_en),
    .a_we    (1'b0),
    .a_addr  (pmat_rd_addr),
    .a_wdata (32'd0),
    .a_rdata (pmat_re_rdata),
    .b_clk   (clk),
    .b_en    (pmat_wr_en),
    .b_we    (1'b1),
    .b_addr  (pmat_wr_addr),
    .b_wdata (pmat_wr_re),
    .b_rdata ()
  );

  sram_2p_256x32 u_pmat_im (
    .a_clk   (clk),
    .a_en    (pmat_rd_en),
    .a_we    (1'b0),
    .a_addr  (pmat_rd_addr),
    .a_wdata (32'd0),
    .a_rdata (pmat_im_rdata),
    .b_clk   (clk),
    .b_en    (pmat_wr_en),
    .b_we    (1'b1),
    .b_addr  (pmat_wr_addr),
    .b_wdata (pmat_wr_im),
    .b_rdata ()
  );

  // WEIGHT READ PORTS
  logic [3:0] readback_entry;

  assign readback_entry = weight_index[4:1];

  always_comb begin
    weight_data = '0;
    if (readback_entry < 4'd10) begin
      weight_data = weight_index[0] ? w_im[readback_entry] : w_re[readback_entry];
    end
    eval_weight_re = '0;
    eval_weight_im = '0;
    if (eval_weight_index < 4'd10) begin
      eval_weight_re = w_re[eval_weight_index];
      eval_weight_im = w_im[eval_weight_index];
    end
  end

  // ASSERTIONS
  // Every P read of the update pass is written back LOOP_CYCLES later, to the same address.
  logic [7:0] loop_address [8];
  logic [7:0] loop_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_pending <= '0;
      for (int s = 0; s < 8; s++) begin
        loop_address[s] <= '0;
      end
    end else begin
      loop_pending[0] <= update_read_d2;
      loop_address[0] <= pmat_rd_addr;
      for (int s = 1; s < 8; s++) begin
        loop_pending[s] <= loop_pending[s - 1] && !(pmat_wr_en && pmat_wr_addr == loop_address[s - 1]);
        loop_address[s] <= loop_address[s - 1];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(loop_pending[7] && !(pmat_wr_en && pmat_wr_addr == loop_address[7])))
    else $error("P entry not written back within 8 cycles of its read");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !loop_pending[LOOP_CYCLES - 1] || (pmat_wr_en && pmat_wr_addr == loop_address[LOOP_CYCLES - 1]))
    else $error("P write-back out of step with its read");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(pmat_rd_en && pmat_wr_en && pmat_rd_addr == pmat_wr_addr))
    else $error("P read and write of one address in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !fb_rd_en || (fb_address >= 10'sd0 && fb_address <= 10'sd255))
    else $error("feedback read outside the capture");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !pd_rd_en || (pd_address >= 10'sd0 && pd_address <= 10'sd255))
    else $error("predistorter capture read outside the capture");

endmodule
