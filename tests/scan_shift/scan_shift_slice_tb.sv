// ============================================================================
// scan_shift_slice_tb.sv
// Shift testbench for the tmu_slice netlist
// ============================================================================

module scan_shift_slice_tb;

  localparam int CHAINS = 8;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_driver #(
    .CHAINS (CHAINS)
  ) u_driver (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs held at zero
  tmu_slice u_slice (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lk_valid      ('0),
    .lk_seq        ('0),
    .lk_key        ('0),
    .lk_y_present  ('0),
    .lk_y_x        ('0),
    .lk_y_y        ('0),
    .lk_c_present  ('0),
    .lk_c_x        ('0),
    .lk_c_y        ('0),
    .lr_hit        (),
    .lr_miss       (),
    .lr_seq        (),
    .lr_err        (),
    .qd_y_valid    (),
    .qd_c_valid    (),
    .qd_seq        (),
    .qd_y          (),
    .qd_cb         (),
    .qd_cr         (),
    .fl_start      ('0),
    .fl_flush      ('0),
    .fl_key        ('0),
    .fl_start_bit  ('0),
    .fl_line_valid ('0),
    .fl_line       ('0),
    .fs_credit     (),
    .fs_done       (),
    .fs_err        ()
  );

endmodule
