// ----------------------------------------------------------------------------
// tb_core_x.sv
// Four-state reset check of the core outputs
// ----------------------------------------------------------------------------

module tb_core_x;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [3:0]  tap_valid;
  logic [63:0] tap_data;
  logic        fec_valid;
  logic [7:0]  fec_dec;
  logic        reg_valid;
  logic [15:0] reg_addr;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        fit_cfg_valid;
  logic [1:0]  fit_cfg_lane;
  logic        fit_cfg_write;
  logic [7:0]  fit_cfg_addr;
  logic [31:0] fit_cfg_wdata;
  logic        irq;
  integer      errors;
  integer      answers;

  always #1 clk = ~clk;

  sova_core dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .lane_rst_n    (4'hf),
    .tap_valid     (tap_valid),
    .tap_data      (tap_data),
    .fec_valid     (fec_valid),
    .fec_dec       (fec_dec),
    .reg_valid     (reg_valid),
    .reg_write     (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     (32'd0),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .fit_cfg_valid (fit_cfg_valid),
    .fit_cfg_lane  (fit_cfg_lane),
    .fit_cfg_write (fit_cfg_write),
    .fit_cfg_addr  (fit_cfg_addr),
    .fit_cfg_wdata (fit_cfg_wdata),
    .fit_cfg_done  (1'b0),
    .fit_cfg_error (1'b0),
    .irq           (irq)
  );

  // control outputs are known from the first edge after reset is sampled
  always @(posedge clk) begin
    if (dut.rst_n === 1'b1 || $time > 40) begin
      if ((^{reg_done, fit_cfg_valid, irq}) === 1'bx) begin
        errors = errors + 1;
        $display("ERROR unknown control output at %0t: done %b valid %b irq %b", $time, reg_done, fit_cfg_valid, irq);
      end
      if (reg_done === 1'b1) begin
        answers = answers + 1;
        if ((^reg_rdata) === 1'bx) begin
          errors = errors + 1;
          $display("ERROR unknown read data from %h", reg_addr);
        end
      end
    end
  end

  initial begin
    errors    = 0;
    answers   = 0;
    rst_n     = 1'b0;
    tap_valid = 4'h0;
    tap_data  = 64'd0;
    fec_valid = 1'b0;
    fec_dec   = 8'd0;
    reg_valid = 1'b0;
    reg_addr  = 16'd0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (300) begin
      @(negedge clk);
      tap_valid = $random;
      tap_data  = {$random, $random};
      fec_valid = $random;
      fec_dec   = $random;
    end
    for (integer a = 0; a < 16'h70; a = a + 4) begin
      @(negedge clk);
      reg_valid = 1'b1;
      reg_addr  = a;
      @(negedge clk);
      reg_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
    @(negedge clk);
    reg_valid = 1'b1;
    reg_addr  = 16'h4008;
    @(negedge clk);
    reg_valid = 1'b0;
    repeat (20) @(negedge clk);
    if (answers != 29) begin
      errors = errors + 1;
      $display("ERROR %0d answers", answers);
    end
    if (errors == 0) begin
      $display("PASS four-state reset: %0d answers", answers);
    end else begin
      $display("FAIL four-state reset: %0d errors", errors);
    end
    $finish;
  end

endmodule
