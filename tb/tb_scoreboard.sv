module tb_scoreboard (
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,

  input  logic         quad_valid,
  input  logic         quad_ready,
  input  logic [30:0]  quad_block_address,
  input  logic [63:0]  quad_texel_index,
  input  logic         quad_end_of_batch,

  input  logic         texel_valid,
  input  logic         texel_ready,
  input  logic [11:0]  texel_quad_tag,
  input  logic [511:0] texel_data,

  input  logic         l1_req_valid,
  input  logic         l1_rsp_ready,

  output int           generation
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_texture_pkg::*;

  typedef struct {
    bit          busy;
    logic [30:0] address;
    logic [63:0] texel_index;
    int          oldest_generation;
    int unsigned count;
    int unsigned accept_cycle;
  } entry_t;

  typedef struct {
    int unsigned count;
    int unsigned accept_cycle;
    int unsigned return_cycle;
    logic [30:0] address;
    bit          end_of_batch;
  } record_t;

  entry_t entries [4096];

  // a line filled before an invalidate or a gpu reset holds the memory contents of an older
  // generation, and a quad may see any generation from the one in force at its acceptance on
  int oldest_generation = 0;

  int unsigned cycle = 0;
  int unsigned accepted = 0;
  int unsigned accepted_total = 0;
  int unsigned returned_total = 0;
  int unsigned last_progress_cycle = 0;
  int unsigned longest_latency = 0;
  int unsigned longest_wait_quads = 0;
  int outstanding = 0;
  int most_outstanding = 0;
  bit in_reset = 1'b1;
  bit reset_at_edge = 1'b1;

  // the quad on the texel output while the filter stalls it
  bit           output_stalled = 1'b0;
  logic [11:0]  stalled_tag;
  logic [511:0] stalled_data;

  bit recording = 1'b0;
  record_t accept_records [$];
  record_t return_records [$];

  initial generation = 0;

  task automatic new_generation();
    generation = generation + 1;
  endtask

  // called once an invalidate is seen complete
  task automatic invalidate_complete();
    oldest_generation = generation;
  endtask

  task automatic clear_records();
    accept_records.delete();
    return_records.delete();
  endtask

  function automatic string texel_difference(input logic [511:0] expected, input logic [511:0] actual);
    for (int i = 0; i < 16; i++) begin
      if (expected[32 * i +: 32] != actual[32 * i +: 32]) begin
        return $sformatf("texel %0d is %h, expected %h", i, actual[32 * i +: 32], expected[32 * i +: 32]);
      end
    end
    return "";
  endfunction

  task automatic check_return(input logic [11:0] tag, input logic [511:0] data);
    entry_t entry;
    logic [511:0] expected;
    logic [511:0] newest;
    bit matched;
    record_t record;
    int unsigned wait_quads;

    entry = entries[tag];
    if (!entry.busy) begin
      bench_fail($sformatf("texel output with tag %0d, which no outstanding quad has", tag));
    end

    matched = 1'b0;
    for (int g = generation; g >= entry.oldest_generation && !matched; g--) begin
      expected = quad_texels(memory_block(entry.address, g), entry.texel_index);
      if (g == generation) begin
        newest = expected;
      end
      matched = (expected == data);
    end
    if (!matched) begin
      bench_fail($sformatf("quad %0d (tag %0d, block %h, accepted in cycle %0d): %s",
                           entry.count, tag, entry.address, entry.accept_cycle,
                           texel_difference(newest, data)));
    end

    entries[tag].busy = 1'b0;
    outstanding = outstanding - 1;
    returned_total = returned_total + 1;
    last_progress_cycle = cycle;
    if (cycle - entry.accept_cycle > longest_latency) begin
      longest_latency = cycle - entry.accept_cycle;
    end

    // a quad taken at the return edge counts as accepted before the return
    wait_quads = accepted - entry.count - 1 + ((quad_valid && quad_ready) ? 1 : 0);
    if (wait_quads > longest_wait_quads) begin
      longest_wait_quads = wait_quads;
    end
    if (recording) begin
      record.count = entry.count;
      record.accept_cycle = entry.accept_cycle;
      record.return_cycle = cycle;
      record.address = entry.address;
      record.end_of_batch = 1'b0;
      return_records.push_back(record);
    end
  endtask

  task automatic check_accept();
    logic [11:0] tag;
    record_t record;

    tag = accepted[11:0];
    if (entries[tag].busy) begin
      bench_fail($sformatf("quad %0d takes tag %0d while quad %0d with that tag is outstanding",
                           accepted, tag, entries[tag].count));
    end
    entries[tag].busy = 1'b1;
    entries[tag].address = quad_block_address;
    entries[tag].texel_index = quad_texel_index;
    entries[tag].oldest_generation = oldest_generation;
    entries[tag].count = accepted;
    entries[tag].accept_cycle = cycle;
    if (recording) begin
      record.count = accepted;
      record.accept_cycle = cycle;
      record.return_cycle = 0;
      record.address = quad_block_address;
      record.end_of_batch = quad_end_of_batch;
      accept_records.push_back(record);
    end
    accepted = accepted + 1;
    accepted_total = accepted_total + 1;
    last_progress_cycle = cycle;
    outstanding = outstanding + 1;
    if (outstanding > most_outstanding) begin
      most_outstanding = outstanding;
    end
  endtask

  always @(posedge gpu_clk) begin
    cycle = cycle + 1;
    reset_at_edge = !gpu_rst_n;

    // transfers at an edge with the reset pin low are lost with the domain
    if (!gpu_rst_n) begin
      if (!in_reset) begin
        generation = generation + 1;
        oldest_generation = generation;
      end
      foreach (entries[i]) begin
        entries[i].busy = 1'b0;
      end
      outstanding = 0;
      accepted = 0;
      in_reset = 1'b1;
      output_stalled = 1'b0;
    end else begin
      in_reset = 1'b0;
      if (output_stalled && (texel_valid !== 1'b1 || texel_quad_tag !== stalled_tag || texel_data !== stalled_data)) begin
        bench_fail($sformatf("texel output with tag %0d dropped or changed before the filter took it", stalled_tag));
      end
      output_stalled = texel_valid && !texel_ready;
      stalled_tag = texel_quad_tag;
      stalled_data = texel_data;
      if (texel_valid && texel_ready) begin
        check_return(texel_quad_tag, texel_data);
      end
      if (quad_valid && quad_ready) begin
        check_accept();
      end
    end
  end

  // port state while the gpu domain is in reset
  always @(negedge gpu_clk) begin
    if (reset_at_edge) begin
      if (quad_ready || texel_valid || l1_req_valid || l1_rsp_ready) begin
        bench_fail($sformatf("gpu reset asserted but quad_ready %b texel_valid %b l1_req_valid %b l1_rsp_ready %b",
                             quad_ready, texel_valid, l1_req_valid, l1_rsp_ready));
      end
    end
  end

endmodule
