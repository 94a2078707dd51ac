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
  output logic [2:0]  error_code,
  output logic [3:0]  best_lag,            // signed, -4 to +4
  output logic [9:0]  frac_delay,          // signed, 1/256 sample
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
  input  logic        eval_ready,          // INDEX_SHIFT read
  input  logic [4:0]  eval_index_shift,
  input  logic        eval_empty,          // no table word waiting
  output logic        eval_valid,
  output logic [31:0] eval_word0,          // table 0 and table 1 at the next index
  output logic [31:0] eval_word1
);

  // OPERATION KINDS CARRIED WITH EACH PRODUCT
  localparam logic [3:0] OP_POW    = 4'd1;   // regressor power
  localparam logic [3:0] OP_ACC    = 4'd2;   // accumulate into acc[index]
  localparam logic [3:0] OP_DSUM   = 4'd3;   // gain denominator
  localparam logic [3:0] OP_ESUM   = 4'd4;   // model output for the error
  localparam logic [3:0] OP_GAIN   = 4'd5;   // gain vector
  localparam logic [3:0] OP_PUPD   = 4'd6;   // P update
  localparam logic [3:0] OP_WUPD   = 4'd7;   // weight update
  localparam logic [3:0] OP_HORNER = 4'd8;   // table Horner step into acc[index]
  localparam logic [3:0] OP_FARROW = 4'd9;   // interpolator tap Horner step into acc[index]
  localparam logic [3:0] OP_INTERP = 4'd10;  // interpolated z, into index 11
  localparam logic [3:0] OP_OBJECT = 4'd11;  // objective of the delay search

  localparam int SAMPLES = 248;
  localparam int LOOP_CYCLES = 5;          // P read to P write-back
  localparam int LATENCY = 4;              // operand registers to product registers

  // SEQUENCER STEP COUNTS
  // Each pass waits for its last product. A regressor power multiplies the one before it,
  // so the powers are issued LATENCY + 2 steps apart.
  localparam int POW_FIRST    = 7;
  localparam int POW_SPACING  = LATENCY + 2;
  localparam int DRAIN_LAST   = LATENCY + 3;
  localparam int FETCH_LAST   = POW_FIRST + 3 * POW_SPACING + LATENCY + 1;
  localparam int PRODUCT_LAST = LATENCY + 52;
  localparam int ERROR_LAST   = LATENCY + 10;
  localparam int GAIN_LAST    = LATENCY + 12;
  localparam int RECIPROCAL_LAST = 24;     // fit_reciprocal answers 25 cycles after its start
  localparam int UPDATE_LAST  = 62;
  localparam int CHECK_LAST   = 1;      // the flags of the last P and weight writes land in step 0
  localparam int TABLE_SLOTS  = LATENCY + 2;   // indexes in flight, one Horner loop
  localparam int TABLE_LAST   = 257;       // last index of the last group, 43 groups of six
  localparam int PASS_LAST    = 282;       // window sums, one pass with its edge terms
  localparam int STORE_LAST   = 11;
  localparam int POINT_LAST   = 1;
  localparam int TAPS_LAST    = 21;
  localparam int CROSS_LAST   = 19;
  localparam int ENERGY_LAST  = 17;
  localparam int OBJECT_LAST  = 42;
  localparam int VERTEX_LAST  = 18;
  localparam int OBJECT_GAIN  = 12;        // the objective's denominator is at least 2^(25 + gain)
  localparam int INTERP_READY = 15;        // FETCH step with the interpolated z in esum
  localparam logic [7:0] CROSS_BASE = 8'd64;   // C(k) in the P macros, below them S(a, b)
  localparam logic [31:0] PMAT_DIAGONAL = 32'h0400_0000;   // delta = 64 in Q12.20

  typedef enum logic [5:0] {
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
    SEARCH_START,
    SUMS,
    STORE_CROSS,
    POINT,
    TAPS,
    CROSS_PRODUCT,
    SEARCH_PRODUCT,
    ENERGY_TERM,
    OBJECTIVE,
    VERTEX,
    PMAT_INIT,
    FETCH,
    PRODUCT,
    ERROR_TERM,
    DENOMINATOR,
    RECIPROCAL,
    GAIN,
    UPDATE,
    CHECK,
    EVALUATE_SHIFT,
    EVALUATE,
    EVALUATE_DRAIN,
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
  logic [1:0]  scan_phase;                 // pass, one for each multiplier slot
  logic [6:0]  step;
  logic [5:0]  entry;                      // P entry address
  logic [3:0]  row;
  logic [3:0]  column;
  logic        priming;
  logic [7:0]  fitted;
  logic [8:0]  table_index;                // index of the issuing slot
  logic [2:0]  table_slot;
  logic [1:0]  table_order;                // Horner step k, 3 down to 0
  logic        table_hold;                 // step with u = 1 and no weight, before the last
  logic [3:0]  sum_pass;                   // 0 to 4 cross sums, 5 to 9 auto sums
  logic [1:0]  search_round;               // parabola steps of 64, 16 and 4
  logic [1:0]  search_point;               // delay - step, delay, delay + step
  logic        search_final;               // taps of the found delay
  logic        search_second;              // S tau0 after S tau1
  logic signed [11:0] search_delay;        // 1/256 sample
  logic signed [3:0]  point_whole;         // whole lag of the point
  logic [7:0]         point_fraction;      // z at n + fraction / 256
  logic               point_beta;          // whole lag minus the coarse lag
  logic signed [3:0]  whole;               // feedback read of the fit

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
  logic        pmat_b_read;                // port B reads in the product pass
  logic [7:0]  pmat_b_addr;
  logic [31:0] pmat_re_b_rdata;
  logic [31:0] pmat_im_b_rdata;
  logic signed [31:0] p_re_q;
  logic signed [31:0] p_im_q;
  logic signed [31:0] p2_re_q;             // port B read data
  logic signed [31:0] p2_im_q;

  // DATAPATH STATE
  logic signed [23:0] phi_re   [10];
  logic signed [23:0] phi_im   [10];
  logic signed [47:0] acc_re   [10];
  logic signed [47:0] acc_im   [10];
  logic signed [31:0] w_re     [10];
  logic signed [31:0] w_im     [10];
  logic signed [23:0] g_re     [10];
  logic signed [23:0] g_im     [10];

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
  logic signed [47:0] corr_plus;
  logic signed [47:0] corr_previous;       // read of the last PICK cycle
  logic               plus_pending;        // best moved in the last PICK cycle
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
    logic [3:0] kind;
    logic [3:0] index;
    logic [5:0] address;
    logic       diagonal;
  } tag_t;

  tag_t m1_tag [LATENCY + 1];
  tag_t m2_tag [LATENCY + 1];
  tag_t m1_issue;
  tag_t m2_issue;
  tag_t m1_result;
  tag_t m2_result;

  // decodes used ahead of their sections
  logic       product_read_d1;
  logic [3:0] product_column_d1;
  logic       fetch_next;
  logic       search_product_next;
  logic       energy_term_next;

  function automatic logic signed [31:0] saturate32(input logic signed [47:0] value);
    if (value > 48'sh0000_7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (value < -48'sh0000_8000_0000) begin
      return -32'sh8000_0000;
    end else begin
      return value[31:0];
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

  function automatic logic outside32(input logic signed [47:0] value);
    return value != 48'($signed(value[31:0]));
  endfunction

  function automatic logic outside24(input logic signed [47:0] value);
    return value != 48'($signed(value[23:0]));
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

  // FEEDBACK POSITION OF A SAMPLE
  logic signed [9:0] feedback_base;
  logic signed [11:0] fb_i;
  logic signed [11:0] fb_q_part;

  assign feedback_base = $signed({1'b0, sample}) + 10'(whole);
  assign fb_i          = fb_q[23:12];
  assign fb_q_part     = fb_q[11:0];

  // SQUARED MAGNITUDES
  // The squares are registered ahead of their sum. In SCAN they are taken from the capture
  // read registers, in FETCH from y_i and y_q a cycle late.
  // Each square is formed from Booth rows and a carry-save tree and registered as a sum and a
  // carry word. The four words of a magnitude are compressed and added in the next cycle. A
  // complete square in one cycle missed setup by 2.65 ns at the slow corner.
  logic               square_sample;       // squares from y_i and y_q, set below
  logic signed [11:0] square_in_i;
  logic signed [11:0] square_in_q;
  logic signed [11:0] pd_i;
  logic signed [11:0] pd_q_part;
  logic signed [11:0] square_operand [4];  // y I, y Q, z I, z Q
  logic [23:0]        square_sum [4];
  logic [23:0]        square_carry [4];
  logic [23:0]        power [2];           // y, z
  logic [23:0]        power_y;
  logic [23:0]        power_z;

  assign square_in_i = square_sample ? y_i : fb_i;
  assign square_in_q = square_sample ? y_q : fb_q_part;
  assign pd_i        = pd_q[23:12];
  assign pd_q_part   = pd_q[11:0];

  assign square_operand[0] = square_in_i;
  assign square_operand[1] = square_in_q;
  assign square_operand[2] = pd_i;
  assign square_operand[3] = pd_q_part;

  for (genvar s = 0; s < 4; s++) begin : g_square
    logic [56:0] term [7];
    logic [56:0] tree_sum;
    logic [56:0] tree_carry;

    fit_booth #(
      .M_WIDTH (12),
      .Y_WIDTH (12)
    ) u_booth (
      .multiplicand (square_operand[s]),
      .multiplier   (square_operand[s]),
      .neg          ({square_operand[s][11], square_operand[s][9], square_operand[s][7],
                      square_operand[s][5], square_operand[s][3], square_operand[s][1]}),
      .term         (term)
    );

    fit_carry_save #(
      .TERMS (7)
    ) u_tree (
      .term  (term),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        square_sum[s]   <= '0;
        square_carry[s] <= '0;
      end else begin
        square_sum[s]   <= tree_sum[23:0];
        square_carry[s] <= tree_carry[23:0];
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_power
    logic [56:0] term [4];
    logic [56:0] tree_sum;
    logic [56:0] tree_carry;

    assign term[0] = 57'(square_sum[2 * m]);
    assign term[1] = 57'(square_carry[2 * m]);
    assign term[2] = 57'(square_sum[2 * m + 1]);
    assign term[3] = 57'(square_carry[2 * m + 1]);

    fit_carry_save #(
      .TERMS (4)
    ) u_tree (
      .term  (term),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    fit_adder #(
      .WIDTH (24),
      .GROUP (4)
    ) u_add (
      .a        (tree_sum[23:0]),
      .b        (tree_carry[23:0]),
      .carry_in (1'b0),
      .sum      (power[m])
    );
  end

  assign power_y = power[0];
  assign power_z = power[1];

  // LAMBDA IN Q22.26
  // Registered, so that the shifter and its subtraction stay out of the denominator's adder.
  // The shift only changes at the start of a fit, long before the first denominator.
  logic signed [47:0] lambda_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda_value <= '0;
    end else begin
      lambda_value <= 48'sh0000_0400_0000 - (48'sh0000_0400_0000 >>> shift);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   state != DENOMINATOR || lambda_value == 48'sh0000_0400_0000 - (48'sh0000_0400_0000 >>> shift))
    else $error("registered lambda differs from the shift");

  // CORRELATION READ
  // Lag position p = lag + 4 sits in accumulator p / 2, real part for even p. PICK reads the
  // positions in order through one multiplexer with a one-hot select registered from the
  // sequencer's next state (below), and keeps the neighbours of the best position on the way.
  // The read is registered before the compare, because the select, the multiplexer and the
  // 48-bit compare missed setup by 0.918 ns at the slow corner in one cycle.
  logic [8:0]         pick_hot;
  logic signed [47:0] corr_pick;
  logic signed [47:0] corr_read;

  always_comb begin
    corr_pick = '0;
    for (int p = 0; p < 9; p++) begin
      corr_pick = corr_pick | ((p % 2 == 1 ? acc_im[p / 2] : acc_re[p / 2]) & {48{pick_hot[p]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_read <= '0;
    end else begin
      corr_read <= corr_pick;
    end
  end

  // ENERGY CHECK
  // The energy sums are final well before ENERGY and the threshold is held through the fit,
  // so the compare is registered in every cycle. Taken straight into the next state it missed
  // setup by 0.391 ns at the slow corner.
  logic energy_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_low <= 1'b0;
    end else begin
      energy_low <= ((acc_re[5] >>> 7) < $signed({16'd0, threshold}))
                 || ((acc_im[5] >>> 7) < $signed({16'd0, threshold}));
    end
  end

  // POINT OF THE SEARCH
  // The three points of a round lie a step apart round the delay, within one sample of the
  // coarse lag. The whole lag rounds the delay up, so the fraction of z is 0 to 255.
  // The limited point is registered in every cycle and read in the last cycle of POINT,
  // because the step, the add, the limits and the fraction in one cycle missed setup by
  // 0.80 ns at the slow corner. After SUMS and OBJECTIVE the register already holds the point,
  // since point_index runs a cycle ahead of search_point there, and POINT takes one cycle.
  // After SEARCH_START and VERTEX the delay has just changed, and POINT takes two.
  logic signed [11:0] search_step;
  logic signed [11:0] delay_low;
  logic signed [11:0] delay_high;
  logic [1:0]         point_index;         // search_point of the next POINT
  logic signed [11:0] point_raw;
  logic signed [11:0] point_delay;
  logic signed [11:0] point_delay_up;
  logic signed [3:0]  point_delay_whole;
  logic [7:0]         point_delay_fraction;

  assign search_step = 12'sd64 >>> {search_round, 1'b0};

  always_comb begin
    point_raw = search_delay;
    if (!search_final && point_index == 2'd0) begin
      point_raw = search_delay - search_step;
    end else if (!search_final && point_index == 2'd2) begin
      point_raw = search_delay + search_step;
    end
  end

  // The limits follow the coarse lag, which is final well before the search.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_low   <= '0;
      delay_high  <= '0;
      point_index <= '0;
      point_delay <= '0;
    end else begin
      point_index <= (state == OBJECTIVE) ? search_point + 2'd1 : search_point;
      delay_low  <= 12'(best) * 12'sd256 - 12'sd255;
      delay_high <= 12'(best) * 12'sd256 + 12'sd256;
      if (point_raw < delay_low) begin
        point_delay <= delay_low;
      end else if (point_raw > delay_high) begin
        point_delay <= delay_high;
      end else begin
        point_delay <= point_raw;
      end
    end
  end

  assign point_delay_up       = point_delay + 12'sd255;
  assign point_delay_whole    = point_delay_up[11:8];
  assign point_delay_fraction = 8'(-point_delay);

  // VERTEX OF THE PARABOLA
  // One adder takes the differences, the dividend and then seven restoring steps of two
  // cycles each for the offset, floor((step |J+ - J-| + bend) / (2 bend)) limited to the step.
  // The offset is registered with the last quotient bit in step 17, and it is added to the
  // delay and limited in step 18.
  //   step 0        num = J+ - J-
  //   steps 1, 2    bend = 2 Jc - J- - J+
  //   step 3        rem = |num| step + bend
  //   steps 4 to 17 trial rem - (bend << (bit + 1)), then keep it if it is not negative
  // The operand selects are registered one-hot from the sequencer, and the divisor is shifted
  // down in its own register, because the step decode and the shifter in front of the adder
  // missed setup by 0.95 ns at the slow corner.
  logic signed [31:0] objective_minus;
  logic signed [31:0] objective_centre;
  logic signed [31:0] objective_plus;
  logic signed [43:0] vertex_num;
  logic signed [43:0] vertex_bend;
  logic signed [43:0] vertex_rem;
  logic signed [43:0] vertex_trial;
  logic signed [43:0] vertex_divisor;
  logic [6:0]         vertex_quotient;
  logic [6:0]         vertex_quotient_next;
  logic [4:0]         vertex_hot;          // steps 0 to 3, then the trials
  logic signed [43:0] vertex_scaled;
  logic [43:0]        vertex_a;
  logic [43:0]        vertex_b;
  logic               vertex_carry;
  logic [43:0]        vertex_sum;
  logic               vertex_negative;
  logic               vertex_bent;
  logic signed [11:0] vertex_offset;
  logic signed [11:0] vertex_raw;
  logic signed [11:0] vertex_delay;

  assign vertex_negative = vertex_num[43];
  assign vertex_bent     = !vertex_bend[43] && (vertex_bend != 44'sd0);
  assign vertex_scaled   = vertex_num <<< (3'd6 - {search_round, 1'b0});

  assign vertex_quotient_next = {vertex_quotient[5:0], !vertex_trial[43]};

  // -x is ~x + 1, so the magnitude of num is taken on the way into the dividend.
  always_comb begin
    vertex_a = (44'(objective_plus) & {44{vertex_hot[0]}})
             | ((44'(objective_centre) <<< 1) & {44{vertex_hot[1]}})
             | (vertex_bend & {44{vertex_hot[2]}})
             | ((vertex_scaled ^ {44{vertex_negative}}) & {44{vertex_hot[3]}})
             | (vertex_rem & {44{vertex_hot[4]}});
    vertex_b = (~44'(objective_minus) & {44{vertex_hot[0] || vertex_hot[1]}})
             | (~44'(objective_plus) & {44{vertex_hot[2]}})
             | (vertex_bend & {44{vertex_hot[3]}})
             | (~vertex_divisor & {44{vertex_hot[4]}});
    vertex_carry = vertex_hot[0] || vertex_hot[1] || vertex_hot[2] || (vertex_hot[3] && vertex_negative)
                || vertex_hot[4];
  end

  fit_adder #(
    .WIDTH (44),
    .GROUP (4)
  ) u_vertex (
    .a        (vertex_a),
    .b        (vertex_b),
    .carry_in (vertex_carry),
    .sum      (vertex_sum)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertex_num      <= '0;
      vertex_bend     <= '0;
      vertex_rem      <= '0;
      vertex_trial    <= '0;
      vertex_divisor  <= '0;
      vertex_quotient <= '0;
      vertex_offset   <= '0;
    end else if (state == VERTEX) begin
      case (step)
        7'd0: begin
          vertex_num <= vertex_sum;
        end
        7'd1, 7'd2: begin
          vertex_bend <= vertex_sum;
        end
        7'd3: begin
          vertex_rem     <= vertex_sum;
          vertex_divisor <= vertex_bend <<< 7;
        end
        default: begin
          if (!step[0] && step <= 7'd16) begin
            vertex_trial <= vertex_sum;
          end else if (step[0] && step <= 7'd17) begin
            vertex_divisor  <= vertex_divisor >>> 1;
            vertex_quotient <= vertex_quotient_next;
            if (!vertex_trial[43]) begin
              vertex_rem <= vertex_trial;
            end
          end
        end
      endcase

      if (step == 7'd17) begin
        if (!vertex_bent) begin
          vertex_offset <= (!vertex_negative && vertex_num != 44'sd0) ? search_step : -search_step;
        end else if (12'(vertex_quotient_next) > search_step) begin
          vertex_offset <= vertex_negative ? -search_step : search_step;
        end else begin
          vertex_offset <= vertex_negative ? -12'(vertex_quotient_next) : 12'(vertex_quotient_next);
        end
      end
    end
  end

  always_comb begin
    vertex_raw = search_delay + vertex_offset;
    if (vertex_raw < delay_low) begin
      vertex_delay = delay_low;
    end else if (vertex_raw > delay_high) begin
      vertex_delay = delay_high;
    end else begin
      vertex_delay = vertex_raw;
    end
  end

  // SEQUENCER
  logic        fit_counting;
  logic        reciprocal_done;
  logic [5:0]  recip_msb;
  logic [22:0] recip_value;
  logic [47:0] denominator_next;
  logic        weight_clear;               // asserted while in PMAT_INIT
  logic        weight_commit;              // working weights to the readback copy
  logic        overflow;                   // sticky over the pass

  // In the search the reciprocal takes the objective's denominator, registered and limited below.
  // The gain denominator is only final in DENOMINATOR, so its sum with lambda goes through a
  // prefix adder in front of the reciprocal. The select and the start come from registers.
  logic signed [47:0] search_den;
  logic               search_start;        // OBJECTIVE step 8
  logic               gain_start;          // DENOMINATOR
  logic signed [47:0] dsum_positive;
  logic signed [47:0] gain_den;
  logic               objective_mode;

  assign objective_mode = (state == OBJECTIVE);
  assign dsum_positive  = dsum & {48{!dsum[47]}};

  fit_adder #(
    .WIDTH (48)
  ) u_denominator (
    .a        (dsum_positive),
    .b        (lambda_value),
    .carry_in (1'b0),
    .sum      (gain_den)
  );

  assign denominator_next = search_start ? search_den : gain_den;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_den   <= '0;
      search_start <= 1'b0;
      gain_start   <= 1'b0;
    end else begin
      search_start <= (state == OBJECTIVE && step == 7'd7);
      gain_start   <= (state == ERROR_TERM && step == 7'(ERROR_LAST));
      if (state == OBJECTIVE && step == 7'd7) begin
        if (acc_re[1][47] || acc_re[1][46:25 + OBJECT_GAIN] == '0) begin
          search_den <= 48'sd1 <<< (25 + OBJECT_GAIN);
        end else begin
          search_den <= acc_re[1];
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   search_start == (state == OBJECTIVE && step == 7'd8) && gain_start == (state == DENOMINATOR))
    else $error("reciprocal start out of step with the sequencer");

  // One adder serves the divider setup, one operation per cycle, and then the divider, where
  // one subtraction gives both the compare and the new remainder. The operand selects are
  // registered one-hot from the sequencer (below).
  logic [4:0]  setup_hot;                  // FRACTION_SETUP step
  logic        divide_hot;                 // FRACTION_DIVIDE
  logic [48:0] divide_a;
  logic [48:0] divide_b;
  logic        divide_subtract;
  logic [48:0] divide_borrow;

  always_comb begin
    divide_a = ({1'b0, divide_remainder} & {49{divide_hot}})
             | ({corr_plus[47], corr_plus} & {49{setup_hot[0]}})
             | ({corr_minus[47], corr_minus} & {49{setup_hot[1] || setup_hot[2]}})
             | ({best_value, 1'b0} & {49{setup_hot[3]}})
             | ({1'b0, divide_remainder[43:0], 4'd0} & {49{setup_hot[4]}});
    divide_b = ({1'b0, divide_step} & {49{divide_hot}})
             | ({corr_minus[47], corr_minus} & {49{setup_hot[0]}})
             | ({corr_plus[47], corr_plus} & {49{setup_hot[1] || setup_hot[2]}})
             | ({divide_step[47], divide_step} & {49{setup_hot[3]}})
             | ({2'b00, divide_step[47:1]} & {49{setup_hot[4]}});
    divide_subtract = !(setup_hot[2] || setup_hot[4]);
  end

  fit_adder #(
    .WIDTH (49),
    .GROUP (4)
  ) u_divide (
    .a        (divide_a),
    .b        (divide_subtract ? ~divide_b : divide_b),
    .carry_in (divide_subtract),
    .sum      (divide_borrow)
  );

  state_t              state_next;
  logic [1:0]          lane_next;
  logic [3:0]          shift_next;
  logic                load_next;
  logic [31:0]         threshold_next;
  logic                cap_start_next;
  logic [7:0]          cap_delay_next;
  logic                done_pulse_next;
  logic                error_pulse_next;
  logic [2:0]          error_code_next;
  logic                eval_start_next;
  logic [8:0]          sample_next;
  logic [8:0]          scan_index_next;
  logic [1:0]          scan_phase_next;
  logic [6:0]          step_next;
  logic [5:0]          entry_next;
  logic [3:0]          row_next;
  logic [3:0]          column_next;
  logic                priming_next;
  logic [7:0]          fitted_next;
  logic [8:0]          table_index_next;
  logic [2:0]          table_slot_next;
  logic [1:0]          table_order_next;
  logic                table_hold_next;
  logic [3:0]          sum_pass_next;
  logic [1:0]          search_round_next;
  logic [1:0]          search_point_next;
  logic                search_final_next;
  logic                search_second_next;
  logic signed [11:0]  search_delay_next;
  logic signed [3:0]   point_whole_next;
  logic [7:0]          point_fraction_next;
  logic                point_beta_next;
  logic signed [3:0]   whole_next;
  logic                fit_counting_next;
  logic [31:0]         fit_cycles_next;
  logic [31:0]         fit_cycles_plus;
  logic [15:0]         fit_samples_next;
  logic signed [3:0]   best_next;
  logic signed [47:0]  best_value_next;
  logic [3:0]          pick_index_next;
  logic signed [3:0]   fraction_next;
  logic signed [47:0]  corr_minus_next;
  logic signed [47:0]  corr_plus_next;
  logic signed [47:0]  corr_previous_next;
  logic                plus_pending_next;
  logic [47:0]         divide_remainder_next;
  logic [47:0]         divide_step_next;
  logic                num_negative_next;
  logic [3:0]          divide_count_next;
  logic [3:0]          best_lag_next;
  logic [9:0]          frac_delay_next;
  logic                weight_clear_next;
  logic                weight_commit_next;

  // A plain increment maps to a 32-stage ripple carry, 9 ns once placed.
  fit_adder #(
    .WIDTH (32),
    .GROUP (4)
  ) u_count_cycles (
    .a        (fit_cycles),
    .b        (32'd0),
    .carry_in (1'b1),
    .sum      (fit_cycles_plus)
  );

  // The sequencer is written as next-state logic and a register, because the operand and
  // correlation selects are decoded from its next state.
  always_comb begin
    state_next            = state;
    lane_next             = lane;
    shift_next            = shift;
    load_next             = load;
    threshold_next        = threshold;
    cap_start_next        = cap_start;
    cap_delay_next        = cap_delay;
    done_pulse_next       = done_pulse;
    error_pulse_next      = error_pulse;
    error_code_next       = error_code;
    eval_start_next       = eval_start;
    sample_next           = sample;
    scan_index_next       = scan_index;
    scan_phase_next       = scan_phase;
    step_next             = step;
    entry_next            = entry;
    row_next              = row;
    column_next           = column;
    priming_next          = priming;
    fitted_next           = fitted;
    table_index_next      = table_index;
    table_slot_next       = table_slot;
    table_order_next      = table_order;
    table_hold_next       = table_hold;
    sum_pass_next         = sum_pass;
    search_round_next     = search_round;
    search_point_next     = search_point;
    search_final_next     = search_final;
    search_second_next    = search_second;
    search_delay_next     = search_delay;
    point_whole_next      = point_whole;
    point_fraction_next   = point_fraction;
    point_beta_next       = point_beta;
    whole_next            = whole;
    fit_counting_next     = fit_counting;
    fit_cycles_next       = fit_cycles;
    fit_samples_next      = fit_samples;
    best_next             = best;
    best_value_next       = best_value;
    pick_index_next       = pick_index;
    fraction_next         = fraction;
    corr_minus_next       = corr_minus;
    corr_plus_next        = corr_plus;
    corr_previous_next    = corr_previous;
    plus_pending_next     = plus_pending;
    divide_remainder_next = divide_remainder;
    divide_step_next      = divide_step;
    num_negative_next     = num_negative;
    divide_count_next     = divide_count;
    best_lag_next         = best_lag;
    frac_delay_next       = frac_delay;
    weight_clear_next     = weight_clear;
    weight_commit_next    = 1'b0;
    cap_start_next   = 1'b0;
    done_pulse_next  = 1'b0;
    error_pulse_next = 1'b0;
    eval_start_next  = 1'b0;
    if (fit_counting) begin
      fit_cycles_next = fit_cycles_plus;
    end

    case (state)
      IDLE: begin
        if (start) begin
          lane_next      = lane_sel;
          shift_next     = (lambda_shift < 4'd4) ? 4'd4 : ((lambda_shift > 4'd12) ? 4'd12 : lambda_shift);
          cap_delay_next = cap_delay_cfg;
          load_next      = load_tables;
          threshold_next = energy_min;
          state_next     = CAPTURE_ISSUE;
        end
      end

      // capture of one window
      CAPTURE_ISSUE: begin
        if (!cap_busy) begin
          cap_start_next = 1'b1;
          state_next     = CAPTURE_WAIT;
        end
      end
      CAPTURE_WAIT: begin
        if (cap_error) begin
          error_code_next  = {1'b0, cap_error_code};
          error_pulse_next = 1'b1;
          state_next       = IDLE;
        end else if (cap_done) begin
          scan_index_next = '0;
          scan_phase_next = '0;
          state_next      = SCAN;
        end
      end

      // Energy and correlation over lags -4 to +4 in three passes over the capture, one
      // index per cycle. Each pass accumulates one pair of lags on each multiplier.
      SCAN: begin
        scan_index_next = scan_index + 9'd1;
        if (scan_index == 9'd259) begin
          scan_index_next = '0;
          scan_phase_next = scan_phase + 2'd1;
          if (scan_phase == 2'd2) begin
            scan_phase_next = '0;
            step_next       = '0;
            state_next      = SCAN_DRAIN;
          end
        end
      end
      SCAN_DRAIN: begin
        step_next = step + 7'd1;
        if (step == 7'(DRAIN_LAST)) begin
          pick_index_next   = '0;
          best_next         = -4'sd4;
          best_value_next   = acc_re[0];
          plus_pending_next = 1'b0;
          state_next        = PICK;
        end
      end

      // First maximum of the correlation. Its value stays in best_value, the read before it
      // goes to corr_minus and the read after it to corr_plus. Each cycle compares the
      // position read in the cycle before, so PICK takes ten cycles for nine positions.
      PICK: begin
        if (pick_index != 4'd0) begin
          corr_previous_next = corr_read;
          plus_pending_next  = 1'b0;
          if (plus_pending) begin
            corr_plus_next = corr_read;
          end
          if (corr_read > best_value) begin
            best_value_next   = corr_read;
            best_next         = 4'(pick_index) - 4'sd5;
            corr_minus_next   = corr_previous;
            plus_pending_next = 1'b1;
          end
        end
        pick_index_next = pick_index + 4'd1;
        if (pick_index == 4'd9) begin
          state_next = ENERGY;
        end
      end
      ENERGY: begin
        if (energy_low) begin
          error_code_next  = 3'd3;
          error_pulse_next = 1'b1;
          state_next       = IDLE;
        end else begin
          best_lag_next = best;
          state_next    = FRACTION_LOAD;
        end
      end

      // Parabolic interpolation of the correlation peak. The P entry counters are cleared in
      // every cycle here, which keeps the wide compares out of their next-state logic.
      FRACTION_LOAD: begin
        entry_next  = '0;
        row_next    = '0;
        column_next = '0;
        fraction_next    = '0;
        divide_count_next = '0;
        if (best == -4'sd4 || best == 4'sd4) begin
          state_next = SEARCH_START;
        end else begin
          state_next = FRACTION_SETUP;
        end
      end
      FRACTION_SETUP: begin
        entry_next  = '0;
        row_next    = '0;
        column_next = '0;
        divide_count_next = divide_count + 4'd1;
        case (divide_count)
          4'd0: begin
            divide_remainder_next = divide_borrow[47:0];
            num_negative_next     = divide_borrow[48];
          end
          4'd1: begin
            if (num_negative) begin
              divide_remainder_next = divide_borrow[47:0];
            end
          end
          4'd2: begin
            divide_step_next = divide_borrow[47:0];
          end
          4'd3: begin
            divide_step_next = {divide_borrow[46:0], 1'b0};
          end
          default: begin
            divide_remainder_next = divide_borrow[47:0];
            divide_count_next     = '0;
            if (divide_step == 48'd0) begin
              state_next = SEARCH_START;
            end else begin
              state_next = FRACTION_DIVIDE;
            end
          end
        endcase
      end
      FRACTION_DIVIDE: begin
        entry_next  = '0;
        row_next    = '0;
        column_next = '0;
        // The fraction follows the count in every cycle, so that it does not wait for the
        // compare. Its value of the last cycle is the one kept.
        if (num_negative) begin
          fraction_next = -$signed(divide_count);
        end else if (divide_count == 4'd8) begin
          fraction_next = 4'sd7;
        end else begin
          fraction_next = $signed(divide_count);
        end
        if (!divide_borrow[48] && divide_count != 4'd8) begin
          divide_remainder_next = divide_borrow[47:0];
          divide_count_next     = divide_count + 4'd1;
        end else begin
          state_next = SEARCH_START;
        end
      end

      // FINE DELAY
      // The search starts from the coarse lag and the parabola through the correlation, and
      // at the edge lags it keeps the coarse lag with the taps of a whole sample.
      SEARCH_START: begin
        entry_next          = '0;
        row_next            = '0;
        column_next         = '0;
        search_round_next   = '0;
        search_point_next   = '0;
        search_second_next  = 1'b0;
        search_delay_next   = 12'(best) * 12'sd256 + 12'(fraction) * 12'sd16;
        scan_index_next     = '0;
        sum_pass_next       = '0;
        if (best == -4'sd4 || best == 4'sd4) begin
          search_final_next = 1'b1;
          step_next         = '0;
          state_next        = POINT;
        end else begin
          search_final_next = 1'b0;
          state_next        = SUMS;
        end
      end

      // Ten passes over the capture, the cross sums and then the auto sums with their edge
      // terms. The cross sums wait in the accumulators until all five passes are done.
      SUMS: begin
        scan_index_next = scan_index + 9'd1;
        if (scan_index == 9'(PASS_LAST)) begin
          scan_index_next = '0;
          sum_pass_next   = sum_pass + 4'd1;
          if (sum_pass == 4'd4) begin
            step_next  = '0;
            state_next = STORE_CROSS;
          end else if (sum_pass == 4'd9) begin
            step_next  = 7'(POINT_LAST);
            state_next = POINT;
          end
        end
      end
      STORE_CROSS: begin
        step_next = step + 7'd1;
        if (step == 7'(STORE_LAST)) begin
          state_next = SUMS;
        end
      end

      // delay, whole lag and fraction of the next point
      POINT: begin
        step_next        = step + 7'd1;
        table_slot_next  = '0;
        table_order_next = 2'd2;
        table_hold_next  = 1'b0;
        if (step == 7'(POINT_LAST)) begin
          step_next           = '0;
          point_whole_next    = point_delay_whole;
          point_fraction_next = point_delay_fraction;
          point_beta_next     = (point_delay_whole != best);
          if (search_final) begin
            whole_next      = point_delay_whole;
            frac_delay_next = 10'(search_delay - 12'(best) * 12'sd256);
          end
          state_next = TAPS;
        end
      end
      TAPS: begin
        step_next       = step + 7'd1;
        table_slot_next = table_slot + 3'd1;
        if (table_slot == 3'(TABLE_SLOTS - 1)) begin
          table_slot_next  = '0;
          table_order_next = table_order - 2'd1;
        end
        if (step == 7'(TAPS_LAST)) begin
          step_next = '0;
          if (search_final) begin
            weight_clear_next = 1'b1;
            state_next        = PMAT_INIT;
          end else begin
            state_next = CROSS_PRODUCT;
          end
        end
      end

      // p1 = C tau1 on the first multiplier and p0 = C tau0 on the second
      CROSS_PRODUCT: begin
        step_next   = step + 7'd1;
        row_next    = '0;
        column_next = '0;
        if (step == 7'(CROSS_LAST)) begin
          step_next  = '0;
          state_next = SEARCH_PRODUCT;
        end
      end

      // S tau over whole rows, as the product pass
      SEARCH_PRODUCT: begin
        step_next = step + 7'd1;
        if (step < 7'd50) begin
          row_next    = (column == 4'd9) ? row + 4'd1 : row;
          column_next = (column == 4'd9) ? 4'd0 : column + 4'd1;
        end
        if (step == 7'(PRODUCT_LAST)) begin
          step_next  = '0;
          state_next = ENERGY_TERM;
        end
      end

      // tau1 S tau1 and tau0 S tau1, then tau0 S tau0 and tau1 S tau0
      ENERGY_TERM: begin
        step_next   = step + 7'd1;
        row_next    = '0;
        column_next = '0;
        if (step == 7'(ENERGY_LAST)) begin
          step_next          = '0;
          search_second_next = !search_second;
          state_next         = search_second ? OBJECTIVE : SEARCH_PRODUCT;
        end
      end
      OBJECTIVE: begin
        step_next = step + 7'd1;
        if (step == 7'(OBJECT_LAST)) begin
          step_next = '0;
          if (search_point == 2'd2) begin
            search_point_next = '0;
            state_next        = VERTEX;
          end else begin
            search_point_next = search_point + 2'd1;
            step_next         = 7'(POINT_LAST);
            state_next        = POINT;
          end
        end
      end

      // vertex of the parabola through the three points
      VERTEX: begin
        step_next = step + 7'd1;
        if (step == 7'(VERTEX_LAST)) begin
          step_next          = '0;
          search_delay_next  = vertex_delay;
          search_round_next  = search_round + 2'd1;
          search_final_next  = (search_round == 2'd2);
          state_next         = POINT;
        end
      end

      // P = delta * I
      PMAT_INIT: begin
        entry_next  = entry + 6'd1;
        row_next    = next_row;
        column_next = next_column;
        if (entry == 6'd54) begin
          weight_clear_next = 1'b0;
          sample_next  = (whole < -4'sd3) ? 9'd4 : 9'd3;
          priming_next = 1'b1;
          fitted_next  = '0;
          fit_cycles_next = '0;
          step_next    = '0;
          state_next   = FETCH;
        end
      end

      // one sample: feedback, regressor powers
      FETCH: begin
        step_next = step + 7'd1;
        if (step == 7'(FETCH_LAST)) begin
          if (priming) begin
            fit_counting_next = 1'b1;
            priming_next = 1'b0;
            sample_next  = sample + 9'd1;
            step_next    = '0;
          end else begin
            step_next   = '0;
            entry_next  = '0;
            row_next    = '0;
            column_next = '0;
            state_next  = PRODUCT;
          end
        end
      end

      // pi = P phi, the first multiplier on rows 2r and the second on rows 2r + 1
      PRODUCT: begin
        step_next = step + 7'd1;
        if (step < 7'd50) begin
          row_next    = (column == 4'd9) ? row + 4'd1 : row;
          column_next = (column == 4'd9) ? 4'd0 : column + 4'd1;
        end
        if (step == 7'(PRODUCT_LAST)) begin
          step_next  = '0;
          state_next = ERROR_TERM;
        end
      end

      // d and the a-priori error
      ERROR_TERM: begin
        step_next = step + 7'd1;
        if (step == 7'(ERROR_LAST)) begin
          state_next = DENOMINATOR;
        end
      end
      DENOMINATOR: begin
        step_next  = '0;
        state_next = RECIPROCAL;
      end
      RECIPROCAL: begin
        step_next = step + 7'd1;
        if (reciprocal_done) begin
          step_next  = '0;
          state_next = GAIN;
        end
      end

      // g = pi / d
      GAIN: begin
        step_next = step + 7'd1;
        if (step == 7'(GAIN_LAST)) begin
          step_next   = '0;
          entry_next  = '0;
          row_next    = '0;
          column_next = '0;
          state_next  = UPDATE;
        end
      end

      // w and P updates
      UPDATE: begin
        step_next = step + 7'd1;
        if (step < 7'd55) begin
          entry_next  = entry + 6'd1;
          row_next    = next_row;
          column_next = next_column;
        end
        if (step == 7'(UPDATE_LAST)) begin
          step_next   = '0;
          fitted_next = fitted + 8'd1;
          sample_next = sample + 9'd1;
          if (fitted == 8'(SAMPLES - 1)) begin
            fit_counting_next = 1'b0;
            fit_samples_next  = 16'(SAMPLES);
            state_next        = CHECK;
          end else begin
            state_next = FETCH;
          end
        end
      end

      // An overflow anywhere in the pass ends the fit with error 4 and keeps the weights of the
      // last good fit for the readback and the tables.
      CHECK: begin
        step_next = step + 7'd1;
        if (step == 7'(CHECK_LAST)) begin
          step_next = '0;
          if (overflow) begin
            error_code_next  = 3'd4;
            error_pulse_next = 1'b1;
            state_next       = IDLE;
          end else begin
            weight_commit_next = 1'b1;
            if (load) begin
              eval_start_next = 1'b1;
              state_next      = EVALUATE_SHIFT;
            end else begin
              state_next = FINISH;
            end
          end
        end
      end

      // Table update. Six indexes circulate through each multiplier, one issue per cycle, so
      // a round of six issues is one Horner step of every slot. The last step of a group is
      // issued only into an empty word buffer, and until then the slots repeat with u = 1.
      EVALUATE_SHIFT: begin
        table_index_next = '0;
        table_slot_next  = '0;
        table_order_next = 2'd3;
        table_hold_next  = 1'b0;
        if (eval_ready) begin
          state_next = EVALUATE;
        end
      end
      EVALUATE: begin
        table_slot_next  = table_slot + 3'd1;
        table_index_next = table_index + 9'd1;
        if (table_slot == 3'(TABLE_SLOTS - 1)) begin
          table_slot_next = '0;
          if (table_order == 2'd0 && !table_hold) begin
            table_order_next = 2'd3;
            if (table_index == 9'(TABLE_LAST)) begin
              state_next = EVALUATE_DRAIN;
            end
          end else begin
            table_index_next = table_index - 9'(TABLE_SLOTS - 1);
            if (table_order == 2'd1) begin
              table_hold_next  = !eval_empty;
              table_order_next = eval_empty ? 2'd0 : 2'd1;
            end else begin
              table_order_next = table_order - 2'd1;
            end
          end
        end
      end
      EVALUATE_DRAIN: begin
        if (eval_done) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        error_code_next = '0;
        done_pulse_next = 1'b1;
        state_next      = IDLE;
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // sequencer registers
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
      table_index   <= '0;
      table_slot    <= '0;
      table_order   <= '0;
      table_hold    <= 1'b0;
      sum_pass      <= '0;
      search_round  <= '0;
      search_point  <= '0;
      search_final  <= 1'b0;
      search_second <= 1'b0;
      search_delay  <= '0;
      point_whole   <= '0;
      point_fraction <= '0;
      point_beta    <= 1'b0;
      whole         <= '0;
      fit_counting  <= 1'b0;
      fit_cycles    <= '0;
      fit_samples   <= '0;
      best          <= '0;
      best_value    <= '0;
      pick_index    <= '0;
      fraction      <= '0;
      corr_minus    <= '0;
      corr_plus     <= '0;
      corr_previous <= '0;
      plus_pending  <= 1'b0;
      divide_remainder <= '0;
      divide_step   <= '0;
      num_negative  <= 1'b0;
      divide_count  <= '0;
      best_lag      <= '0;
      frac_delay    <= '0;
      weight_clear  <= 1'b0;
      weight_commit <= 1'b0;
    end else begin
      state            <= state_next;
      lane             <= lane_next;
      shift            <= shift_next;
      load             <= load_next;
      threshold        <= threshold_next;
      cap_start        <= cap_start_next;
      cap_delay        <= cap_delay_next;
      done_pulse       <= done_pulse_next;
      error_pulse      <= error_pulse_next;
      error_code       <= error_code_next;
      eval_start       <= eval_start_next;
      sample           <= sample_next;
      scan_index       <= scan_index_next;
      scan_phase       <= scan_phase_next;
      step             <= step_next;
      entry            <= entry_next;
      row              <= row_next;
      column           <= column_next;
      priming          <= priming_next;
      fitted           <= fitted_next;
      table_index      <= table_index_next;
      table_slot       <= table_slot_next;
      table_order      <= table_order_next;
      table_hold       <= table_hold_next;
      sum_pass         <= sum_pass_next;
      search_round     <= search_round_next;
      search_point     <= search_point_next;
      search_final     <= search_final_next;
      search_second    <= search_second_next;
      search_delay     <= search_delay_next;
      point_whole      <= point_whole_next;
      point_fraction   <= point_fraction_next;
      point_beta       <= point_beta_next;
      whole            <= whole_next;
      fit_counting     <= fit_counting_next;
      fit_cycles       <= fit_cycles_next;
      fit_samples      <= fit_samples_next;
      best             <= best_next;
      best_value       <= best_value_next;
      pick_index       <= pick_index_next;
      fraction         <= fraction_next;
      corr_minus       <= corr_minus_next;
      corr_plus        <= corr_plus_next;
      corr_previous    <= corr_previous_next;
      plus_pending     <= plus_pending_next;
      divide_remainder <= divide_remainder_next;
      divide_step      <= divide_step_next;
      num_negative     <= num_negative_next;
      divide_count     <= divide_count_next;
      best_lag         <= best_lag_next;
      frac_delay       <= frac_delay_next;
      weight_clear     <= weight_clear_next;
      weight_commit    <= weight_commit_next;
    end
  end

  // The pick select repeats the sequencer's transitions into PICK.
  logic pick_next;

  assign pick_next = (state == SCAN_DRAIN && step == 7'(DRAIN_LAST)) || (state == PICK && pick_index != 4'd9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_hot <= '0;
    end else begin
      for (int p = 0; p < 9; p++) begin
        pick_hot[p] <= pick_next && (pick_index_next == 4'(p));
      end
    end
  end

  // divider operand selects
  logic setup_next;

  assign setup_next = (state == FRACTION_LOAD && best != -4'sd4 && best != 4'sd4)
                   || (state == FRACTION_SETUP && divide_count != 4'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_hot  <= '0;
      divide_hot <= 1'b0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        setup_hot[k] <= setup_next && (divide_count_next == 4'(k));
      end
      divide_hot <= (state_next == FRACTION_DIVIDE);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   setup_next == (state_next == FRACTION_SETUP))
    else $error("divider setup decode out of step with the sequencer");

  // vertex operand selects
  // These are decoded from the present step and not from step_next. A select taken from
  // step_next is equivalent to the decode of the register writes, and logic mapping then
  // merged the two and fed the writes through the whole next-state logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertex_hot <= '0;
    end else begin
      vertex_hot[0] <= (state == OBJECTIVE && step == 7'(OBJECT_LAST) && search_point == 2'd2);
      for (int k = 1; k < 4; k++) begin
        vertex_hot[k] <= (state == VERTEX && step == 7'(k - 1));
      end
      vertex_hot[4] <= (state == VERTEX && step >= 7'd3 && step != 7'(VERTEX_LAST));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   vertex_hot == {state == VERTEX && step >= 7'd4, state == VERTEX && step == 7'd3,
                                  state == VERTEX && step == 7'd2, state == VERTEX && step == 7'd1,
                                  state == VERTEX && step == 7'd0})
    else $error("vertex operand select out of step with the sequencer");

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
    if (state == SCAN) begin
      fb_rd_en   = (scan_index <= 9'd255);
      fb_address = $signed({1'b0, scan_index});
      pd_rd_en   = (scan_index >= 9'd8) && (scan_index <= 9'd255);
      pd_address = $signed({1'b0, scan_index}) - 10'sd4;
    end else if (state == SUMS) begin
      // z at the pass index and y at the same index plus the coarse lag less four
      pd_rd_en   = (scan_index <= 9'd254);
      pd_address = $signed({1'b0, scan_index});
      fb_rd_en   = (sum_pass < 4'd5) && (scan_index >= 9'd9) && (scan_index <= 9'd254);
      fb_address = $signed({1'b0, scan_index}) + 10'(best) - 10'sd4;
    end else if (state == FETCH && step < 7'd8) begin
      // The last taps of the last sample reach past the capture where their taps are zero.
      fb_rd_en   = (step == 7'd0);
      fb_address = feedback_base;
      pd_rd_en   = 1'b1;
      pd_address = $signed({1'b0, sample}) + 10'($signed({1'b0, step[2:0]})) - 10'sd3;
      if (pd_address > 10'sd255) begin
        pd_address = 10'sd255;
      end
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
      if (state == SCAN) begin
        for (int e = 0; e < 8; e++) begin
          window[e] <= window[e + 1];
        end
        window[8]    <= power_y[23:1];
        centre_power <= power_z[23:1];
      end
      if (state == FETCH && step == 7'd2) begin
        y_i <= fb_q[23:12];
        y_q <= fb_q[11:0];
      end
      if (state == FETCH && step == 7'(INTERP_READY)) begin
        z_i <= interpolated(esum_re);
        z_q <= interpolated(esum_im);
      end
      if (state == FETCH && step == 7'd6) begin
        square <= power_y[23:1];
      end
    end
  end

  // WINDOW SUMS
  // Pass index c reads z[c], and the products of z[m] are issued in cycle m + 3, when the
  // window holds z[m - j] in entry j. The staged operands are loaded a cycle ahead from the
  // read data and the window, and they are zero outside the sums, since they share the OR
  // multiplexers of the operands.
  logic [23:0] sum_window [10];            // {I, Q} of z[m - j]
  logic [23:0] sum_edge [9];               // z[8 - j], the window as it enters
  logic [23:0] stage_a_first;
  logic [25:0] stage_b_first;              // 13-bit parts, -z for the leaving terms
  logic [23:0] stage_a_second;
  logic [25:0] stage_b_second;
  logic [2:0]  sum_lag;                    // pass 0 to 4 of its kind
  logic        sum_auto;
  logic [3:0]  lag_first;                  // 2 sum_lag
  logic [3:0]  lag_second;
  logic [8:0]  sum_issue;                  // m, or 255 on for the edge terms

  assign sum_auto   = (sum_pass >= 4'd5);
  assign sum_lag    = sum_auto ? 3'(sum_pass - 4'd5) : sum_pass[2:0];
  assign lag_first  = {sum_lag, 1'b0};
  assign lag_second = {sum_lag, 1'b1};
  assign sum_issue  = scan_index - 9'd2;

  function automatic logic [25:0] negated(input logic [23:0] value);
    logic signed [12:0] i;
    logic signed [12:0] q;
    i = -13'($signed(value[23:12]));
    q = -13'($signed(value[11:0]));
    return {i, q};
  endfunction

  function automatic logic [25:0] widened(input logic [23:0] value);
    return {13'($signed(value[23:12])), 13'($signed(value[11:0]))};
  endfunction

  // z[m - k] in the cycle before its issue
  function automatic logic [23:0] lagged(input logic [23:0] read, input logic [23:0] window [10],
                                         input logic [3:0] k);
    logic [23:0] value;
    value = (k == 4'd0) ? read : 24'd0;
    for (int j = 1; j < 10; j++) begin
      value = value | (window[j - 1] & {24{k == 4'(j)}});
    end
    return value;
  endfunction

  function automatic logic [23:0] window_entry(input logic [23:0] window [10], input logic [3:0] j);
    logic [23:0] value;
    value = '0;
    for (int e = 0; e < 10; e++) begin
      value = value | (window[e] & {24{j == 4'(e)}});
    end
    return value;
  endfunction

  function automatic logic [23:0] edge_entry(input logic [23:0] window [9], input logic [3:0] j);
    logic [23:0] value;
    value = '0;
    for (int e = 0; e < 9; e++) begin
      value = value | (window[e] & {24{j == 4'(e)}});
    end
    return value;
  endfunction

  // Edge term e after the main products: on the first multiplier the entering term of t = e / 2 + 1
  // for even e and the leaving term for odd e, on the second one the same one cycle later, behind
  // a product with zero.
  // The edge decode is registered from the index of the cycle before, because the count
  // arithmetic, the window multiplexer and the negation in one cycle missed setup into
  // stage_b_first. The index runs up by one through every edge term. The valid flags are
  // cleared outside SUMS, where sum_pass can be left at 10 by the last fit and would decode
  // as a valid edge term in the first cycle of the next search.
  logic [8:0] issue_ahead;                 // sum_issue of the next cycle
  logic [8:0] edge_ahead_first;
  logic [8:0] edge_ahead_second;
  logic [3:0] edge_t_first;                // t - 1
  logic [3:0] edge_t_second;
  logic       edge_leaving_first;
  logic       edge_leaving_second;
  logic       edge_valid_first;
  logic       edge_valid_second;

  assign issue_ahead       = scan_index - 9'd1;
  assign edge_ahead_first  = issue_ahead - 9'd255;
  assign edge_ahead_second = issue_ahead - 9'd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_t_first        <= '0;
      edge_t_second       <= '0;
      edge_leaving_first  <= 1'b0;
      edge_leaving_second <= 1'b0;
      edge_valid_first    <= 1'b0;
      edge_valid_second   <= 1'b0;
    end else begin
      edge_t_first        <= edge_ahead_first[4:1];
      edge_t_second       <= edge_ahead_second[4:1];
      edge_leaving_first  <= edge_ahead_first[0];
      edge_leaving_second <= edge_ahead_second[0];
      edge_valid_first    <= (state == SUMS) && sum_auto && (issue_ahead >= 9'd255) && (edge_ahead_first < 9'(2 * (9 - lag_first)));
      edge_valid_second   <= (state == SUMS) && sum_auto && (issue_ahead >= 9'd256) && (edge_ahead_second < 9'(2 * (9 - lag_second)));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   state != SUMS
                   || (edge_valid_first == (sum_auto && (sum_issue >= 9'd255) && (9'(sum_issue - 9'd255) < 9'(2 * (9 - lag_first))))
                       && edge_valid_second == (sum_auto && (sum_issue >= 9'd256) && (9'(sum_issue - 9'd256) < 9'(2 * (9 - lag_second))))
                       && (!edge_valid_first || (edge_t_first == 4'((sum_issue - 9'd255) >> 1) && edge_leaving_first == !sum_issue[0]))
                       && (!edge_valid_second || (edge_t_second == 4'((sum_issue - 9'd256) >> 1) && edge_leaving_second == sum_issue[0]))))
    else $error("edge term decode out of step with the pass index");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 10; j++) begin
        sum_window[j] <= '0;
      end
      for (int j = 0; j < 9; j++) begin
        sum_edge[j] <= '0;
      end
      stage_a_first  <= '0;
      stage_b_first  <= '0;
      stage_a_second <= '0;
      stage_b_second <= '0;
    end else begin
      if (state == SUMS && scan_index >= 9'd2 && scan_index <= 9'd256) begin
        sum_window[0] <= pd_q;
        for (int j = 1; j < 10; j++) begin
          sum_window[j] <= sum_window[j - 1];
        end
      end
      if (state == SUMS && scan_index == 9'd11) begin
        for (int j = 0; j < 9; j++) begin
          sum_edge[j] <= sum_window[j];
        end
      end
      stage_a_first  <= '0;
      stage_b_first  <= '0;
      stage_a_second <= '0;
      stage_b_second <= '0;
      if (state == SUMS && sum_issue >= 9'd9 && sum_issue <= 9'd254) begin
        if (sum_auto) begin
          stage_a_first  <= lagged(pd_q, sum_window, lag_first);
          stage_b_first  <= widened(pd_q);
          stage_a_second <= lagged(pd_q, sum_window, lag_second);
          stage_b_second <= widened(pd_q);
        end else begin
          stage_a_first  <= fb_q;
          stage_b_first  <= widened(lagged(pd_q, sum_window, lag_first));
          stage_a_second <= fb_q;
          stage_b_second <= widened(lagged(pd_q, sum_window, lag_second));
        end
      end
      if (state == SUMS && edge_valid_first) begin
        if (!edge_leaving_first) begin
          stage_a_first <= edge_entry(sum_edge, edge_t_first + lag_first);
          stage_b_first <= widened(edge_entry(sum_edge, edge_t_first));
        end else begin
          stage_a_first <= window_entry(sum_window, edge_t_first + lag_first);
          stage_b_first <= negated(window_entry(sum_window, edge_t_first));
        end
      end
      if (state == SUMS && edge_valid_second) begin
        if (!edge_leaving_second) begin
          stage_a_second <= edge_entry(sum_edge, edge_t_second + lag_second);
          stage_b_second <= widened(edge_entry(sum_edge, edge_t_second));
        end else begin
          stage_a_second <= window_entry(sum_window, edge_t_second + lag_second);
          stage_b_second <= negated(window_entry(sum_window, edge_t_second));
        end
      end
    end
  end

  // NORMALIZATION OF THE SUMS
  // The auto sums take their shift from the energy sum of z, so that S(0, 0) lies near 2^29.
  // The cross sums take theirs from the leading one of all their parts, which the one's
  // complement of a negative part bounds exactly.
  // The position is found by halving, one bit per level, because the priority chain of a
  // plain loop mapped to 25 gates in series. A zero value gives position 0.
  function automatic logic [4:0] leading_one(input logic [30:0] value);
    logic [4:0]  position;
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [3:0]  eighth;
    logic [1:0]  pair;
    position[4] = |value[30:16];
    half        = position[4] ? {1'b0, value[30:16]} : value[15:0];
    position[3] = |half[15:8];
    quarter     = position[3] ? half[15:8] : half[7:0];
    position[2] = |quarter[7:4];
    eighth      = position[2] ? quarter[7:4] : quarter[3:0];
    position[1] = |eighth[3:2];
    pair        = position[1] ? eighth[3:2] : eighth[1:0];
    position[0] = pair[1];
    return position;
  endfunction

  logic [4:0]  auto_shift;
  logic [4:0]  cross_shift;
  logic [30:0] cross_bits;
  logic        cross_load;                 // first cycle of STORE_CROSS
  logic [4:0]  energy_top;

  always_comb begin
    cross_bits = '0;
    for (int e = 0; e < 10; e++) begin
      cross_bits = cross_bits | (acc_re[e][30:0] ^ {31{acc_re[e][47]}}) | (acc_im[e][30:0] ^ {31{acc_im[e][47]}});
    end
  end

  assign energy_top = leading_one(acc_im[5][30:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_shift  <= '0;
      cross_shift <= '0;
      cross_load  <= 1'b0;
    end else begin
      cross_load <= (state == SUMS && sum_pass == 4'd4 && scan_index == 9'(PASS_LAST));
      if (state == ENERGY) begin
        auto_shift <= (energy_top > 5'd28) ? 5'd0 : 5'd28 - energy_top;
      end
      if (cross_load) begin
        cross_shift <= 5'd30 - leading_one(cross_bits);
      end
    end
  end

  // The load is registered because its decode shared gates with the store selects and
  // reached cross_shift from scan_index.
  assert property (@(posedge clk) disable iff (!rst_n) cross_load == (state == STORE_CROSS && step == 7'd0))
    else $error("cross sum shift load out of step with the sequencer");

  // STORES INTO THE P MACROS
  // Each sum is written from its accumulator in the cycle in which it is final. In an auto pass
  // the first multiplier's S(t, t + d) is final in cycle 263 + 2t and the second one's in
  // cycle 264 + 2t.
  logic [9:0]  store_hot;
  logic        store_pending;
  logic [7:0]  store_address;
  logic [9:0]  store_hot_next;
  logic        store_next;
  logic [7:0]  store_address_next;
  logic [8:0]  store_cycle;
  logic [8:0]  store_offset;
  logic [3:0]  store_t;

  assign store_cycle  = scan_index + 9'd1;
  assign store_offset = store_cycle - 9'd263;
  assign store_t      = store_offset[0] ? 4'((store_offset - 9'd1) >> 1) : 4'(store_offset >> 1);

  always_comb begin
    store_hot_next     = '0;
    store_next         = 1'b0;
    store_address_next = '0;
    if (state == SUMS && sum_auto && store_cycle >= 9'd263 && scan_index != 9'(PASS_LAST)) begin
      if (!store_offset[0] && store_t <= 4'(9) - lag_first) begin
        store_next         = 1'b1;
        store_hot_next     = 10'(1) << lag_first;
        store_address_next = 8'(pmat_entry(store_t, store_t + lag_first));
      end else if (store_offset[0] && store_t <= 4'(9) - lag_second) begin
        store_next         = 1'b1;
        store_hot_next     = 10'(1) << lag_second;
        store_address_next = 8'(pmat_entry(store_t, store_t + lag_second));
      end
    end
    if (state == STORE_CROSS && step < 7'd10) begin
      store_next         = 1'b1;
      store_hot_next     = 10'(1) << step[3:0];
      store_address_next = CROSS_BASE + 8'(step);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_hot     <= '0;
      store_pending <= 1'b0;
      store_address <= '0;
    end else begin
      store_hot     <= store_hot_next;
      store_pending <= store_next;
      store_address <= store_address_next;
    end
  end

  logic signed [31:0] store_re;
  logic signed [31:0] store_im;
  logic signed [62:0] store_wide_re;
  logic signed [62:0] store_wide_im;
  logic [4:0]         store_shift;

  always_comb begin
    store_re = '0;
    store_im = '0;
    for (int e = 0; e < 10; e++) begin
      store_re = store_re | (acc_re[e][31:0] & {32{store_hot[e]}});
      store_im = store_im | (acc_im[e][31:0] & {32{store_hot[e]}});
    end
  end

  assign store_shift   = (state == STORE_CROSS) ? cross_shift : auto_shift;
  assign store_wide_re = 63'(store_re) <<< store_shift;
  assign store_wide_im = 63'(store_im) <<< store_shift;

  function automatic logic signed [31:0] saturate63(input logic signed [62:0] value);
    if (value > 63'sh0000_0000_7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (value < -63'sh0000_0000_8000_0000) begin
      return -32'sh8000_0000;
    end else begin
      return value[31:0];
    end
  endfunction

  // INTERPOLATOR TAPS
  // Both multipliers run the Horner loop of the table update on the cubic Farrow constants,
  // the first for taps 0 to 3 and the second for taps 4 to 7, with u = 16 f. Row k holds the
  // Q2.13 constants of f^k.
  localparam logic signed [15:0] FARROW [4][8] = '{
    '{16'sd0, 16'sd0, 16'sd0, 16'sd8192, 16'sd0, 16'sd0, 16'sd0, 16'sd0},
    '{-16'sd1042, 16'sd3020, -16'sd8002, 16'sd533, 16'sd7251, -16'sd2769, 16'sd998, -16'sd164},
    '{16'sd1906, -16'sd4939, 16'sd13053, -16'sd18303, 16'sd10739, -16'sd2680, 16'sd1149, -16'sd734},
    '{-16'sd864, 16'sd1904, -16'sd5026, 16'sd9572, -16'sd9827, 16'sd5490, -16'sd2170, 16'sd904}
  };

  logic signed [15:0] taps [8];            // Q2.14
  logic signed [31:0] farrow_top_first;    // c3 << 8 of the slot's tap, first round
  logic signed [31:0] farrow_top_second;
  logic               taps_next;

  assign taps_next = (state == POINT && step == 7'(POINT_LAST)) || (state == TAPS && step != 7'(TAPS_LAST));

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(state == POINT && step == 7'(POINT_LAST)) || search_final || (point_index == search_point))
    else $error("search point register out of step with the sequencer");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      farrow_top_first  <= '0;
      farrow_top_second <= '0;
    end else begin
      farrow_top_first  <= '0;
      farrow_top_second <= '0;
      if (taps_next && table_order_next == 2'd2 && table_slot_next < 3'd4) begin
        farrow_top_first  <= 32'(FARROW[3][table_slot_next]) <<< 8;
        farrow_top_second <= 32'(FARROW[3][4 + table_slot_next]) <<< 8;
      end
    end
  end

  // taps, rounded at bit 7 and limited to 16 bits
  function automatic logic signed [15:0] tap_part(input logic signed [41:0] rounded);
    if (rounded > 42'sh0_7FFF) begin
      return 16'sh7FFF;
    end else if (rounded < -42'sh0_8000) begin
      return -16'sh8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  logic        tap_last;
  logic [1:0]  tap_slot;
  logic [41:0] tap_rounded [2];

  // The rounding increments are kept prefix adders, since a plain one maps to a ripple carry.
  for (genvar k = 0; k < 2; k++) begin : g_tap_round
    fit_adder #(
      .WIDTH (42),
      .GROUP (4)
    ) u_round (
      .a        (42'(acc_re[k] >>> 7)),
      .b        (42'd0),
      .carry_in (acc_re[k][6]),
      .sum      (tap_rounded[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_last <= 1'b0;
      tap_slot <= '0;
      for (int j = 0; j < 8; j++) begin
        taps[j] <= '0;
      end
    end else begin
      tap_last <= m1_result.valid && (m1_result.kind == OP_FARROW) && m1_result.diagonal;
      tap_slot <= m1_result.address[4:3];
      if (tap_last) begin
        taps[tap_slot]     <= tap_part(tap_rounded[0]);
        taps[4 + tap_slot] <= tap_part(tap_rounded[1]);
      end
    end
  end

  // TAP OPERANDS
  // tau0[k] = tap[beta + 7 - k] and tau1[k] = tap[beta + 8 - k] over the ten lags of the sums,
  // staged a cycle ahead as operand b, times 8 in the sums of C tau and S tau and times 64 in
  // tau S tau. In FETCH the second multiplier takes tap j for the read of z[n + j - 3].
  function automatic logic signed [15:0] tau(input logic signed [15:0] taps [8], input logic beta,
                                             input logic later, input logic [3:0] k);
    logic signed [5:0] j;
    logic signed [15:0] value;
    j = 6'(beta) + 6'(later) + 6'sd7 - 6'($signed({1'b0, k}));
    value = '0;
    for (int e = 0; e < 8; e++) begin
      value = value | (taps[e] & {16{j == 6'(e)}});
    end
    return value;
  endfunction

  logic signed [23:0] tap_first;
  logic signed [23:0] tap_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_first  <= '0;
      tap_second <= '0;
    end else begin
      tap_first  <= '0;
      tap_second <= '0;
      if (state == CROSS_PRODUCT && step >= 7'd1 && step <= 7'd10) begin
        tap_first  <= 24'(tau(taps, point_beta, 1'b1, 4'(step - 7'd1))) <<< 3;
        tap_second <= 24'(tau(taps, point_beta, 1'b0, 4'(step - 7'd1))) <<< 3;
      end
      if (search_product_next && product_read_d1) begin
        tap_first  <= 24'(tau(taps, point_beta, !search_second, product_column_d1)) <<< 3;
        tap_second <= 24'(tau(taps, point_beta, !search_second, product_column_d1)) <<< 3;
      end
      if (energy_term_next && step_next < 7'd10) begin
        tap_first  <= 24'(tau(taps, point_beta, !search_second, step_next[3:0])) <<< 6;
        tap_second <= 24'(tau(taps, point_beta, search_second, step_next[3:0])) <<< 6;
      end
      if (fetch_next && step_next >= 7'd2 && step_next < 7'd10) begin
        tap_second <= 24'(taps[3'(step_next - 7'd2)]);
      end
    end
  end

  // ISSUE: OPERANDS AND TAGS FOR BOTH MULTIPLIERS
  logic [3:0] pow_source;

  always_comb begin
    if (step < 7'(POW_FIRST + POW_SPACING)) begin
      pow_source = 4'd0;
    end else if (step < 7'(POW_FIRST + 2 * POW_SPACING)) begin
      pow_source = 4'd1;
    end else if (step < 7'(POW_FIRST + 3 * POW_SPACING)) begin
      pow_source = 4'd2;
    end else begin
      pow_source = 4'd3;
    end
  end

  // Index n is read in cycle n and reaches window[8] four cycles later, when the window
  // holds |y|^2 from n - 8 to n and centre_power |z|^2 at n - 4.
  logic       scan_centre;

  assign scan_centre = (scan_index >= 9'd12) && (scan_index <= 9'd259);

  // P ADDRESSES OF THE PRODUCT PASS
  // The pass runs over whole rows of P, matrix row 2 * row for the first multiplier and
  // 2 * row + 1 for the second. An entry below the diagonal is read from its mirror above it
  // and conjugated. Upper-triangle entry (i, j) sits at 9i - i(i-1)/2 + j.
  function automatic logic [5:0] pmat_entry(input logic [3:0] first, input logic [3:0] second);
    logic [3:0] low;
    logic [3:0] high;
    logic [5:0] base;
    low  = (first < second) ? first : second;
    high = (first < second) ? second : first;
    case (low)
      4'd0:    base = 6'd0;
      4'd1:    base = 6'd9;
      4'd2:    base = 6'd17;
      4'd3:    base = 6'd24;
      4'd4:    base = 6'd30;
      4'd5:    base = 6'd35;
      4'd6:    base = 6'd39;
      4'd7:    base = 6'd42;
      4'd8:    base = 6'd44;
      default: base = 6'd45;
    endcase
    return base + 6'(high);
  endfunction

  logic [3:0] row_first;
  logic [3:0] row_second;

  assign row_first  = {row[2:0], 1'b0};
  assign row_second = {row[2:0], 1'b1};

  // delayed entry for the P reads of the product pass
  logic       product_read_d2;
  logic [2:0] product_row_d1;              // row pair
  logic [2:0] product_row_d2;
  logic [1:0] product_lower_d1;            // entry below the diagonal, first and second
  logic [1:0] product_lower_d2;

  // Delayed entry for the P reads of the update pass. The read trails the issue of its
  // product by LATENCY - 1 cycles, so that the read data and the product meet.
  logic [LATENCY-2:0] update_read_delay;
  logic [5:0]         update_entry_delay [LATENCY - 1];
  logic               update_read;
  logic [5:0]         update_entry;

  assign update_read  = update_read_delay[LATENCY - 2];
  assign update_entry = update_entry_delay[LATENCY - 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_read_d1   <= 1'b0;
      product_read_d2   <= 1'b0;
      product_row_d1    <= '0;
      product_row_d2    <= '0;
      product_column_d1 <= '0;
      product_lower_d1  <= '0;
      product_lower_d2  <= '0;
      update_read_delay <= '0;
      for (int n = 0; n < LATENCY - 1; n++) begin
        update_entry_delay[n] <= '0;
      end
    end else begin
      product_read_d1   <= (state == PRODUCT || state == SEARCH_PRODUCT) && (step < 7'd50);
      product_read_d2   <= product_read_d1;
      product_row_d1    <= row[2:0];
      product_row_d2    <= product_row_d1;
      product_column_d1 <= column;
      product_lower_d1  <= {row_second > column, row_first > column};
      product_lower_d2  <= product_lower_d1;
      update_read_delay[0]     <= (state == UPDATE) && (step < 7'd55);
      update_entry_delay[0]    <= entry;
      for (int n = 1; n < LATENCY - 1; n++) begin
        update_read_delay[n]  <= update_read_delay[n - 1];
        update_entry_delay[n] <= update_entry_delay[n - 1];
      end
    end
  end

  always_comb begin
    m1_issue = '0;
    m2_issue = '0;
    case (state)
      SCAN: begin
        m1_issue.valid = scan_centre;
        m1_issue.kind  = OP_ACC;
        m1_issue.index = {1'b0, scan_phase, 1'b0};
        m2_issue.valid = scan_centre;
        m2_issue.kind  = OP_ACC;
        m2_issue.index = {1'b0, scan_phase, 1'b1};
      end
      FETCH: begin
        m1_issue.valid = (step == 7'(POW_FIRST)) || (step == 7'(POW_FIRST + POW_SPACING))
                      || (step == 7'(POW_FIRST + 2 * POW_SPACING)) || (step == 7'(POW_FIRST + 3 * POW_SPACING));
        m1_issue.kind  = OP_POW;
        m1_issue.index = pow_source + 4'd1;
        m2_issue.valid = (step >= 7'd2) && (step < 7'd10);
        m2_issue.kind  = OP_INTERP;
        m2_issue.index = 4'd11;
      end
      PRODUCT, SEARCH_PRODUCT: begin
        m1_issue.valid = product_read_d2;
        m1_issue.kind  = OP_ACC;
        m1_issue.index = {product_row_d2, 1'b0};
        m2_issue.valid = product_read_d2;
        m2_issue.kind  = OP_ACC;
        m2_issue.index = {product_row_d2, 1'b1};
      end
      ERROR_TERM: begin
        m1_issue.valid = (step < 7'd10);
        m1_issue.kind  = OP_DSUM;
        m1_issue.index = 4'd10;
        m2_issue.valid = (step < 7'd10);
        m2_issue.kind  = OP_ESUM;
        m2_issue.index = 4'd11;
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
        m2_issue.valid    = (step < 7'd55) && (row == column);
        m2_issue.kind     = OP_WUPD;
        m2_issue.index    = row;
      end
      // The address field carries the step k that selects the weight (4 for none), and the
      // diagonal flag marks the last step of an index inside the table.
      EVALUATE: begin
        m1_issue.valid    = 1'b1;
        m1_issue.kind     = OP_HORNER;
        m1_issue.index    = 4'd0;
        m1_issue.address  = table_hold ? 6'd4 : 6'(table_order);
        m1_issue.diagonal = (table_order == 2'd0) && !table_hold && !table_index[8];
        m2_issue          = m1_issue;
        m2_issue.index    = 4'd1;
      end
      // The main products of a pass are issued in cycles 12 to 257, the edge terms after them.
      SUMS: begin
        m1_issue.valid = (scan_index >= 9'd12 && scan_index <= 9'd257)
                      || (sum_auto && scan_index >= 9'd258 && scan_index - 9'd258 < 9'(2 * (9 - lag_first)));
        m1_issue.kind  = OP_ACC;
        m1_issue.index = lag_first;
        m2_issue.valid = (scan_index >= 9'd12 && scan_index <= 9'd257)
                      || (sum_auto && scan_index >= 9'd258 && scan_index - 9'd258 < 9'(2 * (9 - lag_second) + 1));
        m2_issue.kind  = OP_ACC;
        m2_issue.index = lag_second;
      end
      TAPS: begin
        m1_issue.valid    = (step < 7'(3 * TABLE_SLOTS)) && (table_slot < 3'd4);
        m1_issue.kind     = OP_FARROW;
        m1_issue.index    = 4'd0;
        m1_issue.address  = {1'b0, table_slot[1:0], 1'b0, table_order};
        m1_issue.diagonal = (table_order == 2'd0);
        m2_issue          = m1_issue;
        m2_issue.index    = 4'd1;
      end
      CROSS_PRODUCT: begin
        m1_issue.valid = (step >= 7'd2) && (step <= 7'd11);
        m1_issue.kind  = OP_ACC;
        m1_issue.index = 4'd0;
        m2_issue.valid = (step >= 7'd2) && (step <= 7'd11);
        m2_issue.kind  = OP_ACC;
        m2_issue.index = 4'd1;
      end
      ENERGY_TERM: begin
        m1_issue.valid = (step < 7'd10);
        m1_issue.kind  = OP_ACC;
        m1_issue.index = 4'd0;
        m2_issue.valid = (step < 7'd10);
        m2_issue.kind  = OP_ACC;
        m2_issue.index = 4'd1;
      end
      // |p0|^2, |p1|^2 and conj(p0) p1, the denominator, then the numerator and the objective
      OBJECTIVE: begin
        m1_issue.valid = (step <= 7'd2) || (step >= 7'd8 && step <= 7'd10) || (step == 7'd35);
        m1_issue.kind  = (step == 7'd35) ? OP_OBJECT : OP_ACC;
        m1_issue.index = (step <= 7'd2) ? {step[2:0], 1'b0} : ((step == 7'd35) ? 4'd0 : 4'd6);
        m2_issue.valid = (step <= 7'd1);
        m2_issue.kind  = OP_ACC;
        m2_issue.index = 4'd1;
      end
      default: begin
      end
    endcase
  end

  // OPERAND SELECTS
  // Every source of an operand register has its own one-hot select, registered from the
  // sequencer's next state, so that no counter decode fans out across the arrays. Each select
  // drives one field of 24 to 64 bits. Where two fields would decode the same condition, one
  // of them takes the complement, because synthesis merges flops with equal inputs.
  logic [3:0] pow_source_next;
  logic [1:0] slot_next;
  logic       scan_next;
  logic       product_next;
  logic       error_term_next;
  logic       gain_next;
  logic       update_next;
  logic       evaluate_next;
  logic       objective_next;

  assign pow_source_next = (step_next < 7'(POW_FIRST + POW_SPACING)) ? 4'd0
                         : (step_next < 7'(POW_FIRST + 2 * POW_SPACING)) ? 4'd1
                         : (step_next < 7'(POW_FIRST + 3 * POW_SPACING)) ? 4'd2 : 4'd3;
  assign slot_next       = scan_phase_next;
  logic [3:0] row_update_next;
  logic [3:0] column_update_next;

  // These repeat the sequencer's transitions into and out of the issuing states, but leave
  // out the wide compares of the lag search that also feed the state register. The
  // assertions below hold them to the sequencer.
  assign scan_next          = (state == CAPTURE_WAIT && !cap_error && cap_done)
                           || (state == SCAN && !(scan_phase == 2'd2 && scan_index == 9'd259));
  assign fetch_next         = (state == PMAT_INIT && entry == 6'd54)
                           || (state == FETCH && !(step == 7'(FETCH_LAST) && !priming))
                           || (state == UPDATE && step == 7'(UPDATE_LAST) && fitted != 8'(SAMPLES - 1));
  assign product_next       = (state == FETCH && step == 7'(FETCH_LAST) && !priming) || (state == PRODUCT && step != 7'(PRODUCT_LAST));
  assign error_term_next    = (state == PRODUCT && step == 7'(PRODUCT_LAST)) || (state == ERROR_TERM && step != 7'(ERROR_LAST));
  assign gain_next          = (state == RECIPROCAL && reciprocal_done) || (state == GAIN && step != 7'(GAIN_LAST));
  assign update_next        = (state == GAIN && step == 7'(GAIN_LAST)) || (state == UPDATE && step != 7'(UPDATE_LAST));
  assign evaluate_next      = (state == EVALUATE_SHIFT && eval_ready)
                           || (state == EVALUATE && !(table_slot == 3'(TABLE_SLOTS - 1) && table_order == 2'd0
                                                       && !table_hold && table_index == 9'(TABLE_LAST)));
  assign search_product_next = (state == CROSS_PRODUCT && step == 7'(CROSS_LAST))
                            || (state == ENERGY_TERM && step == 7'(ENERGY_LAST) && !search_second)
                            || (state == SEARCH_PRODUCT && step != 7'(PRODUCT_LAST));
  assign energy_term_next    = (state == SEARCH_PRODUCT && step == 7'(PRODUCT_LAST))
                            || (state == ENERGY_TERM && step != 7'(ENERGY_LAST));
  assign objective_next      = (state == ENERGY_TERM && step == 7'(ENERGY_LAST) && search_second)
                            || (state == OBJECTIVE && step != 7'(OBJECT_LAST));
  assign row_update_next    = (state == UPDATE && step < 7'd55) ? next_row : ((state == UPDATE) ? row : 4'd0);
  assign column_update_next = (state == UPDATE && step < 7'd55) ? next_column : ((state == UPDATE) ? column : 4'd0);

  assert property (@(posedge clk) disable iff (!rst_n)
                   scan_next == (state_next == SCAN) && fetch_next == (state_next == FETCH)
                   && product_next == (state_next == PRODUCT) && error_term_next == (state_next == ERROR_TERM)
                   && gain_next == (state_next == GAIN) && update_next == (state_next == UPDATE)
                   && pick_next == (state_next == PICK) && evaluate_next == (state_next == EVALUATE)
                   && search_product_next == (state_next == SEARCH_PRODUCT) && energy_term_next == (state_next == ENERGY_TERM)
                   && objective_next == (state_next == OBJECTIVE) && taps_next == (state_next == TAPS))
    else $error("early state decode out of step with the sequencer");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !update_next || (row_update_next == row_next && column_update_next == column_next))
    else $error("early entry decode out of step with the sequencer");

  // PI ENTRY TWO CYCLES AHEAD
  // pi is registered after its multiplexer, so its select is decoded from the state two
  // cycles before the issue. Every pass that uses pi is entered after a fixed count.
  logic       pi_ahead_valid;
  logic [3:0] pi_ahead;
  logic [6:0] step_plus_two;

  assign step_plus_two = step + 7'd2;

  always_comb begin
    pi_ahead_valid = 1'b0;
    pi_ahead       = step_plus_two[3:0];
    case (state)
      PRODUCT, SEARCH_PRODUCT: begin
        pi_ahead_valid = (step == 7'(PRODUCT_LAST - 1)) || (step == 7'(PRODUCT_LAST));
        pi_ahead       = {3'd0, step == 7'(PRODUCT_LAST)};
      end
      CROSS_PRODUCT: begin
        pi_ahead_valid = (step == 7'd16) || (step == 7'd17);
        pi_ahead       = {3'd0, step == 7'd17};
      end
      ENERGY_TERM: begin
        pi_ahead_valid = (step <= 7'd7) || (step == 7'd14) || (step == 7'd15);
        if (step >= 7'd14) begin
          pi_ahead = {3'd0, step == 7'd15};
        end
      end
      OBJECTIVE: begin
        pi_ahead_valid = (step >= 7'd6 && step <= 7'd8) || (step == 7'd33);
        pi_ahead       = (step == 7'd33) ? 4'd6 : {step[2:0] - 3'd6, 1'b0};
      end
      ERROR_TERM: begin
        pi_ahead_valid = (step <= 7'(ERROR_LAST - 2));
      end
      RECIPROCAL: begin
        pi_ahead_valid = (step == 7'(RECIPROCAL_LAST - 1)) || (step == 7'(RECIPROCAL_LAST));
        pi_ahead       = {3'd0, step == 7'(RECIPROCAL_LAST)};
      end
      GAIN: begin
        pi_ahead_valid = 1'b1;
        if (step > 7'(GAIN_LAST - 2)) begin
          pi_ahead = {3'd0, step == 7'(GAIN_LAST)};
        end
      end
      UPDATE: begin
        pi_ahead_valid = 1'b1;
        if (column == 4'd9) begin
          pi_ahead = row + 4'd2;
        end else if (column == 4'd8) begin
          pi_ahead = row + 4'd1;
        end else begin
          pi_ahead = column + 4'd2;
        end
      end
      default: begin
      end
    endcase
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   state != RECIPROCAL || reciprocal_done == (step == 7'(RECIPROCAL_LAST)))
    else $error("reciprocal done out of step with its count");

  // square source select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_sample <= 1'b1;
    end else begin
      square_sample <= !scan_next;   // complement, so that it is not merged with a1_centre
    end
  end

  logic       a1_centre;                   // first multiplier, operand a
  logic       a1_square;
  logic       a1_product;
  logic [9:0] a1_pi_re;
  logic [9:0] a1_pi_im_n;
  logic [1:0] b1_window;                   // first multiplier, operand b; a2_unit selects its third window
  logic [9:0] b_phi;                       // both multipliers, operand b
  logic       b1_recip;
  logic       b_gain;                      // both multipliers, operand b
  logic       a2_centre;                   // second multiplier, operand a
  logic       a2_unit;
  logic       a2_product_n;
  logic [9:0] a2_weight;
  logic       a2_weights;
  logic       a2_error;
  logic [2:0] b2_window_n;                 // second multiplier, operand b
  logic       a1_top;                      // w_(4,0), first Horner step
  logic       a1_horner;                   // the slot's last sum
  logic       a2_top_n;
  logic       a2_horner_n;
  logic       a2_pi;                       // pi on the second multiplier, tau S tau
  logic       a2_z;                        // z read for the interpolation
  // Each objective select is held once. Objective step 0 selects p0 into the first multiplier's operand a and
  // r00 and r11 into the second's; step 1 selects p1 into the first's operand b and r01 and r10 swapped into the
  // second's; r11 into the first's operand b comes at step 8, with search_start.
  logic [1:0] a1_square_p;                 // steps 0 and 1 to 2: p0 and p1 into |p|^2 and conj(p0) p1
  logic [1:0] b1_object;                   // steps 1 and 9: p1 and r00 into the numerator
  logic [1:0] b1_cross;                    // p0 and -2 r01

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_centre    <= 1'b0;
      a1_square    <= 1'b0;
      a1_product   <= 1'b0;
      a1_pi_re     <= '0;
      a1_pi_im_n   <= '1;
      b1_window    <= '0;
      b_phi        <= '0;
      b1_recip     <= 1'b0;
      b_gain       <= 1'b0;
      a2_centre    <= 1'b0;
      a2_unit      <= 1'b0;
      a2_product_n <= 1'b1;
      a2_weight    <= '0;
      a2_weights   <= 1'b0;
      a2_error     <= 1'b0;
      b2_window_n  <= '1;
      a1_top       <= 1'b0;
      a1_horner    <= 1'b0;
      a2_top_n     <= 1'b1;
      a2_horner_n  <= 1'b1;
      a2_pi        <= 1'b0;
      a2_z         <= 1'b0;
      a1_square_p  <= '0;
      b1_object    <= '0;
      b1_cross     <= '0;
    end else begin
      a1_centre    <= scan_next;
      a1_square    <= fetch_next;
      a1_product   <= product_next || search_product_next
                   || (state == CROSS_PRODUCT && step >= 7'd1 && step <= 7'd10);
      b1_recip     <= gain_next || (objective_next && step_next == 7'd35);
      a2_centre    <= scan_next && (slot_next != 2'd2);
      a2_unit      <= scan_next && (slot_next == 2'd2);
      a2_product_n <= !(product_next || search_product_next
                        || (state == CROSS_PRODUCT && step >= 7'd1 && step <= 7'd10));
      a2_weights   <= error_term_next;
      a2_error     <= update_next;
      b_gain       <= update_next;
      a1_top       <= evaluate_next && (table_order_next == 2'd3);
      a1_horner    <= (evaluate_next && (table_order_next != 2'd3)) || (taps_next && (table_order_next != 2'd2));
      a2_top_n     <= !(evaluate_next && (table_order_next == 2'd3));
      a2_horner_n  <= !((evaluate_next && (table_order_next != 2'd3)) || (taps_next && (table_order_next != 2'd2)));
      a2_pi        <= energy_term_next && (step_next < 7'd10);
      a2_z         <= fetch_next && (step_next >= 7'd2) && (step_next < 7'd10);
      a1_square_p  <= {objective_next && (step_next == 7'd1 || step_next == 7'd2), objective_next && (step_next == 7'd0)};
      b1_object    <= {objective_next && (step_next == 7'd9), objective_next && (step_next == 7'd1)};
      b1_cross     <= {objective_next && (step_next == 7'd10), objective_next && (step_next == 7'd0 || step_next == 7'd2)};
      for (int k = 0; k < 3; k++) begin
        if (k < 2) begin
          b1_window[k] <= scan_next && (slot_next == 2'(k));
        end
        b2_window_n[k] <= !(scan_next && (slot_next == 2'(k)));
      end
      for (int e = 0; e < 10; e++) begin
        a1_pi_re[e]   <= pi_ahead_valid && pi_ahead == 4'(e);
        a1_pi_im_n[e] <= !(pi_ahead_valid && pi_ahead == 4'(e));
        b_phi[e]      <= (fetch_next && pow_source_next * 2 == 4'(e)) || (product_next && product_column_d1 == 4'(e))
                      || (error_term_next && step_next[3:0] == 4'(e));
        a2_weight[e]  <= error_term_next && step_next[3:0] == 4'(e);
      end
    end
  end

  // TABLE INDEX IN REGRESSOR UNITS
  // u = (2i + 1) 2^(INDEX_SHIFT - 10) in Q6.12, limited to 2^18 - 1, or 1.0 in a hold step. The
  // register is zero outside the table update, since it shares the OR multiplexer of operand b.
  logic [26:0]        table_u_wide;
  logic [17:0]        table_u_next;
  logic signed [23:0] table_u;

  always_comb begin
    if (eval_index_shift >= 5'd10) begin
      table_u_wide = 27'({table_index_next, 1'b1}) << (eval_index_shift - 5'd10);
    end else begin
      table_u_wide = 27'({table_index_next, 1'b1}) >> (5'd10 - eval_index_shift);
    end
    // from INDEX_SHIFT 28 every u is at least 2^18, and above it the shift leaves 27 bits
    if (eval_index_shift > 5'd27 || table_u_wide > 27'h003FFFF) begin
      table_u_next = 18'h3FFFF;
    end else begin
      table_u_next = table_u_wide[17:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_u <= '0;
    end else if (taps_next) begin
      table_u <= 24'({point_fraction_next, 4'd0});
    end else if (!evaluate_next) begin
      table_u <= '0;
    end else if (table_hold_next) begin
      table_u <= 24'sd4096;
    end else begin
      table_u <= 24'(table_u_next);
    end
  end

  // PI OF THE ENTRY IN USE
  // The selected entry is saturated into a register ahead of the operand multiplexer. In one
  // cycle the select, the 48-bit multiplexer and the saturation missed setup into m1_a_re by
  // 0.532 ns at the slow corner.
  logic signed [47:0] pi_acc_re;
  logic signed [47:0] pi_acc_im;
  logic signed [31:0] pi_re;
  logic signed [31:0] pi_im;

  always_comb begin
    pi_acc_re = '0;
    pi_acc_im = '0;
    for (int e = 0; e < 10; e++) begin
      pi_acc_re = pi_acc_re | (acc_re[e] & {48{a1_pi_re[e]}});
      pi_acc_im = pi_acc_im | (acc_im[e] & {48{!a1_pi_im_n[e]}});
    end
  end

  logic pi_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pi_re       <= '0;
      pi_im       <= '0;
      pi_overflow <= 1'b0;
    end else begin
      pi_re       <= saturate32(pi_acc_re >>> 6);
      pi_im       <= saturate32(pi_acc_im >>> 6);
      pi_overflow <= outside32(pi_acc_re >>> 6) || outside32(pi_acc_im >>> 6);
    end
  end

  // The register must hold the entry of the state in use, and zero outside the passes that
  // use pi, since it shares the OR multiplexer of the operand with other sources.
  logic [9:0] pi_in_use;

  always_comb begin
    for (int e = 0; e < 10; e++) begin
      pi_in_use[e] = ((state == ERROR_TERM || state == GAIN) && step[3:0] == 4'(e)) || (state == UPDATE && column == 4'(e))
                  || (state == CROSS_PRODUCT && step == 7'(18 + e))
                  || (state == ENERGY_TERM && (step < 7'd10 && step[3:0] == 4'(e) || step == 7'(16 + e)))
                  || (state == OBJECTIVE && (step == 7'(8 + e / 2) && e % 2 == 0 && e <= 4 || step == 7'd35 && e == 6));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(a1_pi_re) == pi_in_use && $past(a1_pi_im_n) == ~pi_in_use)
    else $error("pi select out of step with the sequencer");

  // SHARED READS
  // Both multipliers take the same regressor in the product and error passes, so one read
  // serves both. The weights are read for the error sum and for the weight update, each in a
  // state of its own, so one read serves both.
  logic signed [23:0] phi_read_re;
  logic signed [23:0] phi_read_im;
  logic [9:0]         delta_hit;           // weight update read
  logic signed [31:0] weight_read_re;
  logic signed [31:0] weight_read_im;

  always_comb begin
    phi_read_re    = '0;
    phi_read_im    = '0;
    weight_read_re = '0;
    weight_read_im = '0;
    for (int e = 0; e < 10; e++) begin
      phi_read_re      = phi_read_re | (phi_re[e] & {24{b_phi[e]}});
      phi_read_im      = phi_read_im | (phi_im[e] & {24{b_phi[e]}});
      weight_read_re   = weight_read_re | (w_re[e] & {32{a2_weight[e] || delta_hit[e]}});
      weight_read_im   = weight_read_im | (w_im[e] & {32{a2_weight[e] || delta_hit[e]}});
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   $onehot0({|a2_weight, |delta_hit}))
    else $error("two users of the weight read in one cycle");

  // SEARCH VALUES
  // p and r as pi holds them, their tops as 24-bit operands and -2 r01 for the numerator
  logic signed [31:0] p0_re;
  logic signed [31:0] p0_im;
  logic signed [31:0] p1_re;
  logic signed [31:0] p1_im;
  logic signed [31:0] r00;
  logic signed [31:0] r11;
  logic signed [31:0] r01_re;
  logic signed [31:0] r01_im;
  logic signed [31:0] r10_re;
  logic signed [31:0] r10_im;
  logic signed [23:0] r01_twice_re;        // -2 r01 at the scale of the other tops
  logic signed [23:0] r01_twice_im;

  function automatic logic signed [23:0] negated_top(input logic signed [24:0] top);
    return (top > 25'sh7F_FFFF) ? 24'sh7F_FFFF : top[23:0];
  endfunction

  // -2 r01 is negated as ~x + 1 in a kept prefix adder, to avoid a ripple carry.
  logic [24:0] r01_negated_re;
  logic [24:0] r01_negated_im;

  fit_adder #(
    .WIDTH (25),
    .GROUP (4)
  ) u_negate_re (
    .a        (~25'(pi_re >>> 8)),
    .b        (25'd0),
    .carry_in (1'b1),
    .sum      (r01_negated_re)
  );

  fit_adder #(
    .WIDTH (25),
    .GROUP (4)
  ) u_negate_im (
    .a        (~25'(pi_im >>> 8)),
    .b        (25'd0),
    .carry_in (1'b1),
    .sum      (r01_negated_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_re        <= '0;
      p0_im        <= '0;
      p1_re        <= '0;
      p1_im        <= '0;
      r00          <= '0;
      r11          <= '0;
      r01_re       <= '0;
      r01_im       <= '0;
      r10_re       <= '0;
      r10_im       <= '0;
      r01_twice_re <= '0;
      r01_twice_im <= '0;
    end else begin
      if (state == CROSS_PRODUCT && step == 7'd18) begin
        p1_re <= pi_re;
        p1_im <= pi_im;
      end
      if (state == CROSS_PRODUCT && step == 7'd19) begin
        p0_re <= pi_re;
        p0_im <= pi_im;
      end
      if (state == ENERGY_TERM && step == 7'd16) begin
        if (search_second) begin
          r00 <= pi_re;
        end else begin
          r11 <= pi_re;
        end
      end
      if (state == ENERGY_TERM && step == 7'd17) begin
        if (search_second) begin
          r10_re <= pi_re;
          r10_im <= pi_im;
        end else begin
          r01_re       <= pi_re;
          r01_im       <= pi_im;
          r01_twice_re <= negated_top(r01_negated_re);
          r01_twice_im <= negated_top(r01_negated_im);
        end
      end
    end
  end

  // operand multiplexers
  logic signed [31:0] m1_a_re_next;
  logic signed [31:0] m1_a_im_next;
  logic signed [23:0] m1_b_re_next;
  logic signed [23:0] m1_b_im_next;
  logic signed [31:0] m2_a_re_next;
  logic signed [31:0] m2_a_im_next;
  logic signed [23:0] m2_b_re_next;
  logic signed [23:0] m2_b_im_next;

  always_comb begin
    m1_a_re_next = (32'(centre_power) & {32{a1_centre}}) | (32'(square) & {32{a1_square}})
                 | (p_re_q & {32{a1_product}}) | pi_re;
    m1_a_im_next = (p_im_q & {32{a1_product}}) | pi_im;
    m1_a_re_next = m1_a_re_next | (w_re[8] & {32{a1_top}}) | (saturate32(acc_re[0]) & {32{a1_horner}});
    m1_a_im_next = m1_a_im_next | (w_im[8] & {32{a1_top}}) | (saturate32(acc_im[0]) & {32{a1_horner}});

    m1_b_re_next = (24'(window[0]) & {24{b1_window[0]}}) | (24'(window[4]) & {24{b1_window[1]}})
                 | (24'(window[8]) & {24{a2_unit}}) | (24'(recip_value) & {24{b1_recip}});
    m1_b_im_next = (24'(window[1]) & {24{b1_window[0]}}) | (24'(window[5]) & {24{b1_window[1]}}) | phi_read_im;
    m1_b_re_next = m1_b_re_next | phi_read_re | (g_re[0] & {24{b_gain}}) | table_u;
    m1_b_im_next = m1_b_im_next | (g_im[0] & {24{b_gain}});

    // window sums, taps and the objective
    m1_a_re_next = m1_a_re_next | (32'($signed(stage_a_first[23:12])) <<< 12) | farrow_top_first;
    m1_a_im_next = m1_a_im_next | (32'($signed(stage_a_first[11:0])) <<< 12);
    m1_a_re_next = m1_a_re_next | (32'(p0_re >>> 11) & {32{a1_square_p[0]}}) | (32'(p1_re >>> 11) & {32{a1_square_p[1]}});
    m1_a_im_next = m1_a_im_next | (32'(p0_im >>> 11) & {32{a1_square_p[0]}}) | (32'(p1_im >>> 11) & {32{a1_square_p[1]}});
    m1_b_re_next = m1_b_re_next | 24'($signed(stage_b_first[25:13])) | tap_first;
    m1_b_im_next = m1_b_im_next | 24'($signed(stage_b_first[12:0]));
    m1_b_re_next = m1_b_re_next | (24'(p0_re >>> 9) & {24{b1_cross[0]}}) | (24'(p1_re >>> 9) & {24{b1_object[0]}})
                 | (24'(r11 >>> 9) & {24{search_start}}) | (24'(r00 >>> 9) & {24{b1_object[1]}})
                 | (r01_twice_re & {24{b1_cross[1]}});
    m1_b_im_next = m1_b_im_next | (24'(p0_im >>> 9) & {24{b1_cross[0]}}) | (24'(p1_im >>> 9) & {24{b1_object[0]}})
                 | (r01_twice_im & {24{b1_cross[1]}});

    m2_a_re_next = (32'(centre_power) & {32{a2_centre}}) | (32'sd4096 & {32{a2_unit}})
                 | (p2_re_q & {32{!a2_product_n}}) | (error_re & {32{a2_error}});
    m2_a_im_next = (p2_im_q & {32{!a2_product_n}}) | (error_im & {32{a2_error}}) | (weight_read_im & {32{a2_weights}});
    m2_a_re_next = m2_a_re_next | (weight_read_re & {32{a2_weights}});
    m2_a_re_next = m2_a_re_next | (w_re[9] & {32{!a2_top_n}}) | (saturate32(acc_re[1]) & {32{!a2_horner_n}});
    m2_a_im_next = m2_a_im_next | (w_im[9] & {32{!a2_top_n}}) | (saturate32(acc_im[1]) & {32{!a2_horner_n}});

    m2_b_re_next = (24'(window[2]) & {24{!b2_window_n[0]}}) | (24'(window[6]) & {24{!b2_window_n[1]}})
                 | (24'(window[4]) & {24{!b2_window_n[2]}});
    m2_b_im_next = (24'(window[3]) & {24{!b2_window_n[0]}}) | (24'(window[7]) & {24{!b2_window_n[1]}})
                 | (24'(centre_power) & {24{!b2_window_n[2]}}) | (phi_read_im & {24{!a2_z}});
    m2_b_re_next = m2_b_re_next | (phi_read_re & {24{!a2_z}}) | (g_re[0] & {24{b_gain}}) | table_u;
    m2_b_im_next = m2_b_im_next | (g_im[0] & {24{b_gain}});

    // The swapped parts of r01 and r10 give -Re(r01 r10) without a negation.
    m2_a_re_next = m2_a_re_next | (32'($signed(stage_a_second[23:12])) <<< 12) | farrow_top_second
                 | (pi_re & {32{a2_pi}}) | ((32'($signed(pd_q[23:12])) <<< 12) & {32{a2_z}})
                 | (r00 & {32{a1_square_p[0]}}) | (r01_im & {32{b1_object[0]}});
    m2_a_im_next = m2_a_im_next | (32'($signed(stage_a_second[11:0])) <<< 12)
                 | (pi_im & {32{a2_pi}}) | ((32'($signed(pd_q[11:0])) <<< 12) & {32{a2_z}})
                 | (r01_re & {32{b1_object[0]}});
    m2_b_re_next = m2_b_re_next | 24'($signed(stage_b_second[25:13])) | tap_second
                 | (24'(r11 >>> 9) & {24{a1_square_p[0]}}) | (24'(r10_im >>> 9) & {24{b1_object[0]}});
    m2_b_im_next = m2_b_im_next | 24'($signed(stage_b_second[12:0])) | (24'(r10_re >>> 9) & {24{b1_object[0]}});
  end

  // Every tag is invalid outside the issuing states, so the operands there are never used.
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
      for (int s = 0; s <= LATENCY; s++) begin
        m1_tag[s] <= '0;
        m2_tag[s] <= '0;
      end
    end else begin
      m1_tag[0] <= m1_issue;
      m2_tag[0] <= m2_issue;
      m1_round  <= (m1_issue.kind == OP_POW);
      m2_round  <= (m2_issue.kind == OP_WUPD);
      for (int s = 1; s <= LATENCY; s++) begin
        m1_tag[s] <= m1_tag[s - 1];
        m2_tag[s] <= m2_tag[s - 1];
      end
      m1_a_re   <= m1_a_re_next;
      m1_a_im   <= m1_a_im_next;
      m1_b_re   <= m1_b_re_next;
      m1_b_im   <= m1_b_im_next;
      m2_a_re   <= m2_a_re_next;
      m2_a_im   <= m2_a_im_next;
      m2_b_re   <= m2_b_re_next;
      m2_b_im   <= m2_b_im_next;
      m1_conj_a <= (state == UPDATE) || ((state == PRODUCT || state == SEARCH_PRODUCT) && product_lower_d2[0]);
      m1_conj_b <= (state == ERROR_TERM) || (state == SUMS) || (state == OBJECTIVE && step <= 7'd2);
      m2_conj_a <= (state == PRODUCT || state == SEARCH_PRODUCT) && product_lower_d2[1];
      m2_conj_b <= ((state == UPDATE) && (row == column)) || (state == SUMS);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   a1_product == (state == PRODUCT || state == SEARCH_PRODUCT || (state == CROSS_PRODUCT && step >= 7'd2 && step <= 7'd11))
                   && a1_square == (state == FETCH) && b1_recip == (state == GAIN || (state == OBJECTIVE && step == 7'd35)))
    else $error("operand selects out of step with the sequencer");

  // MULTIPLIERS
  logic datapath_clk;

  clock_gate u_gate_datapath (
    .clk         (clk),
    .rst_n       (rst_n),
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


  assign m1_result = m1_tag[LATENCY];
  assign m2_result = m2_tag[LATENCY];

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
  // Each multiplier has one 48-bit adder and owns half of the accumulators, the first the even
  // ones and the second the odd ones. Every accumulation is a run of consecutive products into
  // one accumulator: a scan pass (0, 2, 4 and 1, 3, 5), a row of the product pass, or the
  // denominator and error sums under index 10 (first) and 11 (second), which no accumulator
  // decodes. The run starts from zero and its sum stays in the adder's loop, so no
  // accumulator is ever read back into an adder or cleared.
  logic signed [47:0] acc_first_re;
  logic signed [47:0] acc_first_im;
  logic signed [47:0] acc_second_re;
  logic signed [47:0] acc_second_im;

  // Each adder works on an operand register that is loaded one cycle ahead with the sum of
  // the current cycle when the next product continues the run, and with zero otherwise. The
  // selects are registered from the tags a cycle early, with a complemented copy for the
  // imaginary part, since synthesis merges flops with equal inputs.
  function automatic logic accumulates(input tag_t tag);
    return tag.valid && (tag.kind == OP_ACC || tag.kind == OP_DSUM || tag.kind == OP_ESUM || tag.kind == OP_INTERP);
  endfunction

  function automatic logic hits(input tag_t tag, input int position);
    return accumulates(tag) && (tag.index == 4'(position));
  endfunction

  // A Horner step adds its weight, not the running sum, and rounds the product at bit 12
  // through the carry in, so it lands in acc[0] or acc[1] as a run of its own.
  function automatic logic horner(input tag_t tag);
    return tag.valid && (tag.kind == OP_HORNER || tag.kind == OP_FARROW);
  endfunction

  function automatic logic table_step(input tag_t tag);
    return tag.valid && (tag.kind == OP_HORNER);
  endfunction

  tag_t       first_write;
  tag_t       second_write;
  tag_t       first_next;
  tag_t       second_next;
  logic [9:0] hit_q;                       // accumulator clock gates
  logic [1:0] forward_q;                   // first, second
  logic [1:0] forward_n;
  logic [1:0] forward_early;
  logic [1:0] horner_q;                    // first, second
  logic [3:0] horner_weight_first;         // step k of the product arriving next
  logic [3:0] horner_weight_second;
  logic [3:0] horner_weight_first_n;       // imaginary parts
  logic [3:0] horner_weight_second_n;
  logic signed [31:0] farrow_weight_first; // c_k << 8 of the tap of the product arriving next
  logic signed [31:0] farrow_weight_second;

  assign first_write   = m1_tag[LATENCY - 1];
  assign second_write  = m2_tag[LATENCY - 1];
  assign first_next    = m1_tag[LATENCY - 2];
  assign second_next   = m2_tag[LATENCY - 2];
  assign forward_early = {accumulates(second_next) && accumulates(second_write) && (second_next.index == second_write.index),
                          accumulates(first_next) && accumulates(first_write) && (first_next.index == first_write.index)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q     <= '0;
      forward_q <= '0;
      forward_n <= '1;
      horner_q  <= '0;
      horner_weight_first    <= '0;
      horner_weight_second   <= '0;
      horner_weight_first_n  <= '1;
      horner_weight_second_n <= '1;
      farrow_weight_first    <= '0;
      farrow_weight_second   <= '0;
    end else begin
      for (int e = 0; e < 10; e++) begin
        hit_q[e] <= (e % 2 == 0) ? hits(first_write, e) : hits(second_write, e);
      end
      hit_q[0]  <= hits(first_write, 0) || (horner(first_write) && first_write.index == 4'd0);
      hit_q[1]  <= hits(second_write, 1) || (horner(second_write) && second_write.index == 4'd1);
      forward_q <= forward_early;
      forward_n <= ~forward_early;
      horner_q  <= {horner(second_write), horner(first_write)};
      for (int k = 0; k < 4; k++) begin
        horner_weight_first[k]    <= table_step(first_next) && (first_next.address == 6'(k));
        horner_weight_second[k]   <= table_step(second_next) && (second_next.address == 6'(k));
        horner_weight_first_n[k]  <= !(table_step(first_next) && (first_next.address == 6'(k)));
        horner_weight_second_n[k] <= !(table_step(second_next) && (second_next.address == 6'(k)));
      end
      farrow_weight_first  <= '0;
      farrow_weight_second <= '0;
      if (first_next.valid && first_next.kind == OP_FARROW) begin
        farrow_weight_first <= 32'(FARROW[first_next.address[1:0]][first_next.address[4:3]]) <<< 8;
      end
      if (second_next.valid && second_next.kind == OP_FARROW) begin
        farrow_weight_second <= 32'(FARROW[second_next.address[1:0]][4 + second_next.address[4:3]]) <<< 8;
      end
    end
  end

  // weight of the Horner step, w_(k,0) on the first multiplier and w_(k,1) on the second
  logic signed [31:0] step_weight_first_re;
  logic signed [31:0] step_weight_first_im;
  logic signed [31:0] step_weight_second_re;
  logic signed [31:0] step_weight_second_im;

  always_comb begin
    step_weight_first_re  = '0;
    step_weight_first_im  = '0;
    step_weight_second_re = '0;
    step_weight_second_im = '0;
    for (int k = 0; k < 4; k++) begin
      step_weight_first_re  = step_weight_first_re | (w_re[2 * k] & {32{horner_weight_first[k]}});
      step_weight_first_im  = step_weight_first_im | (w_im[2 * k] & {32{!horner_weight_first_n[k]}});
      step_weight_second_re = step_weight_second_re | (w_re[2 * k + 1] & {32{horner_weight_second[k]}});
      step_weight_second_im = step_weight_second_im | (w_im[2 * k + 1] & {32{!horner_weight_second_n[k]}});
    end
  end

  // operand registers
  logic signed [47:0] operand_first_re;
  logic signed [47:0] operand_first_im;
  logic signed [47:0] operand_second_re;
  logic signed [47:0] operand_second_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_first_re  <= '0;
      operand_first_im  <= '0;
      operand_second_re <= '0;
      operand_second_im <= '0;
    end else begin
      operand_first_re  <= (acc_first_re & {48{forward_q[0]}}) | 48'(step_weight_first_re) | 48'(farrow_weight_first);
      operand_first_im  <= (acc_first_im & {48{!forward_n[0]}}) | 48'(step_weight_first_im);
      operand_second_re <= (acc_second_re & {48{forward_q[1]}}) | 48'(step_weight_second_re) | 48'(farrow_weight_second);
      operand_second_im <= (acc_second_im & {48{!forward_n[1]}}) | 48'(step_weight_second_im);
    end
  end

  fit_adder #(
    .GROUP (4)
  ) u_add_first_re (
    .a        (operand_first_re),
    .b        (m1_scaled_re),
    .carry_in (m1_p_re[11] && horner_q[0]),
    .sum      (acc_first_re)
  );

  fit_adder #(
    .GROUP (4)
  ) u_add_first_im (
    .a        (operand_first_im),
    .b        (m1_scaled_im),
    .carry_in (m1_p_im[11] && horner_q[0]),
    .sum      (acc_first_im)
  );

  fit_adder #(
    .GROUP (4)
  ) u_add_second_re (
    .a        (operand_second_re),
    .b        (m2_scaled_re),
    .carry_in (m2_p_re[11] && horner_q[1]),
    .sum      (acc_second_re)
  );

  fit_adder #(
    .GROUP (4)
  ) u_add_second_im (
    .a        (operand_second_im),
    .b        (m2_scaled_im),
    .carry_in (m2_p_im[11] && horner_q[1]),
    .sum      (acc_second_im)
  );

  for (genvar e = 0; e < 10; e++) begin : g_acc
    logic acc_clk;

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (hit_q[e]),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_re[e] <= '0;
        acc_im[e] <= '0;
      end else begin
        acc_re[e] <= (e % 2 == 0) ? acc_first_re : acc_second_re;
        acc_im[e] <= (e % 2 == 0) ? acc_first_im : acc_second_im;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(accumulates(first_write) && first_write.index < 4'd10 && first_write.index[0])
                   && !(accumulates(second_write) && second_write.index < 4'd10 && !second_write.index[0]))
    else $error("accumulator hit by the multiplier that does not own it");

  // A run must be one block of consecutive products, so an index never comes back after a gap.
  logic [11:0] first_done;
  logic [11:0] second_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_done  <= '0;
      second_done <= '0;
    end else if (state == CAPTURE_WAIT || (state == FETCH && step == 7'd0) || (state == SUMS && scan_index == 9'd0)
                 || state == POINT || (state == SEARCH_PRODUCT && step == 7'd0) || (state == ENERGY_TERM && step == 7'd0)
                 || (state == OBJECTIVE && step == 7'd0) || (state == PRODUCT && step == 7'd0)) begin
      first_done  <= '0;
      second_done <= '0;
    end else begin
      if (accumulates(first_write) && !(accumulates(first_next) && first_next.index == first_write.index)) begin
        first_done[first_write.index] <= 1'b1;
      end
      if (accumulates(second_write) && !(accumulates(second_next) && second_next.index == second_write.index)) begin
        second_done[second_write.index] <= 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(accumulates(first_write) && first_done[first_write.index])
                   && !(accumulates(second_write) && second_done[second_write.index]))
    else $error("accumulator run split in two: state %0d step %0d index %0d %0d", state, step, first_write.index,
                second_write.index);

  // TABLE WORDS
  // The last sum of an index is rounded and saturated straight from its accumulator. Limiting
  // the 48-bit sum to Q2.14 gives the same word as saturating it to 32 bits first.
  // The range is judged from the bits above the word before rounding, which leaves a 16-bit
  // increment in series. Only 0x7FFF rounds out of the word, and a sum below -0x8000 never
  // rounds above it, so the rounding bit matters at the top end alone.
  function automatic logic [15:0] table_part(input logic signed [47:0] value);
    logic above_word;                      // bits 46:21 not a sign extension
    logic word_full;                       // bits 20:6 all ones
    above_word = value[47] ? (value[46:21] != '1) : (value[46:21] != '0);
    word_full  = (value[20:6] == '1);
    if (!value[47] && (above_word || (word_full && value[5]))) begin
      return 16'h7FFF;
    end else if (value[47] && above_word) begin
      return 16'h8000;
    end else begin
      return value[21:6] + 16'(value[5]);
    end
  endfunction

  logic table_last;                        // acc[0] and acc[1] hold the last sum of an index
  logic table_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_last <= 1'b0;
      eval_valid <= 1'b0;
    end else begin
      table_last <= table_step(m1_result) && m1_result.diagonal;
      eval_valid <= table_last;
    end
  end

  clock_gate u_gate_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (table_last),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_word0 <= '0;
      eval_word1 <= '0;
    end else begin
      eval_word0 <= {table_part(acc_re[0]), table_part(acc_im[0])};
      eval_word1 <= {table_part(acc_re[1]), table_part(acc_im[1])};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(horner(m1_result) || horner(m2_result))
                   || (horner(m1_result) && horner(m2_result) && m1_result.diagonal == m2_result.diagonal
                       && m1_result.index == 4'd0 && m2_result.index == 4'd1))
    else $error("Horner steps of the two tables out of step");

  // The interpolated z is rounded at bit 14 and limited to 12 bits. The limits are tested on the
  // value before rounding, so that the carry of the rounding runs through 12 bits, not 35.
  function automatic logic signed [11:0] interpolated(input logic signed [47:0] value);
    logic [33:0] truncated;
    logic        half;
    logic        above;
    logic        below;
    logic        edge_below;               // truncated value -2049
    truncated  = value[47:14];
    half       = value[13];
    edge_below = (&truncated[33:12]) && !truncated[11] && (&truncated[10:0]);
    above      = !truncated[33] && ((|truncated[32:11]) || ((&truncated[10:0]) && half));
    below      = truncated[33] && !(&truncated[32:11]) && !(edge_below && half);
    if (above) begin
      return 12'sd2047;
    end else if (below) begin
      return -12'sd2048;
    end else begin
      return truncated[11:0] + 12'(half);
    end
  endfunction

  // DENOMINATOR AND ERROR SUMS
  // The error is subtracted in DENOMINATOR and saturated in the cycle after it, which is
  // long before the weight update reads it.
  logic signed [47:0] error_diff_re;
  logic signed [47:0] error_diff_im;
  logic               error_ready;
  logic               error_overflow;

  logic signed [47:0] error_diff_re_next;
  logic signed [47:0] error_diff_im_next;

  fit_adder #(
    .GROUP (4)
  ) u_error_re (
    .a        (48'(z_i) <<< 15),
    .b        (~esum_re),
    .carry_in (1'b1),
    .sum      (error_diff_re_next)
  );

  fit_adder #(
    .GROUP (4)
  ) u_error_im (
    .a        (48'(z_q) <<< 15),
    .b        (~esum_im),
    .carry_in (1'b1),
    .sum      (error_diff_im_next)
  );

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
      error_overflow <= 1'b0;
    end else begin
      if (m1_result.valid && m1_result.kind == OP_DSUM) begin
        dsum <= acc_first_re;
      end
      if (m2_result.valid && (m2_result.kind == OP_ESUM || m2_result.kind == OP_INTERP)) begin
        esum_re <= acc_second_re;
        esum_im <= acc_second_im;
      end
      error_ready <= (state == DENOMINATOR);
      if (state == DENOMINATOR) begin
        error_diff_re <= error_diff_re_next;
        error_diff_im <= error_diff_im_next;
      end
      if (error_ready) begin
        error_re <= saturate32(error_diff_re >>> 6);
        error_im <= saturate32(error_diff_im >>> 6);
      end
      error_overflow <= error_ready && (outside32(error_diff_re >>> 6) || outside32(error_diff_im >>> 6));
    end
  end

  // RECIPROCAL OF D
  fit_reciprocal u_reciprocal (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .start       (gain_start || search_start),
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

  assign phi_load = (state == FETCH) && (step == 7'd5);
  assign pow_hit  = m1_result.valid && (m1_result.kind == OP_POW);

  // pow_round is at most 37 bits wide, so the 48-bit compare sees all of it.
  logic regressor_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regressor_overflow <= 1'b0;
    end else begin
      regressor_overflow <= pow_hit && (outside24(48'(pow_round_re)) || outside24(48'(pow_round_im)));
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_phi
    logic current_clk;
    logic previous_clk;
    logic current_write;

    assign current_write = (k == 0) ? phi_load : (pow_hit && (m1_result.index == 4'(k)));

    clock_gate u_gate_current (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (current_write),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    clock_gate u_gate_previous (
      .clk         (clk),
      .rst_n       (rst_n),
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
  // The product is shifted by msb - 3 and rounded by one more bit in the next cycle. The
  // rounded gain is in range when the shifted value x lies in [-2^24, 2^24 - 2], and
  // x = -2^24 - 1 rounds to the negative limit anyway, so only the low 25 bits of x are kept,
  // with two flags that decide the saturation.
  typedef struct packed {
    logic        high;                     // x >= 2^24 - 1
    logic        low;                      // x < -2^24
    logic [24:0] bits;                     // x[24:0]
  } gain_part_t;

  function automatic gain_part_t gain_part(input logic signed [56:0] shifted);
    logic top_zeros;
    logic fits;
    gain_part_t part;
    top_zeros = (shifted[56:25] == 32'd0);
    fits      = (top_zeros && !shifted[24]) || ((shifted[56:25] == '1) && shifted[24]);
    part.high = (!shifted[56] && !fits) || (top_zeros && !shifted[24] && (shifted[23:0] == '1));
    part.low  = shifted[56] && !fits;
    part.bits = shifted[24:0];
    return part;
  endfunction

  function automatic logic signed [23:0] gain_saturate(input logic high, input logic low, input logic [23:0] value);
    if (high) begin
      return 24'sh7F_FFFF;
    end else if (low) begin
      return -24'sh80_0000;
    end else begin
      return value;
    end
  endfunction

  gain_part_t  gain_shifted_re;
  gain_part_t  gain_shifted_im;
  logic        gain_valid;
  logic [3:0]  gain_index;
  logic [4:0]  gain_shift;                 // msb - 25
  logic signed [34:0] gain_high_re;        // product >>> 22
  logic signed [34:0] gain_high_im;

  // The denominator is at least lambda, above 2^25, so msb - 3 is never below 22 and the first
  // 22 bits of the shift are fixed.
  assign gain_shift   = objective_mode ? 5'(recip_msb - 6'(25 + OBJECT_GAIN)) : 5'(recip_msb - 6'd25);
  assign gain_high_re = m1_p_re[56:22];
  assign gain_high_im = m1_p_im[56:22];

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(m1_result.valid && m1_result.kind == OP_GAIN) || (recip_msb >= 6'd25))
    else $error("gain denominator below 2^25");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(m1_result.valid && m1_result.kind == OP_OBJECT) || (recip_msb >= 6'(25 + OBJECT_GAIN)))
    else $error("objective denominator below its limit");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_shifted_re <= '0;
      gain_shifted_im <= '0;
      gain_valid      <= 1'b0;
      gain_index      <= '0;
    end else begin
      gain_valid <= m1_result.valid && (m1_result.kind == OP_GAIN);
      gain_index <= m1_result.index;
      gain_shifted_re <= gain_part(57'(gain_high_re >>> gain_shift));
      gain_shifted_im <= gain_part(57'(gain_high_im >>> gain_shift));
    end
  end

  // OBJECTIVE VALUE
  // The objective leaves the gain shifter with 33 bits and two range flags, and it is rounded
  // by one more bit into 32 bits in the next cycle.
  logic signed [56:0] objective_wide;
  logic [32:0]        objective_bits;
  logic               objective_high;
  logic               objective_low;
  logic               objective_ready;
  logic               objective_top_zeros;
  logic               objective_fits;
  logic signed [31:0] objective_value;
  logic [32:0]        objective_plus_one;

  assign objective_wide      = 57'(gain_high_re >>> gain_shift);
  assign objective_top_zeros = (objective_wide[56:33] == '0);
  assign objective_fits      = (objective_top_zeros && !objective_wide[32]) || ((objective_wide[56:33] == '1) && objective_wide[32]);

  // A plain increment maps to a 33-stage ripple carry.
  fit_adder #(
    .WIDTH (33),
    .GROUP (4)
  ) u_objective_round (
    .a        (objective_bits),
    .b        (33'd0),
    .carry_in (1'b1),
    .sum      (objective_plus_one)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      objective_bits  <= '0;
      objective_high  <= 1'b0;
      objective_low   <= 1'b0;
      objective_ready <= 1'b0;
      objective_value <= '0;
    end else begin
      objective_ready <= m1_result.valid && (m1_result.kind == OP_OBJECT);
      if (m1_result.valid && m1_result.kind == OP_OBJECT) begin
        objective_bits <= objective_wide[32:0];
        objective_high <= (!objective_wide[56] && !objective_fits)
                       || (objective_top_zeros && !objective_wide[32] && objective_wide[31:0] == '1);
        objective_low  <= objective_wide[56] && !objective_fits;
      end
      if (objective_ready) begin
        if (objective_high) begin
          objective_value <= 32'sh7FFF_FFFF;
        end else if (objective_low) begin
          objective_value <= -32'sh8000_0000;
        end else begin
          objective_value <= objective_plus_one[32:1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      objective_minus  <= '0;
      objective_centre <= '0;
      objective_plus   <= '0;
    end else if (state == OBJECTIVE && step == 7'(OBJECT_LAST)) begin
      case (search_point)
        2'd0: objective_minus <= objective_value;
        2'd1: objective_centre <= objective_value;
        default: objective_plus <= objective_value;
      endcase
    end
  end

  // rounding
  logic [23:0] gain_rounded_re;
  logic [23:0] gain_rounded_im;
  logic [1:0]  gain_range_re;              // high, low
  logic [1:0]  gain_range_im;
  logic        gain_rounded_valid;
  logic [3:0]  gain_rounded_index;
  logic [24:0] gain_plus_re;
  logic [24:0] gain_plus_im;

  assign gain_plus_re = gain_shifted_re.bits + 25'd1;
  assign gain_plus_im = gain_shifted_im.bits + 25'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_rounded_re    <= '0;
      gain_rounded_im    <= '0;
      gain_range_re      <= '0;
      gain_range_im      <= '0;
      gain_rounded_valid <= 1'b0;
      gain_rounded_index <= '0;
    end else begin
      gain_rounded_re    <= gain_plus_re[24:1];
      gain_rounded_im    <= gain_plus_im[24:1];
      gain_range_re      <= {gain_shifted_re.high, gain_shifted_re.low};
      gain_range_im      <= {gain_shifted_im.high, gain_shifted_im.low};
      gain_rounded_valid <= gain_valid;
      gain_rounded_index <= gain_index;
    end
  end

  logic signed [23:0] gain_next_re;
  logic signed [23:0] gain_next_im;

  assign gain_next_re = gain_saturate(gain_range_re[1], gain_range_re[0], gain_rounded_re);
  assign gain_next_im = gain_saturate(gain_range_im[1], gain_range_im[0], gain_rounded_im);

  // The range flags are registered already. Note that the low flag also marks -2^24 - 1,
  // which rounds to the limit.
  logic gain_overflow;

  assign gain_overflow = gain_rounded_valid && (|gain_range_re || |gain_range_im);

  // The gains form a shift register that only g[0] reads. The gain pass shifts them in in
  // index order, and the update pass rotates them by one at the end of every row, so that
  // g[0] holds the gain of the row in use.
  logic       gain_shift_in;
  logic       gain_rotate;
  logic       gain_clk;
  logic [3:0] gain_count;                  // order check

  assign gain_shift_in = gain_rounded_valid;
  assign gain_rotate   = (state == UPDATE) && (step < 7'd55) && (column == 4'd9) && (row != 4'd9);

  clock_gate u_gate_gain (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (gain_shift_in || gain_rotate),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 10; e++) begin
        g_re[e] <= '0;
        g_im[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 9; e++) begin
        g_re[e] <= g_re[e + 1];
        g_im[e] <= g_im[e + 1];
      end
      g_re[9] <= gain_shift_in ? gain_next_re : g_re[0];
      g_im[9] <= gain_shift_in ? gain_next_im : g_im[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_count <= '0;
    end else if (gain_shift_in) begin
      gain_count <= (gain_count == 4'd9) ? 4'd0 : gain_count + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !gain_shift_in || (gain_rounded_index == gain_count && state == GAIN))
    else $error("gain written out of index order");

  // WEIGHT UPDATE
  // The write selects are complements of the read selects, so that each has 64 loads.
  logic signed [38:0] delta_re;
  logic signed [38:0] delta_im;
  logic [9:0]         delta_skip;          // write

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_re    <= '0;
      delta_im    <= '0;
      delta_hit   <= '0;
      delta_skip  <= '1;
    end else begin
      for (int e = 0; e < 10; e++) begin
        delta_hit[e]  <= m2_result.valid && (m2_result.kind == OP_WUPD) && (m2_result.index == 4'(e));
        delta_skip[e] <= !(m2_result.valid && (m2_result.kind == OP_WUPD) && (m2_result.index == 4'(e)));
      end
      delta_re    <= 39'(m2_p_re >>> 18);
      delta_im    <= 39'(m2_p_im >>> 18);
    end
  end


  // The selected weight is registered, then the sum, which is saturated in the next cycle.
  // The update pass gives each weight one update per sample, so no weight is read while
  // its own sum is in flight.
  logic signed [31:0] weight_base_re;
  logic signed [31:0] weight_base_im;
  logic signed [38:0] weight_delta_re;
  logic signed [38:0] weight_delta_im;
  logic [9:0]         weight_pending;
  logic [9:0]         weight_pending_skip;
  logic signed [39:0] weight_sum_re;       // 32-bit weight plus 39-bit delta
  logic signed [39:0] weight_sum_im;
  logic [9:0]         weight_write;
  logic [9:0]         weight_skip;
  logic signed [39:0] weight_sum_re_next;
  logic signed [39:0] weight_sum_im_next;

  fit_adder #(
    .WIDTH (40),
    .GROUP (4)
  ) u_add_weight_re (
    .a        (40'(weight_base_re)),
    .b        (40'(weight_delta_re)),
    .carry_in (1'b0),
    .sum      (weight_sum_re_next)
  );

  fit_adder #(
    .WIDTH (40),
    .GROUP (4)
  ) u_add_weight_im (
    .a        (40'(weight_base_im)),
    .b        (40'(weight_delta_im)),
    .carry_in (1'b0),
    .sum      (weight_sum_im_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_base_re      <= '0;
      weight_base_im      <= '0;
      weight_delta_re     <= '0;
      weight_delta_im     <= '0;
      weight_pending      <= '0;
      weight_pending_skip <= '1;
      weight_sum_re       <= '0;
      weight_sum_im       <= '0;
      weight_write        <= '0;
      weight_skip         <= '1;
    end else begin
      weight_base_re      <= weight_read_re;
      weight_base_im      <= weight_read_im;
      weight_delta_re     <= delta_re;
      weight_delta_im     <= delta_im;
      weight_pending      <= delta_hit;
      weight_pending_skip <= delta_skip;
      weight_sum_re       <= weight_sum_re_next;
      weight_sum_im       <= weight_sum_im_next;
      weight_write        <= weight_pending;
      weight_skip         <= weight_pending_skip;
    end
  end

  logic signed [31:0] weight_next_re;
  logic signed [31:0] weight_next_im;

  assign weight_next_re = saturate32(48'(weight_sum_re));
  assign weight_next_im = saturate32(48'(weight_sum_im));

  logic weight_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_overflow <= 1'b0;
    end else begin
      weight_overflow <= |weight_write && (outside32(48'(weight_sum_re)) || outside32(48'(weight_sum_im)));
    end
  end

  // A cleared weight loads the zero of its unselected write multiplexer, so the clear
  // reaches only the clock gates.
  for (genvar e = 0; e < 10; e++) begin : g_weight
    logic weight_clk;

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (weight_write[e] || weight_clear),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        w_re[e] <= '0;
        w_im[e] <= '0;
      end else begin
        w_re[e] <= weight_next_re & {32{!weight_skip[e]}};
        w_im[e] <= weight_next_im & {32{!weight_skip[e]}};
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !((done_pulse || eval_start) && |(delta_hit | weight_pending | weight_write)))
    else $error("weight update still in flight at the end of the fit");

  assert property (@(posedge clk) disable iff (!rst_n)
                   weight_clear == (state == PMAT_INIT))
    else $error("weight clear out of step with the sequencer");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(weight_clear && |(weight_pending | weight_write)))
    else $error("weight update while the weights clear");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(|(delta_hit & (weight_pending | weight_write))))
    else $error("weight read while its update is in flight");

  // P UPDATE LOOP
  // read P (cycle 0), register it (1), subtract and shift (2), divide by lambda and round (3),
  // saturate and write (4)
  // Each part of conj(pi_j) g_i is within 2^55, so the difference t = 64 P - product / 2^12 is
  // within 2^44 and t (1 + 2^-s + 2^-2s) + 32 within 2^45. The path is 45 and 46 bits wide.
  logic [91:0]        update_level_re;     // first carry-save level, sum and carry
  logic [91:0]        update_level_im;
  logic signed [39:0] update_rounded_re;
  logic signed [39:0] update_rounded_im;
  logic [1:0]         update_valid;
  logic [5:0]         update_address [2];
  logic [1:0]         update_diagonal;
  logic signed [44:0] update_diff_re_next;
  logic signed [44:0] update_diff_im_next;

  fit_adder #(
    .WIDTH (45),
    .GROUP (4)
  ) u_subtract_re (
    .a        (45'(p_re_q) <<< 6),
    .b        (~m1_scaled_re[44:0]),
    .carry_in (1'b1),
    .sum      (update_diff_re_next)
  );

  fit_adder #(
    .WIDTH (45),
    .GROUP (4)
  ) u_subtract_im (
    .a        (45'(p_im_q) <<< 6),
    .b        (~m1_scaled_im[44:0]),
    .carry_in (1'b1),
    .sum      (update_diff_im_next)
  );

  // t + (t >>> s) + (t >>> 2s) + 32 as two carry-save levels and one prefix adder, all modulo
  // 2^46, so the rounded value is bit 6 up of the sum. The shifts and the first level are taken
  // in the cycle of the subtraction, which has time to spare, and keep the fanout of the
  // shift registers out of the rounding cycle.
  function automatic logic [91:0] lambda_level(input logic signed [44:0] difference, input logic [3:0] shift_amount,
                                                input logic [4:0] double_amount);
    logic signed [45:0] value;
    logic [45:0] first;
    logic [45:0] second;
    logic [45:0] third;
    value  = 46'(difference);
    first  = value;
    second = value >>> shift_amount;
    third  = value >>> double_amount;
    return {first ^ second ^ third, ((first & second) | (first & third) | (second & third)) << 1};
  endfunction

  function automatic logic [91:0] lambda_terms(input logic [91:0] level);
    logic [45:0] level_sum;
    logic [45:0] level_carry;
    level_sum   = level[91:46];
    level_carry = level[45:0];
    return {level_sum ^ level_carry ^ 46'd32,
            ((level_sum & level_carry) | ((level_sum | level_carry) & 46'd32)) << 1};
  endfunction

  logic [91:0]        update_terms_re;
  logic [91:0]        update_terms_im;
  logic [45:0]        update_sum_re;
  logic [45:0]        update_sum_im;

  // The lambda shift is constant through a fit, but it selects in four shifters of 46 bits.
  // Each shifter has its own copy, and the imaginary part takes complements so that
  // synthesis keeps the copies apart.
  logic [3:0] shift_re;
  logic [4:0] double_re;
  logic [3:0] shift_im_n;
  logic [4:0] double_im_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_re    <= 4'd8;
      double_re   <= 5'd16;
      shift_im_n  <= ~4'd8;
      double_im_n <= ~5'd16;
    end else begin
      shift_re    <= shift_next;
      double_re   <= 5'(shift_next) << 1;
      shift_im_n  <= ~shift_next;
      double_im_n <= ~(5'(shift_next) << 1);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   shift_re == shift && double_re == 5'(shift) << 1 && shift_im_n == ~shift && double_im_n == ~(5'(shift) << 1))
    else $error("lambda shift copies differ");

  assign update_terms_re = lambda_terms(update_level_re);
  assign update_terms_im = lambda_terms(update_level_im);

  fit_adder #(
    .WIDTH (46),
    .GROUP (4)
  ) u_lambda_re (
    .a        (update_terms_re[91:46]),
    .b        (update_terms_re[45:0]),
    .carry_in (1'b0),
    .sum      (update_sum_re)
  );

  fit_adder #(
    .WIDTH (46),
    .GROUP (4)
  ) u_lambda_im (
    .a        (update_terms_im[91:46]),
    .b        (update_terms_im[45:0]),
    .carry_in (1'b0),
    .sum      (update_sum_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_level_re   <= '0;
      update_level_im   <= '0;
      update_rounded_re <= '0;
      update_rounded_im <= '0;
      update_valid      <= '0;
      update_diagonal   <= '0;
      update_address[0] <= '0;
      update_address[1] <= '0;
    end else begin
      update_valid[0]    <= m1_result.valid && (m1_result.kind == OP_PUPD);
      update_address[0]  <= m1_result.address;
      update_diagonal[0] <= m1_result.diagonal;
      update_valid[1]    <= update_valid[0];
      update_address[1]  <= update_address[0];
      update_diagonal[1] <= update_diagonal[0];
      update_level_re    <= lambda_level(update_diff_re_next, shift_re, double_re);
      update_level_im    <= lambda_level(update_diff_im_next, ~shift_im_n, ~double_im_n);
      update_rounded_re  <= update_sum_re[45:6];
      update_rounded_im  <= update_sum_im[45:6];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(m1_result.valid && m1_result.kind == OP_PUPD)
                   || (m1_p_re >= -57'sh80_0000_0000_0000 && m1_p_re <= 57'sh80_0000_0000_0000
                       && m1_p_im >= -57'sh80_0000_0000_0000 && m1_p_im <= 57'sh80_0000_0000_0000))
    else $error("P update product outside 2^55");

  // P WRITE PORT
  // The imaginary part of a diagonal entry is written as zero, so it never counts as an overflow.
  logic pmat_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pmat_wr_en    <= 1'b0;
      pmat_wr_addr  <= '0;
      pmat_wr_re    <= '0;
      pmat_wr_im    <= '0;
      pmat_overflow <= 1'b0;
    end else begin
      pmat_wr_en    <= 1'b0;
      pmat_overflow <= update_valid[1] && (outside32(48'(update_rounded_re))
                                           || (!update_diagonal[1] && outside32(48'(update_rounded_im))));
      if (state == PMAT_INIT) begin
        pmat_wr_en   <= 1'b1;
        pmat_wr_addr <= 8'(entry);
        pmat_wr_re   <= (row == column) ? PMAT_DIAGONAL : 32'd0;
        pmat_wr_im   <= '0;
      end else if (store_pending) begin
        pmat_wr_en   <= 1'b1;
        pmat_wr_addr <= store_address;
        pmat_wr_re   <= saturate63(store_wide_re);
        pmat_wr_im   <= saturate63(store_wide_im);
      end else if (update_valid[1]) begin
        pmat_wr_en   <= 1'b1;
        pmat_wr_addr <= 8'(update_address[1]);
        pmat_wr_re   <= saturate32(48'(update_rounded_re));
        pmat_wr_im   <= update_diagonal[1] ? 32'd0 : saturate32(48'(update_rounded_im));
      end
    end
  end

  // P READ PORT
  always_comb begin
    pmat_rd_en   = 1'b0;
    pmat_rd_addr = '0;
    if ((state == PRODUCT || state == SEARCH_PRODUCT) && step < 7'd50) begin
      pmat_rd_en   = 1'b1;
      pmat_rd_addr = 8'(pmat_entry(row_first, column));
    end else if (state == CROSS_PRODUCT && step < 7'd10) begin
      pmat_rd_en   = 1'b1;
      pmat_rd_addr = CROSS_BASE + 8'(step);
    end else if (update_read) begin
      pmat_rd_en   = 1'b1;
      pmat_rd_addr = 8'(update_entry);
    end
  end

  // Port B reads for the second multiplier in the product pass, which has no writes.
  assign pmat_b_read = ((state == PRODUCT || state == SEARCH_PRODUCT) && step < 7'd50)
                    || (state == CROSS_PRODUCT && step < 7'd10);
  assign pmat_b_addr = !pmat_b_read ? pmat_wr_addr
                     : (state == CROSS_PRODUCT) ? CROSS_BASE + 8'(step) : 8'(pmat_entry(row_second, column));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re_q  <= '0;
      p_im_q  <= '0;
      p2_re_q <= '0;
      p2_im_q <= '0;
    end else begin
      p_re_q  <= pmat_re_rdata;
      p_im_q  <= pmat_im_rdata;
      p2_re_q <= pmat_re_b_rdata;
      p2_im_q <= pmat_im_b_rdata;
    end
  end

  // P MATRIX MACROS: port A reads, port B writes and reads
  sram_2p_256x32 u_pmat_re (
    .a_clk   (clk),
    .a_en    (pmat_rd_en),
    .a_we    (1'b0),
    .a_addr  (pmat_rd_addr),
    .a_wdata (32'd0),
    .a_rdata (pmat_re_rdata),
    .b_clk   (clk),
    .b_en    (pmat_wr_en || pmat_b_read),
    .b_we    (pmat_wr_en),
    .b_addr  (pmat_b_addr),
    .b_wdata (pmat_wr_re),
    .b_rdata (pmat_re_b_rdata)
  );

  sram_2p_256x32 u_pmat_im (
    .a_clk   (clk),
    .a_en    (pmat_rd_en),
    .a_we    (1'b0),
    .a_addr  (pmat_rd_addr),
    .a_wdata (32'd0),
    .a_rdata (pmat_im_rdata),
    .b_clk   (clk),
    .b_en    (pmat_wr_en || pmat_b_read),
    .b_we    (pmat_wr_en),
    .b_addr  (pmat_b_addr),
    .b_wdata (pmat_wr_im),
    .b_rdata (pmat_im_b_rdata)
  );

  // OVERFLOW OF THE PASS
  // Every flag is registered where its value saturates, and only their OR reaches the sticky
  // flag, to keep the compares off the datapath's critical paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (weight_clear) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow || regressor_overflow || pi_overflow || error_overflow || gain_overflow
               || weight_overflow || pmat_overflow;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(state == CHECK && step == 7'(CHECK_LAST))
                   || !(regressor_overflow || pi_overflow || error_overflow || gain_overflow || weight_overflow
                        || pmat_overflow || update_valid != 2'd0 || pmat_wr_en || |(delta_hit | weight_pending | weight_write)))
    else $error("overflow check before the last write of the pass");

  // WEIGHT READBACK
  // The readback copy is loaded at the end of a fit without overflow. The working weights
  // feed the evaluator, which only runs after that.
  logic signed [31:0] kept_re [10];
  logic signed [31:0] kept_im [10];
  logic               kept_clk;

  clock_gate u_gate_kept (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (weight_commit),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 10; e++) begin
        kept_re[e] <= '0;
        kept_im[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 10; e++) begin
        kept_re[e] <= w_re[e];
        kept_im[e] <= w_im[e];
      end
    end
  end

  logic [3:0] readback_entry;

  assign readback_entry = weight_index[4:1];

  always_comb begin
    weight_data = '0;
    if (readback_entry < 4'd10) begin
      weight_data = weight_index[0] ? kept_im[readback_entry] : kept_re[readback_entry];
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
      loop_pending[0] <= update_read;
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
                   !(pmat_b_read && pmat_wr_en))
    else $error("P write during a port B read");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !fb_rd_en || (fb_address >= 10'sd0 && fb_address <= 10'sd255))
    else $error("feedback read outside the capture");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !pd_rd_en || (pd_address >= 10'sd0 && pd_address <= 10'sd255))
    else $error("predistorter capture read outside the capture");

endmodule
