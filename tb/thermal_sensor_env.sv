// ============================================================================
// thermal_sensor_env.sv
// Testbench-driven temperature and alarm for the sensor model
// ============================================================================

package thermal_sensor_env;

  logic [9:0] temperature = 10'd300;
  logic       alarm       = 1'b0;

endpackage
