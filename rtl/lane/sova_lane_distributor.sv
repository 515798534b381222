// ----------------------------------------------------------------------------
// sova_lane_distributor.sv
// Sample buffers and symbol feed for the slices
// ----------------------------------------------------------------------------

module sova_lane_distributor #(
  parameter int WINDOW_DEPTH = 10
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [17:0]     smp_data,
  input  logic            smp_valid,

  output logic [3:0]      busy,
  output logic [3:0][5:0] feed_sample,
  output logic [3:0]      feed_erase,
  output logic [3:0]      feed_start,
  output logic [3:0]      feed_emit,
  output logic [3:0]      feed_thread,
  output logic [3:0][4:0] feed_row,
  output logic [3:0][1:0] feed_column,
  output logic [3:0]      feed_valid
);

  localparam int D = WINDOW_DEPTH;
  localparam int LENGTH = 72 + D;
  localparam int ROWS = (LENGTH + 2) / 3;
  localparam int LAST_ROW = (LENGTH - 1) / 3;
  localparam int LAST_COLUMN = (LENGTH - 1) % 3;
  localparam int EMIT_ROW = (D + 6) / 3;
  localparam int EMIT_COLUMN = (D + 6) % 3;

  // slice pipeline behind the last feed of a block
  localparam int DRAIN = 6;

  // ==========================================================================
  // Reset and input registers
  // ==========================================================================

  logic        rst_n_1;
  logic        rst_n_2;
  logic [17:0] data_q;
  logic        valid_q;

  always_ff @(posedge clk) begin
    rst_n_1 <= rst_n;
    rst_n_2 <= rst_n_1;
    data_q <= smp_data;
    valid_q <= smp_valid;
  end

  // ==========================================================================
  // Block schedule
  // ==========================================================================
  // phase counts the 22 cycles of a block and block is k mod 8. The counters
  // start two cycles before lane cycle 0, so that rows 0 and 1 of block 0
  // hold the erased symbols n = -6 to -1.

  logic [4:0] phase;
  logic [2:0] block;
  logic       live;

  always_ff @(posedge clk) begin
    if (!rst_n_2) begin
      phase <= 5'd0;
      block <= 3'd0;
      live <= 1'b0;
    end
    else begin
      if (phase == 5'd21) begin
        phase <= 5'd0;
        block <= block + 3'd1;
      end
      else begin
        phase <= phase + 5'd1;
      end
      if (phase == 5'd1) begin
        live <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Thread buffers
  // ==========================================================================
  // Buffer b holds rows 0 to 21 of the block with k mod 8 = b, written in
  // the block's own 22 cycles. The tail of block k is the head of block
  // k + 1, so it is read from buffer b + 1 and never stored twice.

  logic [5:0] sample [8][22][3];
  logic       present [8][22];
  logic       row_write [8][22];

  for (genvar b = 0; b < 8; b++) begin : g_buffer
    for (genvar r = 0; r < 22; r++) begin : g_row
      assign row_write[b][r] = (block == 3'(b)) && (phase == 5'(r));

      always_ff @(posedge clk) begin
        if (row_write[b][r]) begin
          present[b][r] <= valid_q & live;
          sample[b][r][0] <= data_q[5:0];
          sample[b][r][1] <= data_q[11:6];
          sample[b][r][2] <= data_q[17:12];
        end
      end
    end
  end

  // ==========================================================================
  // Thread positions
  // ==========================================================================
  // Thread t of slice s reads buffer s + 4t and, in the tail, the buffer
  // after it. It starts at phase 1 + t, one cycle after row 0 is written,
  // and reads one position every second cycle, so thread 0 owns the odd
  // phases and thread 1 the even ones.

  logic       odd;
  logic [4:0] row [8];
  logic [1:0] column [8];
  logic [7:0] run;
  logic [2:0] drain [8];
  logic [7:0] start;
  logic [7:0] feeding;
  logic [7:0] last;

  assign odd = phase[0];

  for (genvar b = 0; b < 8; b++) begin : g_thread
    localparam bit THREAD = 1'(b / 4);

    assign start[b] = (block == 3'(b)) && (phase == 5'(1 + THREAD));
    assign feeding[b] = start[b] | (run[b] & (odd ^ THREAD));
    assign last[b] = run[b] && (row[b] == 5'(LAST_ROW)) && (column[b] == 2'(LAST_COLUMN));

    always_ff @(posedge clk) begin
      if (!rst_n_2) begin
        run[b] <= 1'b0;
        drain[b] <= 3'd0;
      end
      else begin
        if (start[b]) begin
          run[b] <= 1'b1;
        end
        else if (feeding[b] && last[b]) begin
          run[b] <= 1'b0;
        end
        if (feeding[b] && last[b]) begin
          drain[b] <= 3'(DRAIN);
        end
        else if (drain[b] != 3'd0) begin
          drain[b] <= drain[b] - 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start[b]) begin
        row[b] <= 5'd0;
        column[b] <= 2'd1;
      end
      else if (feeding[b]) begin
        if (column[b] == 2'd2) begin
          row[b] <= row[b] + 5'd1;
          column[b] <= 2'd0;
        end
        else begin
          column[b] <= column[b] + 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Slice feed
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_feed
    localparam int OWN_0 = s;
    localparam int OWN_1 = s + 4;
    localparam int NEXT_0 = (s + 1) % 8;
    localparam int NEXT_1 = (s + 5) % 8;

    logic       thread;
    logic [2:0] b;
    logic       first;
    logic [4:0] at_row;
    logic [1:0] at_column;
    logic       emit;
    logic [4:0] payload_row;
    logic [1:0] payload_column;
    logic       borrow;

    assign thread = ~odd;
    assign b = {thread, 2'(s)};
    assign first = start[b];
    assign at_row = first ? 5'd0 : row[b];
    assign at_column = first ? 2'd0 : column[b];

    // payload index q = j - D - 6 as row and column
    if (EMIT_COLUMN == 0) begin : g_aligned
      assign emit = at_row >= 5'(EMIT_ROW);
      assign borrow = 1'b0;
    end
    else begin : g_offset
      assign emit = (at_row > 5'(EMIT_ROW)) || ((at_row == 5'(EMIT_ROW)) && (at_column >= 2'(EMIT_COLUMN)));
      assign borrow = at_column < 2'(EMIT_COLUMN);
    end

    assign payload_row = at_row - 5'(EMIT_ROW) - {4'd0, borrow};
    assign payload_column = borrow ? at_column + 2'(3 - EMIT_COLUMN) : at_column - 2'(EMIT_COLUMN);

    // rows of the thread's block: its own buffer, then the next one's head
    logic [5:0] window_sample [2][ROWS][3];
    logic       window_present [2][ROWS];

    for (genvar r = 0; r < ROWS; r++) begin : g_window
      for (genvar i = 0; i < 3; i++) begin : g_position
        if (r < 22) begin : g_own
          assign window_sample[0][r][i] = sample[OWN_0][r][i];
          assign window_sample[1][r][i] = sample[OWN_1][r][i];
        end
        else begin : g_next
          assign window_sample[0][r][i] = sample[NEXT_0][r - 22][i];
          assign window_sample[1][r][i] = sample[NEXT_1][r - 22][i];
        end
      end

      if (r < 22) begin : g_own
        assign window_present[0][r] = present[OWN_0][r];
        assign window_present[1][r] = present[OWN_1][r];
      end
      else begin : g_next
        assign window_present[0][r] = present[NEXT_0][r - 22];
        assign window_present[1][r] = present[NEXT_1][r - 22];
      end
    end

    assign feed_sample[s] = window_sample[thread][at_row][at_column];
    assign feed_erase[s] = ~window_present[thread][at_row];
    assign feed_start[s] = first;
    assign feed_emit[s] = feeding[b] & emit;
    assign feed_thread[s] = thread;
    assign feed_row[s] = payload_row;
    assign feed_column[s] = payload_column;
    assign feed_valid[s] = window_present[thread][payload_row + 5'd2];

    assign busy[s] = start[s] | start[s + 4] | run[s] | run[s + 4] | (drain[s] != 3'd0) | (drain[s + 4] != 3'd0);
  end

endmodule
