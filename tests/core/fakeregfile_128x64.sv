// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv
// Behavioural histogram register file for the core testbench
// ----------------------------------------------------------------------------

// A read of the entry written at the same edge, or a cycle without a read,
// returns scrambled data, so the design must forward or ignore it.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
  logic [63:0] noise;

  initial begin
    noise = 64'hc2b2_ae3d_27d4_eb4f;
    for (int i = 0; i < 128; i++) begin
      mem[i] = {$urandom, $urandom};
    end
  end

  always_ff @(posedge rclk) begin
    noise <= {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
    if (ren_in & ~(wen_in & (waddr_in == raddr_in))) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= noise;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
