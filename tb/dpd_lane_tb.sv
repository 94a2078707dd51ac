`timescale 1ns/1ps

module dpd_lane_tb;

  import lane_model::*;

  localparam int RING = 4096;
  localparam int FLUSH_CYCLES = 64;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int LATENCY_LIMIT = 28;
  localparam int MAX_READ_OFFSET = 24;
  localparam int SKEW_LIMIT = 243;
  localparam int WINDOW_LOW = 3;        // slip window [SKEW + 3, SKEW + 10]
  localparam int WINDOW_HIGH = 10;
  localparam int READ_START = 6;        // the read starts at W0 + 6 - SKEW

  localparam logic [9:0] CTRL = 10'h200;
  localparam logic [9:0] SKEW = 10'h201;
  localparam logic [9:0] INDEX_SHIFT = 10'h202;
  localparam logic [9:0] STATUS = 10'h203;
  localparam logic [9:0] CONST_BASE = 10'h210;
  localparam logic [9:0] COEF_BASE = 10'h220;

  // DUT
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        dac_clk = 1'b0;
  logic        dac_rst_n = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic        in_ready;
  logic        lrb_en = 1'b0;
  logic        lrb_we = 1'b0;
  logic [9:0]  lrb_addr = '0;
  logic [31:0] lrb_wdata = '0;
  logic [31:0] lrb_rdata;
  logic        lrb_rvalid;
  logic        align_start = 1'b0;
  logic        align_dac = 1'b0;
  logic [23:0] pd_data;
  logic        pd_valid;
  logic [23:0] dac_data;
  logic        dac_valid;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  dpd_lane dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .dac_clk    (dac_clk),
    .dac_rst_n  (dac_rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_ready   (in_ready),
    .lrb_en     (lrb_en),
    .lrb_we     (lrb_we),
    .lrb_addr   (lrb_addr),
    .lrb_wdata  (lrb_wdata),
    .lrb_rdata  (lrb_rdata),
    .lrb_rvalid (lrb_rvalid),
    .align_start(align_start),
    .align_dac  (align_dac),
    .pd_data    (pd_data),
    .pd_valid   (pd_valid),
    .dac_data   (dac_data),
    .dac_valid  (dac_valid),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  real period = 7.407;
  real dac_phase = 0.37;                // dac_clk edge after the core_clk edge, in periods
  real dac_stretch = 0.0;               // extra low time of one dac_clk cycle, steps the phase
  real dac_trim = 0.0;                  // low time taken off every dac_clk cycle, for a frequency error

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    fork
      forever begin
        #(period / 2.0) core_clk = 1'b1;
        #(period / 2.0) core_clk = 1'b0;
      end
      begin
        real low_time;
        low_time = period / 2.0 + dac_phase * period;
        #(low_time);
        forever begin
          dac_clk = 1'b1;
          #(period / 2.0) dac_clk = 1'b0;
          // The low time is computed first, since a delay expression that
          // adds a changing variable is misread by this Verilator release.
          low_time = period / 2.0 + dac_stretch - dac_trim;
          dac_stretch = 0.0;
          #(low_time);
        end
      end
    join
  end

  // ERRORS
  int errors = 0;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 40) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  // CYCLE COUNTS
  longint  ccyc = 0;
  longint  dcyc = 0;
  realtime core_edge [RING];
  realtime dac_edge_now = 0;
  logic    align_toggle = 1'b0;

  always @(posedge core_clk) begin
    ccyc = ccyc + 1;
    core_edge[ccyc % RING] = $realtime;
    if (align_start)
      align_toggle = ~align_toggle;
    if (ccyc > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  task automatic tick(int count = 1);
    repeat (count) @(posedge core_clk);
    #0.01;
  endtask

  // CASE FILES
  logic [31:0] constellation [3][16];
  logic [31:0] coef_file [80];
  logic [31:0] gain_file0 [256];
  logic [31:0] gain_file1 [256];

  task automatic load_cases();
    logic [31:0] words [16];
    $readmemh("tests/cases/lane/constellation_qpsk.hex", words);
    constellation[0] = words;
    $readmemh("tests/cases/lane/constellation_8psk.hex", words);
    constellation[1] = words;
    $readmemh("tests/cases/lane/constellation_16apsk.hex", words);
    constellation[2] = words;
    $readmemh("tests/cases/lane/shaper_coef.hex", coef_file);
    $readmemh("tests/cases/lane/gain_table0.hex", gain_file0);
    $readmemh("tests/cases/lane/gain_table1.hex", gain_file1);
    if (^constellation[2][15] === 1'bx || ^coef_file[79] === 1'bx || ^gain_file1[255] === 1'bx)
      fail("case files under tests/cases/lane are missing or short");
  endtask

  // REGISTER SHADOW
  int          taps = 8;
  logic [31:0] shadow_const [16];
  logic [15:0] shadow_coef [16];
  logic [31:0] shadow_table [2][256];
  int          shadow_modulation = 0;
  bit          shadow_enable = 1'b0;
  bit          shadow_predistort = 1'b0;
  int          shadow_skew = 0;
  int          shadow_shift = 15;
  longint      enable_cycle = 0;        // first cycle in which the current enable applies

  typedef struct {
    longint      cycle;
    int          table_number;
    int          index;
    logic [31:0] old_word;
  } table_write_t;
  table_write_t table_writes [$];

  function automatic void shadow_reset();
    foreach (shadow_const[k])
      shadow_const[k] = '0;
    foreach (shadow_coef[k])
      shadow_coef[k] = '0;
    shadow_modulation = 0;
    shadow_enable = 1'b0;
    shadow_predistort = 1'b0;
    shadow_skew = 0;
    shadow_shift = 15;
  endfunction

  function automatic void shadow_write(logic [9:0] address, logic [31:0] data);
    int table_number;
    int modulation;
    if (address < 10'h200) begin
      table_number = address[8];
      table_writes.push_back('{ccyc, table_number, int'(address[7:0]), shadow_table[table_number][address[7:0]]});
      if (table_writes.size() > 64)
        void'(table_writes.pop_front());
      shadow_table[table_number][address[7:0]] = data;
    end else if (address == CTRL) begin
      if (shadow_enable != data[2])
        enable_cycle = ccyc + 1;
      modulation = (data[1:0] == 2'd3) ? 0 : int'(data[1:0]);
      if (modulation != shadow_modulation && symbols.size() > 0)
        resplit_waiting(modulation);
      shadow_modulation = modulation;
      shadow_enable = data[2];
      shadow_predistort = data[3];
    end else if (address == SKEW) begin
      shadow_skew = (data > 32'(SKEW_LIMIT)) ? SKEW_LIMIT : int'(data[7:0]);
    end else if (address == INDEX_SHIFT) begin
      shadow_shift = int'(data[4:0]);
    end else if (address >= CONST_BASE && address < CONST_BASE + 16) begin
      shadow_const[address - CONST_BASE] = data & 32'h0fff_0fff;
    end else if (address >= COEF_BASE && address < COEF_BASE + 16) begin
      if (address - COEF_BASE < 2 * taps)
        shadow_coef[address - COEF_BASE] = data[15:0];
    end
  endfunction

  // Table word seen by a read in a given cycle, counting a write in that cycle
  function automatic logic [31:0] table_at(int table_number, int index, longint cycle);
    logic [31:0] word;
    word = shadow_table[table_number][index];
    for (int n = table_writes.size() - 1; n >= 0; n--)
      if (table_writes[n].cycle > cycle && table_writes[n].table_number == table_number
          && table_writes[n].index == index)
        word = table_writes[n].old_word;
    return word;
  endfunction

  // CORE RESET STATE
  bit     core_in_reset = 1'b0;
  longint core_release_cycle = 0;
  longint written_from = 0;             // first FIFO entry written since the write side restarted
  bit     pd_quiet = 1'b1;              // no word taken since the last core reset

  // REGISTER BUS
  typedef struct {
    bit          write;
    logic [9:0]  address;
    logic [31:0] data;
    longint      tag;
  } request_t;

  typedef struct {
    longint     due;
    logic [9:0] address;
    longint     tag;
  } pending_t;

  request_t    requests [$];
  pending_t    pending [$];
  logic [31:0] read_results [longint];
  longint      read_cycles [longint];   // cycle in which each read result came back
  longint      next_tag = 0;
  longint      issued_tag = -1;
  longint      last_request_cycle = 0;

  // A raw request goes to the pins alone, with no shadow update and no read
  // expected back, for requests that the lane must ignore.
  bit       raw_pending = 1'b0;
  request_t raw_request;
  bit       reset_noise = 1'b0;        // random requests while the core reset lasts

  function automatic void bus_drive();
    request_t request;
    lrb_en = 1'b0;
    lrb_we = 1'($urandom);
    lrb_addr = 10'($urandom);
    lrb_wdata = $urandom;
    if (reset_noise && (core_in_reset || ccyc < core_release_cycle + 2)) begin
      lrb_en = 1'b1;
      lrb_addr = ($urandom % 2) ? 10'($urandom % 512) : 10'(10'h200 + $urandom % 48);
      return;
    end
    if (raw_pending) begin
      raw_pending = 1'b0;
      lrb_en = 1'b1;
      lrb_we = raw_request.write;
      lrb_addr = raw_request.address;
      lrb_wdata = raw_request.data;
      return;
    end
    if (requests.size() == 0)
      return;
    request = requests.pop_front();
    lrb_en = 1'b1;
    lrb_we = request.write;
    lrb_addr = request.address;
    lrb_wdata = request.data;
    issued_tag = request.tag;
    last_request_cycle = ccyc;
    if (request.write)
      shadow_write(request.address, request.data);
    else
      pending.push_back('{ccyc + 3, request.address, request.tag});
  endfunction

  function automatic void bus_monitor();
    if (pending.size() > 0 && pending[0].due == ccyc) begin
      if (lrb_rvalid !== 1'b1)
        fail($sformatf("lrb_rvalid low 3 cycles after the read of 0x%03h", pending[0].address));
      read_results[pending[0].tag] = lrb_rdata;
      read_cycles[pending[0].tag] = ccyc;
      void'(pending.pop_front());
    end else begin
      if (lrb_rvalid !== 1'b0)
        fail("lrb_rvalid high with no read 3 cycles earlier");
      if (lrb_rdata !== '0)
        fail($sformatf("lrb_rdata 0x%08h while lrb_rvalid is low", lrb_rdata));
    end
  endfunction

  task automatic bus_write(logic [9:0] address, logic [31:0] data);
    longint tag;
    tag = next_tag++;
    requests.push_back('{1'b1, address, data, tag});
    while (issued_tag < tag)
      tick();
  endtask

  // lrb_wdata carries noise on a read, since only a write may use it
  task automatic bus_read(logic [9:0] address, output logic [31:0] data);
    longint tag;
    tag = next_tag++;
    requests.push_back('{1'b0, address, $urandom, tag});
    while (!read_results.exists(tag))
      tick();
    data = read_results[tag];
    read_results.delete(tag);
    read_cycles.delete(tag);
  endtask

  task automatic expect_read(logic [9:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    bus_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
  endtask

  // STREAM AND ALIGNMENT DRIVE
  logic [31:0] words [$];
  bit          stream_on = 1'b0;
  bit          random_gaps = 1'b0;
  bit          align_request = 1'b0;
  bit          align_keep_phase = 1'b0;
  longint      last_align = 0;
  int          align_count = 0;
  longint      accepted_words = 0;
  int          fresh_accepts = -1;      // words taken before in_ready first fell, after an idle start
  int          fewest_fresh_accepts = 1000;

  typedef struct {
    int          value;
    longint      id;
    int          segment;
    int          position;
    longint      word_number;
    int          slot;                  // symbol index within its word
    int          last_slot;
    logic [31:0] word;
  } symbol_t;

  symbol_t symbols [$];
  longint  next_symbol_id = 0;
  int      segment_count = 0;
  int      segment_position = 0;
  longint  segment_handoff [int];

  function automatic void push_symbols(logic [31:0] word, longint word_number, int bits, int segment);
    for (int j = 0; j < 32 / bits; j++)
      symbols.push_back('{int'((word >> (bits * j)) & ((32'd1 << bits) - 1)), next_symbol_id++,
                          segment, segment_position++, word_number, j, 32 / bits - 1, word});
  endfunction

  // The bench cannot see the unpacker. align_start fixes the symbol grid
  // (phase 0 in cycles last_align + 1 + 2m), and a word that reaches an idle
  // unpacker is accepted at the end of cycle e, so its first symbol cannot be
  // handed to the mapper before the first phase-0 cycle after e. Later symbols
  // of an unbroken stream follow every two cycles. Any extra ingress delay of
  // the design makes this hand-off estimate early, so the latency it gives can
  // only be too large.
  function automatic void accept_word(logic [31:0] word);
    int bits;
    longint handoff;
    bits = bits_per_symbol(shadow_modulation);
    if (symbols.size() == 0) begin
      segment_count++;
      segment_position = 0;
      handoff = ccyc + 1;
      if (((handoff - last_align - 1) % 2) != 0)
        handoff++;
      segment_handoff[segment_count] = handoff;
      fresh_accepts = 0;
    end
    push_symbols(word, accepted_words, bits, segment_count);
    accepted_words++;
    pd_quiet = 1'b0;
    if (fresh_accepts >= 0)
      fresh_accepts++;
  endfunction

  function automatic void stream_drive();
    in_valid = 1'b0;
    in_data = $urandom;
    in_last = 1'($urandom);
    if (!stream_on || words.size() == 0)
      return;
    if (random_gaps && ($urandom % 3) == 0)
      return;
    in_valid = 1'b1;
    in_data = words[0];
    if (in_ready === 1'b1) begin
      accept_word(words.pop_front());
    end else if (fresh_accepts >= 0) begin
      if (fresh_accepts < fewest_fresh_accepts)
        fewest_fresh_accepts = fresh_accepts;
      fresh_accepts = -1;
    end
  endfunction

  // REFERENCE MODEL
  bit     model_on = 1'b0;
  bit     locked = 1'b0;
  int     pd_parity = 0;
  int     phase_offset = -1;            // (first valid pd cycle - align cycle) mod 2
  bit     slot_valid = 1'b0;
  longint history_i [8];
  longint history_q [8];
  longint previous_i = 0;
  longint previous_q = 0;
  int     idle_slots = 0;
  int     current_segment = -1;
  bit     segment_broken = 1'b0;
  bit     allow_gaps = 1'b0;
  bit     collision_mode = 1'b0;
  bit     pair_bad [MAX_READ_OFFSET + 1][MAX_READ_OFFSET + 1];
  longint symbols_out = 0;
  longint underflow_slots = 0;
  longint compared_samples = 0;
  longint shaper_saturations = 0;
  longint output_saturations = 0;

  // CUTS
  // A cut is an align_start in a phase-0 cycle under a live stream. The next
  // cycle is phase 0 again, so the symbol grid moves by one cycle, and the pd
  // tap shows the move one pipeline delay later. The first cut of a run learns
  // that delay from the first sample that no longer fits the old phase, and
  // every later cut must move the phase at the same distance.
  longint cut_at = -1;                  // cycle in which the next cut is sent
  longint cut_cycle = -1;
  bit     cut_pending = 1'b0;
  int     cut_delay = -1;               // cycles from a cut to the pd sample of the forced phase-0 cycle
  int     cut_slot = -1;                // symbol of its word that the cut was aimed at
  int     cut_last_slot = 0;
  int     cuts = 0;
  longint last_pop_cycle = -1;          // pd cycle of the newest symbol

  logic [23:0] pd_log_data [RING];
  longint      pd_log_symbol [RING];
  longint      pd_log_handoff [RING];

  function automatic void model_clear();
    locked = 1'b0;
    foreach (history_i[t]) begin
      history_i[t] = 0;
      history_q[t] = 0;
    end
    previous_i = 0;
    previous_q = 0;
    idle_slots = 0;
  endfunction

  function automatic void shaper(int phase, output longint xi, output longint xq, input bit count = 1'b1);
    longint acc_i;
    longint acc_q;
    acc_i = 0;
    acc_q = 0;
    for (int t = 0; t < taps; t++) begin
      acc_i += signed16(shadow_coef[2 * t + phase]) * history_i[t];
      acc_q += signed16(shadow_coef[2 * t + phase]) * history_q[t];
    end
    xi = saturate12(round_shift(acc_i, 15));
    xq = saturate12(round_shift(acc_q, 15));
    if (count && (xi != round_shift(acc_i, 15) || xq != round_shift(acc_q, 15)))
      shaper_saturations++;
  endfunction

  function automatic logic [23:0] plain_expect(longint xi, longint xq);
    if (!shadow_predistort)
      return {xi[11:0], xq[11:0]};
    return predistort(xi, xq, previous_i, previous_q,
                      shadow_table[0][table_index(xi, xq, shadow_shift)],
                      shadow_table[1][table_index(previous_i, previous_q, shadow_shift)]);
  endfunction

  // Whether this sample, which the old grid puts in phase 1, is the forced phase-0 sample of a cut
  function automatic bit cut_moves_phase();
    longint xi;
    longint xq;
    if (cut_delay >= 0) begin
      if (ccyc - cut_cycle > cut_delay) begin
        fail($sformatf("bench: cut of core cycle %0d was not placed in a phase-0 cycle", cut_cycle));
        cut_pending = 1'b0;
      end
      return (ccyc - cut_cycle == cut_delay);
    end
    if (ccyc - cut_cycle > 48) begin
      fail($sformatf("align_start in phase-0 core cycle %0d under a live stream: the symbol phase at the pd tap never moved",
                     cut_cycle));
      cut_pending = 1'b0;
      return 1'b0;
    end
    shaper(1, xi, xq, 1'b0);
    if (pd_valid === slot_valid && pd_data === plain_expect(xi, xq))
      return 1'b0;
    cut_delay = int'(ccyc - cut_cycle);
    $display("a cut moves the symbol phase at the pd tap %0d cycles after align_start", cut_delay);
    return 1'b1;
  endfunction

  // Collision runs: every pair of read offsets (cycles from the table read to
  // the pd tap) that still explains the output stays a candidate.
  function automatic logic [23:0] collision_expect(longint xi, longint xq, int index0, int index1);
    logic [31:0] gain0 [MAX_READ_OFFSET + 1];
    logic [31:0] gain1 [MAX_READ_OFFSET + 1];
    logic [23:0] expected;
    logic [23:0] first;
    int          survivors;
    survivors = 0;
    first = '0;
    for (int k = 1; k <= MAX_READ_OFFSET; k++) begin
      gain0[k] = table_at(0, index0, ccyc - k);
      gain1[k] = table_at(1, index1, ccyc - k);
    end
    for (int k0 = 1; k0 <= MAX_READ_OFFSET; k0++)
      for (int k1 = 1; k1 <= MAX_READ_OFFSET; k1++)
        if (!pair_bad[k0][k1]) begin
          expected = predistort(xi, xq, previous_i, previous_q, gain0[k0], gain1[k1]);
          if (survivors == 0)
            first = expected;
          if (expected !== pd_data)
            pair_bad[k0][k1] = 1'b1;
          else
            survivors++;
        end
    return (survivors > 0) ? pd_data : first;
  endfunction

  function automatic void model_step();
    longint      xi;
    longint      xq;
    int          phase;
    symbol_t     symbol;
    logic [31:0] point;
    logic [23:0] expected;

    pd_log_data[ccyc % RING] = pd_data;
    pd_log_symbol[ccyc % RING] = -1;
    if (!model_on)
      return;

    if (!locked && pd_valid === 1'b1) begin
      locked = 1'b1;
      pd_parity = int'(ccyc % 2);
      if (phase_offset < 0)
        phase_offset = int'((ccyc - last_align) % 2);
      else if (phase_offset != int'((ccyc - last_align) % 2))
        fail($sformatf("symbol phase moved: first sample of a symbol %0d cycles after align_start",
                       ccyc - last_align));
    end

    xi = 0;
    xq = 0;
    if (locked) begin
      phase = (int'(ccyc % 2) == pd_parity) ? 0 : 1;
      if (cut_pending && phase == 1 && cut_moves_phase()) begin
        phase = 0;
        pd_parity = int'(ccyc % 2);
        cut_pending = 1'b0;
        if (pd_valid !== 1'b1)
          fail($sformatf("align_start in core cycle %0d, on symbol %0d of %0d of a word: the forced phase-0 cycle carried an underflow symbol",
                         cut_cycle, cut_slot, cut_last_slot + 1));
        else if (cut_slot >= 0 && symbols.size() > 0 && symbols[0].slot != ((cut_slot == cut_last_slot) ? 0 : cut_slot + 1))
          fail($sformatf("bench: cut of core cycle %0d aimed at symbol %0d, but symbol %0d follows it",
                         cut_cycle, cut_slot, symbols[0].slot));
      end
      if (phase == 0) begin
        slot_valid = pd_valid;
        for (int t = 7; t > 0; t--) begin
          history_i[t] = history_i[t - 1];
          history_q[t] = history_q[t - 1];
        end
        history_i[0] = 0;
        history_q[0] = 0;
        if (pd_valid === 1'b1) begin
          if (symbols.size() == 0) begin
            fail("pd_valid high for a symbol that was never sent");
          end else begin
            symbol = symbols.pop_front();
            last_pop_cycle = ccyc;
            point = shadow_const[symbol.value];
            history_i[0] = signed12(point[27:16]);
            history_q[0] = signed12(point[11:0]);
            if (symbol.segment != current_segment) begin
              current_segment = symbol.segment;
              segment_broken = 1'b0;
            end
            if (!segment_broken) begin
              pd_log_symbol[ccyc % RING] = symbol.id;
              pd_log_handoff[ccyc % RING] = segment_handoff[symbol.segment] + 2 * symbol.position;
            end
            symbols_out++;
          end
          idle_slots = 0;
        end else begin
          idle_slots++;
          underflow_slots++;
          if (symbols.size() > 0 && symbols[0].segment == current_segment) begin
            segment_broken = 1'b1;
            if (!allow_gaps)
              fail($sformatf("underflow symbol in a sustained stream (%0d symbols waiting)", symbols.size()));
          end
        end
      end else if (pd_valid !== slot_valid) begin
        fail("pd_valid differs between the two samples of one symbol");
      end
      shaper(phase, xi, xq);
    end else if (pd_valid !== 1'b0) begin
      fail("pd_valid unknown");
    end

    if (shadow_predistort && collision_mode)
      expected = collision_expect(xi, xq, table_index(xi, xq, shadow_shift),
                                  table_index(previous_i, previous_q, shadow_shift));
    else
      expected = plain_expect(xi, xq);
    compared_samples++;
    if (shadow_predistort && (expected[23:12] inside {12'h7ff, 12'h800} || expected[11:0] inside {12'h7ff, 12'h800}))
      output_saturations++;
    if (pd_data !== expected)
      fail($sformatf("pd_data I %0d Q %0d, model I %0d Q %0d (pd_valid %b, phase-0 parity %0d)",
                     $signed(pd_data[23:12]), $signed(pd_data[11:0]),
                     $signed(expected[23:12]), $signed(expected[11:0]), pd_valid, pd_parity));
    previous_i = xi;
    previous_q = xq;
  endfunction

  // HAND-OFF PREDICTION
  // In a sustained stream symbols[0] reaches the mapper two cycles after the
  // newest symbol seen at the pd tap did, and each later one two cycles on.
  // This holds only once a cut has given the pipeline delay, and until the next cut.
  function automatic longint handoff_cycle(int index);
    return last_pop_cycle - (cut_delay - 1) + 2 * (index + 1);
  endfunction

  // A new modulation applies from the next word that the unpacker starts, so
  // the words behind the one being unpacked are split again.
  function automatic void resplit_waiting(int modulation);
    int          first;
    int          bits;
    longint      numbers [$];
    logic [31:0] raw [$];
    if (cut_delay < 0) begin
      fail("bench: modulation written under waiting words before a cut has given the pipeline delay");
      return;
    end
    first = 0;
    while (first < symbols.size() && handoff_cycle(first) <= ccyc)
      first++;
    if (first >= symbols.size())
      return;
    if (symbols[first].slot == 0 || symbols[first].slot == symbols[first].last_slot) begin
      fail($sformatf("bench: modulation written on symbol %0d of a word, too near its boundary", symbols[first].slot));
      return;
    end
    while (first < symbols.size() && symbols[first].slot != 0)
      first++;
    for (int n = first; n < symbols.size(); n++)
      if (symbols[n].slot == 0) begin
        numbers.push_back(symbols[n].word_number);
        raw.push_back(symbols[n].word);
      end
    if (first < symbols.size()) begin
      segment_position = symbols[first - 1].position + 1;
      bits = bits_per_symbol(modulation);
      while (symbols.size() > first)
        void'(symbols.pop_back());
      foreach (raw[w])
        push_symbols(raw[w], numbers[w], bits, symbols[first - 1].segment);
    end
  endfunction

  // CORE RESET WATCH
  function automatic void core_monitor();
    if (core_in_reset || ccyc <= core_release_cycle + 1) begin
      if (in_ready !== 1'b0)
        fail("in_ready high while the core reset is asserted or not yet released");
      if (pd_valid !== 1'b0)
        fail("pd_valid high during core reset");
    end else if (!shadow_enable && ccyc > enable_cycle && in_ready !== 1'b0) begin
      fail("in_ready high while the lane is disabled");
    end

    // A reset clears the whole pipeline, and a lane that has taken no word
    // since then only carries underflow symbols, so the tap must stay at zero.
    if (pd_quiet && !model_on && (pd_data !== '0 || pd_valid !== 1'b0))
      fail($sformatf("pd_data 0x%06h pd_valid %b after a core reset, before any word was sent", pd_data, pd_valid));
  endfunction

  always @(negedge core_clk) begin
    if (ccyc > 2) begin
      core_monitor();
      if (!core_in_reset)
        bus_monitor();
      model_step();
    end
    stream_drive();
    bus_drive();
    align_start = 1'b0;
    if (cut_at == ccyc && !core_in_reset) begin
      if (((ccyc - last_align - 1) % 2) != 0)
        fail($sformatf("bench: cut in core cycle %0d, a phase-1 cycle", ccyc));
      align_start = 1'b1;
      cut_at = -1;
      cut_cycle = ccyc;
      cut_pending = locked;
      cuts++;
      last_align = ccyc;
      align_count++;
    end else if (align_request && !core_in_reset
        && (!align_keep_phase || ((ccyc - last_align) % 2) == 0)) begin
      if (locked && !align_keep_phase) begin
        if (idle_slots > taps + 2)
          model_clear();
        else
          fail("bench: align_start would move the symbol phase under live symbols");
      end
      align_start = 1'b1;
      align_request = 1'b0;
      last_align = ccyc;
      align_count++;
    end
  end

  // DAC SIDE
  typedef enum {DAC_IGNORE, DAC_IDLE, DAC_ALIGNING, DAC_RUNNING} dac_mode_t;
  dac_mode_t dac_mode = DAC_IGNORE;
  longint    dac_idle_at = 0;
  longint    epoch_dcyc = 0;
  longint    epoch_align = 0;
  int        epoch_skew = 0;
  int        read_latency = -1;         // dac cycles from align_dac to the first valid sample
  bit        delta_known = 1'b0;
  int        delta = 0;
  bit        dac_broken = 1'b0;
  int        align_sync [3] = '{0, 0, 0};
  int        align_countdown = 0;
  bit        align_fire = 1'b0;
  bit        auto_align = 1'b1;
  int        align_dac_delay = 0;       // dac cycles from align_start to align_dac in place of align_sync's, if set
  int        direct_edges = 0;
  bit        direct_toggle = 1'b0;
  longint    manual_align_at = -1;
  longint    ignored_align_at = -1;     // align_dac that falls inside the dac reset
  longint    dac_samples = 0;
  realtime   dac_release_time = -1;
  int        dac_edges_after_release = 0;
  longint    first_valid_dcyc = 0;

  bit        measure_latency = 1'b0;
  int        latency_max = 0;
  real       latency_max_real = 0.0;
  int        latency_min = 1000;
  longint    latency_count = 0;

  typedef struct {
    longint      base;
    logic [23:0] data;
    realtime     edge_time;
    int          skew;
  } dac_entry_t;
  dac_entry_t dac_buffer [$];

  // The emulated top: one synchronizer of the align toggle, then C = 8 dac cycles
  always @(posedge dac_clk) begin
    dcyc = dcyc + 1;
    dac_edge_now = $realtime;
    if (dac_release_time >= 0 && $realtime > dac_release_time)
      dac_edges_after_release++;
    align_sync[2] = align_sync[1];
    align_sync[1] = align_sync[0];
    align_sync[0] = int'(align_toggle);

    // The first dac_clk edge after the core_clk edge that takes align_start is edge 1, and
    // align_dac is sampled at edge align_dac_delay.
    if (direct_toggle != align_toggle) begin
      direct_toggle = align_toggle;
      direct_edges = 0;
    end
    if (direct_edges < 1000)
      direct_edges++;
    if (align_dac_delay > 0 && dac_rst_n && direct_edges == align_dac_delay - 1)
      align_fire = 1'b1;

    if (!dac_rst_n) begin
      align_countdown = 0;
    end else if (align_sync[2] != align_sync[1]) begin
      align_countdown = 8;
    end else if (align_countdown > 0) begin
      align_countdown--;
      if (align_countdown == 0 && auto_align && align_dac_delay == 0)
        align_fire = 1'b1;
    end
  end

  function automatic void latency_sample(longint cycle, realtime edge_time, int skew);
    real    cycles;
    int     whole;
    longint handoff;
    if (!measure_latency || pd_log_symbol[cycle % RING] < 0)
      return;
    handoff = pd_log_handoff[cycle % RING];
    // the dac_clk edge falls between core_clk edges, so the count is rounded up
    cycles = (edge_time - core_edge[handoff % RING]) / period - real'(skew);
    whole = int'($ceil(cycles - 0.001));
    latency_count++;
    if (whole > latency_max)
      latency_max = whole;
    if (cycles > latency_max_real)
      latency_max_real = cycles;
    if (whole < latency_min)
      latency_min = whole;
  endfunction

  function automatic void dac_compare(longint cycle, logic [23:0] data, realtime edge_time, int skew);
    // A large skew can reach back past a core reset to entries that the
    // restarted write side has not written again, so those are not judged.
    if (dac_broken || cycle < written_from)
      return;
    dac_samples++;
    if (cycle >= ccyc) begin
      fail($sformatf("DAC shows the FIFO entry of core cycle %0d before it was written (now %0d)",
                     cycle, ccyc));
    end else if (ccyc - cycle > RING - 64) begin
      fail("DAC reads an entry older than the bench log");
    end else if (data !== pd_log_data[cycle % RING]) begin
      fail($sformatf("dac_data I %0d Q %0d, but the pd tap gave I %0d Q %0d in core cycle %0d (skew %0d, offset %0d)",
                     $signed(data[23:12]), $signed(data[11:0]),
                     $signed(pd_log_data[cycle % RING][23:12]), $signed(pd_log_data[cycle % RING][11:0]),
                     cycle, skew, delta));
    end else begin
      latency_sample(cycle, edge_time, skew);
    end
  endfunction

  // The pd tap may lead or trail the FIFO write by a fixed pipeline step, so
  // the offset is learned once from live data and then held for the run.
  function automatic void resolve_delta();
    int informative;
    int match_count;
    int found;
    bit varied;
    bit good [9];
    informative = 0;
    foreach (good[n])
      good[n] = 1'b1;
    foreach (dac_buffer[e]) begin
      if (dac_buffer[e].base - 4 < written_from)
        continue;
      varied = 1'b0;
      for (int d = -4; d <= 4; d++) begin
        if (dac_buffer[e].base + d >= ccyc || pd_log_data[(dac_buffer[e].base + d) % RING] !== dac_buffer[e].data)
          good[d + 4] = 1'b0;
        if (pd_log_data[(dac_buffer[e].base + d) % RING] !== pd_log_data[(dac_buffer[e].base - 4) % RING])
          varied = 1'b1;
      end
      if (varied)
        informative++;
    end
    if (informative < 48) begin
      if (dac_buffer.size() > 3000) begin
        fail("no live data reached the DAC port to fix the FIFO read offset");
        dac_broken = 1'b1;
      end
      return;
    end
    match_count = 0;
    found = 0;
    for (int d = -4; d <= 4; d++)
      if (good[d + 4]) begin
        match_count++;
        found = d;
      end
    if (match_count == 0) begin
      fail($sformatf("DAC stream matches the pd tap at no offset near W0 + 6 - SKEW (first read: core cycle %0d, seen I %0d Q %0d)",
                     dac_buffer[0].base, $signed(dac_buffer[0].data[23:12]), $signed(dac_buffer[0].data[11:0])));
      dac_broken = 1'b1;
      return;
    end
    if (match_count > 1)
      return;
    delta = found;
    delta_known = 1'b1;
    $display("DAC read k shows the pd sample of core cycle W0 + 6 - SKEW + k + (%0d)", delta);
    foreach (dac_buffer[e])
      dac_compare(dac_buffer[e].base + delta, dac_buffer[e].data, dac_buffer[e].edge_time, dac_buffer[e].skew);
    dac_buffer.delete();
  endfunction

  function automatic void dac_sample(longint k);
    longint base;
    base = epoch_align + READ_START - epoch_skew + k;
    if (delta_known) begin
      dac_compare(base + delta, dac_data, dac_edge_now, epoch_skew);
    end else if (!dac_broken) begin
      dac_buffer.push_back('{base, dac_data, dac_edge_now, epoch_skew});
      if (dac_buffer.size() % 16 == 0)
        resolve_delta();
    end
  endfunction

  function automatic void dac_monitor();
    longint k;
    if (dac_mode == DAC_IGNORE && dac_idle_at > 0 && dcyc >= dac_idle_at) begin
      dac_mode = DAC_IDLE;
      dac_idle_at = 0;
    end
    case (dac_mode)
      DAC_IDLE: begin
        if (dac_valid !== 1'b0 || dac_data !== '0)
          fail($sformatf("DAC output while unaligned: valid %b data 0x%06h", dac_valid, dac_data));
      end
      DAC_ALIGNING: begin
        if (dac_valid === 1'b1) begin
          if (read_latency < 0)
            read_latency = int'(dcyc - epoch_dcyc);
          else if (read_latency != int'(dcyc - epoch_dcyc))
            fail($sformatf("first DAC sample %0d dac cycles after align_dac, %0d before",
                           dcyc - epoch_dcyc, read_latency));
          first_valid_dcyc = dcyc;
          dac_mode = DAC_RUNNING;
          dac_sample(dcyc - epoch_dcyc - read_latency);
        end else begin
          if (dac_data !== '0)
            fail("dac_data not zero before the first valid sample");
          if (dcyc - epoch_dcyc > 24) begin
            fail("dac_valid did not rise within 24 dac cycles of align_dac");
            dac_mode = DAC_IGNORE;
          end
        end
      end
      DAC_RUNNING: begin
        if (dac_valid !== 1'b1) begin
          fail("dac_valid fell while aligned");
          dac_mode = DAC_IGNORE;
        end else begin
          k = dcyc - epoch_dcyc - read_latency;
          if (k >= 0)
            dac_sample(k);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void dac_align_now();
    align_dac = 1'b1;
    epoch_dcyc = dcyc;
    epoch_align = last_align;
    epoch_skew = shadow_skew;
    if (dac_mode == DAC_IDLE)
      dac_mode = DAC_ALIGNING;
  endfunction

  always @(negedge dac_clk) begin
    dac_monitor();
    align_dac = 1'b0;
    if (align_fire) begin
      align_fire = 1'b0;
      dac_align_now();
    end else if (manual_align_at >= 0 && dac_edges_after_release == manual_align_at) begin
      manual_align_at = -1;
      dac_align_now();
    end else if (ignored_align_at >= 0 && dac_edges_after_release == ignored_align_at) begin
      ignored_align_at = -1;
      align_dac = 1'b1;
    end
  end

  // RESETS
  // Both edges of a reset fall between clock edges, and the release stays a
  // tenth of a period away from any dac_clk edge, so the cycle in which each
  // synchronized reset ends is known exactly.
  function automatic real reset_offset();
    real offset;
    real distance;
    forever begin
      offset = 0.08 + 0.84 * real'($urandom % 1000) / 1000.0;
      distance = offset - dac_phase;
      distance = distance - $floor(distance);
      if (distance > 0.1 && distance < 0.9)
        return offset;
    end
  endfunction

  task automatic flush_bench_state();
    requests.delete();
    pending.delete();
    read_results.delete();
    issued_tag = next_tag - 1;
    symbols.delete();
    words.delete();
    stream_on = 1'b0;
    align_request = 1'b0;
    model_on = 1'b0;
    model_clear();
    current_segment = -1;
  endtask

  // Returns the core cycle in which the synchronized core reset has ended
  task automatic pulse_reset(bit core, bit dac, output longint first_free_cycle);
    real offset;
    offset = reset_offset();
    #(offset * period);
    if (core) begin
      core_rst_n = 1'b0;
      core_in_reset = 1'b1;
      pd_quiet = 1'b1;
      flush_bench_state();
      shadow_reset();
      enable_cycle = ccyc + 1;
      dac_mode = DAC_IGNORE;
      dac_idle_at = dcyc + 8;
    end
    if (dac) begin
      dac_rst_n = 1'b0;
      dac_mode = DAC_IGNORE;
      dac_idle_at = dcyc + 2;
      align_fire = 1'b0;
    end

    // Assertion is asynchronous, so the outputs must fall before the next edge
    #(0.05 * period);
    if (core && (in_ready !== 1'b0 || pd_valid !== 1'b0 || pd_data !== '0))
      fail($sformatf("core reset asserted, but in_ready %b pd_valid %b pd_data 0x%06h before the next edge",
                     in_ready, pd_valid, pd_data));
    if (dac && (dac_valid !== 1'b0 || dac_data !== '0))
      fail($sformatf("dac reset asserted, but dac_valid %b dac_data 0x%06h before the next edge",
                     dac_valid, dac_data));
    #(15.95 * period);
    if (core) begin
      core_release_cycle = ccyc;
      written_from = ccyc + 3;
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
    end
    if (dac) begin
      dac_edges_after_release = 0;
      dac_release_time = $realtime;
      dac_rst_n = 1'b1;
    end
    first_free_cycle = ccyc + 2;
    tick();
  endtask

  // A write in the last cycle of a core reset must leave no trace, and a
  // read there must return no lrb_rvalid.
  task automatic last_cycle_request(longint first_free_cycle, bit write, logic [9:0] address, logic [31:0] data);
    if (ccyc != first_free_cycle - 1)
      fail($sformatf("bench: cycle %0d is not the last cycle of the core reset (%0d)", ccyc, first_free_cycle - 1));
    raw_request = '{write, address, data, -1};
    raw_pending = 1'b1;
  endtask

  task automatic start_model_after_flush();
    tick(FLUSH_CYCLES);
    model_clear();
    model_on = 1'b1;
    pd_quiet = 1'b0;
  endtask

  // SETUP
  task automatic load_tables();
    for (int n = 0; n < 256; n++) begin
      bus_write(10'(n), gain_file0[n]);
      bus_write(10'(10'h100 + n), gain_file1[n]);
    end
  endtask

  task automatic load_modulation(int modulation);
    for (int k = 0; k < 16; k++)
      bus_write(CONST_BASE + 10'(k), constellation[modulation][k]);
  endtask

  task automatic load_coefficients();
    for (int k = 0; k < 16; k++)
      bus_write(COEF_BASE + 10'(k), coef_file[(taps - 4) * 16 + k]);
  endtask

  task automatic find_taps();
    logic [31:0] data;
    int found;
    taps = 8;
    for (int k = 0; k < 16; k++)
      bus_write(COEF_BASE + 10'(k), 32'h0000_0100 + k);
    found = 0;
    for (int k = 0; k < 16; k++) begin
      bus_read(COEF_BASE + 10'(k), data);
      if (data != 0)
        found++;
    end
    taps = found / 2;
    if (found < 8 || found > 16 || found % 2 != 0) begin
      fail($sformatf("%0d shaper coefficients read back; expected 2*TAPS with TAPS 4 to 8", found));
      taps = 6;
    end
    $display("TAPS %0d", taps);
  endtask

  task automatic setup_lane(int modulation, bit predistort, int shift, int skew);
    load_modulation(modulation);
    load_coefficients();
    bus_write(INDEX_SHIFT, 32'(shift));
    bus_write(SKEW, 32'(skew));
    bus_write(CTRL, 32'(modulation) | 32'h4 | (predistort ? 32'h8 : 32'h0));
  endtask

  task automatic set_ctrl(int modulation, bit enable, bit predistort);
    bus_write(CTRL, 32'(modulation) | (enable ? 32'h4 : 32'h0) | (predistort ? 32'h8 : 32'h0));
  endtask

  task automatic align_lane(bit keep_phase = 1'b0);
    int count;
    count = align_count;
    align_keep_phase = keep_phase;
    align_request = 1'b1;
    while (align_count == count)
      tick();
    tick(24);
  endtask

  task automatic send_words(int count, bit constant = 1'b0, logic [31:0] pattern = '0);
    for (int n = 0; n < count; n++)
      words.push_back(constant ? pattern : $urandom);
    stream_on = 1'b1;
  endtask

  task automatic wait_drained();
    while (words.size() > 0 || symbols.size() > 0)
      tick();
    tick(2 * taps + 40);
  endtask

  task automatic start_run(int modulation, bit predistort, int shift, int skew);
    find_taps();
    load_tables();
    setup_lane(modulation, predistort, shift, skew);
    model_clear();
    model_on = 1'b1;
    pd_quiet = 1'b0;
    dac_mode = DAC_IDLE;
    align_lane();
  endtask

  int last_level = -1;                  // FIFO level of the last check_status

  task automatic check_status(bit underflow, bit aligned, string what);
    logic [31:0] data;
    bus_read(STATUS, data);
    last_level = int'(data[15:8]);
    if (data[0] !== underflow || data[1] !== 1'b0 || data[2] !== aligned || data[31:16] !== '0)
      fail($sformatf("%s: STATUS 0x%08h, expected underflow %0d slip 0 aligned %0d", what, data, underflow, aligned));
    if (aligned && (data[15:8] < shadow_skew + WINDOW_LOW || data[15:8] > shadow_skew + WINDOW_HIGH))
      fail($sformatf("%s: FIFO level %0d outside %0d to %0d", what, data[15:8],
                     shadow_skew + WINDOW_LOW, shadow_skew + WINDOW_HIGH));
  endtask

  // RUNS
  task automatic run_workload();
    int previous_max;
    longint first_symbol;
    string names [3] = '{"QPSK", "8PSK", "16APSK"};
    int counts [3] = '{90, 110, 140};
    measure_latency = 1'b1;
    start_run(0, 1'b1, 14, 17);
    for (int modulation = 0; modulation < 3; modulation++) begin
      if (modulation > 0) begin
        load_modulation(modulation);
        set_ctrl(modulation, 1'b1, 1'b1);
      end
      previous_max = latency_max;
      latency_max = 0;
      first_symbol = symbols_out;
      send_words(counts[modulation]);
      wait_drained();
      $display("%s: %0d symbols, latency at most %0d core cycles", names[modulation],
               symbols_out - first_symbol, latency_max);
      if (latency_max < previous_max)
        latency_max = previous_max;
    end
    if (fewest_fresh_accepts < 4)
      fail($sformatf("ingress took only %0d words before in_ready fell", fewest_fresh_accepts));
    check_status(1'b1, 1'b1, "after the workload");
    if (latency_count == 0)
      fail("no symbol reached the DAC port for the latency count");
    else if (latency_max > LATENCY_LIMIT)
      fail($sformatf("lane latency %0d core cycles, limit %0d", latency_max, LATENCY_LIMIT));
    $display("saturated samples: %0d at the shaper, %0d at full scale after the predistorter",
             shaper_saturations, output_saturations);
    $display("latency: %0d symbols timed, %0d to %0d core cycles (%0.2f before rounding up)",
             latency_count, latency_min, latency_max, latency_max_real);
    $display("FIGURE lane_latency_cycles %0d", latency_max);
  endtask

  task automatic run_modulations();
    allow_gaps = 1'b1;
    start_run(3, 1'b1, 15, 3);

    // reserved code 3 runs as QPSK, with random gaps and in_last noise
    random_gaps = 1'b1;
    send_words(40);
    wait_drained();
    random_gaps = 1'b0;

    // bypass, every modulation
    for (int modulation = 0; modulation < 3; modulation++) begin
      load_modulation(modulation);
      set_ctrl(modulation, 1'b1, 1'b0);
      send_words(30);
      wait_drained();
    end

    // index shift extremes
    bus_write(INDEX_SHIFT, 32'd0);
    set_ctrl(2, 1'b1, 1'b1);
    send_words(30);
    wait_drained();
    bus_write(INDEX_SHIFT, 32'd31);
    send_words(30);
    wait_drained();
    bus_write(INDEX_SHIFT, 32'd12);

    // lane disabled in mid-stream: in_ready falls, symbols stop
    load_modulation(1);
    set_ctrl(1, 1'b1, 1'b1);
    send_words(60);
    tick(200);
    set_ctrl(1, 1'b0, 1'b1);
    tick(120);
    if (words.size() == 0)
      fail("every word was taken although the lane was disabled");
    set_ctrl(1, 1'b1, 1'b1);
    wait_drained();

    // new constellation points between streams
    for (int k = 0; k < 16; k++)
      bus_write(CONST_BASE + 10'(k), {4'h0, 12'($urandom), 4'h0, 12'($urandom)});
    set_ctrl(2, 1'b1, 1'b1);
    send_words(40);
    wait_drained();
    check_status(1'b1, 1'b1, "after the modulation runs");
  endtask

  task automatic run_collision();
    int          survivors;
    int          index;
    logic [31:0] word0;
    logic [31:0] word1;
    longint      write_cycle;
    int          best0;
    int          best1;

    foreach (pair_bad[k0, k1])
      pair_bad[k0][k1] = 1'b0;
    start_run(0, 1'b1, 13, 6);
    bus_write(CONST_BASE + 10'd1, {4'h0, 12'd900, 4'h0, 12'hd44});
    collision_mode = 1'b1;

    // One repeated symbol keeps x[n] and so both table indices constant, so
    // the predistorter reads the written address in every cycle.
    send_words(110, 1'b1, 32'h5555_5555);
    tick(120);
    index = table_index(previous_i, previous_q, shadow_shift);
    if (index < 1 || index > 254)
      fail($sformatf("collision index %0d leaves no neighbour entries", index));
    $display("collision index %0d", index);

    for (int trial = 0; trial < 24; trial++) begin
      word0 = {16'(16'sd9000 + 16'(1500 * trial)), 16'(-16'sd3000 + 16'(700 * trial))};
      word1 = {16'(-16'sd2000 + 16'(300 * trial)), 16'(16'sd2500 - 16'(200 * trial))};
      tick(30 + trial % 3);
      case (trial % 6)
        0, 1: bus_write(10'(index), word0);
        2, 3: bus_write(10'(10'h100 + index), word1);
        4: begin
          // evaluator order: table 0 then table 1 at one index
          bus_write(10'(index), word0);
          bus_write(10'(10'h100 + index), word1);
        end
        default: begin
          // two writes to one entry in consecutive cycles, then a neighbour
          bus_write(10'(index), word1);
          bus_write(10'(index), word0);
          bus_write(10'(index + 1), 32'h7fff_8000);
          bus_write(10'(10'h100 + index - 1), 32'h7fff_8000);
        end
      endcase
      write_cycle = last_request_cycle;
      tick(MAX_READ_OFFSET + 4);
      survivors = 0;
      foreach (pair_bad[k0, k1])
        if (k0 > 0 && k1 > 0 && !pair_bad[k0][k1])
          survivors++;
      if (survivors == 0) begin
        fail($sformatf("collision trial %0d (writes ending in core cycle %0d): no fixed table read timing explains the output",
                       trial, write_cycle));
        break;
      end
    end
    wait_drained();

    best0 = 0;
    best1 = 0;
    survivors = 0;
    foreach (pair_bad[k0, k1])
      if (k0 > 0 && k1 > 0 && !pair_bad[k0][k1]) begin
        survivors++;
        best0 = k0;
        best1 = k1;
      end
    // Both tables are read in one cycle for one output sample, so equal
    // offsets are required. A lost bypass on one table shows up here, while
    // a lost bypass on both looks, from the ports, like a read one cycle early.
    if (survivors == 1) begin
      $display("table reads precede the pd tap by %0d (table 0) and %0d (table 1) cycles", best0, best1);
      if (best0 != best1)
        fail($sformatf("tables 0 and 1 reach the pd tap %0d and %0d cycles after their reads", best0, best1));
    end else if (survivors > 1)
      fail($sformatf("%0d read timings still fit, the collision trials did not separate them", survivors));
    collision_mode = 1'b0;
    for (int n = -1; n <= 1; n++) begin
      expect_read(10'(index + n), shadow_table[0][index + n], '1, "table 0 after the collision trials");
      expect_read(10'(10'h100 + index + n), shadow_table[1][index + n], '1, "table 1 after the collision trials");
    end
  endtask

  task automatic run_skew_max();
    int          level;
    logic [31:0] above [5] = '{32'(SKEW_LIMIT + 1), 32'd248, 32'd255, 32'h0000_01c5, 32'hffff_ffff};
    start_run(2, 1'b1, 14, 0);
    send_words(60);
    wait_drained();

    // saturation of the skew register, which compares the whole written word
    foreach (above[n]) begin
      bus_write(SKEW, above[n]);
      expect_read(SKEW, 32'(SKEW_LIMIT), '1, $sformatf("SKEW written as 0x%0h", above[n]));
    end
    bus_write(SKEW, 32'(SKEW_LIMIT));
    align_lane();
    send_words(150);
    tick(100);
    bus_write(STATUS, 32'h0000_0003);
    tick(300);
    check_status(1'b0, 1'b1, $sformatf("skew %0d under traffic", SKEW_LIMIT));
    level = last_level;
    wait_drained();
    bus_write(SKEW, 32'(SKEW_LIMIT - 1));
    expect_read(SKEW, 32'(SKEW_LIMIT - 1), '1, "SKEW one below its limit");
    align_lane();
    send_words(60);
    tick(100);
    bus_write(STATUS, 32'h0000_0003);
    tick(60);
    check_status(1'b0, 1'b1, $sformatf("skew %0d under traffic", SKEW_LIMIT - 1));

    // The read pointer starts SKEW entries back, so at one clock phase the
    // level moves by exactly one for each step of SKEW.
    if (((level - last_level) & 255) != 1)
      fail($sformatf("FIFO level %0d at skew %0d and %0d at skew %0d, expected a difference of one",
                     level, SKEW_LIMIT, last_level, SKEW_LIMIT - 1));
    wait_drained();
    check_level_copies();
    check_realignment();
  endtask

  // RE-ALIGNMENT
  // Each step writes SKEW, aligns with align_dac a given number of dac_clk
  // cycles after align_start and reads STATUS once the level has settled. The
  // level must move with SKEW and the delay alone, and slip must stay clear
  // wherever it settles inside the window of the new SKEW. The last steps put
  // the level just inside and just outside both ends of the window, with no
  // stream, so that the FIFO holds zeros where the read meets the write.
  task automatic check_realignment();
    int          plan [21][3] = '{
      // skew, align_dac delay, stream
      '{29, 11, 1}, '{100, 11, 1}, '{100, 8, 1}, '{97, 15, 1}, '{100, 9, 1}, '{0, 12, 1}, '{243, 10, 1},
      '{3, 13, 1}, '{5, 14, 1}, '{4, 8, 1}, '{60, 16, 1}, '{57, 11, 1}, '{58, 12, 1}, '{200, 9, 1},
      '{0, 8, 0}, '{0, 15, 0}, '{243, 15, 0}, '{243, 16, 0}, '{243, 17, 0}, '{243, 18, 0}, '{0, 11, 0}};
    logic [31:0] data;
    int          offset;
    int          level;
    int          skew;
    int          previous_skew;
    bit          in_window;

    offset = -1000;
    previous_skew = shadow_skew;
    bus_write(STATUS, 32'h0000_0003);
    foreach (plan[n]) begin
      skew = plan[n][0];
      if (plan[n][2] != 0) begin
        send_words(12);
      end else if (words.size() > 0 || symbols.size() > 0) begin
        wait_drained();
        tick(300);
      end
      bus_write(SKEW, 32'(skew));
      align_dac_delay = plan[n][1];
      align_lane(1'b1);
      tick(40);
      bus_read(STATUS, data);
      level = int'(data[15:8]);
      if (level == 0 && data[2] === 1'b1)
        level = 256;
      if (offset == -1000)
        offset = level - skew - plan[n][1];
      in_window = (level >= skew + WINDOW_LOW && level <= skew + WINDOW_HIGH);
      $display("realign: skew %0d to %0d, align_dac %0d cycles after align_start: level %0d, slip %b",
               previous_skew, skew, plan[n][1], level, data[1]);
      if (level != skew + plan[n][1] + offset && !(level == 256 && skew + plan[n][1] + offset == 256))
        fail($sformatf("realignment at skew %0d, align_dac %0d cycles after align_start: level %0d, expected %0d as at the first step",
                       skew, plan[n][1], level, skew + plan[n][1] + offset));
      if (data[2] !== 1'b1)
        fail($sformatf("realignment at skew %0d: not aligned (STATUS 0x%08h)", skew, data));
      if (in_window && data[1] !== 1'b0)
        fail($sformatf("realignment from skew %0d to %0d, align_dac %0d cycles after align_start: slip set at level %0d, inside [%0d, %0d]",
                       previous_skew, skew, plan[n][1], level, skew + WINDOW_LOW, skew + WINDOW_HIGH));
      if (!in_window && data[1] !== 1'b1)
        fail($sformatf("skew %0d, align_dac %0d cycles after align_start: slip clear at level %0d, outside [%0d, %0d]",
                       skew, plan[n][1], level, skew + WINDOW_LOW, skew + WINDOW_HIGH));

      // a slipping alignment is replaced by a good one before the flag is cleared
      if (!in_window) begin
        align_dac_delay = 0;
        align_lane(1'b1);
        tick(40);
      end
      bus_write(STATUS, 32'h0000_0003);
      previous_skew = skew;
    end
    align_dac_delay = 0;
    wait_drained();
  endtask

  // LEVEL COPIES
  // STATUS takes the level from the dac side once every 16 dac_clk cycles. With dac_clk at the core_clk
  // rate and a fixed phase, every new level must first show in a cycle of one residue modulo 16, give or
  // take the cycle that a synchronizer may add. STATUS is read in every cycle while the lane is realigned
  // between two skews at random moments, so that the level moves at many different copies.
  task automatic check_level_copies();
    longint tags [$];
    longint changes [$];
    int     skews [2] = '{4, 12};
    int     level;
    int     previous;
    int     offset;
    int     count;

    previous = -1;
    for (int round = 0; round < 12; round++) begin
      bus_write(SKEW, 32'(skews[round % 2]));
      tick($urandom_range(0, 31));
      tags.delete();
      for (int n = 0; n < 72; n++) begin
        tags.push_back(next_tag);
        requests.push_back('{1'b0, STATUS, $urandom, next_tag++});
      end
      tick(4);
      count = align_count;
      align_keep_phase = 1'b1;
      align_request = 1'b1;
      while (!read_results.exists(tags[tags.size() - 1]))
        tick();
      if (align_count == count)
        fail("level copies: no align_start during the reads");
      foreach (tags[n]) begin
        level = int'(read_results[tags[n]][15:8]);
        if (previous >= 0 && level != previous)
          changes.push_back(read_cycles[tags[n]]);
        previous = level;
        read_results.delete(tags[n]);
        read_cycles.delete(tags[n]);
      end
    end

    if (changes.size() < 12)
      fail($sformatf("level copies: STATUS level changed %0d times in 12 realignments", changes.size()));
    foreach (changes[n]) begin
      offset = int'((changes[n] - changes[0]) % 16);
      if (offset > 1 && offset < 15)
        fail($sformatf("level copies: STATUS level changed in cycle %0d, %0d cycles off the 16-cycle grid of cycle %0d",
                       changes[n], (offset > 8) ? offset - 16 : offset, changes[0]));
    end
    $display("level copies: %0d changes of the STATUS level checked against the 16-cycle grid", changes.size());
  endtask

  task automatic run_resets();
    longint free_cycle;
    start_run(0, 1'b1, 14, 9);

    // Core reset alone in mid-traffic, with a write in the first free cycle.
    // A table write in the cycle before the reset must have taken effect.
    send_words(80);
    tick(300 + $urandom % 50);
    bus_write(10'h1c8, gain_file1[200] ^ 32'h0001_0001);
    pulse_reset(1'b1, 1'b0, free_cycle);
    last_cycle_request(free_cycle, 1'b1, INDEX_SHIFT, 32'd3);
    while (ccyc < free_cycle)
      tick();
    bus_write(SKEW, 32'd37);
    expect_read(SKEW, 32'd37, '1, "SKEW written in the first cycle after core reset");
    expect_read(10'h1c8, gain_file1[200] ^ 32'h0001_0001, '1, "table 1 word written in the cycle before core reset");
    bus_write(10'h1c8, gain_file1[200] ^ 32'h0001_0001);
    expect_read(CTRL, 32'd0, '1, "CTRL after core reset");
    expect_read(INDEX_SHIFT, 32'd15, '1, "INDEX_SHIFT after core reset");
    tick(20);
    check_status(1'b0, 1'b0, "after core reset");
    start_model_after_flush();
    setup_lane(0, 1'b1, 14, 9);
    dac_mode = DAC_IDLE;
    align_lane();
    send_words(50);
    wait_drained();

    // dac reset alone: the core side runs on, the read side waits for align_dac
    send_words(80);
    tick(100);
    bus_write(STATUS, 32'h0000_0003);
    tick(150 + $urandom % 50);
    pulse_reset(1'b0, 1'b1, free_cycle);
    expect_read(CTRL, 32'hc, '1, "CTRL after dac reset");
    tick(40);
    if (dac_valid !== 1'b0)
      fail("dac_valid high after dac reset without align_dac");
    check_status(1'b0, 1'b0, "after dac reset");
    align_lane(1'b1);
    tick(80);
    check_status(1'b0, 1'b1, "after realignment");
    wait_drained();

    // dac reset alone again, align_dac in the first free dac cycle
    send_words(80);
    tick(100);
    bus_write(STATUS, 32'h0000_0003);
    tick(100 + $urandom % 50);
    auto_align = 1'b0;
    manual_align_at = 2;
    fork
      pulse_reset(1'b0, 1'b1, free_cycle);
      begin
        tick(4);
        align_lane(1'b1);
      end
    join
    tick(60);
    auto_align = 1'b1;
    if (manual_align_at >= 0)
      fail("bench: align_dac after dac reset was not sent");
    check_status(1'b0, 1'b1, "after align_dac in the first free dac cycle");
    wait_drained();

    // dac reset alone, align_dac in its last cycle: ignored
    send_words(80);
    tick(100);
    bus_write(STATUS, 32'h0000_0003);
    auto_align = 1'b0;
    ignored_align_at = 1;
    pulse_reset(1'b0, 1'b1, free_cycle);
    tick(60);
    auto_align = 1'b1;
    if (ignored_align_at >= 0)
      fail("bench: align_dac inside the dac reset was not sent");
    if (dac_valid !== 1'b0)
      fail("align_dac in the last cycle of the dac reset was taken");
    check_status(1'b0, 1'b0, "after align_dac in the last cycle of the dac reset");
    align_lane(1'b1);
    tick(40);
    check_status(1'b0, 1'b1, "realigned after the ignored align_dac");
    wait_drained();

    // Both resets together, a read in the first free cycle. Each round lands
    // the reset at another point of the stream and of the pointer crossing.
    for (int round = 0; round < 4; round++) begin
      send_words(80);
      tick(150 + 37 * round + $urandom % 40);
      pulse_reset(1'b1, 1'b1, free_cycle);
      if (round % 2 == 0)
        last_cycle_request(free_cycle, 1'b0, CTRL, 32'd0);
      else
        last_cycle_request(free_cycle, 1'b1, SKEW, 32'd200);
      while (ccyc < free_cycle)
        tick();
      expect_read(INDEX_SHIFT, 32'd15, '1, "INDEX_SHIFT read in the first cycle after both resets");
      expect_read(SKEW, 32'd0, '1, "SKEW after both resets");
      start_model_after_flush();
      setup_lane(round % 3, 1'b1, 14, 20 + 60 * round);
      dac_mode = DAC_IDLE;
      align_lane();
      send_words(40);
      wait_drained();
      check_status(1'b1, 1'b1, "after both resets");
    end
  endtask

  task automatic run_align_phase();
    longint free_cycle;
    longint first_valid [2];
    longint first_dac [2];
    longint align_cycle;
    longint target;
    int     modulation;
    int     last_slot;
    int     index;
    for (int trial = 0; trial < 2; trial++) begin
      if (trial == 0) begin
        find_taps();
        load_tables();
        tick(4);
      end
      pulse_reset(1'b1, 1'b1, free_cycle);
      while (ccyc < free_cycle)
        tick();
      start_model_after_flush();
      setup_lane(2, 1'b1, 14, 11);
      dac_mode = DAC_IDLE;

      // odd, then even, number of cycles from reset release to align_start
      while (((ccyc - free_cycle) % 2) != trial)
        tick();
      phase_offset = -1;
      align_request = 1'b1;
      align_keep_phase = 1'b0;
      while (align_request)
        tick();
      align_cycle = last_align;
      while (ccyc < align_cycle + 4)
        tick();
      send_words(40);
      while (!locked)
        tick();
      first_valid[trial] = ccyc - align_cycle;
      while (dac_mode != DAC_RUNNING)
        tick();
      tick(8);
      first_dac[trial] = first_valid_dcyc - epoch_dcyc;
      wait_drained();
      $display("trial %0d: align_start %0d cycles after reset release, first symbol at the pd tap %0d cycles after align_start",
               trial, align_cycle - free_cycle, first_valid[trial]);
    end
    if (first_valid[0] != first_valid[1])
      fail($sformatf("symbol phase depends on reset release: first sample %0d and %0d cycles after align_start",
                     first_valid[0], first_valid[1]));
    if (first_dac[0] != first_dac[1])
      fail("first DAC sample moved relative to align_dac between the two trials");

    // CUTS UNDER A FULL FIFO
    // The constellation of the trials stays, and serves every modulation.
    for (int round = 0; round < 3; round++) begin
      modulation = (round + 2) % 3;
      last_slot = 32 / bits_per_symbol(modulation) - 1;
      set_ctrl(modulation, 1'b1, 1'b1);
      send_words(8 * (last_slot + 1));
      tick(40);
      bus_write(STATUS, 32'h0000_0001);
      if (cut_delay < 0)
        send_cut(-1);
      for (int n = 0; n <= last_slot; n++)
        send_cut((last_slot + n) % (last_slot + 1));
      if (words.size() == 0)
        fail("bench: the stream ran dry before the last cut");
      check_status(1'b0, 1'b1, $sformatf("after %0d cuts in modulation %0d", last_slot + 1, modulation));
      wait_drained();
    end

    // MODULATION UNDER WAITING WORDS
    // The new modulation is written in the middle of a word, so the words
    // waiting in the FIFO take it and the word being unpacked does not.
    for (int round = 0; round < 3; round++) begin
      set_ctrl(round, 1'b1, 1'b1);
      send_words(20);
      tick(60);
      index = 0;
      while (index < symbols.size() && (handoff_cycle(index) <= ccyc + 2 || symbols[index].slot != 2))
        index++;
      if (index >= symbols.size() || words.size() == 0) begin
        fail("bench: no words left waiting for the modulation change");
      end else begin
        target = handoff_cycle(index);
        while (ccyc < target - 1)
          tick();
        set_ctrl((round + 2) % 3, 1'b1, 1'b1);
      end
      wait_drained();
    end
    $display("%0d cuts, every one moved the pd tap phase %0d cycles after align_start", cuts, cut_delay);
  endtask

  // Sends a cut in the cycle that hands the given symbol of a word to the
  // mapper, or with slot -1 in the next phase-0 cycle
  task automatic send_cut(int slot);
    int     index;
    longint cycle;
    while (cut_pending)
      tick();
    tick(4);
    if (slot < 0 || cut_delay < 0) begin
      cycle = ccyc + 1;
      if (((cycle - last_align - 1) % 2) != 0)
        cycle++;
      cut_slot = -1;
    end else begin
      index = 0;
      while (index < symbols.size() && (handoff_cycle(index) <= ccyc || symbols[index].slot != slot))
        index++;
      if (index >= symbols.size()) begin
        fail($sformatf("bench: no symbol %0d of a word left to cut at", slot));
        return;
      end
      cycle = handoff_cycle(index);
      cut_slot = slot;
      cut_last_slot = symbols[index].last_slot;
    end
    cut_at = cycle;
    while (cut_at >= 0)
      tick();
  endtask

  task automatic run_underflow();
    start_run(0, 1'b1, 14, 12);

    // gaps between bursts
    for (int burst = 0; burst < 3; burst++) begin
      send_words(12 + 4 * burst);
      wait_drained();
      tick(60);
    end
    if (underflow_slots == 0)
      fail("no underflow symbol was seen at the pd tap");
    check_status(1'b1, 1'b1, "after underflow gaps");
    send_words(30);
    tick(60);
    bus_write(STATUS, 32'h0000_0001);
    tick(240);
    check_status(1'b0, 1'b1, "cleared under a sustained stream");
    wait_drained();
    check_status(1'b1, 1'b1, "after the stream ran dry");

    // no underflow is flagged while the lane is disabled
    set_ctrl(0, 1'b0, 1'b1);
    bus_write(STATUS, 32'h0000_0003);
    tick(100);
    check_status(1'b0, 1'b1, "underflow while disabled");
    set_ctrl(0, 1'b1, 1'b1);
    send_words(20);
    wait_drained();
  endtask

  task automatic run_dac_phase();
    logic [31:0] data;
    real steps [4] = '{0.3, 0.55, 0.6, 0.45};
    start_run(1, 1'b1, 14, 5);
    for (int step = 0; step < 4; step++) begin
      send_words(30);
      tick(100);
      // a stretched low time moves every later dac_clk edge
      dac_stretch = steps[step] * period;
      dac_phase = dac_phase + steps[step];
      dac_phase = dac_phase - $floor(dac_phase);
      wait_drained();
      align_lane(1'b1);
      bus_write(STATUS, 32'h0000_0003);
      send_words(30);
      wait_drained();
      check_status(1'b1, 1'b1, $sformatf("dac phase %0.2f", dac_phase));
    end

    // a stalled dac_clk pushes the level out of its window
    send_words(40);
    tick(100);
    dac_stretch = 10.0 * period;
    tick(60);
    bus_read(STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("slip not set after a 10-cycle dac_clk stall (STATUS 0x%08h)", data));
    wait_drained();
    align_lane(1'b1);
    send_words(20);
    tick(60);
    bus_read(STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("slip not held after realignment, before it was cleared (STATUS 0x%08h)", data));
    bus_write(STATUS, 32'h0000_0003);
    tick(30);
    check_status(1'b0, 1'b1, "slip cleared after realignment");
    wait_drained();
    check_drift();
  endtask

  // DRIFT
  // With SKEW at 0 and dac_clk slightly fast, the level steps down by one
  // every few thousand cycles. Level 3 is the bottom of the window, and the
  // first step below it must set slip. STATUS is read every few cycles, and
  // the slip flag may lead the level copy by up to one copy period.
  task automatic check_drift();
    logic [31:0] data;
    longint      start;
    longint      low_cycle;
    longint      slip_cycle;
    int          slip_level;
    int          lowest;
    realtime     core_start;
    realtime     dac_start;
    longint      dac_first;
    bus_write(SKEW, 32'd0);
    align_lane(1'b1);
    tick(40);
    bus_write(STATUS, 32'h0000_0003);
    tick(20);
    check_status(1'b1, 1'b1, "skew 0 before the drift");

    // Delays are rounded to whole picoseconds, so this takes 2 ps off every
    // dac_clk period, about 270 ppm.
    dac_trim = 0.0016;
    start = ccyc;
    core_start = $realtime;
    dac_start = dac_edge_now;
    dac_first = dcyc;
    low_cycle = -1;
    slip_cycle = -1;
    slip_level = -1;
    lowest = 256;
    while (ccyc < start + 30000) begin
      bus_read(STATUS, data);
      if (int'(data[15:8]) < lowest)
        lowest = int'(data[15:8]);
      if (slip_cycle < 0 && data[1] === 1'b1) begin
        slip_cycle = ccyc;
        slip_level = int'(data[15:8]);
      end
      if (low_cycle < 0 && data[15:8] < 8'(WINDOW_LOW))
        low_cycle = ccyc;
      if ((low_cycle >= 0 && ccyc > low_cycle + 60) || (slip_cycle >= 0 && ccyc > slip_cycle + 60))
        break;
      tick(4);
    end
    $display("drift: dac_clk period %0.4f ns against %0.4f ns, level %0d reached after %0d cycles, slip after %0d at level %0d",
             (dac_edge_now - dac_start) / real'(dcyc - dac_first), ($realtime - core_start) / real'(ccyc - start),
             lowest, (low_cycle < 0) ? -1 : low_cycle - start, (slip_cycle < 0) ? -1 : slip_cycle - start, slip_level);
    if (slip_cycle < 0 && low_cycle < 0)
      fail($sformatf("drift: the level fell only to %0d in %0d cycles", lowest, ccyc - start));
    else if (slip_cycle < 0)
      fail($sformatf("drift at skew 0: slip still clear %0d cycles after STATUS showed level %0d", ccyc - low_cycle, lowest));
    else if (low_cycle < 0 || slip_cycle < low_cycle - 40)
      fail($sformatf("drift at skew 0: slip set at level %0d, inside the window", slip_level));
    dac_trim = 0.0;

    // realigned at the old rate, the lane runs clear again
    align_lane(1'b1);
    tick(40);
    bus_write(STATUS, 32'h0000_0003);
    tick(20);
    check_status(1'b1, 1'b1, "realigned after the drift");
  endtask

  // Inverse of an odd number modulo 2^bits, by Newton steps
  function automatic longint inverse_odd(longint value, int bits);
    longint inverse;
    longint mask;
    mask = (longint'(1) << bits) - 1;
    inverse = value & mask;
    repeat (5)
      inverse = (inverse * (2 - value * inverse)) & mask;
    return inverse;
  endfunction

  function automatic longint centre(longint value, int bits);
    longint half;
    half = longint'(1) << (bits - 1);
    value = value & ((longint'(1) << bits) - 1);
    return (value >= half) ? value - 2 * half : value;
  endfunction

  task automatic run_arithmetic();
    int          index [16];
    longint      point_i [16];
    longint      point_q [16];
    longint      gain0_re;
    longint      gain0_im;
    longint      gain_re;
    longint      gain_im;
    longint      target_re;
    longint      target_im;
    longint      inverse;
    longint      sum_re;
    longint      sum_im;
    longint      coef_sum;
    longint      value;
    bit          taken;
    real         radius;
    real         angle;
    start_run(2, 1'b0, 14, 9);

    // FULL SCALE
    // Random coefficients, points and gains push the shaper and the
    // predistorter into saturation on both sides.
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 16; k++) begin
        bus_write(COEF_BASE + 10'(k), $urandom);
        bus_write(CONST_BASE + 10'(k), $urandom);
      end
      if (round >= 2)
        for (int n = 0; n < 256; n++) begin
          bus_write(10'(n), $urandom);
          bus_write(10'(10'h100 + n), $urandom);
        end
      bus_write(INDEX_SHIFT, 32'(10 + round * 2));
      set_ctrl(2, 1'b1, round >= 1);
      send_words(24);
      wait_drained();
    end
    $display("saturated samples: %0d at the shaper, %0d at full scale after the predistorter",
             shaper_saturations, output_saturations);
    if (shaper_saturations < 100 || output_saturations < 100)
      fail("the full-scale rounds saturated too few samples");

    // PREDISTORTER ROUNDING
    // COEF 0 and 1 at -1.0 make both samples of a symbol -CONST[s]. The gains
    // are chosen so that x (G0 + G1) + 2^13 lands exactly on a multiple of
    // 2^14, or one below it, for the second sample of each symbol. A partial
    // product that is one off then moves the output by one step.
    for (int k = 0; k < 16; k++)
      bus_write(COEF_BASE + 10'(k), (k < 2) ? 32'h0000_8000 : 32'd0);
    bus_write(INDEX_SHIFT, 32'd10);
    for (int k = 0; k < 16; k++) begin
      do begin
        radius = 60.0 + 440.0 * real'($urandom % 1000) / 1000.0;
        angle = 6.2831853 * real'($urandom % 1000) / 1000.0;
        point_i[k] = longint'($rtoi(radius * $cos(angle)));
        point_q[k] = longint'($rtoi(radius * $sin(angle)));
        if (((point_i[k] + point_q[k]) & 1) == 0)
          point_q[k] = point_q[k] + 1;
        index[k] = table_index(point_i[k], point_q[k], 10);
        taken = (index[k] == 0);
        for (int j = 0; j < k; j++)
          if (index[j] == index[k])
            taken = 1'b1;
      end while (taken);
      bus_write(CONST_BASE + 10'(k), {4'h0, 12'(point_i[k]), 4'h0, 12'(point_q[k])});
    end
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 16; k++) begin
        // solve x H = target - 2^13 modulo 2^14 for H = G0 + G1, with x = -CONST[k]
        target_re = ($urandom % 2) ? -1 : 0;
        target_im = ($urandom % 2) ? -1 : 0;
        inverse = inverse_odd(point_i[k] * point_i[k] + point_q[k] * point_q[k], 14);
        gain_re = (-(target_re - 8192) * point_i[k] - (target_im - 8192) * point_q[k]) * inverse;
        gain_im = (-(target_im - 8192) * point_i[k] + (target_re - 8192) * point_q[k]) * inverse;
        gain0_re = centre($urandom, 15);
        gain0_im = centre($urandom, 15);
        gain_re = centre(gain_re - gain0_re, 14);
        gain_im = centre(gain_im - gain0_im, 14);
        sum_re = -point_i[k] * (gain0_re + gain_re) + point_q[k] * (gain0_im + gain_im) + 8192;
        sum_im = -point_i[k] * (gain0_im + gain_im) - point_q[k] * (gain0_re + gain_re) + 8192;
        if (centre(sum_re, 14) != target_re || centre(sum_im, 14) != target_im)
          fail($sformatf("bench: gains for point %0d miss the rounding boundary", k));
        bus_write(10'(index[k]), {16'(gain0_re), 16'(gain0_im)});
        bus_write(10'(10'h100 + index[k]), {16'(gain_re), 16'(gain_im)});
      end
      set_ctrl(2, 1'b1, 1'b1);
      send_words(24);
      wait_drained();
    end

    // SHAPER ROUNDING
    // A run of one symbol with I = Q fills every tap with the same point, so
    // the coefficient sum of each phase sets the remainder of the final shift.
    set_ctrl(0, 1'b1, 1'b0);
    for (int round = 0; round < 6; round++) begin
      value = 2 * longint'($urandom % 200) + 1;
      bus_write(CONST_BASE, {4'h0, 12'(value), 4'h0, 12'(value)});
      inverse = inverse_odd(value, 15);
      for (int phase = 0; phase < 2; phase++) begin
        target_re = (($urandom % 2) ? -1 : 0) - 16384;
        coef_sum = 0;
        for (int t = 0; t < taps - 1; t++) begin
          gain_re = centre($urandom, 16) / 4;
          coef_sum += gain_re;
          bus_write(COEF_BASE + 10'(2 * t + phase), 32'(gain_re));
        end
        gain_re = centre(target_re * inverse - coef_sum, 15);
        bus_write(COEF_BASE + 10'(2 * (taps - 1) + phase), 32'(gain_re));
      end
      send_words(6, 1'b1, 32'd0);
      wait_drained();
    end
  endtask

  // Requests in every cycle of a core reset, up to its last one, must leave
  // the tables and registers as they were and return no read data.
  task automatic run_reset_requests();
    longint free_cycle;
    find_taps();
    load_tables();
    for (int round = 0; round < 3; round++) begin
      setup_lane(round, 1'b1, 14, 30);
      tick(50);
      reset_noise = 1'b1;
      pulse_reset(1'b1, 1'b0, free_cycle);
      while (ccyc < free_cycle)
        tick();
      reset_noise = 1'b0;
      sweep_addresses(32'd0, $sformatf("every address after requests during core reset %0d", round));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] table_words [512];
    longint      tags [$];
    logic [9:0]  spare [8] = '{10'h204, 10'h20f, 10'h230, 10'h23f, 10'h2ff, 10'h300, 10'h3ff, 10'h380};

    // reset values
    expect_read(CTRL, 32'd0, '1, "CTRL reset value");
    expect_read(SKEW, 32'd0, '1, "SKEW reset value");
    expect_read(INDEX_SHIFT, 32'd15, '1, "INDEX_SHIFT reset value");
    expect_read(STATUS, 32'd0, 32'hffff_00ff, "STATUS reset value");
    for (int k = 0; k < 16; k++) begin
      expect_read(CONST_BASE + 10'(k), 32'd0, '1, "CONST reset value");
      expect_read(COEF_BASE + 10'(k), 32'd0, '1, "COEF reset value");
    end
    foreach (spare[n])
      expect_read(spare[n], 32'd0, '1, "unused address");

    find_taps();

    // writable bits
    bus_write(CTRL, 32'hffff_fff0);
    expect_read(CTRL, 32'd0, '1, "CTRL upper bits");
    bus_write(CTRL, 32'hffff_ffff);
    expect_read(CTRL, 32'hf, '1, "CTRL all ones");
    bus_write(CTRL, 32'h0000_0009);
    expect_read(CTRL, 32'h9, '1, "CTRL 0x9");
    bus_write(SKEW, 32'(SKEW_LIMIT));
    expect_read(SKEW, 32'(SKEW_LIMIT), '1, "SKEW at its limit");
    bus_write(SKEW, 32'(SKEW_LIMIT + 1));
    expect_read(SKEW, 32'(SKEW_LIMIT), '1, "SKEW one above its limit saturates");
    bus_write(SKEW, 32'h0000_00ff);
    expect_read(SKEW, 32'(SKEW_LIMIT), '1, "SKEW 255 saturates");
    bus_write(SKEW, 32'h0000_01c5);
    expect_read(SKEW, 32'(SKEW_LIMIT), '1, "SKEW 0x1c5 saturates");
    bus_write(SKEW, 32'd100);
    expect_read(SKEW, 32'd100, '1, "SKEW 100");
    bus_write(INDEX_SHIFT, 32'hffff_ffff);
    expect_read(INDEX_SHIFT, 32'h1f, '1, "INDEX_SHIFT all ones");
    bus_write(INDEX_SHIFT, 32'd0);
    expect_read(INDEX_SHIFT, 32'd0, '1, "INDEX_SHIFT 0");
    // CTRL was enabled above with no stream, so underflow is set
    expect_read(STATUS, 32'd1, 32'hffff_00ff, "STATUS after the lane ran enabled and empty");
    bus_write(STATUS, 32'hffff_fffc);
    expect_read(STATUS, 32'd1, 32'hffff_00ff, "STATUS after a write that clears nothing");
    bus_write(STATUS, 32'h0000_0001);
    expect_read(STATUS, 32'd0, 32'hffff_00ff, "STATUS after clearing underflow");
    for (int k = 0; k < 16; k++) begin
      value = $urandom;
      bus_write(CONST_BASE + 10'(k), value);
      expect_read(CONST_BASE + 10'(k), value & 32'h0fff_0fff, '1, "CONST");
      bus_write(COEF_BASE + 10'(k), value);
      expect_read(COEF_BASE + 10'(k), (k < 2 * taps) ? (value & 32'h0000_ffff) : 32'd0, '1, "COEF");
    end
    bus_write(CONST_BASE + 10'd3, 32'hffff_ffff);
    expect_read(CONST_BASE + 10'd3, 32'h0fff_0fff, '1, "CONST all ones");

    // unused addresses ignore writes and alias nothing
    bus_write(CTRL, 32'h5);
    bus_write(COEF_BASE, 32'h1234);
    foreach (spare[n]) begin
      bus_write(spare[n], 32'hffff_ffff);
      expect_read(spare[n], 32'd0, '1, "unused address after a write");
    end
    expect_read(CTRL, 32'h5, '1, "CTRL after writes to unused addresses");
    expect_read(COEF_BASE, 32'h1234, '1, "COEF 0 after writes to unused addresses");
    expect_read(SKEW, 32'd100, '1, "SKEW after writes to unused addresses");

    // back-to-back order: read then write returns the old value, write then read the new one
    requests.push_back('{1'b0, SKEW, 32'd0, next_tag});
    tags.push_back(next_tag++);
    requests.push_back('{1'b1, SKEW, 32'd55, next_tag++});
    requests.push_back('{1'b0, SKEW, 32'd0, next_tag});
    tags.push_back(next_tag++);
    while (!read_results.exists(tags[1]))
      tick();
    if (read_results[tags[0]] !== 32'd100 || read_results[tags[1]] !== 32'd55)
      fail($sformatf("SKEW read-write-read in consecutive cycles gave %0d, %0d; expected 100, 55",
                     read_results[tags[0]], read_results[tags[1]]));
    tags.delete();
    read_results.delete();

    // tables: write all, read all back-to-back, then one entry write-read-write-read
    for (int n = 0; n < 512; n++) begin
      table_words[n] = $urandom;
      requests.push_back('{1'b1, 10'(n), table_words[n], next_tag++});
    end
    for (int n = 0; n < 512; n++) begin
      requests.push_back('{1'b0, 10'(n), 32'd0, next_tag});
      tags.push_back(next_tag++);
    end
    while (!read_results.exists(tags[511]))
      tick();
    for (int n = 0; n < 512; n++)
      if (read_results[tags[n]] !== table_words[n])
        fail($sformatf("table word 0x%03h read 0x%08h, written 0x%08h", n, read_results[tags[n]], table_words[n]));
    tags.delete();
    read_results.delete();
    requests.push_back('{1'b1, 10'h105, 32'hcafe_0001, next_tag++});
    requests.push_back('{1'b0, 10'h105, 32'd0, next_tag});
    tags.push_back(next_tag++);
    requests.push_back('{1'b1, 10'h105, 32'hcafe_0002, next_tag++});
    requests.push_back('{1'b0, 10'h105, 32'd0, next_tag});
    tags.push_back(next_tag++);
    requests.push_back('{1'b0, 10'h005, 32'd0, next_tag});
    tags.push_back(next_tag++);
    while (!read_results.exists(tags[2]))
      tick();
    if (read_results[tags[0]] !== 32'hcafe_0001 || read_results[tags[1]] !== 32'hcafe_0002
        || read_results[tags[2]] !== table_words[5])
      fail("table write and read of one entry in consecutive cycles out of order");
    tags.delete();
    read_results.delete();

    // a read never clears STATUS, whatever lrb_wdata carries
    set_ctrl(0, 1'b1, 1'b0);
    tick(10);
    set_ctrl(0, 1'b0, 1'b0);
    tick(4);
    for (int n = 0; n < 2; n++) begin
      requests.push_back('{1'b0, STATUS, 32'hffff_ffff, next_tag});
      tags.push_back(next_tag++);
    end
    while (!read_results.exists(tags[1]))
      tick();
    if (read_results[tags[0]][0] !== 1'b1 || read_results[tags[1]][0] !== 1'b1)
      fail($sformatf("STATUS reads with lrb_wdata all ones gave 0x%08h, 0x%08h; underflow must stay set",
                     read_results[tags[0]], read_results[tags[1]]));
    tags.delete();
    read_results.delete();
    bus_write(STATUS, 32'h0000_0003);

    // every address back to back, then again after ones to every unused one
    bus_write(CTRL, 32'h0000_000b);
    bus_write(SKEW, 32'd165);
    bus_write(INDEX_SHIFT, 32'h0000_0015);
    for (int k = 0; k < 16; k++) begin
      bus_write(CONST_BASE + 10'(k), $urandom);
      bus_write(COEF_BASE + 10'(k), $urandom);
    end
    sweep_addresses(32'h0000_000b, "every address after distinct values");
    for (int address = 10'h200; address < 1024; address++)
      if (!(address inside {CTRL, SKEW, INDEX_SHIFT, STATUS}) && !(address >= CONST_BASE && address < CONST_BASE + 16)
          && !(address >= COEF_BASE && address < COEF_BASE + 2 * taps))
        requests.push_back('{1'b1, 10'(address), 32'hffff_ffff, next_tag++});
    sweep_addresses(32'h0000_000b, "every address after ones to the unused ones");
  endtask

  task automatic sweep_addresses(logic [31:0] ctrl_value, string what);
    longint      first;
    logic [31:0] expected;
    logic [31:0] mask;
    int          misses;
    first = next_tag;
    for (int address = 0; address < 1024; address++)
      requests.push_back('{1'b0, 10'(address), $urandom, next_tag++});
    while (!read_results.exists(first + 1023))
      tick();
    misses = 0;
    for (int address = 0; address < 1024; address++) begin
      mask = '1;
      expected = '0;
      if (address < 10'h200)
        expected = shadow_table[address / 256][address % 256];
      else if (address == CTRL)
        expected = ctrl_value;
      else if (address == SKEW)
        expected = 32'(shadow_skew);
      else if (address == INDEX_SHIFT)
        expected = 32'(shadow_shift);
      else if (address == STATUS)
        mask = 32'hffff_00ff;
      else if (address >= CONST_BASE && address < CONST_BASE + 16)
        expected = shadow_const[address - CONST_BASE];
      else if (address >= COEF_BASE && address < COEF_BASE + 2 * taps)
        expected = {16'd0, shadow_coef[address - COEF_BASE]};
      if ((read_results[first + address] & mask) !== (expected & mask)) begin
        misses++;
        if (misses <= 4)
          fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, address,
                         read_results[first + address], expected));
      end
    end
    if (misses > 4)
      fail($sformatf("%s: %0d addresses read wrong", what, misses));
    read_results.delete();
  endtask

  // MAIN
  initial begin
    string test;
    int    seed;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (pd_log_symbol[n]) begin
      pd_log_symbol[n] = -1;
      pd_log_handoff[n] = 0;
      pd_log_data[n] = '0;
      core_edge[n] = 0;
    end
    foreach (shadow_table[t, n])
      shadow_table[t][n] = '0;
    shadow_reset();
    model_clear();
    load_cases();

    core_in_reset = 1'b1;
    tick(20);
    #(0.1 * period);
    core_release_cycle = ccyc;
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    dac_rst_n = 1'b1;
    dac_mode = DAC_IDLE;
    tick(4);

    case (test)
      "workload":    run_workload();
      "modulations": run_modulations();
      "collision":   run_collision();
      "skew_max":    run_skew_max();
      "resets":      run_resets();
      "align_phase": run_align_phase();
      "underflow":   run_underflow();
      "dac_phase":   run_dac_phase();
      "registers":   run_registers();
      "arithmetic":  run_arithmetic();
      "reset_requests": run_reset_requests();
      default:       fail($sformatf("unknown test %s", test));
    endcase

    tick(40);
    if (pending.size() > 0 || requests.size() > 0)
      fail("register requests left unanswered");
    $display("run %s: %0d core cycles, %0d words, %0d symbols, %0d pd samples and %0d DAC samples compared",
             test, ccyc, accepted_words, symbols_out, compared_samples, dac_samples);
    finish_run();
  end

endmodule
