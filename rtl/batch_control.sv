module batch_control (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             drain_allow,
  input  logic             intake_enable,

  input  logic             insert_valid,
  input  logic             insert_end,
  input  logic             batch_full,
  input  logic             intake_busy,

  input  logic [1:0][6:0]  array_count,
  input  logic [1:0]       array_holds_end,
  input  logic [1:0][15:0] array_head_key,
  output logic [1:0]       array_insert,
  output logic [1:0]       array_pop,

  output logic             fill_bank,
  output logic             batch_close,

  output logic             lookup_valid,
  output logic [9:0]       lookup_hash,
  output logic             payload_read_enable,
  output logic [6:0]       payload_read_address,
  output logic             front_busy
);

  logic        drain_bank;
  logic [6:0]  fill_count;
  logic [6:0]  drain_count;
  logic [15:0] drain_head_key;
  logic        pop;
  logic        drain_empty_next;
  logic        fill_end;
  logic        fill_occupied;

  assign drain_bank = ~fill_bank;
  assign fill_count = array_count[fill_bank];
  assign drain_count = array_count[drain_bank];
  assign drain_head_key = array_head_key[drain_bank];

  // drain
  assign pop = drain_allow & (drain_count != 7'd0);

  always_comb begin
    array_insert = '0;
    array_pop = '0;
    array_insert[fill_bank] = insert_valid;
    array_pop[drain_bank] = pop;
  end

  // close rules, with the last pop counted so that the roles swap without a bubble
  assign drain_empty_next = (drain_count == 7'd0) | ((drain_count == 7'd1) & drain_allow);
  assign fill_end = array_holds_end[fill_bank] | (insert_valid & insert_end);
  assign fill_occupied = (fill_count != 7'd0) | insert_valid;
  assign batch_close = drain_empty_next & (batch_full | fill_end | (~intake_enable & fill_occupied));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_bank <= 1'b0;
    end else if (batch_close) begin
      fill_bank <= ~fill_bank;
    end
  end

  // lookup request and payload read address
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      lookup_hash <= drain_head_key[15:6];
      payload_read_address <= {drain_bank, drain_head_key[5:0]};
    end
  end

  assign payload_read_enable = lookup_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      front_busy <= 1'b0;
    end else begin
      front_busy <= intake_busy | (array_count[0] != 7'd0) | (array_count[1] != 7'd0);
    end
  end

endmodule
