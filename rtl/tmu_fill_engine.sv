// ============================================================================
// tmu_fill_engine.sv
// Header lookup, payload requests and line broadcast
// ============================================================================

module tmu_fill_engine
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_en,

  // misses of the oldest request
  input  logic                    squash,
  input  logic [3:0]              miss_mask,
  input  logic [3:0][KEY_W-1:0]   lookup_key,
  input  logic [BASE_W-1:0]       frame_base,
  output logic                    fill_wait,
  output logic                    idle,
  output logic                    fill_started,
  output logic                    format_error,

  // invalidate
  input  logic                    flush,
  output logic                    sweep_busy,

  // slice fill ports
  output logic [3:0]              fl_start,
  output logic                    fl_flush,
  output logic [KEY_W-1:0]        fl_key,
  output logic [7:0]              fl_start_bit,
  output logic [3:0]              fl_line_valid,
  output logic [LINE_W-1:0]       fl_line,
  input  logic [3:0]              fs_credit,
  input  logic [3:0]              fs_done,
  input  logic [3:0]              fs_err,

  // L2
  output logic                    l2_req_valid,
  input  logic                    l2_req_ready,
  output logic [L2_ADDR_W-1:0]    l2_req_addr,
  input  logic                    l2_rd_valid,
  output logic                    l2_rd_ready,
  input  logic [LINE_W-1:0]       l2_rd_data
);

  localparam int LINE_ADDR_W = L2_ADDR_W - 5;
  localparam int CREDIT_W    = $clog2(PAYLOAD_LINES) + 1;

  typedef enum logic [2:0] {
    HEADER_IDLE,
    HEADER_READ,
    HEADER_COMPARE,
    HEADER_FETCH,
    HEADER_WAIT,
    HEADER_SUM_LOW,
    HEADER_SUM_HIGH,
    HEADER_START
  } header_state_t;

  // ==========================================================================
  // Fill status from the slices
  // ==========================================================================

  logic [3:0] credit_q;
  logic [3:0] done_q;
  logic [3:0] err_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      done_q   <= '0;
      err_q    <= '0;
    end else begin
      credit_q <= fs_credit;
      done_q   <= fs_done;
      err_q    <= fs_err;
    end
  end

  assign format_error = |(done_q & err_q);

  // ==========================================================================
  // Fill bookkeeping
  // ==========================================================================

  // Both state registers keep their binary encoding in synthesis, so that
  // the netlist pairs with the RTL register by register.
  (* fsm_encoding = "none" *) header_state_t state;
  logic [1:0]    settle;
  logic [3:0]    to_start;
  logic [3:0]    active;
  (* fsm_encoding = "none" *) logic [1:0] fill_slice;
  logic [3:0]    start_now;
  logic [1:0]    first_pending;

  always_comb begin
    first_pending = 2'd0;
    for (int slice = 3; slice >= 0; slice--) begin
      if (to_start[slice]) begin
        first_pending = 2'(slice);
      end
    end
  end

  assign start_now = (state == HEADER_START) ? (4'b0001 << fill_slice) : 4'b0000;

  // lk_key holds the missing request two cycles after the squash rewinds
  // the issue pointer, so header lookups wait that long.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle   <= '0;
      to_start <= '0;
      active   <= '0;
    end else begin
      if (squash) begin
        settle   <= 2'd2;
        to_start <= miss_mask;
      end else begin
        settle   <= settle - 2'(settle != 2'd0);
        to_start <= to_start & ~start_now;
      end
      active <= (active & ~done_q) | start_now;
    end
  end

  assign fill_wait    = |(to_start | active);
  assign fill_started = state == HEADER_START;
  assign idle         = (state == HEADER_IDLE) & ~fill_wait;

  // ==========================================================================
  // Header lookup
  // ==========================================================================

  logic [KEY_W-1:0] header_key;
  logic [31:0]      header_word;
  logic             cache_hit;
  logic [31:0]      cache_header;
  logic             header_line;
  logic             header_granted;
  logic [31:0]      fetched_header;
  logic             cache_write;

  assign fetched_header = fl_line[32*header_key[2:0] +: 32];
  assign cache_write    = (state == HEADER_WAIT) & header_line;

  tmu_header_cache u_header_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep_start  (flush),
    .sweep_busy   (sweep_busy),
    .lookup       (state == HEADER_READ),
    .key          (header_key),
    .hit          (cache_hit),
    .header       (cache_header),
    .write        (cache_write),
    .write_header (fetched_header)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER_IDLE;
    end else begin
      case (state)
        HEADER_IDLE: begin
          if (settle == 2'd0 && |to_start && !sweep_busy) begin
            state <= HEADER_READ;
          end
        end
        HEADER_READ: begin
          state <= HEADER_COMPARE;
        end
        HEADER_COMPARE: begin
          if (cache_hit) begin
            state <= HEADER_SUM_LOW;
          end else begin
            state <= HEADER_FETCH;
          end
        end
        HEADER_FETCH: begin
          if (header_granted) begin
            state <= HEADER_WAIT;
          end
        end
        HEADER_WAIT: begin
          if (header_line) begin
            state <= HEADER_SUM_LOW;
          end
        end
        HEADER_SUM_LOW: begin
          state <= HEADER_SUM_HIGH;
        end
        HEADER_SUM_HIGH: begin
          state <= HEADER_START;
        end
        default: begin
          state <= HEADER_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER_IDLE) begin
      fill_slice <= first_pending;
      header_key <= lookup_key[first_pending];
    end
    if (state == HEADER_COMPARE) begin
      header_word <= cache_header;
    end else if (cache_write) begin
      header_word <= fetched_header;
    end
  end

  // ==========================================================================
  // Fill start
  // ==========================================================================

  // The 40-bit payload address is summed over two cycles, low 20 bits
  // first, to keep a 35-bit carry chain out of one cycle.
  logic [L2_ADDR_W-1:0] payload_address;
  logic [20:0]          payload_low;

  always_ff @(posedge clk) begin
    payload_low     <= {1'b0, frame_base[14:0], 5'd0} + {1'b0, header_word[19:0]};
    payload_address <= {frame_base[34:15] + 20'(header_word[31:20]) + 20'(payload_low[20]), payload_low[19:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_start <= '0;
      fl_flush <= 1'b0;
    end else begin
      fl_start <= start_now;
      fl_flush <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER_START) begin
      fl_key       <= header_key;
      fl_start_bit <= {payload_address[4:0], 3'd0};
    end
  end

  // ==========================================================================
  // Payload line requests
  // ==========================================================================

  // A line is requested only against a free line in the slice's payload
  // buffer, and the buffer is empty again at every fill start.
  logic [3:0][CREDIT_W-1:0]    credits;
  logic [3:0][LINE_ADDR_W-1:0] line_address;
  logic [3:0]                  generation;
  logic [3:0]                  eligible;
  logic [1:0]                  last_grant;
  logic [1:0]                  pick;
  logic                        pick_valid;
  logic                        queue_room;
  logic                        tracker_full;
  logic                        header_request;
  logic [3:0]                  slice_granted;
  logic                        granted;
  logic [LINE_ADDR_W-1:0]      granted_address;

  for (genvar slice = 0; slice < 4; slice++) begin : g_eligible
    assign eligible[slice] = active[slice] & (credits[slice] != '0);
  end

  // Round robin from the slice after the last grant
  always_comb begin
    pick       = last_grant;
    pick_valid = 1'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (eligible[2'(last_grant + 2'(offset))]) begin
        pick       = 2'(last_grant + 2'(offset));
        pick_valid = 1'b1;
      end
    end
  end

  // Grants depend only on registered state, so l2_req_ready reaches nothing
  // but the request queue pointers.
  assign header_request  = state == HEADER_FETCH;
  assign header_granted  = queue_room & ~tracker_full & header_request;
  assign slice_granted   = (queue_room & ~tracker_full & ~header_request & pick_valid) ? (4'b0001 << pick) : 4'b0000;
  assign granted         = header_granted | (|slice_granted);
  assign granted_address = header_request ? header_key[KEY_W-1:3] : line_address[pick];

  for (genvar slice = 0; slice < 4; slice++) begin : g_fill
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[slice]    <= '0;
        generation[slice] <= 1'b0;
      end else if (start_now[slice]) begin
        credits[slice]    <= CREDIT_W'(PAYLOAD_LINES);
        generation[slice] <= ~generation[slice];
      end else begin
        credits[slice] <= credits[slice]
                        - CREDIT_W'(slice_granted[slice])
                        + CREDIT_W'(credit_q[slice] & active[slice]);
      end
    end

    // The late grant drives a clock gate instead of a load enable, which
    // would otherwise become the carry input of the incrementer. The upper
    // half steps on a registered carry, so no carry chain spans the word.
    localparam int LOW_W = LINE_ADDR_W / 2;

    logic                         address_clk;
    logic [LOW_W-1:0]             address_low;
    logic [LINE_ADDR_W-1:LOW_W]   address_high;
    logic                         low_full;
    logic [LINE_ADDR_W-1:0]       address;

    tmu_clock_gate u_address_gate (
      .clk       (clk),
      .enable    (start_now[slice] | slice_granted[slice]),
      .hold_open (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (start_now[slice]) begin
        address_low  <= payload_address[LOW_W+4:5];
        address_high <= payload_address[L2_ADDR_W-1:LOW_W+5];
        low_full     <= &payload_address[LOW_W+4:5];
      end else begin
        address_low  <= address_low + LOW_W'(1);
        address_high <= address_high + (LINE_ADDR_W-LOW_W)'(low_full);
        low_full     <= &address_low[LOW_W-1:1] & ~address_low[0];
      end
    end

    assign address = {address_high, address_low};
    assign line_address[slice] = address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (|slice_granted) begin
      last_grant <= pick;
    end
  end

  // ==========================================================================
  // L2 request queue
  // ==========================================================================

  logic [1:0][LINE_ADDR_W-1:0] request_address;
  logic                        request_write;
  logic                        request_read;
  logic [1:0]                  request_count;
  logic                        request_valid;
  logic                        request_taken;

  assign request_taken = l2_req_valid & l2_req_ready;
  assign queue_room    = request_count != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_read  <= 1'b0;
      request_count <= '0;
      request_valid <= 1'b0;
    end else begin
      request_write <= request_write ^ granted;
      request_read  <= request_read ^ request_taken;
      request_count <= request_count + 2'(granted) - 2'(request_taken);
      request_valid <= granted | (request_count == 2'd2) | (request_count == 2'd1 && !request_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      request_address[request_write] <= granted_address;
    end
  end

  // Both L2 handshake outputs take the synchronizer's last stage, so they
  // fall with the reset instead of at the next edge.
  assign l2_req_valid = request_valid & port_rst_n;
  assign l2_req_addr  = {request_address[request_read], 5'd0};

  // ==========================================================================
  // Line return
  // ==========================================================================

  logic rd_ready_q;
  logic line_fire;
  logic head_header;
  logic [1:0] head_slice;
  logic head_generation;
  logic [3:0] deliver;

  assign l2_rd_ready = rd_ready_q & port_rst_n;
  assign line_fire   = l2_rd_valid & l2_rd_ready;

  tmu_read_tracker u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .push            (granted),
    .push_header     (header_granted),
    .push_slice      (pick),
    .push_generation (generation[pick]),
    .pop             (line_fire),
    .head_header     (head_header),
    .head_slice      (head_slice),
    .head_generation (head_generation),
    .full            (tracker_full)
  );

  // A line is dropped when its fill has finished or been replaced. A fill
  // starts only in an inactive slice, so no line meets its fl_start.
  for (genvar slice = 0; slice < 4; slice++) begin : g_deliver
    assign deliver[slice] = line_fire & ~head_header & (head_slice == 2'(slice))
                          & (head_generation == generation[slice])
                          & active[slice];
  end

  // Kept apart: synthesis would otherwise merge it with the top's reset
  // copies, which load the same value.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ready_q <= 1'b0;
    end else begin
      rd_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_line_valid <= '0;
      header_line   <= 1'b0;
    end else begin
      fl_line_valid <= deliver;
      header_line   <= line_fire & head_header;
    end
  end

  always_ff @(posedge clk) begin
    fl_line <= l2_rd_data;
  end

endmodule
