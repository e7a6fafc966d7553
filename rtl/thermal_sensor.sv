// ============================================================================
// thermal_sensor.sv
// Thermal sensor black-box ports
// ============================================================================

(* blackbox *)
module thermal_sensor (
  input  logic       CLK,
  input  logic [7:0] TRIM,
  output logic [9:0] CODE,
  output logic       CODE_VALID,
  output logic       ALARM
);
endmodule
