// ----------------------------------------------------------------------------
// sova_hist_bank.sv
// Histogram bank read-modify-write and clearing
// ----------------------------------------------------------------------------

module sova_hist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // increments
  input  logic        inc_valid,
  input  logic [6:0]  inc_entry,
  input  logic        inc_error,

  // host and fitting engine reads
  input  logic        read_valid,
  input  logic [6:0]  read_entry,
  output logic        read_accept,
  output logic        read_done,
  output logic [63:0] read_data,

  // clearing of one half
  input  logic        clear_start,
  input  logic        clear_half,
  output logic        clear_busy
);

  logic        gated_clk;
  logic        bank_busy;

  logic        lookup_valid;
  logic        lookup_read;
  logic [6:0]  lookup_entry;
  logic        lookup_error;

  logic        update_valid;
  logic        update_read;
  logic [6:0]  update_entry;
  logic        update_error;
  logic        forward_hit;
  logic [63:0] forward_data;

  logic        clearing;
  logic        clearing_all;
  logic [6:0]  clear_entry;
  logic        clear_last;

  logic        write_increment;
  logic        write_clear;
  logic        write_enable;
  logic [6:0]  write_entry;
  logic [63:0] write_data;
  logic [63:0] ram_read_data;
  logic [63:0] entry_data;
  logic [31:0] agree_next;
  logic [31:0] error_next;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  assign bank_busy = inc_valid | read_valid | clear_start | lookup_valid | update_valid | clearing;

  sova_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (bank_busy | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Lookup stage
  // ==========================================================================

  // increments own the read port
  assign read_accept = read_valid & ~inc_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_read  <= 1'b0;
      lookup_entry <= '0;
    end else begin
      lookup_valid <= inc_valid | read_valid;
      lookup_read  <= ~inc_valid;
      lookup_entry <= inc_valid ? inc_entry : read_entry;
    end
  end

  always_ff @(posedge gated_clk) begin
    lookup_error <= inc_error;
  end

  // ==========================================================================
  // Update stage
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_read  <= 1'b0;
      update_entry <= '0;
      forward_hit  <= 1'b0;
    end else begin
      update_valid <= lookup_valid;
      update_read  <= lookup_read;
      update_entry <= lookup_entry;
      forward_hit  <= lookup_valid & write_enable & (lookup_entry == write_entry);
    end
  end

  // The entry written at this edge is read at the same edge with undefined
  // data, so its new value is kept for the next lookup of that entry.
  always_ff @(posedge gated_clk) begin
    update_error <= lookup_error;
    forward_data <= write_data;
  end

  // ==========================================================================
  // Increment path
  // ==========================================================================

  // Timing exception: read data, forwarding and increment to write data is a
  // single cycle, closed by an early clock on the read side.
  assign entry_data = forward_hit ? forward_data : ram_read_data;
  assign agree_next = count_up(entry_data[31:0], ~update_error);
  assign error_next = count_up(entry_data[63:32], update_error);
  assign write_data = write_increment ? {error_next, agree_next} : '0;

  assign read_done = update_valid & update_read;
  assign read_data = entry_data;

  // saturating increment, Sklansky prefix of the carry
  function automatic logic [31:0] count_up(input logic [31:0] count, input logic enable);
    logic [31:0] prefix;
    logic [31:0] carry;
    prefix = count;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (((i >> level) & 1) == 1) begin
          prefix[i] = prefix[i] & prefix[((i >> (level + 1)) << (level + 1)) + (1 << level) - 1];
        end
      end
    end
    carry = {prefix[30:0], 1'b1} & {32{enable & ~prefix[31]}};
    return count ^ carry;
  endfunction

  // ==========================================================================
  // Write port
  // ==========================================================================

  assign write_increment = update_valid & ~update_read;
  assign write_clear     = clearing & ~write_increment;
  assign write_enable    = write_increment | write_clear;
  assign write_entry     = write_increment ? update_entry : clear_entry;

  // ==========================================================================
  // Clearing
  // ==========================================================================

  // both halves after reset, one half on request
  assign clear_last = (clear_entry[5:0] == 6'h3f) & (~clearing_all | clear_entry[6]);
  assign clear_busy = clearing;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      clearing     <= 1'b1;
      clearing_all <= 1'b1;
      clear_entry  <= '0;
    end else if (clear_start) begin
      clearing     <= 1'b1;
      clearing_all <= 1'b0;
      clear_entry  <= {clear_half, 6'd0};
    end else if (write_clear) begin
      clearing     <= ~clear_last;
      clear_entry  <= clear_entry + 7'd1;
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  sova_ram_bank u_ram (
    .read_clk      (gated_clk),
    .read_enable   (lookup_valid),
    .read_address  (lookup_entry),
    .read_data     (ram_read_data),
    .write_clk     (gated_clk),
    .write_enable  (write_enable),
    .write_address (write_entry),
    .write_data    (write_data)
  );

endmodule
