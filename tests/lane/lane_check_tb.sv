// ----------------------------------------------------------------------------
// lane_check_tb.sv
// Lane testbench against the reference model vectors
// ----------------------------------------------------------------------------

module lane_check_tb #(
  parameter int WINDOW_DEPTH = 10
);

  localparam int LINES = 4096;
  localparam int TAPS = 2048;
  localparam int EVENTS = 256;
  localparam int SHOWN = 8;

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic        lclk;
  logic        rst_n = 1'b0;
  logic [17:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:0] llr_data;
  logic        llr_valid;
  logic [2:0]  llr_tap;
  logic [15:0] tap_data;
  logic        tap_valid;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;

  initial begin
    lclk = 1'b0;
    forever #1 lclk = ~lclk;
  end

  sova_lane #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_lane (
    .lclk      (lclk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .llr_data  (llr_data),
    .llr_valid (llr_valid),
    .llr_tap   (llr_tap),
    .tap_data  (tap_data),
    .tap_valid (tap_valid),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  // Unread lines keep an all-ones fill, which no vector line can hold in its
  // top bit, so the fill marks the end of each file.

  logic [19:0] in_line [LINES];
  logic [39:0] out_line [LINES];
  logic [16:0] tap_line [TAPS];
  logic [71:0] cfg_line [EVENTS];

  int lines;
  int taps;
  int events;

  function automatic int count_lines(input string name);
    int count;

    count = 0;
    if (name == "in") begin
      while (count < LINES && !in_line[count][19]) count++;
    end
    if (name == "out") begin
      while (count < LINES && out_line[count] != '1) count++;
    end
    if (name == "tap") begin
      while (count < TAPS && !tap_line[count][16]) count++;
    end
    if (name == "cfg") begin
      while (count < EVENTS && cfg_line[count][71:40] != 32'hFFFF_FFFF) count++;
    end
    return count;
  endfunction

  task automatic load(input string path, input string name);
    for (int i = 0; i < LINES; i++) begin
      in_line[i] = '1;
      out_line[i] = '1;
    end
    for (int i = 0; i < TAPS; i++) begin
      tap_line[i] = '1;
    end
    for (int i = 0; i < EVENTS; i++) begin
      cfg_line[i] = '1;
    end
    $readmemh({path, "/", name, "_in.hex"}, in_line);
    $readmemh({path, "/", name, "_out.hex"}, out_line);
    $readmemh({path, "/", name, "_tap.hex"}, tap_line);
    $readmemh({path, "/", name, "_cfg.hex"}, cfg_line);
    lines = count_lines("in");
    taps = count_lines("tap");
    events = count_lines("cfg");
  endtask

  // keep only the first swap request and move it to another cycle
  task automatic move_swap(input int cycle);
    logic [71:0] kept [EVENTS];
    logic [71:0] swap;
    int          count;
    bit          found;

    count = 0;
    found = 1'b0;
    swap = '0;
    for (int i = 0; i < events; i++) begin
      if (cfg_line[i][39:32] == 8'h00) begin
        if (!found) begin
          swap = {32'(cycle), cfg_line[i][39:0]};
        end
        found = 1'b1;
      end
      else begin
        kept[count] = cfg_line[i];
        count++;
      end
    end
    if (found) begin
      kept[count] = swap;
      count++;
    end
    for (int i = 1; i < count; i++) begin
      for (int j = i; j > 0 && kept[j - 1][71:40] > kept[j][71:40]; j--) begin
        swap = kept[j];
        kept[j] = kept[j - 1];
        kept[j - 1] = swap;
      end
    end
    for (int i = 0; i < count; i++) begin
      cfg_line[i] = kept[i];
    end
    cfg_line[count] = {32'hFFFF_FFFF, 40'd0};
    events = count;
  endtask

  // ==========================================================================
  // One scenario
  // ==========================================================================
  // The lane first samples rst_n high at edge F and takes lane cycle c at
  // edge F + 4 + c. Inputs change on the falling edge before the edge that
  // samples them, and outputs are checked on the falling edge after the
  // edge that loads them, so output line o is checked on falling edge
  // o + 5 counted from the one that releases rst_n.

  int errors;
  int passed_count = 0;
  int failed_count = 0;

  task automatic mismatch(input string what, input int cycle, input logic [63:0] seen,
                          input logic [63:0] expected);
    if (errors < SHOWN) begin
      $display("  mismatch %s in output cycle %0d: lane %h, model %h", what, cycle, seen, expected);
    end
    errors++;
  endtask

  task automatic run_case(input string name, input int reset_cycles, input int cut, input bit negative);
    int   event_index;
    int   tap_index;
    int   cycle;
    int   output_cycle;
    int   last;
    logic [39:0] expected;
    logic [71:0] request;
    string       note;

    errors = 0;
    event_index = 0;
    tap_index = 0;

    // reset while the previous traffic runs on
    @(negedge lclk);
    rst_n = 1'b0;
    repeat (reset_cycles) @(negedge lclk);
    rst_n = 1'b1;

    last = (cut > 0 && cut < lines) ? cut + 4 : lines + 5;
    for (int step = 1; step <= last; step++) begin
      @(negedge lclk);
      cycle = step - 4;

      // samples, with random traffic ahead of cycle 0 that must be erased
      if (cycle < 0) begin
        smp_valid = 1'b1;
        smp_data = 18'($urandom);
      end
      else if (cycle < lines) begin
        smp_valid = in_line[cycle][18];
        smp_data = in_line[cycle][17:0];
      end
      else begin
        smp_valid = 1'b0;
      end

      // register writes
      cfg_valid = 1'b0;
      cfg_write = 1'b0;
      if (event_index < events) begin
        request = cfg_line[event_index];
        if (32'(cycle) == request[71:40]) begin
          cfg_valid = 1'b1;
          cfg_write = 1'b1;
          cfg_addr = request[39:32];
          cfg_wdata = request[31:0];
          event_index++;
        end
      end

      // outputs of the edge just past
      output_cycle = step - 5;
      if (output_cycle < 0) begin
        if (llr_valid || llr_tap != 3'd0 || tap_valid) begin
          mismatch("output before cycle 0", output_cycle, 64'({llr_valid, llr_tap, tap_valid}), 64'd0);
        end
      end
      else if (output_cycle < lines) begin
        expected = out_line[output_cycle];
        if (llr_valid != expected[39]) begin
          mismatch("llr_valid", output_cycle, 64'(llr_valid), 64'(expected[39]));
        end
        if (llr_tap != expected[38:36]) begin
          mismatch("llr_tap", output_cycle, 64'(llr_tap), 64'(expected[38:36]));
        end
        if (expected[39] && llr_data != expected[35:0]) begin
          mismatch("llr_data", output_cycle, 64'(llr_data), 64'(expected[35:0]));
        end
        if (tap_valid != (llr_tap != 3'd0)) begin
          mismatch("tap_valid", output_cycle, 64'(tap_valid), 64'(llr_tap != 3'd0));
        end
        if (tap_valid) begin
          if (tap_index >= taps) begin
            mismatch("tap beyond tap file", output_cycle, 64'(tap_data), 64'd0);
          end
          else if (tap_data != tap_line[tap_index][15:0]) begin
            mismatch("tap_data", output_cycle, 64'(tap_data), 64'(tap_line[tap_index][15:0]));
          end
          tap_index++;
        end
      end
    end

    if (cut > 0) begin
      $display("%s %s cut at cycle %0d: %0d mismatches", errors == 0 ? "PASS" : "FAIL", name, cut, errors);
    end
    else begin
      if (tap_index != taps) begin
        mismatch("tap count", lines, 64'(tap_index), 64'(taps));
      end
      check_registers();
      note = negative ? ", a failure expected" : "";
      $display("%s %s: %0d cycles, %0d taps, %0d writes, %0d mismatches%s",
               (errors == 0) != negative ? "PASS" : "FAIL", name, lines, taps, events, errors, note);
    end

    tally((errors == 0) != negative);
  endtask

  task automatic tally(input bit passed);
    if (passed) begin
      passed_count++;
    end
    else begin
      failed_count++;
    end
  endtask

  // ==========================================================================
  // Register read-back
  // ==========================================================================
  // Expected values follow from the writes of the scenario. Every scenario
  // that requests a swap writes its shadow set before the request, so the
  // active set then equals the shadow set.

  logic [5:0]  expected_target [16];
  logic [15:0] expected_shadow [32];
  bit          swapped;

  task automatic expect_registers();
    /* verilator lint_off UNUSEDSIGNAL */
    logic [71:0] request;
    /* verilator lint_on UNUSEDSIGNAL */

    for (int m = 0; m < 16; m++) begin
      expected_target[m] = 6'(8 * (2 * (m % 4) - 3) + 2 * (2 * (m / 4) - 3));
    end
    for (int k = 0; k < 32; k++) begin
      expected_shadow[k] = {8'd4, 8'(8 * (k % 4) + 2)};
    end
    swapped = 1'b0;
    for (int i = 0; i < events; i++) begin
      request = cfg_line[i];
      if (request[39:32] == 8'h00 && request[0]) begin
        swapped = 1'b1;
      end
      if (request[39:36] == 4'h1) begin
        expected_target[request[35:32]] = request[5:0];
      end
      if (request[39:37] == 3'b010) begin
        expected_shadow[request[36:32]] = request[15:0];
      end
    end
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected);
    @(negedge lclk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    @(negedge lclk);
    cfg_valid = 1'b0;
    cfg_addr = ~address;
    @(negedge lclk);
    if (cfg_rdata != expected) begin
      mismatch($sformatf("read of 0x%02h", address), -1, 64'(cfg_rdata), 64'(expected));
    end
    @(negedge lclk);
    if (cfg_rdata != expected) begin
      mismatch($sformatf("held read of 0x%02h", address), -1, 64'(cfg_rdata), 64'(expected));
    end
  endtask

  task automatic check_registers();
    logic [15:0] default_map;

    expect_registers();
    read_register(8'h00, 32'd0);
    read_register(8'h01, {16'd0, 8'(swapped), 8'd0});
    read_register(8'h02, 32'(WINDOW_DEPTH));
    read_register(8'h03, 32'd0);
    for (int m = 0; m < 16; m++) begin
      read_register(8'(8'h10 + m), 32'(expected_target[m]));
    end
    for (int k = 0; k < 32; k++) begin
      default_map = {8'd4, 8'(8 * (k % 4) + 2)};
      read_register(8'(8'h40 + k), 32'(expected_shadow[k]));
      read_register(8'(8'h60 + k), 32'(swapped ? expected_shadow[k] : default_map));
    end

    // read-only and unused addresses ignore writes
    @(negedge lclk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 8'h60;
    cfg_wdata = 32'hFFFF_FFFF;
    @(negedge lclk);
    cfg_addr = 8'h7F;
    @(negedge lclk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    read_register(8'h60, 32'(swapped ? expected_shadow[0] : 16'h0402));
    read_register(8'h7F, 32'(swapped ? expected_shadow[31] : 16'h041A));
  endtask

  // ==========================================================================
  // Swap request after the copy
  // ==========================================================================
  // Block starts fall in output cycles 22k + L. The first request comes 12
  // cycles ahead of block 4, SHADOW_8 is written lead cycles ahead of it and
  // the second request follows one cycle after the write. Every request is
  // served by the first block start at least four cycles later, and a copy
  // holds every shadow write made at least five cycles before it. Reads stay
  // three cycles clear of the block starts, because a read near a copy may
  // return the word from before or after it.

  localparam int LATENCY = 2 * WINDOW_DEPTH + 132;
  localparam logic [15:0] WRITTEN_MAP = 16'h0313;
  localparam logic [7:0]  NO_READ = 8'hFF;

  int swap_start;
  int swap_request [2];
  int swap_write;

  function automatic int served_at(input int request);
    int start;

    start = LATENCY;
    while (start < request + 4) start += 22;
    return start;
  endfunction

  function automatic int swaps_by(input int cycle);
    int first;
    int second;
    int count;

    first = served_at(swap_request[0]);
    second = served_at(swap_request[1]);
    count = 0;
    if (first <= cycle) count++;
    if (second != first && second <= cycle) count++;
    return count;
  endfunction

  function automatic bit pending_at(input int cycle);
    for (int r = 0; r < 2; r++) begin
      if (swap_request[r] < cycle && cycle < served_at(swap_request[r])) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit written_active(input int cycle);
    int start;

    for (int r = 0; r < 2; r++) begin
      start = served_at(swap_request[r]);
      if (start <= cycle && swap_write <= start - 5) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [7:0] read_address(input int cycle);
    int offset;

    offset = cycle - swap_start;
    if (offset == -10) return 8'h01;
    if (offset == -8) return 8'h68;
    if (offset % 2 == 1 && ((offset >= 3 && offset <= 17) || (offset >= 25 && offset <= 63))) begin
      return offset % 4 == 1 ? 8'h01 : 8'h68;
    end
    return NO_READ;
  endfunction

  function automatic logic [5:0] mapped_llr(input logic [15:0] map, input logic [6:0] reliability,
                                            input logic bit_value);
    int segment;
    int magnitude;

    segment = int'(reliability) / 32;
    magnitude = int'($signed(map[7:0])) +
                ((int'($signed(map[15:8])) * (int'(reliability) - 32 * segment - 8)) >>> 4);
    if (magnitude < 0) magnitude = 0;
    if (magnitude > 31) magnitude = 31;
    return bit_value ? 6'(-magnitude) : 6'(magnitude);
  endfunction

  task automatic run_swap_after_copy(input int reset_cycles, input int lead);
    int          cycle;
    int          symbol;
    int          reads;
    int          written_taps;
    logic [7:0]  address;
    logic [31:0] expected_word;
    logic [15:0] map [32];
    logic [1:0]  level;
    logic [6:0]  reliability_msb;
    logic [6:0]  reliability_lsb;
    int          msb_index;
    int          lsb_index;
    logic [11:0] expected_pair;
    string       name;

    swap_start = 22 * 4 + LATENCY;
    swap_request[0] = swap_start - 12;
    swap_write = swap_start - lead;
    swap_request[1] = swap_write + 1;
    name = $sformatf("swap_after_copy, write in cycle %0d, requests in cycles %0d and %0d, block start %0d",
                     swap_write, swap_request[0], swap_request[1], swap_start);
    errors = 0;
    reads = 0;
    written_taps = 0;

    @(negedge lclk);
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    repeat (reset_cycles) @(negedge lclk);
    rst_n = 1'b1;

    for (int step = 1; step <= swap_start + 70; step++) begin
      @(negedge lclk);
      cycle = step - 4;

      // read data of the request two cycles back
      address = read_address(cycle - 2);
      if (address != NO_READ) begin
        if (address == 8'h01) begin
          expected_word = {16'd0, 8'(swaps_by(cycle)), 7'd0, pending_at(cycle)};
        end
        else begin
          expected_word = {16'd0, written_active(cycle) ? WRITTEN_MAP : 16'h0402};
        end
        if (cfg_rdata != expected_word) begin
          mismatch($sformatf("read of 0x%02h", address), cycle - 2, 64'(cfg_rdata), 64'(expected_word));
        end
        reads++;
      end

      // tapped LLRs against the active set of their block
      if (tap_valid) begin
        for (int m = 0; m < 32; m++) begin
          map[m] = {8'd4, 8'(8 * (m % 4) + 2)};
        end
        if (written_active(cycle - 1)) begin
          map[8] = WRITTEN_MAP;
        end
        symbol = llr_tap[0] ? 0 : llr_tap[1] ? 1 : 2;
        level = tap_data[15:14];
        reliability_msb = tap_data[13:7];
        reliability_lsb = tap_data[6:0];
        msb_index = 8 * int'(level) + int'(reliability_msb) / 32;
        lsb_index = 8 * int'(level) + 4 + int'(reliability_lsb) / 32;
        expected_pair = {mapped_llr(map[msb_index], reliability_msb, level[1]),
                         mapped_llr(map[lsb_index], reliability_lsb, level[1] ^ level[0])};
        if (llr_data[12 * symbol +: 12] != expected_pair) begin
          mismatch("tapped llr_data", cycle - 1, 64'(llr_data[12 * symbol +: 12]), 64'(expected_pair));
        end
        if (written_active(cycle - 1) && msb_index == 8) begin
          written_taps++;
        end
      end

      // random traffic at full rate
      smp_valid = 1'b1;
      smp_data = 18'($urandom);

      // requests
      cfg_valid = 1'b0;
      cfg_write = 1'b0;
      if (cycle == swap_request[0] || cycle == swap_request[1]) begin
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = 8'h00;
        cfg_wdata = 32'd1;
      end
      else if (cycle == swap_write) begin
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = 8'h48;
        cfg_wdata = 32'(WRITTEN_MAP);
      end
      else if (read_address(cycle) != NO_READ) begin
        cfg_valid = 1'b1;
        cfg_addr = read_address(cycle);
      end
    end
    cfg_valid = 1'b0;
    cfg_write = 1'b0;

    // the written map must have reached the LLRs
    if (written_taps == 0) begin
      mismatch("taps through the written SHADOW_8", swap_start + 65, 64'd0, 64'd1);
    end

    $display("%s %s: %0d reads, %0d taps through the written map, %0d mismatches",
             errors == 0 ? "PASS" : "FAIL", name, reads, written_taps, errors);
    tally(errors == 0);
  endtask

  // ==========================================================================
  // Scenario list
  // ==========================================================================

  initial begin
    string path;
    string name;
    int    cut;
    int    move;
    int    flip;
    int    negative;
    int    lead;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases";
    end

    for (int index = 0; index < 32; index++) begin
      if (!$value$plusargs($sformatf("case%0d=%%s", index), name)) begin
        break;
      end
      cut = 0;
      move = 0;
      flip = -1;
      negative = 0;
      void'($value$plusargs($sformatf("cut%0d=%%d", index), cut));
      void'($value$plusargs($sformatf("move%0d=%%d", index), move));
      void'($value$plusargs($sformatf("flip%0d=%%d", index), flip));
      // keys end in '=' so that index 1 does not match index 10
      void'($value$plusargs($sformatf("negative%0d=%%d", index), negative));
      if (name == "swap_after_copy") begin
        lead = 0;
        void'($value$plusargs($sformatf("lead%0d=%%d", index), lead));
        if (lead < 1 || lead > 7) begin
          $display("FAIL %s: lead %0d outside 1 to 7", name, lead);
          failed_count++;
          continue;
        end
        run_swap_after_copy(index == 0 ? 8 : 20 + index * 7, lead);
        continue;
      end
      load(path, name);
      if (move > 0) begin
        move_swap(move);
        name = $sformatf("%s, swap request moved to cycle %0d", name, move);
      end
      if (flip >= 0) begin
        out_line[flip][0] = ~out_line[flip][0];
        name = $sformatf("%s, model LLR bit flipped in cycle %0d", name, flip);
      end
      if (lines == 0 || lines >= LINES || taps == 0 || cfg_line[events] != {32'hFFFF_FFFF, 40'd0}) begin
        $display("FAIL %s: vectors missing or unreadable under %s", name, path);
        failed_count++;
        continue;
      end
      run_case(name, index == 0 ? 8 : 20 + index * 7, cut, negative != 0);
    end

    if (passed_count + failed_count == 0) begin
      $display("FAIL no scenario given");
      failed_count = 1;
    end
    $display("%0d passed, %0d failed", passed_count, failed_count);
    $finish;
  end

endmodule
