// ============================================================================
// tmu_footprint.sv
// Luma and chroma footprint along one axis
// ============================================================================

module tmu_footprint
  import tmu_pkg::*;
(
  input  logic [COORD_W-1:0] coord,
  input  logic [TILES_W-1:0] last_tile,
  input  logic               chroma_mid,
  input  logic               nearest,
  output logic [TILES_W-1:0] tile_min,
  output logic               tile_min_first,
  output logic               tile_min_last,
  output logic               luma_offset,
  output logic               luma_span,
  output logic               chroma_offset,
  output logic               chroma_span,
  output logic [3:0]         luma_pos,
  output logic [2:0]         chroma_pos,
  output logic [7:0]         luma_frac,
  output logic [7:0]         chroma_frac,
  output logic               luma_last_column,
  output logic               chroma_last_column,
  output logic               clamped
);

  // ==========================================================================
  // Luma
  // ==========================================================================

  // The clamp tests compare the raw coordinate with thresholds that already
  // include the rounding offset, so no adder sits in front of a comparator.
  logic signed [COORD_W-1:0] coord_signed;
  logic        [11:0]        luma_last;
  logic        [11:0]        luma_index;
  logic signed [COORD_W-1:0] luma_high_limit;
  logic signed [COORD_W-1:0] luma_edge_limit;
  logic                      luma_low;
  logic                      luma_high;
  logic                      luma_edge;
  logic        [11:0]        luma_x0;
  logic                      luma_step;

  assign coord_signed    = $signed(coord);
  assign luma_last       = {last_tile, 4'hF};
  assign luma_index      = coord[19:8] + 12'(nearest & coord[7]);
  assign luma_high_limit = $signed({1'b0, luma_last, 1'b0, {7{nearest}}});
  assign luma_edge_limit = $signed({1'b0, last_tile, 3'b111, ~nearest, nearest, 7'd0});

  assign luma_low  = coord[20] & ~(nearest & (&coord[19:7]));
  assign luma_high = coord_signed > luma_high_limit;
  assign luma_edge = coord_signed >= luma_edge_limit;

  always_comb begin
    if (luma_low) begin
      luma_x0 = '0;
    end else if (luma_high) begin
      luma_x0 = luma_last;
    end else begin
      luma_x0 = luma_index;
    end
  end

  assign luma_frac = (luma_low | luma_high | nearest) ? 8'd0 : coord[7:0];
  assign luma_step = (luma_x0[3:0] == 4'hF) & ~luma_edge;

  // ==========================================================================
  // Chroma
  // ==========================================================================

  logic        [10:0]        chroma_index;
  logic                      chroma_borrow;
  logic                      chroma_carry;
  logic        [10:0]        chroma_last;
  logic        [8:0]         chroma_high_fraction;
  logic signed [COORD_W-1:0] chroma_low_limit;
  logic signed [COORD_W-1:0] chroma_high_limit;
  logic signed [COORD_W-1:0] chroma_edge_limit;
  logic                      chroma_low;
  logic                      chroma_high;
  logic                      chroma_edge;
  logic        [10:0]        chroma_c0;
  logic                      chroma_step;

  // Chroma index is (u - 128*mid) >> 9, or with rounding (u + 256 - 128*mid)
  // >> 9, so only the carry or borrow into bit 9 is needed.
  assign chroma_borrow = chroma_mid & ~coord[8] & ~coord[7];
  assign chroma_carry  = chroma_mid ? (coord[8] & coord[7]) : coord[8];
  assign chroma_index  = nearest ? coord[19:9] + 11'(chroma_carry) : coord[19:9] - 11'(chroma_borrow);
  assign chroma_last   = {last_tile, 3'b111};

  // Low nine bits of the upper chroma clamp threshold
  always_comb begin
    case ({nearest, chroma_mid})
      2'b00:   chroma_high_fraction = 9'h001;
      2'b01:   chroma_high_fraction = 9'h081;
      2'b10:   chroma_high_fraction = 9'h0FF;
      default: chroma_high_fraction = 9'h17F;
    endcase
  end

  assign chroma_low_limit  = nearest ? $signed({{13{1'b1}}, chroma_mid, 7'd0}) : $signed({13'd0, chroma_mid, 7'd0});
  assign chroma_high_limit = $signed({1'b0, chroma_last, chroma_high_fraction});
  assign chroma_edge_limit = $signed({1'b0, last_tile, 2'b11, ~nearest, nearest, chroma_mid, 7'd0});

  assign chroma_low  = coord_signed < chroma_low_limit;
  assign chroma_high = coord_signed > chroma_high_limit;
  assign chroma_edge = coord_signed >= chroma_edge_limit;

  always_comb begin
    if (chroma_low) begin
      chroma_c0 = '0;
    end else if (chroma_high) begin
      chroma_c0 = chroma_last;
    end else begin
      chroma_c0 = chroma_index;
    end
  end

  assign chroma_frac = (chroma_low | chroma_high | nearest) ? 8'd0 : {2'(coord[8:7] - {1'b0, chroma_mid}), coord[6:1]};
  assign chroma_step = (chroma_c0[2:0] == 3'h7) & ~chroma_edge;

  // ==========================================================================
  // Tile span
  // ==========================================================================

  // The luma and chroma footprints start at most one tile apart, so the two
  // low bits of the tile difference decide the order.
  logic [TILES_W-1:0] luma_tile;
  logic [TILES_W-1:0] chroma_tile;
  logic [1:0]         tile_difference;
  logic               chroma_before;
  logic               chroma_after;

  assign luma_tile       = luma_x0[11:4];
  assign chroma_tile     = chroma_c0[10:3];
  assign tile_difference = chroma_tile[1:0] - luma_tile[1:0];
  assign chroma_before   = tile_difference == 2'd3;
  assign chroma_after    = tile_difference == 2'd1;

  assign tile_min      = chroma_before ? chroma_tile : luma_tile;

  // First and last tile tests run beside the order decision
  logic luma_tile_first;
  logic luma_tile_last;
  logic chroma_tile_first;
  logic chroma_tile_last;

  assign luma_tile_first   = luma_tile == '0;
  assign luma_tile_last    = luma_tile == last_tile;
  assign chroma_tile_first = chroma_tile == '0;
  assign chroma_tile_last  = chroma_tile == last_tile;
  assign tile_min_first    = chroma_before ? chroma_tile_first : luma_tile_first;
  assign tile_min_last     = chroma_before ? chroma_tile_last : luma_tile_last;
  assign luma_offset   = chroma_before;
  assign luma_span     = chroma_before | luma_step;
  assign chroma_offset = chroma_after;
  assign chroma_span   = chroma_after | chroma_step;
  assign luma_pos      = luma_x0[3:0];
  assign chroma_pos    = chroma_c0[2:0];
  assign clamped       = luma_low | luma_high | chroma_low | chroma_high;

  assign luma_last_column   = luma_edge;
  assign chroma_last_column = chroma_edge;

endmodule
