// ----------------------------------------------------------------------------
// sova_top.sv
// Four-lane SOVA detector top level
// ----------------------------------------------------------------------------

module sova_top (
  // lane 0
  input  logic         lclk0,
  input  logic         lrst0_n,
  input  logic [17:0]  smp0_data,
  input  logic         smp0_valid,
  output logic [35:0]  llr0_data,
  output logic         llr0_valid,
  output logic [2:0]   llr0_tap,

  // lane 1
  input  logic         lclk1,
  input  logic         lrst1_n,
  input  logic [17:0]  smp1_data,
  input  logic         smp1_valid,
  output logic [35:0]  llr1_data,
  output logic         llr1_valid,
  output logic [2:0]   llr1_tap,

  // lane 2
  input  logic         lclk2,
  input  logic         lrst2_n,
  input  logic [17:0]  smp2_data,
  input  logic         smp2_valid,
  output logic [35:0]  llr2_data,
  output logic         llr2_valid,
  output logic [2:0]   llr2_tap,

  // lane 3
  input  logic         lclk3,
  input  logic         lrst3_n,
  input  logic [17:0]  smp3_data,
  input  logic         smp3_valid,
  output logic [35:0]  llr3_data,
  output logic         llr3_valid,
  output logic [2:0]   llr3_tap,

  // corrected decisions
  input  logic [7:0]   fec_dec,
  input  logic         fec_valid,

  // core and host clocks
  input  logic         cclk,
  input  logic         crst_n,
  input  logic         hclk,
  input  logic         hrst_n,

  // AHB-Lite
  input  logic         ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_lane_in,
  output logic [15:0]  scan_lane_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_core_in,
  output logic [3:0]   scan_core_out,
  input  logic         scan_host_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         scan_host_out
);

  // lane side
  logic [3:0]         lane_rst_n;
  logic [17:0]        lane_smp_data  [4];
  logic [3:0]         lane_smp_valid;
  logic [35:0]        lane_llr_data  [4];
  logic [3:0]         lane_llr_valid;
  logic [2:0]         lane_llr_tap   [4];
  logic [15:0]        lane_tap_data  [4];
  logic [3:0]         lane_tap_valid;
  logic [3:0]         lane_cfg_valid;
  logic [3:0]         lane_cfg_write;
  logic [7:0]         lane_cfg_addr  [4];
  logic [31:0]        lane_cfg_wdata [4];
  logic [31:0]        lane_cfg_rdata [4];

  // core side
  logic               core_rst_n;
  logic [3:0]         core_lane_rst_n;
  logic               host_core_rst_n;
  logic [3:0]         tap_valid;
  logic [63:0]        tap_data;
  logic               fec_valid_q;
  logic [7:0]         fec_dec_q;
  logic               irq;
  logic               irq_q;

  logic [3:0]         chan_start;
  logic               chan_write;
  logic [7:0]         chan_addr;
  logic [31:0]        chan_wdata;
  logic [3:0]         chan_done;
  logic [3:0]         chan_error;
  logic [127:0]       chan_rdata;

  logic               fit_cfg_valid;
  logic [1:0]         fit_cfg_lane;
  logic               fit_cfg_write;
  logic [7:0]         fit_cfg_addr;
  logic [31:0]        fit_cfg_wdata;
  logic               fit_cfg_done;
  logic               fit_cfg_error;

  logic               reg_valid;
  logic               reg_write;
  logic [15:0]        reg_addr;
  logic [31:0]        reg_wdata;
  logic               reg_done;
  logic [31:0]        reg_rdata;

  logic               host_lane_valid;
  logic [1:0]         host_lane_index;
  logic               host_lane_write;
  logic [7:0]         host_lane_addr;
  logic [31:0]        host_lane_wdata;
  logic               host_lane_done;
  logic               host_lane_error;
  logic [31:0]        host_lane_rdata;

  // host side
  logic               host_rst_n;
  logic               core_up;
  logic [3:0]         lane_up;
  logic               host_if_rst_n;
  logic               core_host_if_rst_n;
  logic               bridge_start;
  logic               bridge_write;
  logic [15:0]        bridge_addr;
  logic               bridge_done;
  logic               bridge_error;
  logic [31:0]        bridge_rdata;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  sova_lane_if u_lane_if0 (
    .lclk            (lclk0),
    .lrst_n          (lrst0_n),
    .cclk            (cclk),
    .core_rst_n      (core_rst_n),
    .smp_data        (smp0_data),
    .smp_valid       (smp0_valid),
    .llr_data        (llr0_data),
    .llr_valid       (llr0_valid),
    .llr_tap         (llr0_tap),
    .lane_rst_n      (lane_rst_n[0]),
    .lane_smp_data   (lane_smp_data[0]),
    .lane_smp_valid  (lane_smp_valid[0]),
    .lane_llr_data   (lane_llr_data[0]),
    .lane_llr_valid  (lane_llr_valid[0]),
    .lane_llr_tap    (lane_llr_tap[0]),
    .lane_tap_data   (lane_tap_data[0]),
    .lane_tap_valid  (lane_tap_valid[0]),
    .lane_cfg_valid  (lane_cfg_valid[0]),
    .lane_cfg_write  (lane_cfg_write[0]),
    .lane_cfg_addr   (lane_cfg_addr[0]),
    .lane_cfg_wdata  (lane_cfg_wdata[0]),
    .lane_cfg_rdata  (lane_cfg_rdata[0]),
    .core_lane_rst_n (core_lane_rst_n[0]),
    .core_tap_valid  (tap_valid[0]),
    .core_tap_data   (tap_data[16*0 +: 16]),
    .chan_start      (chan_start[0]),
    .chan_write      (chan_write),
    .chan_addr       (chan_addr),
    .chan_wdata      (chan_wdata),
    .chan_done       (chan_done[0]),
    .chan_error      (chan_error[0]),
    .chan_rdata      (chan_rdata[32*0 +: 32])
  );

  sova_lane u_lane0 (
    .lclk      (lclk0),
    .rst_n     (lane_rst_n[0]),
    .smp_data  (lane_smp_data[0]),
    .smp_valid (lane_smp_valid[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_lane_in[3:0]),
    .scan_out  (scan_lane_out[3:0]),
    .llr_data  (lane_llr_data[0]),
    .llr_valid (lane_llr_valid[0]),
    .llr_tap   (lane_llr_tap[0]),
    .tap_data  (lane_tap_data[0]),
    .tap_valid (lane_tap_valid[0]),
    .cfg_valid (lane_cfg_valid[0]),
    .cfg_write (lane_cfg_write[0]),
    .cfg_addr  (lane_cfg_addr[0]),
    .cfg_wdata (lane_cfg_wdata[0]),
    .cfg_rdata (lane_cfg_rdata[0])
  );

  sova_lane_if u_lane_if1 (
    .lclk            (lclk1),
    .lrst_n          (lrst1_n),
    .cclk            (cclk),
    .core_rst_n      (core_rst_n),
    .smp_data        (smp1_data),
    .smp_valid       (smp1_valid),
    .llr_data        (llr1_data),
    .llr_valid       (llr1_valid),
    .llr_tap         (llr1_tap),
    .lane_rst_n      (lane_rst_n[1]),
    .lane_smp_data   (lane_smp_data[1]),
    .lane_smp_valid  (lane_smp_valid[1]),
    .lane_llr_data   (lane_llr_data[1]),
    .lane_llr_valid  (lane_llr_valid[1]),
    .lane_llr_tap    (lane_llr_tap[1]),
    .lane_tap_data   (lane_tap_data[1]),
    .lane_tap_valid  (lane_tap_valid[1]),
    .lane_cfg_valid  (lane_cfg_valid[1]),
    .lane_cfg_write  (lane_cfg_write[1]),
    .lane_cfg_addr   (lane_cfg_addr[1]),
    .lane_cfg_wdata  (lane_cfg_wdata[1]),
    .lane_cfg_rdata  (lane_cfg_rdata[1]),
    .core_lane_rst_n (core_lane_rst_n[1]),
    .core_tap_valid  (tap_valid[1]),
    .core_tap_data   (tap_data[16*1 +: 16]),
    .chan_start      (chan_start[1]),
    .chan_write      (chan_write),
    .chan_addr       (chan_addr),
    .chan_wdata      (chan_wdata),
    .chan_done       (chan_done[1]),
    .chan_error      (chan_error[1]),
    .chan_rdata      (chan_rdata[32*1 +: 32])
  );

  sova_lane u_lane1 (
    .lclk      (lclk1),
    .rst_n     (lane_rst_n[1]),
    .smp_data  (lane_smp_data[1]),
    .smp_valid (lane_smp_valid[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_lane_in[7:4]),
    .scan_out  (scan_lane_out[7:4]),
    .llr_data  (lane_llr_data[1]),
    .llr_valid (lane_llr_valid[1]),
    .llr_tap   (lane_llr_tap[1]),
    .tap_data  (lane_tap_data[1]),
    .tap_valid (lane_tap_valid[1]),
    .cfg_valid (lane_cfg_valid[1]),
    .cfg_write (lane_cfg_write[1]),
    .cfg_addr  (lane_cfg_addr[1]),
    .cfg_wdata (lane_cfg_wdata[1]),
    .cfg_rdata (lane_cfg_rdata[1])
  );

  sova_lane_if u_lane_if2 (
    .lclk            (lclk2),
    .lrst_n          (lrst2_n),
    .cclk            (cclk),
    .core_rst_n      (core_rst_n),
    .smp_data        (smp2_data),
    .smp_valid       (smp2_valid),
    .llr_data        (llr2_data),
    .llr_valid       (llr2_valid),
    .llr_tap         (llr2_tap),
    .lane_rst_n      (lane_rst_n[2]),
    .lane_smp_data   (lane_smp_data[2]),
    .lane_smp_valid  (lane_smp_valid[2]),
    .lane_llr_data   (lane_llr_data[2]),
    .lane_llr_valid  (lane_llr_valid[2]),
    .lane_llr_tap    (lane_llr_tap[2]),
    .lane_tap_data   (lane_tap_data[2]),
    .lane_tap_valid  (lane_tap_valid[2]),
    .lane_cfg_valid  (lane_cfg_valid[2]),
    .lane_cfg_write  (lane_cfg_write[2]),
    .lane_cfg_addr   (lane_cfg_addr[2]),
    .lane_cfg_wdata  (lane_cfg_wdata[2]),
    .lane_cfg_rdata  (lane_cfg_rdata[2]),
    .core_lane_rst_n (core_lane_rst_n[2]),
    .core_tap_valid  (tap_valid[2]),
    .core_tap_data   (tap_data[16*2 +: 16]),
    .chan_start      (chan_start[2]),
    .chan_write      (chan_write),
    .chan_addr       (chan_addr),
    .chan_wdata      (chan_wdata),
    .chan_done       (chan_done[2]),
    .chan_error      (chan_error[2]),
    .chan_rdata      (chan_rdata[32*2 +: 32])
  );

  sova_lane u_lane2 (
    .lclk      (lclk2),
    .rst_n     (lane_rst_n[2]),
    .smp_data  (lane_smp_data[2]),
    .smp_valid (lane_smp_valid[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_lane_in[11:8]),
    .scan_out  (scan_lane_out[11:8]),
    .llr_data  (lane_llr_data[2]),
    .llr_valid (lane_llr_valid[2]),
    .llr_tap   (lane_llr_tap[2]),
    .tap_data  (lane_tap_data[2]),
    .tap_valid (lane_tap_valid[2]),
    .cfg_valid (lane_cfg_valid[2]),
    .cfg_write (lane_cfg_write[2]),
    .cfg_addr  (lane_cfg_addr[2]),
    .cfg_wdata (lane_cfg_wdata[2]),
    .cfg_rdata (lane_cfg_rdata[2])
  );

  sova_lane_if u_lane_if3 (
    .lclk            (lclk3),
    .lrst_n          (lrst3_n),
    .cclk            (cclk),
    .core_rst_n      (core_rst_n),
    .smp_data        (smp3_data),
    .smp_valid       (smp3_valid),
    .llr_data        (llr3_data),
    .llr_valid       (llr3_valid),
    .llr_tap         (llr3_tap),
    .lane_rst_n      (lane_rst_n[3]),
    .lane_smp_data   (lane_smp_data[3]),
    .lane_smp_valid  (lane_smp_valid[3]),
    .lane_llr_data   (lane_llr_data[3]),
    .lane_llr_valid  (lane_llr_valid[3]),
    .lane_llr_tap    (lane_llr_tap[3]),
    .lane_tap_data   (lane_tap_data[3]),
    .lane_tap_valid  (lane_tap_valid[3]),
    .lane_cfg_valid  (lane_cfg_valid[3]),
    .lane_cfg_write  (lane_cfg_write[3]),
    .lane_cfg_addr   (lane_cfg_addr[3]),
    .lane_cfg_wdata  (lane_cfg_wdata[3]),
    .lane_cfg_rdata  (lane_cfg_rdata[3]),
    .core_lane_rst_n (core_lane_rst_n[3]),
    .core_tap_valid  (tap_valid[3]),
    .core_tap_data   (tap_data[16*3 +: 16]),
    .chan_start      (chan_start[3]),
    .chan_write      (chan_write),
    .chan_addr       (chan_addr),
    .chan_wdata      (chan_wdata),
    .chan_done       (chan_done[3]),
    .chan_error      (chan_error[3]),
    .chan_rdata      (chan_rdata[32*3 +: 32])
  );

  sova_lane u_lane3 (
    .lclk      (lclk3),
    .rst_n     (lane_rst_n[3]),
    .smp_data  (lane_smp_data[3]),
    .smp_valid (lane_smp_valid[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_lane_in[15:12]),
    .scan_out  (scan_lane_out[15:12]),
    .llr_data  (lane_llr_data[3]),
    .llr_valid (lane_llr_valid[3]),
    .llr_tap   (lane_llr_tap[3]),
    .tap_data  (lane_tap_data[3]),
    .tap_valid (lane_tap_valid[3]),
    .cfg_valid (lane_cfg_valid[3]),
    .cfg_write (lane_cfg_write[3]),
    .cfg_addr  (lane_cfg_addr[3]),
    .cfg_wdata (lane_cfg_wdata[3]),
    .cfg_rdata (lane_cfg_rdata[3])
  );

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  sova_reset_sync u_core_rst_sync (
    .clk       (cclk),
    .rst_in_n  (crst_n),
    .rst_out_n (core_rst_n)
  );

  sova_sync u_host_rst_core_sync (
    .clk (cclk),
    .d   (host_rst_n),
    .q   (host_core_rst_n)
  );

  assign core_host_if_rst_n = core_rst_n && host_core_rst_n;

  always_ff @(posedge cclk) begin
    fec_valid_q <= fec_valid;
    fec_dec_q   <= fec_dec;
    irq_q       <= irq;
  end

  sova_core u_core (
    .clk           (cclk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_rst_n    (core_lane_rst_n),
    .tap_valid     (tap_valid),
    .tap_data      (tap_data),
    .fec_valid     (fec_valid_q),
    .fec_dec       (fec_dec_q),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .fit_cfg_valid (fit_cfg_valid),
    .fit_cfg_lane  (fit_cfg_lane),
    .fit_cfg_write (fit_cfg_write),
    .fit_cfg_addr  (fit_cfg_addr),
    .fit_cfg_wdata (fit_cfg_wdata),
    .fit_cfg_done  (fit_cfg_done),
    .fit_cfg_error (fit_cfg_error),
    .irq           (irq)
  );

  sova_cfg_arbiter u_cfg_arbiter (
    .clk        (cclk),
    .rst_n      (core_rst_n),
    .fit_valid  (fit_cfg_valid),
    .fit_lane   (fit_cfg_lane),
    .fit_write  (fit_cfg_write),
    .fit_addr   (fit_cfg_addr),
    .fit_wdata  (fit_cfg_wdata),
    .fit_done   (fit_cfg_done),
    .fit_error  (fit_cfg_error),
    .host_valid (host_lane_valid),
    .host_lane  (host_lane_index),
    .host_write (host_lane_write),
    .host_addr  (host_lane_addr),
    .host_wdata (host_lane_wdata),
    .host_done  (host_lane_done),
    .host_error (host_lane_error),
    .host_rdata (host_lane_rdata),
    .chan_start (chan_start),
    .chan_write (chan_write),
    .chan_addr  (chan_addr),
    .chan_wdata (chan_wdata),
    .chan_done  (chan_done),
    .chan_error (chan_error),
    .chan_rdata (chan_rdata)
  );

  // ==========================================================================
  // Host clock domain
  // ==========================================================================

  sova_reset_sync u_host_rst_sync (
    .clk       (hclk),
    .rst_in_n  (hrst_n),
    .rst_out_n (host_rst_n)
  );

  sova_sync u_core_rst_host_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_up)
  );

  sova_sync u_lane0_rst_host_sync (
    .clk (hclk),
    .d   (lane_rst_n[0]),
    .q   (lane_up[0])
  );

  sova_sync u_lane1_rst_host_sync (
    .clk (hclk),
    .d   (lane_rst_n[1]),
    .q   (lane_up[1])
  );

  sova_sync u_lane2_rst_host_sync (
    .clk (hclk),
    .d   (lane_rst_n[2]),
    .q   (lane_up[2])
  );

  sova_sync u_lane3_rst_host_sync (
    .clk (hclk),
    .d   (lane_rst_n[3]),
    .q   (lane_up[3])
  );

  assign host_if_rst_n = host_rst_n && core_up;

  sova_sync u_irq_sync (
    .clk (hclk),
    .d   (irq_q),
    .q   (ahb_irq)
  );

  sova_ahb_slave u_ahb_slave (
    .clk          (hclk),
    .rst_n        (host_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr[15:2]),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hready       (ahb_hready),
    .hrdata       (ahb_hrdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .core_up      (core_up),
    .lane_up      (lane_up),
    .bridge_start (bridge_start),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_done  (bridge_done),
    .bridge_error (bridge_error),
    .bridge_rdata (bridge_rdata)
  );

  sova_host_bridge u_host_bridge (
    .host_clk      (hclk),
    .host_rst_n    (host_rst_n),
    .host_if_rst_n (host_if_rst_n),
    .start         (bridge_start),
    .write         (bridge_write),
    .addr          (bridge_addr),
    .wdata         (ahb_hwdata),
    .done          (bridge_done),
    .error         (bridge_error),
    .rdata         (bridge_rdata),
    .core_clk      (cclk),
    .core_rst_n    (core_rst_n),
    .core_if_rst_n (core_host_if_rst_n),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .lane_valid    (host_lane_valid),
    .lane_index    (host_lane_index),
    .lane_write    (host_lane_write),
    .lane_addr     (host_lane_addr),
    .lane_wdata    (host_lane_wdata),
    .lane_done     (host_lane_done),
    .lane_error    (host_lane_error),
    .lane_rdata    (host_lane_rdata)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains on cclk and hclk are stitched at scan insertion.
  assign scan_core_out = '0;
  assign scan_host_out = 1'b0;

endmodule
