// ============================================================================
// tmu_register_bank.sv
// Control and status registers in clk
// ============================================================================

module tmu_register_bank
  import tmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // register access from the bridge
  input  logic                  access,
  input  logic [APB_ADDR_W-1:0] access_addr,
  input  logic                  access_write,
  input  logic [7:0]            access_wdata,
  output logic [31:0]           access_rdata,
  output logic                  access_error,

  // events and status
  input  logic                  request_accepted,
  input  logic                  replay,
  input  logic                  fill_started,
  input  logic                  format_error,
  input  logic                  alarm,
  input  logic [9:0]            sensor_code,
  input  logic                  sensor_code_captured,
  input  logic                  sweep_busy,
  input  logic                  unit_idle,
  input  logic                  drained,

  // control
  output logic [7:0]            throttle,
  output logic [7:0]            sensor_trim,
  output logic                  intake_enable,
  output logic                  flush
);

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic write_access;
  logic select_ctrl;
  logic select_status;
  logic select_throttle;
  logic select_code;
  logic select_trim;
  logic select_req_count;
  logic select_miss_count;
  logic select_fill_count;
  logic select_id;

  assign write_access      = access & access_write;
  assign select_ctrl       = access_addr == REG_CTRL;
  assign select_status     = access_addr == REG_STATUS;
  assign select_throttle   = access_addr == REG_THROTTLE;
  assign select_code       = access_addr == REG_SENSOR_CODE;
  assign select_trim       = access_addr == REG_SENSOR_TRIM;
  assign select_req_count  = access_addr == REG_REQ_COUNT;
  assign select_miss_count = access_addr == REG_MISS_COUNT;
  assign select_fill_count = access_addr == REG_FILL_COUNT;
  assign select_id         = access_addr == REG_ID;

  assign access_error = ~(select_ctrl | select_status | select_throttle | select_code | select_trim
                        | select_req_count | select_miss_count | select_fill_count | select_id);

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic throttle_clk;
  logic trim_clk;

  tmu_clock_gate u_throttle_gate (
    .clk       (clk),
    .enable    (write_access & select_throttle),
    .hold_open (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (throttle_clk)
  );

  tmu_clock_gate u_trim_gate (
    .clk       (clk),
    .enable    (write_access & select_trim),
    .hold_open (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (trim_clk)
  );

  always_ff @(posedge throttle_clk) begin
    if (!rst_n) begin
      throttle <= 8'h04;
    end else begin
      throttle <= access_wdata[7:0];
    end
  end

  always_ff @(posedge trim_clk) begin
    if (!rst_n) begin
      sensor_trim <= 8'h80;
    end else begin
      sensor_trim <= access_wdata[7:0];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A write clears the counter even when an event arrives in the same cycle.
  // The upper half steps on a registered carry, so no carry chain spans the
  // whole word.
  logic [2:0]       count_event;
  logic [2:0]       count_clear;
  logic [2:0][31:0] counter;

  assign count_event = {fill_started, replay, request_accepted};
  assign count_clear = {3{write_access}} & {select_fill_count, select_miss_count, select_req_count};

  for (genvar index = 0; index < 3; index++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    tmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (count_event[index] | count_clear[index]),
      .hold_open (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || count_clear[index]) begin
        count_low  <= '0;
        count_high <= '0;
        low_full   <= 1'b0;
      end else begin
        count_low  <= count_low + 16'd1;
        count_high <= count_high + 16'(low_full);
        low_full   <= &count_low[15:1] & ~count_low[0];
      end
    end

    assign counter[index] = {count_high, count_low};
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic format_error_seen;
  logic alarm_seen;
  logic status_clear;

  assign status_clear = write_access & select_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_error_seen <= 1'b0;
      alarm_seen        <= 1'b0;
    end else begin
      format_error_seen <= format_error | (format_error_seen & ~(status_clear & access_wdata[0]));
      alarm_seen        <= alarm | (alarm_seen & ~(status_clear & access_wdata[2]));
    end
  end

  // ==========================================================================
  // Invalidate
  // ==========================================================================

  typedef enum logic [1:0] {
    INVALIDATE_IDLE,
    INVALIDATE_DRAIN,
    INVALIDATE_SWEEP
  } invalidate_state_t;

  invalidate_state_t invalidate_state;

  assign flush         = (invalidate_state == INVALIDATE_DRAIN) & drained;
  assign intake_enable = invalidate_state == INVALIDATE_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_state <= INVALIDATE_IDLE;
    end else begin
      case (invalidate_state)
        INVALIDATE_IDLE: begin
          if (write_access && select_ctrl && access_wdata[0]) begin
            invalidate_state <= INVALIDATE_DRAIN;
          end
        end
        INVALIDATE_DRAIN: begin
          if (drained) begin
            invalidate_state <= INVALIDATE_SWEEP;
          end
        end
        default: begin
          if (!sweep_busy) begin
            invalidate_state <= INVALIDATE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    access_rdata = '0;
    case (1'b1)
      select_ctrl:       access_rdata[0]   = invalidate_state != INVALIDATE_IDLE;
      select_status:     access_rdata[4:0] = {unit_idle, sweep_busy, alarm_seen, alarm, format_error_seen};
      select_throttle:   access_rdata[7:0] = throttle;
      select_code:       access_rdata      = {sensor_code_captured, 21'd0, sensor_code};
      select_trim:       access_rdata[7:0] = sensor_trim;
      select_req_count:  access_rdata      = counter[0];
      select_miss_count: access_rdata      = counter[1];
      select_fill_count: access_rdata      = counter[2];
      select_id:         access_rdata      = TMU_ID;
      default:           access_rdata      = '0;
    endcase
  end

endmodule
