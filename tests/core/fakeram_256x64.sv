// ----------------------------------------------------------------------------
// fakeram_256x64.sv
// Behavioural delay line SRAM for the core testbench
// ----------------------------------------------------------------------------

// Read data follows the request by one cycle. A write cycle or an idle cycle
// returns scrambled data, so the design cannot rely on it.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];
  logic [63:0] noise;

  initial begin
    noise = 64'h9e37_79b9_7f4a_7c15;
    for (int i = 0; i < 256; i++) begin
      mem[i] = {$urandom, $urandom};
    end
  end

  always_ff @(posedge clk) begin
    noise <= {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
    if (ce_in & we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= noise;
    end else if (ce_in) begin
      rd_out       <= mem[addr_in];
    end else begin
      rd_out       <= ~noise;
    end
  end

endmodule
