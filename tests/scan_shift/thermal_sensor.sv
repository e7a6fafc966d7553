// ============================================================================
// thermal_sensor.sv
// Empty sensor black box for shift tests
// ============================================================================

module thermal_sensor (
  input  logic       CLK,
  input  logic [7:0] TRIM,
  output logic [9:0] CODE,
  output logic       CODE_VALID,
  output logic       ALARM
);

  assign CODE       = '0;
  assign CODE_VALID = 1'b0;
  assign ALARM      = 1'b0;

endmodule
