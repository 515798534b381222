// ----------------------------------------------------------------------------
// sova_sync_meta.sv
// Synchronizer with random one-cycle capture uncertainty
// ----------------------------------------------------------------------------

// Stands in for the two-flop synchronizer in simulation. Each bit that
// changed before an edge is taken at that edge or, at random, one edge later,
// as a metastable first stage would resolve.
module sova_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] d_last;

  always_ff @(posedge clk) begin
    logic [WIDTH-1:0] late;
    late   = WIDTH'($urandom);
    d_last <= d;
    meta   <= (d & ~late) | (d_last & late);
    q      <= meta;
  end

endmodule
