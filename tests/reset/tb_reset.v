// ----------------------------------------------------------------------------
// tb_reset.v
// Four-state reset check of the top outputs
// ----------------------------------------------------------------------------

`timescale 1ns / 100fs

module tb_reset;

  localparam real LCLK_HALF = 0.4443;
  localparam real CCLK_HALF = 0.5;
  localparam real HCLK_HALF = 2.0;
  localparam real MINIMUM   = 64.0;
  localparam real SETTLE    = 2000.0;

  // clocks and resets
  reg        lclk0 = 1'b0;
  reg        lclk1 = 1'b0;
  reg        lclk2 = 1'b0;
  reg        lclk3 = 1'b0;
  reg        cclk  = 1'b0;
  reg        hclk  = 1'b0;
  reg  [3:0] lrst_n = 4'hF;
  reg        crst_n = 1'b1;
  reg        hrst_n = 1'b1;

  // outputs
  wire [35:0] llr0_data;
  wire [35:0] llr1_data;
  wire [35:0] llr2_data;
  wire [35:0] llr3_data;
  wire        llr0_valid;
  wire        llr1_valid;
  wire        llr2_valid;
  wire        llr3_valid;
  wire [2:0]  llr0_tap;
  wire [2:0]  llr1_tap;
  wire [2:0]  llr2_tap;
  wire [2:0]  llr3_tap;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        ahb_irq;
  wire [15:0] scan_lane_out;
  wire [3:0]  scan_core_out;
  wire        scan_host_out;

  // Lane clocks start at different phases, since they are asynchronous.
  initial begin
    #0.10 forever #LCLK_HALF lclk0 = ~lclk0;
  end
  initial begin
    #0.23 forever #LCLK_HALF lclk1 = ~lclk1;
  end
  initial begin
    #0.37 forever #LCLK_HALF lclk2 = ~lclk2;
  end
  initial begin
    #0.51 forever #LCLK_HALF lclk3 = ~lclk3;
  end
  initial begin
    #0.05 forever #CCLK_HALF cclk = ~cclk;
  end
  initial begin
    #0.70 forever #HCLK_HALF hclk = ~hclk;
  end

  sova_top dut (
    .lclk0 (lclk0), .lrst0_n (lrst_n[0]), .smp0_data (18'd0), .smp0_valid (1'b0),
    .llr0_data (llr0_data), .llr0_valid (llr0_valid), .llr0_tap (llr0_tap),
    .lclk1 (lclk1), .lrst1_n (lrst_n[1]), .smp1_data (18'd0), .smp1_valid (1'b0),
    .llr1_data (llr1_data), .llr1_valid (llr1_valid), .llr1_tap (llr1_tap),
    .lclk2 (lclk2), .lrst2_n (lrst_n[2]), .smp2_data (18'd0), .smp2_valid (1'b0),
    .llr2_data (llr2_data), .llr2_valid (llr2_valid), .llr2_tap (llr2_tap),
    .lclk3 (lclk3), .lrst3_n (lrst_n[3]), .smp3_data (18'd0), .smp3_valid (1'b0),
    .llr3_data (llr3_data), .llr3_valid (llr3_valid), .llr3_tap (llr3_tap),
    .fec_dec (8'd0), .fec_valid (1'b0),
    .cclk (cclk), .crst_n (crst_n), .hclk (hclk), .hrst_n (hrst_n),
    .ahb_hsel (1'b0), .ahb_haddr (32'd0), .ahb_htrans (2'b00), .ahb_hwrite (1'b0),
    .ahb_hsize (3'b010), .ahb_hburst (3'd0), .ahb_hprot (4'd0), .ahb_hwdata (32'd0),
    .ahb_hready (1'b1), .ahb_hrdata (ahb_hrdata), .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp), .ahb_irq (ahb_irq),
    .scan_en (1'b0), .scan_lane_in (16'd0), .scan_lane_out (scan_lane_out),
    .scan_core_in (4'd0), .scan_core_out (scan_core_out),
    .scan_host_in (1'b0), .scan_host_out (scan_host_out)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Outputs are sampled at the falling edge of their own clock, away from
  // the rising edge that changes them.
  reg        checking = 1'b0;
  integer    unknown_samples [0:15];
  real       first_unknown [0:15];
  integer    samples = 0;
  integer    index;

  initial begin
    for (index = 0; index < 16; index = index + 1) begin
      unknown_samples[index] = 0;
      first_unknown[index] = -1.0;
    end
  end

  task note;
    input integer slot;
    input         unknown;
    begin
      if (checking && unknown) begin
        if (unknown_samples[slot] == 0)
          first_unknown[slot] = $realtime;
        unknown_samples[slot] = unknown_samples[slot] + 1;
      end
    end
  endtask

  always @(negedge hclk) begin
    note(0, ^ahb_hreadyout === 1'bx);
    note(1, ^ahb_hresp === 1'bx);
    note(2, ^ahb_irq === 1'bx);
    note(11, ^ahb_hrdata === 1'bx);
    if (checking)
      samples = samples + 1;
  end

  always @(negedge lclk0) begin
    note(3, ^llr0_valid === 1'bx);
    note(7, ^llr0_tap === 1'bx);
    note(12, ^llr0_data === 1'bx);
  end

  always @(negedge lclk1) begin
    note(4, ^llr1_valid === 1'bx);
    note(8, ^llr1_tap === 1'bx);
    note(13, ^llr1_data === 1'bx);
  end

  always @(negedge lclk2) begin
    note(5, ^llr2_valid === 1'bx);
    note(9, ^llr2_tap === 1'bx);
    note(14, ^llr2_data === 1'bx);
  end

  always @(negedge lclk3) begin
    note(6, ^llr3_valid === 1'bx);
    note(10, ^llr3_tap === 1'bx);
    note(15, ^llr3_data === 1'bx);
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // +skip=N leaves pin N high throughout, a bad input for the check
  integer skip;
  reg [5:0] held;

  task pulse;
    input integer pin;
    begin
      held = 6'h3F;
      if (pin != skip)
        held[pin] = 1'b0;
      lrst_n = held[3:0];
      crst_n = held[4];
      hrst_n = held[5];
      #(MINIMUM);
      lrst_n = 4'hF;
      crst_n = 1'b1;
      hrst_n = 1'b1;
    end
  endtask

  integer pin;

  initial begin
    if (!$value$plusargs("skip=%d", skip))
      skip = -1;

    // outputs before any reset, to show that the flops start unknown
    #0.9;
    $display("INFO before reset: %0d of 11 control outputs unknown",
             32'd0 + (^ahb_hreadyout === 1'bx) + (^ahb_hresp === 1'bx) + (^ahb_irq === 1'bx)
             + (^llr0_valid === 1'bx) + (^llr1_valid === 1'bx) + (^llr2_valid === 1'bx)
             + (^llr3_valid === 1'bx) + (^llr0_tap === 1'bx) + (^llr1_tap === 1'bx)
             + (^llr2_tap === 1'bx) + (^llr3_tap === 1'bx));

    // power-on, every pin at once
    #0.1;
    held = 6'h00;
    if (skip >= 0)
      held[skip] = 1'b1;
    lrst_n = held[3:0];
    crst_n = held[4];
    hrst_n = held[5];
    #(MINIMUM);
    lrst_n = 4'hF;
    crst_n = 1'b1;
    hrst_n = 1'b1;
    checking = 1'b1;
    $display("RELEASE all at %0.2f ns", $realtime);
    #(SETTLE);

    // each pin alone while the others run
    for (pin = 0; pin < 6; pin = pin + 1) begin
      $display("PULSE pin %0d at %0.2f ns", pin, $realtime);
      pulse(pin);
      #(SETTLE / 2);
    end

    report;
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task line;
    input [8*16-1:0] name;
    input integer    slot;
    input            control;
    begin
      $display("%0s %-14s unknown samples %6d  first %0.2f ns",
               control ? (unknown_samples[slot] == 0 ? "PASS" : "FAIL") : "INFO",
               name, unknown_samples[slot], first_unknown[slot]);
    end
  endtask

  integer failures;

  task report;
    begin
      line("ahb_hreadyout", 0, 1);
      line("ahb_hresp", 1, 1);
      line("ahb_irq", 2, 1);
      line("llr0_valid", 3, 1);
      line("llr1_valid", 4, 1);
      line("llr2_valid", 5, 1);
      line("llr3_valid", 6, 1);
      line("llr0_tap", 7, 1);
      line("llr1_tap", 8, 1);
      line("llr2_tap", 9, 1);
      line("llr3_tap", 10, 1);
      line("ahb_hrdata", 11, 0);
      line("llr0_data", 12, 0);
      line("llr1_data", 13, 0);
      line("llr2_data", 14, 0);
      line("llr3_data", 15, 0);
      failures = 0;
      for (index = 0; index < 11; index = index + 1)
        if (unknown_samples[index] != 0)
          failures = failures + 1;
      if (samples < 100)
        failures = failures + 1;
      $display("RESULT hclk samples %0d, control outputs with X %0d", samples, failures);
    end
  endtask

endmodule
