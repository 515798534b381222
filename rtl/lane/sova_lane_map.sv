// ----------------------------------------------------------------------------
// sova_lane_map.sv
// Six LLR map units and the LLR valid
// ----------------------------------------------------------------------------

module sova_lane_map (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0][15:0] active,
  input  logic             row_valid,
  input  logic [2:0][15:0] row_data,
  output logic             llr_valid,
  output logic [35:0]      llr_data
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  logic [1:0] valid_pipe;

  // ==========================================================================
  // Map units
  // ==========================================================================

  for (genvar i = 0; i < 3; i++) begin : g_symbol
    sova_lane_map_unit #(
      .LSB (1'b0)
    ) u_msb (
      .clk    (clk),
      .valid  (valid_pipe[1]),
      .active (active),
      .level  (row_data[i][15:14]),
      .rel    (row_data[i][13:7]),
      .llr    (llr_data[12 * i + 6 +: 6])
    );

    sova_lane_map_unit #(
      .LSB (1'b1)
    ) u_lsb (
      .clk    (clk),
      .valid  (valid_pipe[1]),
      .active (active),
      .level  (row_data[i][15:14]),
      .rel    (row_data[i][6:0]),
      .llr    (llr_data[12 * i +: 6])
    );
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_pipe <= 2'b00;
      llr_valid <= 1'b0;
    end
    else begin
      valid_pipe <= {valid_pipe[0], row_valid};
      llr_valid <= valid_pipe[1];
    end
  end

endmodule
