// ============================================================================
// tmu_apb_bridge_pclk.sv
// APB3 target and request toggle in pclk
// ============================================================================

module tmu_apb_bridge_pclk
  import tmu_pkg::*;
(
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  port_rst_n,

  input  logic [APB_ADDR_W-1:0] apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [7:0]            apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // crossing to the core half
  input  logic                  core_reset_n,
  input  logic                  ack_toggle,
  input  logic [31:0]           core_rdata,
  input  logic                  core_error,
  output logic                  request_toggle,
  output logic [APB_ADDR_W-1:0] request_addr,
  output logic                  request_write,
  output logic [7:0]            request_wdata
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // The acknowledge takes one stage more than the core reset status, so an
  // acknowledge toggle cleared by a core reset is always seen as the reset.
  // status_sampled fills one bit per pclk edge after an APB reset. No access
  // starts, and none is answered with an error, until both status stages
  // hold a sample of the core reset.
  logic       core_alive;
  logic [1:0] status_sampled;
  logic       ack_stage2;
  logic       ack_stage3;

  tmu_sync u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (core_reset_n),
    .sync_out (core_alive)
  );

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      status_sampled <= '0;
    end else begin
      status_sampled <= {status_sampled[0], 1'b1};
    end
  end

  tmu_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (ack_toggle),
    .sync_out (ack_stage2)
  );

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      ack_stage3 <= 1'b0;
    end else begin
      ack_stage3 <= ack_stage2;
    end
  end

  // ==========================================================================
  // Transfer
  // ==========================================================================

  logic busy;
  logic pready_q;
  logic access_phase;

  // The synchronizer's last stage clears the port as the reset falls,
  // because pready_q clears only at the next edge.
  assign apb_pready   = pready_q & port_rst_n;
  assign access_phase = status_sampled[1] & apb_psel & apb_penable & ~apb_pready;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request_toggle <= 1'b0;
      busy           <= 1'b0;
      pready_q       <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= '0;
    end else begin
      pready_q   <= 1'b0;
      if (!core_alive) begin
        request_toggle <= 1'b0;
        busy           <= 1'b0;
        if (busy || access_phase) begin
          pready_q    <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end
      end else if (busy) begin
        if (ack_stage3 == request_toggle) begin
          busy        <= 1'b0;
          pready_q    <= 1'b1;
          apb_pslverr <= core_error;
          apb_prdata  <= core_rdata;
        end
      end else if (access_phase) begin
        request_toggle <= ~request_toggle;
        busy           <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!busy && access_phase) begin
      request_addr  <= apb_paddr;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

endmodule
