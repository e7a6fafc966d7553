// ============================================================================
// tmu_read_tracker.sv
// In-order record of outstanding L2 reads
// ============================================================================

module tmu_read_tracker
  import tmu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic       push_header,
  input  logic [1:0] push_slice,
  input  logic       push_generation,
  input  logic       pop,
  output logic       head_header,
  output logic [1:0] head_slice,
  output logic       head_generation,
  output logic       full
);

  localparam int PTR_W = $clog2(TRACKER_DEPTH);

  logic [3:0]       entry [TRACKER_DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push);
      read_ptr  <= read_ptr + PTR_W'(pop);
      count     <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= {push_header, push_slice, push_generation};
    end
  end

  assign {head_header, head_slice, head_generation} = entry[read_ptr];
  assign full = count[PTR_W];

endmodule
