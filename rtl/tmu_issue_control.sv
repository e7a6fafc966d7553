// ============================================================================
// tmu_issue_control.sv
// Issue credits, throttle, squash and stage valids
// ============================================================================

module tmu_issue_control
  import tmu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       issue_pending,
  input  logic       fill_wait,
  input  logic       alarm,
  input  logic [7:0] throttle_interval,
  input  logic       sample_taken,

  // lookup results at the slice pins
  input  logic [3:0] lr_hit,
  input  logic [3:0] lr_miss,
  input  logic [3:0] lr_err,

  output logic       issue,
  output logic       retire,
  output logic       squash,
  output logic [3:0] miss_mask,
  output logic       lookup_valid,
  output logic       quad_valid,
  output logic       filter_valid,
  output logic       sample_valid,
  output logic       sample_error,
  output logic       busy
);

  // ==========================================================================
  // Lookup results
  // ==========================================================================

  logic [3:0] hit_q;
  logic [3:0] miss_q;
  logic [3:0] err_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q  <= '0;
      miss_q <= '0;
      err_q  <= '0;
    end else begin
      hit_q  <= lr_hit;
      miss_q <= lr_miss;
      err_q  <= lr_err;
    end
  end

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  // Stage k holds the request whose data sits at edge Ek. A miss seen in
  // stage 5 kills stages 1 to 5, since every request there is younger.
  logic [8:1] stage_valid;
  logic [8:6] stage_error;

  assign squash    = stage_valid[5] & (|miss_q);
  assign retire    = stage_valid[5] & ~(|miss_q);
  assign miss_mask = miss_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= issue;
      stage_valid[2] <= stage_valid[1] & ~squash;
      stage_valid[3] <= stage_valid[2] & ~squash;
      stage_valid[4] <= stage_valid[3] & ~squash;
      stage_valid[5] <= stage_valid[4] & ~squash;
      stage_valid[6] <= retire;
      stage_valid[7] <= stage_valid[6];
      stage_valid[8] <= stage_valid[7];
    end
  end

  always_ff @(posedge clk) begin
    stage_error[6] <= |(hit_q & err_q);
    stage_error[7] <= stage_error[6];
    stage_error[8] <= stage_error[7];
  end

  assign lookup_valid = stage_valid[1] & ~squash;
  assign quad_valid   = stage_valid[6];
  assign filter_valid = stage_valid[7];
  assign sample_valid = stage_valid[8];
  assign sample_error = stage_error[8];
  assign busy         = |stage_valid;

  // ==========================================================================
  // Output credits
  // ==========================================================================

  // A credit is held from issue until the sample leaves the output FIFO, and
  // a squash returns the credits of the missing request and every younger one.
  localparam int CREDIT_W = $clog2(OUT_FIFO_DEPTH) + 1;

  logic [CREDIT_W-1:0] credits;
  logic [2:0]          squashed;

  assign squashed = squash ? 3'd1 + 3'(stage_valid[1]) + 3'(stage_valid[2]) + 3'(stage_valid[3]) + 3'(stage_valid[4]) : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(OUT_FIFO_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(issue) + CREDIT_W'(sample_taken) + CREDIT_W'(squashed);
    end
  end

  // ==========================================================================
  // Throttle
  // ==========================================================================

  logic [7:0] throttle_wait;
  logic       throttle_open;

  assign throttle_open = ~alarm | (throttle_wait == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      throttle_wait <= '0;
    end else if (issue) begin
      throttle_wait <= (throttle_interval == 8'd0) ? 8'd0 : throttle_interval - 8'd1;
    end else if (throttle_wait != 8'd0) begin
      throttle_wait <= throttle_wait - 8'd1;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  assign issue = issue_pending & (credits != '0) & ~fill_wait & throttle_open & ~squash;

endmodule
