// ----------------------------------------------------------------------------
// sova_lock.sv
// Hunt-and-hold alignment of taps and corrected words
// ----------------------------------------------------------------------------

module sova_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_rst_n,

  // corrected words, MSB in bit 1, with their epoch tags
  input  logic        word_valid,
  input  logic [1:0]  word_bits,
  input  logic        word_half,
  input  logic        word_count,

  // delay line
  input  logic        tap_valid,
  input  logic [15:0] tap_count,
  input  logic        write_valid,
  input  logic [13:0] write_word,
  input  logic [63:0] write_data,
  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic [63:0] read_data,

  // settings
  input  logic [15:0] window_words,
  input  logic [15:0] hunt_threshold,
  input  logic [15:0] hold_threshold,
  input  logic [7:0]  fail_limit,

  // epoch
  input  logic        epoch_boundary,
  input  logic        half,

  // increments of the MSB and LSB banks
  output logic        inc_valid,
  output logic [6:0]  inc_msb_entry,
  output logic        inc_msb_error,
  output logic [6:0]  inc_lsb_entry,
  output logic        inc_lsb_error,

  // status
  output logic        hold,
  output logic        epoch_valid,
  output logic        retired_valid,
  output logic        validating,
  output logic [15:0] lag,
  output logic [15:0] last_matches
);

  localparam int DEPTH = 4;

  logic        restart;

  // word queue
  logic [1:0]  queue_bits  [DEPTH];
  logic [15:0] queue_taps  [DEPTH];
  logic        queue_half  [DEPTH];
  logic        queue_count [DEPTH];
  logic [2:0]  queue_level;
  logic [2:0]  queue_slot;
  logic        queue_push;
  logic [1:0]  head_bits;
  logic [15:0] head_taps;
  logic        head_half;
  logic        head_count;

  // read index and lag
  logic [15:0] read_index;
  logic        far;
  logic [13:0] arrival_words;
  logic [15:0] arrival_lag;
  logic [13:0] held_words;
  logic [15:0] lag_now;
  logic        available;
  logic        lag_exceeds;

  // word registers
  logic        slot_valid [2];
  logic [13:0] slot_word  [2];
  logic [39:0] slot_data  [2];
  logic        fetch_pending;
  logic [13:0] fetch_word;
  logic        fetch_slot;
  logic [13:0] current_word;
  logic [13:0] next_word;
  logic        next_valid;
  logic        hit_a;
  logic        hit_b;
  logic        hit_fetch;
  logic        next_held;
  logic        keep_a;
  logic        demand;
  logic        fetch_current;
  logic        fetch_next;
  logic        snoop;
  logic        slot_load;
  logic        slot_target;
  logic [13:0] slot_load_word;
  logic [39:0] slot_load_data;
  logic [39:0] word_fields;
  logic [9:0]  tap_fields;
  logic [1:0]  tap_level;
  logic [1:0]  tap_gray;

  // windows
  logic        compare_word;
  logic        match;
  logic [15:0] window_count;
  logic [15:0] match_count;
  logic [15:0] matches_now;
  logic [7:0]  fail_count;
  logic        window_end;
  logic [15:0] window_limit;
  logic        window_zero;
  logic [15:0] threshold;
  logic        pass_on_match;
  logic        pass_on_miss;
  logic        window_pass;
  logic        hunt_fail;
  logic        hold_fail;
  logic        jump;
  logic        stay;
  logic        fail_limit_reached;

  // validation
  logic        last_half;
  logic        validation_open;
  logic        validation_windows;
  logic        new_epoch_word;
  logic        late_window;

  assign restart = ~rst_n | ~lane_rst_n;

  // ==========================================================================
  // Word queue
  // ==========================================================================

  // A word that finds the queue full is lost, which the lock then sees as a
  // slip. Only a miss in both word registers holds the head, for at most two
  // cycles, and the delay gives the next fetch its time, so a word per cycle
  // with a tap per cycle leaves at most three entries in use.
  assign queue_push = word_valid & ~restart & (queue_level != 3'(DEPTH));

  // Entries shift towards entry 0 as words are taken, so the head comes
  // straight from flops.
  assign queue_slot = queue_level - 3'(compare_word);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_push & (queue_slot == 3'(i))) begin
        queue_bits[i]  <= word_bits;
        queue_taps[i]  <= tap_count + 16'(tap_valid);
        queue_half[i]  <= word_half;
        queue_count[i] <= word_count;
      end else if (compare_word & (i < DEPTH - 1)) begin
        queue_bits[i]  <= queue_bits[(i + 1) % DEPTH];
        queue_taps[i]  <= queue_taps[(i + 1) % DEPTH];
        queue_half[i]  <= queue_half[(i + 1) % DEPTH];
        queue_count[i] <= queue_count[(i + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      queue_level <= '0;
    end else begin
      queue_level <= queue_level + 3'(queue_push) - 3'(compare_word);
    end
  end

  assign head_bits  = queue_bits[0];
  assign head_taps  = queue_taps[0];
  assign head_half  = queue_half[0];
  assign head_count = queue_count[0];

  // ==========================================================================
  // Tap availability
  // ==========================================================================

  // Availability is judged against the taps that had arrived with the word:
  // tap r is in a written word still held when 1 <= T div 4 - r div 4 <= 256.
  assign arrival_words = head_taps[15:2] - current_word;
  assign arrival_lag   = head_taps - read_index;
  assign available     = ~far & (arrival_words != 14'd0) & (arrival_words <= 14'd256);
  assign lag_exceeds   = far | ($signed(arrival_lag) > 16'sd1020);

  // ==========================================================================
  // Word registers
  // ==========================================================================

  assign current_word = read_index[15:2];

  assign hit_a     = slot_valid[0] & (slot_word[0] == current_word);
  assign hit_b     = slot_valid[1] & (slot_word[1] == current_word);
  assign hit_fetch = fetch_pending & (fetch_word == current_word);
  assign next_held = ~next_valid | (slot_valid[0] & (slot_word[0] == next_word)) | (slot_valid[1] & (slot_word[1] == next_word));
  assign keep_a    = hit_a | (next_valid & slot_valid[0] & (slot_word[0] == next_word));

  // The head's word first, also ahead of demand once written, then the
  // following word once written. Both must still be held.
  assign demand        = (queue_level != 3'd0) & available & ~hit_a & ~hit_b;
  assign held_words    = tap_count[15:2] - current_word;
  assign fetch_current = ~hit_a & ~hit_b & (demand | (~far & (held_words != 14'd0) & (held_words <= 14'd256)));
  assign fetch_next    = ~next_held & ~far & (held_words >= 14'd2) & (held_words <= 14'd257);

  assign read_request = (fetch_current | fetch_next) & ~fetch_pending & ~restart;
  assign read_address = fetch_current ? current_word[7:0] : next_word[7:0];

  // a word being written is taken from the write port instead of a read
  assign snoop = write_valid & ~fetch_pending & (((write_word == current_word) & ~hit_a & ~hit_b) | ((write_word == next_word) & ~next_held));

  assign slot_load      = fetch_pending | snoop;
  assign slot_target    = fetch_pending ? fetch_slot : keep_a;
  assign slot_load_word = fetch_pending ? fetch_word : write_word;
  assign slot_load_data = fetch_pending ? compact(read_data) : compact(write_data);

  always_ff @(posedge clk) begin
    if (restart | (compare_word & jump)) begin
      fetch_pending <= 1'b0;
      slot_valid[0] <= 1'b0;
      slot_valid[1] <= 1'b0;
    end else begin
      fetch_pending <= read_request & read_grant;
      if (slot_load) begin
        slot_valid[slot_target] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_request & read_grant) begin
      fetch_word <= fetch_current ? current_word : next_word;
      fetch_slot <= keep_a;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_word[slot_target] <= slot_load_word;
      slot_data[slot_target] <= slot_load_data;
    end
  end

  // level and both bins of the four taps of a word
  function automatic logic [39:0] compact(input logic [63:0] word);
    logic [39:0] fields;
    for (int i = 0; i < 4; i++) begin
      fields[10 * i +: 10] = {word[16 * i + 14 +: 2], word[16 * i + 10 +: 4], word[16 * i + 3 +: 4]};
    end
    return fields;
  endfunction

  // ==========================================================================
  // Compare
  // ==========================================================================

  assign word_fields = hit_a ? slot_data[0] : (hit_b ? slot_data[1] : compact(read_data));
  assign tap_fields  = word_fields[10 * read_index[1:0] +: 10];
  assign tap_level   = tap_fields[9:8];
  assign tap_gray    = {tap_level[1], tap_level[1] ^ tap_level[0]};
  assign match       = available & (tap_gray == head_bits);

  assign compare_word = (queue_level != 3'd0) & (~available | hit_a | hit_b | hit_fetch) & next_valid & ~restart;

  // ==========================================================================
  // Windows
  // ==========================================================================

  // The window length is copied a cycle ahead as its last count, so the
  // window-end compare needs no adder on the path into hold and fail_count.
  always_ff @(posedge clk) begin
    window_limit <= window_words - 16'd1;
    window_zero  <= window_words == 16'd0;
  end

  assign window_end  = window_zero | (window_count >= window_limit);
  assign matches_now = match_count + 16'(match);
  assign threshold     = hold ? hold_threshold : hunt_threshold;
  assign pass_on_match = (17'(match_count) + 17'd1) >= 17'(threshold);
  assign pass_on_miss  = match_count >= threshold;
  assign window_pass   = match ? pass_on_match : pass_on_miss;

  assign hunt_fail          = window_end & ~hold & ~window_pass;
  assign hold_fail          = compare_word & window_end & hold & ~window_pass;
  assign jump               = hunt_fail & lag_exceeds;
  assign stay               = hunt_fail & ~lag_exceeds;
  assign fail_limit_reached = (9'(fail_count) + 9'd1) >= 9'(fail_limit);

  always_ff @(posedge clk) begin
    if (restart) begin
      hold         <= 1'b0;
      window_count <= '0;
      match_count  <= '0;
      fail_count   <= '0;
      last_matches <= '0;
    end else if (compare_word) begin
      if (window_end) begin
        window_count <= '0;
        match_count  <= '0;
        last_matches <= matches_now;
        if (window_pass) begin
          hold       <= 1'b1;
          fail_count <= '0;
        end else if (hold) begin
          fail_count <= fail_count + 8'd1;
          hold       <= ~fail_limit_reached;
        end
      end else begin
        window_count <= window_count + 16'd1;
        match_count  <= matches_now;
      end
    end
  end

  // ==========================================================================
  // Read index and lag
  // ==========================================================================

  // A failed hunt window takes r back by one, which cancels the advance of
  // its last word. A jump resynchronizes r to the next tap index.
  always_ff @(posedge clk) begin
    if (restart) begin
      read_index <= '0;
    end else if (compare_word & jump) begin
      read_index <= head_taps;
    end else if (compare_word & ~stay) begin
      read_index <= read_index + 16'd1;
    end
  end

  // The word after r's word has a register of its own for timing. After a
  // jump it is recomputed in the next cycle, which takes no word.
  always_ff @(posedge clk) begin
    if (restart) begin
      next_word  <= 14'd1;
      next_valid <= 1'b1;
    end else if (compare_word & jump) begin
      next_valid <= 1'b0;
    end else if (~next_valid) begin
      next_word  <= current_word + 14'd1;
      next_valid <= 1'b1;
    end else if (compare_word & ~stay & (read_index[1:0] == 2'd3)) begin
      next_word  <= next_word + 14'd1;
    end
  end

  // Lags beyond 16,383 taps either way are held as far, with no tap
  // available, until a jump, so the 16-bit indices never alias.
  assign lag_now = tap_count - read_index;

  always_ff @(posedge clk) begin
    if (restart) begin
      lag <= '0;
      far <= 1'b0;
    end else begin
      lag <= lag_now;
      far <= (far | (lag_now[15] != lag_now[14])) & ~(compare_word & jump);
    end
  end

  // ==========================================================================
  // Histogram increments
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (restart) begin
      inc_valid <= 1'b0;
    end else begin
      inc_valid <= compare_word & hold & head_count & available;
    end
  end

  always_ff @(posedge clk) begin
    inc_msb_entry <= {head_half, tap_level, tap_fields[7:4]};
    inc_lsb_entry <= {head_half, tap_level, tap_fields[3:0]};
    inc_msb_error <= tap_gray[1] ^ head_bits[1];
    inc_lsb_error <= tap_gray[0] ^ head_bits[0];
  end

  // ==========================================================================
  // Epoch validity
  // ==========================================================================

  // Words carry the half they arrived in, so the lock sees the boundary in
  // word order. Window ends of new-epoch words close the validation period.
  assign new_epoch_word = compare_word & (head_half != last_half);
  assign late_window    = compare_word & window_end & validation_open & (head_half == half);
  // The epoch unit reads this only after the boundary, when the register is
  // already set, so the boundary itself stays off the path into the fit.
  assign validating     = validation_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_valid        <= lane_rst_n;
      retired_valid      <= 1'b0;
      validation_open    <= 1'b0;
      validation_windows <= 1'b0;
      last_half          <= half;
    end else if (!lane_rst_n) begin
      // A boundary passed in reset retires an epoch that the reset touched,
      // and last_half follows half, so no new-epoch word comes to clear it.
      epoch_valid        <= 1'b0;
      retired_valid      <= retired_valid & ~validation_open & ~epoch_boundary;
      validation_open    <= 1'b0;
      validation_windows <= 1'b0;
      last_half          <= half;
    end else begin
      if (new_epoch_word) begin
        last_half     <= head_half;
        epoch_valid   <= ~hold_fail;
        retired_valid <= epoch_valid & ~(hold_fail & late_window);
      end else if (hold_fail) begin
        epoch_valid   <= 1'b0;
        retired_valid <= retired_valid & ~late_window;
      end
      if (epoch_boundary) begin
        validation_open    <= 1'b1;
        validation_windows <= 1'b0;
      end else if (late_window) begin
        validation_open    <= ~validation_windows;
        validation_windows <= 1'b1;
      end
    end
  end

endmodule
