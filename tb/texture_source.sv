// ============================================================================
// texture_source.sv
// Texture-pipeline request driver
// ============================================================================

module texture_source
  import tmu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        held,
  input  logic        armed,
  input  int          edges_out,
  input  int          settle_ps,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [95:0] req_data
);

  logic        drive_valid = 1'b0;
  logic        probe_valid = 1'b0;
  logic [95:0] current     = '0;
  logic [95:0] settled     = '0;

  // The pipeline drops its transfer as soon as the reset is asserted.
  assign req_valid = rst_n ? drive_valid : probe_valid;

  function automatic logic [95:0] junk();
    return {$urandom, $urandom, $urandom};
  endfunction

  always @(posedge clk) begin

    // Handshake
    if (armed && req_valid && req_ready) begin
      if (held || !rst_n) begin
        fail("request accepted while the core is in reset");
      end else begin
        pending_t entry;
        if (invalidate_armed && last_accept_cycle >= 0 && cycle - last_accept_cycle > 256) begin
          model_clear_tags();
          invalidate_armed = 0;
          invalidate_seen = 1;
        end
        entry.request = current;
        entry.expected = reference_sample(current);
        entry.accept_cycle = cycle;
        void'(model_lookup(current));
        expected_queue.push_back(entry);
        accepted_total++;
        last_accept_cycle = cycle;
        source_holding = 0;
      end
    end

    // Ready rules
    if (armed && held && req_ready)
      fail("req_ready high while the core is in reset");
    if (armed && rst_n && edges_out == 8 && !req_ready)
      fail("req_ready still low eight cycles after the core reset was released");

    // Next transfer
    if (!rst_n) begin
      source_holding = 0;
      drive_valid <= 1'b0;
      probe_valid <= held && probe_in_reset && ($urandom_range(1) == 1);
      settled = junk();
    end else begin
      probe_valid <= 1'b0;
      if (!source_holding && stimulus.size() > 0 && $urandom_range(99) >= req_gap_pct) begin
        current = stimulus.pop_front();
        source_holding = 1;
      end
      drive_valid <= source_holding;
      settled = source_holding ? current : junk();
    end
    req_data <= junk();
  end

  // req_data carries junk through the high phase and settles only after the
  // falling edge, as it would behind upstream logic, so a capture away from
  // the rising edge reads junk.
  always @(negedge clk) begin
    #(settle_ps * 1ps);
    req_data = settled;
  end

endmodule
