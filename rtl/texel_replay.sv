module texel_replay #(
  parameter int LINE_BUFFERS = 20
) (
  input  logic                            clk,
  input  logic                            reset_n,

  input  logic                            replay_valid,
  input  logic                            replay_hit,
  input  logic                            replay_from_buffer,
  input  logic [$clog2(LINE_BUFFERS)-1:0] replay_buffer,
  input  logic [11:0]                     replay_quad_tag,
  input  logic [63:0]                     replay_texel_index,

  input  logic [511:0]                    store_read_data,
  output logic [$clog2(LINE_BUFFERS)-1:0] buffer_select,
  input  logic [511:0]                    buffer_data,

  output logic                            texel_valid,
  input  logic                            texel_ready,
  output logic [11:0]                     texel_quad_tag,
  output logic [511:0]                    texel_data,

  output logic [3:0]                      places,
  output logic                            busy
);

  localparam int DEPTH = 7;

  // cycle 4: line store data arrives
  logic                            stage4_valid;
  logic                            stage4_hit;
  logic                            stage4_from_buffer;
  logic [$clog2(LINE_BUFFERS)-1:0] stage4_buffer;
  logic [11:0]                     stage4_quad_tag;
  logic [63:0]                     stage4_texel_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= replay_valid;
    end
    stage4_hit <= replay_hit;
    stage4_from_buffer <= replay_from_buffer;
    stage4_buffer <= replay_buffer;
    stage4_quad_tag <= replay_quad_tag;
    stage4_texel_index <= replay_texel_index;
  end

  assign buffer_select = stage4_buffer;

  // cycle 5: line registered beside the select
  logic         stage5_valid;
  logic         stage5_hit;
  logic [11:0]  stage5_quad_tag;
  logic [63:0]  stage5_texel_index;
  logic [511:0] stage5_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
    stage5_hit <= stage4_valid && stage4_hit;
    stage5_quad_tag <= stage4_quad_tag;
    stage5_texel_index <= stage4_texel_index;
    if (stage4_valid) begin
      stage5_line <= stage4_from_buffer ? buffer_data : store_read_data;
    end
  end

  // texel select
  logic [31:0]  line_texel [16];
  logic [511:0] selected;

  always_comb begin
    for (int texel = 0; texel < 16; texel++) begin
      line_texel[texel] = stage5_line[32*texel +: 32];
    end
    for (int texel = 0; texel < 16; texel++) begin
      selected[32*texel +: 32] = line_texel[stage5_texel_index[4*texel +: 4]];
    end
  end

  // output queue: the head register drives the port, seven places behind it
  logic [11:0]  queue_quad_tag [DEPTH];
  logic [511:0] queue_data [DEPTH];
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] write_pointer;
  logic [11:0]      head_quad_tag;
  logic [511:0]     head_data;
  logic [2:0]   queue_count;

  logic head_leaves;
  logic queue_pop;
  logic ahead_empty;
  logic into_head;
  logic into_queue;

  assign head_leaves = texel_valid && texel_ready;
  assign queue_pop = head_leaves && queue_count != 0;
  assign ahead_empty = queue_count == 0 && (!texel_valid || texel_ready);
  assign into_head = stage5_valid && ahead_empty;
  assign into_queue = stage5_valid && !ahead_empty;

  always_comb begin
    head_quad_tag = '0;
    head_data = '0;
    for (int place = 0; place < DEPTH; place++) begin
      if (read_pointer[place]) begin
        head_quad_tag = head_quad_tag | queue_quad_tag[place];
        head_data = head_data | queue_data[place];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      texel_valid <= 1'b0;
    end else if (queue_pop || into_head) begin
      texel_valid <= 1'b1;
    end else if (head_leaves) begin
      texel_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      texel_quad_tag <= head_quad_tag;
      texel_data <= head_data;
    end else if (into_head) begin
      texel_quad_tag <= stage5_quad_tag;
      texel_data <= selected;
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < DEPTH; place++) begin
      if (into_queue && write_pointer[place]) begin
        queue_quad_tag[place] <= stage5_quad_tag;
        queue_data[place] <= selected;
      end
    end
  end

  // one-hot pointers, so that no pointer value can index past the last place
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= DEPTH'(1);
      write_pointer <= DEPTH'(1);
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      if (into_queue) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      queue_count <= queue_count + 3'(into_queue) - 3'(queue_pop);
    end
  end

  assign places = 4'(stage4_valid) + 4'(stage5_valid) + 4'(texel_valid) + 4'(queue_count);
  assign busy = stage4_valid || stage5_valid || texel_valid;

  // consecutive cycles with texel_ready high, for the latency check
  logic [2:0] ready_run;

  always_ff @(posedge clk) begin
    if (!reset_n || !texel_ready) begin
      ready_run <= '0;
    end else if (ready_run != 3'd7) begin
      ready_run <= ready_run + 3'd1;
    end
  end

  // hit latency: a hit popped at cycle 0 enters the head at the end of cycle 5
  assert property (@(posedge clk) disable iff (!reset_n)
    stage5_hit && ahead_empty |=> texel_valid && texel_quad_tag == $past(stage5_quad_tag))
    else $error("texel_replay: hit with an empty queue ahead missed cycle 6");

  // with texel_ready high from the cycle before the pop, everything ahead has left by then
  assert property (@(posedge clk) disable iff (!reset_n)
    stage5_hit && texel_ready && ready_run >= 3'd6 |-> ahead_empty)
    else $error("texel_replay: hit queued behind older texels while texel_ready stayed high");

  assert property (@(posedge clk) disable iff (!reset_n) !(into_queue && queue_count == 3'(DEPTH) && !queue_pop))
    else $error("texel_replay: output queue overflow");

endmodule
