// ----------------------------------------------------------------------------
// sova_lane.sv
// Lane partition of the SOVA detector
// ----------------------------------------------------------------------------

module sova_lane #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic        lclk,
  input  logic        rst_n,

  input  logic [17:0] smp_data,
  input  logic        smp_valid,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  output logic [35:0] llr_data,
  output logic        llr_valid,
  output logic [2:0]  llr_tap,
  output logic [15:0] tap_data,
  output logic        tap_valid,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata
);

  // chains are stitched at scan insertion
  assign scan_out = 4'd0;

  // ==========================================================================
  // Reset input register
  // ==========================================================================

  logic rst_n_q;

  always_ff @(posedge lclk) begin
    rst_n_q <= rst_n;
  end

  // ==========================================================================
  // Distributor
  // ==========================================================================

  logic [3:0]       busy;
  logic [3:0][5:0]  feed_sample;
  logic [3:0]       feed_erase;
  logic [3:0]       feed_start;
  logic [3:0]       feed_emit;
  logic [3:0]       feed_thread;
  logic [3:0][4:0]  feed_row;
  logic [3:0][1:0]  feed_column;
  logic [3:0]       feed_valid;

  sova_lane_distributor #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_distributor (
    .clk         (lclk),
    .rst_n       (rst_n_q),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .busy        (busy),
    .feed_sample (feed_sample),
    .feed_erase  (feed_erase),
    .feed_start  (feed_start),
    .feed_emit   (feed_emit),
    .feed_thread (feed_thread),
    .feed_row    (feed_row),
    .feed_column (feed_column),
    .feed_valid  (feed_valid)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [15:0][5:0] target;
  logic [3:0]       dec_write;
  logic [3:0]       dec_thread;
  logic [3:0][4:0]  dec_row;
  logic [3:0][1:0]  dec_column;
  logic [3:0]       dec_valid;
  logic [3:0][15:0] dec_data;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    sova_lane_slice #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_slice (
      .clk         (lclk),
      .rst_n       (rst_n_q),
      .scan_en     (scan_en),
      .busy        (busy[s]),
      .target      (target),
      .feed_sample (feed_sample[s]),
      .feed_erase  (feed_erase[s]),
      .feed_start  (feed_start[s]),
      .feed_emit   (feed_emit[s]),
      .feed_thread (feed_thread[s]),
      .feed_row    (feed_row[s]),
      .feed_column (feed_column[s]),
      .feed_valid  (feed_valid[s]),
      .out_write   (dec_write[s]),
      .out_thread  (dec_thread[s]),
      .out_row     (dec_row[s]),
      .out_column  (dec_column[s]),
      .out_valid   (dec_valid[s]),
      .out_data    (dec_data[s])
    );
  end

  // ==========================================================================
  // Collector
  // ==========================================================================

  logic             block_next;
  logic             row_valid;
  logic [2:0][15:0] row_data;

  sova_lane_collector #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_collector (
    .clk        (lclk),
    .rst_n      (rst_n_q),
    .dec_write  (dec_write),
    .dec_thread (dec_thread),
    .dec_row    (dec_row),
    .dec_column (dec_column),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .block_next (block_next),
    .row_valid  (row_valid),
    .row_data   (row_data)
  );

  // ==========================================================================
  // LLR map and tap
  // ==========================================================================

  logic [31:0][15:0] active;

  sova_lane_map u_map (
    .clk       (lclk),
    .rst_n     (rst_n_q),
    .active    (active),
    .row_valid (row_valid),
    .row_data  (row_data),
    .llr_valid (llr_valid),
    .llr_data  (llr_data)
  );

  sova_lane_tap u_tap (
    .clk       (lclk),
    .rst_n     (rst_n_q),
    .row_valid (row_valid),
    .row_data  (row_data),
    .llr_tap   (llr_tap),
    .tap_valid (tap_valid),
    .tap_data  (tap_data)
  );

  // ==========================================================================
  // Configuration target
  // ==========================================================================

  sova_lane_config #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_config (
    .clk        (lclk),
    .rst_n      (rst_n_q),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .block_next (block_next),
    .target     (target),
    .active     (active)
  );

endmodule
