// ----------------------------------------------------------------------------
// sova_cfg_channel.sv
// Lane register handshake from core clock to lane clock
// ----------------------------------------------------------------------------

module sova_cfg_channel #(
  parameter int SETTLE_CYCLES = 8
) (
  // core clock side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_if_rst_n,
  input  logic        start,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,

  // lane clock side
  input  logic        lane_clk,
  input  logic        lane_if_rst_n,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  // No lane register field is above bit 15, and the lane drives the upper
  // half low, so it is not captured.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int COUNT_BITS = $clog2(SETTLE_CYCLES + 1);

  // core side
  logic        req;
  logic        pending;
  logic        ack_sync;
  logic        outstanding;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;

  // lane side
  logic        req_sync;
  logic        ack;
  logic        read_wait;
  logic        capture;
  logic        settled;
  logic [31:0] lane_rdata;
  logic [COUNT_BITS-1:0] settle_count;

  // ==========================================================================
  // Core clock side
  // ==========================================================================

  sova_sync u_ack_sync (
    .clk (core_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // held request
  always_ff @(posedge core_clk) begin
    if (start) begin
      hold_write <= write;
      hold_addr  <= addr;
      hold_wdata <= wdata;
    end
  end

  // A request waits in pending while the previous acknowledge is still high.
  always_ff @(posedge core_clk) begin
    if (!core_if_rst_n) begin
      req     <= 1'b0;
      pending <= 1'b0;
    end else begin
      if ((start || pending) && !ack_sync) begin
        req     <= 1'b1;
        pending <= 1'b0;
      end else if (start) begin
        pending <= 1'b1;
      end

      if (req && ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  assign outstanding = start || pending || req;

  // completion, an interface reset ends the transfer in error
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done  <= 1'b0;
      error <= 1'b0;
    end else begin
      done  <= (outstanding && !core_if_rst_n) || (req && ack_sync);
      error <= outstanding && !core_if_rst_n;
    end
  end

  always_ff @(posedge core_clk) begin
    if (req && ack_sync) begin
      rdata <= lane_rdata;
    end
  end

  // ==========================================================================
  // Lane clock side
  // ==========================================================================

  sova_sync u_req_sync (
    .clk (lane_clk),
    .d   (req),
    .q   (req_sync)
  );

  // Requests wait a few cycles after an interface reset, until the lane's
  // own reset pipeline has cleared its register port.
  always_ff @(posedge lane_clk) begin
    if (!lane_if_rst_n) begin
      settle_count <= '0;
      settled      <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
      settled      <= (settle_count == COUNT_BITS'(SETTLE_CYCLES - 1));
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_if_rst_n) begin
      cfg_valid <= 1'b0;
      read_wait <= 1'b0;
      capture   <= 1'b0;
      ack       <= 1'b0;
    end else begin
      cfg_valid <= req_sync && settled && !ack && !cfg_valid && !read_wait && !capture;
      read_wait <= cfg_valid;
      capture   <= read_wait;

      if (capture) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // request fields, held on the core side while req is high
  always_ff @(posedge lane_clk) begin
    if (req_sync && !ack && !cfg_valid && !read_wait && !capture) begin
      cfg_write <= hold_write;
      cfg_addr  <= hold_addr;
      cfg_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (capture) begin
      lane_rdata <= {16'd0, cfg_rdata[15:0]};
    end
  end

endmodule
