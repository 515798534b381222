// ----------------------------------------------------------------------------
// sova_fit.sv
// Fitting engine for the lanes' shadow maps
// ----------------------------------------------------------------------------

module sova_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  lane_rst_n,

  // epoch
  input  logic        start,
  input  logic        retired_half,
  input  logic [3:0]  lane_valid,

  // settings
  input  logic [7:0]  fit_scale,
  input  logic [31:0] min_bin,
  input  logic [31:0] min_lane,

  // bank reads, data held after done
  output logic        read_request,
  output logic [2:0]  read_bank,
  output logic [6:0]  read_entry,
  input  logic        read_done,
  input  logic [63:0] read_data,

  // lane register writes
  output logic        cfg_valid,
  output logic [1:0]  cfg_lane,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic        cfg_error,

  // results
  output logic        busy,
  output logic        done,
  output logic        result_valid,
  output logic [1:0]  result_lane,
  output logic [2:0]  result_code
);

  typedef enum logic [4:0] {
    IDLE,
    LANE,
    SUM_READ,
    SUM_TOTAL,
    SUM_ADD,
    CHECK,
    BIN_READ,
    BIN_TOTAL,
    BIN_ADD,
    LOG_AGREE,
    LOG_ERROR,
    DIFF,
    SCALE,
    CLAMP,
    SEGMENT,
    SWAP,
    FINISH,
    NEXT
  } state_t;

  localparam logic [2:0] RESULT_FITTED  = 3'd1;
  localparam logic [2:0] RESULT_INVALID = 3'd2;
  localparam logic [2:0] RESULT_BELOW   = 3'd3;
  localparam logic [2:0] RESULT_ABORTED = 3'd4;

  localparam logic [7:0] ADDR_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_SHADOW = 8'h40;

  state_t       state;
  logic [1:0]   lane;
  logic         half;
  logic [3:0]   aborted;
  logic         lane_aborted;

  logic [5:0]   entry_index;
  logic [4:0]   map_index;
  logic [1:0]   bin_index;
  logic [31:0]  read_agree;
  logic [31:0]  read_error;
  logic [32:0]  bin_total;
  logic [33:0]  lane_total;

  // half sums start at one, so they hold A + 1 and E + 1
  logic [32:0]  agree_sum;
  logic [32:0]  error_sum;
  logic         half_used;
  logic [9:0]   log_agree;
  logic [9:0]   log_error;
  logic [9:0]   log_value;
  logic [2:0]   scale_bit;
  logic [10:0]  log_diff;
  logic [19:0]  diff_extended;
  logic [19:0]  scaled;
  logic [11:0]  shifted;
  logic [4:0]   half_value;
  logic [4:0]   lower_value;
  logic         lower_used;
  logic [4:0]   upper_value;
  logic         upper_used;
  logic [7:0]   base;
  logic [7:0]   slope;

  logic         pending_valid;
  logic [7:0]   pending_addr;
  logic [15:0]  pending_data;
  logic         pending_load;
  logic [7:0]   pending_load_addr;
  logic [15:0]  pending_load_data;

  assign busy         = (state != IDLE);
  assign lane_aborted = aborted[lane];
  assign read_agree   = read_data[31:0];
  assign read_error   = read_data[63:32];

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  assign read_request = (state == SUM_READ) | (state == BIN_READ);
  assign read_bank    = (state == SUM_READ) ? {lane, 1'b0} : {lane, map_index[2]};
  assign read_entry   = (state == SUM_READ) ? {half, entry_index} : {half, map_index[4:3], map_index[1:0], bin_index};

  // ==========================================================================
  // Half value
  // ==========================================================================

  // L(x) = 16 floor(log2 x) plus the four bits below the leading one
  function automatic logic [9:0] log_step(input logic [32:0] value);
    logic [5:0]  exponent;
    logic [36:0] padded;
    exponent = '0;
    for (int i = 0; i < 33; i++) begin
      if (value[i]) begin
        exponent = 6'(i);
      end
    end
    padded = {value, 4'b0000};
    return {exponent, padded[exponent +: 4]};
  endfunction

  assign log_value      = log_step((state == LOG_AGREE) ? agree_sum : error_sum);
  assign diff_extended  = {{9{log_diff[10]}}, log_diff};
  assign shifted        = scaled[19:8];
  assign half_value     = shifted[11] ? 5'd0 : ((shifted[10:5] != 6'd0) ? 5'd31 : shifted[4:0]);

  // ==========================================================================
  // Segment parameters
  // ==========================================================================

  always_comb begin
    base  = {3'd0, map_index[1:0], 3'd2};
    slope = 8'd4;
    if (lower_used & upper_used) begin
      base  = {3'd0, lower_value};
      slope = {3'd0, upper_value} - {3'd0, lower_value};
    end else if (lower_used) begin
      base  = {3'd0, lower_value};
      slope = 8'd0;
    end else if (upper_used) begin
      base  = {3'd0, upper_value};
      slope = 8'd0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  assign pending_load      = ((state == SEGMENT) | (state == SWAP)) & ~pending_valid & ~lane_aborted;
  assign pending_load_addr = (state == SWAP) ? ADDR_CTRL : (ADDR_SHADOW + 8'(map_index));
  assign pending_load_data = (state == SWAP) ? 16'd1 : {slope, base};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      lane         <= '0;
      half         <= 1'b0;
      done         <= 1'b0;
      result_valid <= 1'b0;
      result_lane  <= '0;
      result_code  <= '0;
    end else begin
      done         <= 1'b0;
      result_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            lane  <= '0;
            half  <= retired_half;
            state <= LANE;
          end
        end
        LANE: begin
          entry_index <= '0;
          lane_total  <= '0;
          if (lane_valid[lane]) begin
            state <= SUM_READ;
          end else begin
            result_valid <= 1'b1;
            result_lane  <= lane;
            result_code  <= RESULT_INVALID;
            state        <= NEXT;
          end
        end
        SUM_READ: begin
          if (read_done) begin
            state <= SUM_TOTAL;
          end
        end
        SUM_TOTAL: begin
          bin_total <= 33'(read_agree) + 33'(read_error);
          state     <= SUM_ADD;
        end
        SUM_ADD: begin
          if (lane_total[33:32] == 2'd0) begin
            lane_total <= lane_total + 34'(bin_total);
          end
          entry_index <= entry_index + 6'd1;
          if (entry_index == 6'd63) begin
            state <= CHECK;
          end else begin
            state <= SUM_READ;
          end
        end
        CHECK: begin
          map_index  <= '0;
          bin_index  <= '0;
          agree_sum  <= 33'd1;
          error_sum  <= 33'd1;
          half_used  <= 1'b0;
          if (lane_total < 34'(min_lane)) begin
            result_valid <= 1'b1;
            result_lane  <= lane;
            result_code  <= RESULT_BELOW;
            state        <= NEXT;
          end else begin
            state        <= BIN_READ;
          end
        end
        BIN_READ: begin
          if (read_done & lane_aborted) begin
            state <= FINISH;
          end else if (read_done) begin
            state <= BIN_TOTAL;
          end
        end
        BIN_TOTAL: begin
          bin_total <= 33'(read_agree) + 33'(read_error);
          state     <= BIN_ADD;
        end
        BIN_ADD: begin
          if (bin_total >= 33'(min_bin)) begin
            agree_sum <= agree_sum + 33'(read_agree);
            error_sum <= error_sum + 33'(read_error);
            half_used <= 1'b1;
          end
          if (bin_index[0]) begin
            state <= LOG_AGREE;
          end else begin
            bin_index <= bin_index + 2'd1;
            state     <= BIN_READ;
          end
        end
        LOG_AGREE: begin
          log_agree <= log_value;
          state     <= LOG_ERROR;
        end
        LOG_ERROR: begin
          log_error <= log_value;
          state     <= DIFF;
        end
        DIFF: begin
          log_diff  <= {1'b0, log_agree} - {1'b0, log_error};
          scaled    <= '0;
          scale_bit <= 3'd7;
          state     <= SCALE;
        end
        // shift and add, scale MSB first
        SCALE: begin
          scaled    <= {scaled[18:0], 1'b0} + (fit_scale[scale_bit] ? diff_extended : 20'd0);
          scale_bit <= scale_bit - 3'd1;
          if (scale_bit == 3'd0) begin
            state <= CLAMP;
          end
        end
        CLAMP: begin
          agree_sum <= 33'd1;
          error_sum <= 33'd1;
          half_used <= 1'b0;
          if (bin_index[1]) begin
            upper_value <= half_value;
            upper_used  <= half_used;
            state       <= SEGMENT;
          end else begin
            lower_value <= half_value;
            lower_used  <= half_used;
            bin_index   <= bin_index + 2'd1;
            state       <= BIN_READ;
          end
        end
        SEGMENT: begin
          if (lane_aborted) begin
            state <= FINISH;
          end else if (pending_load) begin
            map_index <= map_index + 5'd1;
            bin_index <= '0;
            if (map_index == 5'd31) begin
              state <= SWAP;
            end else begin
              state <= BIN_READ;
            end
          end
        end
        SWAP: begin
          if (lane_aborted) begin
            state <= FINISH;
          end else if (pending_load) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          // the swap request, or the write cut short, has been answered
          if (~pending_valid & ~cfg_valid) begin
            result_valid <= 1'b1;
            result_lane  <= lane;
            result_code  <= lane_aborted ? RESULT_ABORTED : RESULT_FITTED;
            state        <= NEXT;
          end
        end
        NEXT: begin
          lane <= lane + 2'd1;
          if (lane == 2'd3) begin
            done  <= 1'b1;
            state <= IDLE;
          end else begin
            state <= LANE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Aborts
  // ==========================================================================

  // A lane reset from the start of the fit until the lane's swap request is
  // answered, or a write cut by a reset, abandons that lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborted <= '0;
    end else if (start & (state == IDLE)) begin
      aborted <= ~lane_rst_n;
    end else if (busy) begin
      aborted <= aborted | ~lane_rst_n;
      if (cfg_valid & cfg_done & cfg_error) begin
        aborted[cfg_lane] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Lane register writes
  // ==========================================================================

  assign cfg_write = 1'b1;
  assign cfg_lane  = lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      cfg_valid     <= 1'b0;
    end else begin
      if (pending_load) begin
        pending_valid <= 1'b1;
      end else if (lane_aborted | (~cfg_valid & pending_valid)) begin
        pending_valid <= 1'b0;
      end
      if (cfg_valid) begin
        cfg_valid <= ~cfg_done;
      end else begin
        cfg_valid <= pending_valid & ~lane_aborted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_addr <= pending_load_addr;
      pending_data <= pending_load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~cfg_valid & pending_valid) begin
      cfg_addr  <= pending_addr;
      cfg_wdata <= {16'd0, pending_data};
    end
  end

endmodule
