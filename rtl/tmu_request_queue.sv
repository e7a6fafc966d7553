// ============================================================================
// tmu_request_queue.sv
// Sixteen-entry request queue with replay
// ============================================================================

module tmu_request_queue
  import tmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // intake
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [REQ_W-1:0] req_data,
  input  logic             intake_enable,
  output logic             accepted,

  // issue side
  input  logic             issue,
  input  logic             retire,
  input  logic             rewind,
  output logic             issue_pending,
  output logic [SEQ_W-1:0] issue_seq,
  output logic [REQ_W-1:0] issue_data,
  output logic             empty
);

  localparam int PTR_W = SEQ_W + 1;

  logic [PTR_W-1:0] tail;
  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] issue_ptr;
  logic [PTR_W-1:0] tail_next;
  logic [PTR_W-1:0] head_next;
  logic [PTR_W-1:0] issue_ptr_next;
  logic [PTR_W-1:0] occupancy_next;
  logic             ready_q;

  // The synchronizer's last stage clears the port as the reset falls,
  // because ready_q clears only at the next edge.
  assign req_ready = ready_q & port_rst_n;
  assign accepted  = req_valid & req_ready;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  assign tail_next = tail + PTR_W'(accepted);
  assign head_next = head + PTR_W'(retire);

  always_comb begin
    if (rewind) begin
      issue_ptr_next = head;
    end else begin
      issue_ptr_next = issue_ptr + PTR_W'(issue);
    end
  end

  assign occupancy_next = tail_next - head_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail      <= '0;
      head      <= '0;
      issue_ptr <= '0;
      ready_q   <= 1'b0;
    end else begin
      tail      <= tail_next;
      head      <= head_next;
      issue_ptr <= issue_ptr_next;
      ready_q   <= intake_enable & ~occupancy_next[SEQ_W];
    end
  end

  assign issue_pending = issue_ptr != tail;
  assign issue_seq     = issue_ptr[SEQ_W-1:0];
  assign empty         = head == tail;

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [REQ_W-1:0] entry [REQ_QUEUE_DEPTH];

  for (genvar slot = 0; slot < REQ_QUEUE_DEPTH; slot++) begin : g_entry
    logic             entry_clk;
    logic [REQ_W-1:0] entry_data;

    tmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (accepted && tail[SEQ_W-1:0] == SEQ_W'(slot)),
      .hold_open (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= req_data;
    end

    assign entry[slot] = entry_data;
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================

  // The entry at the next issue pointer is registered ahead of use, and a
  // request written in the same cycle is taken straight from the port. The
  // one-hot pointers keep the late issue decision off the read mux decode.
  logic [REQ_QUEUE_DEPTH-1:0] head_select;
  logic [REQ_QUEUE_DEPTH-1:0] issue_select;
  logic [REQ_QUEUE_DEPTH-1:0] issue_select_next;
  logic                       tail_at_issue;
  logic                       tail_after_issue;
  logic                       bypass;
  logic [REQ_W-1:0]           entry_read;

  always_comb begin
    if (rewind) begin
      issue_select_next = head_select;
    end else if (issue) begin
      issue_select_next = {issue_select[REQ_QUEUE_DEPTH-2:0], issue_select[REQ_QUEUE_DEPTH-1]};
    end else begin
      issue_select_next = issue_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select  <= REQ_QUEUE_DEPTH'(1);
      issue_select <= REQ_QUEUE_DEPTH'(1);
    end else begin
      issue_select <= issue_select_next;
      if (retire) begin
        head_select <= {head_select[REQ_QUEUE_DEPTH-2:0], head_select[REQ_QUEUE_DEPTH-1]};
      end
    end
  end

  // A rewind always targets an entry that is still queued, never the tail.
  assign tail_at_issue    = tail == issue_ptr;
  assign tail_after_issue = tail == issue_ptr + PTR_W'(1);
  assign bypass           = accepted & ~rewind & (issue ? tail_after_issue : tail_at_issue);

  always_comb begin
    entry_read = '0;
    for (int slot = 0; slot < REQ_QUEUE_DEPTH; slot++) begin
      entry_read = entry_read | ({REQ_W{issue_select_next[slot]}} & entry[slot]);
    end
  end

  always_ff @(posedge clk) begin
    issue_data <= bypass ? req_data : entry_read;
  end

endmodule
