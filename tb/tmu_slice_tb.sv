// ============================================================================
// tmu_slice_tb.sv
// Self-checking testbench of the slice partition
// ============================================================================

module tmu_slice_tb;

  import tmu_pkg::*;
  import tmu_slice_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clock
  // ==========================================================================

  real  period_ns = 0.943;
  int   clk_high_ps;
  int   clk_low_ps;
  logic clk = 1'b0;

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

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                    rst_n = 1'b0;
  logic                    lk_valid;
  logic [SEQ_W-1:0]        lk_seq;
  logic [KEY_W-1:0]        lk_key;
  logic                    lk_y_present;
  logic [4:0]              lk_y_x;
  logic [4:0]              lk_y_y;
  logic                    lk_c_present;
  logic [3:0]              lk_c_x;
  logic [3:0]              lk_c_y;
  logic                    lr_hit;
  logic                    lr_miss;
  logic [SEQ_W-1:0]        lr_seq;
  logic                    lr_err;
  logic                    qd_y_valid;
  logic                    qd_c_valid;
  logic [SEQ_W-1:0]        qd_seq;
  logic [31:0]             qd_y;
  logic [31:0]             qd_cb;
  logic [31:0]             qd_cr;
  logic                    fl_start;
  logic                    fl_flush;
  logic [KEY_W-1:0]        fl_key;
  logic [7:0]              fl_start_bit;
  logic                    fl_line_valid;
  logic [LINE_W-1:0]       fl_line;
  logic                    fs_credit;
  logic                    fs_done;
  logic                    fs_err;
  logic [SLICE_CHAINS-1:0] scan_out;

  tmu_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .lk_valid      (lk_valid),
    .lk_seq        (lk_seq),
    .lk_key        (lk_key),
    .lk_y_present  (lk_y_present),
    .lk_y_x        (lk_y_x),
    .lk_y_y        (lk_y_y),
    .lk_c_present  (lk_c_present),
    .lk_c_x        (lk_c_x),
    .lk_c_y        (lk_c_y),
    .lr_hit        (lr_hit),
    .lr_miss       (lr_miss),
    .lr_seq        (lr_seq),
    .lr_err        (lr_err),
    .qd_y_valid    (qd_y_valid),
    .qd_c_valid    (qd_c_valid),
    .qd_seq        (qd_seq),
    .qd_y          (qd_y),
    .qd_cb         (qd_cb),
    .qd_cr         (qd_cr),
    .fl_start      (fl_start),
    .fl_flush      (fl_flush),
    .fl_key        (fl_key),
    .fl_start_bit  (fl_start_bit),
    .fl_line_valid (fl_line_valid),
    .fl_line       (fl_line),
    .fs_credit     (fs_credit),
    .fs_done       (fs_done),
    .fs_err        (fs_err)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  int seed          = 1;
  int lookup_rate   = 80;
  int line_rate     = 70;
  int random_fills  = 40;
  int timeout_us    = 60;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {EXPECT_MISS, EXPECT_HIT, EXPECT_EITHER} expect_t;

  class lookup_request;
    logic [37:0] key;
    logic        y_present;
    logic [4:0]  y_x;
    logic [4:0]  y_y;
    logic        c_present;
    logic [3:0]  c_x;
    logic [3:0]  c_y;
  endclass

  class lookup_record;
    longint      cycle;
    logic [3:0]  seq;
    logic [37:0] key;
    logic        y_present;
    int          y_x;
    int          y_y;
    logic        c_present;
    int          c_x;
    int          c_y;
    expect_t     expected;
    tile_image   tile;
    bit          hit;
  endclass

  tag_model      tags = new;
  lookup_record  in_flight [4];
  lookup_request directed [$];
  fill_job       fill_queue [$];
  fill_job       current;
  logic [37:0]   known_keys [$];

  longint cycle               = 0;
  int     errors              = 0;
  bit     reset_seen          = 1'b0;
  bit     reset_last          = 1'b0;
  int     reset_cycles_left   = 0;
  int     reset_at_first_line = 0;
  bit     random_lookups      = 1'b0;
  bit     flush_request       = 1'b0;

  // Fill driver
  bit     fill_active         = 1'b0;
  bit     fill_sampled        = 1'b0;
  longint fill_start_cycle    = 0;
  int     lines_sent          = 0;
  int     credits             = 0;
  int     credits_returned    = 0;
  bit     fill_since_reset    = 1'b0;
  int     fills_since_reset   = 0;

  // Quad hold reference
  bit          quad_reference = 1'b0;
  logic [31:0] last_qd_y;
  logic [31:0] last_qd_cb;
  logic [31:0] last_qd_cr;

  // Coverage
  int luma_x_bins   [17]         = '{default: 0};
  int luma_y_bins   [17]         = '{default: 0};
  int chroma_x_bins [9]          = '{default: 0};
  int chroma_y_bins [9]          = '{default: 0};
  int width_seen    [16]         = '{default: 0};
  bit error_slots   [SLOTS] = '{default: 0};
  int fills_done          = 0;
  int most_fills_in_reset = 0;
  int aligned_fills       = 0;
  int offset_fills        = 0;
  int filling_misses      = 0;
  int filled_hits         = 0;
  int reads_in_fill       = 0;
  int resets_in_fill      = 0;
  int resets_on_line      = 0;
  int early_fills         = 0;
  int flushes             = 0;
  int evictions_checked   = 0;
  int lookups_checked     = 0;
  int quads_checked       = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [255:0] junk_line();
    logic [255:0] line;
    for (int word = 0; word < 8; word++) begin
      line[32*word +: 32] = $urandom;
    end
    return line;
  endfunction

  function automatic logic [37:0] junk_key();
    return {6'($urandom), 32'($urandom)};
  endfunction

  // ==========================================================================
  // Output checks, once per edge
  // ==========================================================================

  // Runs after the edge, before the next inputs are driven, so the ports
  // still show the inputs that this edge sampled.
  task automatic check_edge();
    lookup_record result;
    lookup_record quad;
    bit           expect_y;
    bit           expect_c;

    // Reset
    if (!rst_n) begin
      if (lr_hit || lr_miss || lr_err || qd_y_valid || qd_c_valid || fs_credit || fs_done || fs_err)
        fail($sformatf("output high in reset: lr %b%b%b qd %b%b fs %b%b%b",
                       lr_hit, lr_miss, lr_err, qd_y_valid, qd_c_valid, fs_credit, fs_done, fs_err));
      if (fill_active && !reset_last) begin
        resets_in_fill++;
        if (fl_line_valid)
          resets_on_line++;
      end
      reset_seen = 1'b1;
      reset_last = 1'b1;
      tags.clear();
      for (int index = 0; index < 4; index++)
        in_flight[index] = null;
      fill_active = 1'b0;
      fill_sampled = 1'b0;
      fill_since_reset = 1'b0;
      fills_since_reset = 0;
      credits = 0;
      quad_reference = 1'b1;
      last_qd_y = qd_y;
      last_qd_cb = qd_cb;
      last_qd_cr = qd_cr;
      return;
    end

    if (!reset_seen)
      return;

    // Fill status
    if (fs_credit) begin
      if (!fill_since_reset) begin
        fail("fs_credit with no fill since reset");
      end else begin
        credits_returned++;
        credits++;
        if (credits_returned > lines_sent)
          fail($sformatf("fs_credit number %0d for %0d lines sent", credits_returned, lines_sent));
      end
    end

    if (fs_done) begin
      if (!fill_active || !fill_sampled) begin
        fail("fs_done with no fill running");
      end else begin
        if (fs_err !== current.tile.error)
          fail($sformatf("fs_err %b, tile error %b", fs_err, current.tile.error));
        if (current.tile.error)
          error_slots[tags.victim] = 1'b1;
        tags.finish_fill(current.tile, cycle);
        fill_active = 1'b0;
        fills_done++;
        fills_since_reset++;
        if (fills_since_reset > most_fills_in_reset)
          most_fills_in_reset = fills_since_reset;
      end
    end else if (fs_err) begin
      fail("fs_err without fs_done");
    end

    if (fill_active && cycle - fill_start_cycle > 4000) begin
      fail($sformatf("fill of key %h not done after 4000 cycles", current.key));
      finish_run();
    end

    // Fill commands sampled at this edge
    if (fl_start) begin
      void'(tags.start_fill(fl_key));
      fill_sampled = 1'b1;
      fill_since_reset = 1'b1;
      if (reset_last)
        early_fills++;
    end
    if (fl_flush) begin
      tags.flush();
      flushes++;
    end

    // Lookup result of the previous edge
    result = in_flight[(cycle - 1) % 4];
    if (result != null && result.cycle == cycle - 1) begin
      lookups_checked++;
      if (lr_hit === lr_miss) begin
        fail($sformatf("lr_hit %b lr_miss %b for key %h", lr_hit, lr_miss, result.key));
      end else if (result.expected == EXPECT_HIT && !lr_hit) begin
        fail($sformatf("miss on resident key %h", result.key));
      end else if (result.expected == EXPECT_MISS && lr_hit) begin
        fail($sformatf("hit on absent key %h", result.key));
      end
      result.hit = (result.expected == EXPECT_EITHER) ? lr_hit : (result.expected == EXPECT_HIT);
      if (lr_err !== (result.hit ? result.tile.error : 1'b0))
        fail($sformatf("lr_err %b for key %h", lr_err, result.key));
      if (lr_seq !== result.seq)
        fail($sformatf("lr_seq %h, lk_seq was %h", lr_seq, result.seq));
    end else if (lr_hit || lr_miss || lr_err) begin
      fail($sformatf("lookup result with no lookup: lr %b%b%b", lr_hit, lr_miss, lr_err));
    end

    // Quad of the lookup three edges back
    quad = in_flight[(cycle - 3) % 4];
    if (quad == null || quad.cycle != cycle - 3 || !quad.hit)
      quad = null;
    expect_y = (quad != null) && quad.y_present;
    expect_c = (quad != null) && quad.c_present;
    if (qd_y_valid !== expect_y || qd_c_valid !== expect_c)
      fail($sformatf("qd_y_valid %b qd_c_valid %b, expected %b %b", qd_y_valid, qd_c_valid, expect_y, expect_c));
    if (expect_y || expect_c) begin
      quads_checked++;
      if (qd_seq !== quad.seq)
        fail($sformatf("qd_seq %h, lk_seq was %h", qd_seq, quad.seq));
      if (fill_active)
        reads_in_fill++;
    end
    if (expect_y) begin
      logic [31:0] expected;
      expected = luma_quad(quad.tile, quad.y_x, quad.y_y);
      if (qd_y !== expected)
        fail($sformatf("qd_y %h, expected %h at (%0d, %0d) of key %h", qd_y, expected, quad.y_x, quad.y_y, quad.key));
      luma_x_bins[quad.y_x + 1]++;
      luma_y_bins[quad.y_y + 1]++;
    end
    if (expect_c) begin
      logic [31:0] expected_cb;
      logic [31:0] expected_cr;
      expected_cb = chroma_quad(quad.tile, 1'b0, quad.c_x, quad.c_y);
      expected_cr = chroma_quad(quad.tile, 1'b1, quad.c_x, quad.c_y);
      if (qd_cb !== expected_cb || qd_cr !== expected_cr)
        fail($sformatf("qd_cb %h qd_cr %h, expected %h %h at (%0d, %0d) of key %h",
                       qd_cb, qd_cr, expected_cb, expected_cr, quad.c_x, quad.c_y, quad.key));
      chroma_x_bins[quad.c_x + 1]++;
      chroma_y_bins[quad.c_y + 1]++;
    end

    // Quad data may change only with its valid or in reset
    if (quad_reference) begin
      if (!qd_y_valid && qd_y !== last_qd_y)
        fail($sformatf("qd_y moved from %h to %h without qd_y_valid", last_qd_y, qd_y));
      if (!qd_c_valid && (qd_cb !== last_qd_cb || qd_cr !== last_qd_cr))
        fail($sformatf("qd_cb or qd_cr moved without qd_c_valid"));
    end
    quad_reference = 1'b1;
    last_qd_y = qd_y;
    last_qd_cb = qd_cb;
    last_qd_cr = qd_cr;

    // Lookup sampled at this edge
    in_flight[cycle % 4] = null;
    if (lk_valid) begin
      lookup_record record;
      int           slot;
      record = new;
      record.cycle = cycle;
      record.seq = lk_seq;
      record.key = lk_key;
      record.y_present = lk_y_present;
      record.y_x = int'($signed(lk_y_x));
      record.y_y = int'($signed(lk_y_y));
      record.c_present = lk_c_present;
      record.c_x = int'($signed(lk_c_x));
      record.c_y = int'($signed(lk_c_y));
      slot = tags.find(lk_key);
      if (slot < 0) begin
        record.expected = EXPECT_MISS;
        if (fill_active && lk_key == current.key)
          filling_misses++;
      end else begin
        // A lookup sampled at the edge that registers fs_done may still miss
        record.tile = tags.tile[slot];
        record.expected = (tags.valid_from[slot] == cycle) ? EXPECT_EITHER : EXPECT_HIT;
        if (cycle - tags.valid_from[slot] <= 2)
          filled_hits++;
      end
      in_flight[cycle % 4] = record;
    end

    reset_last = 1'b0;
  endtask

  // ==========================================================================
  // Stimulus, once per edge
  // ==========================================================================

  function automatic logic [37:0] choose_key();
    int pick;
    int slot;
    pick = $urandom_range(99);
    slot = $urandom_range(SLOTS - 1);
    if (pick < 10 && fill_active)
      return current.key;
    if (pick < 65) begin
      for (int tries = 0; tries < SLOTS; tries++) begin
        if (tags.valid[(slot + tries) % SLOTS])
          return tags.key[(slot + tries) % SLOTS];
      end
    end else if (pick < 75) begin
      return tags.key[slot] ^ (38'd1 << $urandom_range(KEY_W - 1));
    end else if (pick < 90 && known_keys.size() > 0) begin
      return known_keys[$urandom_range(known_keys.size() - 1)];
    end
    return junk_key();
  endfunction

  function automatic lookup_request random_lookup();
    lookup_request request;
    request = new;
    request.key = choose_key();
    request.y_present = ($urandom_range(99) < 85);
    request.c_present = ($urandom_range(99) < 75);
    request.y_x = request.y_present ? 5'($urandom_range(16) - 1) : 5'($urandom);
    request.y_y = request.y_present ? 5'($urandom_range(16) - 1) : 5'($urandom);
    request.c_x = request.c_present ? 4'($urandom_range(8) - 1) : 4'($urandom);
    request.c_y = request.c_present ? 4'($urandom_range(8) - 1) : 4'($urandom);
    return request;
  endfunction

  task automatic drive_edge();
    bit            held;
    lookup_request request;

    // Reset
    rst_n = (reset_cycles_left == 0);
    if (reset_cycles_left > 0)
      reset_cycles_left--;

    // Once the reset has acted, the fill port stays low and lookups carry junk
    held = !rst_n && reset_last;

    // Fill port
    fl_start      = 1'b0;
    fl_flush      = 1'b0;
    fl_line_valid = 1'b0;
    fl_key        = junk_key();
    fl_start_bit  = 8'($urandom);
    fl_line       = junk_line();

    if (!held) begin
      if (flush_request && !fill_active) begin
        fl_flush = 1'b1;
        flush_request = 1'b0;
      end else if (!fill_active && fill_queue.size() > 0) begin
        current = fill_queue.pop_front();
        fl_start = 1'b1;
        fl_key = current.key;
        fl_start_bit = current.start_bit;
        fill_active = 1'b1;
        fill_sampled = 1'b0;
        fill_start_cycle = cycle;
        lines_sent = 0;
        credits = PAYLOAD_LINES;
        credits_returned = 0;
        known_keys.push_back(current.key);
      end else if (fill_active && fill_sampled && credits > 0 && lines_sent < current.lines.size()
                   && $urandom_range(99) < line_rate) begin
        fl_line_valid = 1'b1;
        fl_line = current.lines[lines_sent];
        lines_sent++;
        credits--;
        if (lines_sent == 1 && reset_at_first_line > 0) begin
          rst_n = 1'b0;
          reset_cycles_left = reset_at_first_line - 1;
          reset_at_first_line = 0;
        end
      end
    end

    // Lookup port
    request = null;
    if (!held) begin
      if (directed.size() > 0)
        request = directed.pop_front();
      else if (random_lookups && $urandom_range(99) < lookup_rate)
        request = random_lookup();
    end
    if (request != null) begin
      lk_valid     = 1'b1;
      lk_key       = request.key;
      lk_y_present = request.y_present;
      lk_y_x       = request.y_x;
      lk_y_y       = request.y_y;
      lk_c_present = request.c_present;
      lk_c_x       = request.c_x;
      lk_c_y       = request.c_y;
    end else begin
      request      = random_lookup();
      lk_valid     = held && ($urandom_range(1) == 1);
      lk_key       = request.key;
      lk_y_present = 1'($urandom);
      lk_y_x       = 5'($urandom);
      lk_y_y       = 5'($urandom);
      lk_c_present = 1'($urandom);
      lk_c_x       = 4'($urandom);
      lk_c_y       = 4'($urandom);
    end
    lk_seq = 4'($urandom);
  endtask

  task automatic tick();
    @(negedge clk);
    cycle++;
    check_edge();
    drive_edge();
  endtask

  // ==========================================================================
  // Scenario steps
  // ==========================================================================

  function automatic void make_widths(int profile, output int widths [24]);
    for (int sb = 0; sb < 24; sb++) begin
      case (profile)
        0:       widths[sb] = $urandom_range(8);
        1:       widths[sb] = $urandom_range(15);
        default: widths[sb] = $urandom_range(4);
      endcase
    end
    if (profile == 0 && $urandom_range(3) == 0)
      widths[$urandom_range(23)] = $urandom_range(15, 9);
  endfunction

  function automatic logic [37:0] fresh_key();
    logic [37:0] key;
    do begin
      key = junk_key();
    end while (tags.resident(key) || (fill_active && key == current.key));
    return key;
  endfunction

  function automatic void queue_fill(int widths [24], bit aligned);
    fill_job     job;
    logic [7:0]  start_bit;
    start_bit = aligned ? aligned_start(widths) : 8'(8 * $urandom_range(31));
    job = encode_tile(fresh_key(), widths, start_bit);
    if ((int'(start_bit) + job.payload_bits) % 256 == 0)
      aligned_fills++;
    if (start_bit != 0)
      offset_fills++;
    for (int sb = 0; sb < 24; sb++)
      width_seen[widths[sb]]++;
    fill_queue.push_back(job);
  endfunction

  function automatic void queue_random_fill();
    int widths [24];
    make_widths($urandom_range(2), widths);
    queue_fill(widths, $urandom_range(3) == 0);
  endfunction

  task automatic wait_fills();
    while (fill_active || fill_queue.size() > 0)
      tick();
  endtask

  task automatic wait_lookups();
    while (directed.size() > 0)
      tick();
    repeat (4)
      tick();
  endtask

  task automatic apply_reset(int length);
    reset_cycles_left = length;
    while (reset_cycles_left > 0)
      tick();
    tick();
  endtask

  function automatic void look_up(logic [37:0] key, int y_x, int y_y, int c_x, int c_y);
    lookup_request request;
    request = new;
    request.key = key;
    request.y_present = 1'b1;
    request.y_x = 5'(y_x);
    request.y_y = 5'(y_y);
    request.c_present = 1'b1;
    request.c_x = 4'(c_x);
    request.c_y = 4'(c_y);
    directed.push_back(request);
  endfunction

  // Look up the key being filled until just after fs_done
  task automatic chase_fill(logic [37:0] key);
    while (directed.size() > 0)
      tick();
    while (fill_active || fill_queue.size() > 0) begin
      look_up(key, $urandom_range(16) - 1, $urandom_range(16) - 1, $urandom_range(8) - 1, $urandom_range(8) - 1);
      tick();
    end
    repeat (3) begin
      look_up(key, $urandom_range(16) - 1, $urandom_range(16) - 1, $urandom_range(8) - 1, $urandom_range(8) - 1);
      tick();
    end
    wait_lookups();
  endtask

  // Every lane position of one resident key
  function automatic void sweep_lanes(logic [37:0] key);
    for (int x = -1; x <= 15; x++) begin
      for (int y = -1; y <= 15; y++) begin
        look_up(key, x, y, (x + 1) % 9 - 1, (y + 1) % 9 - 1);
      end
    end
  endfunction

  function automatic void look_up_known();
    foreach (known_keys[index])
      look_up(known_keys[index], $urandom_range(16) - 1, $urandom_range(16) - 1,
              $urandom_range(8) - 1, $urandom_range(8) - 1);
  endfunction

  // Fill every slot with one width, 0 to 15, then wrap once
  task automatic fill_all_slots();
    int          widths [24];
    logic [37:0] first_key;
    for (int width = 0; width < 16; width++) begin
      for (int sb = 0; sb < 24; sb++)
        widths[sb] = width;
      queue_fill(widths, width % 2 == 0);
    end
    wait_fills();

    sweep_lanes(tags.key[3]);
    wait_lookups();
    look_up_known();
    wait_lookups();

    first_key = tags.key[tags.victim];
    queue_random_fill();
    sweep_lanes(tags.key[12]);
    chase_fill(fill_queue[0].key);
    look_up_known();
    wait_lookups();
    if (!tags.resident(first_key))
      evictions_checked++;
  endtask

  task automatic random_traffic(int fills);
    random_lookups = 1'b1;
    repeat (fills)
      queue_random_fill();
    wait_fills();
  endtask

  task automatic flush_slice();
    wait_fills();
    random_lookups = 1'b0;
    wait_lookups();
    flush_request = 1'b1;
    while (flush_request)
      tick();
    look_up_known();
    wait_lookups();
  endtask

  // Reset with a fill in flight, then fill again while the gates are idle
  task automatic reset_in_traffic(bit on_first_line, int run_cycles);
    random_lookups = 1'b1;
    repeat (3)
      queue_random_fill();
    if (on_first_line) begin
      reset_at_first_line = $urandom_range(12, 8);
      while (reset_at_first_line > 0 || reset_cycles_left > 0)
        tick();
      tick();
    end else begin
      repeat (run_cycles)
        tick();
      apply_reset($urandom_range(12, 8));
    end
    random_lookups = 1'b0;
    fill_queue.delete();
    directed.delete();

    queue_random_fill();
    repeat (20)
      tick();
    wait_fills();
    look_up_known();
    wait_lookups();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("lookup_rate=%d", lookup_rate));
    void'($value$plusargs("line_rate=%d", line_rate));
    void'($value$plusargs("fills=%d", random_fills));

    // Start in reset
    reset_cycles_left = 10;
    drive_edge();
    while (reset_cycles_left > 0)
      tick();

    // Slots and lanes
    random_lookups = 1'b1;
    fill_all_slots();

    // Random traffic
    random_traffic(random_fills);
    flush_slice();
    random_lookups = 1'b1;
    random_traffic(4);

    // Resets
    reset_in_traffic(1'b1, 0);
    for (int index = 0; index < 3; index++)
      reset_in_traffic(1'b0, $urandom_range(80, 5));
    random_lookups = 1'b1;
    random_traffic(6);
    random_lookups = 1'b0;
    wait_lookups();

    finish_run();
  end

  // ==========================================================================
  // Coverage and verdict
  // ==========================================================================

  function automatic void require(bit reached, string what);
    if (!reached)
      fail($sformatf("not covered: %s", what));
  endfunction

  task automatic finish_run();
    int error_slot_count;
    error_slot_count = 0;
    foreach (error_slots[slot])
      error_slot_count += error_slots[slot];
    foreach (luma_x_bins[index]) begin
      require(luma_x_bins[index] > 0, $sformatf("luma x %0d", index - 1));
      require(luma_y_bins[index] > 0, $sformatf("luma y %0d", index - 1));
    end
    foreach (chroma_x_bins[index]) begin
      require(chroma_x_bins[index] > 0, $sformatf("chroma x %0d", index - 1));
      require(chroma_y_bins[index] > 0, $sformatf("chroma y %0d", index - 1));
    end
    foreach (width_seen[width])
      require(width_seen[width] > 0, $sformatf("subblock width %0d", width));
    require(most_fills_in_reset > SLOTS, "seventeen fills after one reset");
    require(evictions_checked > 0, "seventeenth fill evicts the first");
    require(error_slot_count >= 8, "error tiles in eight slots");
    require(aligned_fills > 0, "tile ending on a line boundary");
    require(offset_fills > 0, "tile starting inside a line");
    require(filling_misses > 0, "lookup of the key being filled");
    require(filled_hits > 0, "hit right after fs_done");
    require(reads_in_fill > 0, "quad read during a fill");
    require(resets_on_line > 0, "reset on a payload line");
    require(resets_in_fill > 1, "resets during fills");
    require(early_fills > 0, "fill at reset release");
    require(flushes > 0, "flush");

    $display("BENCH summary: %0d cycles, %0d fills, %0d lookups, %0d quads, %0d slots with error tiles, %0d errors",
             cycle, fills_done, lookups_checked, quads_checked, error_slot_count, errors);
    $display("BENCH note: %0d quads read during fills, %0d resets during fills, %0d on a payload line",
             reads_in_fill, resets_in_fill, resets_on_line);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // Watchdog
  initial begin
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(timeout_us * 1us);
    $display("BENCH FAIL: watchdog after %0d us at cycle %0d", timeout_us, cycle);
    $finish;
  end

endmodule
