// ----------------------------------------------------------------------------
// sova_host_bridge.sv
// Host request handshake from hclk to cclk
// ----------------------------------------------------------------------------

module sova_host_bridge (
  // host clock side
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_if_rst_n,
  input  logic        start,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,

  // core clock side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_if_rst_n,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,

  output logic        lane_valid,
  output logic [1:0]  lane_index,
  output logic        lane_write,
  output logic [7:0]  lane_addr,
  output logic [31:0] lane_wdata,
  input  logic        lane_done,
  input  logic        lane_error,
  input  logic [31:0] lane_rdata
);

  // host side
  logic        req;
  logic        pending;
  logic        ack_sync;
  logic        outstanding;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  // core side
  typedef enum logic [1:0] {
    IDLE,
    CORE,
    LANE
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        ack;
  logic        abandoned;
  logic        finish;
  logic        result_error;
  logic [31:0] result_rdata;
  logic        lane_region;

  // ==========================================================================
  // Host clock side
  // ==========================================================================

  sova_sync u_ack_sync (
    .clk (host_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  always_ff @(posedge host_clk) begin
    if (start) begin
      hold_write <= write;
      hold_addr  <= addr;
      hold_wdata <= wdata;
    end
  end

  always_ff @(posedge host_clk) begin
    if (!host_if_rst_n) begin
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

  // completion, an interface reset ends the access in error
  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      done  <= 1'b0;
      error <= 1'b0;
    end else begin
      done  <= (outstanding && !host_if_rst_n) || (req && ack_sync);
      error <= (outstanding && !host_if_rst_n) || (req && ack_sync && result_error);
    end
  end

  always_ff @(posedge host_clk) begin
    if (req && ack_sync) begin
      rdata <= result_rdata;
    end
  end

  // ==========================================================================
  // Core clock side
  // ==========================================================================

  sova_sync u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  assign lane_region = (hold_addr[15:12] == 4'h1);
  assign finish      = (state == CORE && reg_done) || (state == LANE && lane_done);

  // Access tracking is reset by the core reset alone, so that an access
  // abandoned by a host reset still completes towards the core and the
  // channel before a new one is issued.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state      <= IDLE;
      reg_valid  <= 1'b0;
      lane_valid <= 1'b0;
      abandoned  <= 1'b0;
    end else begin
      reg_valid <= 1'b0;

      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (req_sync && !ack && core_if_rst_n) begin
            if (lane_region) begin
              lane_valid <= 1'b1;
              state      <= LANE;
            end else begin
              reg_valid <= 1'b1;
              state     <= CORE;
            end
          end
        end

        default: begin
          if (!req_sync || !core_if_rst_n) begin
            abandoned <= 1'b1;
          end
          if (finish) begin
            lane_valid <= 1'b0;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields, held on the host side while req is high
  always_ff @(posedge core_clk) begin
    if (state == IDLE && req_sync && !ack) begin
      reg_write  <= hold_write;
      reg_addr   <= hold_addr;
      reg_wdata  <= hold_wdata;
      lane_index <= hold_addr[11:10];
      lane_write <= hold_write;
      lane_addr  <= hold_addr[9:2];
      lane_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (finish) begin
      result_error <= (state == LANE) && lane_error;
      result_rdata <= (state == LANE) ? lane_rdata : reg_rdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_if_rst_n) begin
      ack <= 1'b0;
    end else if (finish && !abandoned && req_sync) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

endmodule
