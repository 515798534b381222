// ----------------------------------------------------------------------------
// sova_lane_map_unit.sv
// Piecewise-linear map of one bit reliability
// ----------------------------------------------------------------------------

module sova_lane_map_unit #(
  parameter bit LSB = 1'b0
) (
  input  logic             clk,
  input  logic             valid,
  input  logic [31:0][15:0] active,
  input  logic [1:0]       level,
  input  logic [6:0]       rel,
  output logic [5:0]       llr
);

  // ==========================================================================
  // Stage 1: segment parameters
  // ==========================================================================

  logic [1:0]        segment;
  logic [4:0]        index;
  logic [15:0]       parameters;
  logic signed [7:0] base_1;
  logic signed [7:0] slope_1;
  logic signed [5:0] offset_1;
  logic              negative_1;

  // k = 8v + 4b' + seg, with b' = 1 for the LSB
  assign segment = rel[6:5];
  assign index = {level, LSB, segment};
  assign parameters = active[index];

  always_ff @(posedge clk) begin
    base_1 <= parameters[7:0];
    slope_1 <= parameters[15:8];
    offset_1 <= $signed({1'b0, rel[4:0]}) - 6'sd8;
    negative_1 <= LSB ? level[1] ^ level[0] : level[1];
  end

  // ==========================================================================
  // Stage 2: slope times offset
  // ==========================================================================

  logic signed [13:0] product_2;
  logic signed [7:0]  base_2;
  logic               negative_2;

  always_ff @(posedge clk) begin
    product_2 <= slope_1 * offset_1;
    base_2 <= base_1;
    negative_2 <= negative_1;
  end

  // ==========================================================================
  // Stage 3: base, clamp and sign
  // ==========================================================================

  logic signed [10:0] scaled;
  logic signed [10:0] sum;
  logic [4:0]         size;

  assign scaled = 11'(product_2 >>> 4);
  assign sum = 11'(base_2) + scaled;

  assign size = (sum < 11'sd0) ? 5'd0 : (sum > 11'sd31) ? 5'd31 : sum[4:0];

  // Zero outside valid cycles
  always_ff @(posedge clk) begin
    if (!valid) begin
      llr <= 6'd0;
    end
    else begin
      llr <= negative_2 ? -{1'b0, size} : {1'b0, size};
    end
  end

endmodule
