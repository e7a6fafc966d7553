// ============================================================================
// apb_master.sv
// APB3 master with reset-aware transfers
// ============================================================================

module apb_master
  import tmu_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        held,
  input  logic        armed,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  logic select = 1'b0;
  logic enable = 1'b0;

  initial begin
    apb_paddr  = '0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
  end

  // The master drops its transfer as soon as presetn is asserted.
  assign apb_psel    = select & presetn;
  assign apb_penable = enable & presetn;

  always @(posedge pclk)
    if (armed && held && apb_pready)
      fail("apb_pready high while presetn is low");

  // Returns completed = 0 when presetn aborted the transfer.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, output bit completed,
                        output realtime start_time, output realtime end_time);
    int waited;
    read_data = '0;
    error = 0;
    completed = 0;
    @(posedge pclk);
    start_time = $realtime;
    end_time = $realtime;
    if (!presetn)
      return;

    // Setup phase
    apb_paddr  <= address;
    apb_pwrite <= write;
    apb_pwdata <= write ? write_data : $urandom;
    select     <= 1'b1;
    enable     <= 1'b0;
    @(posedge pclk);

    // Access phase
    if (presetn) begin
      enable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn)
          break;
        if (apb_pready) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          completed = 1;
          break;
        end
        waited++;
        if (waited > 400) begin
          fail($sformatf("APB access to %h never completed", address));
          break;
        end
      end
    end
    end_time = $realtime;
    select <= 1'b0;
    enable <= 1'b0;
    apb_paddr <= 12'($urandom);
    apb_pwdata <= $urandom;
  endtask

  // Another target's transfer on the shared bus raises PENABLE while this
  // unit's PSEL stays low. Counts the cycles with PREADY high until 16 cycles
  // after the transfer.
  task automatic foreign_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                input int wait_states, output int responses);
    responses = 0;
    @(posedge pclk);
    if (!presetn)
      return;

    // Setup phase
    apb_paddr  <= address;
    apb_pwrite <= write;
    apb_pwdata <= write ? write_data : $urandom;
    select     <= 1'b0;
    enable     <= 1'b0;
    @(posedge pclk);
    responses += int'(apb_pready);

    // Access phase
    enable <= 1'b1;
    repeat (wait_states + 1) begin
      @(posedge pclk);
      responses += int'(apb_pready);
    end
    enable <= 1'b0;
    apb_paddr <= 12'($urandom);
    apb_pwdata <= $urandom;
    repeat (16) begin
      @(posedge pclk);
      responses += int'(apb_pready);
    end
  endtask

endmodule
