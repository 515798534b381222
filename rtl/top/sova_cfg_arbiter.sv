// ----------------------------------------------------------------------------
// sova_cfg_arbiter.sv
// Lane channel arbiter, fitting engine first
// ----------------------------------------------------------------------------

module sova_cfg_arbiter (
  input  logic           clk,
  input  logic           rst_n,

  // fitting engine
  input  logic           fit_valid,
  input  logic [1:0]     fit_lane,
  input  logic           fit_write,
  input  logic [7:0]     fit_addr,
  input  logic [31:0]    fit_wdata,
  output logic           fit_done,
  output logic           fit_error,

  // host bridge
  input  logic           host_valid,
  input  logic [1:0]     host_lane,
  input  logic           host_write,
  input  logic [7:0]     host_addr,
  input  logic [31:0]    host_wdata,
  output logic           host_done,
  output logic           host_error,
  output logic [31:0]    host_rdata,

  // lane channels
  output logic [3:0]     chan_start,
  output logic           chan_write,
  output logic [7:0]     chan_addr,
  output logic [31:0]    chan_wdata,
  input  logic [3:0]     chan_done,
  input  logic [3:0]     chan_error,
  input  logic [127:0]   chan_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    CLOSE
  } state_t;

  state_t     state;
  logic       owner_host;
  logic [1:0] lane;
  logic       grant_fit;
  logic       grant_host;

  assign grant_fit  = fit_valid;
  assign grant_host = host_valid && !fit_valid;

  // The requester still holds its valid in CLOSE, the cycle of its done
  // pulse, so no grant is made there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      chan_start <= '0;
      fit_done   <= 1'b0;
      fit_error  <= 1'b0;
      host_done  <= 1'b0;
      host_error <= 1'b0;
    end else begin
      chan_start <= '0;
      fit_done   <= 1'b0;
      fit_error  <= 1'b0;
      host_done  <= 1'b0;
      host_error <= 1'b0;

      case (state)
        IDLE: begin
          if (grant_fit) begin
            chan_start[fit_lane] <= 1'b1;
            state                <= BUSY;
          end else if (grant_host) begin
            chan_start[host_lane] <= 1'b1;
            state                 <= BUSY;
          end
        end

        BUSY: begin
          if (chan_done[lane]) begin
            fit_done   <= !owner_host;
            fit_error  <= !owner_host && chan_error[lane];
            host_done  <= owner_host;
            host_error <= owner_host && chan_error[lane];
            state      <= CLOSE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // granted request
  always_ff @(posedge clk) begin
    if (state == IDLE && (grant_fit || grant_host)) begin
      owner_host <= grant_host;
      lane       <= grant_fit ? fit_lane  : host_lane;
      chan_write <= grant_fit ? fit_write : host_write;
      chan_addr  <= grant_fit ? fit_addr  : host_addr;
      chan_wdata <= grant_fit ? fit_wdata : host_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUSY && chan_done[lane]) begin
      host_rdata <= chan_rdata[32*lane +: 32];
    end
  end

endmodule
