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
  logic seen               = 1'b0;

  // Count edges since release
  always @(posedge clk) begin
    if (!reset_n) begin
      edges_out_of_reset <= 0;
      seen <= 1'b1;
    end else if (edges_out_of_reset < 1000) begin
      edges_out_of_reset <= edges_out_of_reset + 1;
    end
  end

  // A synchronous reset has acted once an edge has seen it, and the
  // two-stage release keeps the logic in reset for two more edges.
  assign held      = seen && (edges_out_of_reset <= 2);
  assign armed     = seen;
  assign edges_out = edges_out_of_reset;

endmodule
