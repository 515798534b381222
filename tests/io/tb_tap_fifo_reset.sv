// ----------------------------------------------------------------------------
// tb_tap_fifo_reset.sv
// Tap FIFO read data held while the read side is in reset (review T1)
// ----------------------------------------------------------------------------

// Both sides run traffic, then the read side enters reset while the write
// side goes on writing for six lane cycles, the order that the lane interface
// gives a lane reset. At every core clock edge with the read reset low,
// rd_data must keep the value that it had before the edge.

`timescale 1ps / 1ps

module tb_tap_fifo_reset;

  int          wr_half = 444;
  int          rd_half = 500;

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
  int          changes  = 0;
  bit          running  = 1'b0;
  bit          watching = 1'b0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // writer, a new word after every edge while running
  always @(posedge wr_clk) begin
    #20;
    wr_valid = running;
    wr_data  = 16'($urandom);
  end

  // read data at each core clock edge inside the read reset
  always @(posedge rd_clk) begin
    logic [15:0] held;
    if (watching && !rd_rst_n) begin
      held = rd_data;
      #1;
      checks++;
      if (rd_data !== held) begin
        changes++;
      end
    end
  end

  int wr_halves [3] = '{444, 444, 1700};
  int rd_halves [3] = '{500, 240, 500};

  initial begin
    for (int setup = 0; setup < 3; setup++) begin
      wr_half = wr_halves[setup];
      rd_half = rd_halves[setup];
      for (int round = 0; round < 4; round++) begin
        int before_changes;
        before_changes = changes;
        // both sides out of reset, traffic for a while
        running = 1'b0;
        wr_rst_n = 1'b0;
        rd_rst_n = 1'b0;
        repeat (10) @(posedge rd_clk);
        repeat (10) @(posedge wr_clk);
        wr_rst_n = 1'b1;
        rd_rst_n = 1'b1;
        repeat (4) @(posedge rd_clk);
        running = 1'b1;
        repeat (50 + $urandom_range(50)) @(posedge wr_clk);
        // read side first, the write side six lane cycles later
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
        check(changes == before_changes,
              $sformatf("setup %0d round %0d: rd_data changed at %0d core edges inside the read reset",
                        setup, round, changes - before_changes));
      end
    end
    $display("RESULT tb_tap_fifo_reset checks %0d failures %0d", checks, failures);
    if (failures != 0) begin
      $fatal(1, "tb_tap_fifo_reset failed");
    end
    $finish;
  end

endmodule
