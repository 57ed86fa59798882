module tb_texture_cache;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_texture_pkg::*;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] INVALIDATE = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] HIT_COUNT = 12'h00C;
  localparam logic [11:0] DECODE_COUNT = 12'h010;

  localparam logic [2:0] STATUS_IDLE = 3'b001;
  localparam logic [2:0] STATUS_BATCH = 3'b010;
  localparam logic [2:0] STATUS_FILL = 3'b100;

  // bounds stated by the bench
  localparam int INVALIDATE_BOUND = 600;
  localparam int INTAKE_OFF_BOUND = 10;
  // 29 waiters at 17 cycles each behind all-hit traffic, plus up to 200 cycles of
  // sorting, lookup, fill and replay, from the specification's starvation rule
  localparam int WAITING_BOUND = 700;
  localparam int HIT_LATENCY_LIMIT = 7;
  localparam int WORKLOAD_RATE_GOAL = 1000;
  localparam int STEADY_WINDOW = 8192;
  localparam int STALL_LIMIT = 4000;

  // entries per sorting array at the design's sizing; a longer tile spans two batches
  localparam int BATCH_QUADS = 32;

  // clocks and resets
  real period_ns = 1.0;
  logic gpu_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic gpu_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) gpu_clk = ~gpu_clk;
  end

  initial begin
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // design ports
  logic         quad_valid = 1'b0;
  logic         quad_ready;
  logic [30:0]  quad_block_address = '0;
  logic [63:0]  quad_texel_index = '0;
  logic         quad_end_of_batch = 1'b0;

  logic         texel_valid;
  logic         texel_ready;
  logic [11:0]  texel_quad_tag;
  logic [511:0] texel_data;

  logic         l1_req_valid;
  logic         l1_req_ready;
  logic [30:0]  l1_req_address;
  logic [7:0]   l1_req_tag;
  logic         l1_rsp_valid;
  logic         l1_rsp_ready;
  logic [63:0]  l1_rsp_block;
  logic [7:0]   l1_rsp_tag;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  int           generation;

  // a single slave on the bus sees its own HREADYOUT as HREADY
  assign ahb_hready = ahb_hreadyout;

  texture_cache dut (.*);

  tb_scoreboard scoreboard (
    .gpu_clk            (gpu_clk),
    .gpu_rst_n          (gpu_rst_n),
    .quad_valid         (quad_valid),
    .quad_ready         (quad_ready),
    .quad_block_address (quad_block_address),
    .quad_texel_index   (quad_texel_index),
    .quad_end_of_batch  (quad_end_of_batch),
    .texel_valid        (texel_valid),
    .texel_ready        (texel_ready),
    .texel_quad_tag     (texel_quad_tag),
    .texel_data         (texel_data),
    .l1_req_valid       (l1_req_valid),
    .l1_rsp_ready       (l1_rsp_ready),
    .generation         (generation)
  );

  tb_l1_model l1 (
    .clk         (gpu_clk),
    .reset_n     (gpu_rst_n),
    .generation  (generation),
    .req_valid   (l1_req_valid),
    .req_ready   (l1_req_ready),
    .req_address (l1_req_address),
    .req_tag     (l1_req_tag),
    .rsp_valid   (l1_rsp_valid),
    .rsp_ready   (l1_rsp_ready),
    .rsp_block   (l1_rsp_block),
    .rsp_tag     (l1_rsp_tag)
  );

  tb_filter_model filter (
    .clk         (gpu_clk),
    .texel_ready (texel_ready)
  );

  tb_ahb_master ahb (
    .hclk      (fabric_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // bus response, checked once the fabric domain has been reset
  bit fabric_reset_seen = 1'b0;

  always @(negedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_reset_seen <= 1'b1;
    end
    if (fabric_reset_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      bench_fail($sformatf("AHB: HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
    end
  end

  // quad driver
  typedef struct {
    logic [30:0] address;
    logic [63:0] texel_index;
    bit          end_of_batch;
  } quad_t;

  quad_t send_queue [$];
  int valid_percent = 100;

  always @(posedge gpu_clk) begin
    bit taken;
    taken = quad_valid && quad_ready && gpu_rst_n;
    if (taken) begin
      void'(send_queue.pop_front());
    end
    if (taken || !quad_valid) begin
      if (send_queue.size() > 0 && $urandom_range(99) < valid_percent) begin
        quad_valid <= 1'b1;
        quad_block_address <= send_queue[0].address;
        quad_texel_index <= send_queue[0].texel_index;
        quad_end_of_batch <= send_queue[0].end_of_batch;
      end else begin
        quad_valid <= 1'b0;
      end
    end
  end

  // watchdogs
  int unsigned cycle_limit = 40000;

  initial begin
    #1;
    #(real'(cycle_limit) * period_ns);
    bench_fail($sformatf("watchdog: the run passed %0d gpu cycles", cycle_limit));
  end

  initial begin
    forever begin
      #(1000.0 * period_ns);
      if (scoreboard.outstanding > 0 && scoreboard.cycle - scoreboard.last_progress_cycle > STALL_LIMIT) begin
        bench_fail($sformatf("watchdog: no quad accepted or returned for %0d cycles with %0d outstanding, %0d L1 requests open",
                             scoreboard.cycle - scoreboard.last_progress_cycle, scoreboard.outstanding, l1.busy_count()));
      end
    end
  end

  // blocks and quads

  int unsigned fresh_count = 0;

  function automatic logic [30:0] fresh_block(input logic [9:0] hash);
    fresh_count = fresh_count + 1;
    return address_with_hash(hash, 21'(fresh_count * 32'd1103515245));
  endfunction

  function automatic logic [30:0] random_block();
    return fresh_block(10'($urandom));
  endfunction

  function automatic quad_t make_quad(input logic [30:0] address, input bit end_of_batch = 1'b0);
    quad_t quad;
    quad.address = address;
    quad.texel_index = {$urandom, $urandom};
    quad.end_of_batch = end_of_batch;
    return quad;
  endfunction

  task automatic push_batch(input quad_t batch [$]);
    foreach (batch[i]) begin
      send_queue.push_back(batch[i]);
    end
  endtask

  task automatic push_blocks(input logic [30:0] blocks [$], input bit end_of_batch = 1'b1);
    quad_t batch [$];
    foreach (blocks[i]) begin
      batch.push_back(make_quad(blocks[i]));
    end
    batch[batch.size() - 1].end_of_batch = end_of_batch;
    push_batch(batch);
  endtask

  task automatic push_one(input logic [30:0] address);
    send_queue.push_back(make_quad(address, 1'b1));
  endtask

  task automatic step(input string text);
    $display("cycle %0d: %s", scoreboard.cycle, text);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge gpu_clk);
  endtask

  task automatic wait_drained(input int limit = 5000);
    int waited;
    waited = 0;
    forever begin
      @(negedge gpu_clk);
      if (send_queue.size() == 0 && !quad_valid && scoreboard.outstanding == 0 && l1.busy_count() == 0) begin
        break;
      end
      waited = waited + 1;
      if (waited > limit) begin
        bench_fail($sformatf("not drained after %0d cycles: %0d quads outstanding, %0d queued, %0d L1 requests open",
                             limit, scoreboard.outstanding, send_queue.size(), l1.busy_count()));
      end
    end
  endtask

  // block pools
  logic [30:0] warm_pool [$];
  logic [30:0] hot_pool [$];
  logic [30:0] history [$] [$];
  int set_cursor = 0;

  function automatic logic [30:0] pick(input logic [30:0] pool [$]);
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  function automatic logic [30:0] next_set_block(input logic [3:0] partial_tag);
    logic [30:0] address;
    address = fresh_block({partial_tag, 6'(set_cursor)});
    set_cursor = set_cursor + 1;
    return address;
  endfunction

  // blocks spread over every set, loaded before the traffic that hits them
  task automatic warm_up(input int per_set);
    logic [30:0] blocks [$];
    warm_pool.delete();
    for (int i = 0; i < 64 * per_set; i++) begin
      warm_pool.push_back(fresh_block({4'($urandom), 6'(i)}));
    end
    blocks = warm_pool;
    while (blocks.size() > 0) begin
      logic [30:0] batch [$];
      for (int i = 0; i < 64 && blocks.size() > 0; i++) begin
        batch.push_back(blocks.pop_front());
      end
      push_blocks(batch);
    end
    wait_drained();
  endtask

  function automatic void remember_hot(input logic [30:0] address);
    hot_pool.push_back(address);
    if (hot_pool.size() > 256) begin
      void'(hot_pool.pop_front());
    end
  endfunction

  // batch makers

  typedef enum int {
    STYLE_WORKLOAD,
    STYLE_HITS,
    STYLE_TILES,
    STYLE_RANDOM,
    STYLE_SLOW,
    STYLE_ONE_SET,
    STYLE_CLUSTERED
  } style_t;

  int batch_number = 0;
  int tile_sizes [12] = '{64, 10, 64, 10, 37, 1, 64, 23, 5, 48, 64, 10};
  int random_fresh_percent = 30;
  logic [5:0] one_set_index = 6'd33;

  function automatic int group_size();
    int draw;
    draw = $urandom_range(99);
    if (draw < 60) begin
      return 1;
    end
    if (draw < 80) begin
      return 2;
    end
    if (draw < 90) begin
      return 3;
    end
    return 4;
  endfunction

  // exactly 32 new blocks in every 64 quads, in groups of one to four quads; the other
  // quads hit blocks that were new two and three tiles earlier, which are resident
  task automatic make_workload_batch(output quad_t batch [$]);
    logic [30:0] fresh [$];
    logic [30:0] pool [$];
    logic [30:0] address;
    int remaining;
    int quads;

    batch.delete();
    remaining = 64;
    for (int j = 0; j < 32; j++) begin
      quads = group_size();
      if (quads > remaining - (31 - j)) begin
        quads = remaining - (31 - j);
      end
      address = next_set_block(4'($urandom));
      fresh.push_back(address);
      repeat (quads) begin
        batch.push_back(make_quad(address));
      end
      remaining = remaining - quads;
    end

    if (history.size() >= 3) begin
      pool = {history[history.size() - 2], history[history.size() - 3]};
    end else begin
      pool = fresh;
    end
    repeat (remaining) begin
      batch.push_back(make_quad(pick(pool)));
    end
    batch.shuffle();
    batch[63].end_of_batch = 1'b1;

    history.push_back(fresh);
    if (history.size() > 8) begin
      void'(history.pop_front());
    end
  endtask

  // alternating orders: new blocks of one quad sort ahead of the hits in one batch and
  // behind them in the next, so that the hits of two batches meet at every second boundary.
  // A tile is one full batch, because a split tile would mix the two halves.
  task automatic make_clustered_batch(output quad_t batch [$]);
    logic [30:0] fresh [$];
    logic [30:0] pool [$];
    bit hits_last;

    batch.delete();
    hits_last = (batch_number % 2 == 0);
    pool = history[history.size() - 3];
    for (int j = 0; j < BATCH_QUADS / 2; j++) begin
      fresh.push_back(next_set_block(hits_last ? 4'($urandom_range(7)) : 4'($urandom_range(15, 8))));
      batch.push_back(make_quad(fresh[j]));
      batch.push_back(make_quad(pool[j]));
    end
    batch.shuffle();
    batch[BATCH_QUADS - 1].end_of_batch = 1'b1;
    history.push_back(fresh);
    if (history.size() > 8) begin
      void'(history.pop_front());
    end
  endtask

  task automatic make_random_batch(output quad_t batch [$]);
    int length;
    int draw;
    bit chained;
    logic [30:0] address;

    batch.delete();
    draw = $urandom_range(99);
    chained = (draw < 10);
    if (chained) begin
      length = $urandom_range(8, 1);
    end else if (draw < 40) begin
      length = 64;
    end else if (draw < 85) begin
      length = $urandom_range(63, 1);
    end else begin
      length = $urandom_range(140, 65);
    end

    for (int i = 0; i < length; i++) begin
      if (hot_pool.size() == 0 || $urandom_range(99) < random_fresh_percent) begin
        address = random_block();
        remember_hot(address);
      end else if ($urandom_range(3) == 0 && batch.size() > 0) begin
        address = batch[batch.size() - 1].address;
      end else begin
        address = pick(hot_pool);
      end
      batch.push_back(make_quad(address, chained));
    end
    batch[length - 1].end_of_batch = 1'b1;
  endtask

  task automatic make_batch(input style_t style, output quad_t batch [$]);
    int length;

    batch.delete();
    case (style)
      STYLE_WORKLOAD: begin
        make_workload_batch(batch);
      end
      STYLE_CLUSTERED: begin
        make_clustered_batch(batch);
      end
      STYLE_RANDOM: begin
        make_random_batch(batch);
      end
      STYLE_HITS, STYLE_TILES: begin
        length = (style == STYLE_TILES) ? tile_sizes[batch_number % 12] : 64;
        for (int i = 0; i < length; i++) begin
          batch.push_back(make_quad(pick(warm_pool)));
        end
        batch[length - 1].end_of_batch = 1'b1;
      end
      STYLE_SLOW: begin
        for (int i = 0; i < 4; i++) begin
          batch.push_back(make_quad(random_block()));
        end
        for (int i = 0; i < 60; i++) begin
          batch.push_back(make_quad(pick(warm_pool)));
        end
        batch.shuffle();
        batch[63].end_of_batch = 1'b1;
      end
      default: begin
        length = $urandom_range(70, 1);
        for (int i = 0; i < length; i++) begin
          batch.push_back(make_quad(pick(hot_pool)));
        end
        batch[length - 1].end_of_batch = 1'b1;
      end
    endcase
    batch_number = batch_number + 1;
  endtask

  // background traffic
  int feeder_id = 0;
  style_t feed_style;

  task automatic feeder(input int id);
    quad_t batch [$];
    while (id == feeder_id) begin
      if (send_queue.size() < 96) begin
        make_batch(feed_style, batch);
        push_batch(batch);
      end
      @(posedge gpu_clk);
    end
  endtask

  task automatic start_feeder(input style_t style);
    int id;
    feed_style = style;
    feeder_id = feeder_id + 1;
    id = feeder_id;
    fork
      feeder(id);
    join_none
  endtask

  task automatic stop_feeder();
    feeder_id = feeder_id + 1;
  endtask

  // rates over a window of rising edges, per 1,000 cycles
  task automatic measure_rates(input int window, output int input_rate, output int output_rate);
    int unsigned accepted_start;
    int unsigned returned_start;
    int unsigned requests_start;
    @(negedge gpu_clk);
    accepted_start = scoreboard.accepted_total;
    returned_start = scoreboard.returned_total;
    requests_start = l1.request_count;
    repeat (window) @(negedge gpu_clk);
    input_rate = int'(64'(scoreboard.accepted_total - accepted_start) * 1000 / 64'(window));
    output_rate = int'(64'(scoreboard.returned_total - returned_start) * 1000 / 64'(window));
    $display("%0d quads in, %0d out and %0d L1 requests in %0d cycles", scoreboard.accepted_total - accepted_start,
             scoreboard.returned_total - returned_start, l1.request_count - requests_start, window);
  endtask

  // registers

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    ahb.read(address, value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb.read(address, value);
    if (value !== expected) begin
      bench_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  // counters and status are published copies, so they are read after the block has been quiet
  task automatic read_counters(output logic [31:0] hits, output logic [31:0] decodes);
    wait_cycles(64);
    ahb.read(HIT_COUNT, hits);
    ahb.read(DECODE_COUNT, decodes);
  endtask

  task automatic expect_counters(input logic [31:0] hits, input logic [31:0] decodes, input string what);
    logic [31:0] hit_value;
    logic [31:0] decode_value;
    read_counters(hit_value, decode_value);
    if (hit_value != hits || decode_value != decodes) begin
      bench_fail($sformatf("%s: HIT_COUNT %0d DECODE_COUNT %0d, expected %0d and %0d",
                           what, hit_value, decode_value, hits, decodes));
    end
  endtask

  task automatic expect_status(input logic [2:0] expected, input string what);
    wait_cycles(64);
    expect_register(STATUS, {29'b0, expected}, what);
  endtask

  // the memory moves to a new generation before the write, so a line kept across the
  // invalidate returns texels that no longer match
  task automatic invalidate(input int bound, output int cycles);
    int unsigned start;
    scoreboard.new_generation();
    start = scoreboard.cycle;
    ahb.write(INVALIDATE, 32'h1);
    wait_invalidate_done(bound, start);
    cycles = int'(scoreboard.cycle - start);
  endtask

  task automatic wait_invalidate_done(input int bound, input int unsigned start);
    logic [31:0] value;
    do begin
      ahb.read(INVALIDATE, value);
      if (scoreboard.cycle - start > bound) begin
        bench_fail($sformatf("invalidate still pending after %0d gpu cycles", scoreboard.cycle - start));
      end
    end while (value[0]);
    scoreboard.invalidate_complete();
  endtask

  // resets, released away from the clock edges

  task automatic gpu_reset(input int cycles);
    @(posedge gpu_clk);
    #(period_ns * real'($urandom_range(90, 10)) / 100.0);
    gpu_rst_n = 1'b0;
    repeat (cycles) @(posedge gpu_clk);
    #(period_ns * real'($urandom_range(90, 10)) / 100.0);
    gpu_rst_n = 1'b1;
  endtask

  task automatic initial_reset();
    gpu_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait_cycles(10);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(negedge gpu_clk);
    gpu_rst_n = 1'b1;
    wait_cycles(10);
  endtask

  // hit latency of isolated all-hit batches

  int longest_hit_latency = 0;

  // the end-of-batch quad accepted at edge E closes the batch at E+2 and the key of rank k
  // pops at E+3+k, so the latency of a hit is its output edge less its pop edge
  task automatic isolated_hit_batch(input logic [30:0] blocks [$]);
    logic [15:0] keys [$];
    int pop_edge [int unsigned];
    int unsigned end_edge;
    int rank;
    int latency;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    logic [31:0] decodes;

    wait_drained();
    read_counters(hits_before, decodes);
    wait_cycles(16);
    scoreboard.clear_records();
    scoreboard.recording = 1'b1;
    push_blocks(blocks);
    wait_drained();
    scoreboard.recording = 1'b0;
    read_counters(hits_after, decodes);
    if (hits_after - hits_before != blocks.size()) begin
      bench_fail($sformatf("isolated batch of %0d quads made %0d hits", blocks.size(), hits_after - hits_before));
    end

    end_edge = scoreboard.accept_records[scoreboard.accept_records.size() - 1].accept_cycle;
    foreach (scoreboard.accept_records[i]) begin
      keys.push_back({block_hash(scoreboard.accept_records[i].address), 6'(i)});
    end
    foreach (keys[i]) begin
      rank = 0;
      foreach (keys[j]) begin
        if (keys[j] < keys[i]) begin
          rank = rank + 1;
        end
      end
      pop_edge[scoreboard.accept_records[i].count] = int'(end_edge) + 3 + rank;
    end
    foreach (scoreboard.return_records[i]) begin
      latency = int'(scoreboard.return_records[i].return_cycle) - pop_edge[scoreboard.return_records[i].count];
      if (latency > longest_hit_latency) begin
        longest_hit_latency = latency;
      end
    end
  endtask

  // Line buffer reuse. A block is decoded into a free line buffer: one that is empty, or whose
  // line has been written to the line store, so that quads still waiting on it can replay
  // from the line store instead. A buffer that is decoding or holds an unwritten line is never
  // free. Each round starts from a gpu reset and steers the four buffers, through the order of
  // misses and the set's round-robin victims, into this case: three buffers decode or wait
  // for their line store write behind all-hit traffic, the fourth holds a written line that a
  // dozen waiting quads still read, and a fifth block arrives. Taking any buffer but the fourth
  // loses a line that is being decoded or not yet written, and the scoreboard sees wrong texels
  // or the stall watchdog a quad that never returns. The window depends on the L1 latency,
  // so the rounds sweep it.
  task automatic buffer_reuse_round(input int latency);
    logic [30:0] set_blocks [$];
    logic [30:0] hit_blocks [$];
    logic [30:0] stream [$];
    logic [30:0] waited;
    quad_t batch [$];

    gpu_reset(4);
    wait_cycles(64);
    l1.set_latency(latency, latency, 1'b0);

    // four new blocks of set 40 take the four empty buffers
    for (int i = 0; i < 4; i++) begin
      set_blocks.push_back(fresh_block({4'(1 + i), 6'd40}));
    end
    push_blocks(set_blocks);
    wait_drained();

    // lines for the hits, in sets 0 to 15 under partial tags 1 and 15
    for (int tag = 1; tag <= 15; tag += 14) begin
      for (int i = 0; i < 16; i++) begin
        hit_blocks.push_back(fresh_block({4'(tag), 6'(i)}));
      end
    end
    push_blocks(hit_blocks);
    wait_drained();

    // five misses in an idle block, two of them in set 40, the last with twelve quads
    stream.push_back(fresh_block({4'd0, 6'd50}));
    stream.push_back(fresh_block({4'd0, 6'd51}));
    stream.push_back(fresh_block({4'd5, 6'd40}));
    stream.push_back(fresh_block({4'd6, 6'd40}));
    waited = fresh_block({4'd7, 6'd52});
    repeat (12) stream.push_back(waited);
    push_blocks(stream);

    // all-hit traffic with four more misses of set 40 sorted into it, whose victims are the
    // lines of set 40 that the buffers hold
    batch.delete();
    for (int i = 0; i < 4; i++) begin
      batch.push_back(make_quad(hit_blocks[i]));
    end
    for (int i = 0; i < 4; i++) begin
      batch.push_back(make_quad(fresh_block({4'(8 + i), 6'd40})));
    end
    for (int i = 0; i < 24; i++) begin
      batch.push_back(make_quad(hit_blocks[16 + i % 16]));
    end
    batch[31].end_of_batch = 1'b1;
    push_batch(batch);
    for (int tile = 0; tile < 2; tile++) begin
      batch.delete();
      for (int i = 0; i < 32; i++) begin
        batch.push_back(make_quad(hit_blocks[i]));
      end
      batch[31].end_of_batch = 1'b1;
      push_batch(batch);
    end
    wait_drained();
  endtask

  // directed: hits, misses, colliding hashes, a response to an idle line, DR-3, DR-4 and line
  // buffer reuse

  task automatic test_directed();
    logic [30:0] blocks [$];
    logic [30:0] passes [$];
    logic [30:0] colliding [$];
    logic [30:0] hit_blocks [$];
    logic [30:0] batch [$];
    logic [30:0] first;
    logic [30:0] last;
    logic [5:0] set;
    logic [31:0] hits;
    logic [31:0] hits_now;
    logic [31:0] decodes;
    logic [30:0] resident [$];
    int unsigned requests;
    int cycles;

    step("misses then hits");
    for (int i = 0; i < 16; i++) begin
      blocks.push_back(fresh_block({4'($urandom), 6'(i)}));
    end
    passes = {blocks, blocks, blocks};
    passes.shuffle();
    push_blocks(passes);
    wait_drained();
    read_counters(hits, decodes);
    if (decodes != 16) begin
      bench_fail($sformatf("16 new blocks gave DECODE_COUNT %0d", decodes));
    end
    requests = l1.request_count;
    push_blocks(passes);
    wait_drained();
    expect_counters(hits + 48, 16, "48 hits on resident lines");
    if (l1.request_count != requests) begin
      bench_fail("hits on resident lines sent L1 requests");
    end

    step("responses to lines with no fill in flight are dropped");
    for (int i = 0; i < 8; i++) begin
      l1.inject_spurious(8'($urandom));
    end
    wait_drained();
    push_blocks(passes);
    wait_drained();
    read_counters(hits_now, decodes);
    if (hits_now != hits + 96) begin
      bench_fail($sformatf("48 hits after dropped responses raised HIT_COUNT by %0d", hits_now - hits - 48));
    end

    step("one 10-bit hash for three blocks, and two more blocks in the set");
    colliding.delete();
    for (int i = 0; i < 3; i++) begin
      colliding.push_back(fresh_block({4'd5, 6'd50}));
    end
    colliding.push_back(fresh_block({4'd9, 6'd50}));
    colliding.push_back(fresh_block({4'd2, 6'd50}));
    batch = {colliding, colliding, colliding[0:2], colliding[0:2]};
    push_blocks(batch);
    wait_drained();
    push_blocks(batch);
    wait_drained();

    step("resident hits in sets 0 to 39, partial tags below 15");
    hit_blocks.delete();
    for (int i = 0; i < 40; i++) begin
      hit_blocks.push_back(fresh_block({4'(i % 15), 6'(i)}));
    end
    push_blocks(hit_blocks);
    wait_drained();

    step("DR-3: the second lookup of a new block sweeps across its fill");
    for (int latency = 8; latency <= 9; latency++) begin
      l1.set_latency(latency, latency, 1'b0);
      for (int count = 0; count <= 40; count++) begin
        first = fresh_block({4'hF, 6'(40 + count % 24)});
        batch.delete();
        batch.push_back(first);
        push_blocks(batch);
        batch.delete();
        for (int i = 0; i < count; i++) begin
          batch.push_back(hit_blocks[i]);
        end
        batch.shuffle();
        batch.push_back(first);
        push_blocks(batch);
        wait_drained();
      end
    end

    step("DR-4: four new lines fill one set while a fifth block of the set waits for a way");
    l1.set_latency(4, 12, 1'b1);
    for (int round = 0; round < 24; round++) begin
      set = 6'(40 + round);
      blocks.delete();
      for (int i = 1; i <= 4; i++) begin
        blocks.push_back(fresh_block({4'(i), set}));
      end
      last = fresh_block({4'd14, set});
      batch = blocks;
      foreach (hit_blocks[i]) begin
        if (i % 15 >= 5 && i % 15 <= 13 && batch.size() < 4 + round) begin
          batch.push_back(hit_blocks[i]);
        end
      end
      batch.push_back(last);
      push_blocks(batch);
      batch = {blocks, last};
      push_blocks(batch);
      wait_drained();
    end
    l1.set_latency(24, 24, 1'b0);

    step("six blocks of one hash, more than the ways of the set");
    colliding.delete();
    for (int i = 0; i < 6; i++) begin
      colliding.push_back(fresh_block({4'd11, 6'd51}));
    end
    batch = {colliding, colliding};
    push_blocks(batch);
    push_blocks(batch);
    wait_drained();

    // Each pass gives every set one block under a partial tag of its own, so that no lookup
    // reads a tag macro and every buffered tag write drains at once. Tiles of 16 keep the
    // wait list short.
    step("four blocks in every set of an empty cache all stay resident");
    invalidate(INVALIDATE_BOUND, cycles);
    resident.delete();
    for (int way = 0; way < 4; way++) begin
      for (int tile = 0; tile < 4; tile++) begin
        blocks.delete();
        for (int index = 16 * tile; index < 16 * tile + 16; index++) begin
          blocks.push_back(fresh_block({4'(way), 6'(index)}));
        end
        push_blocks(blocks);
        wait_drained();
        resident = {resident, blocks};
      end
    end
    read_counters(hits, decodes);
    requests = l1.request_count;
    resident.shuffle();
    push_blocks(resident);
    wait_drained();
    if (l1.request_count != requests) begin
      bench_fail($sformatf("%0d of 256 blocks, four in each set, were fetched again", l1.request_count - requests));
    end
    expect_counters(hits + 256, decodes, "256 blocks, four in each set");

    step("a line buffer taken for a new block while the other three decode or wait to be written");
    for (int latency = 10; latency <= 14; latency += 2) begin
      buffer_reuse_round(latency);
    end
    l1.set_latency(24, 24, 1'b0);
  endtask

  // random traffic with backpressure on both outputs

  task automatic test_random(input int seed);
    int quads;
    if (seed % 2 == 1) begin
      filter.set_random(70);
      l1.set_ready_random(60);
      l1.set_latency(1, 60, 1'b1);
      valid_percent = 90;
      quads = 3000;
    end else begin
      filter.set_bursts(60, 200);
      l1.set_ready_bursts(40, 150);
      l1.set_latency(1, 120, 1'b1);
      valid_percent = 100;
      random_fresh_percent = 45;
      quads = 2500;
    end
    start_feeder(STYLE_RANDOM);
    wait (scoreboard.accepted_total >= quads);
    stop_feeder();
    wait_drained(8000);
    valid_percent = 100;
    filter.set_random(100);
    l1.set_ready_random(100);
  endtask

  // DR-1: tiles of unequal length, all hits

  task automatic test_batches();
    int input_rate;
    int output_rate;
    int rate;
    warm_up(2);
    batch_number = 0;
    start_feeder(STYLE_TILES);
    wait_cycles(400);
    measure_rates(STEADY_WINDOW, input_rate, output_rate);
    stop_feeder();
    wait_drained();
    rate = (input_rate < output_rate) ? input_rate : output_rate;
    $display("unequal tiles: input %0d, output %0d quads per 1000 cycles", input_rate, output_rate);
    $display("FIGURE unequal_tiles_quads_per_kcycle %0d", rate);
    if (rate < WORKLOAD_RATE_GOAL) begin
      bench_fail($sformatf("unequal tiles of hits ran at %0d quads per 1000 cycles, below %0d",
                           rate, WORKLOAD_RATE_GOAL));
    end
  endtask

  // DR-2 and the invalidate race

  task automatic test_invalidate();
    logic [30:0] old_blocks [$];
    logic [30:0] chosen [$];
    int old_requests [$];
    int cycles;
    logic [31:0] value;
    logic [31:0] hits;
    logic [31:0] decodes;
    int unsigned returned;
    int unsigned accepted;
    int unsigned start;

    step("under sustained traffic at one new block per two quads");
    start_feeder(STYLE_WORKLOAD);
    wait_cycles(1500);
    invalidate(INVALIDATE_BOUND, cycles);
    $display("invalidate under traffic done after %0d gpu cycles", cycles);
    wait_cycles(500);
    stop_feeder();
    wait_drained();

    // the traffic uses one block of each set, and the other resident block must miss afterwards
    step("all-hit traffic in the pipeline when the invalidate is written");
    warm_up(2);
    old_blocks = warm_pool[64:127];
    warm_pool = warm_pool[0:63];
    start_feeder(STYLE_HITS);
    wait_cycles(300);
    invalidate(INVALIDATE_BOUND, cycles);
    $display("invalidate under hits done after %0d gpu cycles", cycles);
    wait_cycles(300);
    stop_feeder();
    wait_drained();
    foreach (old_blocks[i]) begin
      old_requests.push_back(l1.requests_for(old_blocks[i]));
    end
    read_counters(hits, decodes);
    push_blocks(old_blocks);
    wait_drained();
    foreach (old_blocks[i]) begin
      if (l1.requests_for(old_blocks[i]) != old_requests[i] + 1) begin
        bench_fail($sformatf("block %h, resident before the invalidate, hit after it", old_blocks[i]));
      end
    end
    expect_counters(hits, decodes + 64, "64 blocks resident before the invalidate");

    step("a tile left open, then intake disabled and an invalidate at once");
    chosen = {warm_pool[0:9], old_blocks[0:4]};
    for (int i = 0; i < 5; i++) begin
      chosen.push_back(random_block());
    end
    returned = scoreboard.returned_total;
    push_blocks(chosen, 1'b0);
    wait_cycles(96);
    if (scoreboard.outstanding != 20 || scoreboard.returned_total != returned) begin
      bench_fail($sformatf("open tile: %0d of 20 quads outstanding, %0d returned",
                           scoreboard.outstanding, scoreboard.returned_total - returned));
    end
    ahb.write(CONTROL, 32'h2);
    start = scoreboard.cycle;
    while (quad_ready) begin
      @(negedge gpu_clk);
      if (scoreboard.cycle - start > INTAKE_OFF_BOUND) begin
        bench_fail($sformatf("quad_ready still high %0d cycles after intake was disabled", INTAKE_OFF_BOUND));
      end
    end
    invalidate(INVALIDATE_BOUND, cycles);
    $display("invalidate with intake disabled done after %0d gpu cycles", cycles);
    wait_drained();

    step("quads offered while intake is disabled wait for the enable");
    accepted = scoreboard.accepted_total;
    push_blocks(chosen);
    wait_cycles(200);
    if (scoreboard.accepted_total != accepted) begin
      bench_fail("quads accepted while intake was disabled");
    end
    ahb.write(CONTROL, 32'h3);
    wait_drained();
    read_register(CONTROL, value);
  endtask

  // DR-10: a miss burst, then a long run of hits

  task automatic test_starvation();
    quad_t batch [$];
    warm_up(2);
    for (int i = 0; i < 35; i++) begin
      batch.push_back(make_quad(warm_pool[i]));
    end
    for (int i = 0; i < 29; i++) begin
      batch.push_back(make_quad(fresh_block({4'hF, 6'(35 + i)})));
    end
    batch.shuffle();
    batch[63].end_of_batch = 1'b1;
    scoreboard.longest_latency = 0;
    push_batch(batch);
    start_feeder(STYLE_HITS);
    wait_cycles(3000);
    stop_feeder();
    wait_drained();
    $display("longest quad latency behind the miss burst: %0d cycles", scoreboard.longest_latency);
    if (scoreboard.longest_latency > WAITING_BOUND) begin
      bench_fail($sformatf("a quad took %0d cycles, more than %0d, behind all-hit traffic",
                           scoreboard.longest_latency, WAITING_BOUND));
    end

    // the gap between the waves sweeps the second wave's fills across the writes and
    // replays of the first, so that the line buffers are reclaimed in many orders
    step("two waves of misses behind all-hit traffic");
    for (int gap = 0; gap < 64; gap += 4) begin
      batch.delete();
      for (int wave = 0; wave < 2; wave++) begin
        for (int i = 0; i < 4; i++) begin
          logic [30:0] address;
          address = random_block();
          repeat (3) batch.push_back(make_quad(address));
        end
        repeat ((wave == 0) ? gap : 200) batch.push_back(make_quad(pick(warm_pool)));
      end
      batch[batch.size() - 1].end_of_batch = 1'b1;
      push_batch(batch);
      wait_drained();
    end
  endtask

  // DR-6: sets whose reads keep the tag write buffers full, and one set under random traffic

  task automatic test_one_set();
    logic [30:0] resident [9] [$];
    logic [30:0] batch [$];
    logic [30:0] newest [$];
    logic [30:0] miss;
    int unsigned requests;

    // Eight sets are filled under one partial tag, so that every lookup in them reads all
    // four ways and no tag write drains. They are loaded one block at a time, which leaves
    // their round-robin pointers equal, so each pair of sets in a round queues two writes
    // on one way.
    step("second tag writes queued behind reads of their way");
    for (int way = 0; way < 4; way++) begin
      for (int index = 0; index < 8; index++) begin
        push_one(fresh_block({4'd9, 6'(40 + index)}));
        wait_drained();
      end
    end
    for (int round = 0; round < 2; round++) begin
      newest.delete();
      batch.delete();
      for (int index = 0; index < 8; index++) begin
        newest.push_back(fresh_block({4'd9, 6'(40 + index)}));
        batch = {batch, newest[index], newest[index], newest[index]};
      end
      requests = l1.request_count;
      push_blocks(batch);
      wait_drained();
      push_blocks(newest);
      wait_drained();
      if (l1.request_count - requests != 8) begin
        bench_fail($sformatf("8 new blocks, each looked up four times, made %0d L1 requests",
                             l1.request_count - requests));
      end
    end

    step("nine sets, a miss between hits in each");
    batch.delete();
    for (int s = 0; s < 9; s++) begin
      for (int w = 0; w < 4; w++) begin
        resident[s].push_back(fresh_block({4'd7, 6'(10 + s)}));
        batch.push_back(resident[s][w]);
      end
    end
    push_blocks(batch);
    wait_drained();

    for (int pass = 0; pass < 6; pass++) begin
      if (pass >= 4) begin
        filter.set_random(60);
      end
      batch.delete();
      for (int s = 0; s < 9; s++) begin
        miss = fresh_block({4'd7, 6'(10 + s)});
        batch = {batch, resident[s][0], resident[s][1], miss, resident[s][2], resident[s][3],
                 resident[s][0], resident[s][1]};
        resident[s][pass % 4] = miss;
      end
      push_blocks(batch);
      wait_drained();
    end

    step("random traffic on twelve blocks of one set");
    hot_pool.delete();
    for (int i = 0; i < 12; i++) begin
      hot_pool.push_back(fresh_block({(i < 6) ? 4'd3 : 4'($urandom), one_set_index}));
    end
    filter.set_random(70);
    l1.set_ready_random(70);
    l1.set_latency(4, 40, 1'b1);
    start_feeder(STYLE_ONE_SET);
    wait (scoreboard.accepted_total >= 1200);
    stop_feeder();
    wait_drained();
    filter.set_random(100);
    l1.set_ready_random(100);
  endtask

  // DR-7: a slow L1 keeps many quads outstanding while the tag count wraps

  task automatic test_slow_l1();
    quad_t batch [$];
    l1.set_latency(150, 400, 1'b1);
    warm_up(2);
    for (int i = 0; i < 300; i++) begin
      batch.push_back(make_quad((i % 2 == 0) ? random_block() : pick(warm_pool), 1'b1));
    end
    push_batch(batch);
    start_feeder(STYLE_SLOW);
    wait (scoreboard.accepted_total >= 4600);
    stop_feeder();
    wait_drained();
    $display("slow L1: %0d quads, at most %0d outstanding", scoreboard.accepted_total, scoreboard.most_outstanding);
    l1.set_latency(24, 24, 1'b0);
  endtask

  // DR-5: each reset alone in mid-traffic, with an access in the first cycle after it

  task automatic test_resets();
    logic [31:0] reads [$];
    int unsigned accepted;
    int first_good;
    int cycles;

    filter.set_random(50);
    l1.set_latency(10, 40, 1'b1);
    l1.set_ready_random(80);
    start_feeder(STYLE_RANDOM);

    step("gpu reset, three times");
    for (int round = 0; round < 3; round++) begin
      wait_cycles(600);
      if (round == 1) begin
        l1.hold = 1'b1;
        wait_cycles(100);
        scoreboard.new_generation();
        ahb.write(INVALIDATE, 32'h1);
        expect_register(INVALIDATE, 32'h1, "invalidate held by an outstanding fill");
      end
      fork
        gpu_reset(4 + 6 * round);
        begin
          wait (!gpu_rst_n);
          expect_register(CONTROL, 32'h3, "CONTROL read during a gpu reset");
        end
      join
      l1.hold = 1'b0;
      if (round == 1) begin
        wait_invalidate_done(INVALIDATE_BOUND, scoreboard.cycle);
      end
    end
    wait_cycles(600);
    stop_feeder();
    wait_drained(8000);

    step("counters restart from zero, and the first quad gets tag 0");
    filter.set_random(100);
    gpu_reset(4);
    push_one(random_block());
    wait_drained();
    expect_counters(0, 1, "counters after a gpu reset");

    // behind all-hit traffic a decoded line waits up to 16 cycles for a free slot, so a reset
    // a few fills into a miss burst finds line buffers reserved, half written or held
    step("gpu reset while decoded lines wait for a free slot");
    l1.set_latency(24, 24, 1'b0);
    l1.set_ready_random(100);
    for (int round = 0; round < 6; round++) begin
      int unsigned responses;
      warm_up(1);
      responses = l1.response_count;
      for (int i = 0; i < 24; i++) begin
        push_one(random_block());
      end
      start_feeder(STYLE_HITS);
      wait (l1.response_count >= responses + 2 + 2 * round);
      wait_cycles(round % 3);
      gpu_reset(4);
      stop_feeder();
      wait_drained(8000);
      expect_status(STATUS_IDLE, "STATUS after a gpu reset with fills in the line buffers");
      invalidate(INVALIDATE_BOUND, cycles);
    end
    l1.set_latency(10, 40, 1'b1);

    // in test mode the pin drives the gpu reset directly, as in a capture cycle; the reset
    // is held for ten edges so that the decoder's latency checks see no block across it
    step("gpu reset in test mode, traffic running");
    test_mode = 1'b1;
    start_feeder(STYLE_RANDOM);
    wait_cycles(300);
    gpu_reset(10);
    wait_cycles(300);
    stop_feeder();
    wait_drained(8000);
    test_mode = 1'b0;
    expect_status(STATUS_IDLE, "STATUS after a gpu reset in test mode");

    step("fabric reset alone, traffic running");
    start_feeder(STYLE_RANDOM);
    wait_cycles(300);
    ahb.write(CONTROL, 32'h1);
    expect_register(CONTROL, 32'h1, "counter enable cleared");
    @(posedge fabric_clk);
    #0.7;
    fabric_rst_n = 1'b0;
    accepted = scoreboard.accepted_total;
    expect_register(CONTROL, 32'h0, "read during fabric reset");
    ahb.write(CONTROL, 32'h0);
    expect_register(INVALIDATE, 32'h0, "read during fabric reset");
    wait_cycles(40);
    if (scoreboard.accepted_total == accepted) begin
      bench_fail($sformatf("no quad accepted during a fabric reset, %0d outstanding, last progress %0d cycles earlier",
                           scoreboard.outstanding, scoreboard.cycle - scoreboard.last_progress_cycle));
    end
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    ahb.burst(CONTROL, 1'b0, 32'h0, 6, reads);
    first_good = -1;
    foreach (reads[i]) begin
      if (reads[i] != 32'h0 && reads[i] != 32'h3) begin
        bench_fail($sformatf("CONTROL read %0d after fabric reset returned 0x%08h", i, reads[i]));
      end
      if (first_good < 0 && reads[i] == 32'h3) begin
        first_good = i;
      end
      if (first_good >= 0 && reads[i] != 32'h3) begin
        bench_fail("CONTROL returned to 0 after reading its reset value");
      end
    end
    if (first_good < 0 || first_good > 3) begin
      bench_fail("CONTROL not readable within four transfers of the fabric reset release");
    end

    step("fabric reset with an invalidate pending, then a write in the first cycle");
    l1.hold = 1'b1;
    wait_cycles(100);
    scoreboard.new_generation();
    ahb.write(INVALIDATE, 32'h1);
    expect_register(INVALIDATE, 32'h1, "invalidate held by an outstanding fill");
    @(posedge fabric_clk);
    #0.4;
    fabric_rst_n = 1'b0;
    repeat (5) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    ahb.burst(CONTROL, 1'b1, 32'h1, 4, reads);
    expect_register(CONTROL, 32'h1, "write in the first cycles after fabric reset");
    expect_register(INVALIDATE, 32'h0, "pending flag after fabric reset");
    l1.hold = 1'b0;
    ahb.write(CONTROL, 32'h3);
    wait_cycles(200);
    invalidate(INVALIDATE_BOUND, cycles);
    wait_cycles(300);
    stop_feeder();
    wait_drained(8000);
  endtask

  // registers and counters

  task automatic test_registers();
    logic [30:0] blocks [$];
    logic [30:0] passes [$];
    logic [31:0] value;
    logic [31:0] hits;
    logic [31:0] decodes;
    int unsigned accepted;
    int unsigned start;
    int cycles;

    step("reset values and decoding");
    expect_register(CONTROL, 32'h3, "CONTROL reset value");
    expect_register(INVALIDATE, 32'h0, "INVALIDATE reset value");
    expect_status(STATUS_IDLE, "STATUS after reset");
    expect_register(HIT_COUNT, 32'h0, "HIT_COUNT reset value");
    expect_register(DECODE_COUNT, 32'h0, "DECODE_COUNT reset value");
    expect_register(12'h014, 32'h0, "unused offset");
    expect_register(12'h018, 32'h0, "unused offset");
    expect_register(12'h01C, 32'h0, "unused offset");
    expect_register(12'h020, 32'h0, "offset with HADDR[5] set");
    expect_register(12'h40C, 32'h0, "offset with HADDR[10] set");
    expect_register(12'h800, 32'h0, "offset with HADDR[11] set");
    ahb.write(12'h020, 32'h0);
    ahb.write(12'h100, 32'h0);
    expect_register(CONTROL, 32'h3, "writes outside the register block");

    step("transfers that must be ignored, and sizes that act as words");
    ahb.write(CONTROL, 32'h0, 3'd2, 1'b0);
    expect_register(CONTROL, 32'h3, "write with HSEL low");
    ahb.write(CONTROL, 32'h0, 3'd2, 1'b1, 2'b00);
    expect_register(CONTROL, 32'h3, "IDLE transfer");
    ahb.write(CONTROL, 32'h1, 3'd0);
    expect_register(CONTROL, 32'h1, "byte write");
    ahb.write(CONTROL, 32'h3, 3'd1);
    expect_register(CONTROL, 32'h3, "halfword write");
    ahb.write(CONTROL, 32'h2, 3'd2, 1'b1, 2'b11);
    expect_register(CONTROL, 32'h2, "SEQ transfer");
    ahb.write_then_read(CONTROL, 32'h1, CONTROL, value);
    if (value != 32'h1) begin
      bench_fail($sformatf("read in the data phase of a CONTROL write returned 0x%08h", value));
    end
    ahb.write(CONTROL, 32'h3);
    ahb.write(STATUS, 32'h0);
    expect_status(STATUS_IDLE, "STATUS after a write");

    step("status with fills held back");
    l1.hold = 1'b1;
    for (int i = 0; i < 4; i++) begin
      blocks.push_back(random_block());
    end
    push_blocks(blocks);
    expect_status(STATUS_FILL, "fills outstanding");
    blocks.delete();
    for (int i = 0; i < 3; i++) begin
      blocks.push_back(random_block());
    end
    push_blocks(blocks, 1'b0);
    expect_status(STATUS_FILL | STATUS_BATCH, "open tile and fills outstanding");
    l1.hold = 1'b0;
    start = scoreboard.cycle;
    while (scoreboard.outstanding > 3 || l1.busy_count() > 0) begin
      @(negedge gpu_clk);
      if (scoreboard.cycle - start > 1000) begin
        bench_fail("held fills did not complete");
      end
    end
    expect_status(STATUS_BATCH, "open tile");
    push_one(random_block());
    wait_drained();
    expect_status(STATUS_IDLE, "STATUS after the tile closed");

    step("invalidate held pending by an outstanding fill");
    l1.hold = 1'b1;
    blocks.delete();
    blocks.push_back(random_block());
    blocks.push_back(random_block());
    push_blocks(blocks);
    wait_cycles(64);
    scoreboard.new_generation();
    ahb.write(INVALIDATE, 32'h1);
    expect_register(INVALIDATE, 32'h1, "invalidate pending");
    wait_cycles(200);
    ahb.write(INVALIDATE, 32'h1);
    expect_register(INVALIDATE, 32'h1, "invalidate pending while a fill is held");
    l1.hold = 1'b0;
    wait_invalidate_done(INVALIDATE_BOUND, scoreboard.cycle);
    wait_drained();
    push_blocks(blocks);
    wait_drained();
    if (l1.requests_for(blocks[0]) != 2 || l1.requests_for(blocks[1]) != 2) begin
      bench_fail("blocks resident before an invalidate hit after it");
    end

    step("counters: clears, counts and the counter enable");
    ahb.write(HIT_COUNT, 32'h0);
    ahb.write(DECODE_COUNT, 32'hFFFF_FFFF);
    expect_counters(0, 0, "counters cleared");
    blocks.delete();
    for (int i = 0; i < 16; i++) begin
      blocks.push_back(fresh_block({4'($urandom), 6'(i)}));
    end
    passes = {blocks, blocks};
    push_blocks(passes);
    wait_drained();
    read_counters(hits, decodes);
    if (decodes != 16) begin
      bench_fail($sformatf("16 new blocks gave DECODE_COUNT %0d", decodes));
    end
    push_blocks(passes);
    wait_drained();
    expect_counters(hits + 32, 16, "32 hits");

    ahb.write(CONTROL, 32'h1);
    push_blocks(passes);
    blocks.delete();
    for (int i = 0; i < 8; i++) begin
      blocks.push_back(fresh_block({4'($urandom), 6'(32 + i)}));
    end
    push_blocks(blocks);
    wait_drained();
    expect_counters(hits + 32, 16, "counting disabled");
    ahb.write(CONTROL, 32'h3);

    ahb.write(HIT_COUNT, 32'h1234);
    expect_counters(0, 16, "HIT_COUNT cleared alone");
    ahb.write(DECODE_COUNT, 32'h0);
    expect_counters(0, 0, "DECODE_COUNT cleared alone");
    push_blocks(passes);
    wait_drained();
    expect_counters(32, 0, "counting enabled again");
    ahb.write(12'h02C, 32'h0);
    expect_counters(32, 0, "write to an alias of HIT_COUNT");

    step("intake enable");
    ahb.write(CONTROL, 32'h2);
    start = scoreboard.cycle;
    while (quad_ready) begin
      @(negedge gpu_clk);
      if (scoreboard.cycle - start > INTAKE_OFF_BOUND) begin
        bench_fail($sformatf("quad_ready still high %0d cycles after intake was disabled", INTAKE_OFF_BOUND));
      end
    end
    accepted = scoreboard.accepted_total;
    push_blocks(passes);
    wait_cycles(200);
    if (scoreboard.accepted_total != accepted) begin
      bench_fail("quads accepted while intake was disabled");
    end
    expect_register(CONTROL, 32'h2, "intake disabled");
    ahb.write(CONTROL, 32'h3);
    wait_drained();
    invalidate(INVALIDATE_BOUND, cycles);
  endtask

  // DR-8: clustered order, a stated limit

  task automatic test_clustered();
    int input_rate;
    int output_rate;
    logic [30:0] warm [$];
    history.delete();
    for (int k = 0; k < 3; k++) begin
      logic [30:0] list [$];
      for (int j = 0; j < BATCH_QUADS / 2; j++) begin
        list.push_back(next_set_block((k % 2 == 0) ? 4'($urandom_range(15, 8)) : 4'($urandom_range(7))));
      end
      history.push_back(list);
      warm = {warm, list};
    end
    push_blocks(warm);
    wait_drained();
    batch_number = 0;
    start_feeder(STYLE_CLUSTERED);
    wait_cycles(1000);
    measure_rates(4096, input_rate, output_rate);
    stop_feeder();
    wait_drained();
    $display("clustered order: input %0d, output %0d quads per 1000 cycles", input_rate, output_rate);
    $display("FIGURE clustered_quads_per_kcycle %0d", (input_rate < output_rate) ? input_rate : output_rate);
  endtask

  // the workload

  task automatic test_workload();
    int input_rate;
    int output_rate;
    int rate;
    logic [30:0] recent [$];

    l1.set_latency(24, 24, 1'b0);
    filter.set_random(100);
    history.delete();
    start_feeder(STYLE_WORKLOAD);
    wait_cycles(1024);
    measure_rates(STEADY_WINDOW, input_rate, output_rate);
    stop_feeder();
    rate = (input_rate < output_rate) ? input_rate : output_rate;
    $display("workload: input %0d, output %0d quads per 1000 cycles", input_rate, output_rate);
    recent = {history[history.size() - 2], history[history.size() - 3]};

    // each batch must fit one sorting array, or it is split and the pop edges move
    step("isolated all-hit batches of 1, 8, 24 and 32 quads");
    isolated_hit_batch(recent[0:0]);
    isolated_hit_batch(recent[1:8]);
    isolated_hit_batch(recent[9:32]);
    isolated_hit_batch(recent[64 - BATCH_QUADS:63]);

    // the rate is held to its bar of 1,000 by the sign-off goal on this figure, so that
    // a rate miss leaves the run's functional checks usable for mutants and gate runs
    $display("FIGURE quads_per_kcycle %0d", rate);
    $display("FIGURE hit_latency_cycles %0d", longest_hit_latency);
    if (rate < WORKLOAD_RATE_GOAL) begin
      $display("workload rate %0d is below the goal of %0d quads per 1000 cycles", rate, WORKLOAD_RATE_GOAL);
    end
    if (longest_hit_latency > HIT_LATENCY_LIMIT) begin
      bench_fail($sformatf("a hit took %0d cycles from its pop to the texel port, more than %0d",
                           longest_hit_latency, HIT_LATENCY_LIMIT));
    end
  endtask

  // run selection

  initial begin
    string test;
    int seed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    initial_reset();

    case (test)
      "directed": test_directed();
      "random": test_random(seed);
      "batches": test_batches();
      "invalidate": test_invalidate();
      "starvation": test_starvation();
      "one_set": test_one_set();
      "slow_l1": test_slow_l1();
      "resets": test_resets();
      "registers": test_registers();
      "clustered": test_clustered();
      "workload": test_workload();
      default: bench_fail($sformatf("unknown test %s", test));
    endcase

    stop_feeder();
    wait_drained(8000);
    $display("%s: %0d quads checked in %0d gpu cycles, %0d L1 requests", test,
             scoreboard.accepted_total, scoreboard.cycle, l1.request_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
