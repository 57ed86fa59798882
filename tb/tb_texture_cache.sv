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

  // entries per sorting array at the design's sizing; a longer tile spans two batches
  localparam int BATCH_QUADS = 32;
  localparam int NEW_BLOCKS = BATCH_QUADS / 2;

  // sizes of the design
  localparam int LINE_BUFFERS = 20;
  localparam int WAIT_ENTRIES = 64;
  localparam int HOLD_AGE = 128;
  localparam int STORE_WAIT = 32;
  localparam int OUTPUT_PLACES = 8;
  localparam int L1_LATENCY = 24;

  // bounds stated by the bench
  localparam int INVALIDATE_BOUND = 600;
  localparam int INTAKE_OFF_BOUND = 10;
  localparam int HIT_LATENCY_LIMIT = 7;

  // the retry buffer visits each of its four entries every fourth cycle, and a woken retry
  // then needs a drain hold, three lookup cycles and the request queue before its L1 request
  localparam int RETRY_BOUND = 16;

  // A full wait list empties within HOLD_AGE + HOLD_SPACING + 4 x WAIT_ENTRIES cycles of the
  // last popped quad that left a free slot, where HOLD_SPACING is the three cycles with a pop
  // that the first hold waits for. Counted from acceptance, a waiting quad also spends up to
  // three batches of pops before that pop, the request, L1 round trip and decode of the line
  // before the age counts, and the replay pipeline to the texel port, 527 cycles in all.
  localparam int HOLD_SPACING = 3;
  localparam int DRAIN_BOUND = HOLD_AGE + HOLD_SPACING + 4 * WAIT_ENTRIES;
  localparam int FILL_CYCLES = 6;
  // first line decoded, age of 128, three cycles to the hold's cycle 2, replay within a hit's latency
  localparam int AGE_HOLD_BOUND = FILL_CYCLES + HOLD_AGE + 3 + HIT_LATENCY_LIMIT;
  localparam int WAITING_BOUND = (3 * BATCH_QUADS + 3) + (4 + L1_LATENCY + FILL_CYCLES) + DRAIN_BOUND
                                 + HIT_LATENCY_LIMIT;

  // with a free slot at most every HOLD_AGE + 1 cycles no hold fires and each slot replays one
  // quad, so a full wait list empties within WAIT_ENTRIES x (HOLD_AGE + 1) cycles. a quad of the
  // slow burst adds the pops, request and decode of WAITING_BOUND, with the burst's fill latency
  // in place of the L1 round trip
  localparam int SPARSE_GAP_MIN = 40;
  localparam int SPARSE_GAP_MAX = 120;
  localparam int SLOW_FILL_LATENCY = 160;
  localparam int SPARSE_DRAIN_BOUND = WAIT_ENTRIES * (HOLD_AGE + 1);
  localparam int SPARSE_WAITING_BOUND = (3 * BATCH_QUADS + 3) + (4 + SLOW_FILL_LATENCY + FILL_CYCLES)
                                        + SPARSE_DRAIN_BOUND + HIT_LATENCY_LIMIT;
  // quads behind the burst when texel_ready is low one cycle in four, past the 1,024 accepted
  // quads after which the burst is old under the tag age hold
  localparam int SPARSE_READY_QUADS = 96 * BATCH_QUADS;

  // quad tags, in eighths of a round, and the lookahead of the port's stop ahead of an eighth
  localparam int TAG_ROUND = 4096;
  localparam int TAG_EIGHTH = TAG_ROUND / 8;
  localparam int TAG_LOOKAHEAD = 3;
  localparam int TAG_STALL_FILL_LATENCY = 7500;
  localparam int TAG_PAUSE_AHEAD = 16;
  localparam int TAG_RESUME_BOUND = 2;
  localparam int TAG_RESUME_WINDOW = 256;

  // A quad that is ready by the time it becomes old must return before this many more quads are
  // accepted. Its eighth is then empty at least 110 tags before the port would stop three short
  // of it, so the same bound also shows that the tag stall never acts.
  localparam int TAG_WAIT_QUADS = 2 * TAG_EIGHTH + 68 * 36;

  // quads that the block can hold while the filter stalls: intake, both sorting arrays,
  // lookup and replay stages, output queue, wait list and retry buffer
  localparam int INSIDE_LIMIT = 2 + 2 * BATCH_QUADS + 7 + OUTPUT_PLACES + WAIT_ENTRIES + 4;

  localparam int RATE_GOAL = 1000;
  localparam int WARM_CYCLES = 4096;
  localparam int TILE_WARM_CYCLES = 256;
  localparam int STEADY_WINDOW = 8192;
  localparam int RECENT_WINDOW = 32768;
  localparam int STALL_LIMIT = 4000;
  // cycles from a gpu reset release to the transfer of the quad held on the port; the
  // domain itself leaves reset two or three cycles after the pin rises
  localparam int RESET_ACCEPT_BOUND = 10;

  // clocks and resets
  real period_ns = 1.0;
  logic gpu_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic gpu_rst_n;
  logic fabric_rst_n;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) gpu_clk = ~gpu_clk;
  end

  localparam real FABRIC_PERIOD_NS = 2.5;

  // the low phase after a falling edge is stretched once by fabric_lag_ns, which moves the
  // fabric edges against the gpu edges between register timing trials
  real fabric_lag_ns = 0.0;

  initial begin
    forever begin
      #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
      if (!fabric_clk && fabric_lag_ns > 0.0) begin
        #(fabric_lag_ns);
        fabric_lag_ns = 0.0;
      end
    end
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
    STYLE_RECENT,
    STYLE_UNEQUAL,
    STYLE_TILE_SHUFFLED,
    STYLE_HITS,
    STYLE_RANDOM,
    STYLE_SLOW,
    STYLE_ONE_SET,
    STYLE_CLUSTERED,
    STYLE_GAPS,
    STYLE_SHARED,
    STYLE_COUNTED
  } style_t;

  int batch_number = 0;
  int tile_sizes [12] = '{64, 10, 64, 10, 37, 1, 64, 23, 5, 48, 64, 10};
  int tile_number = 0;
  int tile_left = 0;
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

  function automatic void remember_window(input logic [30:0] fresh [$]);
    history.push_back(fresh);
    if (history.size() > 12) begin
      void'(history.pop_front());
    end
  endfunction

  // one lookup batch at exactly one new block per two quads: 16 new blocks in groups of
  // one to four quads, and hits on the new blocks of the windows newest to oldest back
  task automatic make_exact_window(output quad_t batch [$], input int newest = 4, input int oldest = 7);
    logic [30:0] fresh [$];
    logic [30:0] pool [$];
    logic [30:0] address;
    int remaining;
    int quads;

    batch.delete();
    remaining = BATCH_QUADS;
    for (int j = 0; j < NEW_BLOCKS; j++) begin
      quads = group_size();
      if (quads > remaining - (NEW_BLOCKS - 1 - j)) begin
        quads = remaining - (NEW_BLOCKS - 1 - j);
      end
      address = next_set_block(4'($urandom));
      fresh.push_back(address);
      repeat (quads) begin
        batch.push_back(make_quad(address));
      end
      remaining = remaining - quads;
    end

    if (history.size() >= oldest) begin
      for (int n = history.size() - oldest; n <= history.size() - newest; n++) begin
        pool = {pool, history[n]};
      end
    end else begin
      pool = fresh;
    end
    repeat (remaining) begin
      batch.push_back(make_quad(pick(pool)));
    end
    batch.shuffle();
    batch[BATCH_QUADS - 1].end_of_batch = 1'b1;
    remember_window(fresh);
  endtask

  // flags at the ends of unequal tiles, counted along the quad stream
  task automatic mark_unequal_tiles(ref quad_t batch [$]);
    foreach (batch[i]) begin
      tile_left = tile_left - 1;
      batch[i].end_of_batch = (tile_left == 0);
      if (tile_left == 0) begin
        tile_number = tile_number + 1;
        tile_left = tile_sizes[tile_number % 12];
      end
    end
  endtask

  // 32 new blocks in every 64-quad tile in any order, so that about half of the
  // 32-quad batches run over the bound; hits go to blocks new two and three tiles earlier
  task automatic make_tile_shuffled_batch(output quad_t batch [$]);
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
    remember_window(fresh);
  endtask

  // alternating orders: new blocks of one quad sort ahead of the hits in one batch and
  // behind them in the next, so that the hits of two batches meet at every second boundary.
  // A tile is one full batch, because a split tile would mix the two halves. The hits go to
  // the new blocks of the batch five before, whose partial tags are in the other half.
  task automatic make_clustered_batch(output quad_t batch [$]);
    logic [30:0] fresh [$];
    logic [30:0] pool [$];
    bit hits_last;

    batch.delete();
    hits_last = (batch_number % 2 == 0);
    pool = history[history.size() - 5];
    for (int j = 0; j < BATCH_QUADS / 2; j++) begin
      fresh.push_back(next_set_block(hits_last ? 4'($urandom_range(7)) : 4'($urandom_range(15, 8))));
      batch.push_back(make_quad(fresh[j]));
      batch.push_back(make_quad(pool[j]));
    end
    batch.shuffle();
    batch[BATCH_QUADS - 1].end_of_batch = 1'b1;
    remember_window(fresh);
  endtask

  // every third batch has 16 new blocks of one quad under partial tags 0 to 7, and the rest
  // of each batch hits blocks that were new six to eleven batches earlier
  task automatic make_gaps_batch(output quad_t batch [$]);
    logic [30:0] fresh [$];
    logic [30:0] pool [$];

    batch.delete();
    if (batch_number % 3 == 0) begin
      for (int j = 0; j < NEW_BLOCKS; j++) begin
        fresh.push_back(next_set_block(4'($urandom_range(7))));
        batch.push_back(make_quad(fresh[j]));
      end
    end
    for (int n = history.size() - 11; n <= history.size() - 6; n++) begin
      pool = {pool, history[n]};
    end
    while (batch.size() < BATCH_QUADS) begin
      batch.push_back(make_quad(pick(pool)));
    end
    batch.shuffle();
    batch[BATCH_QUADS - 1].end_of_batch = 1'b1;
    remember_window(fresh);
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
    logic [30:0] address;

    batch.delete();
    case (style)
      STYLE_WORKLOAD: begin
        make_exact_window(batch);
      end
      STYLE_RECENT: begin
        make_exact_window(batch, 1, 2);
      end
      STYLE_UNEQUAL: begin
        make_exact_window(batch);
        mark_unequal_tiles(batch);
      end
      STYLE_TILE_SHUFFLED: begin
        make_tile_shuffled_batch(batch);
      end
      STYLE_CLUSTERED: begin
        make_clustered_batch(batch);
      end
      STYLE_GAPS: begin
        make_gaps_batch(batch);
      end
      STYLE_SHARED: begin
        for (int i = 0; i < 8; i++) begin
          address = next_set_block(4'($urandom));
          repeat (4) batch.push_back(make_quad(address));
        end
        batch.shuffle();
        batch[BATCH_QUADS - 1].end_of_batch = 1'b1;
      end
      STYLE_RANDOM: begin
        make_random_batch(batch);
      end
      STYLE_COUNTED: begin
        for (int i = 0; i < BATCH_QUADS - 8; i++) begin
          batch.push_back(make_quad(pick(warm_pool)));
        end
        for (int i = 0; i < 8; i++) begin
          batch.push_back(make_quad(fresh_block({4'($urandom), 6'(32 + $urandom_range(31))})));
        end
        batch.shuffle();
        batch[BATCH_QUADS - 1].end_of_batch = 1'b1;
      end
      STYLE_HITS: begin
        for (int i = 0; i < 64; i++) begin
          batch.push_back(make_quad(pick(warm_pool)));
        end
        batch[63].end_of_batch = 1'b1;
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
  string rate_failures [$];

  // rounded down, so 1,000 needs a quad in and a quad out in every cycle of the window
  function automatic int per_kcycle(input int unsigned count, input int window);
    return int'(64'(count) * 1000 / 64'(window));
  endfunction

  task automatic measure_rate(input string name, input int window, output int rate);
    int unsigned accepted_start;
    int unsigned returned_start;
    int unsigned requests_start;
    int unsigned accepted;
    int unsigned returned;
    int input_rate;
    int output_rate;

    @(negedge gpu_clk);
    accepted_start = scoreboard.accepted_total;
    returned_start = scoreboard.returned_total;
    requests_start = l1.request_count;
    repeat (window) @(negedge gpu_clk);
    accepted = scoreboard.accepted_total - accepted_start;
    returned = scoreboard.returned_total - returned_start;
    input_rate = per_kcycle(accepted, window);
    output_rate = per_kcycle(returned, window);
    rate = (input_rate < output_rate) ? input_rate : output_rate;
    $display("%0d quads in, %0d out and %0d L1 requests in %0d cycles", accepted, returned,
             l1.request_count - requests_start, window);
    $display("%s: input %0d, output %0d quads per 1000 cycles", name, input_rate, output_rate);
  endtask

  // a rate below the goal fails the run at its end, after every functional check has run
  function automatic void check_rate(input string name, input int rate);
    if (rate < RATE_GOAL) begin
      rate_failures.push_back($sformatf("%s ran at %0d quads per 1000 cycles, below %0d", name, rate, RATE_GOAL));
    end
  endfunction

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

  // the shortest legal pulse, low for one cycle across exactly one rising edge
  task automatic gpu_reset_pulse(input int phase_percent);
    @(posedge gpu_clk);
    #(period_ns * real'(phase_percent) / 100.0);
    gpu_rst_n = 1'b0;
    #(period_ns);
    gpu_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input int phase_percent);
    @(posedge fabric_clk);
    #(FABRIC_PERIOD_NS * real'(phase_percent) / 100.0);
    fabric_rst_n = 1'b0;
    #(FABRIC_PERIOD_NS);
    fabric_rst_n = 1'b1;
  endtask

  // The resets fall from unknown just after time 0, so that the synchronizers see an asynchronous
  // assertion. From an initial 0 they would only reset at the first edge, which leaves the first
  // macro enables unknown in a four-state simulator.
  task automatic initial_reset();
    #(period_ns / 10.0);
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

  // A fifth new block of one set takes a way whose line was written a few fills earlier and
  // still sits in a written line buffer under the same line index, since fewer fills than
  // buffers have passed since the reset. The new block's quads, waiting or hitting, must never
  // replay the old line. Its second lookups sweep across its fill.
  task automatic way_reuse_round(input int count, input int others);
    logic [30:0] set_blocks [$];
    logic [30:0] filler [$];
    logic [30:0] batch [$];
    logic [30:0] fifth;

    gpu_reset(4);
    wait_cycles(16);
    l1.set_latency(10, 10, 1'b0);

    // set 60 filled, the first block alone; the others sort below the fifth block
    for (int i = 0; i < 4; i++) begin
      set_blocks.push_back(fresh_block({4'(1 + i), 6'd60}));
    end
    batch = {set_blocks[0], set_blocks[0], set_blocks[0]};
    push_blocks(batch);
    wait_drained();
    filler = set_blocks[1:3];
    for (int i = 0; i < others; i++) begin
      filler.push_back(fresh_block({4'(i % 5), 6'(i)}));
    end
    push_blocks(filler);
    wait_drained();

    fifth = fresh_block({4'd5, 6'd60});
    push_one(fifth);
    batch.delete();
    for (int i = 0; i < count; i++) begin
      batch.push_back(pick(filler));
    end
    batch = {batch, fifth, fifth};
    push_blocks(batch);
    wait_drained();
    batch = {fifth, fifth, fifth, fifth};
    push_blocks(batch);
    wait_drained();
    if (l1.requests_for(fifth) != 1) begin
      bench_fail($sformatf("fifth block of set 60 fetched %0d times", l1.requests_for(fifth)));
    end
  endtask

  // Buffer choice (Cache protocol): a block takes an empty line buffer, else a written buffer
  // that no waiting quad reads, else the next written buffer in turn. The next quad to replay
  // from a buffer is chosen in the cycle of the previous one's replay, those whose line was
  // written before that cycle first, and keeps its place until it replays or its buffer is
  // taken back. A written buffer that a waiting quad still reads is therefore kept while another
  // written buffer has no reader. Each round builds that case from a gpu reset and checks it at
  // the texel port alone:
  // - twenty blocks fill the twenty empty buffers, and each line is written as its quad replays;
  // - behind quads of a block that the L1 keeps back, 21 new blocks miss. The L1 answers the
  //   first 19, which take 19 of the 20 written buffers that no quad reads. All-hit batches then
  //   leave the lookup no free slot but four, made by single quads that wait;
  // - the first free slot replays the first new block, which has one quad, and writes its line.
  //   The second and third replay the first quads of two blocks that have two, and write their
  //   lines. When the third replays, the line of the second is written and that of the third is
  //   being written, so the second quad of the second block becomes the next to replay;
  // - the L1 then answers the two late blocks. Two written buffers have no reader when they take
  //   theirs (the one left of the twenty and the first new block's), so neither may take the
  //   buffer of the second block, and its second quad must be the next to return.
  // Which blocks the second and third slots replay is the design's choice, and the port shows
  // it. A round fails as not reaching its case when the first return is not the first new
  // block's, when the second and third are not the first quads of two two-quad blocks ahead of
  // the late answers, or when the fourth does not come after the second late answer and within
  // the line store wait of it, where a quad that had lost its buffer would still yield to the
  // quads that read buffers.
  //
  // Schedule, in cycles from the first accepted quad: the misses have popped by about 85, so
  // the L1 answers from 90, after every miss has left its slot with nothing to replay or write.
  // The decoder takes a block a cycle, so the first 19 lines have decoded by about 116. The
  // all-hit batches pop one after another, 32 cycles each, and a single waiting quad sorts first
  // in the fourth to seventh (slots at about 164, 196, 228 and 260), so the slots come within
  // the hold age of 128 cycles of each other and of the first decode. The late blocks are
  // answered at 235 and 250 and take their buffers at 239 and 254, so the fourth slot follows
  // the second take within the line store wait of 32 cycles.
  //
  // The first round gives the 18 middle blocks two quads each, behind 12 quads of the kept-back
  // block, and waits 31 cycles after the twenty blocks. The second gives every new block one
  // quad, behind 34 of the kept-back block, sends the second quads of blocks 6 and 7 as the
  // first two slots' single quads, and waits 54 cycles. The waits move the design's choices of
  // the second and third slots' replays onto two different two-quad blocks, the earlier first.
  // The replay choice searches the wait list from a pointer that steps in every cycle without a
  // chosen quad, so the wait sets where it stands when the first slot's replay makes the next
  // choice. Any change in the decoder's timing therefore moves the waits that reach the case.
  localparam int KEPT_BACK_LATENCY = 400;
  localparam int KEPT_HIT_BATCHES = 8;
  localparam int KEPT_FIRST_RELEASE = 90;
  localparam int KEPT_LATE_RELEASE [2] = '{235, 250};
  localparam int KEPT_SLOT_BATCH [4] = '{4, 5, 6, 7};

  task automatic append_batch(ref quad_t stream [$], input quad_t batch [$]);
    batch[batch.size() - 1].end_of_batch = 1'b1;
    foreach (batch[i]) begin
      stream.push_back(batch[i]);
    end
  endtask

  // The L1 model picks at most one response at each edge while hold is low, so hold is raised
  // at the falling edge after the last pick
  task automatic release_responses(input int count);
    int unsigned target;
    target = l1.response_count + (l1.current_valid ? 1 : 0) + count;
    l1.hold = 1'b0;
    forever begin
      @(negedge gpu_clk);
      if (l1.response_count + (l1.current_valid ? 1 : 0) >= target) begin
        l1.hold = 1'b1;
        break;
      end
    end
  endtask

  // late_pair[i] >= 0 names the new block whose second quad is the single quad of slot i;
  // with both below 0, blocks 1 to 18 send their two quads with the misses
  task automatic kept_buffer_round(input int kept_back_quads, input int late_pair [2], input int delay);
    logic [30:0] written [$];
    logic [30:0] fresh [$];
    logic [30:0] kept_back;
    quad_t stream [$];
    quad_t batch [$];
    int quads_of [logic [30:0]];
    bit is_fresh [logic [30:0]];
    bit late;
    logic [30:0] returned [$];
    int unsigned returned_cycle [$];
    int unsigned accepted_before;
    int unsigned base;
    int unsigned late_cycle [2];

    gpu_reset(4);
    wait_cycles(64);
    l1.set_latency(L1_LATENCY, L1_LATENCY, 1'b0);
    filter.set_random(100);

    for (int i = 0; i < LINE_BUFFERS; i++) begin
      written.push_back(fresh_block({4'd1, 6'(40 + i)}));
    end
    push_blocks(written);
    wait_drained();
    wait_cycles(delay);

    late = late_pair[0] >= 0;
    kept_back = fresh_block({4'd0, 6'd0});
    for (int i = 0; i <= LINE_BUFFERS; i++) begin
      fresh.push_back(fresh_block({4'd0, 6'(1 + i)}));
      is_fresh[fresh[i]] = 1'b1;
      quads_of[fresh[i]] = (late ? (i == late_pair[0] || i == late_pair[1]) : (i >= 1 && i <= LINE_BUFFERS - 2)) ? 2 : 1;
    end
    l1.block_latency[kept_back] = KEPT_BACK_LATENCY;

    // the misses in the order they sort, in batches of 32
    repeat (kept_back_quads) batch.push_back(make_quad(kept_back));
    foreach (fresh[i]) begin
      repeat (late ? 1 : quads_of[fresh[i]]) begin
        batch.push_back(make_quad(fresh[i]));
        if (batch.size() == BATCH_QUADS) begin
          append_batch(stream, batch);
          batch.delete();
        end
      end
    end
    append_batch(stream, batch);

    // all-hit batches; a single waiting quad sorts first in four of them
    for (int number = 1; number <= KEPT_HIT_BATCHES; number++) begin
      batch.delete();
      foreach (KEPT_SLOT_BATCH[i]) begin
        if (number == KEPT_SLOT_BATCH[i]) begin
          batch.push_back(make_quad((late && i < 2) ? fresh[late_pair[i]] : kept_back));
        end
      end
      while (batch.size() < BATCH_QUADS) begin
        batch.push_back(make_quad(pick(written)));
      end
      append_batch(stream, batch);
    end

    l1.hold = 1'b1;
    accepted_before = scoreboard.accepted_total;
    scoreboard.clear_records();
    scoreboard.recording = 1'b1;
    push_batch(stream);
    wait (scoreboard.accepted_total > accepted_before);
    base = scoreboard.cycle;

    wait (scoreboard.cycle >= base + KEPT_FIRST_RELEASE);
    release_responses(LINE_BUFFERS - 1);
    for (int i = 0; i < 2; i++) begin
      wait (scoreboard.cycle >= base + KEPT_LATE_RELEASE[i]);
      late_cycle[i] = scoreboard.cycle;
      release_responses(1);
    end
    wait (send_queue.size() == 0);
    l1.hold = 1'b0;
    wait_drained();
    scoreboard.recording = 1'b0;
    l1.block_latency.delete();

    foreach (scoreboard.return_records[i]) begin
      if (is_fresh.exists(scoreboard.return_records[i].address)) begin
        returned.push_back(scoreboard.return_records[i].address);
        returned_cycle.push_back(scoreboard.return_records[i].return_cycle);
      end
    end
    if (returned.size() < 4) begin
      bench_fail($sformatf("kept buffer round: %0d quads of the new blocks returned, fewer than four", returned.size()));
    end else if (returned[0] != fresh[0]) begin
      bench_fail("kept buffer round: the first return was not the first new block's, so the round did not reach its case");
    end else if (quads_of[returned[1]] != 2 || quads_of[returned[2]] != 2 || returned[1] == returned[2]
                 || returned_cycle[2] >= late_cycle[0]) begin
      bench_fail("kept buffer round: the second and third returns were not the first quads of two two-quad blocks ahead of the late answers, so the round did not reach its case");
    end else if (returned_cycle[3] <= late_cycle[1] || returned_cycle[3] > late_cycle[1] + STORE_WAIT) begin
      bench_fail($sformatf("kept buffer round: the fourth return came %0d cycles after the second late answer, not 1 to %0d, so the round did not reach its case",
                           int'(returned_cycle[3]) - int'(late_cycle[1]), STORE_WAIT));
    end else if (returned[3] != returned[1]) begin
      bench_fail($sformatf("kept buffer round: a quad of the block of set %0d returned ahead of the second quad of the block of set %0d, whose line was written and whose buffer two written buffers without a reader should have kept",
                           block_hash(returned[3]) % 64, block_hash(returned[1]) % 64));
    end
    $display("kept buffer round: returns from sets %0d, %0d, %0d and %0d at %0d, %0d, %0d and %0d cycles, late answers at %0d and %0d",
             block_hash(returned[0]) % 64, block_hash(returned[1]) % 64, block_hash(returned[2]) % 64, block_hash(returned[3]) % 64,
             returned_cycle[0] - base, returned_cycle[1] - base, returned_cycle[2] - base, returned_cycle[3] - base,
             late_cycle[0] - base, late_cycle[1] - base);
  endtask

  // directed: hits, misses, colliding hashes, a response to an idle line, DR-3, DR-4, the reuse
  // of line buffers and ways, and the buffer that a waiting quad reads kept from reuse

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

    // Every way of a set is in flight when a fifth block of the set misses and is retried.
    // One way fills early while the other three stay in flight, one of them with two dozen
    // waiting quads. The retry must follow as soon as the early way is free, so its L1 request
    // comes within a few cycles of the early quad's texels and long before the other fills.
    step("a retried block takes the first way of its set to become free");
    invalidate(INVALIDATE_BOUND, cycles);
    l1.set_latency(L1_LATENCY, L1_LATENCY, 1'b0);
    for (int round = 0; round < 4; round++) begin
      logic [30:0] fifth;
      int unsigned returned;
      int unsigned start;

      set = 6'(20 + round);
      blocks.delete();
      batch.delete();
      for (int way = 0; way < 4; way++) begin
        blocks.push_back(fresh_block({4'(1 + way), set}));
        if (way != round) begin
          l1.block_latency[blocks[way]] = 10 * L1_LATENCY;
        end
        repeat ((way == (round ^ 1)) ? 24 : 1) batch.push_back(blocks[way]);
      end
      fifth = fresh_block({4'd5, set});
      batch.push_back(fifth);
      returned = scoreboard.returned_total;
      push_blocks(batch);
      wait (scoreboard.returned_total > returned);
      start = scoreboard.cycle;
      while (l1.requests_for(fifth) == 0) begin
        @(negedge gpu_clk);
        if (scoreboard.cycle - start > RETRY_BOUND) begin
          bench_fail($sformatf("fifth block of set %0d not requested within %0d cycles of its way %0d becoming free",
                               set, RETRY_BOUND, round));
        end
      end
      $display("retry of set %0d requested %0d cycles after the early quad returned", set, scoreboard.cycle - start);
      wait_drained();
      l1.block_latency.delete();
    end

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

    step("a fifth block of one set reuses a way whose old line sits in a written line buffer");
    for (int round = 0; round <= 10; round++) begin
      way_reuse_round(3 * round, round);
    end

    step("a written line buffer that a waiting quad reads is kept while another has no reader");
    kept_buffer_round(12, '{-1, -1}, 31);
    kept_buffer_round(34, '{6, 7}, 54);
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

  // DR-1: tiles of unequal length at exactly one new block per two quads

  task automatic test_batches(input int windows = 1);
    int rate;
    l1.set_latency(24, 24, 1'b0);
    filter.set_random(100);
    history.delete();
    tile_number = 0;
    tile_left = tile_sizes[0];
    start_feeder(STYLE_UNEQUAL);
    wait_cycles(WARM_CYCLES);
    measure_rate("unequal tiles", STEADY_WINDOW, rate);
    $display("FIGURE unequal_tiles_quads_per_kcycle %0d", rate);
    check_rate("unequal tiles", rate);
    if (windows > 1) begin
      measure_later_windows("unequal tiles", windows);
    end
    stop_feeder();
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

    // Every way of four sets is filled under the old memory contents, and the invalidate is
    // written once the last response is in, while those lines still sit in the line buffers.
    // The same blocks then miss into the same lines and must return the new contents.
    step("new memory contents after an invalidate, for the lines filled just before it");
    for (int round = 0; round < 3; round++) begin
      logic [30:0] blocks [$];
      logic [30:0] batch [$];
      logic [7:0] lines_before [$];
      logic [7:0] lines_after [$];
      int first;
      int unsigned requests;

      l1.set_latency(24 - 6 * round, 24 - 6 * round, 1'b0);
      for (int set = 0; set < 4; set++) begin
        for (int way = 0; way < 4; way++) begin
          blocks.push_back(fresh_block({4'(4 * round + way), 6'(20 + 4 * round + set)}));
        end
      end
      batch = {blocks, blocks};
      batch.shuffle();
      first = l1.request_lines.size();
      requests = l1.request_count;
      push_blocks(batch);
      while (l1.request_count < requests + 16 || l1.busy_count() > 0) begin
        @(negedge gpu_clk);
      end
      wait_cycles(6 * round);
      lines_before = l1.request_lines[first:first + 15];
      invalidate(INVALIDATE_BOUND, cycles);
      wait_drained();

      first = l1.request_lines.size();
      requests = l1.request_count;
      push_blocks(batch);
      wait_drained();
      foreach (blocks[i]) begin
        if (l1.requests_for(blocks[i]) != 2) begin
          bench_fail($sformatf("block %h, filled just before an invalidate, fetched %0d times",
                               blocks[i], l1.requests_for(blocks[i])));
        end
      end
      lines_after = l1.request_lines[first:l1.request_lines.size() - 1];
      lines_before.sort();
      lines_after.sort();
      if (lines_after != lines_before) begin
        bench_fail("misses after the invalidate went to other lines than those filled before it");
      end
    end
    l1.set_latency(24, 24, 1'b0);
  endtask

  // a slow burst of 16 new blocks of four quads fills the wait list, then resident hits follow
  // with one miss every 40 to 120 pops. batches pop in hash order and the resident blocks sit one
  // per set under one partial tag, so the set given to a miss fixes its rank in its batch. no set
  // takes more than three new blocks, so no resident block is evicted
  task automatic make_sparse_stream(input int length, output logic [30:0] resident [$],
                                    output logic [30:0] burst [$], output quad_t stream [$],
                                    output int misses);
    logic [30:0] address;
    quad_t batch [$];
    int set_uses [64];
    int next_miss;
    int rank;
    int set;

    resident.delete();
    burst.delete();
    stream.delete();
    for (int s = 0; s < 64; s++) begin
      resident.push_back(fresh_block({4'd8, 6'(s)}));
    end

    // slow burst
    foreach (set_uses[s]) begin
      set_uses[s] = 0;
    end
    for (int half = 0; half < 2; half++) begin
      batch.delete();
      for (int i = 0; i < 8; i++) begin
        set = 4 * (8 * half + i);
        address = fresh_block({4'd3, 6'(set)});
        set_uses[set]++;
        burst.push_back(address);
        repeat (4) batch.push_back(make_quad(address));
      end
      batch.shuffle();
      batch[BATCH_QUADS - 1].end_of_batch = 1'b1;
      stream = {stream, batch};
    end

    // hits, a miss every 40 to 120 pops
    next_miss = $urandom_range(SPARSE_GAP_MAX, SPARSE_GAP_MIN);
    misses = 0;
    set = 0;
    for (int first = 0; first < length; first += BATCH_QUADS) begin
      batch.delete();
      if (next_miss < first + BATCH_QUADS) begin
        rank = next_miss - first;
        do begin
          set = set % 62 + 1;
        end while (set_uses[set] >= 3);
        set_uses[set]++;
        batch.push_back(make_quad(fresh_block({4'd8, 6'(set)})));
        repeat (rank) batch.push_back(make_quad(resident[$urandom_range(set - 1, 0)]));
        repeat (BATCH_QUADS - 1 - rank) batch.push_back(make_quad(resident[$urandom_range(63, set + 1)]));
        misses++;
        next_miss += $urandom_range(SPARSE_GAP_MAX, SPARSE_GAP_MIN);
      end else begin
        repeat (BATCH_QUADS) batch.push_back(make_quad(pick(resident)));
      end
      batch.shuffle();
      batch[BATCH_QUADS - 1].end_of_batch = 1'b1;
      stream = {stream, batch};
    end
  endtask

  int unsigned sparse_longest_wait_quads = 0;

  // an invalidate first, so that a stream can be sent again with the same misses
  task automatic run_sparse_stream(input logic [30:0] resident [$], input logic [30:0] burst [$],
                                   input quad_t stream [$], input int misses, input int drain_limit,
                                   input int ready_phase = -1);
    int cycles;
    int unsigned requests;

    invalidate(INVALIDATE_BOUND, cycles);
    l1.set_latency(L1_LATENCY, L1_LATENCY, 1'b0);
    push_blocks(resident);
    wait_drained();
    foreach (burst[i]) begin
      l1.block_latency[burst[i]] = SLOW_FILL_LATENCY;
    end

    // texel_ready low one cycle in four, at a fixed offset from the first quad
    if (ready_phase >= 0) begin
      while (filter.cycle % 4 != 0) begin
        @(posedge gpu_clk);
      end
      filter.set_bursts(1, 4, ready_phase);
    end

    scoreboard.longest_latency = 0;
    scoreboard.longest_wait_quads = 0;
    scoreboard.most_outstanding = 0;
    requests = l1.request_count;
    push_batch(stream);
    wait_drained(drain_limit);
    l1.block_latency.delete();
    filter.set_random(100);
    $display("sparse free slots: %0d misses among %0d quads behind the burst, at most %0d quads inside",
             misses, stream.size() - 2 * BATCH_QUADS, scoreboard.most_outstanding);
    if (l1.request_count - requests != 16 + misses) begin
      bench_fail($sformatf("the burst and %0d sparse misses made %0d L1 requests, so resident hits missed",
                           misses, l1.request_count - requests));
    end
    if (scoreboard.longest_latency > SPARSE_WAITING_BOUND) begin
      bench_fail($sformatf("a quad waited %0d cycles behind hits with sparse free slots, more than %0d",
                           scoreboard.longest_latency, SPARSE_WAITING_BOUND));
    end
    if (scoreboard.longest_wait_quads >= TAG_WAIT_QUADS) begin
      bench_fail($sformatf("a quad returned with %0d quads accepted after it behind sparse free slots, not below %0d",
                           scoreboard.longest_wait_quads, TAG_WAIT_QUADS));
    end
    if (scoreboard.longest_wait_quads > sparse_longest_wait_quads) begin
      sparse_longest_wait_quads = scoreboard.longest_wait_quads;
    end
  endtask

  task automatic sparse_free_slots();
    logic [30:0] resident [$];
    logic [30:0] burst [$];
    quad_t stream [$];
    int misses;

    make_sparse_stream(SPARSE_DRAIN_BOUND, resident, burst, stream, misses);
    run_sparse_stream(resident, burst, stream, misses, stream.size() + SPARSE_WAITING_BOUND);
    $display("FIGURE sparse_longest_wait_cycles %0d", scoreboard.longest_latency);
  endtask

  // the same stream runs once for each phase of texel_ready low one cycle in four, so that the
  // holds meet the free places of the output queue at every offset. it is long enough for the
  // burst to grow old under the tag age hold
  task automatic sparse_free_slots_ready_phases();
    logic [30:0] resident [$];
    logic [30:0] burst [$];
    quad_t stream [$];
    int misses;
    int longest;

    make_sparse_stream(SPARSE_READY_QUADS, resident, burst, stream, misses);
    longest = 0;
    for (int phase = 0; phase < 4; phase++) begin
      run_sparse_stream(resident, burst, stream, misses, 4 * stream.size() / 3 + SPARSE_WAITING_BOUND, phase);
      $display("texel_ready low one cycle in four, phase %0d: longest wait %0d cycles", phase,
               scoreboard.longest_latency);
      if (scoreboard.longest_latency > longest) begin
        longest = scoreboard.longest_latency;
      end
    end
    $display("FIGURE sparse_ready_longest_wait_cycles %0d", longest);
  endtask

  // L1 requests by block, while the scoreboard records
  int request_edge [logic [30:0]];

  always @(posedge gpu_clk) begin
    if (scoreboard.recording && gpu_rst_n && l1_req_valid && l1_req_ready) begin
      request_edge[l1_req_address] = int'($realtime / period_ns + 0.5);
    end
  end

  // Quads left in written lines whose buffers have all gone to new blocks read the line store.
  // Old blocks of several quads decode behind resident hits, then twenty single-quad misses pop
  // together. Their free slots write every old line and replay some of the old quads, and their
  // blocks then take every line buffer, the old ones last. Hits leave no free slot until the hold
  // age runs out, and the first hold finds the new quads ready in buffers and the old ones ready
  // in the line store for more than STORE_WAIT cycles, so it must replay an old quad.
  task automatic store_quads_at_first_hold(input int old_count, input int old_quads);
    logic [30:0] old_blocks [$];
    logic [30:0] new_blocks [$];
    bit old_block [logic [30:0]];
    quad_t batch [$];
    int cycles;
    int unsigned responses;
    int last_request;
    int last_response;
    int first_return;
    int bound;

    invalidate(INVALIDATE_BOUND, cycles);
    l1.set_latency(L1_LATENCY, L1_LATENCY, 1'b0);
    filter.set_random(100);
    warm_up(1);
    for (int i = 0; i < old_count; i++) begin
      old_blocks.push_back(next_set_block(4'($urandom)));
      old_block[old_blocks[i]] = 1'b1;
    end

    // the new blocks answer two cycles apart, after the last of them has popped, so that each
    // enters the decoder as it arrives
    for (int i = 0; i < LINE_BUFFERS; i++) begin
      new_blocks.push_back(next_set_block(4'($urandom)));
      l1.block_latency[new_blocks[i]] = 40 + 2 * i;
    end

    foreach (old_blocks[i]) begin
      repeat (old_quads) batch.push_back(make_quad(old_blocks[i]));
      if (batch.size() + old_quads > BATCH_QUADS || i == old_blocks.size() - 1) begin
        batch.shuffle();
        batch[batch.size() - 1].end_of_batch = 1'b1;
        push_batch(batch);
        batch.delete();
      end
    end
    for (int i = 0; i < 2 * BATCH_QUADS; i++) begin
      batch.push_back(make_quad(pick(warm_pool), i % BATCH_QUADS == BATCH_QUADS - 1));
    end
    foreach (new_blocks[i]) begin
      batch.push_back(make_quad(new_blocks[i], i == new_blocks.size() - 1));
    end

    scoreboard.clear_records();
    scoreboard.recording = 1'b1;
    request_edge.delete();
    responses = l1.response_count;
    push_batch(batch);
    start_feeder(STYLE_HITS);
    wait (l1.response_count >= responses + old_count + LINE_BUFFERS);
    last_response = int'(scoreboard.cycle);
    wait_cycles(2 * HOLD_AGE);
    stop_feeder();
    wait_drained();
    scoreboard.recording = 1'b0;
    l1.block_latency.delete();

    last_request = 0;
    foreach (new_blocks[i]) begin
      if (request_edge[new_blocks[i]] > last_request) begin
        last_request = request_edge[new_blocks[i]];
      end
    end
    first_return = 0;
    foreach (scoreboard.return_records[i]) begin
      if (first_return == 0 && old_block.exists(scoreboard.return_records[i].address)
          && int'(scoreboard.return_records[i].return_cycle) > last_response) begin
        first_return = int'(scoreboard.return_records[i].return_cycle);
      end
    end
    if (first_return == 0) begin
      bench_fail($sformatf("no quad of %0d old blocks was left to read the line store", old_count));
    end

    // The age runs from the slot of the last miss, which comes before its L1 request. Three hold
    // periods cover the start of the age count, the hold and its slot, and the replay then takes
    // the hit latency.
    bound = last_request + HOLD_AGE;
    if (last_response + FILL_CYCLES + STORE_WAIT > bound) begin
      bound = last_response + FILL_CYCLES + STORE_WAIT;
    end
    bound = bound + 3 * 4 + HIT_LATENCY_LIMIT;
    $display("%0d old blocks of %0d quads: the first quad left to read the line store returned %0d cycles after the last miss's request",
             old_count, old_quads, first_return - last_request);
    if (first_return > bound) begin
      bench_fail($sformatf("the first quad left in %0d old lines returned %0d cycles after the last miss's L1 request, more than %0d, while quads ready in buffers took the hold slots",
                           old_count, first_return - last_request, bound - last_request));
    end
  endtask

  // DR-10: a miss burst, then a long run of hits

  task automatic test_starvation();
    quad_t batch [$];
    logic [30:0] address;
    int cycles;
    l1.set_latency(L1_LATENCY, L1_LATENCY, 1'b0);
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
    wait_cycles(2 * WAITING_BOUND);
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

    // One resident block in every set, and new blocks in sets of their own, so that no hit
    // behind them misses. The stall starts a few cycles after the first miss, so that the fills
    // complete and their quads become ready while no quad can leave. Pops must stop once the
    // output has no place for them, which bounds the quads inside the block.
    step("texel_ready low for 200 cycles across the fills of a miss burst");
    invalidate(INVALIDATE_BOUND, cycles);
    warm_up(1);
    for (int round = 0; round < 4; round++) begin
      int unsigned requests;
      batch.delete();
      for (int i = 0; i < 12; i++) begin
        address = next_set_block(4'($urandom));
        repeat (2) batch.push_back(make_quad(address));
      end
      while (batch.size() < 64) begin
        batch.push_back(make_quad(pick(warm_pool)));
      end
      batch.shuffle();
      batch[63].end_of_batch = 1'b1;
      requests = l1.request_count;
      push_batch(batch);
      start_feeder(STYLE_HITS);
      wait (l1.request_count > requests);
      wait_cycles(8 * round);
      scoreboard.most_outstanding = scoreboard.outstanding;
      filter.stall(200);
      wait_cycles(202);
      $display("texel_ready low for 200 cycles: %0d quads inside at most", scoreboard.most_outstanding);
      if (scoreboard.most_outstanding > INSIDE_LIMIT) begin
        bench_fail($sformatf("%0d quads inside the block with the texel output stalled, more than %0d",
                             scoreboard.most_outstanding, INSIDE_LIMIT));
      end
      wait_cycles(100);
      stop_feeder();
      wait_drained();
    end

    // The L1 holds its responses until the burst has popped, so that no free slot is left when
    // the lines arrive, more lines than buffers, each with two quads that wait. Buffers that
    // quads still want are then taken back, and those quads must replay from the line store
    // while the others keep replaying from the buffers. The age counts from the first line, so
    // every quad of the burst returns within the drain bound of the release. In the second
    // round the hits give way to new blocks of four quads each once buffers have been taken
    // back, so that quads ready in a buffer wait in every free slot.
    step("quads sent to the line store behind replays from the line buffers");
    for (int round = 0; round < 3; round++) begin
      bit burst [logic [30:0]];
      int blocks;
      int unsigned requests;
      int unsigned release_cycle;
      int unsigned last_return;

      blocks = 28 - 2 * round;
      invalidate(INVALIDATE_BOUND, cycles);
      warm_up(1);
      batch.delete();
      for (int i = 0; i < blocks; i++) begin
        address = next_set_block(4'($urandom));
        burst[address] = 1'b1;
        repeat (2) batch.push_back(make_quad(address));
      end
      while (batch.size() < 64) begin
        batch.push_back(make_quad(pick(warm_pool)));
      end
      batch.shuffle();
      batch[63].end_of_batch = 1'b1;

      scoreboard.clear_records();
      scoreboard.recording = 1'b1;
      l1.hold = 1'b1;
      requests = l1.request_count;
      push_batch(batch);
      start_feeder(STYLE_HITS);
      wait (l1.request_count >= requests + blocks);
      wait_cycles(2 * BATCH_QUADS);
      release_cycle = scoreboard.cycle;
      l1.hold = 1'b0;
      if (round == 1) begin
        wait_cycles(2 * BATCH_QUADS);
        start_feeder(STYLE_SHARED);
      end
      wait_cycles(DRAIN_BOUND + 2 * BATCH_QUADS);
      stop_feeder();
      wait_drained();
      scoreboard.recording = 1'b0;

      last_return = release_cycle;
      foreach (scoreboard.return_records[i]) begin
        if (burst.exists(scoreboard.return_records[i].address) && scoreboard.return_records[i].return_cycle > last_return) begin
          last_return = scoreboard.return_records[i].return_cycle;
        end
      end
      $display("%0d new blocks of two quads: last returned %0d cycles after the release", blocks,
               last_return - release_cycle);
      if (last_return - release_cycle > FILL_CYCLES + DRAIN_BOUND + HIT_LATENCY_LIMIT) begin
        bench_fail($sformatf("a quad of the burst returned %0d cycles after the L1 released its lines, more than %0d",
                             last_return - release_cycle, FILL_CYCLES + DRAIN_BOUND + HIT_LATENCY_LIMIT));
      end
    end

    step("quads left in lines whose buffers went to new blocks, at the first hold");
    store_quads_at_first_hold(10, 4);
    store_quads_at_first_hold(16, 2);

    step("wait list behind hits with a free slot every 40 to 120 pops");
    sparse_free_slots();

    step("the same with texel_ready low one cycle in four, at each phase");
    sparse_free_slots_ready_phases();
    $display("FIGURE sparse_longest_wait_quads %0d", sparse_longest_wait_quads);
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

    step("one fill kept past a round of quad tags behind resident hits");
    tag_stall_round();
  endtask

  // one miss whose fill outlasts a round of quad tags, then resident hits offered every cycle.
  // the hits pause once, 16 tags before the stop, until the block has drained, so that the port
  // meets the stop at full rate and the last tag accepted is exactly three short of the eighth,
  // rather than four when the stop finds the port already low behind a full block
  task automatic tag_stall_round();
    logic [30:0] slow;
    logic [30:0] hits [$];
    int unsigned slow_count;
    int unsigned boundary;
    int unsigned next_count;
    int unsigned last_accept;
    int unsigned stall_start;
    int unsigned resume_cycle;
    int unsigned requests;
    int stall_cycles;
    int cycles;
    bit paused;
    bit returned;

    invalidate(INVALIDATE_BOUND, cycles);
    l1.set_latency(L1_LATENCY, L1_LATENCY, 1'b0);
    warm_up(1);

    // the slow quad is alone on the port, so its tag is the current count
    slow = fresh_block({4'd5, 6'd17});
    l1.block_latency[slow] = TAG_STALL_FILL_LATENCY;
    requests = l1.request_count;
    slow_count = scoreboard.accepted;
    boundary = (slow_count / TAG_EIGHTH) * TAG_EIGHTH + TAG_ROUND;
    push_one(slow);
    hits.delete();
    for (int unsigned count = slow_count + 1; count + TAG_PAUSE_AHEAD < boundary; count++) begin
      hits.push_back(pick(warm_pool));
      if (hits.size() == 64 || count + TAG_PAUSE_AHEAD + 1 == boundary) begin
        push_blocks(hits);
        hits.delete();
      end
    end

    // approach
    paused = 1'b0;
    returned = 1'b0;
    last_accept = 0;
    stall_start = 0;
    while (!returned) begin
      @(negedge gpu_clk);
      next_count = scoreboard.accepted;
      if (!paused && send_queue.size() == 0 && !quad_valid && scoreboard.outstanding <= 1) begin
        paused = 1'b1;
        if (!scoreboard.entries[12'(slow_count)].busy || next_count + TAG_PAUSE_AHEAD != boundary) begin
          bench_fail($sformatf("the slow quad returned with tag %0d next, before the count came within %0d tags of tag %0d",
                               12'(next_count), TAG_PAUSE_AHEAD, 12'(boundary)));
        end
        start_feeder(STYLE_HITS);
        wait (quad_valid);
        @(negedge gpu_clk);
        next_count = scoreboard.accepted;
      end
      if (paused && !quad_valid) begin
        bench_fail("no quad offered while the port approached the tag stall");
      end
      if (quad_valid && quad_ready) begin
        last_accept = next_count;
      end
      if (quad_ready) begin
        stall_start = 0;
      end else if (stall_start == 0) begin
        stall_start = scoreboard.cycle;
      end
      if (quad_ready && next_count + TAG_LOOKAHEAD > boundary) begin
        bench_fail($sformatf("quad_ready high with tag %0d next while the quad of tag %0d (block %h) is inside",
                             12'(next_count), 12'(slow_count), slow));
      end
      if (texel_valid && texel_ready && texel_quad_tag == 12'(slow_count)) begin
        returned = 1'b1;
      end
    end
    if (!paused || stall_start == 0) begin
      bench_fail($sformatf("the slow quad returned with tag %0d next and quad_ready %b, before the stall ahead of tag %0d",
                           12'(next_count), quad_ready, 12'(boundary)));
    end
    if (last_accept != boundary - TAG_LOOKAHEAD) begin
      bench_fail($sformatf("last tag accepted before the stall was %0d, expected %0d (three short of tag %0d)",
                           12'(last_accept), 12'(boundary - TAG_LOOKAHEAD), 12'(boundary)));
    end

    // resume
    resume_cycle = 0;
    for (int i = 0; i < TAG_RESUME_BOUND && resume_cycle == 0; i++) begin
      @(negedge gpu_clk);
      if (quad_ready) begin
        resume_cycle = scoreboard.cycle;
      end
    end
    if (resume_cycle == 0) begin
      bench_fail($sformatf("quad_ready still low %0d cycles after the slow quad returned", TAG_RESUME_BOUND));
    end
    stall_cycles = int'(resume_cycle - stall_start);
    $display("tag stall: tag %0d inside, last tag accepted %0d, port low for %0d cycles", 12'(slow_count),
             12'(last_accept), stall_cycles);
    $display("FIGURE tag_stall_cycles %0d", stall_cycles);
    for (int i = 0; i < TAG_RESUME_WINDOW; i++) begin
      if (!(quad_valid && quad_ready)) begin
        bench_fail($sformatf("intake after the tag stall: no quad accepted %0d cycles after quad_ready rose", i));
      end
      @(negedge gpu_clk);
    end
    stop_feeder();
    wait_drained();
    if (l1.request_count - requests != 1) begin
      bench_fail($sformatf("one miss among resident hits made %0d L1 requests", l1.request_count - requests));
    end
    l1.block_latency.delete();
  endtask

  // DR-5: each reset alone in mid-traffic, with an access in the first cycle after it

  // reads from the first cycle after a fabric reset give 0 until the domain leaves reset,
  // then the reset value
  function automatic void check_control_after_reset(input logic [31:0] reads [$], input string what);
    int first_good;
    first_good = -1;
    foreach (reads[i]) begin
      if (reads[i] != 32'h0 && reads[i] != 32'h3) begin
        bench_fail($sformatf("CONTROL read %0d after %s returned 0x%08h", i, what, reads[i]));
      end
      if (first_good < 0 && reads[i] == 32'h3) begin
        first_good = i;
      end
      if (first_good >= 0 && reads[i] != 32'h3) begin
        bench_fail($sformatf("CONTROL returned to 0 after reading its reset value, after %s", what));
      end
    end
    if (first_good < 0 || first_good > 3) begin
      bench_fail($sformatf("CONTROL not readable within four transfers of the release of %s", what));
    end
  endfunction

  task automatic invalidate_read_back(input int bound, output int cycles);
    int unsigned start;
    scoreboard.new_generation();
    start = scoreboard.cycle;
    ahb.write(INVALIDATE, 32'h1);
    expect_register(INVALIDATE, 32'h1, "INVALIDATE read just after its write");
    wait_invalidate_done(bound, start);
    cycles = int'(scoreboard.cycle - start);
  endtask

  // lines of the L1 requests, for telling an invalidate from an eviction
  int line_of_block [logic [30:0]];
  int requests_on_line [256];

  always @(posedge gpu_clk) begin
    if (gpu_rst_n && l1_req_valid && l1_req_ready) begin
      line_of_block[l1_req_address] = int'(l1_req_tag);
      requests_on_line[l1_req_tag]++;
    end
  end

  function automatic string outcome_name(input bit lost);
    string name;
    name = "carried out";
    if (lost) begin
      name = "lost";
    end
    return name;
  endfunction

  // The request leaves at W + F, so a reset at k = 0 loses it and a later one leaves it in the
  // gpu domain, waiting for the held fills. Four resident blocks that the traffic never asks for
  // show the outcome, unless a miss of the traffic takes one of their lines first.
  task automatic fabric_reset_after_invalidate();
    logic [31:0] reads [$];
    logic [30:0] probes [$];
    int lines [$];
    int line_requests [$];
    int requests [$];
    bit evicted [$];
    int refetched;
    int taken;
    int cycles;
    bit lost;

    for (int length = 1; length <= 5; length += 4) begin
      for (int k = 0; k <= 5; k++) begin
        stop_feeder();
        wait_drained(8000);
        probes.delete();
        for (int i = 0; i < 4; i++) begin
          probes.push_back(random_block());
        end
        push_blocks(probes);
        wait_drained();
        foreach (probes[i]) begin
          lines[i] = line_of_block[probes[i]];
          line_requests[i] = requests_on_line[lines[i]];
        end
        start_feeder(STYLE_RANDOM);
        wait_cycles(100);

        l1.hold = 1'b1;
        wait_cycles(100);
        if (l1.busy_count() == 0) begin
          bench_fail("no fill outstanding to hold the invalidate before a fabric reset");
        end
        scoreboard.new_generation();
        ahb.write(INVALIDATE, 32'h1);
        if (k >= 2) begin
          expect_register(INVALIDATE, 32'h1, "invalidate held by outstanding fills");
        end
        repeat ((k >= 2) ? k - 2 : k) @(posedge fabric_clk);
        #0.4;
        fabric_rst_n = 1'b0;
        #(FABRIC_PERIOD_NS * real'(length));
        fabric_rst_n = 1'b1;

        @(negedge fabric_clk);
        ahb.burst(CONTROL, 1'b1, 32'h1, 4, reads);
        expect_register(CONTROL, 32'h1, "write in the first cycles after a fabric reset");
        expect_register(INVALIDATE, 32'h0, "INVALIDATE after a fabric reset, fills held");
        wait_cycles(100);
        expect_register(INVALIDATE, 32'h0, "INVALIDATE 100 cycles after a fabric reset, fills held");
        stop_feeder();
        l1.hold = 1'b0;
        wait_drained(8000);
        ahb.write(CONTROL, 32'h3);

        // outcome of the first invalidate
        lost = (k == 0);
        taken = 0;
        foreach (probes[i]) begin
          requests[i] = l1.requests_for(probes[i]);
          evicted[i] = (requests_on_line[lines[i]] > line_requests[i]);
          taken += evicted[i] ? 1 : 0;
        end
        push_blocks(probes);
        wait_drained();
        refetched = 0;
        foreach (probes[i]) begin
          if (l1.requests_for(probes[i]) > requests[i]) begin
            refetched++;
            if (lost && !evicted[i]) begin
              bench_fail($sformatf("block %h kept its line across an invalidate lost to a fabric reset before W + F, yet it was fetched again",
                                   probes[i]));
            end
          end
        end
        if (!lost && refetched != 4) begin
          bench_fail($sformatf("only %0d of 4 resident blocks fetched again after an invalidate whose request left before a fabric reset",
                               refetched));
        end
        $display("fabric reset of %0d cycles, %0d fabric cycles after the invalidate write: %0d of 4 resident blocks fetched again, %0d of their lines taken by other misses, invalidate %s",
                 length, k, refetched, taken, outcome_name(lost));

        start_feeder(STYLE_RANDOM);
        wait_cycles(100);
        invalidate_read_back(INVALIDATE_BOUND, cycles);
        wait_cycles(200);
        stop_feeder();
        wait_drained(8000);
        foreach (probes[i]) begin
          requests[i] = l1.requests_for(probes[i]);
        end
        push_blocks(probes);
        wait_drained();
        foreach (probes[i]) begin
          if (l1.requests_for(probes[i]) != requests[i] + 1) begin
            bench_fail($sformatf("block %h, resident before the invalidate that followed a fabric reset, hit after it",
                                 probes[i]));
          end
        end
      end
    end
  endtask

  // an idle invalidate ends a few cycles after its write, found by a trial that polls
  // INVALIDATE. resets from the write to just past that end can make the two sides of the
  // handshake pass each other, which runs up to two more invalidates
  task automatic fabric_reset_near_invalidate_end();
    logic [31:0] reads [$];
    logic [31:0] value;
    logic [30:0] blocks [$];
    int end_cycles;
    int first_busy;
    int last_busy;
    int early_zeros;
    int unsigned release_cycle;
    int unsigned read_start;

    stop_feeder();
    wait_drained(8000);
    scoreboard.new_generation();
    ahb.write(INVALIDATE, 32'h1);
    @(negedge fabric_clk);
    ahb.burst(INVALIDATE, 1'b0, 32'h0, 16, reads);
    end_cycles = -1;
    foreach (reads[i]) begin
      if (end_cycles < 0 && !reads[i][0]) begin
        end_cycles = int'($ceil(real'(i + 1) * FABRIC_PERIOD_NS / period_ns));
      end
    end
    if (!reads[0][0] || end_cycles < 0) begin
      bench_fail($sformatf("idle invalidate polled after its write: %p", reads));
    end
    scoreboard.invalidate_complete();
    $display("idle invalidate: INVALIDATE first reads 0 at %0d gpu cycles after the write", end_cycles);

    for (int length = 1; length <= 3; length += 2) begin
      for (int j = 0; j <= end_cycles + 2; j++) begin
        scoreboard.new_generation();
        ahb.write(INVALIDATE, 32'h1);
        repeat (j) @(posedge gpu_clk);
        #(0.3 * period_ns);
        fabric_rst_n = 1'b0;
        #(FABRIC_PERIOD_NS * real'(length));
        fabric_rst_n = 1'b1;
        release_cycle = scoreboard.cycle;

        blocks.delete();
        for (int i = 0; i < 8; i++) begin
          blocks.push_back(random_block());
        end
        blocks = {blocks, blocks};
        push_blocks(blocks);

        first_busy = -1;
        last_busy = -1;
        early_zeros = 0;
        do begin
          read_start = scoreboard.cycle;
          ahb.read(INVALIDATE, value);
          if (value[0]) begin
            if (read_start - release_cycle >= 2 * INVALIDATE_BOUND) begin
              bench_fail($sformatf("INVALIDATE reads 1 %0d gpu cycles after a fabric reset that came %0d cycles after its write",
                                   read_start - release_cycle, j));
            end
            if (first_busy < 0) begin
              first_busy = int'(read_start - release_cycle);
            end
            last_busy = int'(read_start - release_cycle);
          end else if (first_busy < 0 && real'(read_start - release_cycle) * period_ns > 2.0 * FABRIC_PERIOD_NS) begin
            early_zeros++;
          end
        end while (read_start - release_cycle < 2 * INVALIDATE_BOUND);
        wait_drained();
        if (first_busy >= 0) begin
          $display("fabric reset of %0d cycles, %0d gpu cycles after the invalidate write: INVALIDATE reads 1 from %0d to %0d cycles after the release, %0d reads of 0 before",
                   length, j, first_busy, last_busy, early_zeros);
        end else begin
          $display("fabric reset of %0d cycles, %0d gpu cycles after the invalidate write: INVALIDATE reads 0 after the release",
                   length, j);
        end
      end
    end
  endtask

  // register timing at the ports

  // While a trial records, texel_ready stays high, so a hit on a resident line is counted
  // exactly three edges before its texels are taken. A decode is only known to be counted
  // after its L1 response and before its quad is taken, so every event keeps the earliest
  // and the latest time at which it can have been counted.
  typedef struct {
    real earliest;
    real latest;
  } counted_t;

  typedef struct {
    logic [30:0] address;
    int          accept;
    int          taken;
    bit          hit;
  } visit_t;

  typedef struct {
    logic [30:0] address;
    int          offered;
    int          request;
    int          response;
  } fill_t;

  typedef struct {
    real         at;
    logic [11:0] address;
    logic [31:0] value;
  } timed_read_t;

  bit resident_block [logic [30:0]];
  bit timing_on = 1'b0;
  real gpu_rises [$];
  real fabric_rises [$];
  visit_t visits [$];
  fill_t fills [$];
  counted_t hit_counts [$];
  counted_t decode_counts [$];
  timed_read_t timed_reads [$];
  int visit_of_tag [int];
  int fill_of_line [int];
  int response_of_block [logic [30:0]];
  int unsigned timing_accepted;
  int request_offered;

  always @(posedge fabric_clk) begin
    if (timing_on) begin
      fabric_rises.push_back($realtime);
    end
  end

  always @(posedge gpu_clk) begin
    int now;
    int index;
    counted_t counted;
    visit_t visit;
    fill_t fill;
    if (timing_on) begin
      gpu_rises.push_back($realtime);
      now = gpu_rises.size() - 1;
      if (!gpu_rst_n) begin
        timing_accepted = 0;
        visit_of_tag.delete();
        fill_of_line.delete();
        response_of_block.delete();
        request_offered = -1;
      end else begin
        if (texel_valid && !texel_ready) begin
          bench_fail("texel_ready low in a register timing trial");
        end
        if (texel_valid && texel_ready && visit_of_tag.exists(int'(texel_quad_tag))) begin
          index = visit_of_tag[int'(texel_quad_tag)];
          visit_of_tag.delete(int'(texel_quad_tag));
          visits[index].taken = now;
          if (visits[index].hit) begin
            counted.earliest = gpu_rises[now - 3];
            counted.latest = gpu_rises[now - 3];
            hit_counts.push_back(counted);
          end else if (response_of_block.exists(visits[index].address)) begin
            counted.earliest = gpu_rises[response_of_block[visits[index].address] + 1];
            counted.latest = gpu_rises[now - 1];
            decode_counts.push_back(counted);
            response_of_block.delete(visits[index].address);
          end
        end
        if (quad_valid && quad_ready) begin
          visit.address = quad_block_address;
          visit.accept = now;
          visit.taken = -1;
          visit.hit = resident_block.exists(quad_block_address);
          visit_of_tag[int'(timing_accepted % 4096)] = visits.size();
          visits.push_back(visit);
          timing_accepted++;
        end
        if (l1_req_valid && request_offered < 0) begin
          request_offered = now;
        end
        if (l1_req_valid && l1_req_ready) begin
          fill.address = l1_req_address;
          fill.offered = request_offered;
          fill.request = now;
          fill.response = -1;
          fill_of_line[int'(l1_req_tag)] = fills.size();
          fills.push_back(fill);
          request_offered = -1;
        end
        if (l1_rsp_valid && l1_rsp_ready && fill_of_line.exists(int'(l1_rsp_tag))) begin
          index = fill_of_line[int'(l1_rsp_tag)];
          fill_of_line.delete(int'(l1_rsp_tag));
          fills[index].response = now;
          response_of_block[fills[index].address] = now;
        end
      end
    end
  end

  task automatic start_timing();
    wait_drained(8000);
    @(negedge gpu_clk);
    gpu_rises.delete();
    fabric_rises.delete();
    visits.delete();
    fills.delete();
    hit_counts.delete();
    decode_counts.delete();
    timed_reads.delete();
    visit_of_tag.delete();
    fill_of_line.delete();
    response_of_block.delete();
    timing_accepted = scoreboard.accepted;
    request_offered = -1;
    timing_on = 1'b1;
  endtask

  task automatic stop_timing();
    timing_on = 1'b0;
  endtask

  // moves the next fabric rise to a given offset after a gpu rise
  task automatic set_fabric_phase(input real offset_ns);
    real offset;
    real lag;
    @(posedge fabric_clk);
    offset = $realtime - period_ns / 2.0 + FABRIC_PERIOD_NS;
    lag = offset_ns - offset;
    lag = lag - period_ns * $floor(lag / period_ns);
    fabric_lag_ns = lag;
    repeat (2) @(posedge fabric_clk);
  endtask

  // the nth recorded rise after a time, n = 1 for the first
  function automatic real gpu_edge_after(input real time_ns, input int n);
    int low;
    int high;
    int middle;
    low = 0;
    high = gpu_rises.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (gpu_rises[middle] > time_ns + 0.0001) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    if (low + n - 1 >= gpu_rises.size()) begin
      bench_fail($sformatf("gpu edge %0d after %0.3f ns not recorded", n, time_ns));
    end
    return gpu_rises[low + n - 1];
  endfunction

  function automatic int gpu_cycle_at(input real time_ns);
    int low;
    int high;
    int middle;
    low = 0;
    high = gpu_rises.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (gpu_rises[middle] > time_ns) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return low - 1;
  endfunction

  function automatic real fabric_edge_after(input real time_ns, input int n);
    int index;
    index = 0;
    while (index < fabric_rises.size() && fabric_rises[index] <= time_ns + 0.0001) begin
      index++;
    end
    if (index + n - 1 >= fabric_rises.size()) begin
      bench_fail($sformatf("fabric edge %0d after %0.3f ns not recorded", n, time_ns));
    end
    return fabric_rises[index + n - 1];
  endfunction

  // events whose earliest, or latest, time lies before a time
  function automatic int counted_before(input bit decodes, input bit by_latest, input real time_ns);
    int count;
    count = 0;
    if (decodes) begin
      foreach (decode_counts[i]) begin
        count += ((by_latest ? decode_counts[i].latest : decode_counts[i].earliest) < time_ns) ? 1 : 0;
      end
    end else begin
      foreach (hit_counts[i]) begin
        count += ((by_latest ? hit_counts[i].latest : hit_counts[i].earliest) < time_ns) ? 1 : 0;
      end
    end
    return count;
  endfunction

  function automatic int counted_total(input bit decodes);
    return decodes ? decode_counts.size() : hit_counts.size();
  endfunction

  function automatic real sorted_time(input bit decodes, input bit by_latest, input int rank);
    real times [$];
    if (decodes) begin
      foreach (decode_counts[i]) begin
        times.push_back(by_latest ? decode_counts[i].latest : decode_counts[i].earliest);
      end
    end else begin
      foreach (hit_counts[i]) begin
        times.push_back(by_latest ? hit_counts[i].latest : hit_counts[i].earliest);
      end
    end
    times.sort();
    return times[rank];
  endfunction

  function automatic string counter_name(input bit decodes);
    return decodes ? "DECODE_COUNT" : "HIT_COUNT";
  endfunction

  function automatic logic [11:0] counter_address(input bit decodes);
    return decodes ? DECODE_COUNT : HIT_COUNT;
  endfunction

  // reads back to back from the next fabric rise, each with the rise that ends its address phase
  task automatic timed_burst(input logic [11:0] address, input int count);
    logic [31:0] values [$];
    timed_read_t read;
    int first;
    @(negedge fabric_clk);
    first = fabric_rises.size();
    ahb.burst(address, 1'b0, 32'h0, count, values);
    foreach (values[i]) begin
      read.at = fabric_rises[first + i];
      read.address = address;
      read.value = values[i];
      timed_reads.push_back(read);
    end
  endtask

  // the edge at which a write takes effect is the rise that ends its data phase
  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, output real write_edge);
    ahb.write(address, data);
    write_edge = $realtime;
  endtask

  // closest margins, in ns, over every check of a statement
  real margin_read_old = 1.0e9;
  real margin_read_new = 1.0e9;
  int checked_reads = 0;

  function automatic void keep_smallest(inout real margin, input real value);
    if (value < margin) begin
      margin = value;
    end
  endfunction

  // a counter read holds every event counted more than 8F + 4G before A and none from A - 3F
  function automatic void check_counter_read(input bit decodes, input logic [31:0] base, input timed_read_t read,
                                             input string what);
    real older;
    real newer;
    int held;
    int fewest;
    int most;
    older = read.at - 8.0 * FABRIC_PERIOD_NS - 4.0 * period_ns;
    newer = read.at - 3.0 * FABRIC_PERIOD_NS;
    held = int'(read.value - base);
    fewest = counted_before(decodes, 1'b1, older);
    most = counted_before(decodes, 1'b0, newer);
    checked_reads++;
    if (held < fewest) begin
      bench_fail($sformatf("%s %s read at %0.3f ns holds %0d events, but %0d were counted more than 8F + 4G before, the oldest missing at %0.3f ns",
                           counter_name(decodes), what, read.at, held, fewest, sorted_time(decodes, 1'b1, held)));
    end
    if (held > most) begin
      bench_fail($sformatf("%s %s read at %0.3f ns holds %0d events, but only %0d can have been counted before A - 3F = %0.3f ns",
                           counter_name(decodes), what, read.at, held, most, newer));
    end
    if (held < counted_total(decodes)) begin
      keep_smallest(margin_read_old, sorted_time(decodes, 1'b1, held) - older);
    end
    if (held > 0) begin
      keep_smallest(margin_read_new, newer - sorted_time(decodes, 1'b0, held - 1));
    end
  endfunction

  function automatic void check_counter_reads(input bit decodes, input logic [31:0] base, input real from_ns,
                                              input string what);
    foreach (timed_reads[i]) begin
      if (timed_reads[i].address == counter_address(decodes) && timed_reads[i].at > from_ns) begin
        check_counter_read(decodes, base, timed_reads[i], what);
      end
    end
  endfunction

  // The state of each STATUS bit in every recorded gpu cycle, as the ports show it: 0, 1, or 2
  // where they do not tell. A hit leaves its sorting array in its cycle 0, the seventh cycle
  // before it is taken. A line is in flight from its request, and its write after the response
  // is not seen, so the fill bit is unknown from the first response on.
  int status_state [3][$];

  function automatic void build_status_states();
    int cycles;
    int quads_inside [$];
    int batch_known [$];
    int batch_unknown [$];
    int fill_known [$];
    int fill_unknown [$];
    int last;
    cycles = gpu_rises.size();
    for (int k = 0; k < cycles; k++) begin
      quads_inside.push_back(0);
      batch_known.push_back(0);
      batch_unknown.push_back(0);
      fill_known.push_back(0);
      fill_unknown.push_back(0);
    end
    foreach (visits[i]) begin
      last = (visits[i].taken < 0) ? cycles - 1 : visits[i].taken - 1;
      for (int k = visits[i].accept; k <= last; k++) begin
        quads_inside[k]++;
      end
      if (visits[i].hit && visits[i].taken >= 0) begin
        for (int k = visits[i].accept; k <= visits[i].taken - 8; k++) begin
          batch_known[k]++;
        end
        batch_unknown[visits[i].taken - 7]++;
      end else begin
        batch_known[visits[i].accept]++;
        for (int k = visits[i].accept + 1; k <= last; k++) begin
          batch_unknown[k]++;
        end
      end
    end
    foreach (fills[i]) begin
      for (int k = (fills[i].offered > 0 ? fills[i].offered - 1 : 0); k < fills[i].request; k++) begin
        fill_unknown[k]++;
      end
      last = (fills[i].response < 0) ? cycles - 1 : fills[i].response - 1;
      for (int k = fills[i].request; k <= last; k++) begin
        fill_known[k]++;
      end
      if (fills[i].response >= 0) begin
        for (int k = fills[i].response; k < cycles; k++) begin
          fill_unknown[k]++;
        end
      end
    end
    for (int b = 0; b < 3; b++) begin
      status_state[b].delete();
    end
    for (int k = 0; k < cycles; k++) begin
      int fill;
      fill = (fill_known[k] > 0) ? 1 : (fill_unknown[k] > 0) ? 2 : 0;
      status_state[0].push_back((quads_inside[k] > 0 || fill == 1) ? 0 : (fill == 0) ? 1 : 2);
      status_state[1].push_back((batch_known[k] > 0) ? 1 : (batch_unknown[k] > 0) ? 2 : 0);
      status_state[2].push_back(fill);
    end
  endfunction

  function automatic string status_bit_name(input int b);
    string name;
    case (b)
      0: name = "idle";
      1: name = "batch in progress";
      default: name = "fill outstanding";
    endcase
    return name;
  endfunction

  real margin_status [3];
  int checked_status [3];

  // a STATUS read at A shows the value that a bit held throughout A - 2F - 4G to A - 2F - G
  function automatic void check_status_reads();
    real start;
    real finish;
    int first;
    int last;
    int value;
    bit held;
    real gap;
    build_status_states();
    foreach (timed_reads[i]) begin
      if (timed_reads[i].address != STATUS) begin
        continue;
      end
      finish = timed_reads[i].at - 2.0 * FABRIC_PERIOD_NS - period_ns;
      start = finish - 3.0 * period_ns;
      first = gpu_cycle_at(start);
      last = gpu_cycle_at(finish);
      if (first < 0) begin
        continue;
      end
      for (int b = 0; b < 3; b++) begin
        value = status_state[b][first];
        held = (value != 2);
        for (int k = first + 1; k <= last; k++) begin
          held = held && (status_state[b][k] == value);
        end
        if (!held) begin
          continue;
        end
        checked_status[b]++;
        if (timed_reads[i].value[b] != value[0]) begin
          bench_fail($sformatf("STATUS read at %0.3f ns shows %s = %0d, which held %0d throughout %0.3f to %0.3f ns",
                               timed_reads[i].at, status_bit_name(b), timed_reads[i].value[b], value, start, finish));
        end
        for (int k = first - 1; k >= 0; k--) begin
          if (status_state[b][k] != value) begin
            gap = start - gpu_rises[k + 1];
            margin_status[b] = (gap < margin_status[b]) ? gap : margin_status[b];
            break;
          end
        end
        for (int k = last + 1; k < status_state[b].size(); k++) begin
          if (status_state[b][k] != value) begin
            gap = gpu_rises[k] - finish;
            margin_status[b] = (gap < margin_status[b]) ? gap : margin_status[b];
            break;
          end
        end
      end
    end
  endfunction

  // the edges at which enable or a clear acted, for hits, whose times are exact
  function automatic void acting_edges(input int held, input real reference, input bit clear, input bit turn_on,
                                       inout int earliest_edge, inout int latest_edge);
    int total;
    int kept;
    total = counted_total(1'b0);
    for (int j = 1; j <= 8; j++) begin
      real edge_time;
      edge_time = gpu_edge_after(reference, j);
      if (clear) begin
        kept = total - counted_before(1'b0, 1'b1, edge_time + period_ns / 2.0);
      end else if (turn_on) begin
        kept = total - counted_before(1'b0, 1'b1, edge_time - period_ns / 2.0);
      end else begin
        kept = counted_before(1'b0, 1'b1, edge_time - period_ns / 2.0);
      end
      if (kept == held) begin
        if (j < earliest_edge) begin
          earliest_edge = j;
        end
        if (j > latest_edge) begin
          latest_edge = j;
        end
      end
    end
  endfunction

  task automatic read_both_counters(output logic [1:0][31:0] counts);
    read_counters(counts[0], counts[1]);
  endtask

  function automatic void expect_kept(input bit decodes, input logic [31:0] value, input logic [31:0] earlier,
                                      input string what);
    if (value != earlier + 32'(counted_total(decodes))) begin
      bench_fail($sformatf("%s reads %0d %s, expected %0d before and %0d counted since",
                           counter_name(decodes), value, what, earlier, counted_total(decodes)));
    end
  endfunction

  // resident hits in sets 0 to 31 and single-quad new blocks in sets 32 to 63, so that no new
  // block takes the line of a resident one
  task automatic prepare_counted_traffic();
    int cycles;
    stop_feeder();
    wait_drained(8000);
    l1.set_latency(L1_LATENCY, L1_LATENCY, 1'b0);
    l1.set_ready_random(100);
    filter.set_random(100);
    valid_percent = 100;
    ahb.write(CONTROL, 32'h3);
    invalidate(INVALIDATE_BOUND, cycles);
    warm_pool.delete();
    resident_block.delete();
    for (int way = 0; way < 2; way++) begin
      for (int set = 0; set < 32; set++) begin
        warm_pool.push_back(fresh_block({4'(1 + way), 6'(set)}));
        resident_block[warm_pool[warm_pool.size() - 1]] = 1'b1;
      end
    end
    push_blocks(warm_pool);
    wait_drained();
  endtask

  function automatic logic [30:0] new_counted_block();
    return fresh_block({4'($urandom), 6'(32 + $urandom_range(31))});
  endfunction

  // reads in mid-traffic, the fabric edges at a new phase in every trial
  task automatic counter_read_ages();
    logic [1:0][31:0] base;
    int hits;
    int decodes;
    int narrowest;
    int widest;
    hits = 0;
    decodes = 0;
    narrowest = 1000;
    widest = 0;
    prepare_counted_traffic();
    for (int trial = 0; trial < 8; trial++) begin
      set_fabric_phase(0.04 + 0.057 * real'(trial));
      read_both_counters(base);
      start_timing();
      valid_percent = (trial % 3 == 0) ? 40 : 100;
      start_feeder(STYLE_COUNTED);
      wait_cycles(20 + 7 * trial);
      repeat (3) begin
        timed_burst(HIT_COUNT, 14);
        timed_burst(DECODE_COUNT, 14);
      end
      stop_feeder();
      wait_drained();
      valid_percent = 100;
      wait_cycles(40);
      timed_burst(HIT_COUNT, 1);
      timed_burst(DECODE_COUNT, 1);
      stop_timing();
      check_counter_reads(1'b0, base[0], 0.0, "in mid-traffic");
      check_counter_reads(1'b1, base[1], 0.0, "in mid-traffic");
      hits += hit_counts.size();
      decodes += decode_counts.size();
      foreach (decode_counts[i]) begin
        int window;
        window = int'((decode_counts[i].latest - decode_counts[i].earliest) / period_ns);
        narrowest = (window < narrowest) ? window : narrowest;
        widest = (window > widest) ? window : widest;
      end
    end
    $display("counted events: %0d hits three edges before their texels, %0d decodes known to windows of %0d to %0d gpu cycles",
             hits, decodes, narrowest, widest);
    $display("counter reads: %0d checked, closest margins %0.3f ns to 8F + 4G and %0.3f ns to 3F",
             checked_reads, margin_read_old, margin_read_new);
  endtask

  // single resident quads a few cycles apart for the idle and batch bits, single new blocks
  // behind a slow L1 for the fill bit
  task automatic status_windows();
    for (int b = 0; b < 3; b++) begin
      margin_status[b] = 1.0e9;
      checked_status[b] = 0;
    end
    prepare_counted_traffic();
    for (int trial = 0; trial < 8; trial++) begin
      bit misses;
      misses = (trial >= 5);
      l1.set_latency(misses ? 40 : L1_LATENCY, misses ? 40 : L1_LATENCY, 1'b0);
      set_fabric_phase(0.03 + 0.061 * real'(trial));
      expect_status(STATUS_IDLE, "STATUS before a timing trial");
      start_timing();
      fork
        begin
          for (int i = 0; i < (misses ? 10 : 24); i++) begin
            if (misses) begin
              push_one(new_counted_block());
              wait_cycles($urandom_range(60, 12));
            end else begin
              repeat ($urandom_range(2, 1)) begin
                push_one(pick(warm_pool));
              end
              wait_cycles($urandom_range(14, 1));
            end
          end
        end
        begin
          repeat (misses ? 16 : 10) begin
            timed_burst(STATUS, 16);
          end
        end
      join
      wait_drained();
      stop_timing();
      check_status_reads();
    end
    l1.set_latency(L1_LATENCY, L1_LATENCY, 1'b0);
    for (int b = 0; b < 3; b++) begin
      $display("STATUS %s: %0d reads checked, closest margin %0.3f ns", status_bit_name(b), checked_status[b],
               margin_status[b]);
    end
  endtask

  // Counting follows the old enable up to the second gpu edge after W and the new one from the
  // fourth. Each trial switches once, since a copy that moves both switches by one edge would
  // keep a count that spans both.
  task automatic counter_enable_edges();
    int earliest_edge [2] = '{99, 99};
    int latest_edge [2] = '{0, 0};
    prepare_counted_traffic();
    for (int trial = 0; trial < 10; trial++) begin
      logic [1:0][31:0] start_counts;
      logic [1:0][31:0] after;
      bit decodes;
      bit turn_on;
      real write_edge;
      real second;
      real third;
      real fourth;
      int total;
      int held;
      int fewest;
      int most;

      decodes = (trial >= 8);
      turn_on = trial[0];
      set_fabric_phase(0.02 + 0.047 * real'(trial));
      ahb.write(CONTROL, turn_on ? 32'h1 : 32'h3);
      read_both_counters(start_counts);
      start_timing();
      start_feeder(decodes ? STYLE_COUNTED : STYLE_HITS);
      wait_cycles(40 + 3 * trial);
      timed_write(CONTROL, turn_on ? 32'h3 : 32'h1, write_edge);
      wait_cycles(40);
      stop_feeder();
      wait_drained();
      read_both_counters(after);
      stop_timing();

      second = gpu_edge_after(write_edge, 2);
      third = gpu_edge_after(write_edge, 3);
      fourth = gpu_edge_after(write_edge, 4);
      total = counted_total(decodes);
      held = int'(after[decodes] - start_counts[decodes]);
      if (turn_on) begin
        fewest = total - counted_before(decodes, 1'b0, fourth - period_ns / 2.0);
        most = total - counted_before(decodes, 1'b1, third - period_ns / 2.0);
      end else begin
        fewest = counted_before(decodes, 1'b1, second + period_ns / 2.0);
        most = counted_before(decodes, 1'b0, third + period_ns / 2.0);
      end
      if (held < fewest || held > most) begin
        bench_fail($sformatf("counter enable written %0d at W = %0.3f ns: %s counted %0d events, expected %0d to %0d (edges 2, 3, 4 after W at %0.3f, %0.3f, %0.3f ns)",
                             turn_on, write_edge, counter_name(decodes), held, fewest, most, second, third, fourth));
      end
      if (!decodes) begin
        acting_edges(held, write_edge, 1'b0, turn_on, earliest_edge[turn_on], latest_edge[turn_on]);
      end
      ahb.write(CONTROL, 32'h3);
    end
    for (int on = 0; on < 2; on++) begin
      $display("counter enable written %0d: hits follow the new value from gpu edge %0d to %0d after W (old up to edge 2, new from edge 4)",
               on, earliest_edge[on], latest_edge[on]);
    end
  endtask

  // The clear acts at the third or fourth gpu edge after W + F. Reads from W + F on may show
  // the old count until 9F + 8G after W, and never after.
  task automatic counter_clear_edges();
    int earliest_edge = 99;
    int latest_edge = 0;
    real latest_stale = -1.0e9;
    prepare_counted_traffic();
    for (int trial = 0; trial < 10; trial++) begin
      logic [1:0][31:0] start_counts;
      logic [1:0][31:0] after;
      bit decodes;
      real write_edge;
      real request_edge;
      real third;
      real fourth;
      int total;
      int fewest;
      int most;

      decodes = (trial >= 7);
      set_fabric_phase(0.01 + 0.043 * real'(trial));
      read_both_counters(start_counts);
      start_timing();
      start_feeder(decodes ? STYLE_COUNTED : STYLE_HITS);
      wait_cycles(decodes ? 200 : 100);
      timed_write(counter_address(decodes), $urandom, write_edge);
      timed_burst(counter_address(decodes), 18);
      wait_cycles(20);
      stop_feeder();
      wait_drained();
      read_both_counters(after);
      stop_timing();

      request_edge = fabric_edge_after(write_edge, 1);
      third = gpu_edge_after(request_edge, 3);
      fourth = gpu_edge_after(request_edge, 4);
      total = counted_total(decodes);
      fewest = total - counted_before(decodes, 1'b0, fourth + period_ns / 2.0);
      most = total - counted_before(decodes, 1'b1, third + period_ns / 2.0);
      if (int'(after[decodes]) < fewest || int'(after[decodes]) > most) begin
        bench_fail($sformatf("%s written at W = %0.3f ns reads %0d when quiet, but a clear at gpu edge 3 or 4 after W + F (%0.3f or %0.3f ns) leaves %0d to %0d",
                             counter_name(decodes), write_edge, after[decodes], third, fourth, fewest, most));
      end
      expect_kept(!decodes, after[!decodes], start_counts[!decodes], "beside a clear of the other counter");
      if (!decodes) begin
        acting_edges(int'(after[0]), request_edge, 1'b1, 1'b0, earliest_edge, latest_edge);
      end

      foreach (timed_reads[i]) begin
        int after_clear;
        after_clear = counted_before(decodes, 1'b0, timed_reads[i].at - 3.0 * FABRIC_PERIOD_NS)
                      - counted_before(decodes, 1'b1, third + period_ns / 2.0);
        after_clear = (after_clear < 0) ? 0 : after_clear;
        if (int'(timed_reads[i].value) > after_clear) begin
          if (timed_reads[i].at - write_edge > 9.0 * FABRIC_PERIOD_NS + 8.0 * period_ns) begin
            bench_fail($sformatf("%s read at %0.3f ns, %0.3f ns after the clear's W, reads %0d, more than the %0d events that can follow the clear",
                                 counter_name(decodes), timed_reads[i].at, timed_reads[i].at - write_edge,
                                 timed_reads[i].value, after_clear));
          end
          if (timed_reads[i].at - write_edge > latest_stale) begin
            latest_stale = timed_reads[i].at - write_edge;
          end
        end
      end
    end
    $display("counter clear: hits lost up to gpu edge %0d to %0d after W + F (clear at edge 3 or 4)",
             earliest_edge, latest_edge);
    $display("counter clear: the last read with events from before the clear came %0.3f ns after W, margin %0.3f ns to 9F + 8G",
             latest_stale, 9.0 * FABRIC_PERIOD_NS + 8.0 * period_ns - latest_stale);
  endtask

  // counter copies across a gpu reset: they may hold the old counts until 8F + 3G after the
  // block leaves reset, at most three cycles after the pin rises, and follow the register
  // timing after that. Only new blocks are offered after the reset, so the new hit count is 0.
  task automatic gpu_reset_counter_copies();
    real latest_old = -1.0e9;
    real closest = 1.0e9;
    prepare_counted_traffic();
    for (int trial = 0; trial < 4; trial++) begin
      real release_time;
      real settled;
      set_fabric_phase(0.05 + 0.11 * real'(trial));
      start_timing();
      start_feeder(STYLE_COUNTED);
      wait_cycles(150);
      fork
        begin
          repeat (7) begin
            timed_burst(HIT_COUNT, 6);
            timed_burst(DECODE_COUNT, 6);
          end
        end
        begin
          wait_cycles(8 + 3 * trial);
          stop_feeder();
          gpu_reset(1 + trial);
          release_time = $realtime;
          hit_counts.delete();
          decode_counts.delete();
          resident_block.delete();
          if (quad_valid) begin
            send_queue = send_queue[0:0];
          end else begin
            send_queue.delete();
          end
          for (int i = 0; i < 24; i++) begin
            push_one(new_counted_block());
          end
        end
      join
      wait_drained();
      stop_timing();
      settled = release_time + 3.0 * period_ns + 8.0 * FABRIC_PERIOD_NS + 3.0 * period_ns;
      for (int decodes = 0; decodes < 2; decodes++) begin
        foreach (timed_reads[i]) begin
          if (timed_reads[i].address != counter_address(decodes[0]) || timed_reads[i].at <= release_time) begin
            continue;
          end
          if (timed_reads[i].at > settled) begin
            check_counter_read(decodes[0], 32'h0, timed_reads[i], "after a gpu reset");
            keep_smallest(closest, timed_reads[i].at - settled);
          end else if (int'(timed_reads[i].value) > counted_before(decodes[0], 1'b0, timed_reads[i].at - 3.0 * FABRIC_PERIOD_NS)
                       && timed_reads[i].at - release_time > latest_old) begin
            latest_old = timed_reads[i].at - release_time;
          end
        end
      end
    end
    $display("gpu reset: old counts read up to %0.3f ns after the release, margin %0.3f ns to 3G + 8F + 3G; first checked read %0.3f ns after that bound",
             latest_old, 3.0 * period_ns + 8.0 * FABRIC_PERIOD_NS + 3.0 * period_ns - latest_old, closest);
    $display("counter reads with resets: %0d checked, closest margins %0.3f ns to 8F + 4G and %0.3f ns to 3F",
             checked_reads, margin_read_old, margin_read_new);
  endtask

  // A gpu reset can leave the invalidate handshake one request behind, so INVALIDATE may read 1
  // from the fall while one more invalidate runs. With no write whose W + F follows the fall,
  // every read whose A lies more than 3F + 4G after the latest exit, three cycles after the pin
  // rises, must return 0. Each round covers an even and an odd count of invalidates, with none
  // written since the last reset, one just completed, or one still pending at the fall (behind
  // held fills with traffic, a few cycles into the handshake without). The counts start at the
  // first trial because the state that earlier steps leave is not known at the ports.
  localparam int EXTRA_INVALIDATE_ROUNDS = 3;
  localparam int EXTRA_INVALIDATE_READS = 24;

  task automatic gpu_reset_extra_invalidate();
    bit want_odd [8] = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    bit want_pending [8] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
    int written;
    int busy_trials;
    int pending_trials;
    int pending_at_fall;
    int cycles;
    real closest;
    real latest;
    real nearest_edge;
    real farthest_edge;

    stop_feeder();
    wait_drained(8000);
    filter.set_random(100);
    l1.set_latency(10, 40, 1'b1);
    l1.set_ready_random(100);
    valid_percent = 100;
    written = 0;
    busy_trials = 0;
    pending_trials = 0;
    pending_at_fall = 0;
    closest = 1.0e9;
    latest = -1.0e9;
    nearest_edge = 1.0e9;
    farthest_edge = -1.0e9;

    for (int trial = 0; trial < 8 * EXTRA_INVALIDATE_ROUNDS; trial++) begin
      int state;
      bit traffic;
      bit pending;
      bit fresh;
      bit odd;
      int length;
      int lead;
      real fall_phase;
      real rise_phase;
      real write_edge;
      real fall_time;
      real release_time;
      real exit_time;
      real bound;
      real last_busy;
      real offset;
      bit busy_after;
      bit busy_at_fall;
      logic [30:0] blocks [$];
      string what;

      state = trial % 8;
      traffic = (trial + trial / 8) % 2 == 1;
      pending = want_pending[state];
      length = 1 + (3 * trial) % 8;
      lead = pending && !traffic ? 1 + 3 * (trial / 8) : (7 * trial) % 5;
      rise_phase = (trial % 2 == 0) ? 0.1 + 0.05 * real'(trial % 3) : 0.3 + 0.1 * real'((7 * trial) % 6);
      fall_phase = (length == 1) ? rise_phase : 0.15 + 0.1 * real'((5 * trial) % 8);

      set_fabric_phase(0.03 + 0.041 * real'(trial));
      start_timing();
      if (traffic) begin
        start_feeder(STYLE_RANDOM);
        wait_cycles(100);
      end
      fresh = written % 2 != want_odd[state];
      if (fresh) begin
        invalidate(INVALIDATE_BOUND, cycles);
        written++;
      end
      odd = written % 2 == 1;

      // the pending write, then reads from its W + F on
      write_edge = -1.0e9;
      if (pending) begin
        if (traffic) begin
          l1.hold = 1'b1;
          wait_cycles(40);
          if (l1.busy_count() == 0) begin
            bench_fail("no fill outstanding to hold the invalidate before a gpu reset");
          end
        end
        scoreboard.new_generation();
        timed_write(INVALIDATE, 32'h1, write_edge);
        written++;
      end

      fork
        timed_burst(INVALIDATE, EXTRA_INVALIDATE_READS);
        begin
          @(negedge fabric_clk);
          @(posedge fabric_clk);
          repeat (1 + lead) @(posedge gpu_clk);
          #(period_ns * fall_phase);
          fall_time = $realtime;
          gpu_rst_n = 1'b0;
          repeat (length) @(posedge gpu_clk);
          #(period_ns * rise_phase);
          gpu_rst_n = 1'b1;
          release_time = $realtime;
          l1.hold = 1'b0;
          if (!traffic) begin
            for (int i = 0; i < 6; i++) begin
              blocks.push_back(random_block());
            end
            blocks = {blocks, blocks};
            push_blocks(blocks);
          end
        end
      join
      wait_cycles(20);
      stop_feeder();
      wait_drained(8000);
      stop_timing();

      // reads that the statement covers
      exit_time = release_time + 3.0 * period_ns;
      bound = exit_time + 3.0 * FABRIC_PERIOD_NS + 4.0 * period_ns;
      what = $sformatf("gpu reset of %0d cycles after an %s number of invalidates in this step%s, %s", length,
                       odd ? "odd" : "even", pending ? " and one written" : (fresh ? ", the last just completed" : ""),
                       traffic ? "traffic running" : "block idle");
      if (pending && fall_time <= fabric_edge_after(write_edge, 1)) begin
        bench_fail($sformatf("%s: the reset fell before W + F of the invalidate write", what));
      end
      if (timed_reads[0].at >= fall_time || timed_reads[timed_reads.size() - 1].at < bound + 4.0 * FABRIC_PERIOD_NS) begin
        bench_fail($sformatf("%s: reads from %0.3f to %0.3f ns do not span the fall at %0.3f ns and 4F past the bound at %0.3f ns",
                             what, timed_reads[0].at, timed_reads[timed_reads.size() - 1].at, fall_time, bound));
      end
      last_busy = -1.0e9;
      busy_after = 1'b0;
      busy_at_fall = 1'b0;
      foreach (timed_reads[i]) begin
        if (timed_reads[i].at < fall_time) begin
          busy_at_fall = timed_reads[i].value[0];
        end
        if (!timed_reads[i].value[0]) begin
          continue;
        end
        if (timed_reads[i].at > bound) begin
          bench_fail($sformatf("INVALIDATE reads 1 at A = %0.3f ns, %0.3f ns after the latest exit from a %s, beyond 3F + 4G (%0.3f ns) by %0.3f ns",
                               timed_reads[i].at, timed_reads[i].at - exit_time, what,
                               3.0 * FABRIC_PERIOD_NS + 4.0 * period_ns, timed_reads[i].at - bound));
        end
        last_busy = timed_reads[i].at;
        busy_after = busy_after || timed_reads[i].at > release_time;
      end
      offset = fabric_edge_after(exit_time, 1) - exit_time;
      keep_smallest(nearest_edge, offset);
      farthest_edge = (offset > farthest_edge) ? offset : farthest_edge;
      pending_trials += pending ? 1 : 0;
      pending_at_fall += (pending && busy_at_fall) ? 1 : 0;
      if (pending) begin
        what = $sformatf("%s, the reset %0.3f ns after W + F with INVALIDATE reading %0d", what,
                         fall_time - fabric_edge_after(write_edge, 1), busy_at_fall);
      end
      if (last_busy < 0.0) begin
        $display("%s: INVALIDATE reads 0 from the fall on", what);
      end else begin
        keep_smallest(closest, bound - last_busy);
        latest = (last_busy - exit_time > latest) ? last_busy - exit_time : latest;
        busy_trials += busy_after ? 1 : 0;
        $display("%s: INVALIDATE reads 1 up to %0.3f ns after the latest exit, margin %0.3f ns", what,
                 last_busy - exit_time, bound - last_busy);
      end
    end

    if (busy_trials == 0) begin
      bench_fail("INVALIDATE never read 1 after the pin rose in any gpu reset trial, so its bound went unchecked");
    end
    $display("extra invalidate: INVALIDATE read 1 after the pin rose in %0d of %0d trials, at most %0.3f ns after the latest exit, margin %0.3f ns to 3F + 4G; %0d of %0d written invalidates pending at the fall; first fabric edge %0.3f to %0.3f ns after the latest exit",
             busy_trials, 8 * EXTRA_INVALIDATE_ROUNDS, latest, closest, pending_at_fall, pending_trials,
             nearest_edge, farthest_edge);
  endtask

  // After a fabric reset a copy reads 0 until published, within 3F + 4G of the domain leaving
  // reset, which is at most three fabric cycles after the pin rises. The first copy may be as
  // old as a read whose address phase ended at the fall of fabric_rst_n, and from 7F + 8G on
  // the register timing holds. Nothing bounds how new a copy is before 7F + 8G.
  real margin_publish = 1.0e9;
  real margin_first_copy = 1.0e9;
  real margin_settle = 1.0e9;

  function automatic void check_published_reads(input bit decodes, input logic [31:0] base, input real fall_time,
                                                input real release_time, input string what);
    real left;
    real published;
    real settled;
    int oldest;
    left = release_time + 3.0 * FABRIC_PERIOD_NS;
    published = left + 3.0 * FABRIC_PERIOD_NS + 4.0 * period_ns;
    settled = left + 7.0 * FABRIC_PERIOD_NS + 8.0 * period_ns;
    oldest = counted_before(decodes, 1'b1, fall_time - 8.0 * FABRIC_PERIOD_NS - 4.0 * period_ns);
    foreach (timed_reads[i]) begin
      int held;
      if (timed_reads[i].address != counter_address(decodes) || timed_reads[i].at <= release_time) begin
        continue;
      end
      held = int'(timed_reads[i].value - base);
      if (timed_reads[i].value == 32'h0) begin
        if (timed_reads[i].at > published && base + 32'(oldest) != 32'h0) begin
          bench_fail($sformatf("%s reads 0 at %0.3f ns, %0.3f ns after a fabric reset %s rose, past 3F + 4G after the latest exit at %0.3f ns",
                               counter_name(decodes), timed_reads[i].at, timed_reads[i].at - release_time, what, left));
        end
        keep_smallest(margin_publish, published - timed_reads[i].at);
      end else if (timed_reads[i].at > settled) begin
        check_counter_read(decodes, base, timed_reads[i], what);
        keep_smallest(margin_settle, timed_reads[i].at - settled);
      end else if (held < oldest) begin
        bench_fail($sformatf("%s holds %0d events at %0.3f ns after a fabric reset %s, fewer than the %0d that a read at the fall (%0.3f ns) holds",
                             counter_name(decodes), held, timed_reads[i].at, what, oldest, fall_time));
      end else if (held < counted_total(decodes)) begin
        keep_smallest(margin_first_copy, sorted_time(decodes, 1'b1, held) - (fall_time - 8.0 * FABRIC_PERIOD_NS - 4.0 * period_ns));
      end
    end
  endfunction

  // a clear with the block quiet
  task automatic quiet_clear(input bit decodes, input logic [1:0][31:0] earlier, output logic [1:0][31:0] after,
                             input string what);
    ahb.write(counter_address(decodes), $urandom);
    read_both_counters(after);
    if (after[decodes] != 32'h0 || after[!decodes] != earlier[!decodes]) begin
      bench_fail($sformatf("%s written with the block quiet %s: it reads %0d, and %s reads %0d after %0d",
                           counter_name(decodes), what, after[decodes], counter_name(!decodes),
                           after[!decodes], earlier[!decodes]));
    end
  endtask

  // A fabric reset long after the last clear must clear nothing. Both counters are cleared before
  // each reset, so that their request toggles are odd in one round and even in the next.
  task automatic fabric_reset_after_settled_clears();
    logic [1:0][31:0] earlier;
    logic [1:0][31:0] after;
    real fall_time;
    real release_time;
    bit polled;

    prepare_counted_traffic();
    read_both_counters(earlier);
    for (int length = 1; length <= 4; length += 3) begin
      for (int round = 0; round < 2; round++) begin
        quiet_clear(1'b0, earlier, after, "before a fabric reset");
        earlier = after;
        quiet_clear(1'b1, earlier, after, "before a fabric reset");
        earlier = after;
        set_fabric_phase(0.08 + 0.21 * real'(round) + 0.05 * real'(length));
        start_timing();
        start_feeder(STYLE_COUNTED);
        wait_cycles(128);

        polled = round[0];
        @(posedge fabric_clk);
        #(0.2 + 0.5 * real'(round) + 0.1 * real'(length));
        fall_time = $realtime;
        fabric_rst_n = 1'b0;
        #(FABRIC_PERIOD_NS * real'(length));
        fabric_rst_n = 1'b1;
        release_time = $realtime;
        timed_burst(counter_address(polled), 16);
        wait_cycles(8);
        timed_burst(counter_address(polled), 8);
        wait_cycles(64);
        stop_feeder();
        wait_drained(8000);
        read_both_counters(after);
        stop_timing();
        check_published_reads(polled, earlier[polled], fall_time, release_time,
                              $sformatf("of %0d cycles", length));
        expect_kept(1'b0, after[0], earlier[0], $sformatf("after a fabric reset of %0d cycles", length));
        expect_kept(1'b1, after[1], earlier[1], $sformatf("after a fabric reset of %0d cycles", length));
        $display("fabric reset of %0d cycles after settled clears: HIT_COUNT %0d, DECODE_COUNT %0d", length,
                 after[0], after[1]);
        earlier = after;
      end
    end
    $display("fabric reset: copies read 0 up to %0.3f ns before 3F + 4G after the latest exit; first copies %0.3f ns newer than a read at the fall; first read checked under the register timing %0.3f ns after 7F + 8G",
             margin_publish, margin_first_copy, margin_settle);
  endtask

  // A clear, then a fabric reset a given time after W. The clear is carried out when
  // fabric_rst_n is still high at W + F, and lost otherwise. Extra clears end by the fourth
  // gpu edge after the domain leaves reset.
  real closest_lost = 1.0e9;
  real closest_carried = 1.0e9;
  real margin_extra_clear = 1.0e9;

  task automatic clear_then_fabric_reset(input bit decodes, input int length, input real delay_ns,
                                         input string when, inout logic [1:0][31:0] counts);
    logic [1:0][31:0] after;
    real write_edge;
    real request_edge;
    real fall_time;
    real release_time;
    real last_clear;
    int total;
    int fewest;
    int most;
    logic [31:0] kept;
    string outcome;

    start_timing();
    start_feeder(STYLE_COUNTED);
    wait_cycles(128);

    timed_write(counter_address(decodes), $urandom, write_edge);
    #(delay_ns);
    fall_time = $realtime;
    fabric_rst_n = 1'b0;
    #(FABRIC_PERIOD_NS * real'(length));
    fabric_rst_n = 1'b1;
    release_time = $realtime;
    wait_cycles(64);
    stop_feeder();
    wait_drained(8000);
    read_both_counters(after);
    stop_timing();

    request_edge = fabric_edge_after(write_edge, 1);
    last_clear = gpu_edge_after(release_time + 3.0 * FABRIC_PERIOD_NS, 4);
    total = counted_total(decodes);
    kept = counts[decodes] + 32'(total);
    if (fall_time < request_edge) begin
      outcome = "lost";
      keep_smallest(closest_lost, request_edge - fall_time);
      if (after[decodes] != kept) begin
        bench_fail($sformatf("%s reads %0d after a fabric reset that fell %0.3f ns before W + F of its clear, which must be lost (%0d kept)",
                             counter_name(decodes), after[decodes], request_edge - fall_time, kept));
      end
    end else begin
      outcome = "carried out";
      keep_smallest(closest_carried, fall_time - request_edge);
      fewest = total - counted_before(decodes, 1'b0, last_clear + period_ns / 2.0);
      most = total - counted_before(decodes, 1'b1, gpu_edge_after(request_edge, 3) + period_ns / 2.0);
      if (int'(after[decodes]) < fewest || int'(after[decodes]) > most) begin
        bench_fail($sformatf("%s reads %0d after a fabric reset that fell %0.3f ns after W + F of its clear: a clear from gpu edge 3 after W + F to edge 4 after the exit (%0.3f ns) leaves %0d to %0d, kept it would read %0d",
                             counter_name(decodes), after[decodes], fall_time - request_edge, last_clear,
                             fewest, most, kept));
      end
      if (!decodes && int'(after[0]) < total) begin
        keep_smallest(margin_extra_clear, last_clear - sorted_time(1'b0, 1'b1, total - int'(after[0]) - 1));
      end
    end
    expect_kept(!decodes, after[!decodes], counts[!decodes],
                $sformatf("after a fabric reset %s a clear of %s", when, counter_name(decodes)));
    $display("fabric reset of %0d cycles, %s a %s write: reads %0d, clear %s", length, when,
             counter_name(decodes), after[decodes], outcome);
    quiet_clear(decodes, after, counts, "after a fabric reset");
  endtask

  task automatic fabric_reset_after_clear();
    logic [1:0][31:0] counts;
    prepare_counted_traffic();
    read_both_counters(counts);
    for (int target = 0; target < 2; target++) begin
      for (int length = 1; length <= 4; length += 3) begin
        for (int k = 0; k <= 5; k++) begin
          set_fabric_phase(0.06 + 0.079 * real'(k + 6 * target));
          clear_then_fabric_reset(target[0], length, FABRIC_PERIOD_NS * real'(k) + 0.4,
                                  $sformatf("%0d fabric cycles after", k), counts);
        end
      end
    end
  endtask

  // fabric_rst_n falls close to either side of W + F, the edge at which the request leaves
  task automatic fabric_reset_at_request_edge();
    real offsets [8] = '{-0.9, -0.35, -0.1, -0.02, 0.02, 0.1, 0.35, 0.9};
    logic [1:0][31:0] counts;
    prepare_counted_traffic();
    read_both_counters(counts);
    foreach (offsets[i]) begin
      set_fabric_phase(0.07 + 0.053 * real'(i));
      clear_then_fabric_reset(i[0], 1 + i % 3, FABRIC_PERIOD_NS + offsets[i],
                              $sformatf("%0.2f ns after W + F of", offsets[i]), counts);
    end
    foreach (offsets[i]) begin
      set_fabric_phase(0.31 + 0.049 * real'(i));
      invalidate_then_fabric_reset(1 + i % 2, offsets[i]);
    end
    $display("fabric reset at W + F: closest fall before it %0.3f ns (lost), after it %0.3f ns (carried out)",
             closest_lost, closest_carried);
  endtask

  // Probes in sets 48 to 51, which the resident hits in sets 0 to 31 never evict, show the
  // outcome: every one fetched again when the invalidate is carried out, none when it is lost.
  task automatic invalidate_then_fabric_reset(input int length, input real offset_ns);
    logic [30:0] probes [$];
    int requests [$];
    int refetched;
    real write_edge;
    real fall_time;
    string outcome;

    stop_feeder();
    wait_drained(8000);
    for (int i = 0; i < 4; i++) begin
      probes.push_back(fresh_block({4'(1 + i), 6'(48 + i)}));
    end
    push_blocks(probes);
    wait_drained();
    start_feeder(STYLE_HITS);
    wait_cycles(60);
    scoreboard.new_generation();
    timed_write(INVALIDATE, 32'h1, write_edge);
    #(FABRIC_PERIOD_NS + offset_ns);
    fall_time = $realtime;
    fabric_rst_n = 1'b0;
    #(FABRIC_PERIOD_NS * real'(length));
    fabric_rst_n = 1'b1;
    wait_cycles(100);
    stop_feeder();
    wait_drained(8000);
    foreach (probes[i]) begin
      requests[i] = l1.requests_for(probes[i]);
    end
    push_blocks(probes);
    wait_drained();
    refetched = 0;
    foreach (probes[i]) begin
      refetched += (l1.requests_for(probes[i]) > requests[i]) ? 1 : 0;
    end
    outcome = outcome_name(offset_ns < 0.0);
    if (offset_ns < 0.0) begin
      keep_smallest(closest_lost, -offset_ns);
    end else begin
      keep_smallest(closest_carried, offset_ns);
    end
    $display("fabric reset of %0d cycles, %0.2f ns after W + F of an invalidate: %0d of 4 resident blocks fetched again",
             length, offset_ns, refetched);
    if (refetched != ((offset_ns < 0.0) ? 0 : 4)) begin
      bench_fail($sformatf("invalidate written at W = %0.3f ns, fabric_rst_n fell at %0.3f ns, %0.3f ns from W + F: %0d of 4 resident blocks fetched again, but it must be %s",
                           write_edge, fall_time, offset_ns, refetched, outcome));
    end
    prepare_counted_traffic();
  endtask

  // resets from the write to just past the acknowledgement, where the two sides of the handshake
  // can pass each other and extra clears follow
  task automatic fabric_reset_near_clear_end();
    logic [1:0][31:0] counts;
    int last_delay;
    prepare_counted_traffic();
    read_both_counters(counts);
    last_delay = int'($ceil(4.0 * FABRIC_PERIOD_NS / period_ns)) + 6;
    for (int length = 1; length <= 3; length += 2) begin
      for (int j = 0; j <= last_delay; j++) begin
        set_fabric_phase(0.04 + 0.037 * real'(j));
        clear_then_fabric_reset(1'((j + length / 2) % 2), length, period_ns * (real'(j) + 0.3),
                                $sformatf("%0d gpu cycles after", j), counts);
      end
    end
    $display("extra clears after a fabric reset: closest margin %0.3f ns to gpu edge 4 after the exit",
             margin_extra_clear);
  endtask

  task automatic test_resets();
    logic [31:0] reads [$];
    int unsigned accepted;
    int unsigned returned;
    int unsigned start;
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

    // Sixteen lines decode behind all-hit traffic and wait in the line buffers for their line
    // store writes when the gpu domain resets. New blocks of the same sets are offered from the
    // first cycle after the reset, the sets of the last decoded lines first, each as its own tile
    // of four quads. Each block misses into the way that its set's old line had, and the next
    // three quads wait for it at once, so an old line still held in a buffer shows in their
    // texels.
    step("gpu reset with decoded lines unwritten, then new blocks in their sets");
    l1.set_latency(L1_LATENCY, L1_LATENCY, 1'b0);
    for (int round = 0; round < 2; round++) begin
      logic [30:0] hit_blocks [$];
      logic [30:0] block;
      quad_t batch [$];
      int unsigned responses;

      gpu_reset(4);
      wait_cycles(16);
      for (int i = 0; i < 4; i++) begin
        hit_blocks.push_back(fresh_block({4'd1, 6'(i)}));
      end
      push_blocks(hit_blocks);
      wait_drained();
      warm_pool = hit_blocks;

      for (int i = 0; i < 16; i++) begin
        batch.push_back(make_quad(fresh_block({4'd2, 6'(40 + i)})));
        batch.push_back(make_quad(hit_blocks[i % 4]));
      end
      batch.shuffle();
      batch[31].end_of_batch = 1'b1;
      responses = l1.response_count;
      push_batch(batch);
      start_feeder(STYLE_HITS);
      wait (l1.response_count >= responses + 16);
      wait_cycles(32);

      // the quad on the port stays offered across the reset, ahead of the new blocks
      stop_feeder();
      @(negedge gpu_clk);
      gpu_rst_n = 1'b0;
      if (quad_valid) begin
        send_queue = send_queue[0:0];
      end else begin
        send_queue.delete();
      end
      for (int i = 15; i >= 0; i--) begin
        block = fresh_block({4'd3, 6'(40 + i)});
        push_blocks('{block, block, block, block});
      end
      if (round == 0) begin
        #(period_ns);
      end else begin
        repeat (4) @(posedge gpu_clk);
        @(negedge gpu_clk);
      end
      gpu_rst_n = 1'b1;
      wait_drained();
    end

    // The same miss burst under a one-cycle pulse at four phases of the clock, with the
    // filter stalling now and then. The quad on the port across the release must be the
    // first that the new domain takes.
    step("gpu reset of one cycle with misses in flight, a quad offered as it rises");
    filter.set_bursts(2, 13);
    for (int round = 0; round < 4; round++) begin
      int unsigned responses;
      warm_up(1);
      responses = l1.response_count;
      for (int i = 0; i < 24; i++) begin
        push_one(random_block());
      end
      start_feeder(STYLE_HITS);
      wait (l1.response_count >= responses + 2 + 3 * round);
      wait_cycles(round % 3);
      if (l1.busy_count() == 0 || scoreboard.outstanding == 0) begin
        bench_fail($sformatf("one-cycle gpu reset due with %0d L1 requests open and %0d quads outstanding",
                             l1.busy_count(), scoreboard.outstanding));
      end
      $display("one-cycle gpu reset with %0d L1 requests open and %0d quads outstanding",
               l1.busy_count(), scoreboard.outstanding);
      gpu_reset_pulse(15 + 23 * round);
      if (quad_valid !== 1'b1) begin
        bench_fail("no quad offered in the first cycle after a one-cycle gpu reset");
      end
      start = scoreboard.cycle;
      while (scoreboard.accepted == 0) begin
        @(negedge gpu_clk);
        if (scoreboard.cycle - start > RESET_ACCEPT_BOUND) begin
          bench_fail($sformatf("quad offered at the release of a one-cycle gpu reset not taken within %0d cycles",
                               RESET_ACCEPT_BOUND));
        end
      end
      $display("quad offered at the release taken %0d cycles later", scoreboard.cycle - start);
      wait_cycles(200);
      stop_feeder();
      wait_drained(8000);
      expect_status(STATUS_IDLE, "STATUS after a one-cycle gpu reset");
      invalidate(INVALIDATE_BOUND, cycles);
    end
    filter.set_random(100);

    // Two sets of four new blocks leave eight requests with the L1 when the gpu domain resets,
    // held back or with the first response on the port, and the same blocks are offered from
    // the first cycle after the reset. They miss into the same eight lines, and no response
    // from before the reset may fill them. The last rounds reset with the first responses
    // already taken and on their way to the decoder.
    step("gpu reset with eight L1 requests open, then misses to the same lines");
    l1.set_latency(L1_LATENCY, L1_LATENCY, 1'b0);
    for (int round = 0; round < 6; round++) begin
      logic [30:0] blocks [$];
      logic [7:0] open [$];
      logic [7:0] lines_before [$];
      logic [7:0] lines_after [$];
      int first;
      int unsigned requests;

      gpu_reset(4);
      wait_cycles(16);
      for (int set = 0; set < 2; set++) begin
        for (int way = 0; way < 4; way++) begin
          blocks.push_back(fresh_block({4'(way), 6'(24 + 2 * round + set)}));
        end
      end
      l1.hold = (round < 2);
      requests = l1.request_count;
      push_blocks(blocks);
      wait (l1.request_count >= requests + 8);
      if (round < 2) begin
        wait_cycles(4);
      end else begin
        wait (l1_rsp_valid);
        wait_cycles((round < 4) ? 0 : 3 * (round - 3));
      end

      @(negedge gpu_clk);
      gpu_rst_n = 1'b0;
      l1.open_lines(open);
      if ((round < 4) ? open.size() != 8 : open.size() == 8 || open.size() == 0) begin
        bench_fail($sformatf("%0d L1 requests open at the gpu reset in round %0d", open.size(), round));
      end
      push_blocks(blocks);
      first = l1.request_lines.size();
      if (round % 2 == 0) begin
        #(period_ns);
      end else begin
        repeat (4) @(posedge gpu_clk);
        @(negedge gpu_clk);
      end
      gpu_rst_n = 1'b1;
      l1.hold = 1'b0;
      wait_drained();

      foreach (blocks[i]) begin
        if (l1.requests_for(blocks[i]) != 2) begin
          bench_fail($sformatf("block %h, requested before the gpu reset, fetched %0d times in all",
                               blocks[i], l1.requests_for(blocks[i])));
        end
      end
      lines_before = l1.request_lines[requests:requests + 7];
      lines_after = l1.request_lines[first:l1.request_lines.size() - 1];
      lines_before.sort();
      lines_after.sort();
      if (lines_after != lines_before) begin
        bench_fail("misses after the gpu reset went to other lines than those requested before it");
      end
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

    // In test mode the pin resets the domain at a single edge. Each round decodes one line per
    // line buffer after a reset, the last one alone, and pulses the reset at one edge of its
    // decode, so that some round meets a buffer as its line arrives. Then one new line per
    // buffer decodes behind all-hit traffic, which leaves no free slot. A buffer that holds an
    // unwritten line does not hold the drain, so the first quad of the burst waits for the hold
    // age of 128. Through a hold of the full buffers it would return about 32 cycles after the
    // first response.
    step("one-edge gpu reset in test mode during a decode, then a new line in every buffer");
    l1.set_latency(L1_LATENCY, L1_LATENCY, 1'b0);
    l1.set_ready_random(100);
    filter.set_random(100);
    for (int offset = 0; offset < 8; offset++) begin
      logic [30:0] blocks [$];
      logic [30:0] hit_blocks [$];
      bit burst [logic [30:0]];
      quad_t batch [$];
      int unsigned responses;
      int unsigned first_response;
      int checked;
      bit returned;

      gpu_reset(4);
      wait_cycles(16);
      for (int i = 0; i < LINE_BUFFERS; i++) begin
        blocks.push_back(fresh_block({4'd4, 6'(i)}));
      end
      l1.block_latency[blocks[LINE_BUFFERS - 1]] = 3 * L1_LATENCY;
      responses = l1.response_count;
      push_blocks(blocks);
      wait (l1.response_count == responses + LINE_BUFFERS);
      repeat (offset) @(posedge gpu_clk);
      test_mode = 1'b1;
      gpu_reset_pulse(50);
      wait_cycles(4);
      test_mode = 1'b0;
      l1.block_latency.delete();
      wait_drained();

      for (int i = 0; i < 4; i++) begin
        hit_blocks.push_back(fresh_block({4'd1, 6'(60 + i)}));
      end
      push_blocks(hit_blocks);
      wait_drained();
      warm_pool = hit_blocks;
      for (int i = 0; i < LINE_BUFFERS; i++) begin
        blocks[i] = fresh_block({4'd5, 6'(20 + i)});
        burst[blocks[i]] = 1'b1;
        batch.push_back(make_quad(blocks[i]));
      end
      while (batch.size() < BATCH_QUADS) begin
        batch.push_back(make_quad(pick(hit_blocks)));
      end
      batch.shuffle();
      batch[BATCH_QUADS - 1].end_of_batch = 1'b1;

      scoreboard.clear_records();
      scoreboard.recording = 1'b1;
      responses = l1.response_count;
      push_batch(batch);
      start_feeder(STYLE_HITS);
      wait (l1.response_count > responses);
      first_response = scoreboard.cycle;
      checked = 0;
      returned = 1'b0;
      while (!returned) begin
        @(negedge gpu_clk);
        for (; checked < scoreboard.return_records.size(); checked++) begin
          returned = returned || burst.exists(scoreboard.return_records[checked].address);
        end
        if (scoreboard.cycle - first_response > AGE_HOLD_BOUND) begin
          bench_fail($sformatf("with a new line in every line buffer behind all-hit traffic, no quad of them returned within %0d cycles of the first response",
                               AGE_HOLD_BOUND));
        end
      end
      if (scoreboard.cycle - first_response <= HOLD_AGE) begin
        bench_fail($sformatf("with a new line in every line buffer behind all-hit traffic, a quad of them returned %0d cycles after the first response, before the hold age of %0d could act",
                             scoreboard.cycle - first_response, HOLD_AGE));
      end
      $display("one-edge reset %0d cycles into the decode: first quad of the burst returned %0d cycles after its first response",
               offset, scoreboard.cycle - first_response);
      stop_feeder();
      wait_drained();
      scoreboard.recording = 1'b0;
    end

    // A gpu reset finds a decoded line in nearly every line buffer, left unwritten by all-hit
    // traffic. From the first cycle after it, new blocks of the same sets follow as tiles of two
    // quads. Each misses into way 0, the line that its set's old block had, so the second quad
    // of a tile compares that line with the line buffers while the new fill is in flight. A
    // buffer that kept its old line across the reset then replays the old block's texels, or
    // writes them over the new line. The buffers are written lowest first once slots are free,
    // so the tiles start from set 35, whose line took the last empty buffer. The first round
    // pulses the pin for one cycle with hits in flight. The second resets at one edge in test
    // mode, which must find no hit in the replay stages, because the hit latency check still
    // counts a hit that was in them at the reset edge. Its hits stop until the first quad of the
    // burst returns through the slots that this frees, so a few lines are written before the reset.
    step("gpu reset with a decoded line unwritten in the line buffers, then new blocks in their lines");
    for (int round = 0; round < 2; round++) begin
      logic [30:0] blocks [$];
      logic [30:0] hit_blocks [$];
      logic [30:0] block;
      bit burst [logic [30:0]];
      quad_t batch [$];
      int unsigned responses;
      int unsigned first_response;
      int checked;
      bit returned;

      gpu_reset(4);
      wait_cycles(16);
      for (int i = 0; i < 4; i++) begin
        hit_blocks.push_back(fresh_block({4'd1, 6'(60 + i)}));
      end
      push_blocks(hit_blocks);
      wait_drained();
      warm_pool = hit_blocks;
      for (int i = 0; i < LINE_BUFFERS; i++) begin
        blocks.push_back(fresh_block({4'd5, 6'(20 + i)}));
        burst[blocks[i]] = 1'b1;
        batch.push_back(make_quad(blocks[i]));
      end
      while (batch.size() < BATCH_QUADS) begin
        batch.push_back(make_quad(pick(hit_blocks)));
      end
      batch.shuffle();
      batch[BATCH_QUADS - 1].end_of_batch = 1'b1;

      scoreboard.clear_records();
      scoreboard.recording = 1'b1;
      responses = l1.response_count;
      push_batch(batch);
      start_feeder(STYLE_HITS);
      wait (l1.response_count > responses);
      first_response = scoreboard.cycle;
      wait (l1.response_count == responses + LINE_BUFFERS);
      wait_cycles(FILL_CYCLES + 8);
      @(negedge gpu_clk);
      stop_feeder();
      foreach (scoreboard.return_records[i]) begin
        if (burst.exists(scoreboard.return_records[i].address)) begin
          bench_fail("a quad of the burst returned before its lines were all decoded, so a line may have been written");
        end
      end
      if (scoreboard.cycle - first_response >= HOLD_AGE) begin
        bench_fail($sformatf("lines decoded %0d cycles after the first response, past the hold age",
                             scoreboard.cycle - first_response));
      end

      // hits stop with the batch on the port left open
      if (round == 1) begin
        test_mode = 1'b1;
        if (quad_valid) begin
          send_queue = send_queue[0:0];
        end else begin
          send_queue.delete();
        end
        checked = scoreboard.return_records.size();
        returned = 1'b0;
        while (!returned) begin
          @(negedge gpu_clk);
          for (; checked < scoreboard.return_records.size(); checked++) begin
            returned = returned || burst.exists(scoreboard.return_records[checked].address);
          end
        end
      end
      scoreboard.recording = 1'b0;

      // the quad on the port stays offered across the reset, ahead of the new blocks
      gpu_rst_n = 1'b0;
      if (quad_valid) begin
        send_queue = send_queue[0:0];
      end else begin
        send_queue.delete();
      end
      for (int i = 0; i < LINE_BUFFERS; i++) begin
        block = fresh_block({4'd6, 6'((i < 16) ? 35 - i : 55 - i)});
        push_blocks('{block, block});
      end
      #(period_ns);
      gpu_rst_n = 1'b1;
      wait_cycles(4);
      test_mode = 1'b0;
      wait_drained();
    end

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
    check_control_after_reset(reads, "fabric reset");

    // CONTROL holds 0x1 before each pulse, so a pulse that the domain misses reads back 0x1
    step("fabric reset of one cycle, traffic running, a read in the first cycle after it");
    for (int round = 0; round < 2; round++) begin
      int phase;
      phase = (round == 0) ? 30 : 70;
      ahb.write(CONTROL, 32'h1);
      expect_register(CONTROL, 32'h1, "counter enable cleared");
      accepted = scoreboard.accepted_total;
      returned = scoreboard.returned_total;
      fabric_reset_pulse(phase);

      // the first address phase meets the first rising edge after the release
      if (phase < 50) begin
        @(negedge fabric_clk);
      end
      ahb.burst(CONTROL, 1'b0, 32'h0, 6, reads);
      $display("CONTROL after a one-cycle fabric reset at %0d%% of the cycle: %p", phase, reads);
      check_control_after_reset(reads, "one-cycle fabric reset");
      wait_cycles(40);
      if (scoreboard.accepted_total == accepted || scoreboard.returned_total == returned) begin
        bench_fail($sformatf("traffic stopped across a one-cycle fabric reset: %0d quads accepted, %0d returned",
                             scoreboard.accepted_total - accepted, scoreboard.returned_total - returned));
      end
    end

    step("fabric reset 0 to 5 fabric cycles after an invalidate write, fills held");
    fabric_reset_after_invalidate();

    step("fabric reset near the end of an idle invalidate");
    fabric_reset_near_invalidate_end();

    step("fabric reset behind an odd and an even number of counter clears, resident hits running");
    fabric_reset_after_settled_clears();

    step("fabric reset 0 to 5 fabric cycles after a counter clear, resident hits running");
    fabric_reset_after_clear();

    step("fabric reset from a counter clear to just past its acknowledgement");
    fabric_reset_near_clear_end();

    step("fabric reset just before and just after W + F of a clear or an invalidate");
    fabric_reset_at_request_edge();

    step("gpu reset with counts, copies read from the release on");
    gpu_reset_counter_copies();

    step("gpu reset with INVALIDATE read at every fabric edge, an even or odd count of invalidates before it");
    gpu_reset_extra_invalidate();
  endtask

  // registers and counters

  // byte lanes of the 32-bit data bus that a transfer drives, little-endian
  function automatic logic [3:0] active_lanes(input logic [1:0] offset, input logic [2:0] size);
    case (size)
      3'd0: return 4'b0001 << offset;
      3'd1: return offset[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic string size_name(input logic [2:0] size);
    return (size == 3'd0) ? "byte" : (size == 3'd1) ? "halfword" : "word";
  endfunction

  // Every write field of CONTROL and INVALIDATE is in byte lane 0. The lanes that carry no field
  // data hold values that would change every field if the slave took them, and each write is read
  // back at its own address and size. Mismatches are collected so that one run names every lane
  // that fails.
  task automatic narrow_register_writes();
    string mismatches [$];
    logic [30:0] resident [$];
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0] lanes;
    int fetches [$];
    int changed;
    int unsigned start;

    // CONTROL from two start values, so that the writes outside lane 0 meet all four field values
    for (int round = 0; round < 2; round++) begin
      logic [1:0] present;
      present = (round == 0) ? 2'b11 : 2'b01;
      ahb.write(CONTROL, {30'd0, present});
      for (int size = 0; size < 2; size++) begin
        for (int offset = 0; offset < 4; offset += size + 1) begin
          logic [1:0] expected;
          lanes = active_lanes(2'(offset), 3'(size));
          expected = lanes[0] ? ~present : present;
          for (int lane = 0; lane < 4; lane++) begin
            data[8 * lane +: 8] = {6'($urandom), (lane == 0 && lanes[0]) ? expected : ~expected};
          end
          ahb.write(CONTROL | 12'(offset), data, 3'(size));
          ahb.read(CONTROL | 12'(offset), value, 3'(size));
          if (value !== {30'd0, expected}) begin
            mismatches.push_back($sformatf("CONTROL read 0x%08h after a %s write of 0x%08h at 0x%03h, expected 0x%08h",
                                           value, size_name(3'(size)), data, CONTROL | 12'(offset), {30'd0, expected}));
            ahb.read(CONTROL, value);
          end
          present = value[1:0];
        end
      end
    end
    ahb.write(CONTROL, 32'h3);

    // resident lines, which an invalidate started by mistake would clear
    for (int i = 0; i < 4; i++) begin
      resident.push_back(random_block());
    end
    push_blocks(resident);
    wait_drained();
    foreach (resident[i]) begin
      fetches.push_back(l1.requests_for(resident[i]));
    end

    // writes that start no invalidate: lane 0 inactive, or active with bit 0 clear, and bit 0
    // set in every other lane
    for (int size = 0; size < 2; size++) begin
      for (int offset = 0; offset < 4; offset += size + 1) begin
        lanes = active_lanes(2'(offset), 3'(size));
        for (int lane = 0; lane < 4; lane++) begin
          data[8 * lane +: 8] = {7'($urandom), !(lane == 0 && lanes[0])};
        end
        start = scoreboard.cycle;
        ahb.write(INVALIDATE | 12'(offset), data, 3'(size));
        ahb.read(INVALIDATE | 12'(offset), value, 3'(size));
        if (value !== 32'h0) begin
          mismatches.push_back($sformatf("INVALIDATE read 0x%08h after a %s write of 0x%08h at 0x%03h, expected 0",
                                         value, size_name(3'(size)), data, INVALIDATE | 12'(offset)));
          wait_invalidate_done(INVALIDATE_BOUND, start);
        end
      end
    end
    push_blocks(resident);
    wait_drained();
    changed = 0;
    foreach (resident[i]) begin
      changed += (l1.requests_for(resident[i]) != fetches[i]);
      fetches[i] = l1.requests_for(resident[i]);
    end
    if (changed > 0) begin
      mismatches.push_back($sformatf("%0d of %0d resident blocks missed after the INVALIDATE writes that start no invalidate",
                                     changed, resident.size()));
    end

    // a byte and a halfword write of 1 in lane 0 start an invalidate, with bit 0 clear in the other lanes
    for (int size = 0; size < 2; size++) begin
      for (int lane = 0; lane < 4; lane++) begin
        data[8 * lane +: 8] = {7'($urandom), lane == 0};
      end
      scoreboard.new_generation();
      start = scoreboard.cycle;
      ahb.write(INVALIDATE, data, 3'(size));
      ahb.read(INVALIDATE, value, 3'(size));
      if (value !== 32'h1) begin
        mismatches.push_back($sformatf("INVALIDATE read 0x%08h after a %s write of 0x%08h at 0x%03h, expected 1",
                                       value, size_name(3'(size)), data, INVALIDATE));
      end
      wait_invalidate_done(INVALIDATE_BOUND, start);
      push_blocks(resident);
      wait_drained();
      changed = 0;
      foreach (resident[i]) begin
        changed += (l1.requests_for(resident[i]) != fetches[i] + 1);
        fetches[i] = l1.requests_for(resident[i]);
      end
      if (changed > 0) begin
        mismatches.push_back($sformatf("%0d of %0d resident blocks were not fetched once more after a %s write of 0x%08h at 0x%03h",
                                       changed, resident.size(), size_name(3'(size)), data, INVALIDATE));
      end
    end

    if (mismatches.size() > 0) begin
      string text;
      text = $sformatf("narrow writes, %0d mismatches: %s", mismatches.size(), mismatches[0]);
      for (int i = 1; i < mismatches.size(); i++) begin
        text = {text, "; ", mismatches[i]};
      end
      bench_fail(text);
    end
  endtask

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

    step("narrow writes: CONTROL and INVALIDATE take their fields from byte lane 0 alone");
    narrow_register_writes();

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

    step("register timing: counter reads against the times of their events");
    counter_read_ages();

    step("register timing: STATUS against the state at the ports");
    status_windows();

    step("register timing: counter enable and clear edges");
    counter_enable_edges();
    counter_clear_edges();
  endtask

  // DR-8: clustered order

  task automatic test_clustered();
    int rate;
    logic [30:0] warm [$];

    // batch 0 hits the first list, so the lists alternate from the upper half of the tags
    history.delete();
    for (int k = 0; k < 5; k++) begin
      logic [30:0] list [$];
      for (int j = 0; j < NEW_BLOCKS; j++) begin
        list.push_back(next_set_block((k % 2 == 0) ? 4'($urandom_range(15, 8)) : 4'($urandom_range(7))));
      end
      history.push_back(list);
      warm = {warm, list};
    end
    push_blocks(warm);
    wait_drained();
    batch_number = 0;
    start_feeder(STYLE_CLUSTERED);
    wait_cycles(WARM_CYCLES);
    measure_rate("clustered order", STEADY_WINDOW, rate);
    stop_feeder();
    $display("FIGURE clustered_quads_per_kcycle %0d", rate);
    check_rate("clustered order", rate);
  endtask

  // gaps order: 16 free slots, then a run of hits two and a half batches long

  task automatic test_gaps();
    int rate;
    logic [30:0] warm [$];

    // eleven earlier batches, the new ones at the same places in the cycle of three
    step("gaps order");
    wait_drained();
    history.delete();
    for (int k = 0; k < 11; k++) begin
      logic [30:0] list [$];
      if (k % 3 == 2) begin
        for (int j = 0; j < NEW_BLOCKS; j++) begin
          list.push_back(next_set_block(4'($urandom_range(7))));
        end
      end
      history.push_back(list);
      warm = {warm, list};
    end
    push_blocks(warm);
    wait_drained();
    batch_number = 0;
    start_feeder(STYLE_GAPS);
    wait_cycles(WARM_CYCLES);
    measure_rate("gaps order", STEADY_WINDOW, rate);
    stop_feeder();
    $display("FIGURE gaps_quads_per_kcycle %0d", rate);
    check_rate("gaps order", rate);
  endtask

  // recent order: hits on lines in flight, in a line buffer or just written

  task automatic test_recent();
    int rate;

    l1.set_latency(L1_LATENCY, L1_LATENCY, 1'b0);
    filter.set_random(100);
    history.delete();
    scoreboard.longest_latency = 0;
    start_feeder(STYLE_RECENT);
    wait_cycles(WARM_CYCLES);
    measure_rate("recent order", RECENT_WINDOW, rate);
    stop_feeder();
    wait_drained();
    $display("FIGURE recent_quads_per_kcycle %0d", rate);
    $display("FIGURE recent_longest_wait_cycles %0d", scoreboard.longest_latency);
    check_rate("recent order", rate);
    if (scoreboard.longest_latency > WAITING_BOUND) begin
      bench_fail($sformatf("a quad of the recent order waited %0d cycles, more than %0d",
                           scoreboard.longest_latency, WAITING_BOUND));
    end
  endtask

  // windows after the first, for seeds whose warm-up outlasts WARM_CYCLES

  task automatic measure_later_windows(input string name, input int windows);
    int unsigned accepted_start;
    int unsigned returned_start;
    int unsigned requests_start;
    int unsigned accepted;
    int unsigned returned;
    int input_rate;
    int output_rate;
    int most_inside;
    int most_inside_all;
    int unsigned fewest_returned;
    int fewest_window;

    // measure_rate returned at a falling edge, so the next window starts there without a wait
    most_inside_all = 0;
    for (int number = 2; number <= windows; number++) begin
      accepted_start = scoreboard.accepted_total;
      returned_start = scoreboard.returned_total;
      requests_start = l1.request_count;
      most_inside = 0;
      repeat (STEADY_WINDOW) begin
        @(negedge gpu_clk);
        if (scoreboard.outstanding > most_inside) begin
          most_inside = scoreboard.outstanding;
        end
      end
      accepted = scoreboard.accepted_total - accepted_start;
      returned = scoreboard.returned_total - returned_start;
      input_rate = per_kcycle(accepted, STEADY_WINDOW);
      output_rate = per_kcycle(returned, STEADY_WINDOW);
      $display("%s window %0d: %0d quads in, %0d out and %0d L1 requests, %0d quads inside at the end, %0d at most",
               name, number, accepted, returned, l1.request_count - requests_start, scoreboard.outstanding, most_inside);
      check_rate($sformatf("%s window %0d", name, number), (input_rate < output_rate) ? input_rate : output_rate);

      // Each window requests about 4,096 new blocks, and no check after the later windows reads
      // the logs of L1 requests by block, so they are dropped to keep memory flat over the run.
      l1.forget_requests();
      line_of_block.delete();

      if (number == 2 || returned < fewest_returned) begin
        fewest_returned = returned;
        fewest_window = number;
      end
      if (most_inside > most_inside_all) begin
        most_inside_all = most_inside;
      end
    end

    $display("%s windows 2 to %0d: fewest quads out %0d in window %0d, %0d quads inside at most",
             name, windows, fewest_returned, fewest_window, most_inside_all);
  endtask

  // the workload, then the tile-shuffled order, which runs over the bound and has no goal

  task automatic test_workload(input int windows = 1);
    int rate;
    int tile_rate;
    logic [30:0] recent [$];

    l1.set_latency(24, 24, 1'b0);
    filter.set_random(100);
    history.delete();
    start_feeder(STYLE_WORKLOAD);
    wait_cycles(WARM_CYCLES);
    measure_rate("workload", STEADY_WINDOW, rate);
    $display("FIGURE quads_per_kcycle %0d", rate);
    check_rate("workload", rate);
    if (windows > 1) begin
      measure_later_windows("workload", windows);
    end
    stop_feeder();

    // the newest four windows hold one new block of every set
    for (int n = history.size() - 4; n < history.size(); n++) begin
      recent = {recent, history[n]};
    end

    // each batch must fit one sorting array, or it is split and the pop edges move
    step("isolated all-hit batches of 1, 8, 24 and 32 quads");
    isolated_hit_batch(recent[0:0]);
    isolated_hit_batch(recent[1:8]);
    isolated_hit_batch(recent[9:32]);
    isolated_hit_batch(recent[64 - BATCH_QUADS:63]);
    $display("FIGURE hit_latency_cycles %0d", longest_hit_latency);
    if (longest_hit_latency > HIT_LATENCY_LIMIT) begin
      bench_fail($sformatf("a hit took %0d cycles from its pop to the texel port, more than %0d",
                           longest_hit_latency, HIT_LATENCY_LIMIT));
    end

    step("tile-shuffled order");
    history.delete();
    start_feeder(STYLE_TILE_SHUFFLED);
    wait_cycles(TILE_WARM_CYCLES);
    measure_rate("tile-shuffled order", STEADY_WINDOW, tile_rate);
    stop_feeder();
    $display("FIGURE tile_shuffled_quads_per_kcycle %0d", tile_rate);
  endtask

  // run selection

  initial begin
    string test;
    int seed;
    int windows;

    if (!$value$plusargs("test=%s", test)) begin
      test = "directed";
    end

    // the sign-off command allows twelve runs, so three orders share one
    if (test == "orders") begin
      cycle_limit = 80000;
    end
    if (test == "resets") begin
      cycle_limit = 160000;
    end
    if (test == "starvation") begin
      cycle_limit = 60000;
    end

    // The watchdog reads its limit 1 ns into the run, so the extra windows must be added
    // here, ahead of the first delay.
    if (!$value$plusargs("windows=%d", windows)) begin
      windows = 1;
    end
    if (test == "workload" || test == "batches") begin
      if (windows < 1) begin
        bench_fail($sformatf("+windows=%0d, expected 1 or more", windows));
      end
      cycle_limit = cycle_limit + (windows - 1) * STEADY_WINDOW;
    end else if (windows != 1) begin
      bench_fail($sformatf("+windows=%0d given to the %s run, but +windows applies only to the workload and batches runs",
                           windows, test));
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    initial_reset();

    case (test)
      "directed": test_directed();
      "random": test_random(seed);
      "batches": test_batches(windows);
      "invalidate": test_invalidate();
      "starvation": test_starvation();
      "one_set": test_one_set();
      "slow_l1": test_slow_l1();
      "resets": test_resets();
      "registers": test_registers();
      "orders": begin
        test_clustered();
        test_gaps();
        test_recent();
      end
      "workload": test_workload(windows);
      default: bench_fail($sformatf("unknown test %s", test));
    endcase

    stop_feeder();
    wait_drained(8000);
    $display("%s: %0d quads checked in %0d gpu cycles, %0d L1 requests", test,
             scoreboard.accepted_total, scoreboard.cycle, l1.request_count);
    if (rate_failures.size() > 0) begin
      string text;
      text = rate_failures[0];
      for (int i = 1; i < rate_failures.size(); i++) begin
        text = {text, "; ", rate_failures[i]};
      end
      bench_fail(text);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
