// ============================================================================
// ketou_tmu.sv
// Ketou-TMU compressed-frame reference sampler
// ============================================================================

// Write data above bit 7 and scan chain 8 have no RTL load.
/* verilator lint_off UNUSEDSIGNAL */
module ketou_tmu
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pclk,
  input  logic                    presetn,

  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [REQ_W-1:0]        req_data,

  output logic                    smp_valid,
  input  logic                    smp_ready,
  output logic [SMP_W-1:0]        smp_data,

  output logic                    l2_req_valid,
  input  logic                    l2_req_ready,
  output logic [L2_ADDR_W-1:0]    l2_req_addr,

  input  logic                    l2_rd_valid,
  output logic                    l2_rd_ready,
  input  logic [LINE_W-1:0]       l2_rd_data,

  input  logic [APB_ADDR_W-1:0]   apb_paddr,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out
);
/* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_rst_n;
  logic       core_port_rst_n;
  logic       apb_rst_n;
  logic       apb_port_rst_n;
  logic [3:0] slice_rst_n;

  tmu_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n),
    .port_rst_n  (core_port_rst_n)
  );

  tmu_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n),
    .port_rst_n  (apb_port_rst_n)
  );

  // Each slice takes its own copy, placed at its pins. Synthesis must keep
  // the four registers apart, because it would otherwise merge them: keep
  // holds only on a one-bit process, so each copy has its own.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_reset
    (* keep *) always_ff @(posedge clk) slice_rst_n[slice] <= core_rst_n;
  end

  // ==========================================================================
  // Slice ports
  // ==========================================================================

  logic [3:0]                  lk_valid;
  logic [SEQ_W-1:0]            lk_seq;
  logic [3:0][KEY_W-1:0]       lk_key;
  logic [3:0]                  lk_y_present;
  logic [3:0][4:0]             lk_y_x;
  logic [3:0][4:0]             lk_y_y;
  logic [3:0]                  lk_c_present;
  logic [3:0][3:0]             lk_c_x;
  logic [3:0][3:0]             lk_c_y;

  logic [3:0]                  lr_hit;
  logic [3:0]                  lr_miss;
  logic [3:0]                  lr_err;

  logic [3:0][31:0]            qd_y;
  logic [3:0][31:0]            qd_cb;
  logic [3:0][31:0]            qd_cr;

  logic [3:0]                  fl_start;
  logic                        fl_flush;
  logic [KEY_W-1:0]            fl_key;
  logic [7:0]                  fl_start_bit;
  logic [3:0]                  fl_line_valid;
  logic [LINE_W-1:0]           fl_line;

  logic [3:0]                  fs_credit;
  logic [3:0]                  fs_done;
  logic [3:0]                  fs_err;

  logic [4:0][SLICE_CHAINS-1:0] scan_link;

  // Issue keeps its own order and the footprint decides which quads carry
  // each pixel, so the returned sequence tags and plane valids go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][SEQ_W-1:0]       lr_seq;
  logic [3:0][SEQ_W-1:0]       qd_seq;
  logic [3:0]                  qd_y_valid;
  logic [3:0]                  qd_c_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Request queue and issue
  // ==========================================================================

  logic                intake_enable;
  logic                request_accepted;
  logic                issue;
  logic                retire;
  logic                squash;
  logic [3:0]          miss_mask;
  logic                issue_pending;
  logic [SEQ_W-1:0]    issue_seq;
  logic [REQ_W-1:0]    issue_data;
  logic                queue_empty;
  logic                lookup_valid;
  logic                quad_valid;
  logic                filter_valid;
  logic                sample_valid;
  logic                sample_error;
  logic                pipeline_busy;
  logic                sample_taken;
  logic                fifo_empty;
  logic                fill_wait;
  logic                alarm;
  logic [7:0]          throttle;

  tmu_request_queue u_request_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .intake_enable (intake_enable),
    .accepted      (request_accepted),
    .issue         (issue),
    .retire        (retire),
    .rewind        (squash),
    .issue_pending (issue_pending),
    .issue_seq     (issue_seq),
    .issue_data    (issue_data),
    .empty         (queue_empty)
  );

  tmu_issue_control u_issue_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .issue_pending     (issue_pending),
    .fill_wait         (fill_wait),
    .alarm             (alarm),
    .throttle_interval (throttle),
    .sample_taken      (sample_taken),
    .lr_hit            (lr_hit),
    .lr_miss           (lr_miss),
    .lr_err            (lr_err),
    .issue             (issue),
    .retire            (retire),
    .squash            (squash),
    .miss_mask         (miss_mask),
    .lookup_valid      (lookup_valid),
    .quad_valid        (quad_valid),
    .filter_valid      (filter_valid),
    .sample_valid      (sample_valid),
    .sample_error      (sample_error),
    .busy              (pipeline_busy)
  );

  // ==========================================================================
  // Footprint and lookup
  // ==========================================================================

  logic [7:0]          weight_x;
  logic [7:0]          weight_y;
  logic [7:0]          weight_cx;
  logic [7:0]          weight_cy;
  logic [1:0]          luma_column_parity;
  logic [1:0]          luma_row_parity;
  logic [1:0]          chroma_column_parity;
  logic [1:0]          chroma_row_parity;
  logic [1:0]          luma_outside;
  logic [1:0]          chroma_outside;
  logic                lookup_clamped;
  logic [BASE_W-1:0]   frame_base;

  tmu_lookup_stage u_lookup_stage (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .issue_data           (issue_data),
    .issue_seq            (issue_seq),
    .lookup_valid         (lookup_valid),
    .lk_valid             (lk_valid),
    .lk_seq               (lk_seq),
    .lk_key               (lk_key),
    .lk_y_present         (lk_y_present),
    .lk_y_x               (lk_y_x),
    .lk_y_y               (lk_y_y),
    .lk_c_present         (lk_c_present),
    .lk_c_x               (lk_c_x),
    .lk_c_y               (lk_c_y),
    .weight_x             (weight_x),
    .weight_y             (weight_y),
    .weight_cx            (weight_cx),
    .weight_cy            (weight_cy),
    .luma_column_parity   (luma_column_parity),
    .luma_row_parity      (luma_row_parity),
    .chroma_column_parity (chroma_column_parity),
    .chroma_row_parity    (chroma_row_parity),
    .luma_outside         (luma_outside),
    .chroma_outside       (chroma_outside),
    .clamped              (lookup_clamped),
    .frame_base           (frame_base)
  );

  // ==========================================================================
  // Return crossbar and filter
  // ==========================================================================

  logic [31:0]         pixels_y;
  logic [31:0]         pixels_cb;
  logic [31:0]         pixels_cr;
  logic [7:0]          luma_fraction_x;
  logic [7:0]          luma_fraction_y;
  logic [7:0]          chroma_fraction_x;
  logic [7:0]          chroma_fraction_y;
  logic [15:0]         luma_fraction_product;
  logic [15:0]         chroma_fraction_product;
  logic                sample_clamped;
  logic [9:0]          value_y;
  logic [9:0]          value_cb;
  logic [9:0]          value_cr;

  tmu_return_crossbar u_return_crossbar (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .weight_x             (weight_x),
    .weight_y             (weight_y),
    .weight_cx            (weight_cx),
    .weight_cy            (weight_cy),
    .luma_column_parity   (luma_column_parity),
    .luma_row_parity      (luma_row_parity),
    .chroma_column_parity (chroma_column_parity),
    .chroma_row_parity    (chroma_row_parity),
    .luma_outside         (luma_outside),
    .chroma_outside       (chroma_outside),
    .clamped              (lookup_clamped),
    .quad_valid           (quad_valid),
    .qd_y                 (qd_y),
    .qd_cb                (qd_cb),
    .qd_cr                (qd_cr),
    .pixels_y             (pixels_y),
    .pixels_cb            (pixels_cb),
    .pixels_cr            (pixels_cr),
    .luma_fraction_x      (luma_fraction_x),
    .luma_fraction_y      (luma_fraction_y),
    .chroma_fraction_x    (chroma_fraction_x),
    .chroma_fraction_y    (chroma_fraction_y),
    .luma_fraction_product   (luma_fraction_product),
    .chroma_fraction_product (chroma_fraction_product),
    .sample_clamped       (sample_clamped)
  );

  tmu_bilinear_filter u_filter_y (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (filter_valid),
    .pixels           (pixels_y),
    .fraction_x       (luma_fraction_x),
    .fraction_y       (luma_fraction_y),
    .fraction_product (luma_fraction_product),
    .value            (value_y)
  );

  tmu_bilinear_filter u_filter_cb (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (filter_valid),
    .pixels           (pixels_cb),
    .fraction_x       (chroma_fraction_x),
    .fraction_y       (chroma_fraction_y),
    .fraction_product (chroma_fraction_product),
    .value            (value_cb)
  );

  tmu_bilinear_filter u_filter_cr (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (filter_valid),
    .pixels           (pixels_cr),
    .fraction_x       (chroma_fraction_x),
    .fraction_y       (chroma_fraction_y),
    .fraction_product (chroma_fraction_product),
    .value            (value_cr)
  );

  tmu_output_fifo u_output_fifo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (core_port_rst_n),
    .scan_en    (scan_en),
    .push       (sample_valid),
    .push_data  ({sample_error, sample_clamped, value_cr, value_cb, value_y}),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .taken      (sample_taken),
    .empty      (fifo_empty)
  );

  // ==========================================================================
  // Fill engine
  // ==========================================================================

  logic fill_idle;
  logic fill_started;
  logic format_error;
  logic flush;
  logic sweep_busy;

  tmu_fill_engine u_fill_engine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .scan_en       (scan_en),
    .squash        (squash),
    .miss_mask     (miss_mask),
    .lookup_key    (lk_key),
    .frame_base    (frame_base),
    .fill_wait     (fill_wait),
    .idle          (fill_idle),
    .fill_started  (fill_started),
    .format_error  (format_error),
    .flush         (flush),
    .sweep_busy    (sweep_busy),
    .fl_start      (fl_start),
    .fl_flush      (fl_flush),
    .fl_key        (fl_key),
    .fl_start_bit  (fl_start_bit),
    .fl_line_valid (fl_line_valid),
    .fl_line       (fl_line),
    .fs_credit     (fs_credit),
    .fs_done       (fs_done),
    .fs_err        (fs_err),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_rd_valid   (l2_rd_valid),
    .l2_rd_ready   (l2_rd_ready),
    .l2_rd_data    (l2_rd_data)
  );

  // ==========================================================================
  // APB bridge and registers
  // ==========================================================================

  logic                  request_toggle;
  logic [APB_ADDR_W-1:0] request_addr;
  logic                  request_write;
  logic [7:0]            request_wdata;
  logic                  ack_toggle;
  logic [31:0]           core_rdata;
  logic                  core_error;
  logic                  access;
  logic [APB_ADDR_W-1:0] access_addr;
  logic                  access_write;
  logic [7:0]            access_wdata;
  logic [31:0]           access_rdata;
  logic                  access_error;
  logic [7:0]            sensor_trim;
  logic [9:0]            sensor_code;
  logic                  sensor_code_captured;

  tmu_apb_bridge_pclk u_apb_bridge_pclk (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .port_rst_n     (apb_port_rst_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata[7:0]),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_reset_n   (core_rst_n),
    .ack_toggle     (ack_toggle),
    .core_rdata     (core_rdata),
    .core_error     (core_error),
    .request_toggle (request_toggle),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata)
  );

  tmu_apb_bridge_clk u_apb_bridge_clk (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .apb_reset_n    (apb_rst_n),
    .request_toggle (request_toggle),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .ack_toggle     (ack_toggle),
    .core_rdata     (core_rdata),
    .core_error     (core_error),
    .access         (access),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  tmu_register_bank u_register_bank (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .access               (access),
    .access_addr          (access_addr),
    .access_write         (access_write),
    .access_wdata         (access_wdata),
    .access_rdata         (access_rdata),
    .access_error         (access_error),
    .request_accepted     (request_accepted),
    .replay               (squash),
    .fill_started         (fill_started),
    .format_error         (format_error),
    .alarm                (alarm),
    .sensor_code          (sensor_code),
    .sensor_code_captured (sensor_code_captured),
    .sweep_busy           (sweep_busy),
    .unit_idle            (queue_empty & ~pipeline_busy & fifo_empty & fill_idle),
    .drained              (queue_empty & ~req_ready & fill_idle),
    .throttle             (throttle),
    .sensor_trim          (sensor_trim),
    .intake_enable        (intake_enable),
    .flush                (flush)
  );

  // ==========================================================================
  // Thermal sensor
  // ==========================================================================

  logic [9:0] sensor_code_raw;
  logic       sensor_code_valid;
  logic       sensor_alarm;

  thermal_sensor u_sensor (
    .CLK        (clk),
    .TRIM       (sensor_trim),
    .CODE       (sensor_code_raw),
    .CODE_VALID (sensor_code_valid),
    .ALARM      (sensor_alarm)
  );

  tmu_sensor_interface u_sensor_interface (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .sensor_code       (sensor_code_raw),
    .sensor_code_valid (sensor_code_valid),
    .sensor_alarm      (sensor_alarm),
    .code              (sensor_code),
    .code_captured     (sensor_code_captured),
    .alarm             (alarm)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  tmu_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[0]),
    .scan_out      (scan_link[1]),
    .lk_valid      (lk_valid[0]),
    .lk_seq        (lk_seq),
    .lk_key        (lk_key[0]),
    .lk_y_present  (lk_y_present[0]),
    .lk_y_x        (lk_y_x[0]),
    .lk_y_y        (lk_y_y[0]),
    .lk_c_present  (lk_c_present[0]),
    .lk_c_x        (lk_c_x[0]),
    .lk_c_y        (lk_c_y[0]),
    .lr_hit        (lr_hit[0]),
    .lr_miss       (lr_miss[0]),
    .lr_seq        (lr_seq[0]),
    .lr_err        (lr_err[0]),
    .qd_y_valid    (qd_y_valid[0]),
    .qd_c_valid    (qd_c_valid[0]),
    .qd_seq        (qd_seq[0]),
    .qd_y          (qd_y[0]),
    .qd_cb         (qd_cb[0]),
    .qd_cr         (qd_cr[0]),
    .fl_start      (fl_start[0]),
    .fl_flush      (fl_flush),
    .fl_key        (fl_key),
    .fl_start_bit  (fl_start_bit),
    .fl_line_valid (fl_line_valid[0]),
    .fl_line       (fl_line),
    .fs_credit     (fs_credit[0]),
    .fs_done       (fs_done[0]),
    .fs_err        (fs_err[0])
  );

  tmu_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[1]),
    .scan_out      (scan_link[2]),
    .lk_valid      (lk_valid[1]),
    .lk_seq        (lk_seq),
    .lk_key        (lk_key[1]),
    .lk_y_present  (lk_y_present[1]),
    .lk_y_x        (lk_y_x[1]),
    .lk_y_y        (lk_y_y[1]),
    .lk_c_present  (lk_c_present[1]),
    .lk_c_x        (lk_c_x[1]),
    .lk_c_y        (lk_c_y[1]),
    .lr_hit        (lr_hit[1]),
    .lr_miss       (lr_miss[1]),
    .lr_seq        (lr_seq[1]),
    .lr_err        (lr_err[1]),
    .qd_y_valid    (qd_y_valid[1]),
    .qd_c_valid    (qd_c_valid[1]),
    .qd_seq        (qd_seq[1]),
    .qd_y          (qd_y[1]),
    .qd_cb         (qd_cb[1]),
    .qd_cr         (qd_cr[1]),
    .fl_start      (fl_start[1]),
    .fl_flush      (fl_flush),
    .fl_key        (fl_key),
    .fl_start_bit  (fl_start_bit),
    .fl_line_valid (fl_line_valid[1]),
    .fl_line       (fl_line),
    .fs_credit     (fs_credit[1]),
    .fs_done       (fs_done[1]),
    .fs_err        (fs_err[1])
  );

  tmu_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[2]),
    .scan_out      (scan_link[3]),
    .lk_valid      (lk_valid[2]),
    .lk_seq        (lk_seq),
    .lk_key        (lk_key[2]),
    .lk_y_present  (lk_y_present[2]),
    .lk_y_x        (lk_y_x[2]),
    .lk_y_y        (lk_y_y[2]),
    .lk_c_present  (lk_c_present[2]),
    .lk_c_x        (lk_c_x[2]),
    .lk_c_y        (lk_c_y[2]),
    .lr_hit        (lr_hit[2]),
    .lr_miss       (lr_miss[2]),
    .lr_seq        (lr_seq[2]),
    .lr_err        (lr_err[2]),
    .qd_y_valid    (qd_y_valid[2]),
    .qd_c_valid    (qd_c_valid[2]),
    .qd_seq        (qd_seq[2]),
    .qd_y          (qd_y[2]),
    .qd_cb         (qd_cb[2]),
    .qd_cr         (qd_cr[2]),
    .fl_start      (fl_start[2]),
    .fl_flush      (fl_flush),
    .fl_key        (fl_key),
    .fl_start_bit  (fl_start_bit),
    .fl_line_valid (fl_line_valid[2]),
    .fl_line       (fl_line),
    .fs_credit     (fs_credit[2]),
    .fs_done       (fs_done[2]),
    .fs_err        (fs_err[2])
  );

  tmu_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_link[3]),
    .scan_out      (scan_link[4]),
    .lk_valid      (lk_valid[3]),
    .lk_seq        (lk_seq),
    .lk_key        (lk_key[3]),
    .lk_y_present  (lk_y_present[3]),
    .lk_y_x        (lk_y_x[3]),
    .lk_y_y        (lk_y_y[3]),
    .lk_c_present  (lk_c_present[3]),
    .lk_c_x        (lk_c_x[3]),
    .lk_c_y        (lk_c_y[3]),
    .lr_hit        (lr_hit[3]),
    .lr_miss       (lr_miss[3]),
    .lr_seq        (lr_seq[3]),
    .lr_err        (lr_err[3]),
    .qd_y_valid    (qd_y_valid[3]),
    .qd_c_valid    (qd_c_valid[3]),
    .qd_seq        (qd_seq[3]),
    .qd_y          (qd_y[3]),
    .qd_cb         (qd_cb[3]),
    .qd_cr         (qd_cr[3]),
    .fl_start      (fl_start[3]),
    .fl_flush      (fl_flush),
    .fl_key        (fl_key),
    .fl_start_bit  (fl_start_bit),
    .fl_line_valid (fl_line_valid[3]),
    .fl_line       (fl_line),
    .fs_credit     (fs_credit[3]),
    .fs_done       (fs_done[3]),
    .fs_err        (fs_err[3])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chain 8 holds the pclk registers and is stitched with the top's scan
  // insertion, so its RTL input is left open.
  assign scan_link[0] = scan_in[SLICE_CHAINS-1:0];
  assign scan_out     = {1'b0, scan_link[4]};

endmodule
