module l1_request_queue (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        push,
  input  logic [30:0] push_address,
  input  logic [7:0]  push_line,
  output logic [3:0]  count,

  output logic        l1_req_valid,
  input  logic        l1_req_ready,
  output logic [30:0] l1_req_address,
  output logic [7:0]  l1_req_tag
);

  // the head is the output register, seven places queue behind it
  localparam int DEPTH = 7;

  logic [30:0] queue_address [DEPTH];
  logic [7:0]  queue_line [DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [2:0]  queue_count;

  logic head_leaves;
  logic queue_pop;
  logic into_head;
  logic into_queue;

  assign head_leaves = l1_req_valid && l1_req_ready;
  assign queue_pop = head_leaves && queue_count != 0;
  assign into_head = push && queue_count == 0 && (!l1_req_valid || head_leaves);
  assign into_queue = push && !into_head;
  assign count = 4'(queue_count) + 4'(l1_req_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l1_req_valid <= 1'b0;
    end else if (queue_pop || into_head) begin
      l1_req_valid <= 1'b1;
    end else if (head_leaves) begin
      l1_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      l1_req_address <= queue_address[read_pointer];
      l1_req_tag <= queue_line[read_pointer];
    end else if (into_head) begin
      l1_req_address <= push_address;
      l1_req_tag <= push_line;
    end
  end

  always_ff @(posedge clk) begin
    if (into_queue) begin
      queue_address[write_pointer] <= push_address;
      queue_line[write_pointer] <= push_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      if (into_queue) begin
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      queue_count <= queue_count + 3'(into_queue) - 3'(queue_pop);
    end
  end

  // the drain rules keep room for every quad in cycles 0 to 2
  assert property (@(posedge clk) disable iff (!reset_n) !(into_queue && queue_count == 3'(DEPTH) && !queue_pop))
    else $error("l1_request_queue: push into a full queue");

endmodule
