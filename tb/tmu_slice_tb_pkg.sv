// ============================================================================
// tmu_slice_tb_pkg.sv
// Tile encoder and tag model for the slice testbench
// ============================================================================

package tmu_slice_tb_pkg;

  import tmu_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Tile format
  // ==========================================================================

  localparam int HEADER_BITS = 12;
  localparam int PAD_LINES   = 10;

  // Loop bounds are variables so that Verilator keeps these loops rolled.
  int subblock_count  = 24;
  int subblock_pixels = 16;

  class tile_image;
    logic [7:0] luma [256];
    logic [7:0] cb   [64];
    logic [7:0] cr   [64];
    bit         error;
  endclass

  class fill_job;
    logic [37:0]  key;
    logic [7:0]   start_bit;
    logic [255:0] lines [$];
    int           payload_bits;
    int           last_line;
    tile_image    tile;
  endclass

  // Write count bits of value into the payload stream at bit position
  function automatic void put_bits(fill_job job, int position, int count, logic [15:0] value);
    for (int i = 0; i < count; i++) begin
      int           bit_index;
      logic [255:0] line;
      bit_index = position + i;
      line = job.lines[bit_index / LINE_W];
      line[bit_index % LINE_W] = value[i];
      job.lines[bit_index / LINE_W] = line;
    end
  endfunction

  function automatic int subblock_bits(int width);
    int used;
    used = (width > 8) ? 8 : width;
    return HEADER_BITS + subblock_pixels * used;
  endfunction

  // Bit offset that makes a tile of these widths end on a line boundary
  function automatic logic [7:0] aligned_start(int widths [24]);
    int total;
    total = 0;
    for (int sb = 0; sb < subblock_count; sb++) begin
      total += subblock_bits(widths[sb]);
    end
    return 8'((LINE_W - (total % LINE_W)) % LINE_W);
  endfunction

  // ==========================================================================
  // Encoder
  // ==========================================================================

  function automatic fill_job encode_tile(logic [37:0] key, int widths [24], logic [7:0] start_bit);
    fill_job   job;
    tile_image tile;
    int        position;
    int        line_total;

    job = new;
    tile = new;
    job.key = key;
    job.start_bit = start_bit;
    tile.error = 1'b0;

    job.payload_bits = 0;
    for (int sb = 0; sb < subblock_count; sb++) begin
      job.payload_bits += subblock_bits(widths[sb]);
    end
    job.last_line = (int'(start_bit) + job.payload_bits - 1) / LINE_W;

    // Random padding around the tile
    line_total = job.last_line + 1 + PAD_LINES;
    for (int index = 0; index < line_total; index++) begin
      logic [255:0] line;
      for (int word = 0; word < 8; word++) begin
        line[32*word +: 32] = $urandom;
      end
      job.lines.push_back(line);
    end

    // Subblocks
    position = int'(start_bit);
    for (int sb = 0; sb < subblock_count; sb++) begin
      int         width;
      int         used;
      logic [7:0] base;

      width = widths[sb];
      used = (width > 8) ? 8 : width;
      base = 8'($urandom);
      if (width > 8) begin
        tile.error = 1'b1;
      end
      put_bits(job, position, 4, 16'(width));
      put_bits(job, position + 4, 8, 16'(base));

      for (int i = 0; i < subblock_pixels; i++) begin
        logic [7:0] residual;
        logic [7:0] pixel;
        int         column;
        int         row;

        residual = 8'($urandom) & 8'((1 << used) - 1);
        put_bits(job, position + HEADER_BITS + used * i, used, 16'(residual));
        pixel = base + residual;
        column = i % 4;
        row = i / 4;

        if (sb < 16) begin
          tile.luma[16 * (4 * (sb / 4) + row) + 4 * (sb % 4) + column] = pixel;
        end else if (sb < 20) begin
          tile.cb[8 * (4 * ((sb - 16) / 2) + row) + 4 * ((sb - 16) % 2) + column] = pixel;
        end else begin
          tile.cr[8 * (4 * ((sb - 20) / 2) + row) + 4 * ((sb - 20) % 2) + column] = pixel;
        end
      end

      position += subblock_bits(width);
    end

    job.tile = tile;
    return job;
  endfunction

  // ==========================================================================
  // Quad lanes
  // ==========================================================================

  function automatic logic [31:0] luma_quad(tile_image tile, int x, int y);
    logic [31:0] quad;
    quad = '0;
    for (int lane = 0; lane < 4; lane++) begin
      int column;
      int row;
      column = x + (lane % 2);
      row = y + (lane / 2);
      if (column >= 0 && column < 16 && row >= 0 && row < 16) begin
        quad[8*lane +: 8] = tile.luma[16 * row + column];
      end
    end
    return quad;
  endfunction

  function automatic logic [31:0] chroma_quad(tile_image tile, bit red, int x, int y);
    logic [31:0] quad;
    quad = '0;
    for (int lane = 0; lane < 4; lane++) begin
      int column;
      int row;
      column = x + (lane % 2);
      row = y + (lane / 2);
      if (column >= 0 && column < 8 && row >= 0 && row < 8) begin
        quad[8*lane +: 8] = red ? tile.cr[8 * row + column] : tile.cb[8 * row + column];
      end
    end
    return quad;
  endfunction

  // ==========================================================================
  // Tag store model
  // ==========================================================================

  class tag_model;
    bit          valid      [SLOTS];
    logic [37:0] key        [SLOTS];
    tile_image   tile       [SLOTS];
    longint      valid_from [SLOTS];
    int          victim;

    function void clear();
      flush();
      victim = 0;
    endfunction

    function void flush();
      for (int slot = 0; slot < SLOTS; slot++) begin
        valid[slot] = 1'b0;
      end
    endfunction

    // The victim is invalid from the edge that samples fl_start
    function int start_fill(logic [37:0] fill_key);
      valid[victim] = 1'b0;
      key[victim] = fill_key;
      return victim;
    endfunction

    function void finish_fill(tile_image image, longint cycle);
      tile[victim] = image;
      valid[victim] = 1'b1;
      valid_from[victim] = cycle;
      victim = (victim + 1) % SLOTS;
    endfunction

    function int find(logic [37:0] lookup_key);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (valid[slot] && key[slot] == lookup_key) begin
          return slot;
        end
      end
      return -1;
    endfunction

    function bit resident(logic [37:0] lookup_key);
      return find(lookup_key) >= 0;
    endfunction
  endclass

endpackage
