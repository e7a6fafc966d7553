// ============================================================================
// tmu_sensor_interface.sv
// Thermal sensor code capture and alarm synchronizer
// ============================================================================

module tmu_sensor_interface (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] sensor_code,
  input  logic       sensor_code_valid,
  input  logic       sensor_alarm,
  output logic [9:0] code,
  output logic       code_captured,
  output logic       alarm
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code          <= '0;
      code_captured <= 1'b0;
    end else if (sensor_code_valid) begin
      code          <= sensor_code;
      code_captured <= 1'b1;
    end
  end

  tmu_sync u_alarm_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (sensor_alarm),
    .sync_out (alarm)
  );

endmodule
