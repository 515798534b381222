// ----------------------------------------------------------------------------
// sova_tb_resets.sv
// Reset runs of every domain
// ----------------------------------------------------------------------------

module sova_tb_resets;

  import sova_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int      WINDOW   = 16;
  localparam int      HUNT     = 14;
  localparam int      HOLD     = 10;
  localparam realtime MINIMUM  = 64.0;
  localparam int      CORE     = 4;
  localparam int      HOST     = 5;

  int  names [LANES];
  bit  keep_busy = 1'b0;

  // ==========================================================================
  // Traffic on every lane for the whole run
  // ==========================================================================

  task automatic start_traffic(bit lock, bit [LANES-1:0] lanes);
    names[0] = scenario_id("full");
    names[1] = scenario_id("clean");
    names[2] = scenario_id("gaps");
    names[3] = scenario_id("full");
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l])
        play_vector(l, names[l], BLOCK_CYCLES * l);
      replay[l] = 1'b1;
      replay_id[l] = names[l];
      u_fec.follow[l] = lock;
      u_fec.base[l] = 0;
      u_fec.latency[l] = 15.0;
    end
    u_fec.burst = 0;
    keep_busy = 1'b1;
    sova_tb.power_on_reset();
    u_calibration.configure_lock(WINDOW, HUNT, HOLD, 32'h0001_0000, 1'b0);
  endtask

  // idle lanes get random traffic again after a few erased cycles
  initial begin
    int cycle;
    wait (keep_busy);
    forever begin
      @(posedge sova_tb.hclk);
      /* verilator unroll_disable */
      for (int l = 0; l < LANES; l++) begin
        cycle = input_cycle(l);
        if (keep_busy && source_kind[l] != SOURCE_IDLE && cycle > source_end[l] + 6)
          play_random(l, cycle + 3, 1500, 32'h0BAD_0000 + 32'(cycle));
      end
    end
  end

  // ==========================================================================
  // Reset steps
  // ==========================================================================

  // access with a reset asserted a given time after its address phase
  task automatic access_cut(input logic [31:0] address, input bit write, input logic [31:0] data,
                            input int domain, input realtime delay, output bit resp,
                            output logic [31:0] rdata, output realtime done,
                            output realtime asserted);
    realtime issued_after;
    issued_after = $realtime;
    fork
      u_ahb.transfer(address, write, data, 3'b010, rdata, resp);
      begin
        wait (u_ahb.last_address_time > issued_after);
        #(delay);
        asserted = $realtime;
        sova_tb.reset_now(domain, MINIMUM);
      end
    join
    done = u_ahb.last_done_time;
  endtask

  // A response that ends well after the reset assertion must be ERROR. The
  // margin covers an acknowledge already on its way back through the host
  // clock synchronizer when the reset asserts.
  function automatic void judge_cut(string what, bit resp, realtime done, realtime asserted);
    if (done > asserted + 24.0 && resp != ERROR)
      fail($sformatf("%s ended in OKAY %0.1f ns after the reset asserted", what, done - asserted));
    else
      passes++;
  endfunction

  // A write and a read whose address phases fall inside a reset of minimum
  // length, once the reset has had time to reach the host clock.
  task automatic accesses_in_reset(int domain, logic [31:0] write_address,
                                   logic [31:0] read_address);
    realtime     asserted;
    logic [31:0] data;
    fork
      begin
        asserted = $realtime;
        sova_tb.reset_now(domain, MINIMUM);
      end
      begin
        #16.0;
        u_ahb.expect_error("write inside a reset", write_address, 1'b1, 32'h0000_0BAD, 3'b010);
        if (u_ahb.last_address_time > asserted + MINIMUM)
          fail("write meant for the inside of a reset came after it");
        if ($realtime < asserted + MINIMUM - 20.0) begin
          u_ahb.expect_error("read inside a reset", read_address, 1'b0, 0, 3'b010);
          if (u_ahb.last_address_time > asserted + MINIMUM)
            fail("read meant for the inside of a reset came after it");
        end
        if ($realtime < asserted + MINIMUM - 8.0) begin
          u_ahb.read(HOST_STATUS, data);
          expect_equal($sformatf("HOST_STATUS bit %0d inside the reset", domain), data[domain], 1);
        end
      end
    join
  endtask

  task automatic wait_host_status_clear();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      u_ahb.read(HOST_STATUS, data);
      polls++;
    end while (data[4:0] != 0 && polls < 200);
    if (data[4:0] != 0)
      fail($sformatf("HOST_STATUS still 0x%0h long after the reset", data));
  endtask

  task automatic expect_lock(int lane, bit hold, string what);
    logic [31:0] data;
    u_ahb.read(LOCK_STATUS + 4 * lane, data);
    expect_equal($sformatf("lane %0d HOLD %s", lane, what), data[0], hold);
  endtask

  // Words wait for taps, so the polls are bounded as well.
  task automatic wait_lock(int lane, int words);
    logic [31:0] data;
    int          limit;
    int          polls;
    limit = word_total + words;
    polls = 0;
    do begin
      u_ahb.read(LOCK_STATUS + 4 * lane, data);
      polls++;
    end while (!data[0] && word_total < limit && polls < words / 4);
    expect_equal($sformatf("lane %0d back in HOLD within %0d words", lane, words), data[0], 1);
  endtask

  // Words stop, the counts of lane 0 are read and checked from the given word.
  task automatic check_lane0_counts(int first_word);
    int last_word;
    u_fec.limit = word_total;
    sova_tb.wait_ns(40.0);
    last_word = word_total;
    u_calibration.check_counts(0, 0, first_word, last_word);
  endtask

  // ==========================================================================
  // Lane reset
  // ==========================================================================

  task automatic lane_run();
    logic [15:0]       maps [32];
    logic signed [5:0] targets [16];
    logic [31:0]       data;
    bit                resp;
    realtime           done;
    realtime           asserted;
    int                start;

    // lane 1 idles until a changed target is in, then plays its vector
    start_traffic(1'b1, 4'b1101);
    targets = target_set[1][0];
    targets[5] = targets[5] + 6'sd3;
    u_ahb.write(lane_reg(1, TARGET + 5), {26'd0, 6'(targets[5])});
    new_target_set(1, targets);
    current_tset[1] = target_sets[1] - 1;
    start = (input_cycle(1) / BLOCK_CYCLES + 2) * BLOCK_CYCLES;
    play_vector(1, names[1], start);
    u_fec.run_to(MAX_WORDS);

    // own maps swapped in, lock in HOLD
    u_registers.steep_maps(3, maps);
    sova_tb.load_maps(1, maps);
    sova_tb.request_swap(1);
    u_registers.wait_swapped(1, 2000.0);
    wait_lock(1, 600);

    // a read in flight when the reset asserts, then accesses inside it
    access_cut(lane_reg(1, ACTIVE + 3), 1'b0, 0, 1, 3.0, resp, data, done, asserted);
    judge_cut("lane register read", resp, done, asserted);
    wait_host_status_clear();
    accesses_in_reset(1, lane_reg(1, SHADOW + 5), lane_reg(1, TARGET + 5));
    wait_host_status_clear();
    expect_lock(1, 1'b0, "after its lane reset");

    // first access after the reset, then reset values
    u_ahb.write(lane_reg(1, SHADOW + 6), 32'h0000_0A0B);
    u_ahb.check("SHADOW6 written first after the reset", lane_reg(1, SHADOW + 6), 32'hFFFF_FFFF,
                32'h0000_0A0B);
    u_ahb.check("SHADOW5 written during the reset", lane_reg(1, SHADOW + 5), 32'hFFFF_FFFF,
                32'(default_map(5)));
    u_ahb.check("TARGET5 after the lane reset", lane_reg(1, TARGET + 5), 32'hFFFF_FFFF,
                {26'd0, 6'(default_target(5))});
    u_ahb.check("LANE_STATUS after the lane reset", lane_reg(1, LANE_STATUS), 32'hFFFF_FFFF, 0);
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k += 3)
      u_ahb.check("ACTIVE after the lane reset", lane_reg(1, ACTIVE + k), 32'hFFFF_FFFF,
                  32'(default_map(k)));
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      if (l != 1)
        expect_lock(l, 1'b1, "through another lane's reset");
    wait_lock(1, 1200);

    sova_tb.wait_output_cycle(1, 400);
    $display("CHECK reset_lane: lane 1 reset for 64 ns in traffic, a read in flight and accesses");
    $display("CHECK            inside the reset end in ERROR with no effect, the first access after");
    $display("CHECK            it works, targets, maps and swap count back to reset values, its");
    $display("CHECK            stream restarts at cycle 0, its lock hunts again, other lanes exact");
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  task automatic core_run();
    logic [15:0] maps [32];
    logic [31:0] data;
    bit          resp;
    realtime     done;
    realtime     asserted;
    int          busy_entry;
    int          first_word;
    int          taps_at_release [LANES];

    start_traffic(1'b1, 4'b1111);
    u_registers.steep_maps(4, maps);
    sova_tb.load_maps(2, maps);
    sova_tb.request_swap(2);
    u_registers.wait_swapped(2, 2000.0);
    u_fec.run_to(MAX_WORDS);
    wait_lock(0, 600);
    u_fec.wait_words(word_total + 200);

    // a counter that holds counts before the reset
    busy_entry = -1;
    /* verilator unroll_disable */
    for (int e = 0; e < 64 && busy_entry < 0; e++) begin
      u_ahb.read(counter_addr(0, e, 1'b0), data);
      if (data != 0)
        busy_entry = e;
    end
    expect_true("some lane 0 count before the core reset", busy_entry >= 0);
    if (busy_entry < 0)
      busy_entry = 2;

    // words stop; the lanes keep tapping, so taps are in flight
    u_fec.limit = word_total;
    access_cut(counter_addr(0, busy_entry, 1'b0), 1'b0, 0, CORE, 2.0, resp, data, done,
               asserted);
    judge_cut("counter read", resp, done, asserted);
    wait_host_status_clear();
    u_registers.wait_clear_done();
    u_ahb.write(EPOCH_WORDS, 32'h0000_3000);
    fork
      accesses_in_reset(CORE, lane_reg(3, SHADOW + 9), CORE_STATUS);
      begin
        wait (!sova_tb.crst_n);
        wait (sova_tb.crst_n);
        taps_at_release = tap_total;
      end
    join
    wait_host_status_clear();

    // first access after the reset, then what the reset cleared and kept
    u_ahb.check("EPOCH_WORDS first after the core reset", EPOCH_WORDS, 32'hFFFF_FFFF,
                32'h0001_0000);
    u_ahb.check("CORE_CTRL after the core reset", CORE_CTRL, 32'hFFFF_FFFF, 0);
    u_ahb.check("LOCK_WINDOW after the core reset", LOCK_WINDOW, 32'hFFFF_FFFF, 256);
    u_ahb.check("CORE_STATUS EPOCH after the core reset", CORE_STATUS, 32'h0000_FF06, 0);
    u_registers.wait_clear_done();
    u_ahb.check("counter after the core reset", counter_addr(0, busy_entry, 1'b0), 32'hFFFF_FFFF, 0);
    u_ahb.check("other half after the core reset", counter_addr(0, 64 + busy_entry, 1'b0),
                32'hFFFF_FFFF, 0);
    u_ahb.check("LSB bank after the core reset", counter_addr(1, busy_entry, 1'b0), 32'hFFFF_FFFF, 0);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      expect_lock(l, 1'b0, "after the core reset");
    u_ahb.check("SHADOW9 written during the core reset", lane_reg(3, SHADOW + 9), 32'hFFFF_FFFF,
                32'(default_map(9)));
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k += 3)
      u_ahb.check("lane 2 ACTIVE kept through the core reset", lane_reg(2, ACTIVE + k), 32'hFFFF,
                  32'(maps[k]));

    // Lock and counts start again from the first word after the reset. The
    // delay lines restart empty, so the words resume at the taps seen when
    // the core reset ended, less two.
    u_calibration.configure_lock(WINDOW, HUNT, HOLD, 32'h0001_0000, 1'b0);
    first_word = word_total;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      u_fec.base[l] = taps_at_release[l] - 2 - word_total;
    u_fec.run_to(MAX_WORDS);
    wait_lock(0, 2000);
    u_fec.wait_words(word_total + 150);
    check_lane0_counts(first_word);

    $display("CHECK reset_core: core reset for 64 ns in traffic, a counter read in flight and");
    $display("CHECK            accesses inside it end in ERROR with no effect, the first access");
    $display("CHECK            after it works, core registers and both bank halves cleared, locks");
    $display("CHECK            in HUNT, lane maps and LLRs kept, counts exact after the new lock");
  endtask

  // ==========================================================================
  // Host reset
  // ==========================================================================

  task automatic host_run();
    logic [31:0] data;
    bit          resp;
    realtime     done;
    realtime     asserted;

    start_traffic(1'b1, 4'b1111);
    u_fec.run_to(MAX_WORDS);
    u_ahb.write(EPOCH_WORDS, 32'h0000_5000);
    u_ahb.write(lane_reg(2, SHADOW + 7), 32'h0000_0707);

    // a lane write cut by the host reset, then a write into the reset
    access_cut(lane_reg(2, SHADOW + 8), 1'b1, 32'h0000_0808, HOST, 6.0, resp, data, done,
               asserted);
    u_ahb.blind_write(EPOCH_WORDS, 32'h0000_0777);
    wait (sova_tb.hrst_n);

    // the slave runs from the fourth rising edge after the release
    repeat (3)
      @(posedge sova_tb.hclk);
    u_ahb.write(LOCK_FAILS, 32'h5);
    u_ahb.check("LOCK_FAILS written first after the host reset", LOCK_FAILS, 32'hFF, 32'h5);
    u_ahb.check("EPOCH_WORDS kept through the host reset", EPOCH_WORDS, 32'hFFFF_FFFF,
                32'h0000_5000);
    u_ahb.check("SHADOW7 kept through the host reset", lane_reg(2, SHADOW + 7), 32'hFFFF_FFFF,
                32'h0000_0707);
    u_ahb.read(lane_reg(2, SHADOW + 8), data);
    expect_true($sformatf("SHADOW8 0x%0h after a cut write is the old or the new value", data),
                data == 32'(default_map(8)) || data == 32'h0000_0808);
    u_ahb.write(lane_reg(2, SHADOW + 8), 32'h0000_0909);
    sova_tb.wait_ns(300.0);
    u_ahb.check("SHADOW8 after a later write", lane_reg(2, SHADOW + 8), 32'hFFFF_FFFF,
                32'h0000_0909);
    expect_equal("ahb_irq through the host reset", sova_tb.ahb_irq, 0);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      expect_lock(l, 1'b1, "through the host reset");
    check_lane0_counts(0);

    $display("CHECK reset_host: host reset for 64 ns in traffic with a lane write in flight and a");
    $display("CHECK            write inside it, first access on the fourth edge after release,");
    $display("CHECK            core and lane registers kept, counting and LLRs undisturbed");
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // A reset falls in every cycle of a transfer. Afterwards the target holds
  // the old or the new value (the new one when the response was OKAY), and a
  // later write is never overwritten by a late copy of the cut one.
  task automatic sweep_write(int domain, int lane, int index, realtime step, int steps,
                             int seed);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    bit          resp;
    realtime     done;
    realtime     asserted;
    int          ok_count;

    ok_count = 0;
    u_ahb.read(lane_reg(lane, index), old_value);
    /* verilator unroll_disable */
    for (int d = 0; d < steps; d++) begin
      value = 32'(16'(seed * 256 + d));
      access_cut(lane_reg(lane, index), 1'b1, value, domain, 0.13 + step * d, resp, data, done,
                 asserted);
      if (domain == HOST)
        wait (sova_tb.hrst_n);
      else
        judge_cut("sweep write", resp, done, asserted);
      if (resp == OKAY && domain != HOST)
        ok_count++;
      wait_host_status_clear();
      if (domain == lane)
        old_value = 32'(default_map(index - SHADOW));
      u_ahb.read(lane_reg(lane, index), data);
      if (domain == lane)
        expect_equal($sformatf("SHADOW after a lane reset at step %0d", d), data, old_value);
      else if (resp == OKAY && domain != HOST)
        expect_equal($sformatf("SHADOW after an OKAY write at step %0d", d), data, value);
      else
        expect_true($sformatf("SHADOW 0x%0h at step %0d is the old or the cut value", data, d),
                    data == old_value || data == value);
      old_value = 32'(16'(seed * 256 + 128 + d));
      u_ahb.write(lane_reg(lane, index), old_value);
      sova_tb.wait_ns(60.0);
      u_ahb.check($sformatf("SHADOW after a later write at step %0d", d), lane_reg(lane, index),
                  32'hFFFF_FFFF, old_value);
    end
    u_ahb.write(lane_reg(lane, index), 32'(default_map(index - SHADOW)));
    $display("NOTE sweep of domain %0d over a lane %0d write: %0d steps, %0d ended OKAY", domain,
             lane, steps, ok_count);
  endtask

  // A swap request cut by a core reset is copied at most once.
  task automatic sweep_swap(realtime step, int steps);
    logic [31:0] data;
    int          count_before;
    bit          resp;
    realtime     done;
    realtime     asserted;
    /* verilator unroll_disable */
    for (int d = 0; d < steps; d++) begin
      u_ahb.read(lane_reg(3, LANE_STATUS), data);
      count_before = int'(data[15:8]);
      access_cut(lane_reg(3, LANE_CTRL), 1'b1, 32'h1, CORE, 0.13 + step * d, resp, data, done,
                 asserted);
      judge_cut("sweep swap request", resp, done, asserted);
      wait_host_status_clear();
      sova_tb.wait_ns(60.0);
      u_ahb.read(lane_reg(3, LANE_STATUS), data);
      if (resp == OKAY)
        expect_equal($sformatf("swaps after an OKAY request at step %0d", d), data[15:8],
                     8'(count_before + 1));
      else
        expect_true($sformatf("swaps %0d after a cut request at step %0d, count_before %0d", data[15:8],
                              d, count_before),
                    data[15:8] == 8'(count_before) || data[15:8] == 8'(count_before + 1));
    end
  endtask

  // A counter read cut by a core reset; the next reads get their own data.
  task automatic sweep_read(realtime step, int steps);
    logic [31:0] data;
    bit          resp;
    realtime     done;
    realtime     asserted;
    /* verilator unroll_disable */
    for (int d = 0; d < steps; d++) begin
      access_cut(counter_addr(1, 5, 1'b0), 1'b0, 0, CORE, 0.13 + step * d, resp, data, done,
                 asserted);
      judge_cut("sweep counter read", resp, done, asserted);
      if (resp == OKAY)
        expect_equal($sformatf("counter read at step %0d", d), data, 0);
      wait_host_status_clear();
      u_ahb.check("EPOCH_WORDS after a cut read", EPOCH_WORDS, 32'hFFFF_FFFF, 32'h0001_0000);
      u_ahb.check("LOCK_WINDOW after a cut read", LOCK_WINDOW, 32'hFFFF_FFFF, 256);
      u_ahb.check("SHADOW after a cut read", lane_reg(2, SHADOW + 1), 32'hFFFF_FFFF,
                  32'(default_map(1)));
    end
  endtask

  task automatic sweep_run();
    logic [31:0] data;
    realtime     lane_write;
    realtime     counter_read;

    start_traffic(1'b0, 4'b1111);

    // transfer lengths without a reset
    u_ahb.write(lane_reg(3, SHADOW + 10), 32'(default_map(10)));
    lane_write = u_ahb.last_done_time - u_ahb.last_address_time;
    u_ahb.read(counter_addr(1, 5, 1'b0), data);
    counter_read = u_ahb.last_done_time - u_ahb.last_address_time;
    $display("NOTE lane write %0.1f ns, counter read %0.1f ns", lane_write, counter_read);

    sweep_write(CORE, 3, SHADOW + 10, 1.0, int'(lane_write) + 2, 1);
    sweep_swap(2.0, int'(lane_write / 2.0) + 2);
    sweep_write(3, 3, SHADOW + 11, 2.0, int'(lane_write / 2.0) + 2, 2);
    sweep_write(HOST, 2, SHADOW + 12, 4.0, int'(lane_write / 4.0) + 2, 3);
    sweep_read(2.0, int'(counter_read / 2.0) + 2);

    $display("CHECK reset_sweep: core, lane and host resets of 64 ns in each cycle of a lane");
    $display("CHECK             write, a core reset in each cycle of a swap request and of a");
    $display("CHECK             counter read; no transfer repeated or invented, LLRs exact");
  endtask

  // ==========================================================================
  // Runs owned here
  // ==========================================================================

  initial begin
    wait (sova_tb.clocks_ready);
    case (sova_tb.test_name)
      "reset_lane": begin
        sova_tb.run_claimed = 1'b1;
        lane_run();
        sova_tb.run_done = 1'b1;
      end
      "reset_core": begin
        sova_tb.run_claimed = 1'b1;
        core_run();
        sova_tb.run_done = 1'b1;
      end
      "reset_host": begin
        sova_tb.run_claimed = 1'b1;
        host_run();
        sova_tb.run_done = 1'b1;
      end
      "reset_sweep": begin
        sova_tb.run_claimed = 1'b1;
        sweep_run();
        sova_tb.run_done = 1'b1;
      end
      default: ;
    endcase
  end

endmodule
