// ----------------------------------------------------------------------------
// sova_delay_line.sv
// Tap packing and delay line SRAM port
// ----------------------------------------------------------------------------

module sova_delay_line (
  input  logic        clk,
  input  logic        restart,

  // taps
  input  logic        tap_valid,
  input  logic [15:0] tap_data,
  output logic [15:0] tap_count,

  // word just written, for the lock
  output logic        write_valid,
  output logic [13:0] write_word,
  output logic [63:0] write_data,

  // lock reads, writes go first
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_grant,
  output logic [63:0] read_data
);

  logic [63:0] pack;
  logic        write_pending;
  logic [13:0] write_index;
  logic        ram_enable;
  logic [7:0]  ram_address;

  // ==========================================================================
  // Tap count and packing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (restart) begin
      tap_count <= '0;
    end else if (tap_valid) begin
      tap_count <= tap_count + 16'd1;
    end
  end

  // earliest tap of a word in bits 15:0
  // One enable per quarter. The bench failed on this register written
  // through an indexed part-select as Yosys reads it, and passes so.
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    always_ff @(posedge clk) begin
      if (tap_valid & (tap_count[1:0] == 2'(q))) begin
        pack[16 * q +: 16] <= tap_data;
      end
    end
  end

  // The packed word is written in the next cycle, before the first tap of the
  // following word replaces bits 15:0 at the end of that cycle.
  always_ff @(posedge clk) begin
    if (restart) begin
      write_pending <= 1'b0;
      write_index   <= '0;
    end else begin
      write_pending <= tap_valid & (tap_count[1:0] == 2'd3);
      write_index   <= tap_count[15:2];
    end
  end

  assign write_valid = write_pending & ~restart;
  assign write_word  = write_index;
  assign write_data  = pack;

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  assign read_grant  = read_request & ~write_pending;
  assign ram_enable  = write_valid | read_grant;
  assign ram_address = write_pending ? write_index[7:0] : read_address;

  sova_ram_delay u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_valid),
    .address    (ram_address),
    .write_data (pack),
    .read_data  (read_data)
  );

endmodule
