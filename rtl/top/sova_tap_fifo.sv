// ----------------------------------------------------------------------------
// sova_tap_fifo.sv
// Tap FIFO from lane clock to core clock
// ----------------------------------------------------------------------------

module sova_tap_fifo (
  // write side, lane clock
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [15:0] wr_data,
  output logic        overflow,

  // read side, core clock
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [15:0] rd_data
);

  localparam int DEPTH = 8;

  logic [15:0] mem [DEPTH];

  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_bin_next;
  logic [3:0]  rd_gray_sync;
  logic        full;

  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_bin_next;
  logic [3:0]  wr_gray_sync;
  logic        empty;

  // ==========================================================================
  // Write side
  // ==========================================================================

  sova_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  assign wr_bin_next = wr_bin + 4'd1;
  assign full        = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin   <= '0;
      wr_gray  <= '0;
      overflow <= 1'b0;
    end else if (wr_valid) begin
      if (full) begin
        overflow <= 1'b1;
      end else begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst_n && wr_valid && !full) begin
      mem[wr_bin[2:0]] <= wr_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  sova_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  assign rd_bin_next = rd_bin + 4'd1;
  assign empty       = (rd_gray == wr_gray_sync);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= !empty;
      if (!empty) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  // entry is stable while the synchronized write pointer is past it
  always_ff @(posedge rd_clk) begin
    if (!empty) begin
      rd_data <= mem[rd_bin[2:0]];
    end
  end

endmodule
