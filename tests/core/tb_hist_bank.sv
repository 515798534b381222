// ----------------------------------------------------------------------------
// tb_hist_bank.sv
// Random increments, reads and clears on one bank
// ----------------------------------------------------------------------------

module tb_hist_bank;

  localparam int CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        inc_valid;
  logic [6:0]  inc_entry;
  logic        inc_error;
  logic        read_valid;
  logic [6:0]  read_entry;
  logic        read_accept;
  logic        read_done;
  logic [63:0] read_data;
  logic        clear_start;
  logic        clear_half;
  logic        clear_busy;

  // reference counts and read bookkeeping
  logic [63:0] model [128];
  logic [63:0] expect_read;
  logic        read_waiting;
  logic        read_taken;
  int          errors = 0;
  int          reads = 0;
  int          increments = 0;
  int          saturations = 0;
  int          back_to_back = 0;
  int          gated_edges = 0;
  int          idle_cycles = 0;
  int          clears = 0;
  int          busy_run;
  logic [6:0]  last_entry;
  logic        last_valid;

  always #1 clk = ~clk;

  sova_hist_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .inc_valid   (inc_valid),
    .inc_entry   (inc_entry),
    .inc_error   (inc_error),
    .read_valid  (read_valid),
    .read_entry  (read_entry),
    .read_accept (read_accept),
    .read_done   (read_done),
    .read_data   (read_data),
    .clear_start (clear_start),
    .clear_half  (clear_half),
    .clear_busy  (clear_busy)
  );

  function automatic logic [63:0] bump(input logic [63:0] entry, input logic error);
    logic [31:0] agree;
    logic [31:0] fault;
    agree = entry[31:0];
    fault = entry[63:32];
    if (error) begin
      fault = (fault == 32'hffff_ffff) ? fault : fault + 32'd1;
    end else begin
      agree = (agree == 32'hffff_ffff) ? agree : agree + 32'd1;
    end
    return {fault, agree};
  endfunction

  // gated clock runs only while the bank is busy
  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // ==========================================================================
  // Reference model, updated at the lookup edge
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      if (inc_valid) begin
        model[inc_entry] <= bump(model[inc_entry], inc_error);
        increments++;
        if (inc_error ? (model[inc_entry][63:32] == 32'hffff_ffff) : (model[inc_entry][31:0] == 32'hffff_ffff)) begin
          saturations++;
        end
        if (last_valid & (last_entry == inc_entry)) begin
          back_to_back++;
        end
      end
      read_taken <= read_valid & read_accept;
      if (read_valid & read_accept) begin
        expect_read  <= model[read_entry];
        read_waiting <= 1'b1;
      end
      if (read_done) begin
        reads++;
        if (!read_waiting) begin
          $display("ERROR read_done without a read");
          errors++;
        end else if (read_data !== expect_read) begin
          $display("ERROR entry %0d read %h expected %h", read_entry, read_data, expect_read);
          errors++;
        end
        read_waiting <= 1'b0;
      end
      if (clear_start) begin
        for (int i = 0; i < 64; i++) begin
          model[{clear_half, 6'(i)}] <= '0;
        end
      end
      last_valid <= inc_valid;
      last_entry <= inc_entry;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    int pattern;
    rst_n       = 1'b0;
    inc_valid   = 1'b0;
    inc_entry   = '0;
    inc_error   = 1'b0;
    read_valid  = 1'b0;
    read_entry  = '0;
    clear_start = 1'b0;
    clear_half  = 1'b0;
    read_waiting = 1'b0;
    read_taken  = 1'b0;
    last_valid  = 1'b0;
    for (int i = 0; i < 128; i++) begin
      model[i] = '0;
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // clearing after reset: both halves
    @(negedge clk);
    if (!clear_busy) begin
      $display("ERROR no clearing after reset");
      errors++;
    end
    busy_run = 0;
    while (clear_busy && busy_run < 1000) begin
      busy_run++;
      @(negedge clk);
    end
    if (busy_run < 127 || busy_run > 129) begin
      $display("ERROR reset clear took %0d cycles", busy_run);
      errors++;
    end
    for (int i = 0; i < 128; i++) begin
      if (dut.u_ram.u_ram.mem[i] !== 64'd0) begin
        $display("ERROR entry %0d not cleared", i);
        errors++;
      end
    end

    // idle gate
    gated_edges = 0;
    repeat (50) @(negedge clk);
    idle_cycles = gated_edges;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pattern = $urandom_range(0, 99);
      clear_start = 1'b0;
      if (read_taken) begin
        read_valid = 1'b0;
      end

      // entries close to saturation before each burst, after a quiet spell
      if (cycle % 20000 == 0) begin
        dut.u_ram.u_ram.mem[5]  = 64'hffff_fff0_ffff_fc00;
        model[5]                = 64'hffff_fff0_ffff_fc00;
        dut.u_ram.u_ram.mem[70] = 64'h0000_0001_ffff_fc00;
        model[70]               = 64'h0000_0001_ffff_fc00;
      end

      // increments: bursts on two entries, few entries, random entries, gaps
      if (cycle % 20000 >= 19990) begin
        inc_valid = 1'b0;
      end else if (cycle % 20000 < 3000) begin
        inc_valid = 1'b1;
        inc_entry = ($urandom_range(0, 1) == 1) ? 7'd5 : 7'd70;
      end else if (pattern < 45) begin
        inc_valid = 1'b1;
        inc_entry = 7'($urandom_range(0, 3));
      end else if (pattern < 70) begin
        inc_valid = 1'b1;
        inc_entry = 7'($urandom);
      end else begin
        inc_valid = 1'b0;
      end
      inc_error = $urandom_range(0, 2) == 0;

      if (!read_valid && !read_waiting && (cycle % 20000 < 19990) && $urandom_range(0, 3) == 0) begin
        read_valid = 1'b1;
        read_entry = ($urandom_range(0, 1) == 1) ? inc_entry : 7'($urandom);
      end

      if (!clear_busy && (cycle % 5000 == 2499)) begin
        clear_start = 1'b1;
        clear_half  = ~clear_half;
        clears++;
      end

      // increments and reads stay off the half being cleared
      if ((clear_start | (clear_busy & ~dut.clearing_all)) & (inc_entry[6] == clear_half)) begin
        inc_entry[6] = ~clear_half;
      end
      if (read_valid & (clear_start | (clear_busy & ~dut.clearing_all)) & (read_entry[6] == clear_half)) begin
        read_entry[6] = ~clear_half;
      end

      @(negedge clk);
    end

    inc_valid   = 1'b0;
    read_valid  = 1'b0;
    clear_start = 1'b0;
    repeat (200) @(negedge clk);

    // final contents, read through the port
    for (int i = 0; i < 128; i++) begin
      read_valid = 1'b1;
      read_entry = 7'(i);
      @(negedge clk);
      read_valid = 1'b0;
      repeat (3) @(negedge clk);
    end

    gated_edges = 0;
    repeat (50) @(negedge clk);

    $display("increments %0d, same entry back to back %0d, reads %0d, clears %0d, increments at saturation %0d", increments, back_to_back, reads, clears, saturations);
    $display("gated edges while idle: %0d after reset, %0d at end", idle_cycles, gated_edges);
    if (idle_cycles != 0 || gated_edges != 0) begin
      $display("ERROR clock gate open while idle");
      errors++;
    end
    if (saturations < 100) begin
      $display("ERROR saturation not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS hist_bank");
    end else begin
      $display("FAIL hist_bank: %0d errors", errors);
    end
    $finish;
  end

endmodule
