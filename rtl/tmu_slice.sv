// ============================================================================
// tmu_slice.sv
// Hardened slice: tag store, tile decoder, tile cache
// ============================================================================

module tmu_slice
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,        // synchronous, active low, from a top flip-flop
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,     // tied low in RTL

  // lookup
  input  logic                    lk_valid,
  input  logic [SEQ_W-1:0]        lk_seq,
  input  logic [KEY_W-1:0]        lk_key,
  input  logic                    lk_y_present,
  input  logic [4:0]              lk_y_x,       // signed, -1..15: footprint column x0 relative to the tile
  input  logic [4:0]              lk_y_y,       // signed, -1..15
  input  logic                    lk_c_present,
  input  logic [3:0]              lk_c_x,       // signed, -1..7: chroma footprint column c0 relative to the tile
  input  logic [3:0]              lk_c_y,       // signed, -1..7

  // lookup result
  output logic                    lr_hit,
  output logic                    lr_miss,
  output logic [SEQ_W-1:0]        lr_seq,
  output logic                    lr_err,

  // quad
  output logic                    qd_y_valid,
  output logic                    qd_c_valid,
  output logic [SEQ_W-1:0]        qd_seq,
  output logic [31:0]             qd_y,
  output logic [31:0]             qd_cb,
  output logic [31:0]             qd_cr,

  // fill
  input  logic                    fl_start,
  input  logic                    fl_flush,
  input  logic [KEY_W-1:0]        fl_key,
  input  logic [7:0]              fl_start_bit,
  input  logic                    fl_line_valid,
  input  logic [LINE_W-1:0]       fl_line,

  // fill status
  output logic                    fs_credit,
  output logic                    fs_done,
  output logic                    fs_err
);

  logic                    lookup_valid;
  logic [SEQ_W-1:0]        lookup_seq;
  logic [KEY_W-1:0]        lookup_key;
  logic                    lookup_y_present;
  logic [4:0]              lookup_y_x;
  logic [4:0]              lookup_y_y;
  logic                    lookup_c_present;
  logic [3:0]              lookup_c_x;
  logic [3:0]              lookup_c_y;
  logic [SEQ_W-1:0]        read_seq;

  logic [SLOT_W-1:0]       hit_slot;
  logic [SLOT_W-1:0]       victim;
  logic                    fill_done;
  logic                    fill_error;

  logic                    luma_read;
  logic [3:0][7:0]         luma_read_address;
  logic [3:0][31:0]        luma_read_data;
  logic                    chroma_read;
  logic [3:0][5:0]         chroma_read_address;
  logic [3:0][63:0]        chroma_read_data;

  logic [3:0][31:0]        bank_data;
  logic                    luma_write;
  logic [7:0]              luma_write_address;
  logic                    chroma_write;
  logic [5:0]              chroma_write_address;
  logic                    chroma_cr;

  logic [1:0][31:0]        chroma_quad;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Lookup input registers (E3)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_seq       <= lk_seq;
    lookup_key       <= lk_key;
    lookup_y_present <= lk_y_present;
    lookup_y_x       <= lk_y_x;
    lookup_y_y       <= lk_y_y;
    lookup_c_present <= lk_c_present;
    lookup_c_x       <= lk_c_x;
    lookup_c_y       <= lk_c_y;
  end

  // ==========================================================================
  // Tag store (E4)
  // ==========================================================================

  tmu_tag_store u_tags (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lookup_valid (lookup_valid),
    .lookup_key   (lookup_key),
    .hit          (lr_hit),
    .miss         (lr_miss),
    .hit_error    (lr_err),
    .hit_slot     (hit_slot),
    .fill_start   (fl_start),
    .fill_key     (fl_key),
    .fill_done    (fill_done),
    .fill_error   (fill_error),
    .flush        (fl_flush),
    .victim       (victim)
  );

  // Sequence tags
  always_ff @(posedge clk) begin
    lr_seq   <= lookup_seq;
    read_seq <= lr_seq;
    qd_seq   <= read_seq;
  end

  // ==========================================================================
  // Read path (E5, E6)
  // ==========================================================================

  tmu_quad_select #(
    .POSITION_W (5),
    .PLANES     (1)
  ) u_luma_quad (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .present      (lookup_y_present),
    .position_x   (lookup_y_x),
    .position_y   (lookup_y_y),
    .hit          (lr_hit),
    .hit_slot     (hit_slot),
    .read_enable  (luma_read),
    .read_address (luma_read_address),
    .read_data    (luma_read_data),
    .quad_valid   (qd_y_valid),
    .quad         (qd_y)
  );

  tmu_quad_select #(
    .POSITION_W (4),
    .PLANES     (2)
  ) u_chroma_quad (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .present      (lookup_c_present),
    .position_x   (lookup_c_x),
    .position_y   (lookup_c_y),
    .hit          (lr_hit),
    .hit_slot     (hit_slot),
    .read_enable  (chroma_read),
    .read_address (chroma_read_address),
    .read_data    (chroma_read_data),
    .quad_valid   (qd_c_valid),
    .quad         (chroma_quad)
  );

  assign qd_cb = chroma_quad[0];
  assign qd_cr = chroma_quad[1];

  // ==========================================================================
  // Decoded-tile cache
  // ==========================================================================

  tmu_luma_banks u_luma (
    .clk           (clk),
    .read_enable   (luma_read),
    .read_address  (luma_read_address),
    .read_data     (luma_read_data),
    .write_enable  (luma_write),
    .write_address (luma_write_address),
    .write_data    (bank_data)
  );

  tmu_chroma_banks u_chroma (
    .clk           (clk),
    .read_enable   (chroma_read),
    .read_address  (chroma_read_address),
    .read_data     (chroma_read_data),
    .write_enable  (chroma_write),
    .write_address (chroma_write_address),
    .write_cr      (chroma_cr),
    .write_data    (bank_data)
  );

  // ==========================================================================
  // Tile decoder
  // ==========================================================================

  tmu_tile_decoder u_decoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fill_start      (fl_start),
    .fill_start_bit  (fl_start_bit),
    .fill_line_valid (fl_line_valid),
    .fill_line       (fl_line),
    .fill_slot       (victim),
    .fill_credit     (fs_credit),
    .fill_done       (fill_done),
    .fill_error      (fill_error),
    .luma_busy       (luma_read),
    .bank_data       (bank_data),
    .luma_write      (luma_write),
    .luma_address    (luma_write_address),
    .chroma_write    (chroma_write),
    .chroma_address  (chroma_write_address),
    .chroma_cr       (chroma_cr)
  );

  // Fill status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_done <= 1'b0;
      fs_err  <= 1'b0;
    end else begin
      fs_done <= fill_done;
      fs_err  <= fill_done && fill_error;
    end
  end

endmodule
