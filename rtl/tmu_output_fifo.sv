// ============================================================================
// tmu_output_fifo.sv
// Sample register and sixteen-entry FIFO to the pipeline
// ============================================================================

module tmu_output_fifo
  import tmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [SMP_W-1:0] push_data,
  output logic             smp_valid,
  input  logic             smp_ready,
  output logic [SMP_W-1:0] smp_data,
  output logic             taken,
  output logic             empty
);

  localparam int PTR_W = $clog2(OUT_FIFO_DEPTH);

  // ==========================================================================
  // Sample register (E9)
  // ==========================================================================

  // The filter writes one register instead of every FIFO entry, which keeps
  // the entry fanout off the filter's last stage. A sample goes straight to
  // the port when the FIFO is empty and moves into it otherwise.
  logic             sample_valid;
  logic [SMP_W-1:0] sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    sample <= push_data;
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic [SMP_W-1:0] entry [OUT_FIFO_DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [OUT_FIFO_DEPTH-1:0] read_select;
  logic [PTR_W:0]   count;
  logic             stored;
  logic             fifo_push;
  logic             fifo_pop;

  assign fifo_push = sample_valid & (stored | ~taken);
  assign fifo_pop  = stored & taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_select <= OUT_FIFO_DEPTH'(1);
      count     <= '0;
      stored    <= 1'b0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(fifo_push);
      if (fifo_pop) begin
        read_select <= {read_select[OUT_FIFO_DEPTH-2:0], read_select[OUT_FIFO_DEPTH-1]};
      end
      count     <= count + (PTR_W+1)'(fifo_push) - (PTR_W+1)'(fifo_pop);
      stored    <= (count + (PTR_W+1)'(fifo_push) - (PTR_W+1)'(fifo_pop)) != '0;
    end
  end

  for (genvar slot = 0; slot < OUT_FIFO_DEPTH; slot++) begin : g_entry
    logic             entry_clk;
    logic [SMP_W-1:0] entry_data;

    tmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (fifo_push && write_ptr == PTR_W'(slot)),
      .hold_open (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= sample;
    end

    assign entry[slot] = entry_data;
  end

  // ==========================================================================
  // Port
  // ==========================================================================

  // The head entry is picked by a one-hot pointer and an AND-OR tree, because
  // a binary pointer's decode did not fit the 425 ps output budget.
  logic [SMP_W-1:0] head;

  always_comb begin
    head = '0;
    for (int slot = 0; slot < OUT_FIFO_DEPTH; slot++) begin
      head = head | (entry[slot] & {SMP_W{read_select[slot]}});
    end
  end

  // The synchronizer's last stage clears the port as the reset falls,
  // because both valid registers clear only at the next edge.
  assign smp_valid = (stored | sample_valid) & port_rst_n;
  assign smp_data  = stored ? head : sample;
  assign taken     = smp_valid & smp_ready;
  assign empty     = ~smp_valid;

endmodule
