// ============================================================================
// tmu_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module tmu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n,
  output logic port_rst_n
);

  // These two stages are the only flip-flops kept out of the scan chains,
  // because the kit's scan flip-flops have no asynchronous reset.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Capture in test mode takes the reset straight from its port.
  assign sync_rst_n = test_mode ? async_rst_n : stage2;

  // The handshake ports are gated by the last stage itself, which falls with
  // the reset, so that test mode opens no path from the reset port to them.
  assign port_rst_n = stage2;

endmodule
