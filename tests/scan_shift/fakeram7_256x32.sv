// ============================================================================
// fakeram7_256x32.sv
// Empty SRAM black box for shift tests
// ============================================================================

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  assign rd_out = '0;

endmodule
