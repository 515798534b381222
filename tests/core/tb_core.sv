// ----------------------------------------------------------------------------
// tb_core.sv
// Core testbench: streams, fit cases, lane resets, registers
// ----------------------------------------------------------------------------

module tb_core;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic [3:0]  lane_rst_n;
  logic [3:0]  stream_rst_n;
  logic [3:0]  inject_rst_n;
  logic [3:0]  tap_valid;
  logic [63:0] tap_data;
  logic        fec_valid;
  logic [7:0]  fec_dec;
  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        fit_cfg_valid;
  logic [1:0]  fit_cfg_lane;
  logic        fit_cfg_write;
  logic [7:0]  fit_cfg_addr;
  logic [31:0] fit_cfg_wdata;
  logic        fit_cfg_done;
  logic        fit_cfg_error;
  logic        irq;

  string       scenario;
  string       out_dir;
  int          log_file;
  int          errors = 0;
  int          checks = 0;
  longint      cycle = 0;

  // channel responder settings
  int          cfg_latency = 3;
  int          error_lane = -1;
  int          error_write = -1;
  int          reset_lane = -1;
  int          reset_write = -1;
  int          early_lane = -1;
  int          writes_in_fit = 0;
  int          lane_writes [4];
  logic [7:0]  seen_addr [4][64];
  logic [31:0] seen_data [4][64];
  int          seen_count [4];

  // lane reset scenario settings
  int          epoch_words  = 8000;
  int          target_lane  = 1;
  int          reset_epoch  = 1;
  int          reset_before = 16;
  int          reset_length = 64;
  int          fits_checked = 2;

  always #1 clk = ~clk;

  assign lane_rst_n = stream_rst_n & inject_rst_n;

  sova_core dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .lane_rst_n    (lane_rst_n),
    .tap_valid     (tap_valid),
    .tap_data      (tap_data),
    .fec_valid     (fec_valid),
    .fec_dec       (fec_dec),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .fit_cfg_valid (fit_cfg_valid),
    .fit_cfg_lane  (fit_cfg_lane),
    .fit_cfg_write (fit_cfg_write),
    .fit_cfg_addr  (fit_cfg_addr),
    .fit_cfg_wdata (fit_cfg_wdata),
    .fit_cfg_done  (fit_cfg_done),
    .fit_cfg_error (fit_cfg_error),
    .irq           (irq)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] want);
    checks++;
    if (seen !== want) begin
      errors++;
      $display("ERROR %s: %h, expected %h", what, seen, want);
    end
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int wait_cycles;
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    @(negedge clk);
    reg_valid = 1'b0;
    wait_cycles = 0;
    while (!reg_done && wait_cycles < 100000) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!reg_done) begin
      errors++;
      $display("ERROR no reg_done for %h", addr);
    end
    rdata = reg_rdata;
  endtask

  task automatic reg_wr(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_rd(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  // ==========================================================================
  // Bank contents, by the macro models
  // ==========================================================================

  task automatic bank_poke(input int bank, input int entry, input logic [63:0] value);
    case (bank)
      0: dut.g_bank[0].u_bank.u_ram.u_ram.mem[entry] = value;
      1: dut.g_bank[1].u_bank.u_ram.u_ram.mem[entry] = value;
      2: dut.g_bank[2].u_bank.u_ram.u_ram.mem[entry] = value;
      3: dut.g_bank[3].u_bank.u_ram.u_ram.mem[entry] = value;
      4: dut.g_bank[4].u_bank.u_ram.u_ram.mem[entry] = value;
      5: dut.g_bank[5].u_bank.u_ram.u_ram.mem[entry] = value;
      6: dut.g_bank[6].u_bank.u_ram.u_ram.mem[entry] = value;
      default: dut.g_bank[7].u_bank.u_ram.u_ram.mem[entry] = value;
    endcase
  endtask

  function automatic logic [63:0] bank_peek(input int bank, input int entry);
    case (bank)
      0: return dut.g_bank[0].u_bank.u_ram.u_ram.mem[entry];
      1: return dut.g_bank[1].u_bank.u_ram.u_ram.mem[entry];
      2: return dut.g_bank[2].u_bank.u_ram.u_ram.mem[entry];
      3: return dut.g_bank[3].u_bank.u_ram.u_ram.mem[entry];
      4: return dut.g_bank[4].u_bank.u_ram.u_ram.mem[entry];
      5: return dut.g_bank[5].u_bank.u_ram.u_ram.mem[entry];
      6: return dut.g_bank[6].u_bank.u_ram.u_ram.mem[entry];
      default: return dut.g_bank[7].u_bank.u_ram.u_ram.mem[entry];
    endcase
  endfunction

  // ==========================================================================
  // Channel responder
  // ==========================================================================

  // Answers after cfg_latency cycles, with an error or a lane reset on the
  // chosen write. The cycle after done is skipped, since valid drops there.
  int cfg_count = 0;
  int cfg_state = 0;

  always @(posedge clk) begin
    fit_cfg_done  <= 1'b0;
    fit_cfg_error <= 1'b0;
    case (cfg_state)
      0: begin
        if (fit_cfg_valid) begin
          cfg_count <= cfg_latency;
          cfg_state <= 1;
          writes_in_fit <= writes_in_fit + 1;
          lane_writes[fit_cfg_lane] <= lane_writes[fit_cfg_lane] + 1;
          if (fit_cfg_lane == 2'(reset_lane) && lane_writes[fit_cfg_lane] + 1 == reset_write) begin
            inject_rst_n[reset_lane] <= 1'b0;
          end
          if (early_lane >= 0 && fit_cfg_lane == 2'd0 && lane_writes[0] == 0) begin
            inject_rst_n[early_lane] <= 1'b0;
          end
        end
      end
      1: begin
        if (cfg_count == 0) begin
          fit_cfg_done <= 1'b1;
          fit_cfg_error <= (fit_cfg_lane == 2'(error_lane) && lane_writes[fit_cfg_lane] == error_write) || !lane_rst_n[fit_cfg_lane];
          $fdisplay(log_file, "W %0d %02h %08h %0d %0d", fit_cfg_lane, fit_cfg_addr, fit_cfg_wdata,
                    (fit_cfg_lane == 2'(error_lane) && lane_writes[fit_cfg_lane] == error_write) || !lane_rst_n[fit_cfg_lane], cycle);
          if (seen_count[fit_cfg_lane] < 64) begin
            seen_addr[fit_cfg_lane][seen_count[fit_cfg_lane]] <= fit_cfg_addr;
            seen_data[fit_cfg_lane][seen_count[fit_cfg_lane]] <= fit_cfg_wdata;
          end
          seen_count[fit_cfg_lane] <= seen_count[fit_cfg_lane] + 1;
          cfg_state <= 2;
        end else begin
          cfg_count <= cfg_count - 1;
        end
      end
      default: begin
        cfg_state <= 0;
      end
    endcase
    if (!fit_cfg_write && fit_cfg_valid) begin
      $display("ERROR fit_cfg_write low");
      errors++;
    end
  end

  // injected lane reset lasts 20 cycles
  int inject_count = 0;

  always @(posedge clk) begin
    if (inject_rst_n != 4'hf) begin
      inject_count <= inject_count + 1;
      if (inject_count == 19) begin
        inject_rst_n  <= 4'hf;
        inject_count  <= 0;
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  for (genvar n = 0; n < 4; n++) begin : g_monitor
    int queue_peak = 0;
    always @(posedge clk) begin
      if (dut.g_lane[n].u_lock.compare_word) begin
        $fdisplay(log_file, "L %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                  n,
                  dut.g_lane[n].u_lock.read_index,
                  dut.g_lane[n].u_lock.available,
                  dut.g_lane[n].u_lock.match,
                  dut.g_lane[n].u_lock.hold,
                  dut.g_lane[n].u_lock.window_end,
                  dut.g_lane[n].u_lock.hold_fail,
                  dut.g_lane[n].u_lock.hold_fail & dut.g_lane[n].u_lock.fail_limit_reached,
                  dut.g_lane[n].u_lock.hold & dut.g_lane[n].u_lock.head_count & dut.g_lane[n].u_lock.available);
      end
      if (32'(dut.g_lane[n].u_lock.queue_level) > queue_peak) begin
        queue_peak <= 32'(dut.g_lane[n].u_lock.queue_level);
      end
      if (dut.g_lane[n].u_lock.word_valid & ~dut.g_lane[n].u_lock.restart & ~dut.g_lane[n].u_lock.queue_push) begin
        $display("ERROR lane %0d word queue overflow at cycle %0d", n, cycle);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.boundary) begin
        $fdisplay(log_file, "B %0d %0d", cycle, dut.u_epoch.word_total + 1);
      end
      if (dut.fit_start) begin
        $fdisplay(log_file, "F %0d", cycle);
        writes_in_fit <= 0;
        lane_writes   <= '{0, 0, 0, 0};
      end
      if (dut.result_valid) begin
        $fdisplay(log_file, "R %0d %0d %0d", dut.result_lane, dut.result_code, cycle);
      end
      if (dut.fit_done) begin
        $fdisplay(log_file, "D %0d", cycle);
      end
      if (dut.clear_start) begin
        $fdisplay(log_file, "C %0d %0d", cycle, dut.retired_half);
      end
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic idle_inputs();
    rst_n        = 1'b0;
    stream_rst_n = 4'hf;
    inject_rst_n = 4'hf;
    tap_valid    = '0;
    tap_data     = '0;
    fec_valid    = 1'b0;
    fec_dec      = '0;
    reg_valid    = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
  endtask

  task automatic reset_core();
    logic [31:0] status;
    int          polls;
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    reg_rd(16'h0004, status);
    check("CLEAR_BUSY after reset", 64'(status[0]), 64'd1);
    polls = 0;
    while (status[0] && polls < 1000) begin
      reg_rd(16'h0004, status);
      polls++;
    end
    check("CLEAR_BUSY ends", 64'(status[0]), 64'd0);
  endtask

  task automatic wait_engine_idle();
    int guard;
    guard = 0;
    while ((dut.u_epoch.state != 0 || dut.fit_busy) && guard < 2000000) begin
      @(negedge clk);
      guard++;
    end
  endtask

  task automatic dump_state();
    logic [31:0] value;
    for (int n = 0; n < 4; n++) begin
      reg_rd(16'(16'h0040 + 4 * n), value);
      $fdisplay(log_file, "S LOCK %0d %08h", n, value);
      reg_rd(16'(16'h0050 + 4 * n), value);
      $fdisplay(log_file, "S FIT %0d %08h", n, value);
      $fdisplay(log_file, "S TAPS %0d %0d", n, dut.tap_count[n]);
    end
    $fdisplay(log_file, "S QUEUE %0d %0d %0d %0d", g_monitor[0].queue_peak, g_monitor[1].queue_peak,
              g_monitor[2].queue_peak, g_monitor[3].queue_peak);
    for (int n = 0; n < 4; n++) begin
    end
    reg_rd(16'h0004, value);
    $fdisplay(log_file, "S CORE %08h", value);
    for (int b = 0; b < 8; b++) begin
      for (int e = 0; e < 128; e++) begin
        logic [31:0] agree;
        logic [31:0] error;
        reg_rd(16'(16'h4000 + 1024 * b + 8 * e), agree);
        reg_rd(16'(16'h4000 + 1024 * b + 8 * e + 4), error);
        $fdisplay(log_file, "H %0d %0d %0d %0d", b, e, agree, error);
      end
    end
  endtask

  // ==========================================================================
  // Stream scenario
  // ==========================================================================

  task automatic run_stream(input string dir);
    int          cfg_file;
    int          stim_file;
    int          items;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  line_tap_valid;
    logic [63:0] line_tap_data;
    logic        line_fec_valid;
    logic [7:0]  line_fec_dec;
    logic [3:0]  line_rst_n;

    reset_core();
    cfg_file = $fopen({dir, "/cfg.txt"}, "r");
    if (cfg_file == 0) begin
      $display("ERROR no %s/cfg.txt", dir);
      errors++;
      return;
    end
    while ($fscanf(cfg_file, "%h %h\n", addr, data) == 2) begin
      reg_wr(addr, data);
    end
    $fclose(cfg_file);

    stim_file = $fopen({dir, "/stim.txt"}, "r");
    if (stim_file == 0) begin
      $display("ERROR no %s/stim.txt", dir);
      errors++;
      return;
    end
    $fdisplay(log_file, "G %0d", cycle);
    forever begin
      items = $fscanf(stim_file, "%h %h %h %h %h\n", line_tap_valid, line_tap_data, line_fec_valid, line_fec_dec, line_rst_n);
      if (items != 5) begin
        break;
      end
      @(negedge clk);
      tap_valid    = line_tap_valid;
      tap_data     = line_tap_data;
      fec_valid    = line_fec_valid;
      fec_dec      = line_fec_dec;
      stream_rst_n = line_rst_n;
    end
    $fclose(stim_file);
    @(negedge clk);
    tap_valid = '0;
    fec_valid = 1'b0;
    repeat (20) @(negedge clk);
    wait_engine_idle();
    $fdisplay(log_file, "E %0d", cycle);
    dump_state();
  endtask

  // ==========================================================================
  // Fit case scenario
  // ==========================================================================

  // Every lane gets the case in half 0 and garbage in half 1. Words without
  // taps then end epoch 0, and the engine fits half 0 of every lane.
  task automatic run_fit_case(input string file);
    logic [63:0] words [164];
    logic [31:0] value;
    int          expect_result;
    int          guard;

    $readmemh(file, words);
    reset_core();
    reg_wr(16'h000c, 32'd4);
    reg_wr(16'h0008, 32'd64);
    reg_wr(16'h001c, words[0][31:0]);
    reg_wr(16'h0020, words[1][31:0]);
    reg_wr(16'h0024, words[2][31:0]);
    expect_result = int'(words[3]);
    for (int n = 0; n < 4; n++) begin
      for (int e = 0; e < 64; e++) begin
        bank_poke(2 * n, e, words[4 + e]);
        bank_poke(2 * n + 1, e, words[68 + e]);
        bank_poke(2 * n, 64 + e, {$urandom, $urandom});
        bank_poke(2 * n + 1, 64 + e, {$urandom, $urandom});
      end
    end
    reg_wr(16'h0000, 32'h7);

    $fdisplay(log_file, "G %0d", cycle);
    for (int k = 0; k < 100; k++) begin
      @(negedge clk);
      fec_valid = 1'b1;
      fec_dec   = 8'($urandom);
      @(negedge clk);
      fec_valid = 1'b0;
    end
    guard = 0;
    while (!irq && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    check("irq after fit", 64'(irq), 64'd1);
    wait_engine_idle();

    reg_rd(16'h0028, value);
    check("IRQ_STATUS", 64'(value), 64'd1);
    reg_wr(16'h0028, 32'd1);
    reg_rd(16'h0028, value);
    check("IRQ_STATUS cleared", 64'(value), 64'd0);
    repeat (2) @(negedge clk);
    check("irq cleared", 64'(irq), 64'd0);

    for (int n = 0; n < 4; n++) begin
      int want;
      want = expect_result;
      if ((n == error_lane || n == reset_lane || n == early_lane) && want == 1) begin
        want = 4;
      end
      reg_rd(16'(16'h0050 + 4 * n), value);
      check($sformatf("FIT_STATUS%0d result", n), 64'(value[2:0]), 64'(want));

      // writes: all 32 maps and the swap, none, or a prefix when abandoned
      if (want == 1) begin
        check($sformatf("lane %0d writes", n), 64'(seen_count[n]), 64'd33);
      end else if (want == 3) begin
        check($sformatf("lane %0d writes", n), 64'(seen_count[n]), 64'd0);
      end else if (n == error_lane) begin
        check($sformatf("lane %0d writes", n), 64'(seen_count[n]), 64'(error_write));
      end else if (n == reset_lane) begin
        check($sformatf("lane %0d writes", n), 64'(seen_count[n]), 64'(reset_write));
      end else if (n == early_lane) begin
        check($sformatf("lane %0d writes", n), 64'(seen_count[n]), 64'd0);
      end
      for (int k = 0; k < seen_count[n] && k < 33; k++) begin
        check($sformatf("lane %0d write %0d address", n, k), 64'(seen_addr[n][k]), (k == 32) ? 64'h00 : 64'(8'h40 + k));
        check($sformatf("lane %0d write %0d data", n, k), 64'(seen_data[n][k]), (k == 32) ? 64'h1 : 64'(words[132 + k][15:0]));
      end
      check($sformatf("FIT_STATUS%0d fits", n), 64'(value[15:8]), (want == 1) ? 64'd1 : 64'd0);
      for (int e = 0; e < 64; e++) begin
        check($sformatf("bank %0d entry %0d cleared", 2 * n, e), bank_peek(2 * n, e), 64'd0);
        check($sformatf("bank %0d entry %0d cleared", 2 * n + 1, e), bank_peek(2 * n + 1, e), 64'd0);
      end
    end
    $fdisplay(log_file, "E %0d", cycle);
  endtask

  // ==========================================================================
  // Lane reset scenario
  // ==========================================================================

  // Words come in about nine cycles of 16, the full tap rate of the lanes,
  // and a word cycle carries a tap on every lane. Each word has the bits of
  // the tap sent WORD_DELAY words before, with one flip in about 32. The
  // target lane sends no taps while it is in reset, and the words keep
  // flowing.
  localparam int WORD_DELAY = 12;

  logic   streaming = 1'b0;
  longint stream_words = 0;
  int     boundaries_seen = 0;
  int     boundaries_in_reset = 0;

  always @(posedge clk) begin
    if (rst_n && streaming && dut.boundary) begin
      boundaries_seen <= boundaries_seen + 1;
      if (!lane_rst_n[target_lane]) begin
        boundaries_in_reset <= boundaries_in_reset + 1;
      end
    end
  end

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // the target lane is in reset from word first_word to word last_word - 1
  task automatic drive_reset_stream(input longint first_word, input longint last_word);
    logic [31:0] random;
    logic [1:0]  levels [4][64];
    logic        sent   [4][64];
    logic        in_reset;
    int          slot;
    int          past;

    random = 32'h2545_f491;
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 64; k++) begin
        levels[n][k] = 2'd0;
        sent[n][k]   = 1'b0;
      end
    end
    stream_words = 0;
    streaming    = 1'b1;
    while (streaming) begin
      @(negedge clk);
      slot     = int'(stream_words % 64);
      past     = (slot + 64 - WORD_DELAY) % 64;
      in_reset = stream_words >= first_word && stream_words < last_word;
      stream_rst_n              = 4'hf;
      stream_rst_n[target_lane] = ~in_reset;
      random    = next_random(random);
      tap_valid = '0;
      tap_data  = '0;
      fec_valid = 1'b0;
      if (random[3:0] >= 4'd9) begin
        continue;
      end

      // taps
      for (int n = 0; n < 4; n++) begin
        random = next_random(random);
        sent[n][slot] = !(in_reset && n == target_lane);
        levels[n][slot] = random[1:0];
        if (sent[n][slot]) begin
          tap_valid[n] = 1'b1;
          tap_data[16 * n +: 16] = {random[1:0], random[8:2], random[15:9]};
        end
      end

      // corrected word
      fec_valid = 1'b1;
      for (int n = 0; n < 4; n++) begin
        random = next_random(random);
        if (sent[n][past]) begin
          fec_dec[2 * n +: 2] = {levels[n][past][1], ^levels[n][past]};
          if (random[4:0] == 5'd0) begin
            fec_dec[2 * n + int'(random[5])] = ~fec_dec[2 * n + int'(random[5])];
          end
        end else begin
          fec_dec[2 * n +: 2] = random[1:0];
        end
      end
      stream_words++;
    end
    tap_valid    = '0;
    tap_data     = '0;
    fec_valid    = 1'b0;
    stream_rst_n = 4'hf;
  endtask

  // Epoch 0 is fitted on every lane. The target lane's reset starts
  // reset_before words ahead of the last word of epoch reset_epoch and lasts
  // reset_length words. Every epoch it overlaps must end in result 2 with no
  // channel writes.
  task automatic run_lane_reset();
    logic [31:0] status [4];
    longint      first_word;
    longint      last_word;
    int          fitted [4];
    int          want_in_reset;
    int          guard;

    reset_core();
    reg_wr(16'h0008, 32'(epoch_words));
    reg_wr(16'h000c, 32'd128);
    reg_wr(16'h0010, 32'd100);
    reg_wr(16'h0014, 32'd64);
    reg_wr(16'h0018, 32'd3);
    reg_wr(16'h0020, 32'd2);
    reg_wr(16'h0024, 32'd1);
    reg_wr(16'h0000, 32'h7);

    first_word = longint'(reset_epoch + 1) * epoch_words - 1 - reset_before;
    last_word  = first_word + reset_length;
    fitted     = '{0, 0, 0, 0};
    $fdisplay(log_file, "G %0d", cycle);

    fork
      drive_reset_stream(first_word, last_word);
      begin
        for (int fit = 0; fit < fits_checked; fit++) begin
          guard = 0;
          while (!irq && guard < 4 * epoch_words + 40000) begin
            @(negedge clk);
            guard++;
          end
          check($sformatf("irq after fit %0d", fit), 64'(irq), 64'd1);
          wait_engine_idle();
          for (int n = 0; n < 4; n++) begin
            reg_rd(16'(16'h0050 + 4 * n), status[n]);
          end
          $display("fit %0d: results %0d %0d %0d %0d, lane %0d writes %0d", fit, status[0][2:0],
                   status[1][2:0], status[2][2:0], status[3][2:0], target_lane, lane_writes[target_lane]);
          for (int n = 0; n < 4; n++) begin
            int want;
            want = (n == target_lane && first_word < longint'(fit + 1) * epoch_words &&
                    last_word > longint'(fit) * epoch_words) ? 2 : 1;
            if (want == 1) begin
              fitted[n]++;
            end
            check($sformatf("fit %0d FIT_STATUS%0d result", fit, n), 64'(status[n][2:0]), 64'(want));
            check($sformatf("fit %0d FIT_STATUS%0d fits", fit, n), 64'(status[n][15:8]), 64'(fitted[n]));
            check($sformatf("fit %0d lane %0d writes", fit, n), 64'(lane_writes[n]), (want == 1) ? 64'd33 : 64'd0);
          end
          reg_wr(16'h0028, 32'd1);
          repeat (4) @(negedge clk);
        end
        streaming = 1'b0;
      end
    join

    // the reset must have held over the boundaries it was placed across
    want_in_reset = 0;
    for (int epoch = 0; epoch < fits_checked; epoch++) begin
      longint last;
      last = longint'(epoch + 1) * epoch_words - 1;
      if (last >= first_word && last < last_word) begin
        want_in_reset++;
      end
    end
    check("boundaries passed in reset", 64'(boundaries_in_reset), 64'(want_in_reset));
    $display("lane %0d reset for words %0d to %0d, %0d of %0d boundaries in reset",
             target_lane, first_word, last_word - 1, boundaries_in_reset, boundaries_seen);
    $fdisplay(log_file, "E %0d", cycle);
  endtask

  // ==========================================================================
  // Register scenario
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] value;
    logic [15:0] offsets [11];
    logic [31:0] resets  [11];
    logic [31:0] masks   [11];

    offsets = '{16'h000, 16'h008, 16'h00c, 16'h010, 16'h014, 16'h018, 16'h01c, 16'h020, 16'h024, 16'h028, 16'h004};
    resets  = '{32'h0, 32'h0001_0000, 32'd256, 32'd240, 32'd192, 32'd3, 32'd64, 32'd16, 32'd1024, 32'h0, 32'h0};
    masks   = '{32'h7, 32'hffff_ffff, 32'hffff, 32'hffff, 32'hffff, 32'hff, 32'hff, 32'hffff_ffff, 32'hffff_ffff, 32'h0, 32'h0};

    reset_core();
    for (int i = 0; i < 11; i++) begin
      reg_rd(offsets[i], value);
      check($sformatf("reset value of %03h", offsets[i]), 64'(value), 64'(resets[i]));
    end
    for (int i = 0; i < 10; i++) begin
      reg_wr(offsets[i], 32'ha5c3_96e1);
      reg_rd(offsets[i], value);
      check($sformatf("write 1 of %03h", offsets[i]), 64'(value), 64'(32'ha5c3_96e1 & masks[i]));
      reg_wr(offsets[i], 32'h5a3c_691e);
      reg_rd(offsets[i], value);
      check($sformatf("write 2 of %03h", offsets[i]), 64'(value), 64'(32'h5a3c_691e & masks[i]));
    end
    reg_wr(16'h0000, 32'h0);
    for (int n = 0; n < 4; n++) begin
      reg_rd(16'(16'h0040 + 4 * n), value);
      check($sformatf("LOCK_STATUS%0d after reset", n), 64'(value), 64'h2);
      reg_rd(16'(16'h0050 + 4 * n), value);
      check($sformatf("FIT_STATUS%0d after reset", n), 64'(value), 64'h0);
      reg_rd(16'(16'h0060 + 4 * n), value);
      check($sformatf("TAP_STATUS%0d", n), 64'(value), 64'h0);
    end
    for (int a = 16'h2c; a < 16'h100; a += 4) begin
      if ((a >= 16'h40 && a < 16'h60) || (a >= 16'h60 && a < 16'h70)) begin
        continue;
      end
      reg_wr(16'(a), 32'hffff_ffff);
      reg_rd(16'(a), value);
      check($sformatf("unused %03h", a), 64'(value), 64'h0);
    end
    reg_rd(16'h0004, value);
    check("CORE_STATUS after writes", 64'(value), 64'h0);

    // counters: both words of an entry, read only
    bank_poke(5, 77, 64'h1234_5678_9abc_def0);
    reg_rd(16'(16'h4000 + 1024 * 5 + 8 * 77), value);
    check("counter agree", 64'(value), 64'h9abc_def0);
    reg_rd(16'(16'h4000 + 1024 * 5 + 8 * 77 + 4), value);
    check("counter error", 64'(value), 64'h1234_5678);
    reg_wr(16'(16'h4000 + 1024 * 5 + 8 * 77), 32'h0);
    reg_rd(16'(16'h4000 + 1024 * 5 + 8 * 77), value);
    check("counter write ignored", 64'(value), 64'h9abc_def0);
    reg_rd(16'h3000, value);
    check("outside regions", 64'(value), 64'h0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string fit_file;
    string stream_dir;
    idle_inputs();
    lane_writes = '{0, 0, 0, 0};
    seen_count  = '{0, 0, 0, 0};
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "registers";
    end
    if (!$value$plusargs("out=%s", out_dir)) begin
      out_dir = ".";
    end
    void'($value$plusargs("latency=%d", cfg_latency));
    void'($value$plusargs("error_lane=%d", error_lane));
    void'($value$plusargs("error_write=%d", error_write));
    void'($value$plusargs("reset_lane=%d", reset_lane));
    void'($value$plusargs("reset_write=%d", reset_write));
    void'($value$plusargs("early_lane=%d", early_lane));
    void'($value$plusargs("epoch_words=%d", epoch_words));
    void'($value$plusargs("target_lane=%d", target_lane));
    void'($value$plusargs("reset_epoch=%d", reset_epoch));
    void'($value$plusargs("reset_before=%d", reset_before));
    void'($value$plusargs("reset_length=%d", reset_length));
    void'($value$plusargs("fits=%d", fits_checked));
    log_file = $fopen({out_dir, "/log.txt"}, "w");
    repeat (4) @(negedge clk);

    if (scenario == "stream") begin
      run_stream(out_dir);
    end else if (scenario == "lane_reset") begin
      run_lane_reset();
    end else if (scenario == "fit") begin
      if (!$value$plusargs("case=%s", fit_file)) begin
        $display("ERROR no +case");
        errors++;
      end else begin
        run_fit_case(fit_file);
      end
    end else begin
      run_registers();
    end

    $fclose(log_file);
    if (errors == 0) begin
      $display("PASS %s: %0d checks", scenario, checks);
    end else begin
      $display("FAIL %s: %0d errors in %0d checks", scenario, errors, checks);
    end
    $finish;
  end

endmodule
