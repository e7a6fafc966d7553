// ============================================================================
// tmu_tb_pkg.sv
// Reference model, memory image and scoreboard
// ============================================================================

package tmu_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    logic [7:0] y  [256];
    logic [7:0] cb [64];
    logic [7:0] cr [64];
    logic       err;
  } tile_t;

  typedef struct {
    logic [3:0] width    [24];
    logic [7:0] base     [24];
    logic [7:0] residual [24][16];
  } tile_code_t;

  typedef struct {
    logic [34:0] base;
    int          width_tiles;
    int          height_tiles;
    logic [39:0] payload_first;
    logic [39:0] payload_end;
  } frame_t;

  typedef struct {
    logic [95:0] request;
    logic [31:0] expected;
    longint      accept_cycle;
  } pending_t;

  typedef struct {
    longint      cycle;
    logic [39:0] address;
  } trace_t;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // Loop bounds are variables so that Verilator keeps these loops rolled
  // instead of unrolling the decoder and encoder at every call.
  int     subblock_count    = 24;
  int     subblock_pixels   = 16;
  int     line_bytes        = 32;
  int     word_bytes        = 4;
  int     slice_count       = 4;
  int     siting_modes      = 8;
  int     width_bits        = 4;
  int     base_bits         = 8;

  int     l2_latency_min    = 1;
  int     l2_latency_max    = 1;
  int     l2_req_stall_pct  = 0;
  int     l2_rd_gap_pct     = 0;
  int     req_gap_pct       = 0;
  int     smp_stall_pct     = 0;
  bit     probe_in_reset    = 0;

  // ==========================================================================
  // Shared state
  // ==========================================================================

  longint cycle             = 0;
  int     errors            = 0;

  logic [95:0] stimulus [$];
  pending_t    expected_queue [$];
  bit          source_holding = 0;
  int          l2_outstanding = 0;

  // scoreboard statistics
  longint accepted_total    = 0;
  longint delivered_total   = 0;
  longint window_samples    = 0;
  longint window_first      = -1;
  longint window_last       = -1;
  int     latency_min       = 1 << 30;
  int     latency_max       = 0;
  longint last_accept_cycle = -1;
  longint last_sample_cycle = -1;

  // sample handshake cycles for the throttle check
  bit     spacing_enable    = 0;
  longint sample_cycles [$];

  // L2 read trace for fill timing
  bit     trace_enable      = 0;
  trace_t read_trace [$];

  // invalidate boundary for the tag model
  bit     invalidate_armed  = 0;
  bit     invalidate_seen   = 0;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    else if (errors == 31)
      $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  // ==========================================================================
  // Memory image
  // ==========================================================================

  logic [7:0] memory [logic [39:0]];
  logic [39:0] region_first  [$];
  longint      region_length [$];
  frame_t      frames [$];
  tile_t       decoded [logic [39:0]];

  function automatic logic [7:0] read_byte(logic [39:0] address);
    if (memory.exists(address))
      return memory[address];
    return 8'h00;
  endfunction

  function automatic logic [255:0] read_line(logic [39:0] address);
    logic [255:0] line;
    for (int b = 0; b < line_bytes; b++)
      line[8*b +: 8] = read_byte(address + 40'(b));
    return line;
  endfunction

  // Offsets are taken modulo 2^40, so a region may wrap the address space.
  function automatic bit line_is_mapped(logic [39:0] line_address);
    for (int r = 0; r < region_first.size(); r++) begin
      logic [39:0] ahead;
      logic [39:0] behind;
      ahead  = line_address - region_first[r];
      behind = region_first[r] - line_address;
      if (longint'(ahead) < region_length[r] || longint'(behind) < 32)
        return 1;
    end
    return 0;
  endfunction

  function automatic string nearest_region(logic [39:0] line_address);
    longint best = -1;
    int     which = -1;
    for (int r = 0; r < region_first.size(); r++) begin
      logic [39:0] past;
      past = line_address - region_first[r] - 40'(region_length[r]);
      if (which < 0 || longint'(past) < best) begin
        best = longint'(past);
        which = r;
      end
    end
    if (which < 0)
      return "no regions";
    foreach (frames[f]) begin
      logic [39:0] past_end;
      past_end = line_address - frames[f].payload_end;
      if (longint'(past_end) < 1024)
        return $sformatf("%0d bytes past the region %h + %0d, whose last tile ends at byte %h",
                         best, region_first[which], region_length[which], frames[f].payload_end - 40'd1);
    end
    return $sformatf("%0d bytes past the region %h + %0d", best, region_first[which], region_length[which]);
  endfunction

  function automatic void add_region(logic [39:0] first, longint length);
    for (int r = 0; r < region_first.size(); r++) begin
      logic [39:0] ahead;
      logic [39:0] behind;
      ahead  = first - region_first[r];
      behind = region_first[r] - first;
      if (longint'(ahead) < region_length[r] || longint'(behind) < length)
        $fatal(1, "bench memory layout overlaps at %h", first);
    end
    region_first.push_back(first);
    region_length.push_back(length);
  endfunction

  // Readable padding runs 320 bytes past the end of the line that holds the
  // last payload byte, which covers the ten lines a fill may read ahead.
  function automatic void add_payload_region(logic [39:0] first, logic [39:0] payload_end);
    logic [39:0] line_end;
    logic [39:0] region_end;
    logic [39:0] span;
    line_end = {payload_end[39:5] + 35'(payload_end[4:0] != 5'd0), 5'd0};
    region_end = line_end + 40'd320;
    for (logic [39:0] a = payload_end; a != region_end; a++)
      memory[a] = 8'($urandom);
    span = region_end - first;
    add_region(first, longint'(span));
  endfunction

  function automatic void write_word(logic [39:0] address, logic [31:0] value);
    for (int b = 0; b < word_bytes; b++)
      memory[address + 40'(b)] = value[8*b +: 8];
  endfunction

  // ==========================================================================
  // Tile encoder
  // ==========================================================================

  function automatic tile_code_t random_code(int width_min, int width_max, bit with_error);
    tile_code_t code;
    for (int sb = 0; sb < subblock_count; sb++) begin
      int w;
      w = $urandom_range(width_max, width_min);
      code.width[sb] = 4'(w);
      code.base[sb]  = 8'($urandom);
      for (int i = 0; i < subblock_pixels; i++)
        code.residual[sb][i] = (w == 0) ? 8'h00 : 8'($urandom & ((1 << w) - 1));
    end
    if (with_error) begin
      int sb;
      sb = $urandom_range(23);
      code.width[sb] = 4'($urandom_range(15, 9));
      for (int i = 0; i < subblock_pixels; i++)
        code.residual[sb][i] = 8'($urandom);
    end
    return code;
  endfunction

  // Writes the tile at a byte address and returns its length in bytes.
  function automatic int encode_tile(logic [39:0] address, tile_code_t code);
    logic [3359:0] bits;
    int p;
    int bytes;
    bits = '0;
    p = 0;
    for (int sb = 0; sb < subblock_count; sb++) begin
      int we;
      we = (code.width[sb] > 8) ? 8 : int'(code.width[sb]);
      for (int k = 0; k < width_bits; k++)
        bits[p + k] = code.width[sb][k];
      for (int k = 0; k < base_bits; k++)
        bits[p + 4 + k] = code.base[sb][k];
      for (int i = 0; i < subblock_pixels; i++)
        for (int k = 0; k < we; k++)
          bits[p + 12 + we * i + k] = code.residual[sb][i][k];
      p += 12 + 16 * we;
    end
    bytes = (p + 7) / 8;
    for (int b = 0; b < bytes; b++)
      memory[address + 40'(b)] = bits[8*b +: 8];
    return bytes;
  endfunction

  function automatic tile_t code_pixels(tile_code_t code);
    tile_t tile;
    tile.err = 0;
    for (int sb = 0; sb < subblock_count; sb++) begin
      if (code.width[sb] > 8)
        tile.err = 1;
      for (int i = 0; i < subblock_pixels; i++) begin
        logic [7:0] pixel;
        int row;
        int col;
        pixel = code.base[sb] + code.residual[sb][i];
        row = i >> 2;
        col = i & 3;
        if (sb < 16)
          tile.y[(4 * (sb >> 2) + row) * 16 + 4 * (sb & 3) + col] = pixel;
        else if (sb < 20)
          tile.cb[(4 * ((sb - 16) >> 1) + row) * 8 + 4 * ((sb - 16) & 1) + col] = pixel;
        else
          tile.cr[(4 * ((sb - 20) >> 1) + row) * 8 + 4 * ((sb - 20) & 1) + col] = pixel;
      end
    end
    return tile;
  endfunction

  // ==========================================================================
  // Tile decoder
  // ==========================================================================

  function automatic int stream_bits(logic [39:0] start, int position, int count);
    int value = 0;
    for (int i = 0; i < count; i++) begin
      logic [7:0] data;
      data = read_byte(start + 40'((position + i) >> 3));
      value |= int'(data[(position + i) & 7]) << i;
    end
    return value;
  endfunction

  function automatic tile_t decode_tile(logic [39:0] payload);
    tile_t tile;
    int p = 0;
    tile.err = 0;
    for (int sb = 0; sb < subblock_count; sb++) begin
      int w;
      int we;
      int base;
      w    = stream_bits(payload, p, 4);
      base = stream_bits(payload, p + 4, 8);
      we   = (w > 8) ? 8 : w;
      if (w > 8)
        tile.err = 1;
      for (int i = 0; i < subblock_pixels; i++) begin
        logic [7:0] pixel;
        int row;
        int col;
        pixel = 8'(base + ((we == 0) ? 0 : stream_bits(payload, p + 12 + we * i, we)));
        row = i >> 2;
        col = i & 3;
        if (sb < 16)
          tile.y[(4 * (sb >> 2) + row) * 16 + 4 * (sb & 3) + col] = pixel;
        else if (sb < 20)
          tile.cb[(4 * ((sb - 16) >> 1) + row) * 8 + 4 * ((sb - 16) & 1) + col] = pixel;
        else
          tile.cr[(4 * ((sb - 20) >> 1) + row) * 8 + 4 * ((sb - 20) & 1) + col] = pixel;
      end
      p += 12 + 16 * we;
    end
    return tile;
  endfunction

  // ==========================================================================
  // Frame builder
  // ==========================================================================

  function automatic logic [37:0] tile_key(logic [34:0] base, int width_tiles, int tx, int ty);
    return {base, 3'b000} + 38'(ty * (width_tiles + 1) + tx);
  endfunction

  function automatic logic [39:0] payload_address(logic [34:0] base, int width_tiles, int tx, int ty);
    logic [39:0] header_address;
    logic [31:0] header;
    header_address = {tile_key(base, width_tiles, tx, ty), 2'b00};
    for (int b = 0; b < word_bytes; b++)
      header[8*b +: 8] = read_byte(header_address + 40'(b));
    return {base, 5'b00000} + 40'(header);
  endfunction

  // Tiles are laid out in raster order from payload_first with random byte
  // gaps, and readable padding follows the last one.
  function automatic int add_frame(logic [34:0] base, int width_tiles, int height_tiles,
                                   logic [39:0] payload_first, int width_min, int width_max,
                                   int error_pct, int gap_max);
    frame_t      frame;
    logic [39:0] header_first;
    logic [39:0] address;
    int          tiles;
    header_first = {base, 5'b00000};
    tiles = (width_tiles + 1) * (height_tiles + 1);
    add_region(header_first, 4 * tiles);
    address = payload_first;
    for (int t = 0; t < tiles; t++) begin
      tile_code_t code;
      tile_t      expected;
      tile_t      got;
      logic [39:0] offset;
      int gap;
      gap = (t == 0) ? 0 : $urandom_range(gap_max);
      for (int g = 0; g < gap; g++)
        memory[address + 40'(g)] = 8'($urandom);
      address += 40'(gap);
      offset = address - header_first;
      if (offset[39:32] != 0)
        $fatal(1, "bench payload offset does not fit the header word");
      write_word(header_first + 40'(4 * t), offset[31:0]);
      code = random_code(width_min, width_max, ($urandom_range(99) < error_pct));
      address += 40'(encode_tile(address, code));
      expected = code_pixels(code);
      got = decode_tile(offset + header_first);
      if (got != expected)
        $fatal(1, "bench encoder and decoder disagree");
    end
    add_payload_region(payload_first, address);
    frame.base          = base;
    frame.width_tiles   = width_tiles;
    frame.height_tiles  = height_tiles;
    frame.payload_first = payload_first;
    frame.payload_end   = address;
    frames.push_back(frame);
    return frames.size() - 1;
  endfunction

  // One-tile frame whose payload ends exactly at the end of a line.
  function automatic int add_line_end_frame(logic [34:0] base, logic [39:0] payload_line);
    frame_t      frame;
    tile_code_t  code;
    logic [39:0] header_first;
    logic [39:0] address;
    logic [39:0] offset;
    int          bytes;
    header_first = {base, 5'b00000};
    add_region(header_first, 4);
    code = random_code(0, 8, 0);
    bytes = 36;
    for (int sb = 0; sb < subblock_count; sb++)
      bytes += 2 * ((code.width[sb] > 8) ? 8 : int'(code.width[sb]));
    address = {payload_line[39:5], 5'd0} + 40'((32 - bytes % 32) % 32);
    offset = address - header_first;
    write_word(header_first, offset[31:0]);
    address += 40'(encode_tile(address, code));
    if (address[4:0] != 5'd0)
      $fatal(1, "bench tile does not end on a line boundary");
    add_payload_region({payload_line[39:5], 5'd0}, address);
    frame.base          = base;
    frame.width_tiles   = 0;
    frame.height_tiles  = 0;
    frame.payload_first = {payload_line[39:5], 5'd0};
    frame.payload_end   = address;
    frames.push_back(frame);
    return frames.size() - 1;
  endfunction

  // A large frame with a full header table, where only the tiles in a
  // block of rows and columns get their own payload. Every other header
  // reads 0, so those tiles decode from the header table itself.
  function automatic int add_sparse_frame(logic [34:0] base, int width_tiles, int height_tiles,
                                          int first_tx, int first_ty, int span,
                                          logic [39:0] payload_first);
    frame_t      frame;
    logic [39:0] header_first;
    logic [39:0] address;
    header_first = {base, 5'b00000};
    add_region(header_first, 4 * (width_tiles + 1) * (height_tiles + 1));
    address = payload_first;
    for (int ty = first_ty; ty < first_ty + span && ty <= height_tiles; ty++)
      for (int tx = first_tx; tx < first_tx + span && tx <= width_tiles; tx++) begin
        logic [39:0] offset;
        offset = address - header_first;
        write_word({tile_key(base, width_tiles, tx, ty), 2'b00}, offset[31:0]);
        address += 40'(encode_tile(address, random_code(0, 8, 0)) + $urandom_range(20));
      end
    add_payload_region(payload_first, address);
    frame.base          = base;
    frame.width_tiles   = width_tiles;
    frame.height_tiles  = height_tiles;
    frame.payload_first = payload_first;
    frame.payload_end   = address;
    frames.push_back(frame);
    return frames.size() - 1;
  endfunction

  // Re-encodes one tile in place with the same subblock widths.
  function automatic void recode_tile(int frame, int tx, int ty);
    logic [39:0] address;
    tile_code_t  code;
    tile_t       old_tile;
    address = payload_address(frames[frame].base, frames[frame].width_tiles, tx, ty);
    old_tile = decode_tile(address);
    code = reread_code(address);
    for (int sb = 0; sb < subblock_count; sb++) begin
      int we;
      we = (code.width[sb] > 8) ? 8 : int'(code.width[sb]);
      code.base[sb] = 8'($urandom);
      for (int i = 0; i < subblock_pixels; i++)
        code.residual[sb][i] = (we == 0) ? 8'h00 : 8'($urandom & ((1 << we) - 1));
    end
    void'(encode_tile(address, code));
    decoded.delete();
    if (decode_tile(address) == old_tile)
      $display("bench note: recoded tile is unchanged");
  endfunction

  // Writes a new tile at a fresh address and points the header at it.
  function automatic void relocate_tile(int frame, int tx, int ty, logic [39:0] address);
    logic [39:0] header_first;
    logic [39:0] offset;
    tile_code_t  code;
    int          bytes;
    header_first = {frames[frame].base, 5'b00000};
    offset = address - header_first;
    code = random_code(0, 8, 0);
    bytes = encode_tile(address, code);
    add_payload_region(address, address + 40'(bytes));
    write_word({tile_key(frames[frame].base, frames[frame].width_tiles, tx, ty), 2'b00}, offset[31:0]);
    decoded.delete();
  endfunction

  function automatic tile_code_t reread_code(logic [39:0] address);
    tile_code_t code;
    int p = 0;
    for (int sb = 0; sb < subblock_count; sb++) begin
      int we;
      code.width[sb] = 4'(stream_bits(address, p, 4));
      code.base[sb]  = 8'(stream_bits(address, p + 4, 8));
      we = (code.width[sb] > 8) ? 8 : int'(code.width[sb]);
      for (int i = 0; i < subblock_pixels; i++)
        code.residual[sb][i] = (we == 0) ? 8'h00 : 8'(stream_bits(address, p + 12 + we * i, we));
      p += 12 + 16 * we;
    end
    return code;
  endfunction

  // ==========================================================================
  // Request packing
  // ==========================================================================

  function automatic logic [95:0] pack_request(int frame, longint u, longint v,
                                               bit chroma_x_mid, bit chroma_y_mid, bit nearest);
    logic [95:0] request;
    request[20:0]  = 21'(u);
    request[41:21] = 21'(v);
    request[49:42] = 8'(frames[frame].width_tiles);
    request[57:50] = 8'(frames[frame].height_tiles);
    request[92:58] = frames[frame].base;
    request[93]    = chroma_x_mid;
    request[94]    = chroma_y_mid;
    request[95]    = nearest;
    return request;
  endfunction

  function automatic string describe(logic [95:0] request);
    return $sformatf("u=%0d v=%0d wt=%0d ht=%0d base=%h cx=%0d cy=%0d nearest=%0d",
                     $signed(request[20:0]), $signed(request[41:21]), request[49:42],
                     request[57:50], request[92:58], request[93], request[94], request[95]);
  endfunction

  // ==========================================================================
  // Reference sample
  // ==========================================================================

  // One axis of a footprint. The coordinate carries 8 fraction bits.
  function automatic void axis(longint coordinate, bit nearest, longint size,
                               output longint p0, output longint p1,
                               output longint fraction, output bit clamp);
    longint rounded;
    longint limited;
    rounded = nearest ? (((coordinate + 128) >>> 8) <<< 8) : coordinate;
    clamp = (rounded < 0) || (rounded > 256 * (size - 1));
    limited = (rounded < 0) ? 0 : ((rounded > 256 * (size - 1)) ? 256 * (size - 1) : rounded);
    p0 = limited >>> 8;
    fraction = limited & 255;
    p1 = (p0 + 1 < size) ? p0 + 1 : size - 1;
  endfunction

  function automatic tile_t fetch_tile(logic [34:0] base, int width_tiles, longint tx, longint ty);
    logic [39:0] address;
    address = payload_address(base, width_tiles, int'(tx), int'(ty));
    if (!decoded.exists(address))
      decoded[address] = decode_tile(address);
    return decoded[address];
  endfunction

  function automatic int luma_pixel(logic [34:0] base, int width_tiles, longint x, longint y);
    logic [39:0] address;
    address = payload_address(base, width_tiles, int'(x >> 4), int'(y >> 4));
    if (!decoded.exists(address))
      decoded[address] = decode_tile(address);
    return int'(decoded[address].y[(y & 15) * 16 + (x & 15)]);
  endfunction

  function automatic int chroma_pixel(logic [34:0] base, int width_tiles, bit red, longint c, longint r);
    logic [39:0] address;
    address = payload_address(base, width_tiles, int'(c >> 3), int'(r >> 3));
    if (!decoded.exists(address))
      decoded[address] = decode_tile(address);
    if (red)
      return int'(decoded[address].cr[(r & 7) * 8 + (c & 7)]);
    return int'(decoded[address].cb[(r & 7) * 8 + (c & 7)]);
  endfunction

  function automatic logic [9:0] bilinear(int p00, int p10, int p01, int p11, longint fx, longint fy);
    longint h0;
    longint h1;
    longint s;
    h0 = p00 * (256 - fx) + p10 * fx;
    h1 = p01 * (256 - fx) + p11 * fx;
    s  = h0 * (256 - fy) + h1 * fy;
    return 10'((s + 8192) >>> 14);
  endfunction

  typedef struct {
    longint x0, x1, fx, y0, y1, fy;
    longint c0, c1, fcx, r0, r1, fcy;
    bit     clamp;
    longint col_first, col_last, row_first, row_last;
  } footprint_t;

  function automatic footprint_t footprint(logic [95:0] request);
    footprint_t f;
    longint u;
    longint v;
    longint w;
    longint h;
    bit     nearest;
    bit     cx;
    bit     cy;
    bit     clamp_x, clamp_y, clamp_cx, clamp_cy;
    u = longint'($signed(request[20:0]));
    v = longint'($signed(request[41:21]));
    w = 16 * (longint'(request[49:42]) + 1);
    h = 16 * (longint'(request[57:50]) + 1);
    cx = request[93];
    cy = request[94];
    nearest = request[95];
    axis(u, nearest, w, f.x0, f.x1, f.fx, clamp_x);
    axis(v, nearest, h, f.y0, f.y1, f.fy, clamp_y);
    axis((u - 128 * longint'(cx)) >>> 1, nearest, w / 2, f.c0, f.c1, f.fcx, clamp_cx);
    axis((v - 128 * longint'(cy)) >>> 1, nearest, h / 2, f.r0, f.r1, f.fcy, clamp_cy);
    f.clamp = clamp_x | clamp_y | clamp_cx | clamp_cy;
    f.col_first = f.x0 >> 4;
    f.col_last  = f.x0 >> 4;
    f.row_first = f.y0 >> 4;
    f.row_last  = f.y0 >> 4;
    widen(f.col_first, f.col_last, f.x1 >> 4);
    widen(f.col_first, f.col_last, f.c0 >> 3);
    widen(f.col_first, f.col_last, f.c1 >> 3);
    widen(f.row_first, f.row_last, f.y1 >> 4);
    widen(f.row_first, f.row_last, f.r0 >> 3);
    widen(f.row_first, f.row_last, f.r1 >> 3);
    if (f.col_last - f.col_first > 1 || f.row_last - f.row_first > 1)
      fail($sformatf("footprint spans more than two tiles: %s", describe(request)));
    return f;
  endfunction

  function automatic void widen(inout longint first, inout longint last, input longint value);
    if (value < first)
      first = value;
    if (value > last)
      last = value;
  endfunction

  function automatic logic [31:0] reference_sample(logic [95:0] request);
    footprint_t  f;
    logic [34:0] base;
    int          wt;
    logic [31:0] sample;
    logic        err;
    f = footprint(request);
    base = request[92:58];
    wt = int'(request[49:42]);
    sample[9:0] = bilinear(luma_pixel(base, wt, f.x0, f.y0), luma_pixel(base, wt, f.x1, f.y0),
                           luma_pixel(base, wt, f.x0, f.y1), luma_pixel(base, wt, f.x1, f.y1),
                           f.fx, f.fy);
    sample[19:10] = bilinear(chroma_pixel(base, wt, 0, f.c0, f.r0), chroma_pixel(base, wt, 0, f.c1, f.r0),
                             chroma_pixel(base, wt, 0, f.c0, f.r1), chroma_pixel(base, wt, 0, f.c1, f.r1),
                             f.fcx, f.fcy);
    sample[29:20] = bilinear(chroma_pixel(base, wt, 1, f.c0, f.r0), chroma_pixel(base, wt, 1, f.c1, f.r0),
                             chroma_pixel(base, wt, 1, f.c0, f.r1), chroma_pixel(base, wt, 1, f.c1, f.r1),
                             f.fcx, f.fcy);
    sample[30] = f.clamp;
    err = 0;
    for (longint tx = f.col_first; tx <= f.col_last; tx++)
      for (longint ty = f.row_first; ty <= f.row_last; ty++) begin
        tile_t tile;
        tile = fetch_tile(base, wt, tx, ty);
        err |= tile.err;
      end
    sample[31] = err;
    return sample;
  endfunction

  // ==========================================================================
  // Slice tag model
  // ==========================================================================

  // Round-robin replacement over slots that all start invalid evicts in fill
  // order, so every slice is modelled as a 16-entry FIFO of keys.
  logic [37:0] slice_tags [4][$];
  longint      model_misses = 0;
  longint      model_fills  = 0;
  longint      model_requests = 0;
  bit          model_format_error = 0;

  function automatic void model_clear_tags();
    for (int s = 0; s < slice_count; s++)
      slice_tags[s].delete();
  endfunction

  function automatic void model_reset();
    model_clear_tags();
    model_misses = 0;
    model_fills = 0;
    model_requests = 0;
    model_format_error = 0;
  endfunction

  // Returns 1 when the request misses in at least one slice.
  function automatic bit model_lookup(logic [95:0] request);
    footprint_t  f;
    logic [34:0] base;
    int          wt;
    bit          miss;
    f = footprint(request);
    base = request[92:58];
    wt = int'(request[49:42]);
    miss = 0;
    model_requests++;
    for (longint tx = f.col_first; tx <= f.col_last; tx++)
      for (longint ty = f.row_first; ty <= f.row_last; ty++) begin
        int          s;
        logic [37:0] key;
        bit          present;
        s = int'(tx & 1) + 2 * int'(ty & 1);
        key = tile_key(base, wt, int'(tx), int'(ty));
        present = 0;
        foreach (slice_tags[s][i])
          if (slice_tags[s][i] == key)
            present = 1;
        if (!present) begin
          tile_t tile;
          miss = 1;
          model_fills++;
          slice_tags[s].push_back(key);
          if (slice_tags[s].size() > 16)
            void'(slice_tags[s].pop_front());
          tile = fetch_tile(base, wt, tx, ty);
          if (tile.err)
            model_format_error = 1;
        end
      end
    if (miss)
      model_misses++;
    return miss;
  endfunction

  // ==========================================================================
  // Statistics
  // ==========================================================================

  function automatic void clear_window();
    window_samples = 0;
    window_first = -1;
    window_last = -1;
    latency_min = 1 << 30;
    latency_max = 0;
  endfunction

endpackage
