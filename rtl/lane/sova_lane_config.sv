// ----------------------------------------------------------------------------
// sova_lane_config.sv
// Lane register target, targets and map sets
// ----------------------------------------------------------------------------

module sova_lane_config #(
  parameter int WINDOW_DEPTH = 10
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_addr,
  // no lane register field is above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       cfg_rdata,

  input  logic              block_next,
  output logic [15:0][5:0]  target,
  output logic [31:0][15:0] active
);

  // ==========================================================================
  // Reset and request registers
  // ==========================================================================

  logic        rst_n_q;
  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [15:0] data;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    address <= cfg_addr;
    data <= cfg_wdata[15:0];
    write <= cfg_write;
  end

  // no request is taken while the unit is in reset
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      request <= 1'b0;
    end
    else begin
      request <= cfg_valid;
    end
  end

  logic write_request;
  logic read_request;

  assign write_request = request && write;
  assign read_request = request && !write;

  // ==========================================================================
  // Branch-metric targets
  // ==========================================================================

  // Reset is folded into each row's load enable, so the rows map to plain
  // flip-flops behind a clock gate whose enable includes the reset.
  for (genvar m = 0; m < 16; m++) begin : g_target
    localparam int P = m / 4;
    localparam int S = m % 4;
    localparam logic [5:0] RESET_TARGET = 6'(8 * (2 * S - 3) + 2 * (2 * P - 3));

    logic load;

    assign load = !rst_n_q || (write_request && address == 8'(8'h10 + m));

    always_ff @(posedge clk) begin
      if (load) begin
        target[m] <= rst_n_q ? data[5:0] : RESET_TARGET;
      end
    end
  end

  // ==========================================================================
  // Map parameter sets
  // ==========================================================================

  logic [31:0][15:0] shadow;
  logic              swap_request;
  logic              copy;
  logic              pending;
  logic              waiting;
  logic [2:0]        copied;
  logic [7:0]        swaps;

  assign swap_request = write_request && address == 8'h00 && data[0];
  assign copy = block_next && (waiting || swap_request);

  for (genvar k = 0; k < 32; k++) begin : g_map
    localparam logic [15:0] RESET_MAP = {8'd4, 8'(8 * (k % 4) + 2)};

    logic load_shadow;
    logic load_active;

    assign load_shadow = !rst_n_q || (write_request && address == 8'(8'h40 + k));
    assign load_active = !rst_n_q || copy;

    always_ff @(posedge clk) begin
      if (load_shadow) begin
        shadow[k] <= rst_n_q ? data : RESET_MAP;
      end
    end

    always_ff @(posedge clk) begin
      if (load_active) begin
        active[k] <= rst_n_q ? shadow[k] : RESET_MAP;
      end
    end
  end

  // ==========================================================================
  // Swap status
  // ==========================================================================
  // The active set is loaded three cycles before the block's first LLRs
  // leave, when that row enters the map units, and SWAP_PENDING and the swap
  // count follow in the output cycle itself. A request in between is kept in
  // waiting for the next copy, so SWAP_PENDING stays set through that output
  // cycle.

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      waiting <= 1'b0;
    end
    else if (copy) begin
      waiting <= 1'b0;
    end
    else if (swap_request) begin
      waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pending <= 1'b0;
      copied <= 3'd0;
      swaps <= 8'd0;
    end
    else begin
      copied <= {copied[1:0], copy};
      if (copied[2]) begin
        swaps <= swaps + 8'd1;
      end
      if (swap_request) begin
        pending <= 1'b1;
      end
      else if (copied[2] && !waiting) begin
        pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_word;
  logic [3:0]  region;
  logic [3:0]  target_index;
  logic [4:0]  map_index;
  logic [15:0] status;

  assign region = address[7:4];
  assign target_index = address[3:0];
  assign map_index = address[4:0];
  assign status = {swaps, 7'd0, pending};

  always_comb begin
    case (region)
      4'h0:    read_word = (address == 8'h01) ? {16'd0, status} : (address == 8'h02) ? 32'(WINDOW_DEPTH) : 32'd0;
      4'h1:    read_word = {26'd0, target[target_index]};
      4'h4:    read_word = {16'd0, shadow[map_index]};
      4'h5:    read_word = {16'd0, shadow[map_index]};
      4'h6:    read_word = {16'd0, active[map_index]};
      4'h7:    read_word = {16'd0, active[map_index]};
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cfg_rdata <= 32'd0;
    end
    else if (read_request) begin
      cfg_rdata <= read_word;
    end
  end

endmodule
