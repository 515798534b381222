// ----------------------------------------------------------------------------
// sova_core_regs.sv
// Core registers and counter read window
// ----------------------------------------------------------------------------

module sova_core_regs (
  input  logic             clk,
  input  logic             rst_n,

  // host bridge
  input  logic             reg_valid,
  input  logic             reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // byte offset unused, every access is 32 bits
  input  logic [15:0]      reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      reg_wdata,
  output logic             reg_done,
  output logic [31:0]      reg_rdata,

  // counter reads
  output logic             counter_request,
  output logic [2:0]       counter_bank,
  output logic [6:0]       counter_entry,
  input  logic             counter_done,
  input  logic [63:0]      counter_data,

  // settings
  output logic             count_enable,
  output logic             fit_enable,
  output logic [31:0]      epoch_words,
  output logic [15:0]      window_words,
  output logic [15:0]      hunt_threshold,
  output logic [15:0]      hold_threshold,
  output logic [7:0]       fail_limit,
  output logic [7:0]       fit_scale,
  output logic [31:0]      min_bin,
  output logic [31:0]      min_lane,

  // status
  input  logic             clear_busy,
  input  logic             fit_busy,
  input  logic             half,
  input  logic [7:0]       epoch_count,
  input  logic [3:0]       lock_hold,
  input  logic [3:0]       lock_valid,
  input  logic [3:0][15:0] lock_lag,
  input  logic [3:0][15:0] lock_matches,
  input  logic             fit_done,
  input  logic             result_valid,
  input  logic [1:0]       result_lane,
  input  logic [2:0]       result_code,

  output logic             irq
);

  localparam logic [5:0] CORE_CTRL    = 6'h00;
  localparam logic [5:0] CORE_STATUS  = 6'h01;
  localparam logic [5:0] EPOCH_WORDS  = 6'h02;
  localparam logic [5:0] LOCK_WINDOW  = 6'h03;
  localparam logic [5:0] LOCK_HUNT    = 6'h04;
  localparam logic [5:0] LOCK_HOLD    = 6'h05;
  localparam logic [5:0] LOCK_FAILS   = 6'h06;
  localparam logic [5:0] FIT_SCALE    = 6'h07;
  localparam logic [5:0] FIT_MIN_BIN  = 6'h08;
  localparam logic [5:0] FIT_MIN_LANE = 6'h09;
  localparam logic [5:0] IRQ_STATUS   = 6'h0a;

  logic             core_region;
  logic             counter_region;
  logic [5:0]       word;
  logic             write_core;
  logic             irq_enable;
  logic             fit_done_flag;
  logic             counter_high;
  logic [3:0][2:0]  fit_result;
  logic [3:0][7:0]  fit_count;
  logic [31:0]      read_value;
  logic [11:0]      lane_lag;

  assign core_region    = (reg_addr[15:8] == 8'h00);
  assign counter_region = (reg_addr[15:13] == 3'b010);
  assign word           = reg_addr[7:2];
  assign write_core     = reg_valid & reg_write & core_region;

  // ==========================================================================
  // Settings
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable   <= 1'b0;
      fit_enable     <= 1'b0;
      irq_enable     <= 1'b0;
      epoch_words    <= 32'h0001_0000;
      window_words   <= 16'd256;
      hunt_threshold <= 16'd240;
      hold_threshold <= 16'd192;
      fail_limit     <= 8'd3;
      fit_scale      <= 8'd64;
      min_bin        <= 32'd16;
      min_lane       <= 32'd1024;
    end else if (write_core) begin
      case (word)
        CORE_CTRL: begin
          count_enable <= reg_wdata[0];
          fit_enable   <= reg_wdata[1];
          irq_enable   <= reg_wdata[2];
        end
        EPOCH_WORDS: begin
          epoch_words <= reg_wdata;
        end
        LOCK_WINDOW: begin
          window_words <= reg_wdata[15:0];
        end
        LOCK_HUNT: begin
          hunt_threshold <= reg_wdata[15:0];
        end
        LOCK_HOLD: begin
          hold_threshold <= reg_wdata[15:0];
        end
        LOCK_FAILS: begin
          fail_limit <= reg_wdata[7:0];
        end
        FIT_SCALE: begin
          fit_scale <= reg_wdata[7:0];
        end
        FIT_MIN_BIN: begin
          min_bin <= reg_wdata;
        end
        FIT_MIN_LANE: begin
          min_lane <= reg_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Fit results and interrupt
  // ==========================================================================

  // a new FIT_DONE wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_done_flag <= 1'b0;
      irq           <= 1'b0;
    end else begin
      fit_done_flag <= fit_done | (fit_done_flag & ~(write_core & (word == IRQ_STATUS) & reg_wdata[0]));
      irq           <= fit_done_flag & irq_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_result <= '0;
      fit_count  <= '0;
    end else if (result_valid) begin
      fit_result[result_lane] <= result_code;
      if (result_code == 3'd1) begin
        fit_count[result_lane] <= fit_count[result_lane] + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign lane_lag = 12'(lock_lag[word[1:0]]);

  always_comb begin
    read_value = '0;
    case (word)
      CORE_CTRL: begin
        read_value[2:0] = {irq_enable, fit_enable, count_enable};
      end
      CORE_STATUS: begin
        read_value[2:0]  = {half, fit_busy, clear_busy};
        read_value[15:8] = epoch_count;
      end
      EPOCH_WORDS: begin
        read_value = epoch_words;
      end
      LOCK_WINDOW: begin
        read_value[15:0] = window_words;
      end
      LOCK_HUNT: begin
        read_value[15:0] = hunt_threshold;
      end
      LOCK_HOLD: begin
        read_value[15:0] = hold_threshold;
      end
      LOCK_FAILS: begin
        read_value[7:0] = fail_limit;
      end
      FIT_SCALE: begin
        read_value[7:0] = fit_scale;
      end
      FIT_MIN_BIN: begin
        read_value = min_bin;
      end
      FIT_MIN_LANE: begin
        read_value = min_lane;
      end
      IRQ_STATUS: begin
        read_value[0] = fit_done_flag;
      end
      6'h10, 6'h11, 6'h12, 6'h13: begin
        read_value[0]     = lock_hold[word[1:0]];
        read_value[1]     = lock_valid[word[1:0]];
        read_value[15:4]  = lane_lag;
        read_value[31:16] = lock_matches[word[1:0]];
      end
      6'h14, 6'h15, 6'h16, 6'h17: begin
        read_value[2:0]  = fit_result[word[1:0]];
        read_value[15:8] = fit_count[word[1:0]];
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Request sequence
  // ==========================================================================

  // Core registers answer in the next cycle. Counter reads wait for a cycle
  // in which the bank's read port is free of increments.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done        <= 1'b0;
      reg_rdata       <= '0;
      counter_request <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      if (reg_valid & counter_region & ~reg_write) begin
        counter_request <= 1'b1;
      end else if (reg_valid) begin
        reg_done  <= 1'b1;
        reg_rdata <= (core_region & ~reg_write) ? read_value : 32'd0;
      end
      if (counter_request & counter_done) begin
        counter_request <= 1'b0;
        reg_done        <= 1'b1;
        reg_rdata       <= counter_high ? counter_data[63:32] : counter_data[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      counter_bank  <= reg_addr[12:10];
      counter_entry <= reg_addr[9:3];
      counter_high  <= reg_addr[2];
    end
  end

endmodule
