// ----------------------------------------------------------------------------
// sova_lane_tap.sv
// Tapped symbol selection and tap word
// ----------------------------------------------------------------------------

module sova_lane_tap (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             row_valid,
  input  logic [2:0][15:0] row_data,
  output logic [2:0]       llr_tap,
  output logic             tap_valid,
  output logic [15:0]      tap_data
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // ==========================================================================
  // Valid output cycle count u mod 6
  // ==========================================================================

  logic [2:0] count;
  logic       take;
  logic [1:0] symbol;

  assign take = row_valid && !count[0];
  assign symbol = count[2:1];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      count <= 3'd0;
    end
    else if (row_valid) begin
      count <= (count == 3'd5) ? 3'd0 : count + 3'd1;
    end
  end

  // ==========================================================================
  // Pipeline, aligned with the map units
  // ==========================================================================

  logic [2:0]  mark_1;
  logic [2:0]  mark_2;
  logic [15:0] word_1;
  logic [15:0] word_2;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      mark_1 <= 3'd0;
      mark_2 <= 3'd0;
      llr_tap <= 3'd0;
      tap_valid <= 1'b0;
    end
    else begin
      mark_1 <= take ? 3'd1 << symbol : 3'd0;
      mark_2 <= mark_1;
      llr_tap <= mark_2;
      tap_valid <= |mark_2;
    end
  end

  always_ff @(posedge clk) begin
    word_1 <= row_data[symbol];
    word_2 <= word_1;
    tap_data <= (|mark_2) ? word_2 : 16'd0;
  end

endmodule
