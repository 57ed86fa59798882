module tb_l1_model (
  input  logic        clk,
  input  logic        reset_n,
  input  int          generation,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [30:0] req_address,
  input  logic [7:0]  req_tag,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_block,
  output logic [7:0]  rsp_tag
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_texture_pkg::*;

  // latency counts from the request transfer to the earliest response transfer
  int latency_min = 24;
  int latency_max = 24;
  bit reorder = 1'b0;
  bit hold = 1'b0;
  int ready_percent = 100;
  int burst_low = 0;
  int burst_period = 0;

  // latencies of single blocks, in place of the range
  int block_latency [logic [30:0]];

  typedef struct {
    logic [7:0]  tag;
    logic [30:0] address;
    int unsigned due;
    bit          spurious;
  } request_t;

  request_t pending [$];
  request_t current;
  bit current_valid = 1'b0;
  bit line_busy [256];

  int unsigned cycle = 0;
  int unsigned request_count = 0;
  int unsigned response_count = 0;
  int unsigned dropped_count = 0;
  int request_count_by_address [logic [30:0]];
  logic [7:0] request_lines [$];

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_block = '0;
    rsp_tag = '0;
  end

  function automatic int busy_count();
    return pending.size() + (current_valid ? 1 : 0);
  endfunction

  function automatic int requests_for(input logic [30:0] address);
    if (request_count_by_address.exists(address)) begin
      return request_count_by_address[address];
    end
    return 0;
  endfunction

  // drops the request log by block and by line, while request_count goes on counting
  function automatic void forget_requests();
    request_count_by_address.delete();
    request_lines.delete();
  endfunction

  // line tags of the requests that no response has answered yet
  function automatic void open_lines(output logic [7:0] lines [$]);
    lines.delete();
    foreach (pending[i]) begin
      if (!pending[i].spurious) begin
        lines.push_back(pending[i].tag);
      end
    end
    if (current_valid && !current.spurious) begin
      lines.push_back(current.tag);
    end
  endfunction

  // a response to a line that has no fill in flight, only legal while the block is idle
  task automatic inject_spurious(input logic [7:0] tag);
    request_t entry;
    entry.tag = tag;
    entry.address = 31'($urandom);
    entry.due = 0;
    entry.spurious = 1'b1;
    pending.push_back(entry);
  endtask

  task automatic set_latency(input int shortest, input int longest, input bit out_of_order);
    latency_min = shortest;
    latency_max = longest;
    reorder = out_of_order;
  endtask

  task automatic set_ready_random(input int percent);
    burst_period = 0;
    ready_percent = percent;
  endtask

  task automatic set_ready_bursts(input int low, input int period);
    burst_low = low;
    burst_period = period;
  endtask

  always @(posedge clk) begin
    int choice;
    int eligible [$];
    request_t entry;

    cycle = cycle + 1;
    eligible.delete();

    // outstanding requests are lost with the gpu domain
    if (!reset_n) begin
      dropped_count = dropped_count + pending.size() + (current_valid ? 1 : 0);
      pending.delete();
      current_valid = 1'b0;
      foreach (line_busy[i]) begin
        line_busy[i] = 1'b0;
      end
      rsp_valid <= 1'b0;
    end else begin
      if (rsp_valid && rsp_ready) begin
        if (!current.spurious) begin
          line_busy[current.tag] = 1'b0;
          response_count = response_count + 1;
        end
        current_valid = 1'b0;
      end

      if (req_valid && req_ready) begin
        if (line_busy[req_tag]) begin
          bench_fail($sformatf("L1 request for line %0d (block %h) while an earlier request for it is unanswered",
                               req_tag, req_address));
        end
        line_busy[req_tag] = 1'b1;
        entry.tag = req_tag;
        entry.address = req_address;
        if (block_latency.exists(req_address)) begin
          entry.due = cycle + block_latency[req_address];
        end else begin
          entry.due = cycle + $urandom_range(latency_max, latency_min);
        end
        entry.spurious = 1'b0;
        pending.push_back(entry);
        request_lines.push_back(req_tag);
        request_count = request_count + 1;
        if (request_count_by_address.exists(req_address)) begin
          request_count_by_address[req_address] = request_count_by_address[req_address] + 1;
        end else begin
          request_count_by_address[req_address] = 1;
        end
      end

      // choose the next response; it stays on the port until taken
      if (!current_valid && !hold) begin
        foreach (pending[i]) begin
          if (pending[i].due <= cycle + 1) begin
            eligible.push_back(i);
            if (!reorder) begin
              break;
            end
          end
        end
        if (eligible.size() > 0) begin
          choice = reorder ? eligible[$urandom_range(eligible.size() - 1)] : eligible[0];
          current = pending[choice];
          pending.delete(choice);
          current_valid = 1'b1;
          rsp_tag <= current.tag;
          rsp_block <= current.spurious ? {$urandom, $urandom} : memory_block(current.address, generation);
        end
      end
      rsp_valid <= current_valid;
    end

    if (burst_period > 0) begin
      req_ready <= (int'(cycle % burst_period) >= burst_low);
    end else begin
      req_ready <= ($urandom_range(99) < ready_percent);
    end
  end

endmodule
