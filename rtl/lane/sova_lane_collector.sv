// ----------------------------------------------------------------------------
// sova_lane_collector.sv
// Reorder buffer releasing three decisions per cycle
// ----------------------------------------------------------------------------

module sova_lane_collector #(
  parameter int WINDOW_DEPTH = 10
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      dec_write,
  input  logic [3:0]      dec_thread,
  input  logic [3:0][4:0] dec_row,
  input  logic [3:0][1:0] dec_column,
  input  logic [3:0]      dec_valid,
  input  logic [3:0][15:0] dec_data,

  output logic            block_next,
  output logic            row_valid,
  output logic [2:0][15:0] row_data
);

  localparam int D = WINDOW_DEPTH;

  // Payload row r of block k is read 2D + 130 cycles after the distributor
  // writes row 0 of block 0, counted from the same reset release.
  localparam int FIRST_READ = 2 * D + 130;
  localparam int LEAD = 176 - FIRST_READ;

  // Rows 0 to 4 of a block are still waiting to be read when the next block
  // of the same slice, on the other thread, writes them, so those rows have
  // one copy per thread. Later rows are shared.
  localparam int COPY_ROWS = 5;
  localparam int ROWS = 22 + COPY_ROWS;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst_n_1;
  logic rst_n_2;

  always_ff @(posedge clk) begin
    rst_n_1 <= rst_n;
    rst_n_2 <= rst_n_1;
  end

  // ==========================================================================
  // Storage, one region per slice
  // ==========================================================================

  logic [15:0] slot [4][ROWS][3];
  logic        present [4][ROWS];

  for (genvar s = 0; s < 4; s++) begin : g_region
    logic [4:0] target_row;

    assign target_row = (dec_thread[s] && dec_row[s] < 5'(COPY_ROWS)) ? dec_row[s] + 5'd22 : dec_row[s];

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic hit;

      assign hit = dec_write[s] && (target_row == 5'(r));

      for (genvar i = 0; i < 3; i++) begin : g_slot
        logic slot_write;

        assign slot_write = hit && (dec_column[s] == 2'(i));

        always_ff @(posedge clk) begin
          if (slot_write) begin
            slot[s][r][i] <= dec_data[s];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (hit && dec_column[s] == 2'd0) begin
          present[s][r] <= dec_valid[s];
        end
      end
    end
  end

  // ==========================================================================
  // Read schedule
  // ==========================================================================
  // block is k mod 8 of the block being read. The counters start LEAD cycles
  // into block -7, and running is set when block 0 arrives.

  logic [4:0] phase;
  logic [2:0] block;
  logic       running;

  always_ff @(posedge clk) begin
    if (!rst_n_2) begin
      phase <= 5'(LEAD % 22);
      block <= 3'(LEAD / 22);
      running <= 1'b0;
    end
    else begin
      if (phase == 5'd21) begin
        phase <= 5'd0;
        block <= block + 3'd1;
      end
      else begin
        phase <= phase + 5'd1;
      end
      if (phase == 5'd21 && block == 3'd7) begin
        running <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Row read
  // ==========================================================================

  logic [1:0] read_slice;
  logic [4:0] read_row;

  assign read_slice = block[1:0];
  assign read_row = (block[2] && phase < 5'(COPY_ROWS)) ? phase + 5'd22 : phase;
  assign block_next = running && (phase == 5'd0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      row_data[i] <= slot[read_slice][read_row][i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_2) begin
      row_valid <= 1'b0;
    end
    else begin
      row_valid <= running && present[read_slice][read_row];
    end
  end

endmodule
