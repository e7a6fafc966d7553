// ============================================================================
// tmu_lookup_stage.sv
// Footprint and per-slice lookup registers
// ============================================================================

module tmu_lookup_stage
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [REQ_W-1:0]        issue_data,
  input  logic [SEQ_W-1:0]        issue_seq,
  input  logic                    lookup_valid,

  // lookup registers, one per slice
  output logic [3:0]              lk_valid,
  output logic [SEQ_W-1:0]        lk_seq,
  output logic [3:0][KEY_W-1:0]   lk_key,
  output logic [3:0]              lk_y_present,
  output logic [3:0][4:0]         lk_y_x,
  output logic [3:0][4:0]         lk_y_y,
  output logic [3:0]              lk_c_present,
  output logic [3:0][3:0]         lk_c_x,
  output logic [3:0][3:0]         lk_c_y,

  // filter parameters of the request in lk_*
  output logic [7:0]              weight_x,
  output logic [7:0]              weight_y,
  output logic [7:0]              weight_cx,
  output logic [7:0]              weight_cy,
  output logic [1:0]              luma_column_parity,
  output logic [1:0]              luma_row_parity,
  output logic [1:0]              chroma_column_parity,
  output logic [1:0]              chroma_row_parity,
  output logic [1:0]              luma_outside,
  output logic [1:0]              chroma_outside,
  output logic                    clamped,

  // frame of the request in the footprint register
  output logic [BASE_W-1:0]       frame_base
);

  // ==========================================================================
  // Footprint (E1)
  // ==========================================================================

  logic [TILES_W-1:0] x_tile_min;
  logic               y_tile_first;
  logic               y_tile_last;
  logic               x_luma_offset;
  logic               x_luma_span;
  logic               x_chroma_offset;
  logic               x_chroma_span;
  logic [3:0]         x_luma_pos;
  logic [2:0]         x_chroma_pos;
  logic [7:0]         x_luma_frac;
  logic [7:0]         x_chroma_frac;
  logic               x_luma_last;
  logic               x_chroma_last;
  logic               x_clamped;

  logic               y_luma_offset;
  logic               y_luma_span;
  logic               y_chroma_offset;
  logic               y_chroma_span;
  logic [3:0]         y_luma_pos;
  logic [2:0]         y_chroma_pos;
  logic [7:0]         y_luma_frac;
  logic [7:0]         y_chroma_frac;
  logic               y_luma_last;
  logic               y_chroma_last;
  logic               y_clamped;

  // The key needs the first and last tile tests of the row only, and no more
  // of its first tile than the two low bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic               x_tile_first_unused;
  logic               x_tile_last_unused;
  logic [TILES_W-1:0] y_tile_min;
  /* verilator lint_on UNUSEDSIGNAL */

  tmu_footprint u_footprint_x (
    .coord              (issue_data[20:0]),
    .last_tile          (issue_data[49:42]),
    .chroma_mid         (issue_data[93]),
    .nearest            (issue_data[95]),
    .tile_min           (x_tile_min),
    .tile_min_first     (x_tile_first_unused),
    .tile_min_last      (x_tile_last_unused),
    .luma_offset        (x_luma_offset),
    .luma_span          (x_luma_span),
    .chroma_offset      (x_chroma_offset),
    .chroma_span        (x_chroma_span),
    .luma_pos           (x_luma_pos),
    .chroma_pos         (x_chroma_pos),
    .luma_frac          (x_luma_frac),
    .chroma_frac        (x_chroma_frac),
    .luma_last_column   (x_luma_last),
    .chroma_last_column (x_chroma_last),
    .clamped            (x_clamped)
  );

  tmu_footprint u_footprint_y (
    .coord              (issue_data[41:21]),
    .last_tile          (issue_data[57:50]),
    .chroma_mid         (issue_data[94]),
    .nearest            (issue_data[95]),
    .tile_min           (y_tile_min),
    .tile_min_first     (y_tile_first),
    .tile_min_last      (y_tile_last),
    .luma_offset        (y_luma_offset),
    .luma_span          (y_luma_span),
    .chroma_offset      (y_chroma_offset),
    .chroma_span        (y_chroma_span),
    .luma_pos           (y_luma_pos),
    .chroma_pos         (y_chroma_pos),
    .luma_frac          (y_luma_frac),
    .chroma_frac        (y_chroma_frac),
    .luma_last_column   (y_luma_last),
    .chroma_last_column (y_chroma_last),
    .clamped            (y_clamped)
  );

  logic [TILES_W-1:0] tx_min_q;
  logic               x_luma_offset_q;
  logic               x_luma_span_q;
  logic               x_chroma_offset_q;
  logic               x_chroma_span_q;
  logic [3:0]         x_luma_pos_q;
  logic [2:0]         x_chroma_pos_q;
  logic [7:0]         x_luma_frac_q;
  logic [7:0]         x_chroma_frac_q;
  logic               x_luma_last_q;
  logic               x_chroma_last_q;

  logic               ty_parity_q;
  logic               y_luma_offset_q;
  logic               y_luma_span_q;
  logic               y_chroma_offset_q;
  logic               y_chroma_span_q;
  logic [3:0]         y_luma_pos_q;
  logic [2:0]         y_chroma_pos_q;
  logic [7:0]         y_luma_frac_q;
  logic [7:0]         y_chroma_frac_q;
  logic               y_luma_last_q;
  logic               y_chroma_last_q;

  logic               clamped_q;
  logic [SEQ_W-1:0]   seq_q;
  logic [20:0]        base_high_q;
  logic [20:0]        base_high_next_q;
  logic [17:0]        row_base_q;
  logic [17:0]        row_term_q [2];

  // ==========================================================================
  // Row key terms (E1)
  // ==========================================================================

  // The row product ty * (width_tiles + 1) is formed from v[19:12], the tile
  // row of the unclamped coordinate. Unless the row is clamped to the first
  // or last row, the footprint's first tile row lies within one row of it, so
  // only a multiple of the row pitch from -1 to 2 is left to add. The terms
  // for the even and the odd tile row are registered here.
  logic [8:0]       row_pitch;
  logic [15:0]      row_product;
  logic [15:0]      last_row_product;
  logic             row_first;
  logic             row_last;
  logic [17:0]      row_base;
  logic [1:0]       row_offset;
  logic [17:0]      row_term [2];

  assign row_pitch        = 9'(issue_data[49:42]) + 9'd1;
  assign row_product      = 16'(issue_data[40:33]) * 16'(issue_data[49:42]) + 16'(issue_data[40:33]);
  assign last_row_product = 16'(issue_data[57:50]) * 16'(issue_data[49:42]) + 16'(issue_data[57:50]);
  assign row_first        = y_tile_first;
  assign row_last         = y_tile_last;
  assign row_base         = row_first ? 18'd0 : (row_last ? 18'(last_row_product) : 18'(row_product));
  assign row_offset       = (row_first | row_last) ? 2'd0 : y_tile_min[1:0] - issue_data[34:33];

  always_comb begin
    case (row_offset)
      2'd3: begin
        row_term[0] = -18'(row_pitch);
        row_term[1] = '0;
      end
      2'd1: begin
        row_term[0] = 18'(row_pitch);
        row_term[1] = {8'd0, row_pitch, 1'b0};
      end
      default: begin
        row_term[0] = '0;
        row_term[1] = 18'(row_pitch);
      end
    endcase
  end

  // These registers load every cycle, so that while issue waits on a fill
  // they hold the oldest request and lk_key carries its tile keys.
  always_ff @(posedge clk) begin
    tx_min_q             <= x_tile_min;
    x_luma_offset_q      <= x_luma_offset;
    x_luma_span_q        <= x_luma_span;
    x_chroma_offset_q    <= x_chroma_offset;
    x_chroma_span_q      <= x_chroma_span;
    x_luma_pos_q         <= x_luma_pos;
    x_chroma_pos_q       <= x_chroma_pos;
    x_luma_frac_q        <= x_luma_frac;
    x_chroma_frac_q      <= x_chroma_frac;
    x_luma_last_q        <= x_luma_last;
    x_chroma_last_q      <= x_chroma_last;

    ty_parity_q          <= y_tile_min[0];
    y_luma_offset_q      <= y_luma_offset;
    y_luma_span_q        <= y_luma_span;
    y_chroma_offset_q    <= y_chroma_offset;
    y_chroma_span_q      <= y_chroma_span;
    y_luma_pos_q         <= y_luma_pos;
    y_chroma_pos_q       <= y_chroma_pos;
    y_luma_frac_q        <= y_luma_frac;
    y_chroma_frac_q      <= y_chroma_frac;
    y_luma_last_q        <= y_luma_last;
    y_chroma_last_q      <= y_chroma_last;

    clamped_q            <= x_clamped | y_clamped;
    frame_base           <= issue_data[92:58];
    seq_q                <= issue_seq;

    base_high_q          <= issue_data[92:72];
    base_high_next_q     <= issue_data[92:72] + 21'd1;
    row_base_q           <= row_base;
    row_term_q[0]        <= y_tile_min[0] ? row_term[1] : row_term[0];
    row_term_q[1]        <= y_tile_min[0] ? row_term[0] : row_term[1];
  end

  // ==========================================================================
  // Per-slice tile and key (E2)
  // ==========================================================================

  // Full-adder row as {carry << 1, sum}
  function automatic logic [35:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [17:0] sum;
    logic [16:0] carry;

    sum   = a ^ b ^ c;
    carry = (a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]);
    return {carry, 1'b0, sum};
  endfunction

  // Slice s takes the tile of column parity s[0] and row parity s[1] from the
  // one or two tile columns and rows of the footprint.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic column_step;
    logic row_step;

    assign column_step = tx_min_q[0] ^ (slice % 2 == 1);
    assign row_step    = ty_parity_q ^ (slice / 2 == 1);

    // Tile offsets reach only key bits 16:0, so the upper 21 bits of
    // frame_base * 8 take at most one carry, chosen from a precomputed sum.
    // The four low terms are reduced to two before the one carry chain.
    logic [17:0] first_sum;
    logic [17:0] first_carry;
    logic [17:0] second_sum;
    logic [17:0] second_carry;
    logic [17:0] key_low;

    assign {first_carry, first_sum}   = compress({1'b0, frame_base[13:0], 3'b000}, row_base_q, row_term_q[slice / 2]);
    assign {second_carry, second_sum} = compress(first_sum, first_carry, 18'(tx_min_q));
    assign key_low                    = second_sum + second_carry + 18'(column_step);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lk_valid[slice] <= 1'b0;
      end else begin
        lk_valid[slice] <= lookup_valid
                         & (~column_step | x_luma_span_q | x_chroma_span_q)
                         & (~row_step | y_luma_span_q | y_chroma_span_q);
      end
    end

    always_ff @(posedge clk) begin
      lk_key[slice] <= {key_low[17] ? base_high_next_q : base_high_q, key_low[16:0]};

      lk_y_present[slice] <= (column_step ? x_luma_span_q : ~x_luma_offset_q)
                           & (row_step ? y_luma_span_q : ~y_luma_offset_q);
      lk_y_x[slice]       <= {x_luma_offset_q ^ column_step, x_luma_pos_q};
      lk_y_y[slice]       <= {y_luma_offset_q ^ row_step, y_luma_pos_q};

      lk_c_present[slice] <= (column_step ? x_chroma_span_q : ~x_chroma_offset_q)
                           & (row_step ? y_chroma_span_q : ~y_chroma_offset_q);
      lk_c_x[slice]       <= {x_chroma_offset_q ^ column_step, x_chroma_pos_q};
      lk_c_y[slice]       <= {y_chroma_offset_q ^ row_step, y_chroma_pos_q};
    end
  end

  always_ff @(posedge clk) begin
    lk_seq <= seq_q;
  end

  // ==========================================================================
  // Filter parameters (E2)
  // ==========================================================================

  // Parity bits name the slice of each footprint column and row. At the last
  // column or row of the frame the second one lies outside and reads zero.
  always_ff @(posedge clk) begin
    weight_x  <= x_luma_frac_q;
    weight_y  <= y_luma_frac_q;
    weight_cx <= x_chroma_frac_q;
    weight_cy <= y_chroma_frac_q;

    luma_column_parity[0]   <= tx_min_q[0] ^ x_luma_offset_q;
    luma_column_parity[1]   <= tx_min_q[0] ^ x_luma_offset_q ^ (x_luma_pos_q == 4'hF);
    luma_row_parity[0]      <= ty_parity_q ^ y_luma_offset_q;
    luma_row_parity[1]      <= ty_parity_q ^ y_luma_offset_q ^ (y_luma_pos_q == 4'hF);
    chroma_column_parity[0] <= tx_min_q[0] ^ x_chroma_offset_q;
    chroma_column_parity[1] <= tx_min_q[0] ^ x_chroma_offset_q ^ (x_chroma_pos_q == 3'h7);
    chroma_row_parity[0]    <= ty_parity_q ^ y_chroma_offset_q;
    chroma_row_parity[1]    <= ty_parity_q ^ y_chroma_offset_q ^ (y_chroma_pos_q == 3'h7);

    luma_outside   <= {y_luma_last_q, x_luma_last_q};
    chroma_outside <= {y_chroma_last_q, x_chroma_last_q};
    clamped        <= clamped_q;
  end

endmodule
