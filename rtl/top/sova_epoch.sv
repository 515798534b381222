// ----------------------------------------------------------------------------
// sova_epoch.sv
// Epoch count, half swap and retired half sequence
// ----------------------------------------------------------------------------

module sova_epoch (
  input  logic        clk,
  input  logic        rst_n,

  // corrected words and settings
  input  logic        word_valid,
  input  logic        count_enable,
  input  logic        fit_enable,
  input  logic [31:0] epoch_words,

  // lanes, fitting engine and banks
  input  logic [3:0]  lane_validating,
  input  logic        fit_done,
  input  logic [7:0]  bank_clearing,

  // word tags
  output logic        half,
  output logic        word_count,
  output logic        boundary,

  // retired half
  output logic        retired_half,
  output logic        fit_start,
  output logic        clear_start,

  // status
  output logic        clear_busy,
  output logic [7:0]  epoch_count
);

  typedef enum logic [2:0] {
    IDLE,
    VALIDATE,
    FIT,
    CLEAR,
    CLEAR_WAIT
  } state_t;

  state_t      state;
  logic [31:0] word_total;
  logic        epoch_full;

  // ==========================================================================
  // Word count
  // ==========================================================================

  // Counting stops while the banks are cleared after a reset. A boundary that
  // falls while the retired half is still in use waits for the next word.
  assign word_count = count_enable & ~clear_busy;
  assign epoch_full = (33'(word_total) + 33'd1) >= 33'(epoch_words);
  assign boundary   = word_valid & word_count & epoch_full & (state == IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_total   <= '0;
      half         <= 1'b0;
      retired_half <= 1'b0;
      epoch_count  <= '0;
    end else if (boundary) begin
      word_total   <= '0;
      half         <= ~half;
      retired_half <= half;
      epoch_count  <= epoch_count + 8'd1;
    end else if (word_valid & word_count & (word_total != 32'hffff_ffff)) begin
      word_total   <= word_total + 32'd1;
    end
  end

  // ==========================================================================
  // Retired half
  // ==========================================================================

  assign fit_start   = (state == VALIDATE) & (lane_validating == 4'd0) & fit_enable;
  assign clear_start = (state == CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (boundary) begin
            state <= VALIDATE;
          end
        end
        VALIDATE: begin
          if ((lane_validating == 4'd0) & fit_enable) begin
            state <= FIT;
          end else if (lane_validating == 4'd0) begin
            state <= CLEAR;
          end
        end
        FIT: begin
          if (fit_done) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= CLEAR_WAIT;
        end
        CLEAR_WAIT: begin
          if (bank_clearing == 8'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // both halves after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
    end else begin
      clear_busy <= clear_busy & (bank_clearing != 8'd0);
    end
  end

endmodule
