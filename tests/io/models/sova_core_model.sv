// ----------------------------------------------------------------------------
// sova_core_model.sv
// Behavioural core for interface tests
// ----------------------------------------------------------------------------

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

  // test controls
  int          reg_latency = 3;

  // observations
  int          reg_requests = 0;
  int          protocol_errors = 0;
  int          tap_count  [4] = '{0, 0, 0, 0};
  int          tap_errors [4] = '{0, 0, 0, 0};
  int          tap_gaps   [4] = '{0, 0, 0, 0};
  int          taps_in_reset = 0;
  int          fec_words = 0;
  logic [7:0]  fec_last;

  logic [31:0] regs [64];
  logic        busy;
  int          wait_count;
  logic        tap_known [4];
  logic [15:0] tap_expect [4];

  assign irq = regs[10][0] && regs[0][2];

  // register port with a programmable latency
  always_ff @(posedge clk) begin
    reg_done <= 1'b0;
    if (!rst_n) begin
      busy <= 1'b0;
      for (int i = 0; i < 64; i++) begin
        regs[i] <= 32'h0;
      end
    end else begin
      if (reg_valid) begin
        reg_requests <= reg_requests + 1;
        if (busy) begin
          protocol_errors <= protocol_errors + 1;
        end
        busy       <= 1'b1;
        wait_count <= reg_latency;
        if (reg_write && reg_addr[15:8] == 8'h00) begin
          regs[reg_addr[7:2]] <= reg_wdata;
        end
        reg_rdata <= (reg_addr[15:8] == 8'h00) ? regs[reg_addr[7:2]] : {16'hC0DE, reg_addr};
      end else if (busy) begin
        if (wait_count <= 1) begin
          busy     <= 1'b0;
          reg_done <= 1'b1;
        end else begin
          wait_count <= wait_count - 1;
        end
      end
    end
  end

  // tap order per lane, resynchronised after a reset
  // A gap is a dropped tap, anything else out of order is an error.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      logic [15:0] step;
      step = tap_data[16*n +: 16] - tap_expect[n];
      if (tap_valid[n] && rst_n && !lane_rst_n[n]) begin
        taps_in_reset <= taps_in_reset + 1;
      end
      if (!rst_n || !lane_rst_n[n]) begin
        tap_known[n] <= 1'b0;
      end else if (tap_valid[n]) begin
        tap_count[n]  <= tap_count[n] + 1;
        tap_known[n]  <= 1'b1;
        tap_expect[n] <= tap_data[16*n +: 16] + 16'd1;
        if (tap_known[n] && step != 16'd0) begin
          if (step[15]) begin
            tap_errors[n] <= tap_errors[n] + 1;
          end else begin
            tap_gaps[n] <= tap_gaps[n] + 1;
          end
        end
      end
    end
    if (fec_valid) begin
      fec_words <= fec_words + 1;
      fec_last  <= fec_dec;
    end
  end

  // fitting engine stand-in, driven by the testbench
  initial begin
    fit_cfg_valid = 1'b0;
    fit_cfg_lane  = '0;
    fit_cfg_write = 1'b1;
    fit_cfg_addr  = '0;
    fit_cfg_wdata = '0;
  end

  task automatic fit_write(input logic [1:0] lane, input logic [7:0] addr,
                           input logic [31:0] data, output bit error);
    fit_cfg_lane  <= lane;
    fit_cfg_addr  <= addr;
    fit_cfg_wdata <= data;
    fit_cfg_valid <= 1'b1;
    do @(posedge clk); while (!fit_cfg_done);
    error = fit_cfg_error;
    fit_cfg_valid <= 1'b0;
  endtask

  wire unused_ok = &{1'b0, scan_en};

endmodule
