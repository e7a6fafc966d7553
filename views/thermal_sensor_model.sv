// ============================================================================
// thermal_sensor_model.sv
// Thermal sensor behavioural model
// ============================================================================

module thermal_sensor (
  input  logic       CLK,
  input  logic [7:0] TRIM,
  output logic [9:0] CODE,
  output logic       CODE_VALID,
  output logic       ALARM
);

  // The timer wraps without a reset and CODE_VALID is decoded from it, so
  // every start value gives single-cycle pulses 32 cycles apart. The initial
  // values only keep a four-state run free of X, and the timer starts at 1 so
  // that no pulse is seen before the first conversion.
  logic [4:0]  timer;
  logic [9:0]  code_reg;
  logic [11:0] trimmed;
  logic [9:0]  clamped;

  initial begin
    timer = 5'd1;
    code_reg = '0;
  end

  // Trimmed and clamped code
  assign trimmed = {2'b00, thermal_sensor_env::temperature} + {4'b0000, TRIM} - 12'd128;
  assign clamped = trimmed[11] ? 10'd0 : (trimmed[10] ? 10'd1023 : trimmed[9:0]);

  // One conversion every 32 cycles
  always @(posedge CLK) begin
    timer <= timer + 5'd1;
    if (timer == 5'd31) begin
      code_reg <= clamped;
    end
  end

  assign CODE       = code_reg;
  assign CODE_VALID = (timer == 5'd0);

  // Alarm
  assign ALARM = thermal_sensor_env::alarm;

endmodule
