// ----------------------------------------------------------------------------
// sova_tb_traffic.sv
// Workload and gap runs on the lane data path
// ----------------------------------------------------------------------------

module sova_tb_traffic;

  import sova_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Workload
  // ==========================================================================

  // Lane 2 plays the ISI scenario once its targets are in, so its vector
  // starts a whole number of blocks late behind erased cycles.
  task automatic workload();
    int          full;
    int          noisy;
    int          isi;
    int          start [LANES];
    real         rate;

    full  = scenario_id("full");
    noisy = scenario_id("noisy");
    isi   = scenario_id("targets");
    precheck(full);
    precheck(noisy);
    precheck(isi);

    start = '{0, 0, 36 * BLOCK_CYCLES, 2 * BLOCK_CYCLES};
    play_vector(0, full, start[0]);
    play_vector(1, noisy, start[1]);
    play_vector(2, isi, start[2]);
    play_vector(3, full, start[3]);
    current_tset[2] = 0;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      rate_start[l] = start[l] + 100;
      if (l == 2)
        rate_start[l] = start[l] + 120;
      rate_length[l] = 2400;
    end

    sova_tb.power_on_reset();
    sova_tb.write_targets(2, vector_target[isi]);
    if (input_cycle(2) >= start[2] + 20)
      fail("lane 2 targets written too late for the ISI scenario");
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      u_ahb.check("LANE_DEPTH", lane_reg(l, LANE_DEPTH), 32'h0000_000F, DEPTH);

    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      sova_tb.wait_output_cycle(l, start[l] + scenario_cycles[full] - LANE_LATENCY + 2);

    $display("CHECK workload: four lanes at full rate, every LLR, llr_valid and llr_tap bit against");
    $display("CHECK           the full, noisy and targets vectors and the bench reference");
    rate = 6.0;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      $display("LANE %0d llr per cycle %0.3f over %0d cycles, latency %0d cycles",
               l, llr_rate(l), rate_length[l], latency_max[l]);
      if (llr_rate(l) < rate)
        rate = llr_rate(l);
    end
    report_latency();
    $display("FIGURE llr_per_cycle %0.3f", rate);
    expect_true("every lane delivers six LLRs per cycle at full rate", rate >= 6.0);
  endtask

  // ==========================================================================
  // Gaps
  // ==========================================================================

  task automatic gaps();
    int gap;
    int full;
    int start [LANES];

    gap  = scenario_id("gaps");
    full = scenario_id("full");
    precheck(gap);

    start = '{0, 3 * BLOCK_CYCLES, 0, 7 * BLOCK_CYCLES};
    play_vector(0, gap, start[0]);
    play_vector(1, gap, start[1]);
    play_random(2, 0, 1000, 32'h0000_5EED);
    play_vector(3, gap, start[3]);

    sova_tb.power_on_reset();

    // lane 2 alternates random traffic with idle runs of every phase
    /* verilator unroll_disable */
    for (int burst = 0; burst < 12; burst++) begin
      int here;
      sova_tb.wait_input_cycle(2, source_end[2] + 5 + burst);
      here = input_cycle(2) + 3;
      play_random(2, here, 60 + 37 * burst, 32'h0000_1000 + 32'(burst));
    end

    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      if (l != 2)
        sova_tb.wait_output_cycle(l, start[l] + scenario_cycles[gap] - LANE_LATENCY + 2);
    sova_tb.wait_output_cycle(2, source_end[2] + 4);

    $display("CHECK gaps: gapped vectors on lanes 0, 1 and 3, random bursts with idle runs on lane 2,");
    $display("CHECK       lane clocks 0 to 300 ppm slow, every output checked");
    report_latency();
  endtask

  // ==========================================================================
  // Latency figure
  // ==========================================================================

  task automatic report_latency();
    int latency;
    latency = 0;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      if (!latency_seen[l])
        fail($sformatf("lane %0d latency not measured, no LLRs seen", l));
      if (latency_max[l] > latency)
        latency = latency_max[l];
    end
    if (latency > 0)
      $display("FIGURE llr_latency_cycles %0d", latency);
    expect_true($sformatf("pin-to-pin latency %0d cycles is 2D + 134", latency),
                latency == PIN_LATENCY);
  endtask

  // ==========================================================================
  // Runs owned here
  // ==========================================================================

  initial begin
    wait (sova_tb.clocks_ready);
    case (sova_tb.test_name)
      "workload": begin
        sova_tb.run_claimed = 1'b1;
        workload();
        sova_tb.run_done = 1'b1;
      end
      "gaps": begin
        sova_tb.run_claimed = 1'b1;
        gaps();
        sova_tb.run_done = 1'b1;
      end
      default: ;
    endcase
  end

endmodule
