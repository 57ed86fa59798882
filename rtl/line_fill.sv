module line_fill #(
  parameter int LINE_BUFFERS = 20,
  // cycles from the block handshake edge to the edge that takes the line from the decoder
  parameter int DECODE_LATENCY = 3
) (
  input  logic                                 clk,
  input  logic                                 reset_n,

  input  logic                                 l1_rsp_valid,
  output logic                                 l1_rsp_ready,
  input  logic [63:0]                          l1_rsp_block,
  input  logic [7:0]                           l1_rsp_tag,

  output logic [7:0]                           query_line,
  input  logic                                 query_in_flight,

  output logic                                 block_valid,
  input  logic                                 block_ready,
  output logic [63:0]                          block_data,
  output logic [7:0]                           block_line,

  input  logic                                 texels_valid,
  input  logic [7:0]                           texels_line,
  input  logic [511:0]                         texels_data,

  output logic                                 write_pending,
  output logic [7:0]                           write_line,
  output logic                                 buffers_blocked,
  input  logic                                 write_go,
  input  logic                                 candidate_ready,
  input  logic [$clog2(LINE_BUFFERS)-1:0]      candidate_buffer,
  output logic [511:0]                         store_write_data,

  output logic                                 fill_done,
  output logic [7:0]                           fill_done_line,
  output logic [$clog2(LINE_BUFFERS)-1:0]      fill_done_buffer,
  output logic [LINE_BUFFERS-1:0][7:0]         buffer_line,
  output logic [LINE_BUFFERS-1:0]              buffer_holds,
  output logic [LINE_BUFFERS-1:0]              buffer_written,
  input  logic [LINE_BUFFERS-1:0]              buffer_wanted,
  output logic                                 reclaim,
  output logic [$clog2(LINE_BUFFERS)-1:0]      reclaim_buffer,
  input  logic                                 allocate,
  input  logic [7:0]                           allocate_line,
  output logic                                 write_now,
  output logic [7:0]                           write_now_line,
  output logic                                 write_previous,
  output logic [7:0]                           write_previous_line,

  input  logic [$clog2(LINE_BUFFERS)-1:0]      replay_buffer,
  output logic [511:0]                         replay_buffer_data
);

  localparam int BUFFER_BITS = $clog2(LINE_BUFFERS);
  localparam int FIFO_DEPTH = 4;

  // buffer numbers are decoded by compare, so that no number selects past the last buffer
  function automatic logic [LINE_BUFFERS-1:0] one_hot(logic [BUFFER_BITS-1:0] number);
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      one_hot[buffer] = number == BUFFER_BITS'(buffer);
    end
  endfunction

  function automatic logic [BUFFER_BITS-1:0] next_number(logic [BUFFER_BITS-1:0] number);
    return number >= BUFFER_BITS'(LINE_BUFFERS - 1) ? '0 : number + BUFFER_BITS'(1);
  endfunction

  typedef enum logic [2:0] {
    BUFFER_EMPTY,
    BUFFER_RESERVED,
    BUFFER_COMPLETE,
    BUFFER_HELD
  } buffer_state_t;

  // response capture
  logic        response_valid;
  logic [63:0] response_block;
  logic [7:0]  response_line;
  logic        response_keep;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= l1_rsp_valid && l1_rsp_ready;
    end
    if (l1_rsp_valid && l1_rsp_ready) begin
      response_block <= l1_rsp_block;
      response_line <= l1_rsp_tag;
    end
  end

  // a response for a line that is not in flight is dropped here
  assign query_line = response_line;
  assign response_keep = response_valid && query_in_flight;

  // responses waiting for a line buffer
  logic [63:0] fifo_block [FIFO_DEPTH];
  logic [7:0]  fifo_line [FIFO_DEPTH];
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic [2:0]  fifo_count;
  logic        block_load;

  logic fifo_push;

  // with the queue empty a kept response goes straight to the block register
  assign fifo_push = response_keep && !(block_load && fifo_count == 3'd0);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_block[fifo_write] <= response_block;
      fifo_line[fifo_write] <= response_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      fifo_read <= fifo_read + 2'(block_load && fifo_count != 3'd0);
      fifo_write <= fifo_write + 2'(fifo_push);
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(block_load && fifo_count != 3'd0);
    end
  end

  // ready counts the capture register and a response that may be taken this cycle
  logic [3:0] fifo_claims;

  assign fifo_claims = 4'(fifo_count) + 4'(response_valid) + 4'(l1_rsp_ready) - 4'(block_load);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l1_rsp_ready <= 1'b0;
    end else begin
      l1_rsp_ready <= fifo_claims <= 4'(FIFO_DEPTH - 1);
    end
  end

  // line buffers; a written line stays held for replays until the buffer is needed again
  buffer_state_t            state [LINE_BUFFERS];
  logic [383:0]             line_data [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0]  buffer_empty;
  logic [LINE_BUFFERS-1:0]  buffer_complete;
  logic [LINE_BUFFERS-1:0]  buffer_held;
  logic [BUFFER_BITS:0]     free_count;
  logic [BUFFER_BITS-1:0]   free_buffer;
  logic [BUFFER_BITS-1:0]   write_buffer;
  logic [BUFFER_BITS-1:0]   write_now_buffer;
  logic [BUFFER_BITS-1:0]   reclaim_pointer;
  logic [LINE_BUFFERS-1:0]  texel_match;
  logic                     empty_found;
  logic [BUFFER_BITS-1:0]   free_choice;
  logic                     empty_choice;
  logic [BUFFER_BITS-1:0]   decoded_buffer;
  logic                     block_taken;
  logic [LINE_BUFFERS-1:0]  taken_now;

  always_comb begin
    free_count = '0;
    fill_done = 1'b0;
    fill_done_buffer = '0;
    for (int buffer = LINE_BUFFERS - 1; buffer >= 0; buffer--) begin
      buffer_empty[buffer] = state[buffer] == BUFFER_EMPTY;
      buffer_complete[buffer] = state[buffer] == BUFFER_COMPLETE;
      buffer_held[buffer] = state[buffer] == BUFFER_HELD;
      buffer_holds[buffer] = buffer_complete[buffer] || buffer_held[buffer];
      buffer_written[buffer] = buffer_held[buffer];
      texel_match[buffer] = texels_valid && decoded_buffer == BUFFER_BITS'(buffer) && state[buffer] == BUFFER_RESERVED;
      free_count = free_count + (BUFFER_BITS+1)'(buffer_empty[buffer] || buffer_held[buffer]);
      if (texel_match[buffer]) begin
        fill_done = 1'b1;
        fill_done_buffer = BUFFER_BITS'(buffer);
      end
    end
  end

  // an empty buffer first, else a held one that no waiting quad reads, else the next held one.
  // The choice is registered and leaves out the buffer taken in its cycle, since only a taken
  // block moves a buffer out of the empty or held state
  assign taken_now = block_taken ? one_hot(free_buffer) : '0;

  always_comb begin
    empty_choice = 1'b0;
    free_choice = '0;
    for (int buffer = LINE_BUFFERS - 1; buffer >= 0; buffer--) begin
      if (buffer_held[buffer] && !taken_now[buffer]) begin
        free_choice = BUFFER_BITS'(buffer);
      end
    end
    for (int buffer = LINE_BUFFERS - 1; buffer >= 0; buffer--) begin
      if (buffer_held[buffer] && !taken_now[buffer] && BUFFER_BITS'(buffer) >= reclaim_pointer) begin
        free_choice = BUFFER_BITS'(buffer);
      end
    end
    for (int buffer = LINE_BUFFERS - 1; buffer >= 0; buffer--) begin
      if (buffer_held[buffer] && !taken_now[buffer] && !buffer_wanted[buffer]) begin
        free_choice = BUFFER_BITS'(buffer);
      end
    end
    for (int buffer = LINE_BUFFERS - 1; buffer >= 0; buffer--) begin
      if (buffer_empty[buffer] && !taken_now[buffer]) begin
        empty_choice = 1'b1;
        free_choice = BUFFER_BITS'(buffer);
      end
    end
  end

  always_ff @(posedge clk) begin
    free_buffer <= free_choice;
    empty_found <= empty_choice;
  end

  // the line of the next quad to replay from a buffer goes first, so that its buffer is
  // released with the replay; else a complete line, else the line that arrives now
  always_comb begin
    write_pending = fill_done;
    write_buffer = fill_done_buffer;
    for (int buffer = LINE_BUFFERS - 1; buffer >= 0; buffer--) begin
      if (buffer_complete[buffer]) begin
        write_pending = 1'b1;
        write_buffer = BUFFER_BITS'(buffer);
      end
    end
    if (candidate_ready && |(buffer_complete & one_hot(candidate_buffer))) begin
      write_buffer = candidate_buffer;
    end
  end

  assign fill_done_line = texels_line;
  always_comb begin
    write_line = '0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      if (write_buffer == BUFFER_BITS'(buffer)) begin
        write_line = write_line | buffer_line[buffer];
      end
    end
  end
  assign buffers_blocked = &buffer_complete;

  // a block in the block register holds one free buffer, taken when the decoder accepts it
  assign block_taken = block_valid && block_ready;
  assign block_load = (fifo_count != 3'd0 || response_keep) && (!block_valid || block_ready)
                      && free_count > (BUFFER_BITS+1)'(block_taken);
  assign reclaim = block_taken && !empty_found;
  assign reclaim_buffer = free_buffer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reclaim_pointer <= '0;
    end else if (reclaim) begin
      reclaim_pointer <= next_number(free_buffer);
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      if (!reset_n) begin
        state[buffer] <= BUFFER_EMPTY;
      end else if (write_go && write_buffer == BUFFER_BITS'(buffer)) begin
        state[buffer] <= BUFFER_HELD;
      end else if (block_taken && free_buffer == BUFFER_BITS'(buffer)) begin
        state[buffer] <= BUFFER_RESERVED;
      end else begin
        case (state[buffer])
          BUFFER_RESERVED: begin
            if (texel_match[buffer]) begin
              state[buffer] <= BUFFER_COMPLETE;
            end
          end
          BUFFER_HELD: begin
            // the line has been chosen for a new block, so the held copy is stale
            if (allocate && buffer_line[buffer] == allocate_line) begin
              state[buffer] <= BUFFER_EMPTY;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // an RGB8 texel's alpha byte is always 0xFF, so the buffers keep only red, green and blue
  logic [383:0] texels_colour;

  always_comb begin
    for (int texel = 0; texel < 16; texel++) begin
      texels_colour[24*texel +: 24] = texels_data[32*texel +: 24];
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      if (block_taken && free_buffer == BUFFER_BITS'(buffer)) begin
        buffer_line[buffer] <= block_line;
      end
      if (texel_match[buffer]) begin
        line_data[buffer] <= texels_colour;
      end
    end
  end

  // the buffer reserved for each block, delayed to the decoder's fixed latency
  logic [BUFFER_BITS-1:0] taken_buffer [DECODE_LATENCY];

  always_ff @(posedge clk) begin
    taken_buffer[0] <= free_buffer;
    for (int stage = 1; stage < DECODE_LATENCY; stage++) begin
      taken_buffer[stage] <= taken_buffer[stage-1];
    end
  end

  assign decoded_buffer = taken_buffer[DECODE_LATENCY-1];

  // block to the decoder, sent only with a line buffer reserved
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_valid <= 1'b0;
    end else if (block_load) begin
      block_valid <= 1'b1;
    end else if (block_ready) begin
      block_valid <= 1'b0;
    end
    if (block_load && fifo_count != 3'd0) begin
      block_data <= fifo_block[fifo_read];
      block_line <= fifo_line[fifo_read];
    end else if (block_load) begin
      block_data <= response_block;
      block_line <= response_line;
    end
  end

  // lines written in this and the previous cycle, for quads that saw them in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_now <= 1'b0;
      write_previous <= 1'b0;
    end else begin
      write_now <= write_go;
      write_previous <= write_now;
    end
    if (write_go) begin
      write_now_buffer <= write_buffer;
      write_now_line <= write_line;
    end
    write_previous_line <= write_now_line;
  end

  logic [383:0] store_write_colour;
  logic [383:0] replay_buffer_colour;

  always_comb begin
    store_write_colour = '0;
    replay_buffer_colour = '0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      if (write_now_buffer == BUFFER_BITS'(buffer)) begin
        store_write_colour = store_write_colour | line_data[buffer];
      end
      if (replay_buffer == BUFFER_BITS'(buffer)) begin
        replay_buffer_colour = replay_buffer_colour | line_data[buffer];
      end
    end
  end

  always_comb begin
    for (int texel = 0; texel < 16; texel++) begin
      store_write_data[32*texel +: 32] = {8'hFF, store_write_colour[24*texel +: 24]};
      replay_buffer_data[32*texel +: 32] = {8'hFF, replay_buffer_colour[24*texel +: 24]};
    end
  end

  // the decoder returns the line at a fixed latency; a block taken before a reset is not
  // followed, because the reset empties the decoder
  assert property (@(posedge clk) disable iff (!reset_n)
    $past(block_taken, DECODE_LATENCY) && $past(reset_n, 1) && $past(reset_n, DECODE_LATENCY - 1)
    && $past(reset_n, DECODE_LATENCY)
    |-> texels_valid && texels_line == $past(block_line, DECODE_LATENCY))
    else $error("line_fill: line off the decoder latency");

  assert property (@(posedge clk) disable iff (!reset_n) $past(write_go) |-> !(texels_valid && |(texel_match & one_hot(write_now_buffer))))
    else $error("line_fill: buffer refilled during its line store write");

  assert property (@(posedge clk) disable iff (!reset_n)
    block_taken |-> |((buffer_empty | buffer_held) & one_hot(free_buffer)))
    else $error("line_fill: block taken into a buffer that is not free");

  assert property (@(posedge clk) disable iff (!reset_n) texels_valid |-> |texel_match)
    else $error("line_fill: decoded line without a reserved buffer");

  assert property (@(posedge clk) disable iff (!reset_n) !(fifo_push && fifo_count == 3'(FIFO_DEPTH) && !block_load))
    else $error("line_fill: response queue overflow");

endmodule
