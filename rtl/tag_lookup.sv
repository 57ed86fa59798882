module tag_lookup #(
  parameter int LINE_BUFFERS = 20
) (
  input  logic                            clk,
  input  logic                            reset_n,

  input  logic                            lookup_valid,
  input  logic [9:0]                      lookup_hash,
  input  logic [106:0]                    lookup_payload,
  output logic                            drain_allow,

  input  logic                            invalidate_request,
  output logic                            invalidate_done,
  output logic                            hit_event,
  output logic                            core_busy,
  output logic                            fill_outstanding,

  output logic                            wait_push,
  output logic                            wait_push_pending,
  output logic [5:0]                      wait_push_set,
  output logic [1:0]                      wait_push_way,
  output logic [11:0]                     wait_push_quad_tag,
  output logic [63:0]                     wait_push_texel_index,
  input  logic [6:0]                      wait_count,
  input  logic                            wait_any_ready,
  input  logic                            wait_old,
  input  logic [2:0]                      tag_eighth,
  output logic [5:0]                      lock_set,
  input  logic [3:0]                      lock_ways,
  output logic [5:0]                      retry_lock_set,
  input  logic [3:0]                      retry_lock_ways,

  output logic                            waiter_from_buffer,
  input  logic                            waiter_buffer_ready,
  input  logic                            waiter_store_ready,
  input  logic [7:0]                      waiter_line,
  input  logic [$clog2(LINE_BUFFERS)-1:0] waiter_buffer,
  input  logic [11:0]                     waiter_quad_tag,
  input  logic [63:0]                     waiter_texel_index,
  output logic                            waiter_take,

  output logic                            request_push,
  output logic [30:0]                     request_address,
  output logic [7:0]                      request_line,
  input  logic [3:0]                      request_count,

  input  logic                            write_pending,
  input  logic [7:0]                      write_line,
  input  logic                            buffers_blocked,
  output logic                            write_go,
  input  logic [7:0]                      query_line,
  output logic                            query_in_flight,

  output logic                            store_enable,
  output logic                            store_write,
  output logic [7:0]                      store_address,

  output logic                            replay_valid,
  output logic                            replay_hit,
  output logic                            replay_from_buffer,
  output logic [$clog2(LINE_BUFFERS)-1:0] replay_buffer,
  output logic [11:0]                     replay_quad_tag,
  output logic [63:0]                     replay_texel_index,
  input  logic [3:0]                      replay_places,
  input  logic                            replay_busy
);

  localparam int RETRY_ENTRIES = 4;
  localparam int WAIT_ENTRIES = 64;
  localparam int HOLD_AGE = 128;
  localparam int STORE_WAIT = 32;
  localparam int REQUEST_ENTRIES = 8;
  localparam int OUTPUT_PLACES = 8;

  // line state
  logic [255:0] line_allocated;
  logic [255:0] line_in_flight;
  logic [3:0]   line_partial_tag [256];
  logic [1:0]   set_pointer [64];
  logic [8:0]   in_flight_count;

  // tag write buffers, entry 0 is the older
  logic [1:0]   tag_buffer_valid [4];
  logic [5:0]   tag_buffer_set [4][2];
  logic [24:0]  tag_buffer_tag [4][2];

  // retry buffer
  logic [RETRY_ENTRIES-1:0] retry_valid;
  logic [RETRY_ENTRIES-1:0] retry_busy;
  logic [9:0]               retry_hash [RETRY_ENTRIES];
  logic [106:0]             retry_payload [RETRY_ENTRIES];
  logic [1:0]               retry_pointer;
  logic                     retry_ready;
  logic [1:0]               retry_ready_entry;
  logic [2:0]               retry_count;

  // slot pipeline
  logic       retry_issue;
  logic [1:0] retry_issue_entry;
  logic       retry_cycle1;
  logic [1:0] retry_cycle1_entry;
  logic       slot_claim0;
  logic       slot_claim1;
  logic       hold_slot0;
  logic       hold_slot1;
  logic       hold_slot2;
  logic       store_priority;
  logic [7:0] wait_age;
  logic [5:0] store_wait;
  logic       invalidate_pending;
  logic       invalidate_clear;

  // previous cycle 2 decision, for the same-set bypass
  logic        previous_valid;
  logic        previous_allocate;
  logic [5:0]  previous_set;
  logic [1:0]  previous_way;
  logic [24:0] previous_tag;

  // cycle 1: line state, partial tags and tag reads
  logic       cycle1_valid;
  logic [9:0] cycle1_hash;
  logic [5:0] cycle1_set;
  logic [3:0] cycle1_partial;
  logic [3:0] set_allocated;
  logic [3:0] set_in_flight;
  logic [3:0] set_candidate;
  logic [3:0] tag_read;
  logic [3:0] tag_drain;
  logic [3:0] buffer_select;
  logic [3:0] buffer_full;
  logic [3:0] buffer_used;
  logic [24:0] buffer_tag [4];
  logic [27:0] tag_read_data [4];

  assign cycle1_valid = lookup_valid || retry_cycle1;
  assign cycle1_hash = retry_cycle1 ? retry_hash[retry_cycle1_entry] : lookup_hash;
  assign cycle1_set = cycle1_hash[5:0];
  assign cycle1_partial = cycle1_hash[9:6];
  assign lock_set = cycle1_set;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      set_allocated[way] = line_allocated[{cycle1_set, 2'(way)}];
      set_in_flight[way] = line_in_flight[{cycle1_set, 2'(way)}];
      set_candidate[way] = set_allocated[way] && line_partial_tag[{cycle1_set, 2'(way)}] == cycle1_partial;
      tag_read[way] = cycle1_valid && set_candidate[way];
      tag_drain[way] = tag_buffer_valid[way][0] && !tag_read[way];
    end
  end

  // a newer buffered write of the set wins over the older one and the macro
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      buffer_full[way] = tag_buffer_valid[way][1];
      buffer_used[way] = tag_buffer_valid[way][0];
      buffer_select[way] = 1'b0;
      buffer_tag[way] = tag_buffer_tag[way][0];
      if (tag_buffer_valid[way][0] && tag_buffer_set[way][0] == cycle1_set) begin
        buffer_select[way] = 1'b1;
      end
      if (tag_buffer_valid[way][1] && tag_buffer_set[way][1] == cycle1_set) begin
        buffer_select[way] = 1'b1;
        buffer_tag[way] = tag_buffer_tag[way][1];
      end
    end
  end

  // tag macros, one per way; buffered writes drain when the way is not read
  for (genvar way = 0; way < 4; way++) begin : g_tag
    sram_1rw_64x28 u_tag (
      .clk          (clk),
      .enable       (tag_read[way] || tag_drain[way]),
      .write_enable (tag_drain[way]),
      .address      (tag_read[way] ? cycle1_set : tag_buffer_set[way][0]),
      .write_data   ({3'b001, tag_buffer_tag[way][0]}),
      .read_data    (tag_read_data[way])
    );
  end

  // cycle 2 registers
  logic        cycle2_valid;
  logic        cycle2_retry;
  logic [1:0]  cycle2_retry_entry;
  logic        cycle2_claim;
  logic [9:0]  cycle2_hash;
  logic [3:0]  cycle2_allocated;
  logic [3:0]  cycle2_in_flight;
  logic [3:0]  cycle2_candidate;
  logic [3:0]  cycle2_locked;
  logic [3:0]  cycle2_buffer_select;
  logic [3:0]  cycle2_buffer_full;
  logic [3:0]  cycle2_buffer_used;
  logic [24:0] cycle2_buffer_tag [4];
  logic [1:0]  cycle2_pointer;
  logic        cycle2_same_set;
  logic        cycle2_same_partial;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle2_valid <= 1'b0;
      cycle2_retry <= 1'b0;
      cycle2_claim <= 1'b0;
    end else begin
      cycle2_valid <= cycle1_valid;
      cycle2_retry <= retry_cycle1;
      cycle2_claim <= slot_claim1;
    end
    cycle2_retry_entry <= retry_cycle1_entry;
    cycle2_hash <= cycle1_hash;
    cycle2_allocated <= set_allocated;
    cycle2_in_flight <= set_in_flight;
    cycle2_candidate <= set_candidate;
    cycle2_locked <= lock_ways;
    cycle2_buffer_select <= buffer_select;
    cycle2_buffer_full <= buffer_full;
    cycle2_buffer_used <= buffer_used;
    cycle2_buffer_tag <= buffer_tag;
    cycle2_pointer <= set_pointer[cycle1_set];
    cycle2_same_set <= cycle2_valid && cycle1_set == cycle2_hash[5:0];
    cycle2_same_partial <= cycle1_partial == cycle2_hash[9:6];
  end

  // cycle 2: payload from the payload store, or from the retry buffer
  logic [106:0] cycle2_payload;
  logic [30:0]  cycle2_address;
  logic [5:0]   cycle2_set;

  assign cycle2_payload = cycle2_retry ? retry_payload[cycle2_retry_entry] : lookup_payload;
  assign cycle2_address = cycle2_payload[94:64];
  assign cycle2_set = cycle2_hash[5:0];

  // the quad one cycle ahead in the same set has changed the state read in cycle 1
  logic [3:0]  bypass_line;
  logic [3:0]  bypass_allocate;
  logic [3:0]  way_allocated;
  logic [3:0]  way_in_flight;
  logic [3:0]  way_full;
  logic [3:0]  way_usable;
  logic [3:0]  way_free;
  logic [3:0]  way_candidate;
  logic [3:0]  way_match;
  logic [24:0] way_tag [4];
  logic [1:0]  pointer;
  logic [1:0]  victim_way;
  logic [1:0]  probe;
  logic        victim_found;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      bypass_line[way] = cycle2_same_set && previous_valid && previous_way == 2'(way);
      bypass_allocate[way] = bypass_line[way] && previous_allocate;
      way_allocated[way] = cycle2_allocated[way] || bypass_allocate[way];
      way_in_flight[way] = cycle2_in_flight[way] || bypass_allocate[way];
      way_full[way] = cycle2_buffer_full[way]
                      || (previous_allocate && previous_way == 2'(way) && cycle2_buffer_used[way]);
      way_usable[way] = !(cycle2_locked[way] || bypass_line[way] || way_in_flight[way] || way_full[way]);
      way_free[way] = way_usable[way] && !way_allocated[way];
      way_candidate[way] = bypass_allocate[way] ? cycle2_same_partial : cycle2_candidate[way];
      if (bypass_allocate[way]) begin
        way_tag[way] = previous_tag;
      end else if (cycle2_buffer_select[way]) begin
        way_tag[way] = cycle2_buffer_tag[way];
      end else begin
        way_tag[way] = tag_read_data[way][24:0];
      end
      way_match[way] = cycle2_valid && way_candidate[way] && way_tag[way] == cycle2_address[30:6];
    end
  end

  // victim: an invalid way, else the next usable way after the pointer
  always_comb begin
    pointer = (cycle2_same_set && previous_valid && previous_allocate) ? previous_way : cycle2_pointer;
    victim_found = |way_usable;
    victim_way = '0;
    probe = '0;
    if (|way_free) begin
      for (int way = 3; way >= 0; way--) begin
        if (way_free[way]) begin
          victim_way = 2'(way);
        end
      end
    end else begin
      for (int step = 4; step >= 1; step--) begin
        probe = pointer + 2'(step);
        if (way_usable[probe]) begin
          victim_way = probe;
        end
      end
    end
  end

  // decision
  logic       resident_hit;
  logic       pending_hit;
  logic       miss;
  logic       allocate;
  logic       to_retry;
  logic [1:0] match_way;
  logic [1:0] line_way;
  logic [7:0] cycle2_line;
  logic       slot_free;
  logic       store_turn;
  logic       plan_write;
  logic       waiter_valid;

  assign resident_hit = |(way_match & ~way_in_flight);
  assign pending_hit = |(way_match & way_in_flight);
  assign miss = cycle2_valid && !(|way_match);
  assign allocate = miss && victim_found;
  assign to_retry = miss && !victim_found;
  assign match_way = {way_match[3] || way_match[2], way_match[3] || way_match[1]};
  assign line_way = allocate ? victim_way : match_way;
  assign cycle2_line = {cycle2_set, line_way};

  // a slot that no resident hit uses can take one line store write and one waiting quad. A quad
  // that must read the line store takes the port ahead of the write when no quad can replay from
  // a buffer, because a slot without a replay is lost to the output for good
  assign store_turn = (store_priority || store_wait >= 6'(STORE_WAIT) || !waiter_buffer_ready)
                      && waiter_store_ready && cycle2_claim && !buffers_blocked;
  assign plan_write = write_pending && !store_turn;
  assign waiter_from_buffer = plan_write || !waiter_store_ready;
  assign waiter_valid = waiter_from_buffer ? waiter_buffer_ready : waiter_store_ready;
  assign slot_free = !resident_hit;
  assign write_go = slot_free && plan_write;
  assign waiter_take = slot_free && cycle2_claim && waiter_valid;

  assign wait_push = pending_hit || allocate;
  assign wait_push_pending = pending_hit;
  assign wait_push_set = cycle2_set;
  assign wait_push_way = line_way;
  assign wait_push_quad_tag = cycle2_payload[106:95];
  assign wait_push_texel_index = cycle2_payload[63:0];

  assign request_push = allocate;
  assign request_address = cycle2_address;
  assign request_line = cycle2_line;

  // line state updates
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_allocated <= '0;
      line_in_flight <= '0;
    end else begin
      if (invalidate_clear) begin
        line_allocated <= '0;
      end
      if (store_write) begin
        line_in_flight[store_address] <= 1'b0;
      end
      if (allocate) begin
        line_allocated[cycle2_line] <= 1'b1;
        line_in_flight[cycle2_line] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      line_partial_tag[cycle2_line] <= cycle2_hash[9:6];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int set = 0; set < 64; set++) begin
        set_pointer[set] <= '0;
      end
    end else if (allocate) begin
      set_pointer[cycle2_set] <= victim_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight_count <= '0;
      fill_outstanding <= 1'b0;
    end else begin
      in_flight_count <= in_flight_count + 9'(allocate) - 9'(store_write);
      fill_outstanding <= in_flight_count + 9'(allocate) - 9'(store_write) != 9'd0;
    end
  end

  // a response accepted in the cycle of an allocation is older than that allocation
  assign query_in_flight = line_in_flight[query_line]
                           && !(previous_allocate && {previous_set, previous_way} == query_line);

  // tag write buffers
  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      if (!reset_n) begin
        tag_buffer_valid[way] <= '0;
      end else begin
        if (tag_drain[way]) begin
          tag_buffer_valid[way] <= {1'b0, tag_buffer_valid[way][1]};
          tag_buffer_set[way][0] <= tag_buffer_set[way][1];
          tag_buffer_tag[way][0] <= tag_buffer_tag[way][1];
        end
        if (allocate && victim_way == 2'(way)) begin
          if (tag_drain[way] ? !tag_buffer_valid[way][1] : !tag_buffer_valid[way][0]) begin
            tag_buffer_valid[way][0] <= 1'b1;
            tag_buffer_set[way][0] <= cycle2_set;
            tag_buffer_tag[way][0] <= cycle2_address[30:6];
          end else begin
            tag_buffer_valid[way][1] <= 1'b1;
            tag_buffer_set[way][1] <= cycle2_set;
            tag_buffer_tag[way][1] <= cycle2_address[30:6];
          end
        end
      end
    end
  end

  // retry buffer
  logic [1:0] retry_free_entry;
  logic [3:0] retry_set_in_flight;
  logic       retry_usable;
  logic       retry_go;

  always_comb begin
    retry_free_entry = '0;
    for (int entry = RETRY_ENTRIES - 1; entry >= 0; entry--) begin
      if (!retry_valid[entry]) begin
        retry_free_entry = 2'(entry);
      end
    end
  end

  assign retry_lock_set = retry_hash[retry_pointer][5:0];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      retry_set_in_flight[way] = line_in_flight[{retry_lock_set, 2'(way)}];
    end
    retry_usable = |(~retry_lock_ways & ~retry_set_in_flight & ~buffer_full);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retry_valid <= '0;
      retry_busy <= '0;
      retry_pointer <= '0;
      retry_ready <= 1'b0;
      retry_count <= '0;
    end else begin
      retry_pointer <= retry_pointer + 2'd1;
      retry_ready <= retry_valid[retry_pointer] && !retry_busy[retry_pointer] && retry_usable;
      if (retry_go) begin
        retry_busy[retry_ready_entry] <= 1'b1;
      end
      if (cycle2_retry) begin
        retry_busy[cycle2_retry_entry] <= 1'b0;
        if (!to_retry) begin
          retry_valid[cycle2_retry_entry] <= 1'b0;
        end
      end
      if (to_retry && !cycle2_retry) begin
        retry_valid[retry_free_entry] <= 1'b1;
      end
      retry_count <= retry_count + 3'(to_retry && !cycle2_retry) - 3'(cycle2_retry && !to_retry);
    end
    retry_ready_entry <= retry_pointer;
  end

  always_ff @(posedge clk) begin
    if (to_retry && !cycle2_retry) begin
      retry_hash[retry_free_entry] <= cycle2_hash;
      retry_payload[retry_free_entry] <= cycle2_payload;
    end
  end

  // drain control: room for every quad in cycles 0 to 2, a place for every quad in cycles 0 to 6
  logic [1:0] quads_ahead;
  logic [4:0] claims;
  logic       slot_open;
  logic       room;
  logic       retry_room;
  logic       pop_room;
  logic       free_hold;
  logic       tag_hold;
  logic       invalidate_hold;
  logic       pop_allow;

  assign quads_ahead = 2'(drain_allow || retry_issue) + 2'(cycle1_valid) + 2'(cycle2_valid);
  assign claims = 5'(slot_claim0) + 5'(slot_claim1) + 5'(cycle2_claim) + 5'(replay_valid) + 5'(replay_places);
  assign slot_open = claims <= 5'(OUTPUT_PLACES - 1);
  assign room = 8'(wait_count) + 8'(quads_ahead) < 8'(WAIT_ENTRIES)
                && 5'(request_count) + 5'(quads_ahead) < 5'(REQUEST_ENTRIES);

  // a retried quad keeps its own entry, so it needs no new one
  assign retry_room = 4'(retry_count) + 4'(quads_ahead) <= 4'(RETRY_ENTRIES);
  assign pop_room = 4'(retry_count) + 4'(quads_ahead) < 4'(RETRY_ENTRIES);
  assign retry_go = retry_ready && slot_open && room && retry_room;
  assign free_hold = (wait_age >= 8'(HOLD_AGE) || tag_hold) && slot_open
                     && !(hold_slot0 || hold_slot1 || hold_slot2);
  assign invalidate_hold = (invalidate_pending || invalidate_request) && !invalidate_clear;
  assign pop_allow = slot_open && room && pop_room && !invalidate_hold && !retry_go && !free_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_allow <= 1'b0;
      retry_issue <= 1'b0;
      retry_cycle1 <= 1'b0;
      slot_claim0 <= 1'b0;
      slot_claim1 <= 1'b0;
      hold_slot0 <= 1'b0;
      hold_slot1 <= 1'b0;
      hold_slot2 <= 1'b0;
    end else begin
      drain_allow <= pop_allow;
      retry_issue <= retry_go;
      retry_cycle1 <= retry_issue;
      slot_claim0 <= slot_open;
      slot_claim1 <= slot_claim0;
      hold_slot0 <= slot_open && !pop_allow;
      hold_slot1 <= hold_slot0;
      hold_slot2 <= hold_slot1;
    end
    retry_issue_entry <= retry_ready_entry;
    retry_cycle1_entry <= retry_issue_entry;
  end

  // waiting lines and quads hold the drain for a free slot after 128 cycles in which no popped
  // quad left one. That is longer than two all-hit batches behind a batch of misses, and the
  // slots that holds make do not reset the age, so the holds go on until nothing is ready.
  logic slot_served;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_served <= 1'b0;
    end else begin
      slot_served <= (waiter_take || write_go) && cycle2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !(wait_any_ready || write_pending) || slot_served) begin
      wait_age <= '0;
    end else if (wait_age != 8'd255) begin
      wait_age <= wait_age + 8'd1;
    end
  end

  // Quad tags count accepted quads modulo 4,096. A waiting or retried quad whose tag is at
  // least 1,024 quads old holds the drain as a starving waiter does, so that it returns before
  // its tag is given again even when popped quads keep resetting the wait age.
  logic [RETRY_ENTRIES-1:0] old_retry;

  always_comb begin
    for (int entry = 0; entry < RETRY_ENTRIES; entry++) begin
      old_retry[entry] = retry_valid[entry] && 3'(tag_eighth - retry_payload[entry][106:104]) >= 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_hold <= 1'b0;
    end else begin
      tag_hold <= wait_old || |old_retry;
    end
  end

  // a quad that must read the line store gets the next slot after 32 cycles without one
  always_ff @(posedge clk) begin
    if (!reset_n || !waiter_store_ready || (waiter_take && !waiter_from_buffer)) begin
      store_wait <= '0;
    end else if (store_wait != 6'd63) begin
      store_wait <= store_wait + 6'd1;
    end
  end

  // a store-sourced waiter that lost a slot to a lone write goes first next time
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_priority <= 1'b0;
    end else if (write_go && !waiter_take && waiter_store_ready && cycle2_claim) begin
      store_priority <= 1'b1;
    end else if (waiter_take && store_turn) begin
      store_priority <= 1'b0;
    end
  end

  // invalidate
  assign invalidate_clear = invalidate_pending && !drain_allow && !retry_issue && !cycle1_valid && !cycle2_valid
                            && in_flight_count == 9'd0 && wait_count == 7'd0 && retry_valid == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      invalidate_pending <= 1'b0;
      invalidate_done <= 1'b0;
    end else begin
      invalidate_pending <= (invalidate_pending || invalidate_request) && !invalidate_clear;
      invalidate_done <= invalidate_clear;
    end
  end

  // cycle 3: line store port and replay
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_valid <= 1'b0;
      store_enable <= 1'b0;
      store_write <= 1'b0;
      hit_event <= 1'b0;
      previous_valid <= 1'b0;
      previous_allocate <= 1'b0;
    end else begin
      replay_valid <= resident_hit || waiter_take;
      store_enable <= resident_hit || write_go || (waiter_take && !waiter_from_buffer);
      store_write <= write_go;
      hit_event <= resident_hit;
      previous_valid <= resident_hit || pending_hit || allocate;
      previous_allocate <= allocate;
    end
    replay_hit <= resident_hit && !cycle2_retry;
    replay_from_buffer <= !resident_hit && waiter_from_buffer;
    replay_buffer <= waiter_buffer;
    replay_quad_tag <= resident_hit ? cycle2_payload[106:95] : waiter_quad_tag;
    replay_texel_index <= resident_hit ? cycle2_payload[63:0] : waiter_texel_index;
    if (resident_hit) begin
      store_address <= cycle2_line;
    end else if (write_go) begin
      store_address <= write_line;
    end else begin
      store_address <= waiter_line;
    end
    previous_set <= cycle2_set;
    previous_way <= line_way;
    previous_tag <= cycle2_address[30:6];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= cycle1_valid || cycle2_valid || replay_valid || replay_busy
                   || wait_count != 7'd0 || retry_valid != '0;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!reset_n) $onehot0(way_match))
    else $error("tag_lookup: block found in two ways of set %0d", cycle2_set);

  assert property (@(posedge clk) disable iff (!reset_n) !(lookup_valid && retry_cycle1))
    else $error("tag_lookup: retry and lookup in one cycle 1");

  assert property (@(posedge clk) disable iff (!reset_n) lookup_valid |-> $past(drain_allow))
    else $error("tag_lookup: lookup without drain_allow in cycle 0");

  assert property (@(posedge clk) disable iff (!reset_n) !(allocate && way_full[victim_way]))
    else $error("tag_lookup: victim with a full tag write buffer");

  assert property (@(posedge clk) disable iff (!reset_n) !(to_retry && !cycle2_retry && &retry_valid))
    else $error("tag_lookup: retry buffer overflow");

  assert property (@(posedge clk) disable iff (!reset_n) !(write_go && waiter_take && !waiter_from_buffer))
    else $error("tag_lookup: line store write and store replay in one slot");

endmodule
