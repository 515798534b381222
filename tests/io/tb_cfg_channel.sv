// ----------------------------------------------------------------------------
// tb_cfg_channel.sv
// Configuration channel handshake and reset testbench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_cfg_channel;

  int          lane_half = 444;
  int          core_half = 500;

  logic        lane_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane_core_rst_n;
  logic        core_lane_rst_n;
  logic        lane_if_rst_n;
  logic        core_if_rst_n;

  logic        start = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  addr  = '0;
  logic [31:0] wdata = '0;
  logic        done;
  logic        error;
  logic [31:0] rdata;
  logic        cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        read_pending;
  logic [7:0]  read_addr;

  always #(lane_half) lane_clk = !lane_clk;
  always #(core_half) core_clk = !core_clk;

  // reset crossings as in the lane interface
  sova_sync u_core_rst_sync (
    .clk (lane_clk),
    .d   (core_rst_n),
    .q   (lane_core_rst_n)
  );

  sova_sync u_lane_rst_sync (
    .clk (core_clk),
    .d   (lane_rst_n),
    .q   (core_lane_rst_n)
  );

  assign lane_if_rst_n = lane_rst_n && lane_core_rst_n;
  assign core_if_rst_n = core_rst_n && core_lane_rst_n;

  sova_cfg_channel u_channel (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_if_rst_n (core_if_rst_n),
    .start         (start),
    .write         (write),
    .addr          (addr),
    .wdata         (wdata),
    .done          (done),
    .error         (error),
    .rdata         (rdata),
    .lane_clk      (lane_clk),
    .lane_if_rst_n (lane_if_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata)
  );

  // ==========================================================================
  // Lane register port, reset through an eight-cycle pipeline
  // ==========================================================================

  logic [7:0]  rst_pipe = '0;
  logic [31:0] regs [256];
  int          requests = 0;
  int          requests_in_reset = 0;

  always @(posedge lane_clk) begin
    rst_pipe <= {rst_pipe[6:0], lane_rst_n};
    if (!rst_pipe[7]) begin
      for (int i = 0; i < 256; i++) begin
        regs[i] <= 32'h0;
      end
    end else if (cfg_valid && cfg_write) begin
      regs[cfg_addr] <= {16'd0, cfg_wdata[15:0]};
    end
    read_pending <= cfg_valid && !cfg_write;
    read_addr <= cfg_addr;
    if (read_pending) begin
      cfg_rdata <= regs[read_addr];
    end
    if (cfg_valid) begin
      requests++;
      if (!rst_pipe[7]) begin
        requests_in_reset++;
      end
    end
  end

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

  // Handshake rules: req rises only with the acknowledge low, ack rises only
  // after a lane request, and neither rises out of a reset.
  int   rule_errors = 0;
  logic req_last = 1'b0;
  logic ack_sync_last = 1'b0;
  logic ack_last = 1'b0;
  logic capture_last = 1'b0;

  always @(posedge core_clk) begin
    if (u_channel.req && !req_last && ack_sync_last) begin
      rule_errors++;
    end
    req_last      <= u_channel.req;
    ack_sync_last <= u_channel.ack_sync;
  end

  always @(posedge lane_clk) begin
    if (u_channel.ack && !ack_last && !capture_last) begin
      rule_errors++;
    end
    ack_last     <= u_channel.ack;
    capture_last <= u_channel.capture;
  end

  int dones = 0;
  always @(posedge core_clk) begin
    if (done) begin
      dones++;
    end
  end

  // one transfer, returns 1 for an error status
  task automatic transfer(input bit is_write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit failed, output bit timed_out);
    int cycles;
    #1;
    start = 1'b1;
    write = is_write;
    addr  = address;
    wdata = data;
    @(posedge core_clk);
    #1;
    start = 1'b0;
    cycles    = 0;
    timed_out = 1'b0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (!done && cycles < 500);
    timed_out = !done;
    failed    = error;
    read_data = rdata;
  endtask

  task automatic expect_transfer(input bit is_write, input logic [7:0] address, input logic [31:0] data,
                                 input string what);
    logic [31:0] read_data;
    bit          failed;
    bit          timed_out;
    transfer(is_write, address, data, read_data, failed, timed_out);
    check(!timed_out && !failed && (is_write || read_data == data),
          $sformatf("%s: addr 0x%02h data 0x%08h read 0x%08h error %0d", what, address, data,
                    read_data, failed));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int lane_halves [4] = '{444, 444, 250, 1500};
  int core_halves [4] = '{500, 2000, 500, 500};

  initial begin
    logic [31:0] read_data;
    logic [31:0] shadow [256];
    bit          failed;
    bit          timed_out;
    int          count_before;
    int          outcome_ok;
    int          outcome_error;

    for (int setup = 0; setup < 4; setup++) begin
      lane_half = lane_halves[setup];
      core_half = core_halves[setup];
      lane_rst_n = 1'b0;
      core_rst_n = 1'b0;
      #(60 * 1000);
      lane_rst_n = 1'b1;
      core_rst_n = 1'b1;
      @(posedge core_clk iff core_if_rst_n);

      // random traffic, back to back
      for (int i = 0; i < 256; i++) begin
        shadow[i] = 32'h0;
      end
      for (int i = 0; i < 200; i++) begin
        logic [7:0]  address;
        logic [31:0] data;
        address = 8'($urandom_range(15));
        if ($urandom_range(1)) begin
          data = {16'd0, 16'($urandom)};
          shadow[address] = data;
          expect_transfer(1'b1, address, data, "random write");
        end else begin
          expect_transfer(1'b0, address, shadow[address], "random read");
        end
      end

      // request while the lane is in reset
      lane_rst_n = 1'b0;
      repeat (6) @(posedge core_clk);
      count_before = requests;
      transfer(1'b1, 8'h20, 32'h1, read_data, failed, timed_out);
      check(!timed_out && failed, "request in lane reset ends in error");
      check(requests == count_before, "request in lane reset has no effect");

      // request in the first core cycle after the lane reset
      #(60 * 1000);
      @(negedge lane_clk);
      lane_rst_n = 1'b1;
      do @(posedge core_clk); while (!(u_lane_rst_sync.meta && !core_lane_rst_n));
      expect_transfer(1'b1, 8'h21, 32'h2121, "first write after lane reset");
      expect_transfer(1'b0, 8'h21, 32'h2121, "first write after lane reset landed");

      // lane reset at every point of a transfer
      outcome_ok    = 0;
      outcome_error = 0;
      for (int step = 0; step < 40; step++) begin
        count_before = requests;
        fork
          begin
            transfer(1'b1, 8'h22, 32'h100 + step, read_data, failed, timed_out);
            check(!timed_out, "transfer cut by lane reset ends");
            if (failed) begin
              outcome_error++;
            end else begin
              outcome_ok++;
            end
          end
          begin
            #(step * (lane_half + core_half) / 2 + 100);
            lane_rst_n = 1'b0;
          end
        join
        check(requests <= count_before + 1, "lane reset never repeats a request");
        #(30 * 1000);
        lane_rst_n = 1'b1;
        @(posedge core_clk iff core_if_rst_n);
        expect_transfer(1'b1, 8'h23, 32'h5A5A, "write after cut transfer");
        expect_transfer(1'b0, 8'h23, 32'h5A5A, "read after cut transfer");
      end
      check(outcome_ok > 0 && outcome_error > 0,
            $sformatf("lane reset sweep: %0d OK, %0d error", outcome_ok, outcome_error));

      // core reset at every point of a transfer: the requester restarts with it
      for (int step = 0; step < 40; step++) begin
        count_before = requests;
        fork
          begin
            transfer(1'b1, 8'h24, 32'h200 + step, read_data, failed, timed_out);
          end
          begin
            #(step * (lane_half + core_half) / 2 + 100);
            core_rst_n = 1'b0;
          end
        join
        #(30 * 1000);
        check(requests <= count_before + 1, "core reset never repeats a request");
        count_before = requests;
        #(10 * 1000);
        check(requests == count_before, "no request invented during core reset");
        core_rst_n = 1'b1;
        @(posedge core_clk iff core_rst_n);
        transfer(1'b0, 8'h24, 32'h0, read_data, failed, timed_out);
        check(!timed_out && !failed && read_data == regs[8'h24], "read after core reset");
      end
      $display("INFO lane %0d ps core %0d ps: lane reset sweep %0d OK %0d error, %0d lane requests",
               2 * lane_half, 2 * core_half, outcome_ok, outcome_error, requests);
    end

    check(requests_in_reset == 0, $sformatf("no request inside the lane reset pipeline (%0d)",
                                            requests_in_reset));
    check(rule_errors == 0, $sformatf("handshake rules kept (%0d broken)", rule_errors));
    $display("RESULT tb_cfg_channel checks %0d failures %0d", checks, failures);
    if (failures != 0) begin
      $fatal(1, "tb_cfg_channel failed");
    end
    $finish;
  end

endmodule
