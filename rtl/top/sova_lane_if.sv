// ----------------------------------------------------------------------------
// sova_lane_if.sv
// Lane pin registers, reset, tap FIFO and channel
// ----------------------------------------------------------------------------

module sova_lane_if (
  input  logic         lclk,
  input  logic         lrst_n,
  input  logic         cclk,
  input  logic         core_rst_n,

  // lane pins
  input  logic [17:0]  smp_data,
  input  logic         smp_valid,
  output logic [35:0]  llr_data,
  output logic         llr_valid,
  output logic [2:0]   llr_tap,

  // lane partition
  output logic         lane_rst_n,
  output logic [17:0]  lane_smp_data,
  output logic         lane_smp_valid,
  input  logic [35:0]  lane_llr_data,
  input  logic         lane_llr_valid,
  input  logic [2:0]   lane_llr_tap,
  input  logic [15:0]  lane_tap_data,
  input  logic         lane_tap_valid,
  output logic         lane_cfg_valid,
  output logic         lane_cfg_write,
  output logic [7:0]   lane_cfg_addr,
  output logic [31:0]  lane_cfg_wdata,
  input  logic [31:0]  lane_cfg_rdata,

  // core clock side
  output logic         core_lane_rst_n,
  output logic         core_tap_valid,
  output logic [15:0]  core_tap_data,
  input  logic         chan_start,
  input  logic         chan_write,
  input  logic [7:0]   chan_addr,
  input  logic [31:0]  chan_wdata,
  output logic         chan_done,
  output logic         chan_error,
  output logic [31:0]  chan_rdata
);

  logic       lane_core_rst_n;
  logic       core_lane_sync_n;
  logic       lane_if_rst_n;
  logic       core_if_rst_n;
  logic [5:0] lane_rst_delay;
  logic       tap_wr_rst_n;

  // overflow is kept local, TAP_STATUS has no path to it
  /* verilator lint_off UNUSEDSIGNAL */
  logic       tap_overflow;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Resets
  // ==========================================================================

  sova_reset_sync u_rst_sync (
    .clk       (lclk),
    .rst_in_n  (lrst_n),
    .rst_out_n (lane_rst_n)
  );

  sova_sync u_core_rst_sync (
    .clk (lclk),
    .d   (core_rst_n),
    .q   (lane_core_rst_n)
  );

  sova_sync u_lane_rst_sync (
    .clk (cclk),
    .d   (lane_rst_n),
    .q   (core_lane_sync_n)
  );

  // The core sees the lane reset one cycle after the interface, so a tap is
  // never presented while the core sees the lane in reset.
  always_ff @(posedge cclk) begin
    core_lane_rst_n <= core_lane_sync_n;
  end

  // interface resets, either domain
  assign lane_if_rst_n = lane_rst_n && lane_core_rst_n;
  assign core_if_rst_n = core_rst_n && core_lane_sync_n;

  // The tap write pointer enters a lane reset six cycles late, so the read
  // side is already held in reset when the zeroed pointer reaches it and
  // pops nothing stale.
  always_ff @(posedge lclk) begin
    lane_rst_delay <= {lane_rst_delay[4:0], lane_rst_n};
  end

  assign tap_wr_rst_n = lane_rst_delay[5] && lane_core_rst_n;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  always_ff @(posedge lclk) begin
    lane_smp_data  <= smp_data;
    lane_smp_valid <= smp_valid;
    llr_data       <= lane_llr_data;
  end

  always_ff @(posedge lclk) begin
    if (!lane_rst_n) begin
      llr_valid <= 1'b0;
      llr_tap   <= '0;
    end else begin
      llr_valid <= lane_llr_valid;
      llr_tap   <= lane_llr_tap;
    end
  end

  // ==========================================================================
  // Tap FIFO
  // ==========================================================================

  sova_tap_fifo u_tap_fifo (
    .wr_clk   (lclk),
    .wr_rst_n (tap_wr_rst_n),
    .wr_valid (lane_tap_valid),
    .wr_data  (lane_tap_data),
    .overflow (tap_overflow),
    .rd_clk   (cclk),
    .rd_rst_n (core_if_rst_n),
    .rd_valid (core_tap_valid),
    .rd_data  (core_tap_data)
  );

  // ==========================================================================
  // Configuration channel
  // ==========================================================================

  sova_cfg_channel u_cfg_channel (
    .core_clk      (cclk),
    .core_rst_n    (core_rst_n),
    .core_if_rst_n (core_if_rst_n),
    .start         (chan_start),
    .write         (chan_write),
    .addr          (chan_addr),
    .wdata         (chan_wdata),
    .done          (chan_done),
    .error         (chan_error),
    .rdata         (chan_rdata),
    .lane_clk      (lclk),
    .lane_if_rst_n (lane_if_rst_n),
    .cfg_valid     (lane_cfg_valid),
    .cfg_write     (lane_cfg_write),
    .cfg_addr      (lane_cfg_addr),
    .cfg_wdata     (lane_cfg_wdata),
    .cfg_rdata     (lane_cfg_rdata)
  );

endmodule
