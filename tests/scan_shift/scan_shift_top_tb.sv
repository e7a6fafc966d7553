// ============================================================================
// scan_shift_top_tb.sv
// Shift testbench for the ketou_tmu netlist and slices
// ============================================================================

module scan_shift_top_tb;

  localparam int CHAINS = 9;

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

  // pclk runs in phase with clk, since chain 8 alone holds pclk flops.
  ketou_tmu u_top (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (clk),
    .presetn      (1'b1),
    .req_valid    ('0),
    .req_ready    (),
    .req_data     ('0),
    .smp_valid    (),
    .smp_ready    ('0),
    .smp_data     (),
    .l2_req_valid (),
    .l2_req_ready ('0),
    .l2_req_addr  (),
    .l2_rd_valid  ('0),
    .l2_rd_ready  (),
    .l2_rd_data   ('0),
    .apb_paddr    ('0),
    .apb_psel     ('0),
    .apb_penable  ('0),
    .apb_pwrite   ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
