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
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] write_pointer;
  logic [30:0]      head_address;
  logic [7:0]       head_line;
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

  always_comb begin
    head_address = '0;
    head_line = '0;
    for (int place = 0; place < DEPTH; place++) begin
      if (read_pointer[place]) begin
        head_address = head_address | queue_address[place];
        head_line = head_line | queue_line[place];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      l1_req_address <= head_address;
      l1_req_tag <= head_line;
    end else if (into_head) begin
      l1_req_address <= push_address;
      l1_req_tag <= push_line;
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < DEPTH; place++) begin
      if (into_queue && write_pointer[place]) begin
        queue_address[place] <= push_address;
        queue_line[place] <= push_line;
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

  // the drain rules keep room for every quad in cycles 0 to 2
  assert property (@(posedge clk) disable iff (!reset_n) !(into_queue && queue_count == 3'(DEPTH) && !queue_pop))
    else $error("l1_request_queue: push into a full queue");

endmodule
