// ============================================================================
// l2_memory.sv
// In-order L2 memory model with backpressure
// ============================================================================

module l2_memory
  import tmu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         held,
  input  logic         armed,
  input  int           edges_out,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [39:0]  l2_req_addr,
  output logic         l2_rd_valid,
  input  logic         l2_rd_ready,
  output logic [255:0] l2_rd_data
);

  typedef struct {
    logic [39:0]  address;
    logic [255:0] data;
    longint       due;
  } read_t;

  read_t       reads [$];
  logic        drive_valid    = 1'b0;
  logic        probe_valid    = 1'b0;
  bit          presenting     = 0;
  logic        last_req_valid = 1'b0;
  logic        last_req_ready = 1'b0;
  logic [39:0] last_req_addr  = '0;

  initial begin
    l2_req_ready = 1'b0;
    l2_rd_data = '0;
  end

  assign l2_rd_valid = rst_n ? drive_valid : probe_valid;

  function automatic logic [255:0] junk();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin

      // The L2 forgets its reads in the same reset
      reads.delete();
      l2_outstanding = 0;
      presenting = 0;
      last_req_valid = 1'b0;
      if (armed && held && l2_req_valid)
        fail("l2_req_valid high while the core is in reset");
      if (armed && held && l2_rd_ready)
        fail("l2_rd_ready high while the core is in reset");
      drive_valid <= 1'b0;
      probe_valid <= held && probe_in_reset && ($urandom_range(1) == 1);
      l2_rd_data <= junk();
      l2_req_ready <= ($urandom_range(1) == 1);

    end else begin

      if (armed && held) begin
        if (l2_req_valid)
          fail("l2_req_valid high while the core is in reset");
        if (l2_rd_ready)
          fail("l2_rd_ready high while the core is in reset");
        last_req_valid = 1'b0;
      end else if (armed) begin

        // Request held while not ready
        if (last_req_valid && !last_req_ready) begin
          if (!l2_req_valid)
            fail("l2_req_valid dropped before l2_req_ready");
          else if (l2_req_addr != last_req_addr)
            fail($sformatf("l2_req_addr changed from %h to %h while l2_req_ready was low",
                           last_req_addr, l2_req_addr));
        end
        last_req_valid = l2_req_valid;
        last_req_ready = l2_req_ready;
        last_req_addr  = l2_req_addr;

        // Accept a read
        if (l2_req_valid && l2_req_ready) begin
          read_t entry;
          if (l2_req_addr[4:0] != 5'd0)
            fail($sformatf("l2_req_addr %h is not line aligned", l2_req_addr));
          if (!line_is_mapped({l2_req_addr[39:5], 5'd0}))
            fail($sformatf("L2 read at %h is outside every frame's headers, payload and padding (%s)",
                           l2_req_addr, nearest_region({l2_req_addr[39:5], 5'd0})));
          entry.address = {l2_req_addr[39:5], 5'd0};
          entry.data = read_line(entry.address);
          entry.due = cycle + longint'($urandom_range(l2_latency_max, l2_latency_min));
          reads.push_back(entry);
        end

        // Return handshake
        if (presenting && l2_rd_ready) begin
          if (trace_enable) begin
            trace_t item;
            item.cycle = cycle;
            item.address = reads[0].address;
            read_trace.push_back(item);
          end
          void'(reads.pop_front());
          presenting = 0;
        end

        if (edges_out >= 6 && !l2_rd_ready)
          fail("l2_rd_ready low while the core is out of reset");
      end

      // Next return
      if (!presenting && reads.size() > 0 && reads[0].due <= cycle + 1
          && $urandom_range(99) >= l2_rd_gap_pct)
        presenting = 1;
      l2_outstanding = reads.size();
      probe_valid <= 1'b0;
      drive_valid <= presenting;
      l2_rd_data <= presenting ? reads[0].data : junk();
      l2_req_ready <= ($urandom_range(99) >= l2_req_stall_pct);
    end
  end

endmodule
