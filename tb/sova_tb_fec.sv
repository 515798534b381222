// ----------------------------------------------------------------------------
// sova_tb_fec.sv
// FEC model returning corrected Gray bits of taps
// ----------------------------------------------------------------------------

module sova_tb_fec
  import sova_tb_pkg::*;
(
  input  logic       cclk,
  output logic [7:0] fec_dec,
  output logic       fec_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  bit          running;
  int          limit;
  int          burst;
  int          burst_left;
  bit          follow   [LANES];
  int          base     [LANES];
  realtime     latency  [LANES];
  int          slip_at  [LANES];
  int          invert_first [LANES];
  int          invert_last  [LANES];
  logic [1:0]  invert_bits  [LANES];
  int unsigned noise_state;
  int          back_to_back = 0;
  int          same_entry_pairs [LANES];

  initial begin
    fec_dec = '0;
    fec_valid = 1'b0;
    running = 1'b0;
    limit = 0;
    burst = 0;
    burst_left = 0;
    noise_state = 32'h1234_5679;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      follow[l] = 1'b0;
      base[l] = 0;
      latency[l] = 20.0;
      slip_at[l] = -1;
      invert_first[l] = -1;
      invert_last[l] = -1;
      invert_bits[l] = 2'b00;
      same_entry_pairs[l] = 0;
    end
  end

  function automatic int unsigned next_random();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // tap that word j of a lane carries
  function automatic int tap_of(int lane, int word);
    if (slip_at[lane] >= 0 && word >= slip_at[lane])
      return word + base[lane] - 1;
    return word + base[lane];
  endfunction

  function automatic bit ready(int word);
    int tap;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++)
      if (follow[l]) begin
        tap = tap_of(l, word);
        if (tap >= 0 && (tap >= tap_total[l] || $realtime < tap_time[l][tap] + latency[l]))
          return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic logic [15:0] entry_key(int lane, int word);
    int tap;
    tap = word_tap[lane][word];
    if (tap < 0)
      return 16'hFFFF;
    return {tap_word[lane][tap][15:14], tap_word[lane][tap][13:10], tap_word[lane][tap][6:3]};
  endfunction

  function automatic void send(int word);
    logic [7:0] bits;
    int         tap;
    bits = 8'(next_random());
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      word_tap[l][word] = -1;
      if (follow[l]) begin
        tap = tap_of(l, word);
        if (tap >= 0) begin
          bits[2 * l +: 2] = gray_pair(int'(tap_truth[l][tap]));
          word_tap[l][word] = tap;
        end
      end
      // injected errors
      if (word >= invert_first[l] && word <= invert_last[l])
        bits[2 * l +: 2] ^= invert_bits[l];
    end
    word_bits[word] = bits;
    word_time[word] = $realtime;
    if (word > 0 && word_time[word - 1] > $realtime - 1.5)
      /* verilator unroll_disable */
      for (int l = 0; l < LANES; l++)
        if (word_tap[l][word] >= 0 && entry_key(l, word) == entry_key(l, word - 1))
          same_entry_pairs[l]++;
    fec_dec = bits;
    fec_valid = 1'b1;
    word_total++;
  endfunction

  always @(negedge cclk) begin
    fec_valid = 1'b0;
    fec_dec = 8'(next_random());
    if (running && word_total < limit && word_total < MAX_WORDS) begin
      if (burst_left > 0) begin
        send(word_total);
        burst_left--;
        back_to_back++;
      end else if (burst > 1) begin
        if (ready(word_total + burst - 1)) begin
          send(word_total);
          burst_left = burst - 1;
        end
      end else if (ready(word_total))
        send(word_total);
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  task automatic run_to(int words);
    limit = words;
    running = 1'b1;
  endtask

  task automatic wait_words(int words);
    while (word_total < words)
      @(posedge cclk);
  endtask

endmodule
