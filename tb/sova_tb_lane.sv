// ----------------------------------------------------------------------------
// sova_tb_lane.sv
// Lane sample driver and LLR checker
// ----------------------------------------------------------------------------

module sova_tb_lane
  import sova_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        lclk,
  input  logic        lrst_n,
  output logic [17:0] smp_data,
  output logic        smp_valid,
  input  logic [35:0] llr_data,
  input  logic        llr_valid,
  input  logic [2:0]  llr_tap
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned noise_state;
  int          random_previous = 0;
  int          tap_count;
  realtime     last_edge_time;
  int          first_input_edge;
  int          first_output_edge;
  bit          block_dual;
  bit          old_fits;
  bit          new_fits;
  string       old_miss;
  string       new_miss;
  int          dual_block;

  initial begin
    smp_valid = 1'b0;
    smp_data = '0;
    noise_state = 32'h9E37_79B9 + 32'(LANE);
    lane_edge[LANE] = 0;
    lane_armed[LANE] = 1'b0;
    lane_in_reset[LANE] = 1'b1;
    lane_period[LANE] = 0.8886;
    restart();
  end

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  function automatic void restart();
    restart_stream(LANE);
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++) begin
      active_maps[LANE][k] = default_map(k);
      shadow_maps[LANE][k] = default_map(k);
    end
    window_open[LANE] = 1'b0;
    current_tset[LANE] = 0;
    source_kind[LANE] = SOURCE_IDLE;
    source_start[LANE] = 0;
    source_end[LANE] = 0;
    vector_direct[LANE] = 1'b0;
    tap_count = 0;
    first_input_edge = -1;
    first_output_edge = -1;
    block_dual = 1'b0;
    valid_driven[LANE] = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < MAX_CYCLES; c++)
      driven_known[LANE][c] = 1'b0;
    if (replay[LANE])
      play_vector(LANE, replay_id[LANE], 0);
  endfunction

  always @(posedge lclk) begin
    lane_edge[LANE]++;
    if (lane_edge[LANE] > 1)
      lane_period[LANE] = $realtime - last_edge_time;
    last_edge_time = $realtime;
    if (!lrst_n) begin
      if (!lane_in_reset[LANE])
        restart();
      lane_in_reset[LANE] = 1'b1;
    end else if (lane_in_reset[LANE]) begin
      lane_in_reset[LANE] = 1'b0;
      lane_armed[LANE] = 1'b1;
      lane_release[LANE] = lane_edge[LANE];
    end
  end

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  function automatic int unsigned next_random();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic int unsigned next_source();
    source_seed[LANE] ^= source_seed[LANE] << 13;
    source_seed[LANE] ^= source_seed[LANE] >> 17;
    source_seed[LANE] ^= source_seed[LANE] << 5;
    return source_seed[LANE];
  endfunction

  // random levels through the reset targets with a little noise
  function automatic void random_cycle(output logic [18:0] word, output logic [5:0] levels);
    int level;
    int sample;
    word = {1'b1, 18'd0};
    levels = '0;
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      level = int'(next_source() % 4);
      sample = int'(default_target(4 * random_previous + level)) + int'(next_source() % 7) - 3;
      word[6 * i +: 6] = 6'(sample);
      levels[2 * i +: 2] = 2'(level);
      random_previous = level;
    end
  endfunction

  always @(negedge lclk) begin
    int          cycle;
    int          offset;
    logic [18:0] word;
    logic [5:0]  levels;
    cycle = input_cycle(LANE);
    word = {1'b0, 18'(next_random())};
    levels = '0;
    if (cycle >= 0 && cycle >= source_start[LANE] && cycle < source_end[LANE]) begin
      offset = cycle - source_start[LANE];
      if (source_kind[LANE] == SOURCE_VECTOR) begin
        word = vector_in[source_id[LANE]][offset];
        levels = vector_truth[source_id[LANE]][offset];
      end else if (source_kind[LANE] == SOURCE_RANDOM)
        random_cycle(word, levels);
      else if (source_kind[LANE] == SOURCE_FLAT)
        word = {1'b1, {3{default_target(0)}}};
    end
    if (cycle >= 0) begin
      driven[LANE][cycle % MAX_CYCLES] = word;
      driven_truth[LANE][cycle % MAX_CYCLES] = levels;
      driven_tset[LANE][cycle % MAX_CYCLES] = 3'(current_tset[LANE]);
      driven_known[LANE][cycle % MAX_CYCLES] = 1'b1;
      if (word[18])
        valid_driven[LANE]++;
      if (word[18] && first_input_edge < 0)
        first_input_edge = lane_edge[LANE] + 1;
    end
    smp_valid = word[18];
    smp_data = word[17:0];
  end

  // ==========================================================================
  // Output checker
  // ==========================================================================

  function automatic string describe(int cycle, logic [35:0] actual, logic [35:0] expected);
    return $sformatf("lane %0d output cycle %0d llr_data 0x%09h, expected 0x%09h",
                     LANE, cycle, actual, expected);
  endfunction

  function automatic void commit_swap(int block);
    swap_time[LANE] = last_edge_time;
    active_maps[LANE] = candidate_maps[LANE];
    window_open[LANE] = 1'b0;
    swaps_seen[LANE]++;
    $display("NOTE lane %0d new maps from output block %0d", LANE, block);
  endfunction

  function automatic void resolve_block();
    if (!block_dual)
      return;
    block_dual = 1'b0;
    if (new_fits && !old_fits)
      commit_swap(dual_block);
    else if (!new_fits && !old_fits) begin
      fail($sformatf("lane %0d block %0d fits neither map set: %s", LANE, dual_block, old_miss), LANE);
      fail($sformatf("lane %0d block %0d with the new set: %s", LANE, dual_block, new_miss), LANE);
      commit_swap(dual_block);
    end
  endfunction

  // At a block start the old set is ruled out once the request has surely
  // landed four cycles before, and the new set is allowed once it may have.
  function automatic void block_start(int cycle);
    realtime copy_time;
    realtime period;
    bit      allow_new;
    bit      allow_old;
    resolve_block();
    if (!window_open[LANE])
      return;
    period = lane_period[LANE];
    copy_time = last_edge_time - period;
    allow_new = copy_time - 4.0 * period >= window_from[LANE] - 0.5 * period;
    allow_old = copy_time - 4.0 * period < window_until[LANE] + 2.0 * period;
    if (allow_new && !allow_old)
      commit_swap(cycle / BLOCK_CYCLES);
    else if (allow_new) begin
      block_dual = 1'b1;
      old_fits = 1'b1;
      new_fits = 1'b1;
      old_miss = "";
      new_miss = "";
      dual_block = cycle / BLOCK_CYCLES;
    end
  endfunction

  always @(negedge lclk) begin
    int          cycle;
    int          symbol;
    int          line_index;
    logic [2:0]  tap_expected;
    logic [35:0] expected;
    logic [35:0] expected_new;
    logic [39:0] line;
    bit          valid;

    if (lane_armed[LANE] && !lane_in_reset[LANE]
        && lane_edge[LANE] >= lane_release[LANE] + 12) begin
      cycle = output_cycle(LANE);
      if (cycle < 0) begin
        if (llr_valid !== 1'b0 || llr_tap !== 3'b000)
          fail($sformatf("lane %0d llr_valid %0b llr_tap %03b before its first output cycle",
                         LANE, llr_valid, llr_tap), LANE);
      end else if (!driven_known[LANE][cycle % MAX_CYCLES]) begin
        fail($sformatf("lane %0d output cycle %0d has no driven input", LANE, cycle), LANE);
      end else begin
        decide_through(LANE, cycle);
        if (cycle % BLOCK_CYCLES == 0)
          block_start(cycle);
        valid = driven[LANE][cycle % MAX_CYCLES][18];

        // valid and tap marks
        tap_expected = 3'b000;
        if (valid) begin
          if (tap_count % 2 == 0) begin
            symbol = (tap_count / 2) % 3;
            tap_expected[symbol] = 1'b1;
            if (tap_total[LANE] < MAX_TAPS) begin
              tap_word[LANE][tap_total[LANE]] = decision[LANE][(3 * cycle + symbol) % (3 * MAX_CYCLES)];
              tap_truth[LANE][tap_total[LANE]] = driven_truth[LANE][cycle % MAX_CYCLES][2 * symbol +: 2];
              tap_time[LANE][tap_total[LANE]] = $realtime;
              tap_total[LANE]++;
            end
          end
          tap_count++;
        end
        if (llr_valid !== valid)
          fail($sformatf("lane %0d output cycle %0d llr_valid %0b, expected %0b",
                         LANE, cycle, llr_valid, valid), LANE);
        if (llr_tap !== tap_expected)
          fail($sformatf("lane %0d output cycle %0d llr_tap %03b, expected %03b",
                         LANE, cycle, llr_tap, tap_expected), LANE);
        checked_cycles[LANE]++;
        if (tap_expected != 0)
          checked_taps[LANE]++;

        // LLRs under the map sets that may apply
        if (valid) begin
          expected = llr_word(LANE, cycle, active_maps[LANE]);
          if (block_dual) begin
            expected_new = llr_word(LANE, cycle, candidate_maps[LANE]);
            if (llr_data !== expected && old_fits) begin
              old_fits = 1'b0;
              old_miss = describe(cycle, llr_data, expected);
            end
            if (llr_data !== expected_new && new_fits) begin
              new_fits = 1'b0;
              new_miss = describe(cycle, llr_data, expected_new);
            end
          end else if (llr_data !== expected)
            fail(describe(cycle, llr_data, expected), LANE);
          checked_words[LANE]++;
        end

        // latency of the first sample after each reset
        if (llr_valid === 1'b1 && first_output_edge < 0 && first_input_edge >= 0) begin
          first_output_edge = lane_edge[LANE];
          latency_seen[LANE] = 1'b1;
          if (first_output_edge - first_input_edge > latency_max[LANE])
            latency_max[LANE] = first_output_edge - first_input_edge;
        end

        // straight comparison with the reference vector
        line_index = cycle - vector_start[LANE] + LANE_LATENCY;
        if (vector_direct[LANE] && cycle >= vector_start[LANE]
            && line_index < scenario_cycles[vector_id[LANE]]) begin
          line = vector_out[vector_id[LANE]][line_index];
          vector_lines[LANE]++;
          if (llr_valid !== line[39] || llr_tap !== line[38:36]
              || (line[39] && llr_data !== line[35:0]))
            fail($sformatf("lane %0d output cycle %0d shows %0b %03b 0x%09h, %s_out.hex line %0d holds 0x%010h",
                           LANE, cycle, llr_valid, llr_tap, llr_data,
                           scenario_name[vector_id[LANE]], line_index, line), LANE);
        end

        // throughput window
        if (cycle >= rate_start[LANE] && cycle < rate_start[LANE] + rate_length[LANE]) begin
          rate_seen[LANE]++;
          if (llr_valid === 1'b1)
            rate_valid[LANE]++;
        end
      end
    end
  end

endmodule
