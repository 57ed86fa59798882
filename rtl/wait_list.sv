module wait_list #(
  parameter int LINE_BUFFERS = 20
) (
  input  logic                                 clk,
  input  logic                                 reset_n,

  input  logic                                 push,
  input  logic                                 push_pending,
  input  logic [5:0]                           push_set,
  input  logic [1:0]                           push_way,
  input  logic [11:0]                          push_quad_tag,
  input  logic [63:0]                          push_texel_index,
  output logic [6:0]                           count,
  output logic                                 any_ready,
  output logic                                 store_ready,
  input  logic [2:0]                           tag_eighth,
  output logic                                 old_waiter,

  input  logic [5:0]                           lock_set,
  output logic [3:0]                           lock_ways,
  input  logic [5:0]                           retry_lock_set,
  output logic [3:0]                           retry_lock_ways,

  input  logic                                 fill_done,
  input  logic [7:0]                           fill_done_line,
  input  logic [$clog2(LINE_BUFFERS)-1:0]      fill_done_buffer,
  input  logic [LINE_BUFFERS-1:0][7:0]         buffer_line,
  input  logic [LINE_BUFFERS-1:0]              buffer_holds,
  input  logic [LINE_BUFFERS-1:0]              buffer_written,
  output logic [LINE_BUFFERS-1:0]              buffer_wanted,
  input  logic                                 reclaim,
  input  logic [$clog2(LINE_BUFFERS)-1:0]      reclaim_buffer,
  input  logic                                 write_now,
  input  logic [7:0]                           write_now_line,
  input  logic                                 write_previous,
  input  logic [7:0]                           write_previous_line,

  input  logic                                 from_buffer,
  output logic                                 buffer_ready,
  output logic                                 buffer_candidate_valid,
  output logic [$clog2(LINE_BUFFERS)-1:0]      buffer_candidate,
  output logic [7:0]                           candidate_line,
  output logic [$clog2(LINE_BUFFERS)-1:0]      candidate_buffer,
  output logic [11:0]                          candidate_quad_tag,
  output logic [63:0]                          candidate_texel_index,
  input  logic                                 take
);

  localparam int ENTRIES = 64;
  localparam int BUFFER_BITS = $clog2(LINE_BUFFERS);

  // lowest set bit, through a prefix OR of log depth
  function automatic logic [ENTRIES-1:0] lowest(logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] below;
    below = request << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return request & ~below;
  endfunction

  // lowest request at or above the pointer, else the lowest request
  function automatic logic [ENTRIES-1:0] first_from(logic [ENTRIES-1:0] request, logic [5:0] pointer);
    logic [ENTRIES-1:0] upper;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      upper[entry] = request[entry] && 6'(entry) >= pointer;
    end
    return |upper ? lowest(upper) : lowest(request);
  endfunction

  logic [ENTRIES-1:0]     entry_valid;
  logic [ENTRIES-1:0]     entry_ready;
  logic [ENTRIES-1:0]     entry_in_buffer;
  logic [BUFFER_BITS-1:0] entry_buffer [ENTRIES];
  logic [7:0]             entry_line [ENTRIES];
  logic [11:0]            entry_quad_tag [ENTRIES];
  logic [63:0]            entry_texel_index [ENTRIES];

  // line locks for the lookup set and the retry candidate set
  logic [3:0][ENTRIES-1:0] lock_match;
  logic [3:0][ENTRIES-1:0] retry_lock_match;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        lock_match[way][entry] = entry_valid[entry] && entry_line[entry] == {lock_set, 2'(way)};
        retry_lock_match[way][entry] = entry_valid[entry] && entry_line[entry] == {retry_lock_set, 2'(way)};
      end
      lock_ways[way] = |lock_match[way];
      retry_lock_ways[way] = |retry_lock_match[way];
    end
  end

  // free entry for a push
  logic [ENTRIES-1:0] free_select;

  assign free_select = lowest(~entry_valid);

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
  logic [ENTRIES-1:0] written_now;
  logic [ENTRIES-1:0] buffer_request;
  logic [ENTRIES-1:0] buffer_choice;
  logic [ENTRIES-1:0] store_choice;
  logic [ENTRIES-1:0] buffer_pick;
  logic [ENTRIES-1:0] store_pick;
  logic [ENTRIES-1:0] chosen;
  logic [ENTRIES-1:0] taken;
  logic [5:0]         buffer_pointer;
  logic [5:0]         store_pointer;
  logic               buffer_keep;
  logic               store_keep;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      in_buffer_now[entry] = entry_in_buffer[entry] && !(reclaim && entry_buffer[entry] == reclaim_buffer);
      arriving[entry] = fill_done && entry_line[entry] == fill_done_line;
      in_buffer_next[entry] = arriving[entry] || in_buffer_now[entry];
      ready_next[entry] = entry_valid[entry] && (arriving[entry] || entry_ready[entry]);
      written_now[entry] = 1'b0;
      for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
        if (entry_buffer[entry] == BUFFER_BITS'(buffer) && buffer_written[buffer]) begin
          written_now[entry] = in_buffer_now[entry];
        end
      end
    end
  end

  // a buffer taken back for a new block still holds its line for three cycles, so the quad
  // chosen for it can replay in the cycle of the take
  assign buffer_ready = |(buffer_choice & entry_in_buffer);
  assign buffer_candidate_valid = buffer_ready;
  assign store_ready = |store_choice;
  assign any_ready = |(entry_valid & entry_ready);
  assign chosen = from_buffer ? buffer_choice : store_choice;
  assign taken = take ? chosen : '0;

  // fields of the chosen entries, as AND-OR trees over the entries
  logic [BUFFER_BITS-1:0][ENTRIES-1:0] buffer_bits;
  logic [7:0][ENTRIES-1:0]             line_bits;
  logic [11:0][ENTRIES-1:0]            quad_tag_bits;
  logic [63:0][ENTRIES-1:0]            texel_index_bits;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int bit_index = 0; bit_index < BUFFER_BITS; bit_index++) begin
        buffer_bits[bit_index][entry] = entry_buffer[entry][bit_index];
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        line_bits[bit_index][entry] = entry_line[entry][bit_index];
      end
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        quad_tag_bits[bit_index][entry] = entry_quad_tag[entry][bit_index];
      end
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        texel_index_bits[bit_index][entry] = entry_texel_index[entry][bit_index];
      end
    end
    for (int bit_index = 0; bit_index < BUFFER_BITS; bit_index++) begin
      buffer_candidate[bit_index] = |(buffer_choice & buffer_bits[bit_index]);
      candidate_buffer[bit_index] = |(chosen & buffer_bits[bit_index]);
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      candidate_line[bit_index] = |(chosen & line_bits[bit_index]);
    end
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      candidate_quad_tag[bit_index] = |(chosen & quad_tag_bits[bit_index]);
    end
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      candidate_texel_index[bit_index] = |(chosen & texel_index_bits[bit_index]);
    end
  end

  // a candidate that is not taken stays; the next choice skips both current candidates
  assign buffer_keep = |(buffer_choice & ready_next & in_buffer_next) && !(take && from_buffer);
  assign store_keep = |(store_choice & ready_next & ~in_buffer_next) && !(take && !from_buffer);

  // quads of lines already written go first, because their held buffers are the ones that a
  // new block takes back
  assign buffer_request = ready_next & in_buffer_next & ~buffer_choice & ~store_choice;
  assign buffer_pick = |(buffer_request & written_now) ? first_from(buffer_request & written_now, buffer_pointer)
                                                       : first_from(buffer_request, buffer_pointer);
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
        buffer_pointer <= buffer_pointer + 6'd1;
      end
      if (!store_keep) begin
        store_choice <= store_pick;
        store_pointer <= store_pointer + 6'd1;
      end
    end
  end

  // held buffers that waiting quads still read
  logic [LINE_BUFFERS-1:0][ENTRIES-1:0] reads_buffer;

  always_comb begin
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        reads_buffer[buffer][entry] = entry_valid[entry] && entry_in_buffer[entry]
                                      && entry_buffer[entry] == BUFFER_BITS'(buffer);
      end
      buffer_wanted[buffer] = |reads_buffer[buffer];
    end
  end

  // quads whose tags the intake will give again within 3,072 quads
  logic [ENTRIES-1:0] old_entry;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      old_entry[entry] = entry_valid[entry] && 3'(tag_eighth - entry_quad_tag[entry][11:9]) >= 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      old_waiter <= 1'b0;
    end else begin
      old_waiter <= |old_entry;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      count <= '0;
    end else begin
      entry_valid <= (entry_valid & ~taken) | (push ? free_select : '0);
      count <= count + 7'(push) - 7'(take);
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
