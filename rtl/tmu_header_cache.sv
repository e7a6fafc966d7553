// ============================================================================
// tmu_header_cache.sv
// Direct-mapped tile header cache with tag sweep
// ============================================================================

module tmu_header_cache
  import tmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sweep_start,
  output logic             sweep_busy,

  input  logic             lookup,
  input  logic [KEY_W-1:0] key,
  output logic             hit,
  output logic [31:0]      header,

  input  logic             write,
  input  logic [31:0]      write_header
);

  // ==========================================================================
  // Tag sweep
  // ==========================================================================

  // The tag SRAM powers up with random contents, so every entry is written
  // invalid after each reset and each invalidate before a fill may look up.
  logic [7:0] sweep_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy  <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_start) begin
      sweep_busy  <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_busy) begin
      sweep_busy  <= sweep_index != 8'hFF;
      sweep_index <= sweep_index + 8'd1;
    end
  end

  // ==========================================================================
  // Tag and data SRAMs
  // ==========================================================================

  // A tag word holds the valid bit in bit 31, zero in bit 30, and header byte
  // address bits 39:10 (key bits 37:8) below.
  logic [31:0] tag_word;
  logic [31:0] tag_read;

  assign tag_word = {2'b10, key[KEY_W-1:8]};

  tmu_sram_256x32 u_tags (
    .clk        (clk),
    .enable     (sweep_busy | lookup | write),
    .write      (sweep_busy | write),
    .address    (sweep_busy ? sweep_index : key[7:0]),
    .write_data (sweep_busy ? 32'd0 : tag_word),
    .read_data  (tag_read)
  );

  tmu_sram_256x32 u_headers (
    .clk        (clk),
    .enable     (lookup | write),
    .write      (write),
    .address    (key[7:0]),
    .write_data (write_header),
    .read_data  (header)
  );

  assign hit = tag_read == tag_word;

endmodule
