// ============================================================================
// tmu_chroma_banks.sv
// Four parity-banked chroma register files
// ============================================================================

module tmu_chroma_banks (
  input  logic             clk,

  input  logic             read_enable,
  input  logic [3:0][5:0]  read_address,
  output logic [3:0][63:0] read_data,

  input  logic             write_enable,
  input  logic [5:0]       write_address,
  input  logic             write_cr,
  input  logic [3:0][31:0] write_data
);

  // Cb in bits 31:0 and Cr in bits 63:32 of every word
  logic [63:0] write_mask;

  assign write_mask = write_cr ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    tmu_sram_64x64_2p u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address[bank]),
      .read_data     (read_data[bank]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    ({write_data[bank], write_data[bank]}),
      .write_mask    (write_mask)
    );
  end

endmodule
