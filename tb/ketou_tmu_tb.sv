// ============================================================================
// ketou_tmu_tb.sv
// Self-checking top-level testbench for ketou_tmu
// ============================================================================

module ketou_tmu_tb;

  import tmu_pkg::*;
  import tmu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns = 0.943;
  int   clk_high_ps;
  int   clk_low_ps;
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps  = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  initial
    forever #5ns pclk = ~pclk;

  // Reset falls are kept this far from every edge of both clocks
  localparam int EDGE_MARGIN_PS = 25;

  function automatic bit near_edge(longint time_ps);
    longint period_ps;
    longint clk_offset;
    longint pclk_offset;
    period_ps   = longint'(clk_low_ps + clk_high_ps);
    clk_offset  = time_ps % period_ps;
    pclk_offset = time_ps % 5000;
    return clk_offset < EDGE_MARGIN_PS || clk_offset > period_ps - EDGE_MARGIN_PS
        || (clk_offset > clk_low_ps - EDGE_MARGIN_PS && clk_offset < clk_low_ps + EDGE_MARGIN_PS)
        || pclk_offset < EDGE_MARGIN_PS || pclk_offset > 5000 - EDGE_MARGIN_PS;
  endfunction

  // $realtime is copied to a variable first, because in an expression the
  // simulator truncates it to whole nanoseconds.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic between_edges();
    while (near_edge(now_ps()))
      #(EDGE_MARGIN_PS * 1ps);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // Run options
  int pressure          = 30;
  int late_acknowledges = 0;
  real latest_acknowledge = 0.0;

  // ==========================================================================
  // Design and agents
  // ==========================================================================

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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  logic core_held;
  logic core_armed;
  int   core_edges;
  logic apb_held;
  logic apb_armed;
  int   apb_edges;

  reset_monitor u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .held      (core_held),
    .armed     (core_armed),
    .edges_out (core_edges)
  );

  reset_monitor u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .held      (apb_held),
    .armed     (apb_armed),
    .edges_out (apb_edges)
  );

  texture_source u_source (
    .clk       (clk),
    .rst_n     (rst_n),
    .held      (core_held),
    .armed     (core_armed),
    .edges_out (core_edges),
    .settle_ps (clk_low_ps / 4),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data)
  );

  sample_checker u_checker (
    .clk       (clk),
    .rst_n     (rst_n),
    .held      (core_held),
    .armed     (core_armed),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data)
  );

  l2_memory u_l2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .held         (core_held),
    .armed        (core_armed),
    .edges_out    (core_edges),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_rd_valid  (l2_rd_valid),
    .l2_rd_ready  (l2_rd_ready),
    .l2_rd_data   (l2_rd_data)
  );

  apb_master u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .held        (apb_held),
    .armed       (apb_armed),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [7:0] model_throttle   = 8'd4;
  logic [7:0] model_trim       = 8'h80;
  bit         model_alarm_seen = 0;
  longint     request_base     = 0;
  longint     miss_base        = 0;
  longint     fill_base        = 0;

  always @(negedge rst_n) begin
    model_reset();
    model_throttle   = 8'd4;
    model_trim       = 8'h80;
    model_alarm_seen = thermal_sensor_env::alarm;
    request_base     = 0;
    miss_base        = 0;
    fill_base        = 0;
  end

  function automatic logic [9:0] sensor_code();
    int code;
    code = int'(thermal_sensor_env::temperature) + int'(model_trim) - 128;
    if (code < 0)
      code = 0;
    if (code > 1023)
      code = 1023;
    return 10'(code);
  endfunction

  function automatic logic [31:0] model_register(logic [11:0] address);
    case (address)
      REG_CTRL:        return 32'd0;
      REG_STATUS:      return {27'd0, 1'b1, 1'b0, model_alarm_seen, thermal_sensor_env::alarm, model_format_error};
      REG_THROTTLE:    return {24'd0, model_throttle};
      REG_SENSOR_CODE: return {1'b1, 21'd0, sensor_code()};
      REG_SENSOR_TRIM: return {24'd0, model_trim};
      REG_REQ_COUNT:   return 32'(model_requests - request_base);
      REG_MISS_COUNT:  return 32'(model_misses - miss_base);
      REG_FILL_COUNT:  return 32'(model_fills - fill_base);
      REG_ID:          return TMU_ID;
      default:         return 32'd0;
    endcase
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_STATUS: begin
        if (data[0])
          model_format_error = 0;
        if (data[2] && !thermal_sensor_env::alarm)
          model_alarm_seen = 0;
      end
      REG_THROTTLE:    model_throttle = data[7:0];
      REG_SENSOR_TRIM: model_trim = data[7:0];
      REG_REQ_COUNT:   request_base = model_requests;
      REG_MISS_COUNT:  miss_base = model_misses;
      REG_FILL_COUNT:  fill_base = model_fills;
      default: ;
    endcase
  endfunction

  localparam logic [11:0] REGISTERS [9] = '{REG_CTRL, REG_STATUS, REG_THROTTLE, REG_SENSOR_CODE,
                                            REG_SENSOR_TRIM, REG_REQ_COUNT, REG_MISS_COUNT,
                                            REG_FILL_COUNT, REG_ID};

  // ==========================================================================
  // APB helpers
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    bit      completed;
    realtime start_time;
    realtime end_time;
    u_apb.access(write, address, data, read_data, error, completed, start_time, end_time);
    if (!completed)
      fail($sformatf("APB access to %h was aborted", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    apb_access(1, address, data, read_data, error);
    if (error)
      fail($sformatf("APB write of %h to %h returned PSLVERR", data, address));
    else
      apply_write(address, data);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("APB read of %h returned PSLVERR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", when, address, data, expected));
  endtask

  task automatic check_registers(input string when);
    foreach (REGISTERS[i])
      reg_expect(REGISTERS[i], model_register(REGISTERS[i]), when);
  endtask

  task automatic expect_unmapped(input logic [11:0] address, input bit write);
    logic [31:0] data;
    bit          error;
    apb_access(write, address, $urandom, data, error);
    if (!error)
      fail($sformatf("%s of unmapped address %h gave no PSLVERR", write ? "write" : "read", address));
    if (!write && data !== 32'd0)
      fail($sformatf("read of unmapped address %h returned %h", address, data));
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  logic [39:0] next_free = 40'h00_0100_0000;

  function automatic int new_frame(int width_tiles, int height_tiles, int width_min, int width_max,
                                   int error_pct);
    logic [39:0] header;
    logic [39:0] payload;
    int          frame;
    header  = next_free;
    payload = header + 40'(4 * (width_tiles + 1) * (height_tiles + 1) + 64 + $urandom_range(63));
    frame   = add_frame(header[39:5], width_tiles, height_tiles, payload, width_min, width_max,
                        error_pct, 40);
    next_free = {frames[frame].payload_end[39:5] + 35'(40 + $urandom_range(60)), 5'd0};
    return frame;
  endfunction

  function automatic longint frame_width(int frame);
    return 16 * longint'(frames[frame].width_tiles + 1);
  endfunction

  function automatic longint frame_height(int frame);
    return 16 * longint'(frames[frame].height_tiles + 1);
  endfunction

  function automatic bit coin(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // A point well inside one tile, so the request needs that tile alone.
  function automatic logic [95:0] tile_request(int frame, int tx, int ty);
    longint u;
    longint v;
    u = 256 * (16 * longint'(tx) + 4 + $urandom_range(5)) + $urandom_range(255);
    v = 256 * (16 * longint'(ty) + 4 + $urandom_range(5)) + $urandom_range(255);
    return pack_request(frame, u, v, coin(50), coin(50), coin(20));
  endfunction

  function automatic longint random_coordinate(longint size, int outside_pct);
    if (coin(outside_pct)) begin
      case ($urandom_range(5))
        0: return -(longint'(1) << 20);
        1: return (longint'(1) << 20) - 1;
        2: return -longint'($urandom_range(2048));
        3: return 256 * size - 256 + longint'($urandom_range(2048));
        4: return -longint'($urandom_range(1 << 20));
        default: return 256 * size + longint'($urandom_range((1 << 20) - 256 * size - 1));
      endcase
    end
    return longint'($urandom_range(256 * size - 1));
  endfunction

  function automatic logic [95:0] random_request(int frame, int outside_pct);
    return pack_request(frame, random_coordinate(frame_width(frame), outside_pct),
                        random_coordinate(frame_height(frame), outside_pct),
                        coin(50), coin(50), coin(25));
  endfunction

  // A point within a window of tiles, with a margin that reaches over the edges.
  function automatic logic [95:0] window_request(int frame, int tx, int ty, int span);
    longint u;
    longint v;
    u = 256 * 16 * longint'(tx) - 512 + longint'($urandom_range(256 * 16 * span + 1023));
    v = 256 * 16 * longint'(ty) - 512 + longint'($urandom_range(256 * 16 * span + 1023));
    return pack_request(frame, u, v, coin(50), coin(50), coin(25));
  endfunction

  task automatic wait_idle(input int quiet_cycles = 60);
    int     quiet = 0;
    longint guard = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      if (stimulus.size() == 0 && !source_holding && expected_queue.size() == 0 && l2_outstanding == 0)
        quiet++;
      else
        quiet = 0;
      guard++;
      if (guard > 100000) begin
        fail($sformatf("design never went idle (%0d samples outstanding)", expected_queue.size()));
        finish_run();
      end
    end
  endtask

  // The header tag sweep runs for a few hundred cycles after a core reset,
  // and STATUS reads SWEEP_BUSY until it ends.
  task automatic wait_sweep();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REG_STATUS, status);
      if (!status[3])
        return;
    end
    fail("the header tag sweep never ended after a core reset");
  endtask

  task automatic set_backpressure(input int percent);
    req_gap_pct      = percent;
    smp_stall_pct    = percent;
    l2_req_stall_pct = percent;
    l2_rd_gap_pct    = percent;
  endtask

  task automatic set_latency(input int low, input int high);
    l2_latency_min = low;
    l2_latency_max = high;
  endtask

  task automatic finish_run();
    $display("BENCH summary: %0d requests accepted, %0d samples checked, %0d model fills, %0d errors",
             accepted_total, delivered_total, model_fills, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int     frame;
    longint misses_before;
    real    rate;
    frame = new_frame(7, 5, 0, 8, 0);

    // Warm every tile
    for (int ty = 0; ty <= 5; ty++)
      for (int tx = 0; tx <= 7; tx++)
        stimulus.push_back(tile_request(frame, tx, ty));
    wait_idle();
    check_registers("after warm-up");

    // Sustained hits
    misses_before = model_misses;
    clear_window();
    $display("FIGURE hit_window_start_ns %0d", longint'($realtime));
    for (int i = 0; i < 4000; i++)
      stimulus.push_back(random_request(frame, 2));
    wait_idle(20);
    $display("FIGURE hit_window_end_ns %0d", longint'($realtime));
    if (model_misses != misses_before)
      fail("workload requests did not all hit in the tag model");
    if (window_samples < 2) begin
      fail("workload delivered no samples");
    end else begin
      rate = real'(window_samples - 1) / real'(window_last - window_first);
      $display("FIGURE hit_samples_per_cycle %0.3f", rate);
      $display("FIGURE hit_latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        $display("BENCH note: hit latency ranged from %0d to %0d cycles", latency_min, latency_max);
    end
    check_registers("after the hit workload");
  endtask

  // ==========================================================================
  // Test: fills, latency and decode rate
  // ==========================================================================

  // Cycles from the first payload line's handshake to the sample handshake.
  task automatic fill_time(input int frame, input int tx, input int ty, output longint cycles);
    logic [39:0] first_line;
    wait_idle();
    first_line = payload_address(frames[frame].base, frames[frame].width_tiles, tx, ty);
    first_line[4:0] = 5'd0;
    read_trace.delete();
    trace_enable = 1;
    stimulus.push_back(tile_request(frame, tx, ty));
    wait_idle();
    trace_enable = 0;
    cycles = -1;
    foreach (read_trace[i])
      if (read_trace[i].address == first_line && cycles < 0)
        cycles = last_sample_cycle - read_trace[i].cycle;
    if (cycles < 0)
      fail($sformatf("tile (%0d,%0d) was not fetched from its first payload line %h", tx, ty, first_line));
  endtask

  task automatic decode_rate(input int frame, input int latency, input string name, output real average);
    longint total = 0;
    longint cycles;
    set_latency(latency, latency);
    for (int ty = 0; ty < 2; ty++)
      for (int tx = 0; tx < 4; tx++) begin
        fill_time(frame, tx + 4 * (latency > 1), ty, cycles);
        total += cycles;
      end
    average = real'(total) / 8.0;
    $display("FIGURE %s %0.1f", name, average);
  endtask

  // Tile of a slice by its place in fill order
  function automatic logic [95:0] slot_request(int frame, int slice, int index);
    return tile_request(frame, 2 * (index % 4) + slice % 2, 2 * (index / 4) + slice / 2);
  endfunction

  // Sixteen tiles in every slice, even numbers from one frame and odd from another
  task automatic sample_slots(input int even_frame, input int odd_frame, input bit filling);
    longint fills_before;
    longint misses_before;
    fills_before = model_fills;
    misses_before = model_misses;
    for (int index = 0; index < 16; index++)
      for (int slice = 0; slice < 4; slice++)
        stimulus.push_back(slot_request((index % 2 == 0) ? even_frame : odd_frame, slice, index));
    wait_idle();
    if (filling && model_fills - fills_before != 64)
      fail($sformatf("%0d fills for 64 new tiles in the tag model", model_fills - fills_before));
    if (!filling && model_misses != misses_before)
      fail("tiles filled in the previous pass missed in the tag model");
  endtask

  task automatic error_slots();
    int erroneous_a;
    int erroneous_b;
    int clean_a;
    int clean_b;
    int rounds [4][2];
    erroneous_a = new_frame(7, 7, 0, 8, 100);
    erroneous_b = new_frame(7, 7, 0, 8, 100);
    clean_a     = new_frame(7, 7, 0, 8, 0);
    clean_b     = new_frame(7, 7, 0, 8, 0);
    for (int t = 0; t < 128; t++) begin
      tile_t tile;
      tile = fetch_tile(frames[(t < 64) ? erroneous_a : erroneous_b].base, 7, t % 8, (t % 64) / 8);
      if (!tile.err)
        fail($sformatf("bench tile %0d of an erroneous frame has no error", t));
    end

    // Every slot of every slice takes an error bit of each value in turn
    rounds = '{'{erroneous_a, erroneous_a}, '{clean_a, erroneous_b}, '{erroneous_a, clean_a}, '{clean_b, clean_b}};
    foreach (rounds[r]) begin
      sample_slots(rounds[r][0], rounds[r][1], 1);
      sample_slots(rounds[r][0], rounds[r][1], 0);
      reg_write(REG_STATUS, 32'h1);
    end
    check_registers("after the error bits of every slot");
  endtask

  task automatic test_fills();
    int  wide8;
    int  wide4;
    int  short_tiles;
    int  mixed;
    real w8_fast;
    real w8_slow;
    real w4_fast;
    real w4_slow;
    int  order [$];
    set_backpressure(0);

    // Decode rate at w = 8 and w = 4
    wide8 = new_frame(7, 1, 8, 8, 0);
    wide4 = new_frame(7, 1, 4, 4, 0);
    decode_rate(wide8, 1, "fill_cycles_w8_latency1", w8_fast);
    decode_rate(wide8, 8, "fill_cycles_w8_latency8", w8_slow);
    decode_rate(wide4, 1, "fill_cycles_w4_latency1", w4_fast);
    decode_rate(wide4, 21, "fill_cycles_w4_latency21", w4_slow);
    if (w8_slow > w8_fast + 4.0)
      fail($sformatf("decode rate at w = 8 does not hold at an L2 latency of 8 (%0.1f against %0.1f cycles)",
                     w8_slow, w8_fast));
    if (w4_slow > w4_fast + 4.0)
      fail($sformatf("decode rate at w = 4 does not hold at an L2 latency of 21 (%0.1f against %0.1f cycles)",
                     w4_slow, w4_fast));
    check_registers("after the decode-rate fills");

    // Tiles that end exactly at the end of a line
    for (int i = 0; i < 4; i++) begin
      int          frame;
      logic [39:0] header;
      header = next_free;
      frame = add_line_end_frame(header[39:5], header + 40'h40);
      next_free = header + 40'h800;
      set_latency(1 + 7 * i, 1 + 7 * i);
      stimulus.push_back(tile_request(frame, 0, 0));
      wait_idle();
    end

    // Back-to-back short fills in slice 0
    short_tiles = new_frame(11, 11, 0, 1, 0);
    for (int ty = 0; ty < 12; ty += 2)
      for (int tx = 0; tx < 12; tx += 2)
        order.push_back(tx + 16 * ty);
    for (int pass = 0; pass < 2; pass++) begin
      order.shuffle();
      foreach (order[i])
        stimulus.push_back(tile_request(short_tiles, order[i] % 16, order[i] / 16));
    end
    set_latency(1, 30);
    wait_idle();
    check_registers("after back-to-back short fills");

    // Error bit of every tag slot
    set_latency(1, 8);
    error_slots();

    // Latency sweep
    mixed = new_frame(9, 7, 0, 8, 0);
    for (int step = 0; step < 8; step++) begin
      int latency;
      latency = (step == 0) ? 1 : (step == 1) ? 2 : (step == 2) ? 3 : (step == 3) ? 5 :
                (step == 4) ? 8 : (step == 5) ? 13 : (step == 6) ? 21 : 30;
      set_latency(latency, latency);
      for (int i = 0; i < 60; i++)
        stimulus.push_back(window_request(mixed, $urandom_range(8), $urandom_range(6), 2));
      wait_idle();
    end

    // Random latency with short tiles in every slice
    set_latency(1, 30);
    set_backpressure(20);
    for (int i = 0; i < 300; i++)
      stimulus.push_back(window_request(coin(50) ? short_tiles : mixed, $urandom_range(9), $urandom_range(6), 3));
    wait_idle();
    set_backpressure(0);
    check_registers("after the latency sweep");
  endtask

  // ==========================================================================
  // Test: footprints at tile edges and frame edges
  // ==========================================================================

  task automatic push_all_sitings(input int frame, input longint u, input longint v);
    for (int mode = 0; mode < siting_modes; mode++)
      stimulus.push_back(pack_request(frame, u, v, mode[0], mode[1], mode[2]));
  endtask

  task automatic test_footprint();
    int     frame;
    int     single;
    int     pair;
    longint offsets [$];
    longint edges_x [$];
    longint edges_y [$];
    int     clamp_frames [$];
    set_backpressure(10);
    set_latency(1, 12);
    frame  = new_frame(3, 2, 0, 8, 0);
    single = new_frame(0, 0, 0, 8, 0);
    pair   = new_frame(1, 0, 0, 8, 0);

    // Every offset around the tile boundaries at 16 and 32
    for (int d = -2; d <= 1; d++) begin
      longint fractions [4] = '{0, 1, 128, 255};
      foreach (fractions[k])
        offsets.push_back(256 * d + fractions[k]);
    end
    foreach (offsets[i])
      foreach (offsets[j]) begin
        push_all_sitings(frame, 256 * 16 + offsets[i], 256 * 16 + offsets[j]);
        push_all_sitings(frame, 256 * 32 + offsets[i], 256 * 16 + offsets[j]);
      end
    wait_idle();

    // Clamping at all four edges and corners
    clamp_frames = '{frame, single, pair};
    foreach (clamp_frames[f]) begin
      int     which;
      longint w;
      longint h;
      which = clamp_frames[f];
      w = frame_width(which);
      h = frame_height(which);
      edges_x.delete();
      edges_y.delete();
      edges_x = '{-(longint'(1) << 20), -1000, -129, -128, -127, -1, 0, 1, 127, 128, 255, 256,
                  256 * w - 512, 256 * w - 257, 256 * w - 256, 256 * w - 255, 256 * w - 128,
                  256 * w - 1, 256 * w, 256 * w + 700, (longint'(1) << 20) - 1};
      edges_y = '{-(longint'(1) << 20), -1000, -129, -128, -127, -1, 0, 1, 127, 128, 255, 256,
                  256 * h - 512, 256 * h - 257, 256 * h - 256, 256 * h - 255, 256 * h - 128,
                  256 * h - 1, 256 * h, 256 * h + 700, (longint'(1) << 20) - 1};
      foreach (edges_x[i])
        foreach (edges_y[j])
          if (i % 3 == 0 || j % 3 == 0 || which != frame)
            push_all_sitings(which, edges_x[i], edges_y[j]);
      wait_idle();
    end

    // Whole small frames on a fine grid
    for (longint u = -300; u < 256 * 33; u += 173)
      for (longint v = -300; v < 256 * 17; v += 211)
        stimulus.push_back(pack_request(coin(50) ? single : pair, u, v, coin(50), coin(50), coin(30)));
    wait_idle();
    check_registers("after the footprint sweep");
  endtask

  // ==========================================================================
  // Test: random traffic with backpressure everywhere
  // ==========================================================================

  task automatic test_random();
    int          pool [$];
    int          errored;
    int          collide_a;
    int          collide_b;
    int          wide;
    int          high;
    int          tall;
    int          error_tx;
    int          error_ty;
    logic [31:0] status;
    set_latency(1, 30);
    set_backpressure(pressure);

    // Frames
    pool.push_back(new_frame(5, 4, 0, 8, 10));
    collide_a = add_frame(35'h1000, 7, 2, 40'h0004_0000, 0, 8, 0, 40);
    collide_b = add_frame(35'h1010, 1, 1, 40'h0002_0260, 0, 8, 0, 40);
    pool.push_back(collide_a);
    pool.push_back(collide_b);
    wide = new_frame(255, 1, 0, 2, 0);
    high = add_frame(35'h7_FFFF_FF80, 3, 1, 40'hFF_FFFF_F800, 4, 8, 0, 40);
    pool.push_back(high);
    tall = new_frame(0, 63, 0, 8, 5);
    begin
      logic [39:0] header;
      header = next_free;
      pool.push_back(add_frame(header[39:5], 3, 1, header + 40'hFFFF_E000, 0, 8, 0, 40));
      next_free = header + 40'h1000;
    end
    errored = new_frame(11, 5, 6, 8, 0);

    // Colliding line-address keys
    for (int i = 0; i < 40; i++) begin
      stimulus.push_back(tile_request(collide_a, 0, 2));
      stimulus.push_back(tile_request(collide_b, 0, 0));
      stimulus.push_back(window_request(coin(50) ? collide_a : collide_b, 0, 0, 2));
    end
    wait_idle();

    // Header cache entries shared by two frames 1 KB apart
    begin
      int          alias_a;
      int          alias_b;
      logic [39:0] header_a;
      header_a = next_free;
      alias_a = add_frame(header_a[39:5], 3, 1, header_a + 40'h2000, 0, 8, 0, 40);
      alias_b = add_frame(header_a[39:5] + 35'h20, 3, 1, header_a + 40'h4000, 0, 8, 0, 40);
      next_free = header_a + 40'h8000;
      for (int i = 0; i < 6; i++) begin
        for (int tx = 0; tx <= 3; tx++) begin
          stimulus.push_back(tile_request(alias_a, tx, i % 2));
          stimulus.push_back(tile_request(alias_b, tx, i % 2));
        end
        for (int k = 0; k < 20; k++)
          stimulus.push_back(tile_request(wide, 2 * $urandom_range(127) + (k % 2), 0));
      end
      wait_idle();
    end

    // Largest frame, sampled near its far corner and at random rows
    begin
      int          sparse;
      logic [39:0] header;
      header = next_free;
      sparse = add_sparse_frame(header[39:5], 255, 255, 249, 249, 7, header + 40'h4_0000);
      next_free = header + 40'h5_0000;
      for (int i = 0; i < 60; i++)
        stimulus.push_back(window_request(sparse, 250 + $urandom_range(4), 250 + $urandom_range(4), 2));
      for (int k = 0; k < 16; k++)
        stimulus.push_back(pack_request(sparse, 256 * 4095 + $urandom_range(255), 256 * 4095 + $urandom_range(255),
                                        coin(50), coin(50), coin(50)));
      for (int k = 0; k < 16; k++)
        stimulus.push_back(pack_request(sparse, $urandom_range(256 * 4096 - 1), $urandom_range(256 * 4096 - 1),
                                        coin(50), coin(50), coin(50)));
      wait_idle();
    end

    // Random mix over moving windows
    for (int burst = 0; burst < 16; burst++) begin
      int frame;
      int tx;
      int ty;
      frame = pool[$urandom_range(pool.size() - 1)];
      tx = $urandom_range(frames[frame].width_tiles);
      ty = $urandom_range(frames[frame].height_tiles);
      for (int i = 0; i < 120; i++) begin
        if (coin(5))
          stimulus.push_back(random_request(frame, 40));
        else
          stimulus.push_back(window_request(frame, tx, ty, 2));
      end
      for (int i = 0; i < 10; i++) begin
        int x;
        x = $urandom_range(250);
        stimulus.push_back(window_request(wide, x, $urandom_range(1), 2));
        stimulus.push_back(window_request(tall, 0, $urandom_range(63), 1));
      end
    end

    // Long stalls on every port
    smp_stall_pct = 90;
    req_gap_pct = 0;
    l2_req_stall_pct = 80;
    l2_rd_gap_pct = 70;
    set_latency(20, 30);
    for (int i = 0; i < 300; i++)
      stimulus.push_back(window_request(pool[0], $urandom_range(4), $urandom_range(3), 3));
    wait_idle();
    set_latency(1, 30);
    set_backpressure(pressure);

    // The last tile of each frame, at the end of its payload
    foreach (pool[i]) begin
      int frame;
      frame = pool[i];
      for (int k = 0; k < 8; k++)
        stimulus.push_back(pack_request(frame, 256 * frame_width(frame) - 1 - $urandom_range(900),
                                        256 * frame_height(frame) - 1 - $urandom_range(900),
                                        coin(50), coin(50), coin(50)));
    end
    wait_idle();
    check_registers("after random traffic");

    // Error tile sampled, evicted by later fills, and sampled again
    error_tx = 2 * $urandom_range(5);
    error_ty = 2 * $urandom_range(2);
    force_error_tile(errored, error_tx, error_ty);
    reg_write(REG_STATUS, 32'h1);
    for (int round = 0; round < 2; round++) begin
      stimulus.push_back(tile_request(errored, error_tx, error_ty));
      stimulus.push_back(tile_request(errored, error_tx, error_ty));
      wait_idle();
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1)
        fail("STATUS.FORMAT_ERROR not set after an erroneous tile was filled");
      reg_write(REG_STATUS, 32'h1);
      stimulus.push_back(tile_request(errored, error_tx, error_ty));
      wait_idle();
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b0)
        fail("STATUS.FORMAT_ERROR set again by a hit, without a fill");
      for (int ty = 0; ty <= 5; ty += 2)
        for (int tx = 0; tx <= 11; tx += 2)
          if (tx != error_tx || ty != error_ty)
            stimulus.push_back(tile_request(errored, tx, ty));
      wait_idle();
      reg_write(REG_STATUS, 32'h1);
    end
    stimulus.push_back(tile_request(errored, error_tx, error_ty));
    wait_idle();
    set_backpressure(0);
    check_registers("after the erroneous tile");
  endtask

  // Gives the tile one subblock of width 12, which decodes as 8.
  function automatic void force_error_tile(int frame, int tx, int ty);
    logic [39:0] address;
    int          subblock;
    int          p;
    logic [3:0]  twelve;
    address = payload_address(frames[frame].base, frames[frame].width_tiles, tx, ty);
    twelve = 4'd12;
    p = 0;
    subblock = -1;
    for (int sb = 0; sb < 24 && subblock < 0; sb++) begin
      int w;
      w = stream_bits(address, p, 4);
      if (w == 8)
        subblock = sb;
      else
        p += 12 + 16 * ((w > 8) ? 8 : w);
    end
    if (subblock < 0) begin
      fail("bench could not place an error in the tile");
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [39:0] byte_address;
        logic [7:0]  value;
        byte_address = address + 40'((p + k) >> 3);
        value = read_byte(byte_address);
        value[(p + k) & 7] = twelve[k];
        memory[byte_address] = value;
      end
    end
    decoded.delete();
  endfunction

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    int          frame;

    // Reset values soon after reset
    reg_read(REG_STATUS, data);
    if (data[4:0] !== 5'b11000)
      fail($sformatf("STATUS reads %h soon after reset, expected SWEEP_BUSY and IDLE", data));
    repeat (100) @(posedge clk);
    check_registers("reset values");

    // Read and write every register
    foreach (REGISTERS[i]) begin
      logic [11:0] address;
      address = REGISTERS[i];
      if (address == REG_CTRL)
        continue;
      for (int k = 0; k < 3; k++) begin
        value = (k == 0) ? 32'hFFFF_FFFF : (k == 1) ? 32'h0 : $urandom;
        reg_write(address, value);
        repeat (80) @(posedge clk);
        check_registers($sformatf("after writing %h to %h", value, address));
      end
    end

    // Counters clear on any write
    frame = new_frame(3, 3, 0, 8, 0);
    for (int i = 0; i < 50; i++)
      stimulus.push_back(random_request(frame, 10));
    wait_idle();
    check_registers("after traffic");
    reg_write(REG_REQ_COUNT, $urandom);
    reg_write(REG_MISS_COUNT, 32'h0);
    reg_write(REG_FILL_COUNT, 32'hFFFF_FFFF);
    check_registers("after clearing the counters");
    for (int i = 0; i < 30; i++)
      stimulus.push_back(random_request(frame, 10));
    wait_idle();
    check_registers("after counting again");

    // CTRL writes without bit 0
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    check_registers("after a CTRL write without INVALIDATE");

    // Unmapped addresses
    begin
      logic [11:0] unmapped [10] = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h0FC, 12'h100,
                                     12'h400, 12'h800, 12'hFFC, 12'h820};
      foreach (unmapped[i]) begin
        expect_unmapped(unmapped[i], 0);
        expect_unmapped(unmapped[i], 1);
      end
    end
    check_registers("after unmapped accesses");

    // Unaligned offsets of mapped registers are not in the map
    foreach (REGISTERS[i]) begin
      expect_unmapped(REGISTERS[i] | 12'h1, 0);
      expect_unmapped(REGISTERS[i] | 12'h2, 1);
    end
    check_registers("after unaligned accesses");

    // Transfers to another target on the shared bus
    for (int k = 0; k < 12; k++) begin
      logic [11:0] targets [5] = '{REG_THROTTLE, REG_SENSOR_TRIM, REG_REQ_COUNT, REG_CTRL, REG_STATUS};
      logic [11:0] address;
      bit          write;
      int          responses;
      address = targets[k % 5];
      write = (k % 4) != 3;
      u_apb.foreign_access(write, address, (address == REG_CTRL) ? 32'h1 : $urandom, k % 3, responses);
      if (responses != 0)
        fail($sformatf("PREADY high for %0d cycles around another target's %s of %h", responses,
                       write ? "write" : "read", address));
      check_registers($sformatf("after another target's transfer to %h", address));
    end
  endtask

  // ==========================================================================
  // Test: sensor, alarm and throttle
  // ==========================================================================

  task automatic measure_rate(input int cycles, output real rate);
    longint start;
    @(posedge clk);
    start = delivered_total;
    repeat (cycles) @(posedge clk);
    rate = real'(delivered_total - start) / real'(cycles);
  endtask

  task automatic test_sensor();
    logic [31:0] data;
    int          frame;
    real         rate;
    int          temperatures [5] = '{0, 5, 300, 900, 1023};
    int          spacings [7] = '{2, 4, 7, 100, 200, 255, 1};
    int          trims [5] = '{0, 1, 128, 200, 255};

    // Code follows temperature and trim
    foreach (temperatures[i]) begin
      thermal_sensor_env::temperature = 10'(temperatures[i]);
      reg_write(REG_SENSOR_TRIM, 32'(trims[(i + 2) % 5]));
      repeat (80) @(posedge clk);
      reg_expect(REG_SENSOR_CODE, model_register(REG_SENSOR_CODE), "sensor code");
      reg_write(REG_SENSOR_TRIM, 32'(trims[i]) | 32'hFFFF_FF00);
      repeat (80) @(posedge clk);
      reg_expect(REG_SENSOR_CODE, model_register(REG_SENSOR_CODE), "sensor code after trim");
    end
    thermal_sensor_env::temperature = 10'd400;
    reg_write(REG_SENSOR_TRIM, 32'h80);
    repeat (80) @(posedge clk);

    // Warm a frame
    frame = new_frame(3, 3, 0, 8, 0);
    for (int ty = 0; ty <= 3; ty++)
      for (int tx = 0; tx <= 3; tx++)
        stimulus.push_back(tile_request(frame, tx, ty));
    wait_idle();

    // Throttle intervals under the alarm
    for (int step = 0; step < 5; step++) begin
      int interval;
      int effective;
      interval = (step == 0) ? 5 : (step == 1) ? 0 : (step == 2) ? 1 : (step == 3) ? 3 : 255;
      effective = (interval < 1) ? 1 : interval;
      reg_write(REG_THROTTLE, 32'(interval));
      for (int i = 0; i < 3000; i++)
        stimulus.push_back(random_request(frame, 3));
      repeat (100) @(posedge clk);
      measure_rate(300, rate);
      $display("BENCH rate without alarm %0.3f", rate);
      if (rate < 0.9)
        fail($sformatf("hit rate %0.3f without the alarm", rate));
      thermal_sensor_env::alarm = 1'b1;
      model_alarm_seen = 1;
      repeat (20) @(posedge clk);
      measure_rate(400, rate);
      $display("FIGURE throttled_samples_per_cycle_interval%0d %0.3f", interval, rate);
      if (rate > 1.0 / effective + 0.01)
        fail($sformatf("issue not throttled to one in %0d cycles: %0.3f samples a cycle", effective, rate));
      if (rate < 0.5 / effective)
        fail($sformatf("throttled issue too slow: %0.3f samples a cycle at interval %0d", rate, effective));
      reg_read(REG_STATUS, data);
      if (data[2:1] !== 2'b11 || data[4] !== 1'b0)
        fail($sformatf("STATUS reads %h under the alarm with traffic queued", data));
      thermal_sensor_env::alarm = 1'b0;
      repeat (20) @(posedge clk);
      measure_rate(200, rate);
      if (rate < 0.9)
        fail($sformatf("hit rate %0.3f after the alarm dropped", rate));
      stimulus.delete();
      wait_idle();
      check_registers("after the alarm");
      reg_write(REG_STATUS, 32'h4);
      check_registers("after clearing ALARM_SEEN");
    end

    // Exact issue spacing under the alarm
    thermal_sensor_env::alarm = 1'b1;
    model_alarm_seen = 1;
    smp_stall_pct = 0;
    req_gap_pct = 0;
    repeat (10) @(posedge clk);
    foreach (spacings[i]) begin
      reg_write(REG_THROTTLE, 32'(spacings[i]));
      sample_cycles.delete();
      spacing_enable = 1;
      for (int k = 0; k < 8; k++)
        stimulus.push_back(tile_request(frame, $urandom_range(3), $urandom_range(3)));
      wait_idle(20);
      spacing_enable = 0;
      if (sample_cycles.size() != 8)
        fail($sformatf("%0d samples recorded at THROTTLE %0d, expected 8", sample_cycles.size(), spacings[i]));
      for (int k = 1; k < sample_cycles.size(); k++)
        if (sample_cycles[k] - sample_cycles[k - 1] != longint'(spacings[i]))
          fail($sformatf("samples %0d cycles apart at THROTTLE %0d under the alarm",
                         sample_cycles[k] - sample_cycles[k - 1], spacings[i]));
    end
    check_registers("after the spacing check");

    // Misses under the alarm
    thermal_sensor_env::alarm = 1'b1;
    model_alarm_seen = 1;
    reg_write(REG_THROTTLE, 32'd7);
    set_backpressure(20);
    set_latency(1, 20);
    frame = new_frame(7, 7, 0, 8, 5);
    for (int i = 0; i < 400; i++)
      stimulus.push_back(random_request(frame, 10));
    wait_idle();
    thermal_sensor_env::alarm = 1'b0;
    repeat (10) @(posedge clk);
    set_backpressure(0);
    check_registers("after misses under the alarm");
  endtask

  // ==========================================================================
  // Test: invalidate
  // ==========================================================================

  task automatic test_invalidate();
    int          frame;
    logic [31:0] data;
    int          polls;
    set_latency(1, 10);
    set_backpressure(10);
    frame = new_frame(3, 3, 0, 8, 0);

    // During traffic
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 1500; i++)
        stimulus.push_back(random_request(frame, 5));
      repeat (200 + $urandom_range(300)) @(posedge clk);
      invalidate_seen = 0;
      invalidate_armed = 1;
      reg_write(REG_CTRL, 32'h1);
      reg_read(REG_CTRL, data);
      if (data !== 32'h1)
        fail($sformatf("CTRL reads %h right after INVALIDATE was written", data));
      if (round == 1)
        reg_write(REG_CTRL, 32'h1);
      polls = 0;
      do begin
        reg_read(REG_CTRL, data);
        polls++;
      end while (data[0] && polls < 200);
      if (data[0])
        fail("INVALIDATE never finished");
      wait_idle();
      if (!invalidate_seen)
        fail("intake did not stop for 256 cycles during INVALIDATE");
      invalidate_armed = 0;
      check_registers("after INVALIDATE during traffic");
    end

    // INVALIDATE while the reset sweep runs
    between_edges();
    rst_n = 1'b0;
    #40ns;
    rst_n = 1'b1;
    #65ns;
    reg_write(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_CTRL, data);
      polls++;
    end while (data[0] && polls < 200);
    if (data[0])
      fail("INVALIDATE during the reset sweep never finished");
    for (int i = 0; i < 200; i++)
      stimulus.push_back(random_request(frame, 5));
    wait_idle();
    check_registers("after INVALIDATE during the reset sweep");

    // New tile contents are fetched after INVALIDATE
    for (int ty = 0; ty <= 3; ty++)
      for (int tx = 0; tx <= 3; tx++)
        stimulus.push_back(tile_request(frame, tx, ty));
    wait_idle();
    for (int ty = 0; ty <= 3; ty++)
      for (int tx = 0; tx <= 3; tx++)
        if ((tx + ty) % 2 == 0) begin
          recode_tile(frame, tx, ty);
        end else begin
          relocate_tile(frame, tx, ty, next_free + 40'($urandom_range(31)));
          next_free = next_free + 40'h800;
        end
    reg_write(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_CTRL, data);
      polls++;
    end while (data[0] && polls < 200);
    model_clear_tags();
    for (int i = 0; i < 300; i++)
      stimulus.push_back(random_request(frame, 5));
    wait_idle();
    set_backpressure(0);
    check_registers("after INVALIDATE with new tile contents");
  endtask

  // ==========================================================================
  // Test: core reset in traffic
  // ==========================================================================

  task automatic core_reset_pulse(input realtime length);
    between_edges();
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    int          frame;
    logic [31:0] data;
    probe_in_reset = 1;
    set_latency(1, 30);
    set_backpressure(20);
    frame = new_frame(5, 5, 0, 8, 5);
    for (int round = 0; round < 8; round++) begin
      realtime length;

      // Registers away from their reset values, TRIM written last
      reg_write(REG_THROTTLE, 32'h21 + round);
      reg_write(REG_SENSOR_TRIM, 32'h55 + round);

      for (int i = 0; i < 2000; i++)
        stimulus.push_back(random_request(frame, 5));
      repeat (100 + $urandom_range(1500)) @(posedge clk);
      #($urandom_range(999) * 1ps);
      length = (round % 2 == 0) ? 40.0 : 40.0 + $urandom_range(60);
      core_reset_pulse(length);

      // An APB read while the header tags are still swept
      #65ns;
      reg_read(REG_STATUS, data);
      if (data[3] !== 1'b1)
        fail($sformatf("STATUS.SWEEP_BUSY not set right after a core reset (%h)", data));
      repeat (400) @(posedge clk);
      stimulus.delete();
      wait_idle();
      check_registers("after a core reset in traffic");
    end
    probe_in_reset = 0;
    set_backpressure(0);
  endtask

  // ==========================================================================
  // Test: APB and core resets across APB transfers
  // ==========================================================================

  task automatic test_apb_reset();
    int          frame;
    logic [31:0] data;
    set_latency(1, 20);
    set_backpressure(10);
    probe_in_reset = 1;
    frame = new_frame(3, 3, 0, 8, 0);

    // presetn alone in traffic
    reg_write(REG_THROTTLE, 32'h3C);
    reg_write(REG_SENSOR_TRIM, 32'h71);
    reg_write(REG_REQ_COUNT, 32'h0);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 600; i++)
        stimulus.push_back(random_request(frame, 5));
      repeat (200 + $urandom_range(200)) @(posedge clk);
      #($urandom_range(9999) * 1ps);
      between_edges();
      presetn = 1'b0;
      #(40.0 + $urandom_range(20));
      presetn = 1'b1;

      // Access in the first cycle after release
      reg_read(REG_ID, data);
      if (data !== TMU_ID)
        fail($sformatf("ID reads %h in the first access after presetn", data));
      wait_idle();
      check_registers("after presetn alone in traffic");
    end

    // Resets at every phase of one transfer
    set_backpressure(0);
    for (int step = 0; step < 120; step++) begin
      int          kind;
      realtime     offset;
      realtime     length;
      logic [11:0] address;
      logic [31:0] value;
      bit          write;
      logic [7:0]  throttle_before;
      logic [7:0]  trim_before;
      logic [31:0] read_data;
      bit          error;
      bit          completed;
      realtime     start_time;
      realtime     end_time;
      realtime     reset_start;
      realtime     reset_end;

      kind = step % 3;
      offset = -10.0 + (step / 3) * 2.3 + $urandom_range(999) / 1000.0;
      length = 40.0 + $urandom_range(3);
      write = coin(75);
      address = coin(50) ? REG_THROTTLE : (write ? REG_SENSOR_TRIM : REG_ID);
      value = $urandom;
      throttle_before = model_throttle;
      trim_before = model_trim;
      for (int i = 0; i < 20; i++)
        stimulus.push_back(random_request(frame, 5));

      fork
        begin
          if (offset < 0)
            #(-offset);
          u_apb.access(write, address, value, read_data, error, completed, start_time, end_time);
        end
        begin
          if (offset > 0)
            #(offset);
          between_edges();
          reset_start = $realtime;
          if (kind != 1)
            rst_n = 1'b0;
          if (kind != 0)
            presetn = 1'b0;
          #(length);
          rst_n = 1'b1;
          presetn = 1'b1;
          reset_end = $realtime;
        end
      join

      judge_transfer(kind, write, address, value, read_data, error, completed,
                     start_time, end_time, reset_start, reset_end, throttle_before, trim_before);
      #80ns;
      reg_read(REG_THROTTLE, data);
      resolve_register(REG_THROTTLE, data, throttle_before, kind, write && address == REG_THROTTLE, value);
      reg_read(REG_SENSOR_TRIM, data);
      resolve_register(REG_SENSOR_TRIM, data, trim_before, kind, write && address == REG_SENSOR_TRIM, value);
    end
    probe_in_reset = 0;
    wait_idle();
    check_registers("after the reset sweep");
    $display("BENCH note: %0d accesses acknowledged without PSLVERR after a core reset began, the latest %0.1f ns after it",
             late_acknowledges, latest_acknowledge);
  endtask

  bit outcome_open [logic [11:0]];

  // Decides what the transfer had to return; a write that presetn cut off
  // may or may not have been performed.
  task automatic judge_transfer(input int kind, input bit write, input logic [11:0] address,
                                input logic [31:0] value, input logic [31:0] read_data,
                                input bit error, input bit completed,
                                input realtime start_time, input realtime end_time,
                                input realtime reset_start, input realtime reset_end,
                                input logic [7:0] throttle_before, input logic [7:0] trim_before);
    realtime core_window_end;
    bit      finished_first;
    bit      overlaps;
    bit      grey;
    outcome_open.delete();
    core_window_end = reset_end + 3.0 * period_ns;
    finished_first = completed && end_time < reset_start;
    overlaps = !finished_first && start_time <= core_window_end;
    grey = !finished_first && !overlaps && start_time <= core_window_end + 60.0;
    if (kind == 1) begin
      if (finished_first) begin
        if (error)
          fail("access finished before presetn returned PSLVERR");
        else if (write)
          apply_write(address, value);
      end else if (write && !completed) begin
        outcome_open[address] = 1;
      end else if (completed && error) begin
        fail("access after presetn returned PSLVERR without a core reset");
      end else if (completed && write) begin
        apply_write(address, value);
      end
      if (!write && completed && !error && read_data !== TMU_ID && address == REG_ID)
        fail($sformatf("ID read %h around presetn", read_data));
      return;
    end
    if (finished_first) begin
      if (error)
        fail($sformatf("access finished before the core reset returned PSLVERR (kind %0d)", kind));
      return;
    end
    if (!completed)
      return;
    if (overlaps && !error && end_time <= reset_start + 40.0) begin
      late_acknowledges++;
      if (end_time - reset_start > latest_acknowledge)
        latest_acknowledge = end_time - reset_start;
    end
    if (overlaps && !error && end_time > reset_start + 40.0)
      fail($sformatf("access overlapping a core reset completed without PSLVERR (kind %0d, reset %0.1f ns after setup, completed %0.1f ns after the reset)",
                     kind, reset_start - start_time, end_time - reset_start));
    if (error && read_data !== 32'd0)
      fail($sformatf("PSLVERR access returned data %h", read_data));
    if (!error && !write && address == REG_ID && read_data !== TMU_ID)
      fail($sformatf("ID read %h after a core reset", read_data));
    if (!error && write && !overlaps)
      apply_write(address, value);
    if (error && !overlaps && !grey)
      fail($sformatf("access well after a core reset returned PSLVERR (kind %0d)", kind));
  endtask

  task automatic resolve_register(input logic [11:0] address, input logic [31:0] data,
                                  input logic [7:0] previous, input int kind, input bit written,
                                  input logic [31:0] value);
    logic [31:0] expected;
    expected = model_register(address);
    if (data === expected)
      return;
    if (outcome_open.exists(address) && written && data === {24'd0, value[7:0]}) begin
      apply_write(address, value);
      return;
    end
    fail($sformatf("register %h reads %h after a reset of kind %0d, expected %h (before %h, written %0d value %h)",
                   address, data, kind, expected, previous, written, value));
  endtask

  // ==========================================================================
  // Test: reset falls at every clock phase and release orders
  // ==========================================================================

  string judge_test   = "";
  int    judge_phase  = 0;
  bit    judge_core   = 0;
  bit    judge_apb    = 0;
  int    core_edges_low;
  int    apb_edges_low;
  int    point_misses;
  string point_ports;
  int    port_misses [string];

  function automatic void reset_miss(input string port, input int edge_number);
    point_misses++;
    point_ports = {point_ports, $sformatf(" %s at edge %0d", port, edge_number)};
    port_misses[port] = port_misses.exists(port) ? port_misses[port] + 1 : 1;
  endfunction

  // One line for each missed point, printed even past the failure limit
  function automatic void point_failed(input string text);
    fail(text);
    if (errors > 30)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void close_point(input string reset_name, input string unit);
    if (point_misses > 0)
      point_failed($sformatf("%s: %s fell %0d ps after a rising %s edge, high:%s",
                             judge_test, reset_name, judge_phase, unit, point_ports));
  endfunction

  // Every edge while the reset is low, the first one included
  always @(posedge clk)
    if (judge_core && !rst_n) begin
      core_edges_low++;
      if (req_ready !== 1'b0)
        reset_miss("req_ready", core_edges_low);
      if (smp_valid !== 1'b0)
        reset_miss("smp_valid", core_edges_low);
      if (l2_req_valid !== 1'b0)
        reset_miss("l2_req_valid", core_edges_low);
      if (l2_rd_ready !== 1'b0)
        reset_miss("l2_rd_ready", core_edges_low);
    end

  always @(posedge pclk)
    if (judge_apb && !presetn) begin
      apb_edges_low++;
      if (apb_pready !== 1'b0)
        reset_miss("apb_pready", apb_edges_low);
    end

  function automatic string miss_list();
    string text;
    text = "";
    foreach (port_misses[port])
      text = {text, $sformatf(" %s %0d", port, port_misses[port])};
    return (text == "") ? " none" : text;
  endfunction

  // A sample, an L2 read and a request all waiting when rst_n falls
  task automatic core_phase_point(input int frame, input int phase_ps, input int index,
                                  output bit missed);
    int waited;
    bit ready;
    set_backpressure(0);
    stimulus.push_back(tile_request(frame, 0, 0));
    wait_idle(20);

    // Stall the sample port and the L2 request port behind a miss
    smp_stall_pct    = 100;
    l2_req_stall_pct = 100;
    for (int i = 0; i < 3; i++)
      stimulus.push_back(tile_request(frame, 0, 0));
    stimulus.push_back(tile_request(frame, 1 + index % 2, 1 + index % 3));
    for (int i = 0; i < 40; i++)
      stimulus.push_back(tile_request(frame, 0, 0));
    waited = 0;
    do begin
      @(posedge clk);
      #(phase_ps * 1ps);
      waited++;
      ready = req_valid && req_ready && smp_valid && !smp_ready && l2_req_valid && !l2_req_ready
              && l2_rd_ready && !near_edge(now_ps());
    end while (!ready && waited < 200);
    if (!ready)
      fail($sformatf("%s: no cycle with a request, a sample and an L2 read waiting at phase %0d ps",
                     judge_test, phase_ps));

    judge_phase = phase_ps;
    point_misses = 0;
    point_ports = "";
    core_edges_low = 0;
    judge_core = 1;
    rst_n = 1'b0;
    #(40ns + $urandom_range(20) * 1ns);
    rst_n = 1'b1;
    judge_core = 0;
    close_point("rst_n", "clk");
    missed = point_misses > 0;
    if (core_edges_low < 8)
      fail($sformatf("%s: only %0d clk edges judged in the reset", judge_test, core_edges_low));

    stimulus.delete();
    set_backpressure(0);
    wait_idle();
  endtask

  // presetn falls in the last pclk period of a THROTTLE write
  task automatic apb_phase_point(input realtime length, input int phase_ps, input logic [7:0] value,
                                 output bit missed, output bit covered);
    logic [31:0] read_data;
    bit          error;
    bit          completed;
    realtime     start_time;
    realtime     end_time;
    realtime     setup_time;
    realtime     fall_time;
    logic [7:0]  previous;
    previous = model_throttle;
    point_misses = 0;
    point_ports = "";

    fork
      u_apb.access(1, REG_THROTTLE, {24'd0, value}, read_data, error, completed, start_time, end_time);
      begin
        @(posedge pclk);
        setup_time = $realtime;
        #(length - 10.0ns + phase_ps * 1ps);
        between_edges();
        fall_time = $realtime;
        judge_phase = int'((fall_time - setup_time - length + 10.0) * 1000.0);
        apb_edges_low = 0;
        judge_apb = 1;
        presetn = 1'b0;
        #(40ns + $urandom_range(10) * 1ns);
        presetn = 1'b1;
        judge_apb = 0;
      end
    join
    close_point("presetn", "pclk");
    missed = point_misses > 0;
    covered = !completed;
    if (completed && error)
      fail($sformatf("%s: THROTTLE write returned PSLVERR with presetn alone", judge_test));

    // The core performs the write or drops it
    #30ns;
    reg_read(REG_THROTTLE, read_data);
    if (read_data === {24'd0, value})
      model_throttle = value;
    else if (read_data !== {24'd0, previous} || (completed && !error))
      fail($sformatf("%s: THROTTLE reads %h after presetn fell %0d ps into the last period, written %h over %h",
                     judge_test, read_data, judge_phase, value, previous));
  endtask

  // Both resets low, presetn released first, a THROTTLE write at once, and
  // rst_n released at an offset from presetn
  task automatic release_point(input int delay_cycles, input realtime rst_offset, output bit missed);
    logic [31:0] read_data;
    bit          error;
    bit          completed;
    realtime     start_time;
    realtime     end_time;
    logic [31:0] throttle;
    between_edges();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #200ns;
    @(posedge pclk);

    // presetn rises 1 ns after a pclk edge, 20 ns on
    fork
      begin
        #(21.0ns + rst_offset);
        rst_n = 1'b1;
      end
      begin
        #21ns;
        presetn = 1'b1;
        repeat (delay_cycles)
          @(posedge pclk);
        u_apb.access(1, REG_THROTTLE, 32'h5A, read_data, error, completed, start_time, end_time);
      end
    join

    repeat (20)
      @(posedge clk);
    reg_read(REG_THROTTLE, throttle);
    missed = !completed || (error ? throttle !== 32'h04 : throttle !== 32'h5A);
    if (!completed)
      fail($sformatf("%s: THROTTLE write %0d cycles after presetn never completed", judge_test, delay_cycles));
    else if (missed)
      point_failed($sformatf("%s: THROTTLE write %0d cycles after presetn, rst_n %0.1f ns after presetn, completed with PSLVERR %0d and THROTTLE reads %h",
                     judge_test, delay_cycles, rst_offset, error, throttle));
    if (completed && !error)
      model_throttle = 8'h5A;
    if (throttle === 32'h5A)
      model_throttle = 8'h5A;
  endtask

  task automatic test_reset_phases();
    int          frame;
    int          period_ps;
    int          points;
    int          missed_points;
    int          covered_points;
    bit          missed;
    bit          covered;
    logic [31:0] read_data;
    bit          error;
    bit          completed;
    realtime     start_time;
    realtime     end_time;
    realtime     length;
    string       summary [$];
    int          total_missed = 0;
    probe_in_reset = 1;
    set_latency(1, 4);
    frame = new_frame(3, 3, 0, 8, 0);
    period_ps = clk_low_ps + clk_high_ps;

    // rst_n falls at ten phases of clk, twice each
    judge_test = "core reset phases";
    port_misses.delete();
    missed_points = 0;
    points = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int k = 0; k < 10; k++) begin
        core_phase_point(frame, (period_ps * (2 * k + 1)) / 20, points, missed);
        missed_points += int'(missed);
        total_missed += int'(missed);
        points++;
      end
    summary.push_back($sformatf("%s: %0d of %0d falls missed, edges high:%s",
                                judge_test, missed_points, points, miss_list()));
    $display("BENCH note: %s", summary[$]);
    wait_sweep();
    check_registers("after the core reset phases");

    // presetn falls at eight phases of the last pclk period of a write
    judge_test = "APB reset phases";
    port_misses.delete();
    missed_points = 0;
    covered_points = 0;
    points = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int k = 0; k < 8; k++) begin
        int phase_ps;
        phase_ps = 600 + 1200 * k + 100 * pass;
        if (phase_ps > 4800 && phase_ps < 5200)
          phase_ps += 400;
        u_apb.access(1, REG_THROTTLE, 32'h30 + k, read_data, error, completed, start_time, end_time);
        if (completed && !error)
          model_throttle = 8'(32'h30 + k);
        length = end_time - start_time;
        apb_phase_point(length, phase_ps, 8'(8'h60 + 16 * pass + k), missed, covered);
        missed_points += int'(missed);
        total_missed += int'(missed);
        covered_points += int'(covered);
        points++;
      end
    summary.push_back($sformatf("%s: %0d of %0d falls missed, %0d fell before completion, edges high:%s",
                                judge_test, missed_points, points, covered_points, miss_list()));
    $display("BENCH note: %s", summary[$]);
    if (covered_points < points / 2)
      fail($sformatf("%s: only %0d of %0d falls came before the write completed", judge_test, covered_points, points));
    check_registers("after the APB reset phases");

    // rst_n released from 20 ns before to 70 ns after presetn
    judge_test = "release order";
    port_misses.delete();
    missed_points = 0;
    points = 0;
    probe_in_reset = 0;
    for (int delay_cycles = 0; delay_cycles < 3; delay_cycles++)
      for (int step = 0; step <= 30; step++) begin
        release_point(delay_cycles, -20.0ns + step * 3.0ns, missed);
        missed_points += int'(missed);
        total_missed += int'(missed);
        points++;
      end
    summary.push_back($sformatf("%s: %0d of %0d writes missed", judge_test, missed_points, points));
    $display("BENCH note: %s", summary[$]);
    wait_sweep();
    check_registers("after the release order sweep");

    if (total_missed > 0)
      $error("reset_phases: %0d falls or writes missed; %s; %s; %s", total_missed, summary[0], summary[1], summary[2]);
  endtask

  // ==========================================================================
  // Test: vectors from the Python reference model
  // ==========================================================================

  logic [255:0] vector_image    [0:8191];
  logic [95:0]  vector_requests [0:8191];
  logic [31:0]  vector_expected [0:8191];
  logic [31:0]  vector_counts   [0:4];

  task automatic test_vectors();
    int          lines;
    int          count;
    int          disagree;
    logic [31:0] data;
    vector_counts[0] = 32'd0;
    vector_counts[1] = 32'd0;
    $readmemh("tests/cases/vectors_counts.hex", vector_counts);
    $readmemh("tests/cases/vectors_memory.hex", vector_image);
    $readmemh("tests/cases/vectors_requests.hex", vector_requests);
    $readmemh("tests/cases/vectors_expected.hex", vector_expected);
    lines = int'(vector_counts[0]);
    count = int'(vector_counts[1]);
    if (lines == 0 || count == 0 || lines > 4096 || count > 8192) begin
      fail($sformatf("vector files hold %0d lines and %0d requests", lines, count));
      return;
    end

    // Memory image, every line readable
    for (int i = 0; i < lines; i++) begin
      logic [39:0] address;
      address = vector_image[2 * i][39:0];
      for (int b = 0; b < line_bytes; b++)
        memory[address + 40'(b)] = vector_image[2 * i + 1][8 * b +: 8];
      region_first.push_back(address);
      region_length.push_back(32);
    end

    // Both reference models must agree
    disagree = 0;
    for (int i = 0; i < count; i++) begin
      logic [31:0] expected;
      expected = reference_sample(vector_requests[i]);
      if (expected !== vector_expected[i]) begin
        disagree++;
        fail($sformatf("reference models disagree on vector %0d (%s): bench %h, vectors %h",
                       i, describe(vector_requests[i]), expected, vector_expected[i]));
      end
    end

    set_latency(1, 16);
    set_backpressure(15);
    for (int i = 0; i < count; i++)
      stimulus.push_back(vector_requests[i]);
    wait_idle();
    set_backpressure(0);
    if (model_fills != longint'(vector_counts[2]) || model_misses != longint'(vector_counts[3]))
      fail($sformatf("tag models disagree: bench %0d fills and %0d replays, vectors %0d and %0d",
                     model_fills, model_misses, vector_counts[2], vector_counts[3]));
    reg_expect(REG_FILL_COUNT, vector_counts[2], "vector replay");
    reg_expect(REG_MISS_COUNT, vector_counts[3], "vector replay");
    reg_read(REG_STATUS, data);
    if (data[0] !== vector_counts[4][0])
      fail($sformatf("STATUS.FORMAT_ERROR reads %0d after the vectors, expected %0d", data[0], vector_counts[4][0]));
    check_registers("after the vectors");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  string test_name = "workload";
  int    seed      = 1;
  int    timeout_us = 300;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("pressure=%d", pressure));

    // Both resets at the minimum length
    rst_n = 1'b0;
    presetn = 1'b0;
    #40ns;
    rst_n = 1'b1;
    #($urandom_range(3000) * 1ps);
    presetn = 1'b1;
    #60ns;

    case (test_name)
      "workload":    test_workload();
      "fills":       test_fills();
      "footprint":   test_footprint();
      "random":      test_random();
      "registers":   test_registers();
      "sensor":      test_sensor();
      "invalidate":  test_invalidate();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "reset_phases": test_reset_phases();
      "vectors":     test_vectors();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    finish_run();
  end

  // Watchdog
  initial begin
    #1ns;
    #(timeout_us * 1us);
    fail($sformatf("watchdog after %0d us", timeout_us));
    finish_run();
  end

endmodule
