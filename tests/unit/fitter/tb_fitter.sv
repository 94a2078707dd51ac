// Unit testbench of the fitter and the evaluator against vectors of the reference model.
`timescale 1ns/1ps
module tb_fitter;

  localparam int WORDS = 6 + 512 + 20 + 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.7035 clk = ~clk;

  // VECTOR
  logic [31:0] vector [WORDS];
  string       case_file;
  int          errors = 0;
  int          stall_percent = 0;

  // DUT PORTS
  logic        start = 1'b0;
  logic        busy;
  logic        done_pulse;
  logic        error_pulse;
  logic [2:0]  error_code;
  logic [3:0]  best_lag;
  logic [9:0]  frac_delay;
  logic [31:0] fit_cycles;
  logic [15:0] fit_samples;
  logic [4:0]  weight_index = '0;
  logic [31:0] weight_data;
  logic        cap_start;
  logic [1:0]  cap_lane;
  logic [7:0]  cap_delay;
  logic        cap_busy = 1'b0;
  logic        cap_done = 1'b0;
  logic        cap_error = 1'b0;
  logic [1:0]  cap_error_code = '0;
  logic        fb_rd_en;
  logic [7:0]  fb_rd_addr;
  logic [31:0] fb_rd_data = '0;
  logic        pd_rd_en;
  logic [7:0]  pd_rd_addr;
  logic [31:0] pd_rd_data = '0;
  logic        eval_start;
  logic [1:0]  eval_lane;
  logic        eval_done;
  logic        eval_busy;
  logic        eval_ready;
  logic [4:0]  eval_index_shift;
  logic        eval_empty;
  logic        eval_valid;
  logic [31:0] eval_word0;
  logic [31:0] eval_word1;
  logic        ev_req;
  logic [1:0]  ev_lane;
  logic        ev_we;
  logic [9:0]  ev_addr;
  logic [31:0] ev_wdata;
  logic        ev_grant;
  logic        ev_rvalid;
  logic [31:0] ev_rdata;

  fitter u_fitter (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .start             (start),
    .lane_sel          (2'd2),
    .lambda_shift      (vector[0][3:0]),
    .cap_delay_cfg     (8'd3),
    .load_tables       (1'b1),
    .energy_min        (vector[1]),
    .busy              (busy),
    .done_pulse        (done_pulse),
    .error_pulse       (error_pulse),
    .error_code        (error_code),
    .best_lag          (best_lag),
    .frac_delay        (frac_delay),
    .fit_cycles        (fit_cycles),
    .fit_samples       (fit_samples),
    .weight_index      (weight_index),
    .weight_data       (weight_data),
    .cap_start         (cap_start),
    .cap_lane          (cap_lane),
    .cap_delay         (cap_delay),
    .cap_busy          (cap_busy),
    .cap_done          (cap_done),
    .cap_error         (cap_error),
    .cap_error_code    (cap_error_code),
    .fb_rd_en          (fb_rd_en),
    .fb_rd_addr        (fb_rd_addr),
    .fb_rd_data        (fb_rd_data),
    .pd_rd_en          (pd_rd_en),
    .pd_rd_addr        (pd_rd_addr),
    .pd_rd_data        (pd_rd_data),
    .eval_start        (eval_start),
    .eval_lane         (eval_lane),
    .eval_done         (eval_done),
    .eval_ready        (eval_ready),
    .eval_index_shift  (eval_index_shift),
    .eval_empty        (eval_empty),
    .eval_valid        (eval_valid),
    .eval_word0        (eval_word0),
    .eval_word1        (eval_word1)
  );

  evaluator u_evaluator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (eval_start),
    .lane         (eval_lane),
    .busy         (eval_busy),
    .done_pulse   (eval_done),
    .ready        (eval_ready),
    .index_shift  (eval_index_shift),
    .empty        (eval_empty),
    .word_valid   (eval_valid),
    .word0        (eval_word0),
    .word1        (eval_word1),
    .ev_req       (ev_req),
    .ev_lane      (ev_lane),
    .ev_we        (ev_we),
    .ev_addr      (ev_addr),
    .ev_wdata     (ev_wdata),
    .ev_grant     (ev_grant),
    .ev_rvalid    (ev_rvalid),
    .ev_rdata     (ev_rdata)
  );

  // CAPTURE MODEL: two memories with one cycle of read latency
  int capture_error = 0;

  always @(posedge clk) begin
    if (fb_rd_en) begin
      fb_rd_data <= {8'd0, vector[6 + fb_rd_addr][23:0]};
    end
    if (pd_rd_en) begin
      pd_rd_data <= {8'd0, vector[6 + 256 + pd_rd_addr][23:0]};
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (cap_start) begin
        if (cap_lane != 2'd2 || cap_delay != 8'd3) begin
          $display("FAIL capture request lane %0d delay %0d", cap_lane, cap_delay);
          errors++;
        end
        cap_busy <= 1'b1;
        repeat (40) @(posedge clk);
        cap_busy <= 1'b0;
        if (capture_error != 0) begin
          cap_error      <= 1'b1;
          cap_error_code <= 2'(capture_error);
        end else begin
          cap_done <= 1'b1;
        end
        @(posedge clk);
        cap_error <= 1'b0;
        cap_done  <= 1'b0;
      end
    end
  end

  // LANE BUS MODEL: read data five cycles after the request
  logic [31:0] table0 [256];
  logic [31:0] table1 [256];
  logic [4:0]  read_pipe = '0;
  int          lane_writes = 0;

  // One draw per cycle. Inside the assignment Verilator draws again at every use of the grant.
  logic grant_allowed = 1'b1;

  always @(negedge clk) begin
    grant_allowed <= ($urandom % 100) >= stall_percent;
  end

  assign ev_grant  = ev_req && grant_allowed;
  assign ev_rvalid = read_pipe[4];
  assign ev_rdata  = read_pipe[4] ? {27'd0, vector[2][4:0]} : 32'd0;

  always @(posedge clk) begin
    read_pipe <= {read_pipe[3:0], ev_req && ev_grant && !ev_we};
    if (ev_req && ev_grant) begin
      if (ev_lane != 2'd2) begin
        $display("FAIL lane bus lane %0d", ev_lane);
        errors++;
      end
      if (ev_we) begin
        lane_writes++;
        if (ev_addr[9:8] == 2'd0) begin
          table0[ev_addr[7:0]] = ev_wdata;
        end else if (ev_addr[9:8] == 2'd1) begin
          table1[ev_addr[7:0]] = ev_wdata;
        end else begin
          $display("FAIL write to lane address %03x", ev_addr);
          errors++;
        end
      end else if (ev_addr != 10'h202) begin
        $display("FAIL read of lane address %03x", ev_addr);
        errors++;
      end
    end
  end

  // TRACE OF THE INTERPOLATION OF THE FIRST SAMPLE (+trace_interp)
  int trace_interp = 0;

  always @(posedge clk) begin
    if (trace_interp > 0 && u_fitter.fitted == 0 && !u_fitter.priming && u_fitter.state == u_fitter.FETCH) begin
      $display("interp step %0d pd %06x a2 %0d %0d b2 %0d %0d tag %0d %0d esum %0d %0d z %0d %0d", u_fitter.step,
               u_fitter.pd_q, u_fitter.m2_a_re, u_fitter.m2_a_im, u_fitter.m2_b_re, u_fitter.m2_b_im,
               u_fitter.m2_result.valid, u_fitter.m2_result.kind, u_fitter.esum_re, u_fitter.esum_im, u_fitter.z_i,
               u_fitter.z_q);
    end
  end

  // TRACE OF THE DELAY SEARCH (+trace_search)
  int trace_search = 0;

  always @(posedge clk) begin
    if (trace_search > 0 && u_fitter.state == u_fitter.OBJECTIVE && u_fitter.step == 7'(u_fitter.OBJECT_LAST)) begin
      $display("point whole %0d fraction %0d taps %0d %0d %0d %0d %0d %0d %0d %0d", u_fitter.point_whole,
               u_fitter.point_fraction, u_fitter.taps[0], u_fitter.taps[1], u_fitter.taps[2], u_fitter.taps[3],
               u_fitter.taps[4], u_fitter.taps[5], u_fitter.taps[6], u_fitter.taps[7]);
      $display("  p0 %0d %0d p1 %0d %0d r00 %0d r11 %0d r01 %0d %0d r10 %0d %0d den %0d objective %0d",
               u_fitter.p0_re, u_fitter.p0_im, u_fitter.p1_re, u_fitter.p1_im, u_fitter.r00, u_fitter.r11,
               u_fitter.r01_re, u_fitter.r01_im, u_fitter.r10_re, u_fitter.r10_im, u_fitter.search_den,
               u_fitter.objective_value);
    end
    if (trace_search > 2 && u_fitter.state == u_fitter.OBJECTIVE && u_fitter.step <= 7'd12) begin
      $display("  step %0d a1 %0d %0d b1 %0d %0d conj %0d tag %0d %0d", u_fitter.step, u_fitter.m1_a_re, u_fitter.m1_a_im,
               u_fitter.m1_b_re, u_fitter.m1_b_im, u_fitter.m1_conj_b, u_fitter.m1_tag[0].valid, u_fitter.m1_tag[0].index);
    end
    if (trace_search > 1 && u_fitter.state == u_fitter.OBJECTIVE && u_fitter.step == 7'd34) begin
      $display("  m0 %0d m1 %0d x %0d %0d numerator %0d recip %0d msb %0d", u_fitter.acc_re[0], u_fitter.acc_re[2],
               u_fitter.acc_re[4], u_fitter.acc_im[4], u_fitter.acc_re[6], u_fitter.recip_value, u_fitter.recip_msb);
    end
    if (trace_search > 0 && u_fitter.state == u_fitter.VERTEX && u_fitter.step == 7'(u_fitter.VERTEX_LAST)) begin
      $display("vertex num %0d bend %0d quotient %0d delay %0d", u_fitter.vertex_num, u_fitter.vertex_bend,
               u_fitter.vertex_quotient, u_fitter.vertex_delay);
    end
  end

  // TRACE OF THE FIRST FITTED SAMPLES (+trace)
  int trace_samples = 0;

  always @(posedge clk) begin
    if (trace_samples > 0 && u_fitter.fitted == 0 && u_fitter.state == u_fitter.FETCH && u_fitter.step >= 7'd3) begin
      $display("fetch step %0d prime %0d y %0d %0d square %0d phi0 %0d %0d phi1 %0d phi2 %0d phi3 %0d m1p %0d %0d tag %0d %0d", u_fitter.step, u_fitter.priming, u_fitter.y_i, u_fitter.y_q,
        u_fitter.square, u_fitter.phi_re[0], u_fitter.phi_im[0], u_fitter.phi_re[1], u_fitter.phi_re[2], u_fitter.phi_re[3],
        u_fitter.m1_p_re, u_fitter.m1_p_im, u_fitter.m1_result.valid, u_fitter.m1_result.index);
    end
    if (trace_samples > 0 && u_fitter.fitted < 8'(trace_samples) && !u_fitter.priming) begin
      if (u_fitter.state == u_fitter.PRODUCT && u_fitter.step == 7'd0) begin
        for (int i = 0; i < 10; i++) $display("phi %0d %0d %0d", i, u_fitter.phi_re[i], u_fitter.phi_im[i]);
      end
      if (u_fitter.state == u_fitter.ERROR_TERM && u_fitter.step == 7'd0) begin
        for (int i = 0; i < 10; i++) $display("acc %0d %0d %0d", i, u_fitter.acc_re[i], u_fitter.acc_im[i]);
      end
      if (u_fitter.state == u_fitter.GAIN && u_fitter.step == 7'd0) begin
        $display("d %0d msb %0d recip %0d error %0d %0d", u_fitter.denominator_next, u_fitter.recip_msb,
                 u_fitter.recip_value, u_fitter.error_re, u_fitter.error_im);
      end
      if (u_fitter.state == u_fitter.UPDATE && u_fitter.step == 7'd0) begin
        for (int i = 0; i < 10; i++) $display("g %0d %0d %0d", i, u_fitter.g_re[i], u_fitter.g_im[i]);
      end
      if (u_fitter.state == u_fitter.UPDATE && u_fitter.step == 7'd61) begin
        for (int i = 0; i < 10; i++) $display("w %0d %0d %0d", i, u_fitter.w_re[i], u_fitter.w_im[i]);
      end
    end
  end

  // TABLE UPDATE LENGTH, from the evaluator's start to the end of the fit
  int table_cycles = 0;
  bit table_counting = 1'b0;

  always @(posedge clk) begin
    if (eval_start) begin
      table_counting <= 1'b1;
    end else if (done_pulse || error_pulse) begin
      table_counting <= 1'b0;
    end
    if (table_counting) begin
      table_cycles++;
    end
  end

  // OVERFLOW KINDS: regressor, pi, error, gain, weight, P
  logic [5:0] overflow_kinds = '0;

  always @(posedge clk) begin
    overflow_kinds <= overflow_kinds | {u_fitter.pmat_overflow, u_fitter.weight_overflow, u_fitter.gain_overflow,
                                        u_fitter.error_overflow, u_fitter.pi_overflow, u_fitter.regressor_overflow};
  end

  // SEQUENCE
  initial begin
    int expected_code;
    logic [31:0] got;
    logic [5:0]  expected_kinds;

    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "no +case=FILE");
    end
    void'($value$plusargs("capture_error=%d", capture_error));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("trace=%d", trace_samples));
    void'($value$plusargs("trace_interp=%d", trace_interp));
    void'($value$plusargs("trace_search=%d", trace_search));
    $readmemh(case_file, vector);
    expected_code = (capture_error != 0) ? capture_error : int'(vector[3]);

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    @(posedge clk);
    if (!busy) begin
      $display("FAIL busy not set after start");
      errors++;
    end

    fork
      begin
        @(posedge clk iff (done_pulse || error_pulse));
      end
      begin
        repeat (200000) @(posedge clk);
        $display("FAIL time-out");
        errors++;
      end
    join_any
    disable fork;
    @(posedge clk);

    if (expected_code != 0) begin
      if (!error_pulse && error_code != 3'(expected_code)) begin
        $display("FAIL expected error %0d, got code %0d", expected_code, error_code);
        errors++;
      end
      if (lane_writes != 0) begin
        $display("FAIL %0d lane writes after a failed fit", lane_writes);
        errors++;
      end
      for (int i = 0; i < 20; i++) begin
        weight_index = 5'(i);
        #1;
        if (weight_data !== 32'd0) begin
          $display("FAIL weight %0d changed by a failed fit: %08x", i, weight_data);
          errors++;
        end
      end
    end else begin
      if (error_code != 3'd0) begin
        $display("FAIL error code %0d", error_code);
        errors++;
      end
      if (best_lag != vector[4][3:0] || frac_delay != vector[5][9:0]) begin
        $display("FAIL lag %0d fraction %0d, model %0d %0d", $signed(best_lag), $signed(frac_delay),
                 $signed(vector[4][3:0]), $signed(vector[5][9:0]));
        errors++;
      end
      for (int i = 0; i < 20; i++) begin
        weight_index = 5'(i);
        #1;
        got = weight_data;
        if (got !== vector[518 + i]) begin
          $display("FAIL weight %0d: %08x, model %08x", i, got, vector[518 + i]);
          errors++;
        end
      end
      if (lane_writes != 512) begin
        $display("FAIL %0d lane writes", lane_writes);
        errors++;
      end
      for (int i = 0; i < 256; i++) begin
        if (table0[i] !== vector[538 + i] || table1[i] !== vector[794 + i]) begin
          if (errors < 20) begin
            $display("FAIL table index %0d: %08x %08x, model %08x %08x", i, table0[i], table1[i],
                     vector[538 + i], vector[794 + i]);
          end
          errors++;
        end
      end
      $display("fit_cycles %0d fit_samples %0d cycles per sample %0.2f, table update %0d cycles", fit_cycles,
               fit_samples, real'(fit_cycles) / real'(fit_samples), table_cycles);
    end
    expected_kinds = (expected_code == 4) ? vector[518][5:0] : 6'd0;
    if (overflow_kinds != expected_kinds) begin
      $display("FAIL overflow kinds %06b, model %06b", overflow_kinds, expected_kinds);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS %s", case_file);
    end else begin
      $display("FAIL %s: %0d errors", case_file, errors);
    end
    $finish;
  end

endmodule
