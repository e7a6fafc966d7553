// ============================================================================
// decode_rate_monitor.sv
// Tile decode cycles, bound into tmu_slice
// ============================================================================

module decode_rate_monitor
  import tmu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              fill_start,
  input  logic [7:0]        fill_start_bit,
  input  logic              line_valid,
  input  logic [LINE_W-1:0] line,
  input  logic              fill_done,

  input  logic              luma_write,
  input  logic [7:0]        luma_address,
  input  logic              chroma_write,
  input  logic [5:0]        chroma_address,
  input  logic              chroma_cr,
  input  logic [3:0][31:0]  bank_data,

  input  logic              luma_read,
  input  logic              advance,
  input  logic              field_ready,
  input  logic              luma_pending
);

  localparam int STEPS          = SUBBLOCK_PIXELS / DECODE_WIDTH;
  localparam int HEADER_BITS    = 12;
  localparam int MAX_TILE_LINES = 15;

  // ==========================================================================
  // Tile in progress
  // ==========================================================================

  longint       cycle          = 0;
  bit           open           = 1'b0;
  bit           line_seen      = 1'b0;
  longint       first_line     = 0;
  int           start_bit      = 0;
  logic [255:0] lines [$];
  logic [15:0]  luma_written;
  logic [7:0]   chroma_written;
  int           writes         = 0;
  int           advances       = 0;
  int           window_waits   = 0;
  int           held_cycles    = 0;
  int           lookup_stalls  = 0;

  // ==========================================================================
  // Run totals
  // ==========================================================================

  int     tiles              = 0;
  int     abandoned          = 0;
  longint cycle_sum          = 0;
  int     cycle_min          = 0;
  int     cycle_max          = 0;
  int     subblock_widths [16] = '{default: 0};
  int     lines_tiles     [MAX_TILE_LINES + 1] = '{default: 0};
  longint lines_cycle_sum [MAX_TILE_LINES + 1] = '{default: 0};
  int     lines_cycle_min [MAX_TILE_LINES + 1] = '{default: 0};
  int     lines_cycle_max [MAX_TILE_LINES + 1] = '{default: 0};
  int     unimpeded_tiles    = 0;
  longint unimpeded_sum      = 0;
  int     unimpeded_min      = 0;
  int     unimpeded_max      = 0;
  int     pixels_checked     = 0;
  int     pixel_errors       = 0;

  function automatic int stream_bits(int position, int count);
    int value;
    value = 0;
    for (int i = 0; i < count; i++) begin
      logic [255:0] stream_line;
      stream_line = lines[(position + i) / 256];
      value |= int'(stream_line[(position + i) % 256]) << i;
    end
    return value;
  endfunction

  function automatic int used_width(int width);
    return (width > MAX_WIDTH) ? MAX_WIDTH : width;
  endfunction

  // Start bit of a subblock, or -1 while its header has not arrived
  function automatic int subblock_position(int target);
    int position;
    position = start_bit;
    for (int sb = 0; sb < target; sb++) begin
      if (position + 4 > 256 * lines.size())
        return -1;
      position += HEADER_BITS + SUBBLOCK_PIXELS * used_width(stream_bits(position, 4));
    end
    return position;
  endfunction

  // Every pixel of a written subblock against the payload, with pixel
  // (2i+row, 2j+column) in byte 2i+j of bank 2*row+column
  task automatic check_subblock(int sb);
    int position;
    int width;
    int base;
    position = subblock_position(sb);
    if (position < 0 || position + HEADER_BITS > 256 * lines.size()) begin
      $error("decode_rate: subblock %0d written before its header arrived", sb);
      return;
    end
    width = used_width(stream_bits(position, 4));
    base = stream_bits(position + 4, 8);
    if (position + HEADER_BITS + SUBBLOCK_PIXELS * width > 256 * lines.size()) begin
      $error("decode_rate: subblock %0d written before its residuals arrived", sb);
      return;
    end
    for (int pixel = 0; pixel < SUBBLOCK_PIXELS; pixel++) begin
      int         row;
      int         column;
      logic [7:0] expected;
      logic [7:0] written;
      row = pixel / 4;
      column = pixel % 4;
      expected = 8'(base + stream_bits(position + HEADER_BITS + width * pixel, width));
      written = bank_data[2 * (row % 2) + column % 2][8 * (2 * (row / 2) + column / 2) +: 8];
      if (written !== expected) begin
        pixel_errors++;
        if (pixel_errors <= 10)
          $error("decode_rate: tile %0d subblock %0d pixel %0d written %0d, payload gives %0d",
                 tiles + 1, sb, pixel, written, expected);
      end
    end
    pixels_checked += SUBBLOCK_PIXELS;
  endtask

  // ==========================================================================
  // Tile record
  // ==========================================================================

  // Widths are read back from the payload as the specification lays it out,
  // independently of the decoder's own pointer.
  task automatic record_tile(int cycles);
    int    position;
    int    line_count;
    int    tile_widths [16];
    string width_list;

    position = start_bit;
    tile_widths = '{default: 0};
    for (int sb = 0; sb < SUBBLOCKS; sb++) begin
      int width;
      width = stream_bits(position, 4);
      tile_widths[width]++;
      position += HEADER_BITS + SUBBLOCK_PIXELS * used_width(width);
    end
    line_count = (position - 1) / 256 + 1;
    if (line_count > MAX_TILE_LINES) begin
      $error("decode_rate: tile %0d spans %0d lines", tiles + 1, line_count);
      return;
    end

    foreach (tile_widths[width])
      subblock_widths[width] += tile_widths[width];

    if (tiles == 0 || cycles < cycle_min)
      cycle_min = cycles;
    if (tiles == 0 || cycles > cycle_max)
      cycle_max = cycles;
    cycle_sum += cycles;
    tiles++;

    if (lines_tiles[line_count] == 0 || cycles < lines_cycle_min[line_count])
      lines_cycle_min[line_count] = cycles;
    if (lines_tiles[line_count] == 0 || cycles > lines_cycle_max[line_count])
      lines_cycle_max[line_count] = cycles;
    lines_cycle_sum[line_count] += cycles;
    lines_tiles[line_count]++;

    // Unimpeded: no held write, and the window waited only for its first two lines
    if (lookup_stalls == 0 && window_waits <= 2) begin
      if (unimpeded_tiles == 0 || cycles < unimpeded_min)
        unimpeded_min = cycles;
      if (unimpeded_tiles == 0 || cycles > unimpeded_max)
        unimpeded_max = cycles;
      unimpeded_sum += cycles;
      unimpeded_tiles++;
    end

    width_list = "";
    foreach (tile_widths[width])
      width_list = {width_list, $sformatf(" %0d", tile_widths[width])};
    $display("DECODE_TILE %0d: start_bit %0d payload_bits %0d lines %0d cycles %0d window_waits %0d held %0d lookup_stalls %0d widths%s",
             tiles, start_bit, position - start_bit, line_count, cycles, window_waits,
             held_cycles, lookup_stalls, width_list);
  endtask

  // ==========================================================================
  // Edge monitor
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      if (open)
        abandoned++;
      open = 1'b0;
    end else begin

      // Fill start
      if (fill_start) begin
        if (open)
          abandoned++;
        open           = 1'b1;
        line_seen      = 1'b0;
        start_bit      = int'(fill_start_bit);
        lines          = {};
        luma_written   = '0;
        chroma_written = '0;
        writes         = 0;
        advances       = 0;
        window_waits   = 0;
        held_cycles    = 0;
        lookup_stalls  = 0;
      end

      // Payload lines
      if (line_valid) begin
        if (!open) begin
          $error("decode_rate: payload line with no fill open");
        end else begin
          if (!line_seen)
            first_line = cycle;
          line_seen = 1'b1;
          lines.push_back(line);
        end
      end

      // Pointer progress, counted up to the tile's last step
      if (open && line_seen && advances < SUBBLOCKS * STEPS) begin
        if (advance)
          advances++;
        else if (field_ready)
          window_waits++;
        else
          held_cycles++;
      end

      if (open && luma_read && luma_pending)
        lookup_stalls++;

      // Decoded-tile SRAM writes
      if (luma_write || chroma_write) begin
        if (!open || !line_seen) begin
          $error("decode_rate: SRAM write with no tile in progress");
        end else begin
          if (luma_write) begin
            if (luma_written[luma_address[3:0]])
              $error("decode_rate: luma subblock %0d written twice", luma_address[3:0]);
            luma_written[luma_address[3:0]] = 1'b1;
          end
          if (chroma_write) begin
            if (chroma_written[{chroma_cr, chroma_address[1:0]}])
              $error("decode_rate: chroma subblock %0d written twice", {chroma_cr, chroma_address[1:0]});
            chroma_written[{chroma_cr, chroma_address[1:0]}] = 1'b1;
          end
          check_subblock(luma_write ? int'(luma_address[3:0]) : 16 + int'({chroma_cr, chroma_address[1:0]}));
          writes++;
          if (writes == SUBBLOCKS) begin
            if (!fill_done)
              $error("decode_rate: last write of a tile without fill_done");
            if (luma_written !== '1 || chroma_written !== '1)
              $error("decode_rate: tile ended with luma %b chroma %b written", luma_written, chroma_written);
            record_tile(int'(cycle - first_line));
            open = 1'b0;
          end
        end
      end

      if (fill_done && writes != SUBBLOCKS)
        $error("decode_rate: fill_done after %0d writes", writes);
    end
  end

  // ==========================================================================
  // Run summary
  // ==========================================================================

  final begin
    string width_list;
    width_list = "";
    foreach (subblock_widths[width])
      width_list = {width_list, $sformatf(" %0d", subblock_widths[width])};
    $display("DECODE_WIDTHS subblocks of width 0 to 15:%s", width_list);
    $display("DECODE_PIXELS checked %0d, wrong %0d", pixels_checked, pixel_errors);
    foreach (lines_tiles[count]) begin
      if (lines_tiles[count] > 0)
        $display("DECODE_LINES %0d: tiles %0d cycles %0d/%0.2f/%0d", count, lines_tiles[count],
                 lines_cycle_min[count], real'(lines_cycle_sum[count]) / lines_tiles[count],
                 lines_cycle_max[count]);
    end
    if (unimpeded_tiles > 0)
      $display("DECODE_UNIMPEDED tiles %0d cycles %0d/%0.2f/%0d", unimpeded_tiles,
               unimpeded_min, real'(unimpeded_sum) / unimpeded_tiles, unimpeded_max);
    else
      $display("DECODE_UNIMPEDED tiles 0");
    $display("DECODE_ABANDONED %0d", abandoned + int'(open));
    if (tiles > 0)
      $display("DECODE_RATE width %0d steps %0d tiles %0d cycles %0d/%0.2f/%0d", DECODE_WIDTH, STEPS,
               tiles, cycle_min, real'(cycle_sum) / tiles, cycle_max);
    else
      $display("DECODE_RATE width %0d steps %0d tiles 0", DECODE_WIDTH, STEPS);
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

bind tmu_slice decode_rate_monitor u_decode_rate (
  .clk            (clk),
  .rst_n          (rst_n),
  .fill_start     (fl_start),
  .fill_start_bit (fl_start_bit),
  .line_valid     (fl_line_valid),
  .line           (fl_line),
  .fill_done      (fill_done),
  .luma_write     (luma_write),
  .luma_address   (luma_write_address),
  .chroma_write   (chroma_write),
  .chroma_address (chroma_write_address),
  .chroma_cr      (chroma_cr),
  .bank_data      (bank_data),
  .luma_read      (luma_read),
  .advance        (u_decoder.advance),
  .field_ready    (u_decoder.field_ready),
  .luma_pending   (u_decoder.pixel_valid && !u_decoder.pixel_chroma)
);
