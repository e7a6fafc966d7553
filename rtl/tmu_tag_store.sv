// ============================================================================
// tmu_tag_store.sv
// Fully associative tile tag store
// ============================================================================

module tmu_tag_store
  import tmu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              lookup_valid,
  input  logic [KEY_W-1:0]  lookup_key,
  output logic              hit,
  output logic              miss,
  output logic              hit_error,
  output logic [SLOT_W-1:0] hit_slot,

  input  logic              fill_start,
  input  logic [KEY_W-1:0]  fill_key,
  input  logic              fill_done,
  input  logic              fill_error,
  input  logic              flush,
  output logic [SLOT_W-1:0] victim
);

  logic [SLOTS-1:0]            valid;
  logic [SLOTS-1:0]            error;
  logic [SLOTS-1:0][KEY_W-1:0] key;
  logic [SLOTS-1:0]            match;
  logic [SLOT_W-1:0]           match_slot;
  logic [SLOT_W-1:0]           victim_q;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The victim's valid bit drops at the edge that samples fl_start and rises
  // at the edge that registers fs_done. A lookup sampled at either edge
  // already sees the new state.
  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_entry
    logic selected;
    logic gated_clk;

    assign selected = (victim_q == SLOT_W'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        valid[entry] <= 1'b0;
      end else if (fill_start && selected) begin
        valid[entry] <= 1'b0;
      end else if (fill_done && selected) begin
        valid[entry] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (fill_done && selected) begin
        error[entry] <= fill_error;
      end
    end

    tmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_start && selected),
      .hold_open (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key[entry] <= fill_key;
    end

    assign match[entry] = valid[entry] && (key[entry] == lookup_key);
  end

  // Round-robin victim, advanced when its fill completes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_q <= '0;
    end else if (fill_done) begin
      victim_q <= victim_q + 1'b1;
    end
  end

  assign victim = victim_q;

  // ==========================================================================
  // Compare
  // ==========================================================================

  // A key is filled only after it missed everywhere, so at most one entry
  // matches and the slot is an OR of the matching indices.
  always_comb begin
    match_slot = '0;
    for (int entry = 0; entry < SLOTS; entry++) begin
      if (match[entry]) begin
        match_slot = match_slot | SLOT_W'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit  <= 1'b0;
      miss <= 1'b0;
    end else begin
      hit  <= lookup_valid && (match != '0);
      miss <= lookup_valid && (match == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_error <= 1'b0;
    end else begin
      hit_error <= lookup_valid && ((match & error) != '0);
    end
  end

  always_ff @(posedge clk) begin
    hit_slot <= match_slot;
  end

  // Checks wait for the first reset, because the registers power up at
  // random and the first edges can come before the reset reaches this block.
  // The key is written at reset, so a random start arms them once in 65,536.
  // It has no other load and is removed in synthesis.
  localparam logic [15:0] ARMED_KEY = 16'hA5C3;

  logic [15:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_key <= ARMED_KEY;
    end
  end

  // A key can hold at most one entry
  always @(posedge clk) begin
    if (rst_n && check_key == ARMED_KEY && lookup_valid) begin
      assert ((match & (match - 1'b1)) == '0);
    end
  end

endmodule
