// ----------------------------------------------------------------------------
// sova_core.sv
// Core on cclk: delay lines, locks, banks and fit
// ----------------------------------------------------------------------------

module sova_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  lane_rst_n,

  // taps
  input  logic [3:0]  tap_valid,
  input  logic [63:0] tap_data,

  // corrected words
  input  logic        fec_valid,
  input  logic [7:0]  fec_dec,

  // host bridge
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,

  // fitting engine to lane registers
  output logic        fit_cfg_valid,
  output logic [1:0]  fit_cfg_lane,
  output logic        fit_cfg_write,
  output logic [7:0]  fit_cfg_addr,
  output logic [31:0] fit_cfg_wdata,
  input  logic        fit_cfg_done,
  input  logic        fit_cfg_error,

  output logic        irq
);

  // input registers
  logic [3:0]        tap_valid_q;
  logic [63:0]       tap_data_q;
  logic              word_valid;
  logic [7:0]        word_bits;

  // settings
  logic              count_enable;
  logic              fit_enable;
  logic [31:0]       epoch_words;
  logic [15:0]       window_words;
  logic [15:0]       hunt_threshold;
  logic [15:0]       hold_threshold;
  logic [7:0]        fail_limit;
  logic [7:0]        fit_scale;
  logic [31:0]       min_bin;
  logic [31:0]       min_lane;

  // epoch
  logic              half;
  logic              word_count;
  logic              boundary;
  logic              retired_half;
  logic              fit_start;
  logic              clear_start;
  logic              clear_busy;
  logic [7:0]        epoch_count;

  // lanes
  logic [3:0]        lane_restart;
  logic [3:0][15:0]  tap_count;
  logic [3:0]        line_write_valid;
  logic [3:0][13:0]  line_write_word;
  logic [3:0][63:0]  line_write_data;
  logic [3:0]        line_read_request;
  logic [3:0][7:0]   line_read_address;
  logic [3:0]        line_read_grant;
  logic [3:0][63:0]  line_read_data;
  logic [3:0]        inc_valid;
  logic [3:0][6:0]   inc_msb_entry;
  logic [3:0]        inc_msb_error;
  logic [3:0][6:0]   inc_lsb_entry;
  logic [3:0]        inc_lsb_error;
  logic [3:0]        lock_hold;
  logic [3:0]        lock_valid;
  logic [3:0]        lock_retired_valid;
  logic [3:0]        lock_validating;
  logic [3:0][15:0]  lock_lag;
  logic [3:0][15:0]  lock_matches;

  // banks
  logic [7:0]        bank_inc_valid;
  logic [7:0][6:0]   bank_inc_entry;
  logic [7:0]        bank_inc_error;
  logic [7:0]        bank_read_valid;
  logic [7:0]        bank_read_accept;
  logic [7:0]        bank_read_done;
  logic [7:0][63:0]  bank_read_data;
  logic [7:0]        bank_clearing;

  // bank reads by the fitting engine and the host
  logic              fit_read_request;
  logic [2:0]        fit_read_bank;
  logic [6:0]        fit_read_entry;
  logic              counter_request;
  logic [2:0]        counter_bank;
  logic [6:0]        counter_entry;
  logic              read_start;
  logic              read_active;
  logic              read_accepted;
  logic              read_for_fit;
  logic [2:0]        read_bank;
  logic [6:0]        read_entry;
  logic              read_finished;
  logic [63:0]       read_result;

  // fitting engine
  logic              fit_busy;
  logic              fit_done;
  logic              result_valid;
  logic [1:0]        result_lane;
  logic [2:0]        result_code;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid_q <= '0;
      word_valid  <= 1'b0;
    end else begin
      tap_valid_q <= tap_valid;
      word_valid  <= fec_valid;
    end
  end

  always_ff @(posedge clk) begin
    tap_data_q <= tap_data;
    word_bits  <= fec_dec;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar n = 0; n < 4; n++) begin : g_lane

    assign lane_restart[n] = ~rst_n | ~lane_rst_n[n];

    sova_delay_line u_delay_line (
      .clk          (clk),
      .restart      (lane_restart[n]),
      .tap_valid    (tap_valid_q[n]),
      .tap_data     (tap_data_q[16 * n +: 16]),
      .tap_count    (tap_count[n]),
      .write_valid  (line_write_valid[n]),
      .write_word   (line_write_word[n]),
      .write_data   (line_write_data[n]),
      .read_request (line_read_request[n]),
      .read_address (line_read_address[n]),
      .read_grant   (line_read_grant[n]),
      .read_data    (line_read_data[n])
    );

    sova_lock u_lock (
      .clk            (clk),
      .rst_n          (rst_n),
      .lane_rst_n     (lane_rst_n[n]),
      .word_valid     (word_valid),
      .word_bits      (word_bits[2 * n +: 2]),
      .word_half      (half),
      .word_count     (word_count),
      .tap_valid      (tap_valid_q[n]),
      .tap_count      (tap_count[n]),
      .write_valid    (line_write_valid[n]),
      .write_word     (line_write_word[n]),
      .write_data     (line_write_data[n]),
      .read_request   (line_read_request[n]),
      .read_address   (line_read_address[n]),
      .read_grant     (line_read_grant[n]),
      .read_data      (line_read_data[n]),
      .window_words   (window_words),
      .hunt_threshold (hunt_threshold),
      .hold_threshold (hold_threshold),
      .fail_limit     (fail_limit),
      .epoch_boundary (boundary),
      .half           (half),
      .inc_valid      (inc_valid[n]),
      .inc_msb_entry  (inc_msb_entry[n]),
      .inc_msb_error  (inc_msb_error[n]),
      .inc_lsb_entry  (inc_lsb_entry[n]),
      .inc_lsb_error  (inc_lsb_error[n]),
      .hold           (lock_hold[n]),
      .epoch_valid    (lock_valid[n]),
      .retired_valid  (lock_retired_valid[n]),
      .validating     (lock_validating[n]),
      .lag            (lock_lag[n]),
      .last_matches   (lock_matches[n])
    );

    // bank 2N counts lane N's MSB, bank 2N + 1 its LSB
    assign bank_inc_valid[2 * n]     = inc_valid[n];
    assign bank_inc_entry[2 * n]     = inc_msb_entry[n];
    assign bank_inc_error[2 * n]     = inc_msb_error[n];
    assign bank_inc_valid[2 * n + 1] = inc_valid[n];
    assign bank_inc_entry[2 * n + 1] = inc_lsb_entry[n];
    assign bank_inc_error[2 * n + 1] = inc_lsb_error[n];

  end

  // ==========================================================================
  // Histogram banks
  // ==========================================================================

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank

    sova_hist_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .inc_valid   (bank_inc_valid[bank]),
      .inc_entry   (bank_inc_entry[bank]),
      .inc_error   (bank_inc_error[bank]),
      .read_valid  (bank_read_valid[bank]),
      .read_entry  (read_entry),
      .read_accept (bank_read_accept[bank]),
      .read_done   (bank_read_done[bank]),
      .read_data   (bank_read_data[bank]),
      .clear_start (clear_start),
      .clear_half  (retired_half),
      .clear_busy  (bank_clearing[bank])
    );

    assign bank_read_valid[bank] = read_active & ~read_accepted & (read_bank == 3'(bank));

  end

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  // One read at a time, the fitting engine first. The requester holds its
  // request until the finished pulse, so no new read starts in that cycle.
  assign read_start = ~read_active & ~read_finished & (fit_read_request | counter_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active   <= 1'b0;
      read_accepted <= 1'b0;
      read_finished <= 1'b0;
      read_for_fit  <= 1'b0;
      read_bank     <= '0;
      read_entry    <= '0;
    end else begin
      read_finished <= 1'b0;
      if (read_start) begin
        read_active   <= 1'b1;
        read_accepted <= 1'b0;
        read_for_fit  <= fit_read_request;
        read_bank     <= fit_read_request ? fit_read_bank : counter_bank;
        read_entry    <= fit_read_request ? fit_read_entry : counter_entry;
      end else if (read_active & ~read_accepted) begin
        read_accepted <= bank_read_accept[read_bank];
      end else if (read_active & bank_read_done[read_bank]) begin
        read_active   <= 1'b0;
        read_finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_active & read_accepted & bank_read_done[read_bank]) begin
      read_result <= bank_read_data[read_bank];
    end
  end

  // ==========================================================================
  // Epochs
  // ==========================================================================

  sova_epoch u_epoch (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_valid      (word_valid),
    .count_enable    (count_enable),
    .fit_enable      (fit_enable),
    .epoch_words     (epoch_words),
    .lane_validating (lock_validating),
    .fit_done        (fit_done),
    .bank_clearing   (bank_clearing),
    .half            (half),
    .word_count      (word_count),
    .boundary        (boundary),
    .retired_half    (retired_half),
    .fit_start       (fit_start),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy),
    .epoch_count     (epoch_count)
  );

  // ==========================================================================
  // Fitting engine
  // ==========================================================================

  sova_fit u_fit (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_rst_n   (lane_rst_n),
    .start        (fit_start),
    .retired_half (retired_half),
    .lane_valid   (lock_retired_valid),
    .fit_scale    (fit_scale),
    .min_bin      (min_bin),
    .min_lane     (min_lane),
    .read_request (fit_read_request),
    .read_bank    (fit_read_bank),
    .read_entry   (fit_read_entry),
    .read_done    (read_finished & read_for_fit),
    .read_data    (read_result),
    .cfg_valid    (fit_cfg_valid),
    .cfg_lane     (fit_cfg_lane),
    .cfg_write    (fit_cfg_write),
    .cfg_addr     (fit_cfg_addr),
    .cfg_wdata    (fit_cfg_wdata),
    .cfg_done     (fit_cfg_done),
    .cfg_error    (fit_cfg_error),
    .busy         (fit_busy),
    .done         (fit_done),
    .result_valid (result_valid),
    .result_lane  (result_lane),
    .result_code  (result_code)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  sova_core_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .counter_request (counter_request),
    .counter_bank    (counter_bank),
    .counter_entry   (counter_entry),
    .counter_done    (read_finished & ~read_for_fit),
    .counter_data    (read_result),
    .count_enable    (count_enable),
    .fit_enable      (fit_enable),
    .epoch_words     (epoch_words),
    .window_words    (window_words),
    .hunt_threshold  (hunt_threshold),
    .hold_threshold  (hold_threshold),
    .fail_limit      (fail_limit),
    .fit_scale       (fit_scale),
    .min_bin         (min_bin),
    .min_lane        (min_lane),
    .clear_busy      (clear_busy),
    .fit_busy        (fit_busy),
    .half            (half),
    .epoch_count     (epoch_count),
    .lock_hold       (lock_hold),
    .lock_valid      (lock_valid),
    .lock_lag        (lock_lag),
    .lock_matches    (lock_matches),
    .fit_done        (fit_done),
    .result_valid    (result_valid),
    .result_lane     (result_lane),
    .result_code     (result_code),
    .irq             (irq)
  );

endmodule
