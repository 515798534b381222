// ----------------------------------------------------------------------------
// tb_top.sv
// Top interface testbench with lane and core models
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_top;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  int          lclk_half [4] = '{444, 445, 443, 446};
  int          cclk_half = 500;
  int          hclk_half = 2000;

  logic [3:0]  lclk = '0;
  logic        cclk = 1'b0;
  logic        hclk = 1'b0;
  logic [3:0]  lrst_n = '0;
  logic        crst_n = 1'b0;
  logic        hrst_n = 1'b0;

  logic [17:0] smp_data  [4];
  logic [3:0]  smp_valid;
  logic [35:0] llr_data  [4];
  logic [3:0]  llr_valid;
  logic [2:0]  llr_tap   [4];
  logic [7:0]  fec_dec   = '0;
  logic        fec_valid = 1'b0;

  logic        hsel   = 1'b0;
  logic [31:0] haddr  = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic [15:0] scan_lane_out;
  logic [3:0]  scan_core_out;
  logic        scan_host_out;

  always #(lclk_half[0]) lclk[0] = !lclk[0];
  always #(lclk_half[1]) lclk[1] = !lclk[1];
  always #(lclk_half[2]) lclk[2] = !lclk[2];
  always #(lclk_half[3]) lclk[3] = !lclk[3];
  always #(cclk_half) cclk = !cclk;
  always #(hclk_half) hclk = !hclk;

  // sample pins carry the lane edge index
  always @(posedge lclk[0]) begin
    #10;
    smp_data[0]  = 18'(u_dut.u_lane0.edge_count);
    smp_valid[0] = u_dut.u_lane0.edge_count[0];
  end
  always @(posedge lclk[1]) begin
    #10;
    smp_data[1]  = 18'(u_dut.u_lane1.edge_count);
    smp_valid[1] = u_dut.u_lane1.edge_count[0];
  end
  always @(posedge lclk[2]) begin
    #10;
    smp_data[2]  = 18'(u_dut.u_lane2.edge_count);
    smp_valid[2] = u_dut.u_lane2.edge_count[0];
  end
  always @(posedge lclk[3]) begin
    #10;
    smp_data[3]  = 18'(u_dut.u_lane3.edge_count);
    smp_valid[3] = u_dut.u_lane3.edge_count[0];
  end

  // corrected words
  always @(posedge cclk) begin
    #10;
    fec_valid = !fec_valid;
    fec_dec   = fec_dec + 8'd1;
  end

  sova_top u_dut (
    .lclk0         (lclk[0]),
    .lrst0_n       (lrst_n[0]),
    .smp0_data     (smp_data[0]),
    .smp0_valid    (smp_valid[0]),
    .llr0_data     (llr_data[0]),
    .llr0_valid    (llr_valid[0]),
    .llr0_tap      (llr_tap[0]),
    .lclk1         (lclk[1]),
    .lrst1_n       (lrst_n[1]),
    .smp1_data     (smp_data[1]),
    .smp1_valid    (smp_valid[1]),
    .llr1_data     (llr_data[1]),
    .llr1_valid    (llr_valid[1]),
    .llr1_tap      (llr_tap[1]),
    .lclk2         (lclk[2]),
    .lrst2_n       (lrst_n[2]),
    .smp2_data     (smp_data[2]),
    .smp2_valid    (smp_valid[2]),
    .llr2_data     (llr_data[2]),
    .llr2_valid    (llr_valid[2]),
    .llr2_tap      (llr_tap[2]),
    .lclk3         (lclk[3]),
    .lrst3_n       (lrst_n[3]),
    .smp3_data     (smp_data[3]),
    .smp3_valid    (smp_valid[3]),
    .llr3_data     (llr_data[3]),
    .llr3_valid    (llr_valid[3]),
    .llr3_tap      (llr_tap[3]),
    .fec_dec       (fec_dec),
    .fec_valid     (fec_valid),
    .cclk          (cclk),
    .crst_n        (crst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_irq       (irq),
    .scan_en       (1'b0),
    .scan_lane_in  (16'h0),
    .scan_lane_out (scan_lane_out),
    .scan_core_in  (4'h0),
    .scan_core_out (scan_core_out),
    .scan_host_in  (1'b0),
    .scan_host_out (scan_host_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures = 0;
  int checks   = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // two-cycle ERROR shape and wait-state rules
  logic hresp_prev = 1'b0;
  logic hready_prev = 1'b1;
  int   shape_errors = 0;

  always @(posedge hclk) begin
    if (u_dut.host_rst_n) begin
      if (hresp && hreadyout && !(hresp_prev && !hready_prev)) begin
        shape_errors++;
      end
      if (hresp && !hreadyout && hresp_prev && !hready_prev) begin
        shape_errors++;
      end
    end
    hresp_prev  <= hresp;
    hready_prev <= hreadyout;
  end

  // no reg_valid while a request is open
  int reg_valid_count = 0;
  always @(posedge cclk) begin
    if (u_dut.reg_valid) begin
      reg_valid_count++;
    end
  end

  int bridge_starts = 0;
  always @(posedge hclk) begin
    if (u_dut.bridge_start) begin
      bridge_starts++;
    end
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================

  localparam int TIMEOUT = 4000;

  // single transfer, returns read data and 1 for ERROR
  task automatic ahb(input logic [31:0] addr, input bit write, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error,
                     input logic [2:0] size = 3'b010, input bit at_edge = 0);
    int cycles;
    if (!at_edge) begin
      @(posedge hclk);
    end
    #100;
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
    do @(posedge hclk); while (!hreadyout);
    #100;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    error  = 1'b0;
    cycles = 0;
    forever begin
      @(posedge hclk);
      if (hresp) begin
        error = 1'b1;
      end
      if (hreadyout) begin
        break;
      end
      cycles++;
      if (cycles > TIMEOUT) begin
        check(0, $sformatf("AHB timeout at 0x%08h", addr));
        break;
      end
    end
    rdata = hrdata;
  endtask

  task automatic ahb_write(input logic [31:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    ahb(addr, 1'b1, wdata, unused, error);
  endtask

  task automatic ahb_read(input logic [31:0] addr, output logic [31:0] rdata, output bit error);
    ahb(addr, 1'b0, 32'h0, rdata, error);
  endtask

  task automatic expect_read(input logic [31:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit          error;
    ahb_read(addr, data, error);
    check(!error && data == value,
          $sformatf("%s: read 0x%08h = 0x%08h err %0d, expected 0x%08h", what, addr, data, error, value));
  endtask

  task automatic expect_write(input logic [31:0] addr, input logic [31:0] value, input string what);
    bit error;
    ahb_write(addr, value, error);
    check(!error, $sformatf("%s: write 0x%08h errored", what, addr));
  endtask

  function automatic logic [31:0] lane_reg(input int lane, input int word);
    return 32'h1000 + 32'(lane) * 32'h400 + 32'(word) * 4;
  endfunction

  // ==========================================================================
  // Model access
  // ==========================================================================

  function automatic longint lane_edges(input int n);
    case (n)
      0: return u_dut.u_lane0.edge_count;
      1: return u_dut.u_lane1.edge_count;
      2: return u_dut.u_lane2.edge_count;
      default: return u_dut.u_lane3.edge_count;
    endcase
  endfunction

  function automatic longint lane_first_high(input int n);
    case (n)
      0: return u_dut.u_lane0.first_high_edge;
      1: return u_dut.u_lane1.first_high_edge;
      2: return u_dut.u_lane2.first_high_edge;
      default: return u_dut.u_lane3.first_high_edge;
    endcase
  endfunction

  function automatic logic [17:0] lane_cycle0(input int n);
    case (n)
      0: return u_dut.u_lane0.cycle0_sample;
      1: return u_dut.u_lane1.cycle0_sample;
      2: return u_dut.u_lane2.cycle0_sample;
      default: return u_dut.u_lane3.cycle0_sample;
    endcase
  endfunction

  function automatic int lane_requests(input int n);
    case (n)
      0: return u_dut.u_lane0.cfg_requests;
      1: return u_dut.u_lane1.cfg_requests;
      2: return u_dut.u_lane2.cfg_requests;
      default: return u_dut.u_lane3.cfg_requests;
    endcase
  endfunction

  function automatic int lane_requests_in_reset();
    return u_dut.u_lane0.cfg_requests_in_reset + u_dut.u_lane1.cfg_requests_in_reset
         + u_dut.u_lane2.cfg_requests_in_reset + u_dut.u_lane3.cfg_requests_in_reset;
  endfunction

  function automatic bit lane_overflow(input int n);
    case (n)
      0: return u_dut.u_lane_if0.tap_overflow;
      1: return u_dut.u_lane_if1.tap_overflow;
      2: return u_dut.u_lane_if2.tap_overflow;
      default: return u_dut.u_lane_if3.tap_overflow;
    endcase
  endfunction

  task automatic set_tap_every_cycle(input bit every);
    u_dut.u_lane0.tap_every_cycle = every;
    u_dut.u_lane1.tap_every_cycle = every;
    u_dut.u_lane2.tap_every_cycle = every;
    u_dut.u_lane3.tap_every_cycle = every;
  endtask

  // returns at the hclk edge that raises lane_up, so the next edge is the
  // first one on which the slave sees the lane out of reset
  task automatic wait_lane_up_edge(input int n);
    case (n)
      0: @(posedge hclk iff u_dut.u_lane0_rst_host_sync.meta);
      1: @(posedge hclk iff u_dut.u_lane1_rst_host_sync.meta);
      2: @(posedge hclk iff u_dut.u_lane2_rst_host_sync.meta);
      default: @(posedge hclk iff u_dut.u_lane3_rst_host_sync.meta);
    endcase
  endtask

  task automatic wait_lclk(input int n, input int count);
    repeat (count) @(posedge lclk[n]);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Release in the middle of the low phase so edge E is unambiguous.
  task automatic lane_reset(input int n, input int low_ns);
    @(negedge lclk[n]);
    lrst_n[n] = 1'b0;
    #(low_ns * 1000);
    @(negedge lclk[n]);
    lrst_n[n] = 1'b1;
  endtask

  task automatic lane_reset_timed(input int n, input int low_ns, output longint edge_e);
    @(negedge lclk[n]);
    lrst_n[n] = 1'b0;
    #(low_ns * 1000);
    @(negedge lclk[n]);
    lrst_n[n] = 1'b1;
    edge_e = lane_edges(n);
  endtask

  task automatic core_reset(input int low_ns);
    @(negedge cclk);
    crst_n = 1'b0;
    #(low_ns * 1000);
    @(negedge cclk);
    crst_n = 1'b1;
  endtask

  task automatic host_reset(input int low_ns);
    @(negedge hclk);
    hrst_n = 1'b0;
    #(low_ns * 1000);
    @(negedge hclk);
    hrst_n = 1'b1;
  endtask

  task automatic wait_all_up();
    logic [31:0] status;
    bit          error;
    int          tries;
    tries = 0;
    do begin
      ahb_read(32'h0800, status, error);
      tries++;
    end while (status[4:0] != 5'h00 && tries < 100);
    check(status[4:0] == 5'h00 && !error, "domains up after reset");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_schedule();
    longint edge_e;
    for (int n = 0; n < 4; n++) begin
      lane_reset_timed(n, 70, edge_e);
      wait_lclk(n, 12);
      check(lane_first_high(n) == edge_e + 3,
            $sformatf("lane %0d rst_n first sampled high at E+%0d", n, lane_first_high(n) - edge_e));
      check(lane_cycle0(n) == 18'(edge_e + 6),
            $sformatf("lane %0d cycle 0 sample from pin edge E+%0d", n,
                      int'(lane_cycle0(n)) - int'(18'(edge_e))));
    end
    // pin to pin through one register each way and the one-cycle model
    @(posedge lclk[2]);
    #50;
    check(llr_data[2][17:0] == 18'(lane_edges(2) - 3), "LLR pin registers");
    check(llr_valid[2] == !lane_edges(2)[0], "LLR valid pin register");
  endtask

  task automatic test_basic_access();
    logic [31:0] data;
    bit          error;
    int          starts;
    int          regs;

    expect_read(32'h0800, 32'h0, "HOST_STATUS idle");
    expect_write(32'h0008, 32'h1234_5678, "core write");
    expect_read(32'h0008, 32'h1234_5678, "core read");
    expect_read(32'hABCD_0008, 32'h1234_5678, "upper address bits ignored");
    expect_read(32'h4124, 32'hC0DE_4124, "counter read");
    for (int n = 0; n < 4; n++) begin
      expect_write(lane_reg(n, 8'h41), 32'h100 + n, "lane write");
    end
    for (int n = 0; n < 4; n++) begin
      expect_read(lane_reg(n, 8'h41), 32'h100 + n, "lane read");
    end

    // unmapped and local addresses
    starts = bridge_starts;
    regs   = reg_valid_count;
    expect_read(32'h2000, 32'h0, "unmapped read");
    expect_write(32'h2000, 32'hFFFF_FFFF, "unmapped write");
    expect_read(32'h0104, 32'h0, "gap after core registers");
    expect_write(32'h0800, 32'hFFFF_FFFF, "HOST_STATUS write");
    expect_read(32'h0800, 32'h0, "HOST_STATUS after write");
    check(bridge_starts == starts && reg_valid_count == regs, "local accesses stay on hclk");

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb(32'h0008, 1'b1, 32'hDEAD_0000 + size, data, error, 3'(size));
      check(error, $sformatf("size %0d gives ERROR", size));
      ahb(lane_reg(1, 8'h41), 1'b1, 32'hDEAD_0000 + size, data, error, 3'(size));
      check(error, $sformatf("size %0d lane gives ERROR", size));
    end
    check(bridge_starts == starts && reg_valid_count == regs, "size ERROR has no effect");
    expect_read(32'h0008, 32'h1234_5678, "core register kept after size ERROR");
    expect_read(lane_reg(1, 8'h41), 32'h101, "lane register kept after size ERROR");

    // interrupt
    expect_write(32'h0000, 32'h4, "IRQ_EN");
    expect_write(32'h0028, 32'h1, "FIT_DONE");
    repeat (4) @(posedge hclk);
    check(irq, "ahb_irq raised");
    expect_write(32'h0028, 32'h0, "FIT_DONE clear");
    repeat (4) @(posedge hclk);
    check(!irq, "ahb_irq lowered");

    check(u_dut.u_core.fec_words > 0, "corrected words reach the core");
  endtask

  // accesses while a domain on the route is in reset
  task automatic test_route_in_reset();
    logic [31:0] data;
    bit          error;
    int          starts;
    int          requests;

    // lane 2 in reset
    lrst_n[2] = 1'b0;
    repeat (4) @(posedge hclk);
    expect_read(32'h0800, 32'h4, "HOST_STATUS lane 2");
    starts   = bridge_starts;
    requests = lane_requests(2);
    ahb_write(lane_reg(2, 8'h42), 32'h55, error);
    check(error, "lane write in reset gives ERROR");
    ahb_read(lane_reg(2, 8'h42), data, error);
    check(error, "lane read in reset gives ERROR");
    check(bridge_starts == starts && lane_requests(2) == requests, "lane ERROR has no effect");
    expect_read(lane_reg(1, 8'h41), 32'h101, "other lane answers");
    expect_read(32'h0008, 32'h1234_5678, "core answers during lane reset");
    #(70 * 1000);
    lrst_n[2] = 1'b1;
    wait_all_up();

    // core in reset
    crst_n = 1'b0;
    repeat (4) @(posedge hclk);
    expect_read(32'h0800, 32'h10, "HOST_STATUS core");
    starts = bridge_starts;
    requests = lane_requests(1);
    ahb_write(32'h0008, 32'h77, error);
    check(error, "core write in reset gives ERROR");
    ahb_read(32'h4000, data, error);
    check(error, "counter read in reset gives ERROR");
    ahb_write(lane_reg(1, 8'h41), 32'h77, error);
    check(error, "lane write with core in reset gives ERROR");
    expect_read(32'h2000, 32'h0, "unmapped read during core reset");
    check(bridge_starts == starts && lane_requests(1) == requests, "core ERROR has no effect");
    #(70 * 1000);
    crst_n = 1'b1;
    wait_all_up();
    expect_read(32'h0008, 32'h0, "core register reset value in model");
    expect_read(lane_reg(1, 8'h41), 32'h101, "lane register kept over core reset");

    // fitting engine to a lane in reset
    lrst_n[3] = 1'b0;
    repeat (8) @(posedge cclk);
    begin
      bit fit_error;
      requests = lane_requests(3);
      u_dut.u_core.fit_write(2'd3, 8'h40, 32'h99, fit_error);
      check(fit_error, "fit write to a lane in reset ends in error");
      check(lane_requests(3) == requests, "fit write in reset has no effect");
    end
    #(70 * 1000);
    lrst_n[3] = 1'b1;
    wait_all_up();
  endtask

  // first access in the first cycle the host sees the domain up
  task automatic test_first_cycle();
    logic [31:0] data;
    bit          error;
    bit          fit_error;

    // host reset
    expect_write(32'h000C, 32'h0000_0123, "LOCK_WINDOW before host reset");
    host_reset(70);
    @(posedge hclk iff u_dut.u_host_rst_sync.sync);
    ahb(32'h000C, 1'b0, 32'h0, data, error, 3'b010, 1);
    check(!error && data == 32'h123, "first access after host reset");

    // core reset
    fork
      core_reset(70);
    join_none
    @(posedge hclk iff !u_dut.core_up);
    @(posedge hclk iff u_dut.u_core_rst_host_sync.meta);
    ahb(32'h000C, 1'b1, 32'h0000_0456, data, error, 3'b010, 1);
    check(!error, "first write after core reset");
    expect_read(32'h000C, 32'h456, "first write after core reset landed");

    // each lane reset
    for (int n = 0; n < 4; n++) begin
      fork
        lane_reset(n, 70);
      join_none
      @(posedge hclk iff !u_dut.lane_up[n]);
      wait_lane_up_edge(n);
      ahb(lane_reg(n, 8'h10), 1'b1, 32'h20 + n, data, error, 3'b010, 1);
      check(!error, $sformatf("first write after lane %0d reset", n));
      expect_read(lane_reg(n, 8'h10), 32'h20 + n, "first write after lane reset landed");
    end

    // fitting engine in the first core cycle that sees the lane up
    fork
      lane_reset(1, 70);
    join_none
    @(posedge cclk iff !u_dut.core_lane_rst_n[1]);
    @(posedge cclk iff u_dut.core_lane_rst_n[1]);
    u_dut.u_core.fit_write(2'd1, 8'h44, 32'h0000_0404, fit_error);
    check(!fit_error, "first fit write after lane reset");
    expect_read(lane_reg(1, 8'h44), 32'h404, "first fit write landed");
  endtask

  // reset asserted at every phase of a transfer
  task automatic test_reset_in_flight();
    logic [31:0] data;
    bit          error;
    int          outcome_ok;
    int          outcome_error;
    int          requests;
    int          extra;

    // lane reset across a lane write
    outcome_ok    = 0;
    outcome_error = 0;
    extra         = 0;
    for (int step = 0; step < 64; step++) begin
      requests = lane_requests(0);
      fork
        begin
          ahb_write(lane_reg(0, 8'h43), 32'h3000 + step, error);
        end
        begin
          @(posedge hclk);
          #(step * 731 + 300);
          lrst_n[0] = 1'b0;
        end
      join
      if (error) begin
        outcome_error++;
      end else begin
        outcome_ok++;
      end
      if (lane_requests(0) > requests + 1) begin
        extra++;
      end
      #(70 * 1000);
      lrst_n[0] = 1'b1;
      wait_all_up();
      expect_write(lane_reg(0, 8'h43), 32'h0BAD, "write after cut transfer");
      expect_read(lane_reg(0, 8'h43), 32'h0BAD, "read after cut transfer");
    end
    check(extra == 0, "lane reset never repeats a request");
    check(outcome_error > 0 && outcome_ok > 0,
          $sformatf("lane reset sweep covers both outcomes (%0d OK, %0d ERROR)", outcome_ok, outcome_error));
    $display("INFO lane reset sweep: %0d OKAY, %0d ERROR", outcome_ok, outcome_error);

    // core reset across a lane read
    outcome_ok    = 0;
    outcome_error = 0;
    for (int step = 0; step < 64; step++) begin
      requests = lane_requests(3);
      fork
        begin
          ahb_read(lane_reg(3, 8'h10), data, error);
        end
        begin
          @(posedge hclk);
          #(step * 731 + 300);
          crst_n = 1'b0;
        end
      join
      if (error) begin
        outcome_error++;
      end else begin
        outcome_ok++;
        check(data == 32'h23, "lane read completed before core reset");
      end
      check(lane_requests(3) <= requests + 1, "core reset never repeats a request");
      #(70 * 1000);
      crst_n = 1'b1;
      wait_all_up();
      expect_read(lane_reg(3, 8'h10), 32'h23, "lane read after core reset");
    end
    check(outcome_error > 0 && outcome_ok > 0,
          $sformatf("core reset sweep covers both outcomes (%0d OK, %0d ERROR)", outcome_ok, outcome_error));
    $display("INFO core reset sweep: %0d OKAY, %0d ERROR", outcome_ok, outcome_error);

    // core reset during a slow core register access
    u_dut.u_core.reg_latency = 200;
    fork
      begin
        ahb_read(32'h000C, data, error);
        check(error, "core access cut by core reset gives ERROR");
      end
      begin
        #(40 * 1000);
        crst_n = 1'b0;
      end
    join
    #(70 * 1000);
    crst_n = 1'b1;
    wait_all_up();

    // host reset abandons an access, the next one gets its own data
    expect_write(32'h0010, 32'h0000_AAAA, "LOCK_HUNT");
    expect_write(32'h0014, 32'h0000_BBBB, "LOCK_HOLD");
    u_dut.u_core.reg_latency = 400;
    fork
      begin
        ahb_read(32'h0010, data, error);
      end
      begin
        #(20 * 1000);
        hrst_n = 1'b0;
      end
    join_any
    #(80 * 1000);
    disable fork;
    hsel   = 1'b0;
    htrans = 2'b00;
    hrst_n = 1'b1;
    @(posedge hclk iff u_dut.u_host_rst_sync.sync);
    ahb(32'h0014, 1'b0, 32'h0, data, error, 3'b010, 1);
    check(!error && data == 32'hBBBB,
          $sformatf("access after host reset gets its own data (0x%08h)", data));
    u_dut.u_core.reg_latency = 3;
    check(u_dut.u_core.protocol_errors == 0, "no reg_valid while a core request is open");
  endtask

  // engine and host on one register in one cycle
  task automatic test_arbitration();
    bit          error;
    bit          fit_error;
    logic [31:0] data;

    fork
      begin
        ahb_write(lane_reg(2, 8'h45), 32'h0000_1111, error);
        check(!error, "host write beside the engine");
      end
      begin
        @(posedge cclk iff (u_dut.u_host_bridge.state == 0 && u_dut.u_host_bridge.req_sync
                            && !u_dut.u_host_bridge.ack));
        u_dut.u_core.fit_write(2'd2, 8'h45, 32'h0000_2222, fit_error);
        check(!fit_error, "engine write beside the host");
      end
    join
    ahb_read(lane_reg(2, 8'h45), data, error);
    check(!error && data == 32'h1111, $sformatf("engine first, host value stays (0x%08h)", data));
  endtask

  // tap order through lane and core resets, and overflow
  task automatic test_taps();
    int tap_start [4];
    for (int n = 0; n < 4; n++) begin
      tap_start[n] = u_dut.u_core.tap_count[n];
    end
    #(2000 * 1000);
    for (int n = 0; n < 4; n++) begin
      check(u_dut.u_core.tap_count[n] - tap_start[n] > 1000,
            $sformatf("lane %0d taps delivered (%0d)", n, u_dut.u_core.tap_count[n] - tap_start[n]));
      check(u_dut.u_core.tap_errors[n] == 0 && u_dut.u_core.tap_gaps[n] == 0,
            $sformatf("lane %0d taps in order, none lost", n));
      check(!lane_overflow(n), $sformatf("lane %0d no overflow", n));
    end

    // slow core clock, a tap every lane cycle
    cclk_half = 2500;
    set_tap_every_cycle(1);
    #(500 * 1000);
    set_tap_every_cycle(0);
    cclk_half = 500;
    #(200 * 1000);
    for (int n = 0; n < 4; n++) begin
      check(lane_overflow(n), $sformatf("lane %0d overflow flag set", n));
      check(u_dut.u_core.tap_errors[n] == 0, $sformatf("lane %0d drops only, no reorder", n));
      check(u_dut.u_core.tap_gaps[n] > 0, $sformatf("lane %0d drops seen", n));
    end
    lane_reset(0, 70);
    wait_lclk(0, 20);
    check(!lane_overflow(0), "overflow flag cleared by lane reset");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(20 * 1000);
    hrst_n = 1'b1;
    #(7 * 1000);
    crst_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      #(3 * 1000);
      @(negedge lclk[n]);
      lrst_n[n] = 1'b1;
    end
    wait_all_up();

    test_reset_schedule();
    test_basic_access();
    test_route_in_reset();
    test_first_cycle();
    test_reset_in_flight();
    test_arbitration();
    test_taps();

    check(shape_errors == 0, $sformatf("ERROR responses take two cycles (%0d bad)", shape_errors));
    check(lane_requests_in_reset() == 0, "no lane request inside the lane reset pipeline");
    check(u_dut.u_core.taps_in_reset == 0,
          $sformatf("no tap while the core sees its lane in reset (%0d)", u_dut.u_core.taps_in_reset));
    for (int n = 0; n < 4; n++) begin
      check(u_dut.u_core.tap_errors[n] == 0, $sformatf("lane %0d taps never reordered", n));
    end

    $display("RESULT tb_top checks %0d failures %0d", checks, failures);
    if (failures != 0) begin
      $fatal(1, "tb_top failed");
    end
    $finish;
  end

  initial begin
    #(60_000 * 1000 * 10);
    $fatal(1, "tb_top global timeout");
  end

endmodule
