// ----------------------------------------------------------------------------
// sova_tb_registers.sv
// Configuration and AHB register runs
// ----------------------------------------------------------------------------

module sova_tb_registers;

  import sova_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Map sets
  // ==========================================================================

  // shadow maps of the swap scenario
  function automatic void swap_scenario_maps(output logic [15:0] maps [32]);
    int id;
    id = scenario_id("swap");
    load_scenario(id);
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++)
      maps[k] = default_map(k);
    /* verilator unroll_disable */
    for (int e = 0; e < vector_events[id]; e++)
      if (vector_event[id][e][39:32] >= SHADOW && vector_event[id][e][39:32] < SHADOW + 32
          && vector_event[id][e][71:40] < 900)
        maps[vector_event[id][e][39:32] - SHADOW] = vector_event[id][e][15:0];
  endfunction

  // Steep maps that tell every segment apart from the reset maps. In the
  // lowest LSB segment, where most LSB reliabilities fall, levels 0 to 2 sit
  // at 29 to 32, so the clamp at 31 is met from both sides, and level 3
  // falls below zero.
  function automatic void steep_maps(int seed, output logic [15:0] maps [32]);
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++)
      if (k == 28)
        maps[k] = map_word(1, -4);
      else if (k % 8 == 4)
        maps[k] = map_word(30, 2 * ((k / 8) % 2));
      else
        maps[k] = map_word((5 * k + 3 * seed) % 29 + 1, (7 * k + seed) % 13 - 4);
  endfunction

  // ==========================================================================
  // Config run
  // ==========================================================================

  task automatic config_run();
    int          noisy;
    int          isi;
    int          clean;
    logic [15:0] maps_a [32];
    logic [15:0] maps_b [32];
    logic [31:0] data;
    int          swaps_before;
    realtime     second_from;
    realtime     second_done;
    realtime     first_done;

    noisy = scenario_id("noisy");
    isi   = scenario_id("targets");
    clean = scenario_id("clean");
    precheck(isi);
    precheck(clean);
    play_vector(0, noisy, 0);
    play_vector(1, clean, 0);
    play_vector(2, noisy, 5 * BLOCK_CYCLES);
    play_vector(3, noisy, 2 * BLOCK_CYCLES);
    sova_tb.power_on_reset();

    // lane 0: shadow set written and read back, active set untouched
    swap_scenario_maps(maps_a);
    sova_tb.load_maps(0, maps_a);
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++) begin
      u_ahb.check("SHADOW", lane_reg(0, SHADOW + k), 32'hFFFF_FFFF, 32'(maps_a[k]));
      u_ahb.check("ACTIVE before the swap", lane_reg(0, ACTIVE + k), 32'hFFFF_FFFF,
                  32'(default_map(k)));
    end
    u_ahb.check("LANE_STATUS before the swap", lane_reg(0, LANE_STATUS), 32'h0000_FF01, 32'h0);

    // one request, one copy at a block start
    sova_tb.request_swap(0);
    first_done = $realtime;
    wait_swapped(0, 2000.0);
    u_ahb.check("LANE_STATUS after one swap", lane_reg(0, LANE_STATUS), 32'h0000_FF01,
                32'h0000_0100);
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++)
      u_ahb.check("ACTIVE after the swap", lane_reg(0, ACTIVE + k), 32'hFFFF, 32'(maps_a[k]));

    // two requests back to back: merged when the second lands while pending
    steep_maps(1, maps_b);
    sova_tb.load_maps(0, maps_b);
    sova_tb.request_swap(0);
    second_from = $realtime;
    u_ahb.write(lane_reg(0, LANE_CTRL), 32'h1);
    second_done = u_ahb.last_done_time;
    wait_swapped(0, 2000.0);
    sova_tb.wait_ns(200.0);
    u_ahb.read(lane_reg(0, LANE_STATUS), data);
    if (second_done < swap_time[0] - 6.0) begin
      $display("NOTE second request landed while pending");
      expect_equal("swaps done after a merged request pair", data[15:8], 2);
    end else if (second_from > swap_time[0]) begin
      $display("NOTE second request landed after the copy");
      expect_equal("swaps done after two separate requests", data[15:8], 3);
    end else begin
      $display("NOTE second request landed near the copy");
      expect_true($sformatf("swaps done %0d after a request pair is 2 or 3", data[15:8]),
                  data[15:8] == 2 || data[15:8] == 3);
    end
    expect_equal("SWAP_PENDING after the copies", data[0], 0);
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++)
      u_ahb.check("ACTIVE after the second swap", lane_reg(0, ACTIVE + k), 32'hFFFF,
                  32'(maps_b[k]));

    // lane 1: ISI targets once its pipeline has drained, then the targets
    // vector at a block start
    sova_tb.wait_output_cycle(1, scenario_cycles[clean] - LANE_LATENCY + 2);
    sova_tb.write_targets(1, vector_target[isi]);
    /* verilator unroll_disable */
    for (int m = 0; m < 16; m++)
      u_ahb.check("TARGET", lane_reg(1, TARGET + m), 32'hFFFF_FFFF,
                  {26'd0, 6'(vector_target[isi][m])});
    begin
      int here;
      here = (input_cycle(1) / BLOCK_CYCLES + 2) * BLOCK_CYCLES;
      play_vector(1, isi, here);
    end

    // lane 2: the noisy vector again, a swap while it runs across the copy,
    // then a swap of an unchanged shadow set that only the count shows
    steep_maps(2, maps_a);
    sova_tb.load_maps(2, maps_a);
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++)
      u_ahb.check("ACTIVE before the swap", lane_reg(2, ACTIVE + k), 32'hFFFF_FFFF,
                  32'(default_map(k)));
    play_vector(2, noisy, (input_cycle(2) / BLOCK_CYCLES + 2) * BLOCK_CYCLES);
    sova_tb.request_swap(2);
    wait_swapped(2, 2000.0);
    sova_tb.request_swap(2);
    sova_tb.wait_ns(200.0);
    u_ahb.check("LANE_STATUS after two swaps", lane_reg(2, LANE_STATUS), 32'h0000_FF01,
                32'h0000_0200);

    // lane 3 untouched
    u_ahb.check("LANE_STATUS of an untouched lane", lane_reg(3, LANE_STATUS), 32'h0000_FF01, 0);
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k += 5)
      u_ahb.check("ACTIVE of an untouched lane", lane_reg(3, ACTIVE + k), 32'hFFFF,
                  32'(default_map(k)));

    sova_tb.wait_output_cycle(1, source_end[1] - LANE_LATENCY + 2);
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      if (l != 1)
        sova_tb.wait_output_cycle(l, source_end[l] - LANE_LATENCY + 2);

    $display("CHECK config: shadow maps and targets written and read back, ACTIVE before and");
    $display("CHECK         after swaps, LANE_STATUS counts, a request pair merged or not by its");
    $display("CHECK         timing, every output block under exactly one map set");
  endtask

  task automatic wait_swapped(int lane, realtime limit);
    realtime start;
    start = $realtime;
    while (window_open[lane] && $realtime < start + limit)
      sova_tb.wait_lane_fall(lane);
    if (window_open[lane])
      fail($sformatf("lane %0d swap not seen at the LLR pins within %0.0f ns", lane, limit));
  endtask

  // ==========================================================================
  // AHB run
  // ==========================================================================

  typedef struct {
    string       name;
    logic [31:0] address;
    logic [31:0] reset_value;
    logic [31:0] writable;
  } register_t;

  task automatic ahb_run();
    register_t   core [11];
    logic [31:0] data;
    bit          resp;
    int          waits_host;
    int          waits_core;
    int          waits_lane;
    int          waits_counter;
    int          full;

    core = '{
      '{"CORE_CTRL",    CORE_CTRL,    32'h0,         32'h0000_0007},
      '{"CORE_STATUS",  CORE_STATUS,  32'h0,         32'h0},
      '{"EPOCH_WORDS",  EPOCH_WORDS,  32'h0001_0000, 32'hFFFF_FFFF},
      '{"LOCK_WINDOW",  LOCK_WINDOW,  32'd256,       32'h0000_FFFF},
      '{"LOCK_HUNT",    LOCK_HUNT,    32'd240,       32'h0000_FFFF},
      '{"LOCK_HOLD",    LOCK_HOLD,    32'd192,       32'h0000_FFFF},
      '{"LOCK_FAILS",   LOCK_FAILS,   32'd3,         32'h0000_00FF},
      '{"FIT_SCALE",    FIT_SCALE,    32'd64,        32'h0000_00FF},
      '{"FIT_MIN_BIN",  FIT_MIN_BIN,  32'd16,        32'hFFFF_FFFF},
      '{"FIT_MIN_LANE", FIT_MIN_LANE, 32'd1024,      32'hFFFF_FFFF},
      '{"IRQ_STATUS",   IRQ_STATUS,   32'h0,         32'h0}
    };

    sova_tb.power_on_reset();
    expect_equal("ahb_irq after reset", ahb_irq_level(), 0);

    // host status and its wait states
    u_ahb.read(HOST_STATUS, data);
    waits_host = u_ahb.last_waits;
    expect_equal("HOST_STATUS with every domain running", data, 0);

    // core reset values, once the banks are cleared
    wait_clear_done();
    /* verilator unroll_disable */
    foreach (core[i]) begin
      u_ahb.check({core[i].name, " reset value"}, core[i].address, 32'hFFFF_FFFF,
                  core[i].reset_value);
      if (i == 0)
        waits_core = u_ahb.last_waits;
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      u_ahb.check("LOCK_STATUS reset value", LOCK_STATUS + 4 * l, 32'hFFFF_FFFF, 0);
      u_ahb.check("FIT_STATUS reset value", FIT_STATUS + 4 * l, 32'hFFFF_FFFF, 0);
      u_ahb.check("TAP_STATUS reset value", TAP_STATUS + 4 * l, 32'hFFFF_FFFF, 0);
    end

    // read and write fields of every core register
    /* verilator unroll_disable */
    foreach (core[i]) begin
      u_ahb.write(core[i].address, 32'hFFFF_FFFF);
      u_ahb.check({core[i].name, " written with ones"}, core[i].address, 32'hFFFF_FFFF,
                  core[i].writable | core[i].reset_value & ~core[i].writable);
      u_ahb.write(core[i].address, 32'h5A5A_A5A5);
      u_ahb.check({core[i].name, " written with a pattern"}, core[i].address, 32'hFFFF_FFFF,
                  32'h5A5A_A5A5 & core[i].writable | core[i].reset_value & ~core[i].writable);
      u_ahb.write(core[i].address, 32'h0);
      u_ahb.check({core[i].name, " written with zeros"}, core[i].address, 32'hFFFF_FFFF,
                  core[i].reset_value & ~core[i].writable);
      u_ahb.write(core[i].address, core[i].reset_value);
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      u_ahb.write(LOCK_STATUS + 4 * l, 32'hFFFF_FFFF);
      u_ahb.write(FIT_STATUS + 4 * l, 32'hFFFF_FFFF);
      u_ahb.write(TAP_STATUS + 4 * l, 32'hFFFF_FFFF);
    end
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      u_ahb.check("LOCK_STATUS after a write", LOCK_STATUS + 4 * l, 32'hFFFF_FFFF, 0);
      u_ahb.check("FIT_STATUS after a write", FIT_STATUS + 4 * l, 32'hFFFF_FFFF, 0);
      u_ahb.check("TAP_STATUS after a write", TAP_STATUS + 4 * l, 32'hFFFF_FFFF, 0);
    end

    // unmapped addresses read zero and ignore writes
    /* verilator unroll_disable */
    foreach (unmapped[i]) begin
      u_ahb.write(unmapped[i], 32'hFFFF_FFFF);
      u_ahb.check("unmapped address", unmapped[i], 32'hFFFF_FFFF, 0);
    end

    // upper address bits are ignored
    u_ahb.write(32'hABCD_0000 | EPOCH_WORDS, 32'h0000_1234);
    u_ahb.check("EPOCH_WORDS through an alias", EPOCH_WORDS, 32'hFFFF_FFFF, 32'h0000_1234);
    u_ahb.check("EPOCH_WORDS read through an alias", 32'h8001_0000 | EPOCH_WORDS, 32'hFFFF_FFFF,
                32'h0000_1234);
    u_ahb.write(EPOCH_WORDS, 32'h0001_0000);

    // sizes other than a word end in ERROR and change nothing
    /* verilator unroll_disable */
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        u_ahb.expect_error("write of another size", EPOCH_WORDS, 1'b1, 32'h0000_0777, 3'(size));
        u_ahb.expect_error("read of another size", LOCK_WINDOW, 1'b0, 0, 3'(size));
      end
    u_ahb.expect_error("byte write to a lane register", lane_reg(1, SHADOW + 3), 1'b1,
                       32'h0000_0BAD, 3'b000);
    u_ahb.expect_error("halfword read of a counter", counter_addr(5, 7, 1), 1'b0, 0, 3'b001);
    u_ahb.expect_error("byte read of HOST_STATUS", HOST_STATUS, 1'b0, 0, 3'b000);
    u_ahb.expect_error("byte write to an unmapped address", 32'h0000_3000, 1'b1, 1, 3'b000);
    u_ahb.check("EPOCH_WORDS after refused writes", EPOCH_WORDS, 32'hFFFF_FFFF, 32'h0001_0000);
    u_ahb.check("SHADOW after a refused write", lane_reg(1, SHADOW + 3), 32'hFFFF_FFFF,
                32'(default_map(3)));

    // lane registers: reset values and fields
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      u_ahb.check("LANE_CTRL reads zero", lane_reg(l, LANE_CTRL), 32'hFFFF_FFFF, 0);
      if (l == 0)
        waits_lane = u_ahb.last_waits;
      u_ahb.check("LANE_STATUS reset value", lane_reg(l, LANE_STATUS), 32'hFFFF_FFFF, 0);
      u_ahb.check("LANE_DEPTH", lane_reg(l, LANE_DEPTH), 32'hFFFF_FFFF, DEPTH);
      /* verilator unroll_disable */
      for (int m = (l == 0 ? 0 : 5 * l); m < 16; m += (l == 0 ? 1 : 7))
        u_ahb.check("TARGET reset value", lane_reg(l, TARGET + m), 32'hFFFF_FFFF,
                    {26'd0, 6'(default_target(m))});
      /* verilator unroll_disable */
      for (int k = (l == 3 ? 0 : l); k < 32; k += (l == 3 ? 1 : 9)) begin
        u_ahb.check("SHADOW reset value", lane_reg(l, SHADOW + k), 32'hFFFF_FFFF,
                    32'(default_map(k)));
        u_ahb.check("ACTIVE reset value", lane_reg(l, ACTIVE + k), 32'hFFFF_FFFF,
                    32'(default_map(k)));
      end
    end
    u_ahb.write(lane_reg(2, TARGET + 9), 32'hFFFF_FFFF);
    u_ahb.check("TARGET written with ones", lane_reg(2, TARGET + 9), 32'hFFFF_FFFF, 32'h3F);
    u_ahb.write(lane_reg(2, TARGET + 9), {26'd0, 6'(default_target(9))});
    u_ahb.write(lane_reg(2, SHADOW + 17), 32'hFFFF_FFFF);
    u_ahb.check("SHADOW written with ones", lane_reg(2, SHADOW + 17), 32'hFFFF_FFFF, 32'hFFFF);
    u_ahb.write(lane_reg(2, SHADOW + 17), 32'h5A5A_A5A5);
    u_ahb.check("SHADOW written with a pattern", lane_reg(2, SHADOW + 17), 32'hFFFF_FFFF,
                32'h0000_A5A5);
    u_ahb.write(lane_reg(2, SHADOW + 17), 32'(default_map(17)));
    u_ahb.write(lane_reg(3, ACTIVE + 4), 32'h0000_7777);
    u_ahb.write(lane_reg(3, LANE_STATUS), 32'hFFFF_FFFF);
    u_ahb.write(lane_reg(3, LANE_DEPTH), 32'h0000_0003);
    u_ahb.check("ACTIVE after a write", lane_reg(3, ACTIVE + 4), 32'hFFFF_FFFF,
                32'(default_map(4)));
    u_ahb.check("LANE_STATUS after a write", lane_reg(3, LANE_STATUS), 32'hFFFF_FFFF, 0);
    u_ahb.check("LANE_DEPTH after a write", lane_reg(3, LANE_DEPTH), 32'hFFFF_FFFF, DEPTH);
    /* verilator unroll_disable */
    foreach (lane_unused[i]) begin
      u_ahb.write(lane_reg(1, lane_unused[i]), 32'hFFFF_FFFF);
      u_ahb.check("unused lane address", lane_reg(1, lane_unused[i]), 32'hFFFF_FFFF, 0);
    end

    // counters read zero after the clear and are read-only
    /* verilator unroll_disable */
    for (int bank = 0; bank < 8; bank++) begin
      u_ahb.check("counter after the clear", counter_addr(bank, 9 * bank, 0), 32'hFFFF_FFFF, 0);
      if (bank == 0)
        waits_counter = u_ahb.last_waits;
      u_ahb.check("counter after the clear", counter_addr(bank, 127 - bank, 1), 32'hFFFF_FFFF, 0);
    end
    u_ahb.transfer(counter_addr(3, 40, 0), 1'b1, 32'h0000_00FF, 3'b010, data, resp);
    u_ahb.transfer(counter_addr(6, 3, 1), 1'b1, 32'h1234_5678, 3'b010, data, resp);
    u_ahb.check("counter after a write", counter_addr(3, 40, 0), 32'hFFFF_FFFF, 0);
    u_ahb.check("counter after a write", counter_addr(6, 3, 1), 32'hFFFF_FFFF, 0);

    // wait states
    $display("NOTE wait states: HOST_STATUS %0d, core %0d, lane %0d, counter %0d",
             waits_host, waits_core, waits_lane, waits_counter);
    expect_true("core register access holds the bus with wait states", waits_core > 0);
    expect_true("lane register access holds the bus with wait states", waits_lane > 0);
    expect_true("counter access holds the bus with wait states", waits_counter > 0);

    // host status follows each reset
    /* verilator unroll_disable */
    for (int domain = 0; domain < 5; domain++)
      check_host_status(domain);

    // data path runs beside all this
    full = scenario_id("full");
    play_vector(0, full, (input_cycle(0) / BLOCK_CYCLES + 2) * BLOCK_CYCLES);
    sova_tb.wait_output_cycle(0, source_start[0] + 300);

    // a lock whose read index ran far ahead resynchronizes
    u_calibration.far_index();

    expect_equal("ahb_irq at the end", ahb_irq_level(), 0);
    $display("CHECK ahb: reset values and fields of every core register and the lane registers,");
    $display("CHECK      unmapped and aliased addresses, ERROR for every other size, counters");
    $display("CHECK      read-only, wait states, HOST_STATUS during each reset, a lock whose");
    $display("CHECK      read index ran far ahead back in HOLD");
  endtask

  logic [31:0] unmapped [8] = '{32'h0000_002C, 32'h0000_0070, 32'h0000_00FC, 32'h0000_0100,
                                32'h0000_0804, 32'h0000_0FFC, 32'h0000_2000, 32'h0000_6000};
  int          lane_unused [5] = '{8'h03, 8'h0F, 8'h20, 8'h80, 8'hFF};

  function automatic bit ahb_irq_level();
    return sova_tb.ahb_irq;
  endfunction

  task automatic wait_clear_done();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      u_ahb.read(CORE_STATUS, data);
      polls++;
    end while (data[0] && polls < 400);
    if (data[0])
      fail("CLEAR_BUSY still set after 400 polls");
  endtask

  // The bit must be seen set during a reset of minimum length and clear after.
  task automatic check_host_status(int domain);
    logic [31:0] data;
    bit          seen;
    int          polls;
    seen = 1'b0;
    fork
      begin
        if (domain < LANES)
          sova_tb.lane_reset(domain, 64.0);
        else
          sova_tb.core_reset(64.0);
      end
      begin
        sova_tb.wait_ns(2.0);
        repeat (14) begin
          u_ahb.read(HOST_STATUS, data);
          if (data[domain])
            seen = 1'b1;
          if ((data & ~(32'h1 << domain)) != 0)
            fail($sformatf("HOST_STATUS 0x%0h shows another domain in reset", data));
        end
      end
    join
    expect_true($sformatf("HOST_STATUS bit %0d seen during its reset", domain), seen);
    polls = 0;
    do begin
      u_ahb.read(HOST_STATUS, data);
      polls++;
    end while (data != 0 && polls < 40);
    expect_equal("HOST_STATUS after the reset", data, 0);
    if (domain == LANES)
      wait_clear_done();
  endtask

  // ==========================================================================
  // Runs owned here
  // ==========================================================================

  initial begin
    wait (sova_tb.clocks_ready);
    case (sova_tb.test_name)
      "config": begin
        sova_tb.run_claimed = 1'b1;
        config_run();
        sova_tb.run_done = 1'b1;
      end
      "ahb": begin
        sova_tb.run_claimed = 1'b1;
        ahb_run();
        sova_tb.run_done = 1'b1;
      end
      default: ;
    endcase
  end

endmodule
