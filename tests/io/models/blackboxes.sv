// ----------------------------------------------------------------------------
// blackboxes.sv
// Lane and core black boxes for synthesis checks
// ----------------------------------------------------------------------------

(* blackbox *)
module sova_lane (
  input  logic        lclk,
  input  logic        rst_n,
  input  logic [17:0] smp_data,
  input  logic        smp_valid,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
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
endmodule

(* blackbox *)
module sova_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  lane_rst_n,
  input  logic [3:0]  tap_valid,
  input  logic [63:0] tap_data,
  input  logic        fec_valid,
  input  logic [7:0]  fec_dec,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        fit_cfg_valid,
  output logic [1:0]  fit_cfg_lane,
  output logic        fit_cfg_write,
  output logic [7:0]  fit_cfg_addr,
  output logic [31:0] fit_cfg_wdata,
  input  logic        fit_cfg_done,
  input  logic        fit_cfg_error,
  output logic        irq
);
endmodule
