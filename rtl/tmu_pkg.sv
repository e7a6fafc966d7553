// ============================================================================
// tmu_pkg.sv
// Ketou-TMU parameters and field widths
// ============================================================================

package tmu_pkg;

  // Sizing
  localparam int DECODE_WIDTH      = 16;

  // Request fields
  localparam int REQ_W             = 96;
  localparam int COORD_W           = 21;
  localparam int TILES_W           = 8;
  localparam int BASE_W            = 35;
  localparam int SMP_W             = 32;

  // L2 port
  localparam int L2_ADDR_W         = 40;
  localparam int LINE_W            = 256;

  // Tile keys and tags
  localparam int KEY_W             = 38;
  localparam int SEQ_W             = 4;
  localparam int SLOTS             = 16;
  localparam int SLOT_W            = 4;

  // Queues and credits
  localparam int REQ_QUEUE_DEPTH   = 16;
  localparam int OUT_FIFO_DEPTH    = 16;
  localparam int PAYLOAD_LINES     = 8;
  localparam int TRACKER_DEPTH     = 16;

  // Tile format
  localparam int SUBBLOCKS         = 24;
  localparam int LUMA_SUBBLOCKS    = 16;
  localparam int SUBBLOCK_PIXELS   = 16;
  localparam int MAX_WIDTH         = 8;

  // Scan
  localparam int SLICE_CHAINS      = 8;
  localparam int TOP_CHAINS        = 9;

  // APB
  localparam int APB_ADDR_W        = 12;

  // Register map (byte offsets)
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_THROTTLE    = 12'h008;
  localparam logic [11:0] REG_SENSOR_CODE = 12'h00C;
  localparam logic [11:0] REG_SENSOR_TRIM = 12'h010;
  localparam logic [11:0] REG_REQ_COUNT   = 12'h014;
  localparam logic [11:0] REG_MISS_COUNT  = 12'h018;
  localparam logic [11:0] REG_FILL_COUNT  = 12'h01C;
  localparam logic [11:0] REG_ID          = 12'h020;

  localparam logic [31:0] TMU_ID          = 32'h4B54_0100;

endpackage
