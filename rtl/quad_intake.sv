module quad_intake #(
  parameter int ENTRIES = 64
) (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [30:0]  quad_block_address,
  input  logic [63:0]  quad_texel_index,
  input  logic         quad_end_of_batch,

  input  logic         intake_enable,
  input  logic         quad_returned,
  input  logic [2:0]   returned_eighth,
  input  logic         batch_close,
  input  logic         fill_bank,

  output logic         insert_valid,
  output logic [15:0]  insert_key,
  output logic         insert_end,
  output logic         batch_full,
  output logic         intake_busy,
  output logic [2:0]   tag_eighth,

  output logic         payload_write_enable,
  output logic [6:0]   payload_write_address,
  output logic [106:0] payload_write_data
);

  localparam logic [6:0] FULL_COUNT = 7'(ENTRIES);

  typedef struct packed {
    logic        end_of_batch;
    logic [11:0] tag;
    logic [30:0] block_address;
    logic [63:0] texel_index;
  } quad_entry_t;

  logic         accept;
  logic         advance;
  logic         room;
  logic [11:0]  accept_count;
  quad_entry_t  incoming;

  logic         head_valid;
  quad_entry_t  head;
  logic         spare_valid;
  quad_entry_t  spare;
  logic         head_valid_next;
  logic         spare_valid_next;

  logic [30:0]  head_address;
  logic [9:0]   head_hash;
  logic [6:0]   slot_count;
  logic [5:0]   slot;
  logic [106:0] insert_payload;

  // acceptance and quad tag
  assign accept = quad_valid & quad_ready;
  assign incoming = '{
    end_of_batch: quad_end_of_batch,
    tag: accept_count,
    block_address: quad_block_address,
    texel_index: quad_texel_index
  };

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept_count <= '0;
    end else if (accept) begin
      accept_count <= accept_count + 12'd1;
    end
  end

  assign tag_eighth = accept_count[11:9];

  // quads inside the block by eighth of the tag space
  // The port stops short of an eighth whose tags from the previous round are still inside, so
  // that no tag is given twice however long a quad waits. Three tags of lookahead cover the
  // registered ready.
  logic [7:0][9:0] inside_count;
  logic [11:0]     lookahead;
  logic            tag_stall;

  always_ff @(posedge clk) begin
    for (int eighth = 0; eighth < 8; eighth++) begin
      if (!reset_n) begin
        inside_count[eighth] <= '0;
      end else begin
        inside_count[eighth] <= inside_count[eighth]
                                + 10'(accept && accept_count[11:9] == 3'(eighth))
                                - 10'(quad_returned && returned_eighth == 3'(eighth));
      end
    end
  end

  assign lookahead = accept_count + 12'd3;
  assign tag_stall = lookahead[11:9] != accept_count[11:9] && inside_count[lookahead[11:9]] != 10'd0;

  // two-entry buffer behind the registered ready
  assign room = batch_close | (slot_count != FULL_COUNT);
  assign advance = head_valid & room;

  always_comb begin
    if (advance) begin
      head_valid_next = spare_valid | accept;
      spare_valid_next = spare_valid & accept;
    end else begin
      head_valid_next = head_valid | accept;
      spare_valid_next = spare_valid | (head_valid & accept);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      quad_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      quad_ready <= intake_enable & ~spare_valid_next & ~tag_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && spare_valid) begin
      head <= spare;
    end else if (advance || !head_valid) begin
      head <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && spare_valid_next) begin
      spare <= incoming;
    end
  end

  // hash and key register
  assign head_address = head.block_address;
  assign head_hash = head_address[9:0] ^ head_address[19:10] ^ head_address[29:20] ^ {9'b0, head_address[30]};

  // a key loaded at the closing edge starts the next batch
  assign slot = batch_close ? 6'd0 : slot_count[5:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_count <= '0;
    end else if (batch_close) begin
      slot_count <= {6'd0, advance};
    end else if (advance) begin
      slot_count <= slot_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      insert_key <= {head_hash, slot};
      insert_end <= head.end_of_batch;
      insert_payload <= {head.tag, head.block_address, head.texel_index};
    end
  end

  assign batch_full = slot_count == FULL_COUNT;
  assign intake_busy = head_valid | insert_valid;

  // the payload write trails the insertion by one cycle so that it never meets
  // the last read of the bank it reuses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      payload_write_enable <= 1'b0;
    end else begin
      payload_write_enable <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      payload_write_address <= {fill_bank, insert_key[5:0]};
      payload_write_data <= insert_payload;
    end
  end

endmodule
