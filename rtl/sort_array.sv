module sort_array #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        insert,
  input  logic [15:0] insert_key,
  input  logic        insert_end,
  input  logic        pop,
  output logic [15:0] head_key,
  output logic [6:0]  count,
  output logic        holds_end
);

  localparam logic [6:0] FULL_COUNT = 7'(ENTRIES);

  logic gated_clk;
  logic [ENTRIES-1:0][15:0] entry_key;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][15:0] key_from_behind;
  logic [ENTRIES-1:0][15:0] key_from_ahead;
  logic [ENTRIES-1:0] valid_from_behind;
  logic [ENTRIES-1:0] goes_before;
  logic [ENTRIES-1:0] goes_before_ahead;

  // the gate stays open in reset so that the synchronous reset reaches the entries
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (insert | pop | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // neighbour values
  assign key_from_behind = {16'b0, entry_key[ENTRIES-1:1]};
  assign key_from_ahead = {entry_key[ENTRIES-2:0], 16'b0};
  assign valid_from_behind = {1'b0, entry_valid[ENTRIES-1:1]};

  // each entry compares the registered key on its own
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      goes_before[i] = ~entry_valid[i] | (insert_key < entry_key[i]);
    end
  end

  assign goes_before_ahead = {goes_before[ENTRIES-2:0], 1'b0};

  // shift toward the head on a pop, keep, shift back or take the key on an insert
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (pop) begin
        entry_key[i] <= key_from_behind[i];
      end else if (insert && goes_before[i]) begin
        entry_key[i] <= goes_before_ahead[i] ? key_from_ahead[i] : insert_key;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else if (pop) begin
      entry_valid <= valid_from_behind;
    end else if (insert) begin
      entry_valid <= {entry_valid[ENTRIES-2:0], 1'b1};
    end
  end

  // occupancy and end-of-batch flag
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      count <= '0;
      holds_end <= 1'b0;
    end else if (pop) begin
      count <= count - 7'd1;
      holds_end <= 1'b0;
    end else if (insert) begin
      count <= count + 7'd1;
      holds_end <= holds_end | insert_end;
    end
  end

  assign head_key = entry_key[0];

  insert_pop_exclusive: assert property (@(posedge clk) disable iff (!reset_n) !(insert && pop))
    else $error("sort_array: insert and pop in one cycle");

  insert_with_room: assert property (@(posedge clk) disable iff (!reset_n) !(insert && count == FULL_COUNT))
    else $error("sort_array: insert into a full array");

  pop_when_filled: assert property (@(posedge clk) disable iff (!reset_n) !(pop && count == 7'd0))
    else $error("sort_array: pop from an empty array");

endmodule
