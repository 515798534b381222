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
  localparam int      DOMAINS  = 6;
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime HOST_PERIOD = 4.0;
  localparam realtime SETTLE      = 3.0 * HOST_PERIOD;
  localparam int      CHANGED     = 8;
  localparam int      ALL         = DOMAINS;

  int  names [LANES];
  bit  keep_busy = 1'b0;

  // +skip=N leaves reset pin N alone where a run pulses it
  int      skip = -1;
  realtime released_at [DOMAINS] = '{default: 0.0};
  realtime domain_end  [DOMAINS] = '{default: 0.0};
  int      pulses      [DOMAINS] = '{default: 0};
  int      release_taps [LANES];
  int      release_words;
  realtime hclk_rise = 0.0;

  always @(posedge sova_tb.hclk)
    hclk_rise = $realtime;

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
  // Pins and clocks of each domain
  // ==========================================================================

  function automatic string pin_name(int domain);
    if (domain == CORE)
      return "crst_n";
    if (domain == HOST)
      return "hrst_n";
    return $sformatf("lrst%0d_n", domain);
  endfunction

  function automatic realtime domain_period(int domain);
    if (domain == CORE)
      return CORE_PERIOD;
    if (domain == HOST)
      return HOST_PERIOD;
    return sova_tb.lane_period_ns * (1.0 + sova_tb.lane_ppm[domain] * 1.0e-6);
  endfunction

  task automatic wait_rise(int domain);
    case (domain)
      0: @(posedge sova_tb.lclk[0]);
      1: @(posedge sova_tb.lclk[1]);
      2: @(posedge sova_tb.lclk[2]);
      3: @(posedge sova_tb.lclk[3]);
      CORE: @(posedge sova_tb.cclk);
      default: @(posedge sova_tb.hclk);
    endcase
  endtask

  task automatic wait_fall(int domain);
    case (domain)
      CORE: @(negedge sova_tb.cclk);
      HOST: @(negedge sova_tb.hclk);
      default: sova_tb.wait_lane_fall(domain);
    endcase
  endtask

  task automatic wait_pin(int domain, bit level);
    case (domain)
      0: wait (sova_tb.lrst_n[0] == level);
      1: wait (sova_tb.lrst_n[1] == level);
      2: wait (sova_tb.lrst_n[2] == level);
      3: wait (sova_tb.lrst_n[3] == level);
      CORE: wait (sova_tb.crst_n == level);
      default: wait (sova_tb.hrst_n == level);
    endcase
  endtask

  // reset_now may release up to 10 ps early to absorb rounding, so the
  // pulse asks for 10 ps more and no pin is held low under 64 ns.
  task automatic pulse(int domain);
    realtime start;
    start = $realtime;
    domain_end[domain] = -1.0;
    if (domain == skip) begin
      while ($realtime < start + MINIMUM)
        wait_fall(domain);
    end else
      sova_tb.reset_now(domain, MINIMUM + 0.01);
    released_at[domain] = $realtime;
    release_taps = tap_total;
    release_words = word_total;
    fork
      automatic int released = domain;
      begin
        repeat (3)
          wait_rise(released);
        domain_end[released] = $realtime;
      end
    join_none
  endtask

  // every pin at once, each released on its own clock
  task automatic pulse_all();
    fork
      pulse(0);
      pulse(1);
      pulse(2);
      pulse(3);
      pulse(CORE);
      pulse(HOST);
    join
  endtask

  // Every pulse from the call on must last 64 ns to within one cycle of its
  // domain's clock.
  task automatic watch_length(int domain);
    realtime fell;
    realtime length;
    forever begin
      wait_pin(domain, 1'b0);
      fell = $realtime;
      wait_pin(domain, 1'b1);
      length = $realtime - fell;
      pulses[domain]++;
      $display("NOTE %s low for %0.3f ns", pin_name(domain), length);
      expect_true($sformatf("%s low for %0.3f ns, not within one clock cycle above 64 ns",
                            pin_name(domain), length),
                  length >= MINIMUM - 0.001 && length < MINIMUM + domain_period(domain) + 0.002);
    end
  endtask

  task automatic watch_lengths();
    /* verilator unroll_disable */
    for (int d = 0; d < DOMAINS; d++)
      fork
        automatic int domain = d;
        watch_length(domain);
      join_none
  endtask

  function automatic void expect_pulses();
    /* verilator unroll_disable */
    for (int d = 0; d < DOMAINS; d++)
      expect_true($sformatf("%s never pulsed", pin_name(d)), pulses[d] > 0);
  endfunction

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
        if (domain == ALL)
          pulse_all();
        else
          pulse(domain);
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
        pulse(domain);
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

  // A counter of lane 0 that holds counts
  task automatic find_busy_entry(output int busy_entry, input string what);
    logic [31:0] data;
    busy_entry = -1;
    /* verilator unroll_disable */
    for (int e = 0; e < 64 && busy_entry < 0; e++) begin
      u_ahb.read(counter_addr(0, e, 1'b0), data);
      if (data != 0)
        busy_entry = e;
    end
    expect_true({"some lane 0 count before ", what}, busy_entry >= 0);
    if (busy_entry < 0)
      busy_entry = 2;
  endtask

  // ==========================================================================
  // First access after a reset
  // ==========================================================================

  // The latest end of a reset on the access's route
  function automatic realtime route_end(logic [31:0] address);
    if (address[15:12] == 4'h1 && domain_end[address[11:10]] > domain_end[CORE])
      return domain_end[address[11:10]];
    return domain_end[CORE];
  endfunction

  // Called as the pin is released. The domain's reset ends on the third
  // rising edge of its clock after that, and the write's address phase is
  // timed for the first hclk rising edge after it, so it must be driven on
  // the falling edge before, which can come before the reset ends.
  task automatic first_write(int domain, logic [31:0] address, logic [31:0] value,
                             output bit resp);
    realtime     predicted;
    realtime     address_edge;
    logic [31:0] unused;
    predicted = released_at[domain] + 2.5 * domain_period(domain);
    address_edge = hclk_rise;
    while (address_edge <= predicted + 0.005)
      address_edge += HOST_PERIOD;
    if (address_edge - 3.0 > $realtime)
      sova_tb.wait_ns(address_edge - 3.0 - $realtime);
    u_ahb.transfer(address, 1'b1, value, 3'b010, unused, resp);
    if (resp == ERROR && u_ahb.last_address_time > route_end(address) + SETTLE + 0.005)
      fail($sformatf("write to 0x%0h ended in ERROR %0.3f ns after its route left reset",
                     address, u_ahb.last_address_time - route_end(address)));
    expect_true($sformatf("write to 0x%0h at %0.3f ns misses the first hclk cycle after %s at %0.3f ns",
                          address, u_ahb.last_address_time, pin_name(domain), domain_end[domain]),
                domain_end[domain] > 0.0 && u_ahb.last_address_time > domain_end[domain]
                && u_ahb.last_address_time <= domain_end[domain] + HOST_PERIOD + 0.005);
  endtask

  // HOST_STATUS shows a release three hclk cycles late, so an access in
  // them may still end in ERROR, and one after them must not.
  task automatic settled_access(input logic [31:0] address, input bit write,
                                input logic [31:0] data, output logic [31:0] rdata);
    bit resp;
    int tries;
    tries = 0;
    do begin
      u_ahb.transfer(address, write, data, 3'b010, rdata, resp);
      tries++;
      if (resp == ERROR && u_ahb.last_address_time > route_end(address) + SETTLE + 0.005)
        fail($sformatf("access to 0x%0h ended in ERROR %0.3f ns after its route left reset",
                       address, u_ahb.last_address_time - route_end(address)));
    end while (resp == ERROR && tries < 3);
  endtask

  // A first write that ended in ERROR must have had no effect.
  task automatic judge_first(string what, logic [31:0] address, logic [31:0] value,
                             logic [31:0] cleared, bit resp);
    logic [31:0] data;
    $display("NOTE %s: %s", what, resp == ERROR ? "ERROR" : "OKAY");
    if (resp == ERROR) begin
      settled_access(address, 1'b0, 0, data);
      expect_equal({what, " ended in ERROR, value after it"}, data, cleared);
      settled_access(address, 1'b1, value, data);
    end
    settled_access(address, 1'b0, 0, data);
    expect_equal({what, " read back"}, data, value);
  endtask

  // One shadow entry per lane changed and swapped in, so a lane reset shows
  // in ACTIVE and SHADOW.
  function automatic logic [15:0] changed_map(int lane);
    return map_word(29 - lane, -2);
  endfunction

  task automatic swap_changed_maps();
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      u_ahb.write(lane_reg(l, SHADOW + CHANGED + l), 32'(changed_map(l)));
      shadow_maps[l][CHANGED + l] = changed_map(l);
      sova_tb.request_swap(l);
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      u_registers.wait_swapped(l, 2000.0);
  endtask

  task automatic expect_changed_maps(bit [LANES-1:0] kept, string what);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      u_ahb.check($sformatf("lane %0d ACTIVE%0d %s", l, CHANGED + l, what),
                  lane_reg(l, ACTIVE + CHANGED + l), 32'hFFFF_FFFF,
                  kept[l] ? 32'(changed_map(l)) : 32'(default_map(CHANGED + l)));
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
    find_busy_entry(busy_entry, "the core reset");

    // words stop while the lanes keep tapping, so taps are in flight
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

  // A counter read cut by a core reset, and the next reads with their own data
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
  // Each reset alone
  // ==========================================================================

  // A read in flight when the reset asserts, then a write in the first hclk
  // cycle after the reset ends
  task automatic reset_alone(int domain, logic [31:0] cut_address, logic [31:0] address,
                             logic [31:0] value, output bit resp);
    logic [31:0] data;
    bit          cut_resp;
    realtime     done;
    realtime     asserted;
    access_cut(cut_address, 1'b0, 0, domain, 3.0, cut_resp, data, done, asserted);
    first_write(domain, address, value, resp);
    if (domain != HOST)
      judge_cut($sformatf("read cut by %s", pin_name(domain)), cut_resp, done, asserted);
  endtask

  // The FEC model still returns words for the lane's taps from before its
  // reset, and each of them moves the lock's read index one tap ahead of the
  // restarted tap stream. A failed hunt window takes it back by one tap, so
  // the lock must hold again within a window per stale word and a few more.
  task automatic relock(int lane);
    int stale;
    int allowed;
    stale = release_taps[lane] - release_words - u_fec.base[lane];
    if (stale < 0)
      stale = 0;
    allowed = WINDOW * (stale + 4) - (word_total - release_words);
    wait_lock(lane, allowed > 0 ? allowed : 1);
    $display("NOTE lane %0d: %0d stale words after its reset, back in HOLD %0d words after it",
             lane, stale, word_total - release_words);
  endtask

  task automatic each_run();
    bit          resp;
    logic [31:0] value;

    start_traffic(1'b1, 4'b1111);
    watch_lengths();
    u_fec.run_to(MAX_WORDS);
    swap_changed_maps();
    u_ahb.write(EPOCH_WORDS, 32'h0000_3000);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      wait_lock(l, 600);

    // host: the slave's first cycle serves a core register
    reset_alone(HOST, lane_reg(2, ACTIVE + 3), FIT_SCALE, 32'h50, resp);
    judge_first("FIT_SCALE written in the first cycle after the host reset", FIT_SCALE, 32'h50,
                32'd64, resp);
    u_ahb.check("EPOCH_WORDS kept through the host reset", EPOCH_WORDS, 32'hFFFF_FFFF,
                32'h0000_3000);
    expect_changed_maps(4'b1111, "kept through the host reset");
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      expect_lock(l, 1'b1, "through the host reset");

    // core: words stop first, so the locks cannot return to HOLD unseen
    u_fec.limit = word_total;
    reset_alone(CORE, counter_addr(1, 5, 1'b0), EPOCH_WORDS, 32'h0000_2800, resp);
    judge_first("EPOCH_WORDS written in the first cycle after the core reset", EPOCH_WORDS,
                32'h0000_2800, 32'h0001_0000, resp);
    wait_host_status_clear();
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      expect_lock(l, 1'b0, "after the core reset");
    u_ahb.check("FIT_SCALE after the core reset", FIT_SCALE, 32'hFFFF_FFFF, 32'd64);
    u_ahb.check("LOCK_WINDOW after the core reset", LOCK_WINDOW, 32'hFFFF_FFFF, 256);
    u_ahb.check("CORE_CTRL after the core reset", CORE_CTRL, 32'hFFFF_FFFF, 0);
    expect_changed_maps(4'b1111, "kept through the core reset");

    // words resume at the taps seen at the release less two, as in reset_core
    u_calibration.configure_lock(WINDOW, HUNT, HOLD, 32'h0001_0000, 1'b0);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      u_fec.base[l] = release_taps[l] - 2 - word_total;
    u_fec.run_to(MAX_WORDS);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      wait_lock(l, 2000);

    // each lane in turn, the others running on
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      value = 32'h0000_0C0C + 32'(l);
      reset_alone(l, lane_reg(l, ACTIVE + 3), lane_reg(l, SHADOW + CHANGED + l), value, resp);
      expect_lock(l, 1'b0, "after its lane reset");
      judge_first($sformatf("lane %0d SHADOW%0d written in the first cycle after its reset", l,
                            CHANGED + l),
                  lane_reg(l, SHADOW + CHANGED + l), value, 32'(default_map(CHANGED + l)), resp);
      expect_changed_maps(4'(4'b1111 << (l + 1)), "after the lane resets so far");
      u_ahb.check("LANE_STATUS after its lane reset", lane_reg(l, LANE_STATUS), 32'hFFFF_FFFF, 0);
      /* verilator unroll_disable */
      for (int other = 0; other < LANES; other++)
        if (other != l)
          expect_lock(other, 1'b1, "through another lane's reset");
      relock(l);
    end
    expect_pulses();

    $display("CHECK reset_each: each of the six resets alone for 64 ns in traffic, a read in");
    $display("CHECK            flight when it asserts, a write in the first hclk cycle after it");
    $display("CHECK            ends (OKAY and written, or ERROR with no effect before HOST_STATUS");
    $display("CHECK            shows the release), maps, registers and locks as the domain table");
    $display("CHECK            gives, LLRs exact, every pulse 64 ns to within one clock cycle");
  endtask

  // ==========================================================================
  // Every reset together
  // ==========================================================================

  task automatic all_run();
    logic [31:0] data;
    bit          resp;
    realtime     done;
    realtime     asserted;
    int          busy_entry;
    int          first_word;

    start_traffic(1'b1, 4'b1111);
    watch_lengths();
    u_fec.run_to(MAX_WORDS);
    swap_changed_maps();
    u_ahb.write(FIT_SCALE, 32'h50);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      wait_lock(l, 600);
    u_fec.wait_words(word_total + 200);
    find_busy_entry(busy_entry, "every reset");

    // words stop, and hrst_n is released last to time the first write
    u_fec.limit = word_total;
    access_cut(lane_reg(2, ACTIVE + 3), 1'b0, 0, ALL, 3.0, resp, data, done, asserted);
    first_write(HOST, EPOCH_WORDS, 32'h0000_2800, resp);
    judge_first("EPOCH_WORDS written in the first cycle after every reset", EPOCH_WORDS,
                32'h0000_2800, 32'h0001_0000, resp);

    // every domain back at its reset values
    wait_host_status_clear();
    u_registers.wait_clear_done();
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      expect_lock(l, 1'b0, "after every reset");
      u_ahb.check("SHADOW after every reset", lane_reg(l, SHADOW + CHANGED + l), 32'hFFFF_FFFF,
                  32'(default_map(CHANGED + l)));
      u_ahb.check("LANE_STATUS after every reset", lane_reg(l, LANE_STATUS), 32'hFFFF_FFFF, 0);
    end
    expect_changed_maps(4'b0000, "after every reset");
    u_ahb.check("FIT_SCALE after every reset", FIT_SCALE, 32'hFFFF_FFFF, 32'd64);
    u_ahb.check("LOCK_WINDOW after every reset", LOCK_WINDOW, 32'hFFFF_FFFF, 256);
    u_ahb.check("CORE_CTRL after every reset", CORE_CTRL, 32'hFFFF_FFFF, 0);
    u_ahb.check("CORE_STATUS EPOCH after every reset", CORE_STATUS, 32'h0000_FF06, 0);
    u_ahb.check("IRQ_STATUS after every reset", IRQ_STATUS, 32'hFFFF_FFFF, 0);
    u_ahb.check("counter after every reset", counter_addr(0, busy_entry, 1'b0), 32'hFFFF_FFFF, 0);
    u_ahb.check("other half after every reset", counter_addr(0, 64 + busy_entry, 1'b0),
                32'hFFFF_FFFF, 0);
    u_ahb.check("LSB bank after every reset", counter_addr(1, busy_entry, 1'b0), 32'hFFFF_FFFF, 0);
    expect_equal("ahb_irq after every reset", sova_tb.ahb_irq, 0);

    // The lanes restarted too, so no tap was in flight at the release and
    // the words resume at the first tap after it.
    u_calibration.configure_lock(WINDOW, HUNT, HOLD, 32'h0001_0000, 1'b0);
    first_word = word_total;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      u_fec.base[l] = release_taps[l] - word_total;
    u_fec.run_to(MAX_WORDS);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      wait_lock(l, 2000);
    u_fec.wait_words(word_total + 150);
    check_lane0_counts(first_word);
    expect_pulses();

    $display("CHECK reset_all: all six resets asserted at once for 64 ns in traffic with a read in");
    $display("CHECK           flight, a write in the first hclk cycle after the last ends, every");
    $display("CHECK           domain at its reset values, banks cleared, every stream from cycle 0,");
    $display("CHECK           locks back in HOLD and counts exact, every pulse 64 ns to one cycle");
  endtask

  // ==========================================================================
  // Runs owned here
  // ==========================================================================

  initial begin
    if (!$value$plusargs("skip=%d", skip))
      skip = -1;
    wait (sova_tb.clocks_ready);

    // The lane agents clear their streams at time 0 as well. Started before
    // them, a run would lose the vectors it plays (seen in a build without
    // inlining), so it starts once every agent is set up.
    wait (lane_in_reset[0] && lane_in_reset[1] && lane_in_reset[2] && lane_in_reset[3]);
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
      "reset_each": begin
        sova_tb.run_claimed = 1'b1;
        each_run();
        sova_tb.run_done = 1'b1;
      end
      "reset_all": begin
        sova_tb.run_claimed = 1'b1;
        all_run();
        sova_tb.run_done = 1'b1;
      end
      default: ;
    endcase
  end

endmodule
