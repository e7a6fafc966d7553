// ============================================================================
// tmu_quad_select.sv
// Bank addressing and quad lane select of one plane
// ============================================================================

module tmu_quad_select
  import tmu_pkg::*;
#(
  parameter int POSITION_W = 5,
  parameter int PLANES     = 1
)
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  present,
  input  logic [POSITION_W-1:0]                 position_x,
  input  logic [POSITION_W-1:0]                 position_y,

  input  logic                                  hit,
  input  logic [SLOT_W-1:0]                     hit_slot,
  output logic                                  read_enable,
  output logic [3:0][SLOT_W+2*POSITION_W-7:0]   read_address,
  input  logic [3:0][32*PLANES-1:0]             read_data,

  output logic                                  quad_valid,
  output logic [PLANES-1:0][31:0]               quad
);

  // Positions are signed, one before to one past the tile edge
  localparam int HIGH_W = POSITION_W - 3;
  localparam int LAST   = (1 << (POSITION_W - 1)) - 1;

  logic [1:0][POSITION_W-1:0] position;
  logic                       present_q;
  logic [1:0][1:0][HIGH_W-1:0] bank_high;
  logic [1:0][1:0]            lookup_bit1;
  logic [1:0][1:0]            lookup_inside;
  logic [1:0]                 lookup_parity;
  logic                       read_q;
  logic [1:0][1:0]            read_bit1;
  logic [1:0][1:0]            read_inside;
  logic [1:0]                 read_parity;
  logic                       gated_clk;
  logic [4*32*PLANES-1:0]     read_words;

  assign position[0] = position_x;
  assign position[1] = position_y;

  // ==========================================================================
  // Lookup stage (E4)
  // ==========================================================================

  // Axis 0 is the column and axis 1 the row. For every axis the footprint
  // covers position + 0 and position + 1, one of each parity.
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic [1:0][POSITION_W:0] offset;

    for (genvar step = 0; step < 2; step++) begin : g_step
      assign offset[step] = {position[axis][POSITION_W-1], position[axis]} + (POSITION_W + 1)'(step);

      always_ff @(posedge clk) begin
        lookup_bit1[axis][step]   <= offset[step][1];
        lookup_inside[axis][step] <= !offset[step][POSITION_W] && (offset[step][POSITION_W-1:0] <= POSITION_W'(LAST));
      end
    end

    // Bank parity p holds the footprint element whose position has parity p
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      always_ff @(posedge clk) begin
        bank_high[axis][parity] <= position[axis][0] ? offset[1-parity][POSITION_W-2:2] : offset[parity][POSITION_W-2:2];
      end
    end

    always_ff @(posedge clk) begin
      lookup_parity[axis] <= position[axis][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_q <= 1'b0;
    end else begin
      present_q <= present;
    end
  end

  // SRAM read, clocked at E5
  assign read_enable = hit && present_q;

  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar column = 0; column < 2; column++) begin : g_column
      assign read_address[2*row+column] = {hit_slot, bank_high[1][row], bank_high[0][column]};
    end
  end

  // ==========================================================================
  // Read stage (E5)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_bit1   <= lookup_bit1;
    read_inside <= lookup_inside;
    read_parity <= lookup_parity;
  end

  // ==========================================================================
  // Quad stage (E6)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= read_q;
    end
  end

  // Quad data is loaded only in the cycle after a read enable
  tmu_clock_gate u_gate (
    .clk       (clk),
    .enable    (read_q),
    .hold_open (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign read_words = read_data;

  // Lane 2*dy+dx comes from bank (y0^dy, x0^dx), byte 2*row[1]+column[1]
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
    for (genvar dy = 0; dy < 2; dy++) begin : g_dy
      for (genvar dx = 0; dx < 2; dx++) begin : g_dx
        logic [1:0] bank;
        logic [1:0] byte_index;
        logic [7:0] pixel;
        logic [32*PLANES-1:0] word;

        assign bank       = {read_parity[1] ^ dy[0], read_parity[0] ^ dx[0]};
        assign byte_index = {read_bit1[1][dy], read_bit1[0][dx]};
        assign word       = read_words[32*PLANES*bank +: 32*PLANES];
        assign pixel      = word[32*plane + 8*byte_index +: 8];

        always_ff @(posedge gated_clk) begin
          quad[plane][8*(2*dy+dx) +: 8] <= (read_inside[1][dy] && read_inside[0][dx]) ? pixel : 8'd0;
        end
      end
    end
  end

endmodule
