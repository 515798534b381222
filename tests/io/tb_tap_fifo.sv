// ----------------------------------------------------------------------------
// tb_tap_fifo.sv
// Tap FIFO order, overflow and reset testbench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_tap_fifo;

  int          wr_half = 444;
  int          rd_half = 500;
  int          write_percent = 50;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic        wr_valid = 1'b0;
  logic [15:0] wr_data = '0;
  logic        overflow;
  logic        rd_valid;
  logic [15:0] rd_data;

  always #(wr_half) wr_clk = !wr_clk;
  always #(rd_half) rd_clk = !rd_clk;

  sova_tap_fifo u_fifo (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .overflow (overflow),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  int          failures = 0;
  int          checks   = 0;
  int          accepted = 0;
  int          dropped  = 0;
  int          received = 0;
  int          stray    = 0;
  int          mismatch = 0;
  logic [15:0] expected [$];
  bit          running  = 1'b0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // writer, a new word after every edge
  always @(posedge wr_clk) begin
    if (wr_valid && wr_rst_n) begin
      if (u_fifo.full) begin
        dropped++;
      end else begin
        expected.push_back(wr_data);
        accepted++;
      end
    end
    #20;
    wr_valid = running && ($urandom_range(99) < write_percent);
    if (wr_valid) begin
      wr_data = 16'($urandom);
    end
  end

  // reader, every word in write order
  logic rd_rst_seen = 1'b0;
  always @(posedge rd_clk) begin
    if (rd_valid) begin
      if (!rd_rst_seen) begin
        stray++;
      end else if (expected.size() == 0) begin
        stray++;
      end else begin
        if (rd_data != expected[0]) begin
          mismatch++;
        end
        void'(expected.pop_front());
        received++;
      end
    end
    rd_rst_seen <= rd_rst_n;
  end

  // Both sides are reset in the order the lane interface gives them: the
  // read side first, the write side once the read side is held.
  task automatic reset_both();
    running = 1'b0;
    @(posedge rd_clk);
    #30;
    rd_rst_n = 1'b0;
    repeat (6) @(posedge wr_clk);
    #30;
    wr_rst_n = 1'b0;
    repeat (20) @(posedge rd_clk);
    repeat (20) @(posedge wr_clk);
    expected.delete();
    #($urandom_range(3000));
    wr_rst_n = 1'b1;
    #($urandom_range(3000));
    rd_rst_n = 1'b1;
    repeat (4) @(posedge rd_clk);
    running = 1'b1;
  endtask

  // Read data held inside the read reset (review T1): the read side enters
  // reset while the write side goes on writing for six lane cycles, the
  // order that the lane interface gives a lane reset.
  bit watching = 1'b0;
  int changes  = 0;
  always @(posedge rd_clk) begin
    logic [15:0] held;
    if (watching && !rd_rst_n) begin
      held = rd_data;
      #1;
      if (rd_data !== held) begin
        changes++;
      end
    end
  end

  task automatic read_reset_hold(input int setup, input int round);
    int start = changes;
    running = 1'b0;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    repeat (10) @(posedge rd_clk);
    repeat (10) @(posedge wr_clk);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    repeat (4) @(posedge rd_clk);
    write_percent = 100;
    running = 1'b1;
    repeat (50 + $urandom_range(50)) @(posedge wr_clk);
    @(posedge rd_clk);
    #30;
    rd_rst_n = 1'b0;
    watching = 1'b1;
    repeat (6) @(posedge wr_clk);
    #30;
    wr_rst_n = 1'b0;
    running  = 1'b0;
    repeat (20) @(posedge rd_clk);
    watching = 1'b0;
    expected.delete();
    check(changes == start, $sformatf("setup %0d round %0d: rd_data changed at %0d core edges inside the read reset",
                                       setup, round, changes - start));
  endtask

  task automatic drain();
    running = 1'b0;
    repeat (40) @(posedge rd_clk);
    repeat (40) @(posedge wr_clk);
  endtask

  task automatic finish_run(input string label);
    $display("RESULT %s checks %0d failures %0d", label, checks, failures);
    if (failures != 0) begin
      $fatal(1, "%s failed", label);
    end
    $finish;
  endtask

  int wr_halves [5] = '{444, 444, 500, 1700, 310};
  int rd_halves [5] = '{500, 240, 444, 500, 1900};

  initial begin
    if ($test$plusargs("read_reset_hold")) begin
      for (int setup = 0; setup < 3; setup++) begin
        wr_half = wr_halves[setup];
        rd_half = rd_halves[setup];
        for (int round = 0; round < 4; round++) begin
          read_reset_hold(setup, round);
        end
      end
      finish_run("tb_tap_fifo read_reset_hold");
    end
    for (int setup = 0; setup < 5; setup++) begin
      wr_half = wr_halves[setup];
      rd_half = rd_halves[setup];
      for (int round = 0; round < 4; round++) begin
        accepted = 0;
        dropped  = 0;
        received = 0;
        write_percent = (round == 3) ? 100 : 25 * (round + 1);
        reset_both();
        repeat (3000) @(posedge wr_clk);
        drain();
        check(expected.size() == 0, $sformatf("setup %0d round %0d drained (%0d left)",
                                              setup, round, expected.size()));
        check(received == accepted, $sformatf("setup %0d round %0d received %0d of %0d",
                                              setup, round, received, accepted));
        check(overflow == (dropped > 0), $sformatf("setup %0d round %0d overflow flag %0d, %0d dropped",
                                                   setup, round, overflow, dropped));
        $display("INFO write %0d ps read %0d ps load %0d%%: %0d through, %0d dropped",
                 2 * wr_half, 2 * rd_half, write_percent, accepted, dropped);
      end
    end
    check(mismatch == 0, $sformatf("data in write order (%0d mismatches)", mismatch));
    check(stray == 0, $sformatf("no reads outside a written word (%0d)", stray));
    finish_run("tb_tap_fifo");
  end

endmodule
