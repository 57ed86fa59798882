module wait_list #(
  parameter int LINE_BUFFERS = 4
) (
  input  logic                                 clk,
  input  logic                                 reset_n,

  input  logic                                 push,
  input  logic                                 push_pending,
  input  logic [5:0]                           push_set,
  input  logic [1:0]                           push_way,
  input  logic [11:0]                          push_quad_tag,
  input  logic [63:0]                          push_texel_index,
  output logic [5:0]                           count,
  output logic                                 any_ready,
  output logic                                 store_ready,

  input  logic [5:0]                           lock_set,
  output logic [3:0]                           lock_ways,
  input  logic [5:0]                           retry_lock_set,
  output logic [3:0]                           retry_lock_ways,

  input  logic                                 fill_done,
  input  logic [7:0]                           fill_done_line,
  input  logic [$clog2(LINE_BUFFERS)-1:0]      fill_done_buffer,
  input  logic [LINE_BUFFERS-1:0][7:0]         buffer_line,
  input  logic [LINE_BUFFERS-1:0]              buffer_holds,
  output logic [LINE_BUFFERS-1:0]              buffer_wanted,
  input  logic                                 reclaim,
  input  logic [$clog2(LINE_BUFFERS)-1:0]      reclaim_buffer,
  input  logic                                 write_now,
  input  logic [7:0]                           write_now_line,
  input  logic                                 write_previous,
  input  logic [7:0]                           write_previous_line,

  input  logic                                 from_buffer,
  output logic                                 buffer_ready,
  output logic [7:0]                           candidate_line,
  output logic [$clog2(LINE_BUFFERS)-1:0]      candidate_buffer,
  output logic [11:0]                          candidate_quad_tag,
  output logic [63:0]                          candidate_texel_index,
  input  logic                                 take
);

  localparam int ENTRIES = 32;
  localparam int BUFFER_BITS = $clog2(LINE_BUFFERS);

  // lowest request at or above the pointer, else the lowest request
  function automatic logic [ENTRIES-1:0] first_from(logic [ENTRIES-1:0] request, logic [4:0] pointer);
    logic [ENTRIES-1:0] upper;
    logic [ENTRIES-1:0] pick;
    upper = '0;
    pick = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      upper[entry] = request[entry] && 5'(entry) >= pointer;
    end
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (|upper ? upper[entry] : request[entry]) begin
        pick = '0;
        pick[entry] = 1'b1;
      end
    end
    return pick;
  endfunction

  logic [ENTRIES-1:0]     entry_valid;
  logic [ENTRIES-1:0]     entry_ready;
  logic [ENTRIES-1:0]     entry_in_buffer;
  logic [BUFFER_BITS-1:0] entry_buffer [ENTRIES];
  logic [7:0]             entry_line [ENTRIES];
  logic [11:0]            entry_quad_tag [ENTRIES];
  logic [63:0]            entry_texel_index [ENTRIES];

  // line locks for the lookup set and the retry candidate set
  always_comb begin
    lock_ways = '0;
    retry_lock_ways = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry] && entry_line[entry][7:2] == lock_set) begin
        lock_ways[entry_line[entry][1:0]] = 1'b1;
      end
      if (entry_valid[entry] && entry_line[entry][7:2] == retry_lock_set) begin
        retry_lock_ways[entry_line[entry][1:0]] = 1'b1;
      end
    end
  end

  // free entry for a push
  logic [ENTRIES-1:0] free_select;

  always_comb begin
    free_select = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_select = '0;
        free_select[entry] = 1'b1;
      end
    end
  end

  // an entering quad that saw its line in flight may already have missed the fill
  logic [7:0]             push_line;
  logic                   entering_in_buffer;
  logic                   entering_store;
  logic [BUFFER_BITS-1:0] entering_buffer;

  assign push_line = {push_set, push_way};

  always_comb begin
    entering_in_buffer = fill_done && fill_done_line == push_line;
    entering_buffer = fill_done_buffer;
    entering_store = (write_now && write_now_line == push_line)
                     || (write_previous && write_previous_line == push_line);
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      if (buffer_line[buffer] == push_line && buffer_holds[buffer]) begin
        if (reclaim && reclaim_buffer == BUFFER_BITS'(buffer)) begin
          entering_store = 1'b1;
        end else begin
          entering_in_buffer = 1'b1;
          entering_buffer = BUFFER_BITS'(buffer);
        end
      end
    end
    entering_in_buffer = entering_in_buffer && push_pending;
    entering_store = entering_store && push_pending;
  end

  // replay candidates are chosen a cycle ahead, one that reads a line buffer and one that
  // reads the line store; a buffer taken for a new block no longer serves replays
  logic [ENTRIES-1:0] in_buffer_now;
  logic [ENTRIES-1:0] arriving;
  logic [ENTRIES-1:0] in_buffer_next;
  logic [ENTRIES-1:0] ready_next;
  logic [ENTRIES-1:0] buffer_choice;
  logic [ENTRIES-1:0] store_choice;
  logic [ENTRIES-1:0] buffer_pick;
  logic [ENTRIES-1:0] store_pick;
  logic [ENTRIES-1:0] chosen;
  logic [ENTRIES-1:0] taken;
  logic [4:0]         buffer_pointer;
  logic [4:0]         store_pointer;
  logic               buffer_keep;
  logic               store_keep;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      in_buffer_now[entry] = entry_in_buffer[entry] && !(reclaim && entry_buffer[entry] == reclaim_buffer);
      arriving[entry] = fill_done && entry_line[entry] == fill_done_line;
      in_buffer_next[entry] = arriving[entry] || in_buffer_now[entry];
      ready_next[entry] = entry_valid[entry] && (arriving[entry] || entry_ready[entry]);
    end
  end

  assign buffer_ready = |(buffer_choice & in_buffer_now);
  assign store_ready = |store_choice;
  assign any_ready = |(entry_valid & entry_ready);
  assign chosen = from_buffer ? buffer_choice : store_choice;
  assign taken = take ? chosen : '0;

  always_comb begin
    candidate_line = '0;
    candidate_buffer = '0;
    candidate_quad_tag = '0;
    candidate_texel_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (chosen[entry]) begin
        candidate_line = candidate_line | entry_line[entry];
        candidate_buffer = candidate_buffer | entry_buffer[entry];
        candidate_quad_tag = candidate_quad_tag | entry_quad_tag[entry];
        candidate_texel_index = candidate_texel_index | entry_texel_index[entry];
      end
    end
  end

  // a candidate that is not taken stays; the next choice skips both current candidates
  assign buffer_keep = |(buffer_choice & ready_next & in_buffer_next) && !(take && from_buffer);
  assign store_keep = |(store_choice & ready_next & ~in_buffer_next) && !(take && !from_buffer);

  assign buffer_pick = first_from(ready_next & in_buffer_next & ~buffer_choice & ~store_choice, buffer_pointer);
  assign store_pick = first_from(ready_next & ~in_buffer_next & ~buffer_choice & ~store_choice, store_pointer);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_choice <= '0;
      store_choice <= '0;
      buffer_pointer <= '0;
      store_pointer <= '0;
    end else begin
      if (!buffer_keep) begin
        buffer_choice <= buffer_pick;
        buffer_pointer <= buffer_pointer + 5'd1;
      end
      if (!store_keep) begin
        store_choice <= store_pick;
        store_pointer <= store_pointer + 5'd1;
      end
    end
  end

  // held buffers that waiting quads still read
  always_comb begin
    buffer_wanted = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry] && entry_in_buffer[entry]) begin
        buffer_wanted[entry_buffer[entry]] = 1'b1;
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      count <= '0;
    end else begin
      entry_valid <= (entry_valid & ~taken) | (push ? free_select : '0);
      count <= count + 6'(push) - 6'(take);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (push && free_select[entry]) begin
        entry_line[entry] <= push_line;
        entry_quad_tag[entry] <= push_quad_tag;
        entry_texel_index[entry] <= push_texel_index;
        entry_ready[entry] <= entering_in_buffer || entering_store;
        entry_in_buffer[entry] <= entering_in_buffer;
        entry_buffer[entry] <= entering_buffer;
      end else if (arriving[entry]) begin
        entry_ready[entry] <= 1'b1;
        entry_in_buffer[entry] <= 1'b1;
        entry_buffer[entry] <= fill_done_buffer;
      end else if (in_buffer_now[entry] != entry_in_buffer[entry]) begin
        entry_in_buffer[entry] <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) !(push && &entry_valid))
    else $error("wait_list: push into a full list");

  assert property (@(posedge clk) disable iff (!reset_n) !(take && (from_buffer ? !buffer_ready : !store_ready)))
    else $error("wait_list: take without a candidate");

  assert property (@(posedge clk) disable iff (!reset_n) $onehot0(buffer_choice) && $onehot0(store_choice)
                   && (buffer_choice & store_choice) == '0)
    else $error("wait_list: replay candidates overlap");

endmodule
