// ----------------------------------------------------------------------------
// sova_tb_pkg.sv
// Testbench constants, shared state and reference functions
// ----------------------------------------------------------------------------

// Loops in the bench carry unroll_disable, because Verilator otherwise
// unrolls them and inlines the result at every call site, and the generated
// C++ grows past what the compiler handles in reasonable time.

package sova_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LANES        = 4;
  localparam int SCRATCH      = 4;
  localparam int MAX_CYCLES   = 32768;
  localparam int MAX_TAPS     = 32768;
  localparam int MAX_WORDS    = 32768;
  localparam int MAX_VECTOR   = 4096;
  localparam int DEPTH        = 8;
  localparam int HEAD         = 6;
  localparam int PAYLOAD      = 66;
  localparam int BLOCK_CYCLES = 22;
  localparam int LANE_LATENCY = 2 * DEPTH + 132;
  localparam int PIN_LATENCY  = LANE_LATENCY + 2;
  localparam int FIRST_SAMPLE = 6;

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [31:0] CORE_CTRL    = 32'h0000;
  localparam logic [31:0] CORE_STATUS  = 32'h0004;
  localparam logic [31:0] EPOCH_WORDS  = 32'h0008;
  localparam logic [31:0] LOCK_WINDOW  = 32'h000C;
  localparam logic [31:0] LOCK_HUNT    = 32'h0010;
  localparam logic [31:0] LOCK_HOLD    = 32'h0014;
  localparam logic [31:0] LOCK_FAILS   = 32'h0018;
  localparam logic [31:0] FIT_SCALE    = 32'h001C;
  localparam logic [31:0] FIT_MIN_BIN  = 32'h0020;
  localparam logic [31:0] FIT_MIN_LANE = 32'h0024;
  localparam logic [31:0] IRQ_STATUS   = 32'h0028;
  localparam logic [31:0] LOCK_STATUS  = 32'h0040;
  localparam logic [31:0] FIT_STATUS   = 32'h0050;
  localparam logic [31:0] TAP_STATUS   = 32'h0060;
  localparam logic [31:0] HOST_STATUS  = 32'h0800;

  localparam int LANE_CTRL   = 8'h00;
  localparam int LANE_STATUS = 8'h01;
  localparam int LANE_DEPTH  = 8'h02;
  localparam int TARGET      = 8'h10;
  localparam int SHADOW      = 8'h40;
  localparam int ACTIVE      = 8'h60;

  localparam bit OKAY  = 1'b0;
  localparam bit ERROR = 1'b1;

  function automatic logic [31:0] lane_reg(int lane, int index);
    return 32'h1000 | (32'(lane) << 10) | (32'(index) << 2);
  endfunction

  function automatic logic [31:0] counter_addr(int bank, int entry, bit error_count);
    return 32'h4000 | (32'(bank) << 10) | (32'(entry) << 3) | (32'(error_count) << 2);
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int unsigned failures = 0;
  int unsigned passes   = 0;

  int unsigned shown = 0;
  int unsigned lane_failures [5] = '{default: 0};

  // Lane outputs and everything else are printed with their own limits, so
  // an LLR mismatch stream does not hide the register checks.
  function automatic void fail(string text, int source = 4);
    failures++;
    lane_failures[source]++;
    if (lane_failures[source] <= (source == 4 ? 40 : 6)) begin
      $display("MISMATCH at %0.3f ns: %s", $realtime, text);
      shown++;
    end
  endfunction

  function automatic void expect_equal(string what, longint actual, longint expected);
    if (actual != expected)
      fail($sformatf("%s read 0x%0h, expected 0x%0h", what, actual, expected));
    else
      passes++;
  endfunction

  function automatic void expect_true(string what, bit condition);
    if (!condition)
      fail(what);
    else
      passes++;
  endfunction

  // ==========================================================================
  // Symbols and maps
  // ==========================================================================

  function automatic bit gray(int level, int bit_index);
    if (bit_index == 1)
      return level[1];
    return level[1] ^ level[0];
  endfunction

  function automatic logic [1:0] gray_pair(int level);
    return {gray(level, 1), gray(level, 0)};
  endfunction

  function automatic logic [15:0] map_word(int base, int slope);
    return {8'(slope), 8'(base)};
  endfunction

  function automatic logic [15:0] default_map(int k);
    return map_word(8 * (k % 4) + 2, 4);
  endfunction

  function automatic int map_index(int level, int bit_index, int seg);
    return 8 * level + 4 * (1 - bit_index) + seg;
  endfunction

  function automatic logic signed [5:0] default_target(int m);
    int p;
    int s;
    p = m / 4;
    s = m % 4;
    return 6'(8 * (2 * s - 3) + 2 * (2 * p - 3));
  endfunction

  function automatic int magnitude(logic [15:0] word, int rel);
    int seg;
    int base;
    int slope;
    int value;
    seg   = rel / 32;
    base  = int'($signed(word[7:0]));
    slope = int'($signed(word[15:8]));
    value = base + ((slope * (rel - 32 * seg - 8)) >>> 4);
    if (value < 0)
      value = 0;
    if (value > 31)
      value = 31;
    return value;
  endfunction

  // ==========================================================================
  // Vector scenarios
  // ==========================================================================

  localparam int SCENARIOS = 8;

  string       scenario_name [SCENARIOS] = '{"full", "gaps", "noisy", "targets",
                                             "swap", "spanlow", "spanhigh", "clean"};
  bit          scenario_loaded [SCENARIOS] = '{default: 0};
  int          scenario_cycles [SCENARIOS];
  int          scenario_taps   [SCENARIOS];
  logic [18:0] vector_in    [SCENARIOS][MAX_VECTOR];
  logic [39:0] vector_out   [SCENARIOS][MAX_VECTOR];
  logic [5:0]  vector_truth [SCENARIOS][MAX_VECTOR];
  logic [15:0] vector_tap   [SCENARIOS][MAX_VECTOR];
  logic signed [5:0] vector_target [SCENARIOS][16];
  int          vector_events [SCENARIOS];
  logic [71:0] vector_event  [SCENARIOS][64];

  function automatic int scenario_id(string name);
    for (int id = 0; id < SCENARIOS; id++)
      if (scenario_name[id] == name)
        return id;
    fail($sformatf("unknown scenario %s", name));
    return 0;
  endfunction

  // Lines are read into a one-bit wider word whose top bit marks an unread line.
  function automatic void load_scenario(int id);
    logic [19:0] in_lines    [MAX_VECTOR];
    logic [40:0] out_lines   [MAX_VECTOR];
    logic [6:0]  truth_lines [MAX_VECTOR];
    logic [16:0] tap_lines   [MAX_VECTOR];
    logic [72:0] cfg_lines   [64];
    string       stem;
    if (scenario_loaded[id])
      return;
    stem = {"tests/cases/", scenario_name[id]};
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_VECTOR; i++) begin
      in_lines[i]    = '1;
      out_lines[i]   = '1;
      truth_lines[i] = '1;
      tap_lines[i]   = '1;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++)
      cfg_lines[i] = '1;
    $readmemh({stem, "_in.hex"}, in_lines);
    $readmemh({stem, "_out.hex"}, out_lines);
    $readmemh({stem, "_truth.hex"}, truth_lines);
    $readmemh({stem, "_tap.hex"}, tap_lines);
    $readmemh({stem, "_cfg.hex"}, cfg_lines);

    scenario_cycles[id] = 0;
    while (scenario_cycles[id] < MAX_VECTOR && !in_lines[scenario_cycles[id]][19])
      scenario_cycles[id]++;
    scenario_taps[id] = 0;
    while (scenario_taps[id] < MAX_VECTOR && !tap_lines[scenario_taps[id]][16])
      scenario_taps[id]++;
    if (scenario_cycles[id] < 1000)
      fail($sformatf("vector %s_in.hex holds %0d cycles", scenario_name[id], scenario_cycles[id]));
    /* verilator unroll_disable */
    for (int c = 0; c < scenario_cycles[id]; c++) begin
      if (out_lines[c][40] || truth_lines[c][6])
        fail($sformatf("vector %s is short at cycle %0d", scenario_name[id], c));
      vector_in[id][c]    = in_lines[c][18:0];
      vector_out[id][c]   = out_lines[c][39:0];
      vector_truth[id][c] = truth_lines[c][5:0];
    end
    /* verilator unroll_disable */
    for (int t = 0; t < scenario_taps[id]; t++)
      vector_tap[id][t] = tap_lines[t][15:0];

    /* verilator unroll_disable */
    for (int m = 0; m < 16; m++)
      vector_target[id][m] = default_target(m);
    vector_events[id] = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 64 && !cfg_lines[i][72] && cfg_lines[i][71:40] != 32'hFFFF_FFFF; i++) begin
      vector_event[id][i] = cfg_lines[i][71:0];
      vector_events[id]++;
      if (cfg_lines[i][39:32] >= TARGET && cfg_lines[i][39:32] < TARGET + 16)
        vector_target[id][cfg_lines[i][39:32] - TARGET] = cfg_lines[i][5:0];
    end
    scenario_loaded[id] = 1;
  endfunction

  // ==========================================================================
  // Lane streams since each lane's last reset (index SCRATCH is for prechecks)
  // ==========================================================================

  logic [18:0] driven       [LANES + 1][MAX_CYCLES];
  logic [5:0]  driven_truth [LANES + 1][MAX_CYCLES];
  bit          driven_known [LANES + 1][MAX_CYCLES];
  logic [2:0]  driven_tset  [LANES + 1][MAX_CYCLES];
  logic signed [5:0] target_set [LANES + 1][8][16];
  int          target_sets  [LANES + 1];
  logic [15:0] decision     [LANES + 1][3 * MAX_CYCLES];
  int          decided      [LANES + 1];

  function automatic void restart_stream(int lane);
    decided[lane] = 0;
    target_sets[lane] = 1;
    /* verilator unroll_disable */
    for (int m = 0; m < 16; m++)
      target_set[lane][0][m] = default_target(m);
  endfunction

  function automatic void new_target_set(int lane, logic signed [5:0] targets [16]);
    if (target_sets[lane] >= 8)
      fail("too many target sets");
    else begin
      target_set[lane][target_sets[lane]] = targets;
      target_sets[lane]++;
    end
  endfunction

  // ==========================================================================
  // Lane sources, maps and swap windows
  // ==========================================================================

  localparam int SOURCE_IDLE   = 0;
  localparam int SOURCE_VECTOR = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_FLAT   = 3;

  int          source_kind   [LANES];
  int          source_id     [LANES];
  int          source_start  [LANES];
  int          source_end    [LANES];
  int unsigned source_seed   [LANES];
  int          current_tset  [LANES];
  bit          vector_direct [LANES];
  int          vector_id     [LANES];
  int          vector_start  [LANES];
  bit          replay        [LANES] = '{default: 0};
  int          valid_driven  [LANES] = '{default: 0};
  int          replay_id     [LANES];

  logic [15:0] active_maps    [LANES][32];
  logic [15:0] shadow_maps    [LANES][32];
  logic [15:0] candidate_maps [LANES][32];
  bit          window_open    [LANES];
  realtime     window_from    [LANES];
  realtime     window_until   [LANES];
  int          swaps_seen     [LANES] = '{default: 0};

  // lane clock edges and resets as the lane agents see them
  int          lane_edge     [LANES];
  int          lane_release  [LANES];
  bit          lane_armed    [LANES];
  bit          lane_in_reset [LANES];
  realtime     lane_period   [LANES];

  // figures and counts
  int          latency_max    [LANES] = '{default: 0};
  bit          latency_seen   [LANES] = '{default: 0};
  realtime     swap_time      [LANES] = '{default: 0.0};
  int          rate_start     [LANES] = '{default: 0};
  int          rate_length    [LANES] = '{default: 0};
  int          rate_valid     [LANES] = '{default: 0};
  int          rate_seen      [LANES] = '{default: 0};
  int          checked_cycles [LANES] = '{default: 0};
  int          checked_words  [LANES] = '{default: 0};
  int          checked_taps   [LANES] = '{default: 0};
  int          vector_lines   [LANES] = '{default: 0};

  function automatic bit maps_default(int lane);
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++)
      if (active_maps[lane][k] != default_map(k))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void play_vector(int lane, int id, int start);
    load_scenario(id);
    source_kind[lane]   = SOURCE_VECTOR;
    source_id[lane]     = id;
    source_start[lane]  = start;
    source_end[lane]    = start + scenario_cycles[id];
    vector_id[lane]     = id;
    vector_start[lane]  = start;
    vector_direct[lane] = (start % BLOCK_CYCLES == 0) && maps_default(lane) && !window_open[lane]
                          && valid_driven[lane] % 6 == 0
                          && target_set[lane][current_tset[lane]] == vector_target[id];
  endfunction

  // whether the lane output can be compared line by line with the vector
  function automatic void refresh_direct(int lane);
    if (source_kind[lane] == SOURCE_VECTOR)
      vector_direct[lane] = (vector_start[lane] % BLOCK_CYCLES == 0) && maps_default(lane)
                            && !window_open[lane] && input_cycle(lane) < vector_start[lane]
                            && valid_driven[lane] % 6 == 0
                            && target_set[lane][current_tset[lane]] == vector_target[vector_id[lane]];
  endfunction

  function automatic void play_random(int lane, int start, int cycles, int unsigned seed);
    source_kind[lane]   = SOURCE_RANDOM;
    source_start[lane]  = start;
    source_end[lane]    = start + cycles;
    source_seed[lane]   = seed | 1;
    vector_direct[lane] = 1'b0;
  endfunction

  // every symbol on the reset target of level 0 after level 0
  function automatic void play_flat(int lane, int start, int cycles);
    source_kind[lane]   = SOURCE_FLAT;
    source_start[lane]  = start;
    source_end[lane]    = start + cycles;
    vector_direct[lane] = 1'b0;
  endfunction

  // A copy may come at any block start from the request's address phase on.
  function automatic void open_window(int lane, realtime from, logic [15:0] maps [32]);
    candidate_maps[lane] = maps;
    window_open[lane]    = 1'b1;
    window_from[lane]    = from;
    window_until[lane]   = 1.0e12;
    vector_direct[lane]  = 1'b0;
  endfunction

  // the request has landed by this time
  function automatic void close_window_by(int lane, realtime latest);
    window_until[lane] = latest;
  endfunction

  function automatic int input_cycle(int lane);
    if (!lane_armed[lane] || lane_in_reset[lane])
      return -1000000;
    return lane_edge[lane] + 1 - lane_release[lane] - FIRST_SAMPLE;
  endfunction

  function automatic int output_cycle(int lane);
    if (!lane_armed[lane] || lane_in_reset[lane])
      return -1000000;
    return lane_edge[lane] - lane_release[lane] - FIRST_SAMPLE - PIN_LATENCY;
  endfunction

  function automatic real llr_rate(int lane);
    if (rate_length[lane] == 0 || rate_seen[lane] < rate_length[lane])
      return 0.0;
    return 6.0 * real'(rate_valid[lane]) / real'(rate_length[lane]);
  endfunction

  // ==========================================================================
  // Soft-output Viterbi reference
  // ==========================================================================

  function automatic void lowest(input int values [4], input bit allowed [4], output int index);
    index = -1;
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++)
      if (allowed[p] && (index < 0 || values[p] < values[index]))
        index = p;
  endfunction

  function automatic void detect_block(int lane, int block);
    int   metric [4];
    int   next_metric [4];
    int   candidate [4];
    int   symbol [4][DEPTH];
    int   rel [4][2][DEPTH];
    int   next_symbol [4][DEPTH];
    int   next_rel [4][2][DEPTH];
    int   branch [4][4];
    bit   all [4];
    bit   rivals [4];
    int   survivor;
    int   rival;
    int   delta;
    int   best;
    int   n;
    int   cycle;
    int   sample;
    logic signed [5:0] target;

    all = '{1, 1, 1, 1};
    /* verilator unroll_disable */
    for (int s = 0; s < 4; s++) begin
      metric[s] = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < DEPTH; i++) begin
        symbol[s][i] = 0;
        rel[s][0][i] = 0;
        rel[s][1][i] = 0;
      end
    end

    /* verilator unroll_disable */
    for (int j = 0; j < HEAD + PAYLOAD + DEPTH; j++) begin
      n = PAYLOAD * block - HEAD + j;
      cycle = (n / 3) % MAX_CYCLES;
      if (n < 0 || !driven[lane][cycle][18]) begin
        /* verilator unroll_disable */
        for (int p = 0; p < 4; p++)
          for (int s = 0; s < 4; s++)
            branch[p][s] = 0;
      end else begin
        sample = int'($signed(driven[lane][cycle][6 * (n % 3) +: 6]));
        /* verilator unroll_disable */
        for (int p = 0; p < 4; p++)
          for (int s = 0; s < 4; s++) begin
            target = target_set[lane][driven_tset[lane][cycle]][4 * p + s];
            branch[p][s] = sample - int'(target);
            if (branch[p][s] < 0)
              branch[p][s] = -branch[p][s];
          end
      end

      /* verilator unroll_disable */
      for (int s = 0; s < 4; s++) begin
        /* verilator unroll_disable */
        for (int p = 0; p < 4; p++)
          candidate[p] = metric[p] + branch[p][s];
        lowest(candidate, all, survivor);
        next_metric[s] = candidate[survivor];
        next_symbol[s][0] = survivor;
        /* verilator unroll_disable */
        for (int i = 1; i < DEPTH; i++)
          next_symbol[s][i] = symbol[survivor][i - 1];
        /* verilator unroll_disable */
        for (int b = 0; b < 2; b++) begin
          /* verilator unroll_disable */
          for (int p = 0; p < 4; p++)
            rivals[p] = gray(p, b) != gray(survivor, b);
          lowest(candidate, rivals, rival);
          delta = candidate[rival] - candidate[survivor];
          if (delta > 127)
            delta = 127;
          next_rel[s][b][0] = delta;
          /* verilator unroll_disable */
          for (int i = 1; i < DEPTH; i++)
            if (gray(symbol[survivor][i - 1], b) != gray(symbol[rival][i - 1], b)
                && delta < rel[survivor][b][i - 1])
              next_rel[s][b][i] = delta;
            else
              next_rel[s][b][i] = rel[survivor][b][i - 1];
        end
      end
      metric = next_metric;
      symbol = next_symbol;
      rel = next_rel;

      lowest(metric, all, best);
      if (j >= HEAD + DEPTH) begin
        n = PAYLOAD * block + j - HEAD - DEPTH;
        decision[lane][n % (3 * MAX_CYCLES)] = {2'(symbol[best][DEPTH - 1]), 7'(rel[best][1][DEPTH - 1]),
                             7'(rel[best][0][DEPTH - 1])};
      end
    end
  endfunction

  function automatic void decide_through(int lane, int cycle);
    while (decided[lane] <= cycle / BLOCK_CYCLES) begin
      detect_block(lane, decided[lane]);
      decided[lane]++;
    end
  endfunction

  // LLRs of one lane cycle under a map set
  function automatic logic [35:0] llr_word(int lane, int cycle, logic [15:0] maps [32]);
    logic [35:0] word;
    logic [15:0] d;
    int          level;
    int          rel;
    int          m;
    word = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      d = decision[lane][(3 * cycle + i) % (3 * MAX_CYCLES)];
      level = int'(d[15:14]);
      /* verilator unroll_disable */
      for (int b = 1; b >= 0; b--) begin
        rel = (b == 1) ? int'(d[13:7]) : int'(d[6:0]);
        m = magnitude(maps[map_index(level, b, rel / 32)], rel);
        if (gray(level, b))
          m = -m;
        word[12 * i + 6 * b +: 6] = 6'(m);
      end
    end
    return word;
  endfunction

  // Runs the bench's own lane reference over a whole scenario, register
  // writes at their lane cycles included, and compares every output line and
  // tap word with the vector files.
  function automatic void precheck(int id);
    logic [15:0] active [32];
    logic [15:0] shadow [32];
    logic [39:0] line;
    logic [35:0] word;
    logic [2:0]  mark;
    logic [15:0] tap;
    logic [71:0] event_line;
    int          pending;
    int          source;
    int          taps;
    int          count;
    int          misses;
    int          swaps;
    int          index;

    load_scenario(id);
    restart_stream(SCRATCH);
    target_set[SCRATCH][0] = vector_target[id];
    /* verilator unroll_disable */
    for (int c = 0; c < scenario_cycles[id]; c++) begin
      driven[SCRATCH][c] = vector_in[id][c];
      driven_tset[SCRATCH][c] = 3'd0;
    end
    /* verilator unroll_disable */
    for (int c = scenario_cycles[id]; c < scenario_cycles[id] + 64; c++) begin
      driven[SCRATCH][c] = '0;
      driven_tset[SCRATCH][c] = 3'd0;
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++) begin
      active[k] = default_map(k);
      shadow[k] = default_map(k);
    end

    pending = -1;
    taps = 0;
    count = 0;
    misses = 0;
    swaps = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < scenario_cycles[id]; c++) begin
      /* verilator unroll_disable */
      for (int e = 0; e < vector_events[id]; e++) begin
        event_line = vector_event[id][e];
        if (int'(event_line[71:40]) == c - 1) begin
          index = int'(event_line[39:32]);
          if (index == LANE_CTRL && event_line[0] && pending < 0)
            pending = c - 1;
          else if (index >= SHADOW && index < SHADOW + 32)
            shadow[index - SHADOW] = event_line[15:0];
        end
      end
      if (pending >= 0 && c >= LANE_LATENCY && (c - LANE_LATENCY) % BLOCK_CYCLES == 0
          && c >= pending + 4) begin
        active = shadow;
        pending = -1;
        swaps++;
      end

      source = c - LANE_LATENCY;
      line = vector_out[id][c];
      word = '0;
      mark = '0;
      if (source >= 0 && driven[SCRATCH][source][18]) begin
        decide_through(SCRATCH, source);
        word = llr_word(SCRATCH, source, active);
        if (count % 2 == 0) begin
          mark[(count / 2) % 3] = 1'b1;
          tap = decision[SCRATCH][3 * source + (count / 2) % 3];
          if (taps >= scenario_taps[id] || tap != vector_tap[id][taps]) begin
            misses++;
            if (misses <= 5)
              fail($sformatf("bench reference: %s tap %0d is 0x%04h, %s_tap.hex holds 0x%04h",
                             scenario_name[id], taps, tap, scenario_name[id], vector_tap[id][taps]));
          end
          taps++;
        end
        count++;
      end
      if (line[39] !== (source >= 0 && driven[SCRATCH][source][18]) || line[38:36] !== mark || (line[39] && line[35:0] !== word)) begin
        misses++;
        if (misses <= 5)
          fail($sformatf("bench reference: %s cycle %0d gives 0x%010h, %s_out.hex holds 0x%010h",
                         scenario_name[id], c, {1'b1, mark, word}, scenario_name[id], line));
      end
    end
    if (taps != scenario_taps[id])
      fail($sformatf("bench reference: %s gives %0d taps, %s_tap.hex holds %0d",
                     scenario_name[id], taps, scenario_name[id], scenario_taps[id]));
    $display("PRECHECK %s: bench reference against %0d vector lines and %0d taps, %0d swaps, %0d mismatches",
             scenario_name[id], scenario_cycles[id], taps, swaps, misses);
  endfunction

  // ==========================================================================
  // Taps seen at the pins, over the whole run
  // ==========================================================================

  logic [15:0] tap_word  [LANES][MAX_TAPS];
  logic [1:0]  tap_truth [LANES][MAX_TAPS];
  realtime     tap_time  [LANES][MAX_TAPS];
  int          tap_total [LANES] = '{default: 0};

  // ==========================================================================
  // Corrected words sent by the FEC model
  // ==========================================================================

  int          word_total = 0;
  int          word_tap   [LANES][MAX_WORDS];
  logic [7:0]  word_bits  [MAX_WORDS];
  realtime     word_time  [MAX_WORDS];

  // ==========================================================================
  // Histogram and fit reference
  // ==========================================================================

  typedef longint unsigned count_t;
  localparam count_t COUNT_MAX = 64'hFFFF_FFFF;

  // expected counts of one lane: [bank][entry of one half] agreement and error
  count_t expect_agree [LANES][2][64];
  count_t expect_error [LANES][2][64];

  function automatic void clear_expected(int lane);
    /* verilator unroll_disable */
    for (int b = 0; b < 2; b++)
      for (int e = 0; e < 64; e++) begin
        expect_agree[lane][b][e] = 0;
        expect_error[lane][b][e] = 0;
      end
  endfunction

  // Bank 0 is the MSB bank, bank 1 the LSB bank.
  function automatic void count_word(int lane, int word);
    int         tap;
    logic [15:0] t;
    int         level;
    int         rel;
    int         entry;
    bit         corrected;
    tap = word_tap[lane][word];
    if (tap < 0)
      return;
    t = tap_word[lane][tap];
    level = int'(t[15:14]);
    /* verilator unroll_disable */
    for (int bank = 0; bank < 2; bank++) begin
      rel = (bank == 0) ? int'(t[13:7]) : int'(t[6:0]);
      entry = 16 * level + rel / 8;
      corrected = word_bits[word][2 * lane + (1 - bank)];
      if (gray(level, 1 - bank) == corrected)
        expect_agree[lane][bank][entry]++;
      else
        expect_error[lane][bank][entry]++;
    end
  endfunction

  function automatic int log_step(count_t x);
    int exponent;
    int fraction;
    exponent = 63;
    while (exponent > 0 && !x[exponent])
      exponent--;
    if (exponent >= 4)
      fraction = int'((x >> (exponent - 4)) & 15);
    else
      fraction = int'((x << (4 - exponent)) & 15);
    return 16 * exponent + fraction;
  endfunction

  function automatic int half_value(count_t agree, count_t error, int scale);
    longint value;
    value = (longint'(log_step(agree + 1) - log_step(error + 1)) * scale) >>> 8;
    if (value < 0)
      value = 0;
    if (value > 31)
      value = 31;
    return int'(value);
  endfunction

  // agree and error of one bank, one level, 16 bins
  function automatic logic [15:0] fit_segment(count_t agree [16], count_t error [16], int seg,
                                              int scale, count_t min_bin);
    count_t sum_agree [2];
    count_t sum_error [2];
    int     used [2];
    int     y [2];
    /* verilator unroll_disable */
    for (int half = 0; half < 2; half++) begin
      sum_agree[half] = 0;
      sum_error[half] = 0;
      used[half] = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < 2; i++) begin
        int bin_index;
        bin_index = 4 * seg + 2 * half + i;
        if (agree[bin_index] + error[bin_index] >= min_bin) begin
          sum_agree[half] += agree[bin_index];
          sum_error[half] += error[bin_index];
          used[half]++;
        end
      end
      y[half] = half_value(sum_agree[half], sum_error[half], scale);
    end
    if (used[0] > 0 && used[1] > 0)
      return map_word(y[0], y[1] - y[0]);
    if (used[0] > 0)
      return map_word(y[0], 0);
    if (used[1] > 0)
      return map_word(y[1], 0);
    return map_word(8 * seg + 2, 4);
  endfunction

  // Returns 1 when fitted and 3 when below the lane minimum.
  function automatic int fit_lane(count_t agree [2][64], count_t error [2][64], int scale,
                                  count_t min_bin, count_t min_lane, output logic [15:0] maps [32]);
    count_t total;
    count_t bin_agree [16];
    count_t bin_error [16];
    total = 0;
    /* verilator unroll_disable */
    for (int e = 0; e < 64; e++)
      total += agree[0][e] + error[0][e];
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++)
      maps[k] = '0;
    if (total < min_lane)
      return 3;
    /* verilator unroll_disable */
    for (int level = 0; level < 4; level++)
      for (int bank = 0; bank < 2; bank++) begin
        /* verilator unroll_disable */
        for (int i = 0; i < 16; i++) begin
          bin_agree[i] = agree[bank][16 * level + i];
          bin_error[i] = error[bank][16 * level + i];
        end
        /* verilator unroll_disable */
        for (int seg = 0; seg < 4; seg++)
          maps[map_index(level, 1 - bank, seg)] = fit_segment(bin_agree, bin_error, seg,
                                                              scale, min_bin);
      end
    return 1;
  endfunction

endpackage
