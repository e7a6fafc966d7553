// ============================================================================
// sample_checker.sv
// In-order sample checker against the reference model
// ============================================================================

module sample_checker
  import tmu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        held,
  input  logic        armed,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data
);

  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [31:0] last_data  = '0;
  int          quiet      = 0;

  initial smp_ready = 1'b0;

  always @(posedge clk) begin

    // Reset drops every sample in flight
    if (!rst_n) begin
      expected_queue.delete();
      last_valid = 1'b0;
    end

    if (armed && held && smp_valid)
      fail("smp_valid high while the core is in reset");

    if (armed && rst_n && !held) begin

      // Output held while not ready
      if (last_valid && !last_ready) begin
        if (!smp_valid)
          fail("smp_valid dropped before smp_ready");
        else if (smp_data != last_data)
          fail($sformatf("smp_data changed from %h to %h while smp_ready was low", last_data, smp_data));
      end

      // Compare in order
      if (smp_valid && smp_ready) begin
        quiet = 0;
        if (expected_queue.size() == 0) begin
          fail($sformatf("sample %h without a request", smp_data));
        end else begin
          pending_t entry;
          int       latency;
          entry = expected_queue.pop_front();
          latency = int'(cycle - entry.accept_cycle) - 1;
          if (smp_data !== entry.expected)
            fail($sformatf("sample mismatch for %s: expected %h got %h (Y %0d/%0d Cb %0d/%0d Cr %0d/%0d)",
                           describe(entry.request), entry.expected, smp_data,
                           entry.expected[9:0], smp_data[9:0], entry.expected[19:10], smp_data[19:10],
                           entry.expected[29:20], smp_data[29:20]));
          delivered_total++;
          window_samples++;
          if (window_first < 0)
            window_first = cycle;
          window_last = cycle;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          last_sample_cycle = cycle;
          if (spacing_enable)
            sample_cycles.push_back(cycle);
        end
      end

      last_valid = smp_valid;
      last_ready = smp_ready;
      last_data  = smp_data;
    end else begin
      last_valid = 1'b0;
    end

    // Progress watchdog
    if (rst_n && expected_queue.size() > 0) begin
      quiet++;
      if (quiet > 40000) begin
        fail($sformatf("no sample for 40000 cycles with %0d outstanding, oldest %s",
                       expected_queue.size(), describe(expected_queue[0].request)));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end else begin
      quiet = 0;
    end

    smp_ready <= ($urandom_range(99) >= smp_stall_pct);
  end

endmodule
