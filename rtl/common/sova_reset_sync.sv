// ----------------------------------------------------------------------------
// sova_reset_sync.sv
// Reset synchronizer with retiming register
// ----------------------------------------------------------------------------

module sova_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  // synchronizer, asynchronous assertion
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // retiming, no reset
  always_ff @(posedge clk) begin
    rst_out_n <= sync;
  end

endmodule
