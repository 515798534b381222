// ----------------------------------------------------------------------------
// sova_tb_calibration.sv
// Alignment lock, histogram, epoch and fit runs
// ----------------------------------------------------------------------------

module sova_tb_calibration;

  import sova_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW     = 32;
  localparam int HUNT_LEVEL = 26;
  localparam int HOLD_LEVEL = 20;
  localparam int FAIL_LIMIT = 3;
  localparam int EPOCH      = 650;
  localparam int MIN_BIN    = 16;
  localparam int MIN_LANE   = 300;
  localparam int SCALE      = 64;

  // windows of epoch 1 with injected misses, one per following lane, whose
  // first 21 words hold no detection error
  localparam int MARGIN_WINDOW [3] = '{26, 24, 25};

  // four words into the second window that ends after the end of epoch 1
  localparam int LATE_SLIP = (2 * EPOCH / WINDOW + 1) * WINDOW + 4;

  // counts read back, [lane][bank][entry of one half]
  count_t read_agree [LANES][2][64];
  count_t read_error [LANES][2][64];
  int     hunt_windows [LANES];

  // ==========================================================================
  // Fit vectors
  // ==========================================================================

  // the bench's own fit against the reference model's fit cases
  task automatic check_fit_vectors();
    string       names [4] = '{"mixed", "saturated", "sparse", "below_lane"};
    logic [64:0] lines [164];
    count_t      agree [2][64];
    count_t      error [2][64];
    logic [15:0] maps [32];
    int          result;
    /* verilator unroll_disable */
    for (int f = 0; f < 4; f++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 164; i++)
        lines[i] = '1;
      $readmemh({"tests/cases/fit_", names[f], ".hex"}, lines);
      if (lines[163][64])
        fail($sformatf("fit_%s.hex is short", names[f]));
      /* verilator unroll_disable */
      for (int bank = 0; bank < 2; bank++)
        for (int e = 0; e < 64; e++) begin
          agree[bank][e] = lines[4 + 64 * bank + e][31:0];
          error[bank][e] = lines[4 + 64 * bank + e][63:32];
        end
      result = fit_lane(agree, error, int'(lines[0][63:0]), lines[1][63:0], lines[2][63:0], maps);
      expect_equal({"bench fit result for fit_", names[f]}, result, lines[3][63:0]);
      /* verilator unroll_disable */
      for (int k = 0; k < 32; k++)
        expect_equal($sformatf("bench fit of fit_%s SHADOW%0d", names[f], k), maps[k],
                     lines[132 + k][15:0]);
    end
    $display("PRECHECK bench fit against the four fit vectors");
  endtask

  // ==========================================================================
  // Common set-up
  // ==========================================================================

  // Lanes with their own targets get them while every lane is still idle,
  // then each lane starts at its next block start but one.
  task automatic start_streams(int names [LANES]);
    int start;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      load_scenario(names[l]);
      if (vector_target[names[l]] != target_set[l][0])
        sova_tb.write_targets(l, vector_target[names[l]]);
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      start = (input_cycle(l) / BLOCK_CYCLES + 2) * BLOCK_CYCLES;
      play_vector(l, names[l], start);
    end
  endtask

  // the vector again from the block start after its flush
  task automatic chain_vector(int lane);
    int id;
    id = source_id[lane];
    sova_tb.wait_input_cycle(lane, source_end[lane] - 4);
    play_vector(lane, id, (source_end[lane] / BLOCK_CYCLES + 1) * BLOCK_CYCLES);
  endtask

  int window_words = WINDOW;

  task automatic configure_core(int epoch_words, bit fit_enable);
    configure_lock(WINDOW, HUNT_LEVEL, HOLD_LEVEL, epoch_words, fit_enable);
  endtask

  task automatic configure_lock(int window, int hunt, int hold, int epoch_words, bit fit_enable);
    window_words = window;
    u_ahb.write(LOCK_WINDOW, window);
    u_ahb.write(LOCK_HUNT, hunt);
    u_ahb.write(LOCK_HOLD, hold);
    u_ahb.write(LOCK_FAILS, FAIL_LIMIT);
    u_ahb.write(EPOCH_WORDS, epoch_words);
    u_ahb.write(FIT_MIN_BIN, MIN_BIN);
    u_ahb.write(FIT_MIN_LANE, MIN_LANE);
    u_ahb.write(FIT_SCALE, SCALE);
    u_registers.wait_clear_done();
    u_ahb.write(CORE_CTRL, {29'd0, 1'b1, fit_enable, 1'b1});
  endtask

  // ==========================================================================
  // Counts
  // ==========================================================================

  function automatic void expect_words(int lane, int first_word, int last_word);
    clear_expected(lane);
    /* verilator unroll_disable */
    for (int j = first_word; j < last_word; j++)
      count_word(lane, j);
  endfunction

  // Reads every entry the bench expects to be counted, and one empty bin of
  // each level and bank, or with every_entry set all 64 entries of both banks.
  task automatic read_half(int lane, int half, bit every_entry);
    logic [31:0] data;
    bit          sampled [2][4];
    sampled = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
    /* verilator unroll_disable */
    for (int bank = 0; bank < 2; bank++)
      for (int e = 0; e < 64; e++) begin
        read_agree[lane][bank][e] = 0;
        read_error[lane][bank][e] = 0;
        read_done[lane][bank][e] = 1'b0;
        if (every_entry || expect_agree[lane][bank][e] + expect_error[lane][bank][e] != 0
            || !sampled[bank][e / 16]) begin
          if (expect_agree[lane][bank][e] + expect_error[lane][bank][e] == 0)
            sampled[bank][e / 16] = 1'b1;
          u_ahb.read(counter_addr(2 * lane + bank, 64 * half + e, 1'b0), data);
          read_agree[lane][bank][e] = data;
          u_ahb.read(counter_addr(2 * lane + bank, 64 * half + e, 1'b1), data);
          read_error[lane][bank][e] = data;
          read_done[lane][bank][e] = 1'b1;
        end
      end
  endtask

  bit read_done [LANES][2][64];

  task automatic compare_counts(int lane, int half);
    int misses;
    int error_free;
    int entries;
    misses = 0;
    error_free = 0;
    entries = 0;
    /* verilator unroll_disable */
    for (int bank = 0; bank < 2; bank++)
      for (int e = 0; e < 64; e++) begin
        if (!read_done[lane][bank][e])
          continue;
        entries++;
        if (read_agree[lane][bank][e] != expect_agree[lane][bank][e]
            || read_error[lane][bank][e] != expect_error[lane][bank][e]) begin
          misses++;
          if (misses <= 4)
            fail($sformatf("lane %0d %s bank half %0d level %0d bin %0d reads %0d/%0d, expected %0d/%0d (agree/error)",
                           lane, bank == 0 ? "MSB" : "LSB", half, e / 16, e % 16,
                           read_agree[lane][bank][e], read_error[lane][bank][e],
                           expect_agree[lane][bank][e], expect_error[lane][bank][e]));
          else
            failures++;
        end else
          passes++;
        if (expect_error[lane][bank][e] == 0 && expect_agree[lane][bank][e] >= MIN_BIN)
          error_free++;
      end
    $display("NOTE lane %0d half %0d: %0d entries read, %0d differ, %0d error-free bins",
             lane, half, entries, misses, error_free);
  endtask

  // Words from the end of hunt window x on are counted, and the total read
  // tells x. Entries are read for the words from the first on, which covers
  // every x.
  task automatic check_counts(int lane, int half, int first_word, int last_word);
    count_t total;
    int     counted;
    int     x;
    expect_words(lane, first_word, last_word);
    read_half(lane, half, 1'b0);
    total = 0;
    /* verilator unroll_disable */
    for (int e = 0; e < 64; e++)
      total += read_agree[lane][0][e] + read_error[lane][0][e];
    counted = last_word - first_word;
    x = (counted - int'(total)) / window_words - 1;
    if (x < 0 || (counted - int'(total)) % window_words != 0) begin
      fail($sformatf("lane %0d bank total %0d of %0d words fits no whole number of hunt windows",
                     lane, total, counted));
      x = x < 0 ? 0 : x;
    end
    hunt_windows[lane] = x;
    expect_words(lane, first_word + (x + 1) * window_words, last_word);
    $display("NOTE lane %0d locked after %0d hunt windows", lane, x);
    compare_counts(lane, half);
  endtask

  // ==========================================================================
  // Calibration and slip runs
  // ==========================================================================

  // Epoch 0 starts at the core reset, so the fit is taken from epoch 1.
  task automatic calibration_run(bit slip);
    int          names [LANES];
    int          offset [LANES];
    int          result [LANES];
    logic [15:0] fitted [LANES][32];
    logic [31:0] data;
    realtime     fit_from;
    int          hold_polls [LANES];
    int          stop;

    check_fit_vectors();
    names[0] = scenario_id("spanlow");
    names[1] = scenario_id("targets");
    names[2] = scenario_id("full");
    names[3] = scenario_id("noisy");
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      precheck(names[l]);

    // lanes 0 to 2 follow their taps at their own index offsets, lane 3
    // gets noise and hunts through both epochs
    offset = '{2, 0, 1, 0};
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      u_fec.follow[l] = l < 3;
      u_fec.base[l] = -offset[l];
      u_fec.latency[l] = 30.0 + 7.0 * l;
    end
    if (slip) begin
      u_fec.slip_at[2] = EPOCH + 250;
      u_fec.slip_at[1] = LATE_SLIP;
    end
    u_fec.burst = 6;

    // Each following lane misses the last 11 words of one window of
    // epoch 1, so that window ends on a miss one match above Tk.
    /* verilator unroll_disable */
    for (int l = 0; l < 3; l++) begin
      u_fec.invert_first[l] = (MARGIN_WINDOW[l] + 1) * WINDOW - 11;
      u_fec.invert_last[l] = (MARGIN_WINDOW[l] + 1) * WINDOW - 1;
      u_fec.invert_bits[l] = 2'b11;
    end

    sova_tb.power_on_reset();
    start_streams(names);
    configure_core(EPOCH, 1'b0);
    expect_equal("ahb_irq before the fit", sova_tb.ahb_irq, 0);
    fork
      chain_vector(0);
    join_none

    // two epochs, the fit enabled once epoch 0 is validated, a pause at the
    // end of epoch 1
    u_fec.run_to(2 * EPOCH);
    u_fec.wait_words(EPOCH + 3 * WINDOW + 20);
    u_ahb.write(CORE_CTRL, 32'h7);
    hold_polls = '{0, 0, 0, 0};
    while (word_total < 2 * EPOCH) begin
      u_ahb.read(LOCK_STATUS + 4 * 3, data);
      if (data[0])
        hold_polls[3]++;
    end
    sova_tb.wait_ns(40.0);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      u_ahb.read(LOCK_STATUS + 4 * l, data);
      $display("NOTE LOCK_STATUS%0d 0x%08h: hold %0b, lag %0d, matches %0d", l, data, data[0],
               data[15:4], data[31:16]);
      if (l < 3 && !(slip && l == 2)) begin
        expect_equal($sformatf("lane %0d HOLD at the end of epoch 1", l), data[0], 1);
        expect_true($sformatf("lane %0d matches in the last window at least Tk", l),
                    data[31:16] >= HOLD_LEVEL && data[31:16] <= WINDOW);
        expect_true($sformatf("lane %0d lag within the delay line", l),
                    data[15:4] >= 1 && data[15:4] <= 1020);
      end
      if (l == 3)
        expect_equal("noise lane never in HOLD", data[0] | (hold_polls[3] != 0), 0);
    end
    u_ahb.read(CORE_STATUS, data);
    expect_equal("CORE_STATUS EPOCH after two boundaries", data[15:8], 2);
    expect_equal("CORE_STATUS HALF after two boundaries", data[2], 0);
    // no fit before the validation windows after the boundary
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      u_ahb.check($sformatf("FIT_STATUS%0d fits done before validation", l), FIT_STATUS + 4 * l,
                  32'h0000_FF00, 32'h0);
    u_ahb.check("IRQ_STATUS before validation", IRQ_STATUS, 32'h1, 32'h0);

    /* verilator unroll_disable */
    for (int l = 0; l < 3; l++)
      check_margin_window(l);

    // Retired half 1 against the bench's own counts. The slip run takes the
    // bench's counts as read, which the calibration run checks entry by entry.
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      if (l < 3)
        expect_words(l, EPOCH, 2 * EPOCH);
      else
        clear_expected(l);
      if (slip) begin
        read_agree[l] = expect_agree[l];
        read_error[l] = expect_error[l];
      end else begin
        read_half(l, 1, 1'b0);
        compare_counts(l, 1);
      end
    end

    // expected fit from the counts read
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      result[l] = fit_lane(read_agree[l], read_error[l], SCALE, MIN_BIN, MIN_LANE, fitted[l]);
      if (slip && (l == 1 || l == 2))
        result[l] = 2;
      if (slip && l == 0)
        result[l] = 4;
      if (result[l] != 1)
        fitted[l] = active_maps[l];
    end
    expect_equal("expected result of the hunting lane", result[3], 3);

    // validation windows, then the fit and its swaps
    u_ahb.write(IRQ_STATUS, 32'h1);
    fit_from = $realtime;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      if (result[l] == 1)
        open_window(l, fit_from, fitted[l]);
    stop = 2 * EPOCH + 2 * WINDOW + 40;
    u_fec.run_to(stop);
    if (slip)
      abort_lane0();
    u_fec.wait_words(stop);
    wait_irq(20000.0);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      if (result[l] == 1)
        close_window_by(l, $realtime);

    // results, maps and the interrupt
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      u_ahb.read(FIT_STATUS + 4 * l, data);
      $display("NOTE FIT_STATUS%0d 0x%08h", l, data);
      expect_equal($sformatf("FIT_STATUS%0d result", l), data[2:0], result[l]);
      if (result[l] == 1)
        expect_equal($sformatf("FIT_STATUS%0d fits done", l), data[15:8], 1);
      u_ahb.read(lane_reg(l, LANE_STATUS), data);
      expect_equal($sformatf("lane %0d swaps done after the fit", l), data[15:8],
                   result[l] == 1 ? 1 : 0);
      /* verilator unroll_disable */
      for (int k = 0; k < 32; k++)
        u_ahb.check($sformatf("lane %0d ACTIVE%0d after the fit", l, k), lane_reg(l, ACTIVE + k),
                    32'hFFFF, {16'd0, fitted[l][k]});
    end
    u_ahb.check("IRQ_STATUS FIT_DONE", IRQ_STATUS, 32'h1, 32'h1);
    expect_equal("ahb_irq after the fit", sova_tb.ahb_irq, 1);
    u_ahb.write(IRQ_STATUS, 32'h1);
    u_ahb.check("IRQ_STATUS after its clear", IRQ_STATUS, 32'h1, 32'h0);
    u_ahb.idle(2);
    expect_equal("ahb_irq after the clear", sova_tb.ahb_irq, 0);
    u_ahb.check("CORE_STATUS FIT_BUSY after the fit", CORE_STATUS, 32'h2, 32'h0);

    // retired half cleared after the fit
    sova_tb.wait_ns(200.0);
    /* verilator unroll_disable */
    for (int l = 0; l < 2; l++)
      for (int e = 0; e < 64; e++)
        if (read_agree[l][0][e] > 3 && e % 4 == 0)
          u_ahb.check("retired half after the fit", counter_addr(2 * l, 64 + e, 1'b0),
                      32'hFFFF_FFFF, 0);

    // fitted maps at the LLR pins
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      sova_tb.wait_input_cycle(l, source_end[l] - 4);
      play_random(l, input_cycle(l) + 5, 400, 32'h00C0_FFEE + 32'(l));
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      sova_tb.wait_output_cycle(l, source_end[l] + 2);

    if (slip) begin
      $display("CHECK slip: lane 2's corrected words slipped by one word in HOLD in epoch 1, lane");
      $display("CHECK       1's in the second validation window after it; FIT_STATUS reports both");
      $display("CHECK       skips, their ACTIVE maps and swap counts stay; lane 0 reset during its");
      $display("CHECK       fit is aborted");
    end else
      $display("CHECK calibration: three lanes hunt and hold at their own offsets, a noise lane");
    $display("CHECK       stays in HUNT, retired counts of epoch 1 against the bench's own counts,");
    $display("CHECK       epoch boundaries, fit of 32 parameters per lane against ACTIVE, FIT_STATUS,");
    $display("CHECK       swap counts, IRQ and its clear, retired half cleared, LLRs under new maps");
  endtask

  // Lane 0 is fitted first, so a reset 1 us into the fit lands in its own
  // fit and aborts it. The reset also returns its maps to their reset values.
  task automatic abort_lane0();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      u_ahb.read(CORE_STATUS, data);
      polls++;
    end while (!data[1] && polls < 2000);
    expect_equal("FIT_BUSY seen after the validation windows", data[1], 1);
    sova_tb.wait_ns(1000.0);
    sova_tb.lane_reset(0, 64.0);
  endtask

  // The lock's windows start at word 0 and follow the bench's alignment
  // once in HOLD, so the window must end on a miss with 20 or 21 matches.
  function automatic void check_margin_window(int lane);
    int    first;
    int    misses;
    int    tap;
    bit    miss;
    string last;
    first = MARGIN_WINDOW[lane] * WINDOW;
    misses = 0;
    miss = 1'b0;
    /* verilator unroll_disable */
    for (int j = first; j < first + WINDOW; j++) begin
      tap = word_tap[lane][j];
      miss = tap < 0 || gray_pair(int'(tap_word[lane][tap][15:14])) != word_bits[j][2 * lane +: 2];
      if (miss)
        misses++;
    end
    last = miss ? "miss" : "match";
    $display("NOTE lane %0d window %0d: %0d misses, ending on a %s", lane, MARGIN_WINDOW[lane],
             misses, last);
    expect_true($sformatf("lane %0d window %0d ends on a miss with 20 or 21 matches", lane,
                          MARGIN_WINDOW[lane]),
                miss && (misses == 11 || misses == 12));
  endfunction

  task automatic wait_irq(realtime limit);
    realtime start;
    start = $realtime;
    while (!sova_tb.ahb_irq && $realtime < start + limit)
      @(posedge sova_tb.hclk);
    if (!sova_tb.ahb_irq)
      fail($sformatf("no ahb_irq within %0.0f ns of the validation windows", limit));
    else
      $display("NOTE ahb_irq %0.1f ns after the last validation word", $realtime - start);
  endtask

  // ==========================================================================
  // Counters run
  // ==========================================================================

  typedef struct {
    int      entry;
    count_t  value;
    realtime issued;
    realtime done;
  } sample_t;

  task automatic counters_run();
    int          names [LANES];
    int          polls;
    int          last_word;
    sample_t     sample [$];
    sample_t     s;
    logic [31:0] data;
    count_t      low;
    count_t      high;
    int          tap;
    logic [15:0] t;

    names[0] = scenario_id("full");
    names[1] = scenario_id("targets");
    names[2] = scenario_id("gaps");
    names[3] = scenario_id("spanlow");
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      u_fec.follow[l] = 1'b1;
      u_fec.base[l] = 0;
      u_fec.latency[l] = 40.0;
    end
    u_fec.burst = 24;

    sova_tb.power_on_reset();
    start_streams(names);
    configure_core(32'h0001_0000, 1'b0);

    // level v bin 2 of lane 0's MSB bank is among its busiest entries
    last_word = 560;
    u_fec.run_to(last_word);
    polls = 0;
    while (word_total < last_word) begin
      s.entry = 2 + 16 * (polls % 4);
      u_ahb.read(counter_addr(0, s.entry, 1'b0), data);
      s.value = data;
      s.issued = u_ahb.last_address_time;
      s.done = u_ahb.last_done_time;
      sample.push_back(s);
      polls++;
    end
    sova_tb.wait_ns(40.0);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      check_counts(l, 0, 0, last_word);

    // each read holds every increment read before it, and none after it
    foreach (sample[i]) begin
      low = 0;
      high = 0;
      /* verilator unroll_disable */
      for (int j = (hunt_windows[0] + 1) * WINDOW; j < last_word; j++) begin
        tap = word_tap[0][j];
        if (tap < 0)
          continue;
        t = tap_word[0][tap];
        if (16 * int'(t[15:14]) + int'(t[13:10]) != sample[i].entry
            || gray(int'(t[15:14]), 1) != word_bits[j][1])
          continue;
        if (word_time[j] < sample[i].issued - 12.0)
          low++;
        if (word_time[j] < sample[i].done)
          high++;
      end
      if (sample[i].value < low || sample[i].value > high)
        fail($sformatf("counter read %0d of entry %0d returned %0d, expected %0d to %0d",
                       i, sample[i].entry, sample[i].value, low, high));
      else
        passes++;
    end
    $display("NOTE %0d counter reads during increments, %0d words back to back", polls,
             u_fec.back_to_back);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      $display("NOTE lane %0d: %0d increments of one entry in consecutive cycles", l,
               u_fec.same_entry_pairs[l]);
      expect_true($sformatf("lane %0d saw back-to-back increments of one entry", l),
                  u_fec.same_entry_pairs[l] > 0);
    end

    long_count();

    $display("CHECK counters: words in bursts of 24 back to back, counter reads during the");
    $display("CHECK          increments within their bounds, every count of four lanes exact,");
    $display("CHECK          one error count of lane 0 past 12,288 read exactly");
  endtask

  // A flat stream of level 0 on lane 0, with every corrected LSB inverted,
  // drives one error count of its LSB bank past 12,288, the first count at
  // which the carry skips bit 12. Tk = 0 keeps every lock in HOLD though
  // each word misses.
  localparam int LONG_TAPS = 12320;

  task automatic long_count();
    int          start;
    int          first_flat;
    int          last_word;
    int          busiest;

    u_ahb.write(LOCK_HOLD, 0);
    /* verilator unroll_disable */
    for (int l = 1; l < LANES; l++)
      u_fec.follow[l] = 1'b0;
    u_fec.burst = 0;
    start = (input_cycle(0) / BLOCK_CYCLES + 2) * BLOCK_CYCLES;
    play_flat(0, start, 2 * LONG_TAPS + 200);
    sova_tb.wait_output_cycle(0, start);
    first_flat = tap_total[0];
    last_word = first_flat + LONG_TAPS;
    u_fec.invert_first[0] = word_total;
    u_fec.invert_last[0] = last_word;
    u_fec.invert_bits[0] = 2'b01;
    u_fec.run_to(last_word);
    u_fec.wait_words(last_word);
    sova_tb.wait_ns(40.0);

    expect_words(0, (hunt_windows[0] + 1) * WINDOW, last_word);
    busiest = 0;
    /* verilator unroll_disable */
    for (int e = 1; e < 64; e++)
      if (expect_error[0][1][e] > expect_error[0][1][busiest])
        busiest = e;
    $display("NOTE lane 0 LSB bank entry %0d expects %0d errors and %0d agreements", busiest,
             expect_error[0][1][busiest], expect_agree[0][1][busiest]);
    expect_true("the flat stream drives an error count past 12,288",
                expect_error[0][1][busiest] >= 12288);
    u_ahb.check("LSB error count past 12,288", counter_addr(1, busiest, 1'b1), 32'hFFFF_FFFF,
                32'(expect_error[0][1][busiest]));
    u_ahb.check("LSB agreement count beside it", counter_addr(1, busiest, 1'b0), 32'hFFFF_FFFF,
                32'(expect_agree[0][1][busiest]));
    /* verilator unroll_disable */
    for (int e = 0; e < 64; e++)
      if (expect_agree[0][0][e] >= 12288)
        u_ahb.check("MSB agreement count past 12,288", counter_addr(0, e, 1'b0), 32'hFFFF_FFFF,
                    32'(expect_agree[0][0][e]));
  endtask

  // ==========================================================================
  // Far read index
  // ==========================================================================

  // Lane 1 idles while words stream in one endless hunt window, so its read
  // index runs more than 16,384 taps ahead of the next tap and the lock
  // holds the lag as far. Its first failed window with taps must jump to
  // the next tap, after which the lock finds the words within a few windows.
  localparam int FAR_WORDS = 16500;

  task automatic far_index();
    int start;

    u_ahb.write(LOCK_WINDOW, 32'h0000_FFFF);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      u_fec.follow[l] = 1'b0;
    u_fec.burst = 0;
    u_fec.run_to(word_total + FAR_WORDS);
    u_fec.wait_words(word_total + FAR_WORDS);
    sova_tb.wait_ns(20.0);
    u_ahb.check("LOCK_STATUS1 with the read index far ahead", LOCK_STATUS + 4, 32'h0000_0001, 0);

    u_ahb.write(LOCK_WINDOW, 16);
    u_ahb.write(LOCK_HUNT, 14);
    u_ahb.write(LOCK_HOLD, 10);
    start = (input_cycle(1) / BLOCK_CYCLES + 2) * BLOCK_CYCLES;
    play_vector(1, scenario_id("full"), start);
    u_fec.follow[1] = 1'b1;
    u_fec.base[1] = tap_total[1] - word_total;
    u_fec.latency[1] = 15.0;
    u_fec.run_to(word_total + 1200);
    u_resets.wait_lock(1, 1200);
  endtask

  // ==========================================================================
  // Runs owned here
  // ==========================================================================

  initial begin
    wait (sova_tb.clocks_ready);
    case (sova_tb.test_name)
      "calibration": begin
        sova_tb.run_claimed = 1'b1;
        calibration_run(1'b0);
        sova_tb.run_done = 1'b1;
      end
      "slip": begin
        sova_tb.run_claimed = 1'b1;
        calibration_run(1'b1);
        sova_tb.run_done = 1'b1;
      end
      "counters": begin
        sova_tb.run_claimed = 1'b1;
        counters_run();
        sova_tb.run_done = 1'b1;
      end
      default: ;
    endcase
  end

endmodule
