// ============================================================================
// ketou_tmu_xcheck_tb.sv
// Four-state reset and X check of ketou_tmu
// ============================================================================

`timescale 1ns/1ps

module ketou_tmu_xcheck_tb;
  import tmu_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime CLK_HIGH_NS    = 0.471;
  localparam realtime CLK_LOW_NS     = 0.472;
  localparam realtime PCLK_HALF_NS   = 5.0;
  localparam realtime PCLK_OFFSET_NS = 1.3;
  localparam realtime RESET_NS       = 40.0;
  localparam realtime IDLE_INPUTS_NS = 20.0;
  localparam realtime STAGGER_NS     = 400.0;
  localparam realtime WATCHDOG_NS    = 20000.0;

  localparam int IDLE_CYCLES    = 300;
  localparam int L2_LATENCY     = 4;
  localparam int APB_TIMEOUT    = 200;
  localparam int SAMPLE_TIMEOUT = 5000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                  clk;
  logic                  rst_n;
  logic                  pclk;
  logic                  presetn;

  logic                  req_valid;
  logic                  req_ready;
  logic [REQ_W-1:0]      req_data;

  logic                  smp_valid;
  logic                  smp_ready;
  logic [SMP_W-1:0]      smp_data;

  logic                  l2_req_valid;
  logic                  l2_req_ready;
  logic [L2_ADDR_W-1:0]  l2_req_addr;

  logic                  l2_rd_valid;
  logic                  l2_rd_ready;
  logic [LINE_W-1:0]     l2_rd_data;

  logic [APB_ADDR_W-1:0] apb_paddr;
  logic                  apb_psel;
  logic                  apb_penable;
  logic                  apb_pwrite;
  logic [31:0]           apb_pwdata;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;

  logic                  scan_en;
  logic                  test_mode;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  ketou_tmu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_rd_valid  (l2_rd_valid),
    .l2_rd_ready  (l2_rd_ready),
    .l2_rd_data   (l2_rd_data),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string start_name;
  bit    failed = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("[%0.3f ns] %s: %s", $realtime, start_name, reason);
      $display("FOUR-STATE FAIL: %s: %s", start_name, reason);
      $finish(0);
    end
  endtask

  // ==========================================================================
  // Clocks and test pins
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET_NS);
    forever begin
      #(PCLK_HALF_NS) pclk = 1'b1;
      #(PCLK_HALF_NS) pclk = 1'b0;
    end
  end

  initial begin
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
  end

  // ==========================================================================
  // Starts
  // ==========================================================================

  // Every other input starts unknown and settles part way through reset,
  // as it would behind the neighbouring blocks' own resets. Data buses stay
  // unknown whenever their valid is low.
  realtime core_release_ns;
  realtime apb_release_ns;
  bit      inputs_idle = 1'b0;

  task automatic choose_start();
    if (!$value$plusargs("start=%s", start_name)) begin
      start_name = "together";
    end

    if (start_name == "together") begin
      core_release_ns = RESET_NS;
      apb_release_ns  = RESET_NS;
    end else if (start_name == "core_first") begin
      core_release_ns = RESET_NS;
      apb_release_ns  = RESET_NS + STAGGER_NS;
    end else if (start_name == "apb_first") begin
      core_release_ns = RESET_NS + STAGGER_NS;
      apb_release_ns  = RESET_NS;
    end else begin
      fail($sformatf("unknown +start=%s", start_name));
    end
  endtask

  task automatic unknown_inputs();
    req_valid    = 1'bx;
    req_data     = 'x;
    smp_ready    = 1'bx;
    l2_req_ready = 1'bx;
    l2_rd_valid  = 1'bx;
    l2_rd_data   = 'x;
    apb_paddr    = 'x;
    apb_psel     = 1'bx;
    apb_penable  = 1'bx;
    apb_pwrite   = 1'bx;
    apb_pwdata   = 'x;
  endtask

  task automatic idle_inputs();
    req_valid    = 1'b0;
    smp_ready    = 1'b1;
    l2_req_ready = 1'b1;
    l2_rd_valid  = 1'b0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    inputs_idle  = 1'b1;
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Sampled on the falling edge so that every register has settled. The
  // control outputs are judged from the end of the minimum reset on, while
  // either domain may still be held.
  always @(negedge clk) begin
    if ($realtime > RESET_NS) begin
      if ($isunknown(req_ready)) fail("req_ready is unknown");
      if ($isunknown(smp_valid)) fail("smp_valid is unknown");
      if ($isunknown(l2_req_valid)) fail("l2_req_valid is unknown");
      if ($isunknown(l2_rd_ready)) fail("l2_rd_ready is unknown");
      if ($isunknown(apb_pready)) fail("apb_pready is unknown");
      if ($isunknown(apb_pslverr)) fail("apb_pslverr is unknown");
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));

      if (rst_n === 1'b0 && {req_ready, smp_valid, l2_req_valid, l2_rd_ready} !== 4'b0000) begin
        fail("req_ready, smp_valid, l2_req_valid or l2_rd_ready high while rst_n is low");
      end
      if (presetn === 1'b0 && apb_pready !== 1'b0) begin
        fail("apb_pready high while presetn is low");
      end

      if (smp_valid === 1'b1 && $isunknown(smp_data)) begin
        fail($sformatf("smp_data is %h while smp_valid is high", smp_data));
      end
      if (l2_req_valid === 1'b1 && $isunknown(l2_req_addr)) begin
        fail($sformatf("l2_req_addr is %h while l2_req_valid is high", l2_req_addr));
      end
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        fail($sformatf("apb_prdata is %h for address 0x%03h", apb_prdata, apb_paddr));
      end
    end
  end

  // ==========================================================================
  // L2 model
  // ==========================================================================

  // Every line reads as zeros, which decodes as tiles of width 0 and base 0
  // placed at the frame base, so every sample is zero.
  longint unsigned cycle = 0;
  longint unsigned read_due [$];
  int unsigned     l2_reads = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (rst_n !== 1'b1) begin
      read_due.delete();
    end else begin
      if (l2_rd_valid === 1'b1 && l2_rd_ready === 1'b1) begin
        void'(read_due.pop_front());
      end
      if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
        read_due.push_back(cycle + L2_LATENCY);
        l2_reads++;
      end
    end

    if (inputs_idle) begin
      if (read_due.size() > 0 && read_due[0] <= cycle) begin
        l2_rd_valid <= 1'b1;
        l2_rd_data  <= '0;
      end else begin
        l2_rd_valid <= 1'b0;
        l2_rd_data  <= 'x;
      end
    end
  end

  // ==========================================================================
  // Sample counter
  // ==========================================================================

  int unsigned samples = 0;

  always @(posedge clk) begin
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      samples++;
      if (smp_data[29:0] !== 30'd0 || smp_data[31] !== 1'b0) begin
        fail($sformatf("sample %0d is %h, expected zero planes and no error", samples, smp_data));
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;

    @(posedge pclk);
    apb_paddr   <= address;
    apb_pwrite  <= 1'b0;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;

    @(posedge pclk);
    apb_penable <= 1'b1;

    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("no apb_pready for a read of 0x%03h", address));
      end
    end while (apb_pready !== 1'b1);
    data  = apb_prdata;
    error = apb_pslverr;

    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr   <= '0;
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  // STATUS reads IDLE once the header sweep has finished, and SENSOR_CODE
  // holds the model's code (300 at TRIM 0x80) with the captured flag set.
  localparam int REGISTERS = 9;

  logic [11:0] register_address [REGISTERS] = '{
    REG_CTRL, REG_STATUS, REG_THROTTLE, REG_SENSOR_CODE, REG_SENSOR_TRIM,
    REG_REQ_COUNT, REG_MISS_COUNT, REG_FILL_COUNT, REG_ID
  };

  logic [31:0] register_expected [REGISTERS] = '{
    32'h0000_0000, 32'h0000_0010, 32'h0000_0004, 32'h8000_012C, 32'h0000_0080,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, TMU_ID
  };

  task automatic check_registers_after_reset();
    logic [31:0] data;
    logic        error;

    for (int index = 0; index < REGISTERS; index++) begin
      apb_read(register_address[index], data, error);
      if (error !== 1'b0) begin
        fail($sformatf("read of 0x%03h gave PSLVERR %b", register_address[index], error));
      end
      if ($isunknown(data)) begin
        fail($sformatf("read of 0x%03h returned %h", register_address[index], data));
      end
      if (data !== register_expected[index]) begin
        fail($sformatf("read of 0x%03h returned %h, expected %h", register_address[index], data,
                       register_expected[index]));
      end
    end
  endtask

  // An access while the core is held must complete with PSLVERR and zero data.
  task automatic check_registers_in_core_reset();
    logic [31:0] data;
    logic        error;

    for (int index = 0; index < REGISTERS; index++) begin
      apb_read(register_address[index], data, error);
      if (error !== 1'b1 || data !== 32'd0) begin
        fail($sformatf("read of 0x%03h in core reset gave PSLVERR %b data %h", register_address[index],
                       error, data));
      end
    end
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================

  localparam int REQUESTS = 6;

  function automatic logic [REQ_W-1:0] request(input int u, input int v, input bit x_mid, input bit y_mid,
                                               input bit nearest);
    logic [REQ_W-1:0] data;

    data        = '0;
    data[20:0]  = u[20:0];
    data[41:21] = v[20:0];
    data[49:42] = 8'd3;
    data[57:50] = 8'd3;
    data[92:58] = 35'h100;
    data[93]    = x_mid;
    data[94]    = y_mid;
    data[95]    = nearest;
    return data;
  endfunction

  task automatic send(input logic [REQ_W-1:0] data);
    int waited;

    @(posedge clk);
    req_valid <= 1'b1;
    req_data  <= data;

    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > SAMPLE_TIMEOUT) begin
        fail("req_ready never rose");
      end
    end while (req_ready !== 1'b1);

    req_valid <= 1'b0;
    req_data  <= 'x;
  endtask

  task automatic run_requests();
    logic [31:0] data;
    logic        error;
    int          waited;

    // Tile interior, tile edges, chroma siting, nearest and clamping
    send(request(0,              0,              0, 0, 0));
    send(request(256 * 5 + 128,  256 * 7 + 64,   0, 0, 0));
    send(request(256 * 15 + 200, 256 * 31 + 100, 1, 1, 0));
    send(request(256 * 40 + 100, 256 * 20 + 30,  0, 1, 1));
    send(request(256 * 63,       256 * 63,       1, 0, 0));
    send(request(-300,           256 * 10,       0, 0, 0));

    waited = 0;
    while (samples < REQUESTS) begin
      @(posedge clk);
      waited++;
      if (waited > SAMPLE_TIMEOUT) begin
        fail($sformatf("%0d of %0d samples returned, %0d L2 reads", samples, REQUESTS, l2_reads));
      end
    end

    // Counters after traffic
    apb_read(REG_REQ_COUNT, data, error);
    if (error !== 1'b0 || data !== 32'(REQUESTS)) begin
      fail($sformatf("REQ_COUNT reads %h with PSLVERR %b after %0d requests", data, error, REQUESTS));
    end
    for (int index = 0; index < REGISTERS; index++) begin
      apb_read(register_address[index], data, error);
      if (error !== 1'b0 || $isunknown(data)) begin
        fail($sformatf("read of 0x%03h after traffic gave PSLVERR %b data %h", register_address[index],
                       error, data));
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

  initial begin
    rst_n   = 1'b0;
    presetn = 1'b0;
    unknown_inputs();
    choose_start();

    fork
      #(core_release_ns) rst_n = 1'b1;
      #(apb_release_ns) presetn = 1'b1;
    join_none

    #(IDLE_INPUTS_NS);
    idle_inputs();

    // Core held while the APB side runs
    if (apb_release_ns < core_release_ns) begin
      wait (presetn === 1'b1);
      repeat (4) @(posedge pclk);
      check_registers_in_core_reset();
      $display("%0d reads in core reset ended with PSLVERR and zero data", REGISTERS);
    end

    wait (rst_n === 1'b1 && presetn === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);
    check_registers_after_reset();
    $display("%0d registers read their reset values", REGISTERS);

    run_requests();

    repeat (20) @(posedge clk);
    $display("%0d samples, %0d L2 reads, %0.1f ns", samples, l2_reads, $realtime);
    $display("FOUR-STATE PASS");
    $finish(0);
  end

endmodule
