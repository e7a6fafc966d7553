// ============================================================================
// tmu_apb_bridge_clk.sv
// Core half of the APB toggle bridge
// ============================================================================

module tmu_apb_bridge_clk
  import tmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // crossing from the pclk half
  input  logic                  apb_reset_n,
  input  logic                  request_toggle,
  input  logic [APB_ADDR_W-1:0] request_addr,
  input  logic                  request_write,
  input  logic [7:0]            request_wdata,
  output logic                  ack_toggle,
  output logic [31:0]           core_rdata,
  output logic                  core_error,

  // register bank
  output logic                  access,
  output logic [APB_ADDR_W-1:0] access_addr,
  output logic                  access_write,
  output logic [7:0]            access_wdata,
  input  logic [31:0]           access_rdata,
  input  logic                  access_error
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // The request takes one stage more than the APB reset status, so a request
  // toggle cleared by an APB reset is dropped instead of performed.
  logic apb_alive;
  logic request_stage2;
  logic request_stage3;

  tmu_sync u_apb_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_reset_n),
    .sync_out (apb_alive)
  );

  tmu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_toggle),
    .sync_out (request_stage2)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_stage3 <= 1'b0;
    end else begin
      request_stage3 <= request_stage2;
    end
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  // The pclk half holds address and data from its toggle until the
  // acknowledge returns, so they are stable whenever access is high.
  assign access       = apb_alive & (request_stage3 != ack_toggle);
  assign access_addr  = request_addr;
  assign access_write = request_write;
  assign access_wdata = request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (!apb_alive) begin
      ack_toggle <= 1'b0;
    end else if (access) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= access_rdata;
      core_error <= access_error;
    end
  end

endmodule
