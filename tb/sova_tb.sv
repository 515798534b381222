// ----------------------------------------------------------------------------
// sova_tb.sv
// Self-checking top-level testbench of sova_top
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sova_tb;

  import sova_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic        lclk [LANES];
  logic        cclk;
  logic        hclk;
  logic        lrst_n [LANES];
  logic        crst_n;
  logic        hrst_n;

  string       test_name;
  real         lane_period_ns;
  real         lane_ppm [LANES];
  real         lane_phase_ns [LANES];
  bit          clocks_ready = 1'b0;

  initial begin
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      lrst_n[l] = 1'b0;
    crst_n = 1'b0;
    hrst_n = 1'b0;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_clock
    initial begin
      realtime half;
      realtime next;
      lclk[l] = 1'b0;
      wait (clocks_ready);
      half = lane_period_ns * (1.0 + lane_ppm[l] * 1.0e-6) / 2.0;
      next = lane_phase_ns[l] + half;
      forever begin
        #(next - $realtime);
        lclk[l] = ~lclk[l];
        next += half;
      end
    end
  end

  initial begin
    realtime next;
    cclk = 1'b0;
    wait (clocks_ready);
    next = 0.31;
    forever begin
      #(next - $realtime);
      cclk = ~cclk;
      next += 0.5;
    end
  end

  initial begin
    realtime next;
    hclk = 1'b0;
    wait (clocks_ready);
    next = 1.13;
    forever begin
      #(next - $realtime);
      hclk = ~hclk;
      next += 2.0;
    end
  end

  // Assertion and release both fall on a falling edge of the domain's own
  // clock, away from the edges that sample the pin.
  task automatic lane_reset(int lane, realtime length);
    realtime start;
    wait_lane_fall(lane);
    start = $realtime;
    lrst_n[lane] = 1'b0;
    while ($realtime < start + length - 0.01)
      wait_lane_fall(lane);
    lrst_n[lane] = 1'b1;
  endtask

  task automatic wait_lane_fall(int lane);
    case (lane)
      0: @(negedge lclk[0]);
      1: @(negedge lclk[1]);
      2: @(negedge lclk[2]);
      default: @(negedge lclk[3]);
    endcase
  endtask

  task automatic core_reset(realtime length);
    realtime start;
    @(negedge cclk);
    start = $realtime;
    crst_n = 1'b0;
    while ($realtime < start + length - 0.01)
      @(negedge cclk);
    crst_n = 1'b1;
  endtask

  task automatic host_reset(realtime length);
    realtime start;
    @(negedge hclk);
    start = $realtime;
    hrst_n = 1'b0;
    while ($realtime < start + length - 0.01)
      @(negedge hclk);
    hrst_n = 1'b1;
  endtask

  // Assertion at once, for the sweeps, and release still on the domain's own
  // falling edge. Domain 0 to 3 are the lanes, 4 the core and 5 the host.
  task automatic reset_now(int domain, realtime length);
    realtime start;
    start = $realtime;
    case (domain)
      4: begin
        crst_n = 1'b0;
        while ($realtime < start + length - 0.01)
          @(negedge cclk);
        crst_n = 1'b1;
      end
      5: begin
        hrst_n = 1'b0;
        while ($realtime < start + length - 0.01)
          @(negedge hclk);
        hrst_n = 1'b1;
      end
      default: begin
        lrst_n[domain] = 1'b0;
        while ($realtime < start + length - 0.01)
          wait_lane_fall(domain);
        lrst_n[domain] = 1'b1;
      end
    endcase
  endtask

  // every reset together from time 0, each released on its own clock
  task automatic power_on_reset();
    fork
      begin
        while ($realtime < 64.0)
          @(negedge hclk);
        hrst_n = 1'b1;
      end
      begin
        while ($realtime < 64.0)
          @(negedge cclk);
        crst_n = 1'b1;
      end
      /* verilator unroll_disable */
      for (int l = 0; l < LANES; l++)
        fork
          automatic int lane = l;
          begin
            while ($realtime < 64.0)
              wait_lane_fall(lane);
            lrst_n[lane] = 1'b1;
          end
        join_none
    join
    wait (lrst_n[0] && lrst_n[1] && lrst_n[2] && lrst_n[3]);
    host_ready();
  endtask

  // The AHB master shares hrst_n, so it starts once the slave's reset has
  // ended and every domain shows out of reset.
  task automatic host_ready();
    logic [31:0] status;
    int          polls;
    repeat (4)
      @(posedge hclk);
    polls = 0;
    do begin
      u_ahb.read(HOST_STATUS, status);
      polls++;
    end while (status[4:0] != 0 && polls < 200);
    if (status[4:0] != 0)
      $display("BENCH FAIL HOST_STATUS still 0x%0h after power-on reset", status);
  endtask

  // ==========================================================================
  // Shared run steps
  // ==========================================================================

  task automatic wait_output_cycle(int lane, int cycle);
    while (output_cycle(lane) < cycle)
      wait_lane_fall(lane);
  endtask

  task automatic wait_input_cycle(int lane, int cycle);
    while (input_cycle(lane) < cycle)
      wait_lane_fall(lane);
  endtask

  task automatic wait_ns(realtime length);
    #(length);
  endtask

  // The caller keeps the lane's input idle meanwhile, so no block sees two sets.
  task automatic write_targets(int lane, logic signed [5:0] targets [16]);
    /* verilator unroll_disable */
    for (int m = 0; m < 16; m++)
      u_ahb.write(lane_reg(lane, TARGET + m), {26'd0, 6'(targets[m])});
    new_target_set(lane, targets);
    current_tset[lane] = target_sets[lane] - 1;
    refresh_direct(lane);
  endtask

  // shadow maps in, then one swap request whose copy the lane checker finds
  task automatic load_maps(int lane, logic [15:0] maps [32]);
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++)
      u_ahb.write(lane_reg(lane, SHADOW + k), 32'(maps[k]));
    shadow_maps[lane] = maps;
  endtask

  task automatic request_swap(int lane);
    realtime from;
    from = $realtime;
    open_window(lane, from, shadow_maps[lane]);
    u_ahb.write(lane_reg(lane, LANE_CTRL), 32'h1);
    close_window_by(lane, u_ahb.last_done_time);
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [17:0] smp_data  [LANES];
  logic        smp_valid [LANES];
  logic [35:0] llr_data  [LANES];
  logic        llr_valid [LANES];
  logic [2:0]  llr_tap   [LANES];
  logic [7:0]  fec_dec;
  logic        fec_valid;
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [15:0] scan_lane_out;
  logic [3:0]  scan_core_out;
  logic        scan_host_out;

  sova_top dut (
    .lclk0         (lclk[0]),
    .lclk1         (lclk[1]),
    .lclk2         (lclk[2]),
    .lclk3         (lclk[3]),
    .lrst0_n       (lrst_n[0]),
    .lrst1_n       (lrst_n[1]),
    .lrst2_n       (lrst_n[2]),
    .lrst3_n       (lrst_n[3]),
    .smp0_data     (smp_data[0]),
    .smp1_data     (smp_data[1]),
    .smp2_data     (smp_data[2]),
    .smp3_data     (smp_data[3]),
    .smp0_valid    (smp_valid[0]),
    .smp1_valid    (smp_valid[1]),
    .smp2_valid    (smp_valid[2]),
    .smp3_valid    (smp_valid[3]),
    .llr0_data     (llr_data[0]),
    .llr1_data     (llr_data[1]),
    .llr2_data     (llr_data[2]),
    .llr3_data     (llr_data[3]),
    .llr0_valid    (llr_valid[0]),
    .llr1_valid    (llr_valid[1]),
    .llr2_valid    (llr_valid[2]),
    .llr3_valid    (llr_valid[3]),
    .llr0_tap      (llr_tap[0]),
    .llr1_tap      (llr_tap[1]),
    .llr2_tap      (llr_tap[2]),
    .llr3_tap      (llr_tap[3]),
    .fec_dec       (fec_dec),
    .fec_valid     (fec_valid),
    .cclk          (cclk),
    .crst_n        (crst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_lane_in  (16'd0),
    .scan_lane_out (scan_lane_out),
    .scan_core_in  (4'd0),
    .scan_core_out (scan_core_out),
    .scan_host_in  (1'b0),
    .scan_host_out (scan_host_out)
  );

  // ==========================================================================
  // Bench agents
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sova_tb_lane #(.LANE(l)) u_agent (
      .lclk      (lclk[l]),
      .lrst_n    (lrst_n[l]),
      .smp_data  (smp_data[l]),
      .smp_valid (smp_valid[l]),
      .llr_data  (llr_data[l]),
      .llr_valid (llr_valid[l]),
      .llr_tap   (llr_tap[l])
    );
  end

  sova_tb_fec u_fec (
    .cclk      (cclk),
    .fec_dec   (fec_dec),
    .fec_valid (fec_valid)
  );

  sova_tb_ahb u_ahb (
    .hclk      (hclk),
    .hrst_n    (hrst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  sova_tb_traffic u_traffic ();
  sova_tb_registers u_registers ();
  sova_tb_calibration u_calibration ();
  sova_tb_resets u_resets ();

  // ==========================================================================
  // Run selection
  // ==========================================================================

  realtime watchdog_ns;

  function automatic void configure_clocks();
    if (!$value$plusargs("period_ns=%f", lane_period_ns))
      lane_period_ns = 0.8886;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      lane_ppm[l] = 0.0;
      lane_phase_ns[l] = 0.05 + 0.17 * l;
    end
    // The constrained period is the fastest lane clock, so the others in
    // the gap run are slower by up to 300 ppm.
    if (test_name == "gaps") begin
      lane_ppm[1] = 300.0;
      lane_ppm[2] = 150.0;
      lane_ppm[3] = 290.0;
    end
  endfunction

  bit run_claimed = 1'b0;
  bit run_done    = 1'b0;

  // Each run module starts the runs it owns, so every run is its own process.
  initial begin
    configure_clocks();
    watchdog_ns = 60000.0;
    clocks_ready = 1'b1;
    $display("RUN %s, lane clock %0.4f ns", test_name, lane_period_ns);
    #1;
    if (!run_claimed) begin
      fail($sformatf("unknown run %s", test_name));
      run_done = 1'b1;
    end
    wait (run_done);
    finish_run();
  end

  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      $display("CHECKED lane %0d: %0d output cycles, %0d LLR words, %0d taps, %0d vector lines",
               l, checked_cycles[l], checked_words[l], checked_taps[l], vector_lines[l]);
    $display("CHECKED %0d register and count checks, %0d mismatches", passes, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
