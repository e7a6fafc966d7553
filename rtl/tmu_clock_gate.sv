// ============================================================================
// tmu_clock_gate.sv
// Integrated clock gate with test enable
// ============================================================================

module tmu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic hold_open,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate stays open while its domain is in reset, so that a synchronous
  // reset reaches every register behind it.
  logic gate_enable;

  assign gate_enable = enable | hold_open;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
