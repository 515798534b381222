// ----------------------------------------------------------------------------
// sova_lane_slice.sv
// Four-state SOVA slice shared by two threads
// ----------------------------------------------------------------------------

module sova_lane_slice #(
  parameter int WINDOW_DEPTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             busy,
  input  logic [15:0][5:0] target,

  input  logic [5:0]       feed_sample,
  input  logic             feed_erase,
  input  logic             feed_start,
  input  logic             feed_emit,
  input  logic             feed_thread,
  input  logic [4:0]       feed_row,
  input  logic [1:0]       feed_column,
  input  logic             feed_valid,

  output logic             out_write,
  output logic             out_thread,
  output logic [4:0]       out_row,
  output logic [1:0]       out_column,
  output logic             out_valid,
  output logic [15:0]      out_data
);

  localparam int D = WINDOW_DEPTH;
  localparam int KEPT = D - 1;
  localparam int TAG = 9;

  // ==========================================================================
  // Reset and clock gate
  // ==========================================================================

  logic rst_n_q;
  logic slice_clk;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  sova_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy | ~rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  // tag is {thread, row, column, valid}
  logic [TAG-1:0] tag_feed;
  logic [TAG-1:0] tag_metric;
  logic [TAG-1:0] tag_sum;
  logic [TAG-1:0] tag_select;
  logic [TAG-1:0] tag_exchange;
  logic           emit_feed;
  logic           emit_metric;
  logic           emit_sum;
  logic           emit_select;
  logic           emit_exchange;
  logic           start_feed;
  logic           start_metric;

  always_ff @(posedge slice_clk) begin
    tag_feed <= {feed_thread, feed_row, feed_column, feed_valid};
    tag_metric <= tag_feed;
    tag_sum <= tag_metric;
    tag_select <= tag_sum;
    tag_exchange <= tag_select;
    start_feed <= feed_start;
    start_metric <= start_feed;
  end

  always_ff @(posedge slice_clk) begin
    if (!rst_n_q) begin
      emit_feed <= 1'b0;
      emit_metric <= 1'b0;
      emit_sum <= 1'b0;
      emit_select <= 1'b0;
      emit_exchange <= 1'b0;
      out_write <= 1'b0;
    end
    else begin
      emit_feed <= feed_emit;
      emit_metric <= emit_feed;
      emit_sum <= emit_metric;
      emit_select <= emit_sum;
      emit_exchange <= emit_select;
      out_write <= emit_exchange;
    end
  end

  always_ff @(posedge slice_clk) begin
    {out_thread, out_row, out_column, out_valid} <= tag_exchange;
  end

  // ==========================================================================
  // Branch metrics
  // ==========================================================================

  logic [5:0]       sample_feed;
  logic             erase_feed;
  logic [15:0][5:0] metric;
  logic [15:0][5:0] metric_q;

  always_ff @(posedge slice_clk) begin
    sample_feed <= feed_sample;
    erase_feed <= feed_erase;
  end

  // index m = 4p + s, as the target registers
  for (genvar m = 0; m < 16; m++) begin : g_metric
    logic [6:0] error;
    logic [5:0] size;

    assign error = {sample_feed[5], sample_feed} - {target[m][5], target[m]};
    assign size = error[6] ? -error[5:0] : error[5:0];
    assign metric[m] = erase_feed ? 6'd0 : size;
  end

  always_ff @(posedge slice_clk) begin
    metric_q <= metric;
  end

  // ==========================================================================
  // Add-compare-select, group A to group B
  // ==========================================================================
  // The two threads alternate between the register groups. Group A holds a
  // thread's path metrics, decisions and exchange registers after a symbol,
  // group B the other thread's candidates and copies of its decisions and
  // exchange registers. The split is uneven: A to B carries the add, the
  // best-state search with the pick of its decisions and plain copies, B to
  // A the compare, the select and the register exchange. The scheduled
  // clock offset (B early, A late) serves B to A and keeps the plain copies
  // hold-safe.

  logic [3:0][8:0]  metric_a;
  logic [3:0][1:0]  survivor_a;
  logic [3:0][1:0]  rival_msb_a;
  logic [3:0][1:0]  rival_lsb_a;
  logic [3:0][6:0]  delta_msb_a;
  logic [3:0][6:0]  delta_lsb_a;
  logic [15:0]      entry_a [4][KEPT];

  logic [15:0][8:0] candidate;
  logic [15:0][8:0] candidate_b;
  logic [3:0][1:0]  survivor_b;
  logic [3:0][1:0]  rival_msb_b;
  logic [3:0][1:0]  rival_lsb_b;
  logic [3:0][6:0]  delta_msb_b;
  logic [3:0][6:0]  delta_lsb_b;
  logic [15:0]      entry_b [4][KEPT];
  logic [1:0]       best;
  logic [1:0]       final_survivor_b;
  logic [1:0]       final_rival_msb_b;
  logic [1:0]       final_rival_lsb_b;
  logic [6:0]       final_delta_msb_b;
  logic [6:0]       final_delta_lsb_b;

  // candidates, m = 4p + s
  for (genvar m = 0; m < 16; m++) begin : g_candidate
    logic [8:0] origin;

    assign origin = start_metric ? 9'd0 : metric_a[m / 4];
    assign candidate[m] = origin + {3'd0, metric_q[m]};
  end

  // best state, lowest index on a tie
  // differences whose sign alone is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] best_10;
  logic [8:0] best_32;
  logic [8:0] best_20;
  logic [8:0] best_30;
  logic [8:0] best_21;
  logic [8:0] best_31;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       best_low;
  logic       best_high;
  logic       best_upper;

  assign best_10 = metric_a[1] - metric_a[0];
  assign best_32 = metric_a[3] - metric_a[2];
  assign best_20 = metric_a[2] - metric_a[0];
  assign best_30 = metric_a[3] - metric_a[0];
  assign best_21 = metric_a[2] - metric_a[1];
  assign best_31 = metric_a[3] - metric_a[1];
  assign best_low = best_10[8];
  assign best_high = best_32[8];

  assign best_upper = best_low ? (best_high ? best_31[8] : best_21[8]) : (best_high ? best_30[8] : best_20[8]);

  assign best = best_upper ? {1'b1, best_high} : {1'b0, best_low};

  always_ff @(posedge slice_clk) begin
    candidate_b <= candidate;
    survivor_b <= survivor_a;
    rival_msb_b <= rival_msb_a;
    rival_lsb_b <= rival_lsb_a;
    delta_msb_b <= delta_msb_a;
    delta_lsb_b <= delta_lsb_a;
  end

  // decisions of the best state, for entry D
  always_ff @(posedge slice_clk) begin
    final_survivor_b <= survivor_a[best];
    final_rival_msb_b <= rival_msb_a[best];
    final_rival_lsb_b <= rival_lsb_a[best];
    final_delta_msb_b <= delta_msb_a[best];
    final_delta_lsb_b <= delta_lsb_a[best];
  end

  always_ff @(posedge slice_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < KEPT; i++) begin
        entry_b[s][i] <= entry_a[s][i];
      end
    end
  end

  // ==========================================================================
  // Add-compare-select, group B to group A
  // ==========================================================================

  logic [3:0][8:0] metric_next;
  logic [3:0][1:0] survivor_next;
  logic [3:0][1:0] rival_msb_next;
  logic [3:0][1:0] rival_lsb_next;
  logic [3:0][6:0] delta_msb_next;
  logic [3:0][6:0] delta_lsb_next;

  for (genvar s = 0; s < 4; s++) begin : g_select
    logic [3:0][8:0] c;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0]      diff_10;
    logic [8:0]      diff_32;
    logic [8:0]      diff_20;
    logic [8:0]      diff_30;
    logic [8:0]      diff_21;
    logic [8:0]      diff_31;
    logic            win_01;
    logic            win_23;
    logic [8:0]      cross_msb;
    logic            upper;
    logic [1:0]      lower_index;
    logic [1:0]      upper_index;
    logic            win_03;
    logic            win_12;
    logic [1:0]      outer_index;
    logic [1:0]      inner_index;
    logic [8:0]      cross_lsb;
    /* verilator lint_on UNUSEDSIGNAL */
    logic            outer;

    for (genvar p = 0; p < 4; p++) begin : g_column
      assign c[p] = candidate_b[4 * p + s];
    end

    // pairwise differences, sign set when the higher index is smaller
    assign diff_10 = c[1] - c[0];
    assign diff_32 = c[3] - c[2];
    assign diff_20 = c[2] - c[0];
    assign diff_30 = c[3] - c[0];
    assign diff_21 = c[2] - c[1];
    assign diff_31 = c[3] - c[1];

    // survivor and MSB rival from the pairs {0,1} and {2,3}
    assign win_01 = diff_10[8];
    assign win_23 = diff_32[8];
    assign lower_index = {1'b0, win_01};
    assign upper_index = {1'b1, win_23};

    always_comb begin
      case ({win_01, win_23})
        2'b00:   cross_msb = diff_20;
        2'b01:   cross_msb = diff_30;
        2'b10:   cross_msb = diff_21;
        default: cross_msb = diff_31;
      endcase
    end

    assign upper = cross_msb[8];
    assign survivor_next[s] = upper ? upper_index : lower_index;
    assign rival_msb_next[s] = upper ? lower_index : upper_index;
    assign delta_msb_next[s] = upper ? -cross_msb[6:0] : cross_msb[6:0];

    // LSB rival from the Gray pairs {0,3} and {1,2}
    assign win_03 = diff_30[8];
    assign win_12 = diff_21[8];
    assign outer_index = win_03 ? 2'd3 : 2'd0;
    assign inner_index = win_12 ? 2'd2 : 2'd1;

    always_comb begin
      case ({win_12, win_03})
        2'b00:   cross_lsb = diff_10;
        2'b01:   cross_lsb = diff_31;
        2'b10:   cross_lsb = diff_20;
        default: cross_lsb = diff_32;
      endcase
    end

    assign outer = survivor_next[s][1] ~^ survivor_next[s][0];
    assign rival_lsb_next[s] = outer ? inner_index : outer_index;
    assign delta_lsb_next[s] = cross_lsb[8] ? -cross_lsb[6:0] : cross_lsb[6:0];

    assign metric_next[s] = c[survivor_next[s]];
  end

  always_ff @(posedge slice_clk) begin
    metric_a <= metric_next;
    survivor_a <= survivor_next;
    rival_msb_a <= rival_msb_next;
    rival_lsb_a <= rival_lsb_next;
    delta_msb_a <= delta_msb_next;
    delta_lsb_a <= delta_lsb_next;
  end

  // ==========================================================================
  // Register exchange
  // ==========================================================================
  // The exchange runs one symbol behind the path metrics: it applies the
  // decisions of symbol j, carried over to group B, to the registers of
  // symbol j - 1. Entry D is built for the best state only, straight into
  // the output register, so only entries 1 to D - 1 are stored.

  function automatic logic [15:0] exchange(
    input logic [15:0] entry,
    input logic        rival_msb_gray,
    input logic        rival_lsb_gray,
    input logic [6:0]  delta_msb,
    input logic [6:0]  delta_lsb
  );
    logic [1:0] level;
    logic [6:0] rel_msb;
    logic [6:0] rel_lsb;
    logic       flip_msb;
    logic       flip_lsb;

    level = entry[15:14];
    rel_msb = entry[13:7];
    rel_lsb = entry[6:0];
    flip_msb = level[1] ^ rival_msb_gray;
    flip_lsb = level[1] ^ level[0] ^ rival_lsb_gray;
    if (flip_msb && delta_msb < rel_msb) begin
      rel_msb = delta_msb;
    end
    if (flip_lsb && delta_lsb < rel_lsb) begin
      rel_lsb = delta_lsb;
    end
    return {level, rel_msb, rel_lsb};
  endfunction

  logic [15:0] entry_next [4][KEPT];

  for (genvar s = 0; s < 4; s++) begin : g_exchange
    assign entry_next[s][0] = {survivor_b[s], delta_msb_b[s], delta_lsb_b[s]};

    for (genvar i = 1; i < KEPT; i++) begin : g_entry
      assign entry_next[s][i] = exchange(
        entry_b[survivor_b[s]][i - 1],
        entry_b[rival_msb_b[s]][i - 1][15],
        ^entry_b[rival_lsb_b[s]][i - 1][15:14],
        delta_msb_b[s],
        delta_lsb_b[s]
      );
    end
  end

  always_ff @(posedge slice_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < KEPT; i++) begin
        entry_a[s][i] <= entry_next[s][i];
      end
    end
  end

  // decision of the best state, entry D
  always_ff @(posedge slice_clk) begin
    out_data <= exchange(
      entry_b[final_survivor_b][KEPT - 1],
      entry_b[final_rival_msb_b][KEPT - 1][15],
      ^entry_b[final_rival_lsb_b][KEPT - 1][15:14],
      final_delta_msb_b,
      final_delta_lsb_b
    );
  end

endmodule
