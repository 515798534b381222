// ----------------------------------------------------------------------------
// sova_lane_model.sv
// Behavioural lane partition for interface tests
// ----------------------------------------------------------------------------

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

  // test controls
  bit          tap_every_cycle = 0;

  // observations
  longint      edge_count      = 0;
  longint      first_high_edge = -1;
  logic [17:0] cycle0_sample;
  int          cfg_requests    = 0;
  int          cfg_requests_in_reset = 0;

  logic [7:0]  rst_pipe;
  logic        core_rst_n;
  logic        rst_seen;
  logic [2:0]  cycle0_count;
  logic        tap_phase;
  logic [31:0] regs [256];

  assign scan_out   = scan_en ? scan_in : 4'd0;
  assign core_rst_n = rst_pipe[7];

  // reset pipeline, eight cycles deep
  always_ff @(posedge lclk) begin
    rst_pipe <= {rst_pipe[6:0], rst_n};
  end

  // schedule observation
  always_ff @(posedge lclk) begin
    edge_count <= edge_count + 1;
    rst_seen   <= rst_n;
    if (!rst_n) begin
      cycle0_count <= '0;
    end else begin
      if (!rst_seen) begin
        first_high_edge <= edge_count;
        cycle0_count    <= 3'd1;
      end else if (cycle0_count != 3'd0 && cycle0_count != 3'd5) begin
        cycle0_count <= cycle0_count + 3'd1;
      end
      if (cycle0_count == 3'd4) begin
        cycle0_sample <= smp_data;
        cycle0_count  <= 3'd5;
      end
    end
  end

  // datapath stand-in
  always_ff @(posedge lclk) begin
    llr_data  <= {smp_data, smp_data};
    llr_valid <= smp_valid && rst_n;
    llr_tap   <= smp_data[2:0];
  end

  // taps, a sequence number on every second cycle
  always_ff @(posedge lclk) begin
    if (!core_rst_n) begin
      tap_valid <= 1'b0;
      tap_data  <= '0;
      tap_phase <= 1'b0;
    end else begin
      tap_phase <= !tap_phase;
      tap_valid <= tap_every_cycle || tap_phase;
      if (tap_valid) begin
        tap_data <= tap_data + 16'd1;
      end
    end
  end

  // register port, request registered as in the lane
  logic       read_pending;
  logic [7:0] read_addr;

  always_ff @(posedge lclk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 256; i++) begin
        regs[i] <= 32'h0;
      end
    end else if (cfg_valid && cfg_write) begin
      regs[cfg_addr] <= {16'd0, cfg_wdata[15:0]};
    end
    read_pending <= cfg_valid && !cfg_write;
    read_addr <= cfg_addr;
    if (read_pending) begin
      cfg_rdata <= regs[read_addr];
    end
    if (cfg_valid) begin
      cfg_requests <= cfg_requests + 1;
      if (!core_rst_n) begin
        cfg_requests_in_reset <= cfg_requests_in_reset + 1;
      end
    end
  end

endmodule
