// ============================================================================
// reset_monitor.sv
// Tracks when logic behind a reset must be quiet
// ============================================================================

module reset_monitor (
  input  logic clk,
  input  logic reset_n,
  output logic held,
  output logic armed,
  output int   edges_out
);

  int   edges_out_of_reset = 1000;
  int   edges_in_first     = 0;
  logic seen               = 1'b0;

  // Count edges since release
  always @(posedge clk) begin
    if (!reset_n) begin
      edges_out_of_reset <= 0;
    end else if (edges_out_of_reset < 1000) begin
      edges_out_of_reset <= edges_out_of_reset + 1;
    end
  end

  // A reset that is low from time zero has no falling edge, so a netlist's
  // asynchronous synchronizer stages only clear at the first clock edge, and
  // the registers behind them at the second. Outputs are judged from there.
  always @(posedge clk) begin
    if (!reset_n && !seen) begin
      edges_in_first <= edges_in_first + 1;
      if (edges_in_first >= 1)
        seen <= 1'b1;
    end
  end

  // The reset is asserted asynchronously, so the outputs are judged from the
  // first edge after it falls. The two-stage release keeps the logic in
  // reset for two more edges.
  assign held      = seen && (!reset_n || edges_out_of_reset <= 2);
  assign armed     = seen;
  assign edges_out = edges_out_of_reset;

endmodule
