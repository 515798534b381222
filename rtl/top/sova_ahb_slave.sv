// ----------------------------------------------------------------------------
// sova_ahb_slave.sv
// AHB-Lite slave with address decode and host status
// ----------------------------------------------------------------------------

module sova_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:2] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // domains out of reset, seen on hclk
  input  logic        core_up,
  input  logic [3:0]  lane_up,

  // host bridge
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [15:0] bridge_addr,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  localparam logic [13:0] HOST_STATUS_WORD = 14'h0200;

  typedef enum logic [1:0] {
    READY,
    WAIT,
    ERROR1,
    ERROR2
  } state_t;

  state_t      state;
  logic        accept;
  logic        core_region;
  logic        status_region;
  logic        lane_region;
  logic        counter_region;
  logic        route_down;
  logic [31:0] host_status;

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  assign accept         = hsel && htrans[1] && hready;
  assign core_region    = (haddr[15:8] == 8'h00);
  assign status_region  = (haddr[15:2] == HOST_STATUS_WORD);
  assign lane_region    = (haddr[15:12] == 4'h1);
  assign counter_region = (haddr[15:13] == 3'b010);

  assign route_down = ((core_region || counter_region) && !core_up)
                   || (lane_region && !(core_up && lane_up[haddr[11:10]]));

  assign host_status = {27'd0, !core_up, ~lane_up};

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= READY;
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
      hrdata       <= '0;
      bridge_start <= 1'b0;
    end else begin
      bridge_start <= 1'b0;

      case (state)
        WAIT: begin
          if (bridge_done) begin
            hrdata <= bridge_write ? '0 : bridge_rdata;
            if (bridge_error) begin
              hresp <= 1'b1;
              state <= ERROR1;
            end else begin
              hreadyout <= 1'b1;
              state     <= READY;
            end
          end
        end

        ERROR1: begin
          hreadyout <= 1'b1;
          state     <= ERROR2;
        end

        default: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          hrdata    <= '0;
          state     <= READY;

          if (accept) begin
            if (hsize != 3'b010 || route_down) begin
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
              state     <= ERROR1;
            end else if (core_region || lane_region || counter_region) begin
              hreadyout    <= 1'b0;
              bridge_start <= 1'b1;
              state        <= WAIT;
            end else if (status_region && !hwrite) begin
              hrdata <= host_status;
            end
          end
        end
      endcase
    end
  end

  // bridged access fields
  always_ff @(posedge clk) begin
    if (state != WAIT && state != ERROR1 && accept) begin
      bridge_write <= hwrite;
      bridge_addr  <= {haddr, 2'b00};
    end
  end

endmodule
