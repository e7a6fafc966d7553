// ============================================================================
// tmu_luma_banks.sv
// Four parity-banked luma SRAMs
// ============================================================================

module tmu_luma_banks (
  input  logic             clk,

  input  logic             read_enable,
  input  logic [3:0][7:0]  read_address,
  output logic [3:0][31:0] read_data,

  input  logic             write_enable,
  input  logic [7:0]       write_address,
  input  logic [3:0][31:0] write_data
);

  // A lookup read owns the port; the decoder holds its write meanwhile
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    tmu_sram_256x32 u_sram (
      .clk        (clk),
      .enable     (read_enable || write_enable),
      .write      (write_enable),
      .address    (read_enable ? read_address[bank] : write_address),
      .write_data (write_data[bank]),
      .read_data  (read_data[bank])
    );
  end

  always @(posedge clk) begin
    if (read_enable || write_enable) begin
      assert (!(read_enable && write_enable));
    end
  end

endmodule
