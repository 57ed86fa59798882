module status_crossing (
  input  logic        gpu_clk,
  input  logic        gpu_reset_n,
  input  logic        fabric_clk,
  input  logic        fabric_reset_n,

  // gpu side
  input  logic        hit_event,
  input  logic        decode_event,
  input  logic        invalidate_done,
  input  logic        front_busy,
  input  logic        core_busy,
  input  logic        fill_outstanding,
  output logic        intake_enable,
  output logic        invalidate_request,

  // fabric side
  input  logic        control_intake_enable,
  input  logic        control_counter_enable,
  input  logic        invalidate_toggle,
  input  logic        hit_clear_toggle,
  input  logic        decode_clear_toggle,
  output logic        invalidate_pending,
  output logic [31:0] hit_count_copy,
  output logic [31:0] decode_count_copy,
  output logic [2:0]  status_copy
);

  // fabric requests
  // The toggles of ahb_control only mark events. The toggles that cross are kept here and take the
  // value returned by the gpu side during a fabric reset, so a fabric reset alone never issues an
  // invalidate or a clear, and INVALIDATE reads 0 after it.
  logic invalidate_previous;
  logic hit_clear_previous;
  logic decode_clear_previous;
  logic invalidate_event;
  logic hit_clear_event;
  logic decode_clear_event;
  logic invalidate_request_toggle;
  logic hit_clear_request_toggle;
  logic decode_clear_request_toggle;
  logic invalidate_done_synced;
  logic hit_clear_ack_synced;
  logic decode_clear_ack_synced;

  assign invalidate_event = invalidate_toggle != invalidate_previous;
  assign hit_clear_event = hit_clear_toggle != hit_clear_previous;
  assign decode_clear_event = decode_clear_toggle != decode_clear_previous;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      invalidate_previous <= 1'b0;
      hit_clear_previous <= 1'b0;
      decode_clear_previous <= 1'b0;
      invalidate_request_toggle <= invalidate_done_synced;
      hit_clear_request_toggle <= hit_clear_ack_synced;
      decode_clear_request_toggle <= decode_clear_ack_synced;
    end else begin
      invalidate_previous <= invalidate_toggle;
      hit_clear_previous <= hit_clear_toggle;
      decode_clear_previous <= decode_clear_toggle;
      invalidate_request_toggle <= invalidate_request_toggle ^ invalidate_event;
      hit_clear_request_toggle <= hit_clear_request_toggle ^ hit_clear_event;
      decode_clear_request_toggle <= decode_clear_request_toggle ^ decode_clear_event;
    end
  end

  assign invalidate_pending = (invalidate_request_toggle != invalidate_done_synced) || invalidate_event;

  // enables into the gpu domain
  logic counter_enable;

  sync_cell u_intake_enable_sync (
    .clk      (gpu_clk),
    .data_in  (control_intake_enable),
    .data_out (intake_enable)
  );

  sync_cell u_counter_enable_sync (
    .clk      (gpu_clk),
    .data_in  (control_counter_enable),
    .data_out (counter_enable)
  );

  // invalidate handshake
  // The gpu side resets to constant values so that no value circulates between the two resets.
  // After a gpu reset a request toggle left at 1 is served once more, which is harmless because the
  // reset has already cleared every line.
  logic invalidate_request_synced;
  logic invalidate_seen;
  logic invalidate_done_toggle;

  sync_cell u_invalidate_request_sync (
    .clk      (gpu_clk),
    .data_in  (invalidate_request_toggle),
    .data_out (invalidate_request_synced)
  );

  always_ff @(posedge gpu_clk) begin
    if (!gpu_reset_n) begin
      invalidate_seen <= 1'b0;
      invalidate_request <= 1'b0;
      invalidate_done_toggle <= 1'b0;
    end else begin
      invalidate_seen <= invalidate_request_synced;
      invalidate_request <= invalidate_request_synced != invalidate_seen;
      if (invalidate_done) begin
        invalidate_done_toggle <= invalidate_seen;
      end
    end
  end

  sync_cell u_invalidate_done_sync (
    .clk      (fabric_clk),
    .data_in  (invalidate_done_toggle),
    .data_out (invalidate_done_synced)
  );

  // counter clears
  logic hit_clear_synced;
  logic decode_clear_synced;
  logic hit_clear_seen;
  logic decode_clear_seen;
  logic hit_clear;
  logic decode_clear;

  sync_cell u_hit_clear_sync (
    .clk      (gpu_clk),
    .data_in  (hit_clear_request_toggle),
    .data_out (hit_clear_synced)
  );

  sync_cell u_decode_clear_sync (
    .clk      (gpu_clk),
    .data_in  (decode_clear_request_toggle),
    .data_out (decode_clear_synced)
  );

  assign hit_clear = hit_clear_synced != hit_clear_seen;
  assign decode_clear = decode_clear_synced != decode_clear_seen;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_reset_n) begin
      hit_clear_seen <= 1'b0;
      decode_clear_seen <= 1'b0;
    end else begin
      hit_clear_seen <= hit_clear_synced;
      decode_clear_seen <= decode_clear_synced;
    end
  end

  sync_cell u_hit_clear_ack_sync (
    .clk      (fabric_clk),
    .data_in  (hit_clear_seen),
    .data_out (hit_clear_ack_synced)
  );

  sync_cell u_decode_clear_ack_sync (
    .clk      (fabric_clk),
    .data_in  (decode_clear_seen),
    .data_out (decode_clear_ack_synced)
  );

  // counters, a clear wins over a count
  logic [31:0] hit_count;
  logic [31:0] decode_count;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_reset_n || hit_clear) begin
      hit_count <= 32'd0;
    end else if (counter_enable && hit_event) begin
      hit_count <= hit_count + 32'd1;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (!gpu_reset_n || decode_clear) begin
      decode_count <= 32'd0;
    end else if (counter_enable && decode_event) begin
      decode_count <= decode_count + 32'd1;
    end
  end

  // counter publish
  // The held copies have no reset. A gpu reset then never changes them while the fabric side may be
  // capturing them.
  logic        publish_toggle;
  logic        publish_ack_synced;
  logic        publish_request_synced;
  logic        publish_seen;
  logic [31:0] hit_count_held;
  logic [31:0] decode_count_held;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_reset_n) begin
      publish_toggle <= 1'b0;
    end else if (publish_toggle == publish_ack_synced) begin
      publish_toggle <= !publish_toggle;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (gpu_reset_n && publish_toggle == publish_ack_synced) begin
      hit_count_held <= hit_count;
      decode_count_held <= decode_count;
    end
  end

  sync_cell u_publish_request_sync (
    .clk      (fabric_clk),
    .data_in  (publish_toggle),
    .data_out (publish_request_synced)
  );

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      publish_seen <= 1'b0;
      hit_count_copy <= 32'd0;
      decode_count_copy <= 32'd0;
    end else if (publish_request_synced != publish_seen) begin
      publish_seen <= publish_request_synced;
      hit_count_copy <= hit_count_held;
      decode_count_copy <= decode_count_held;
    end
  end

  sync_cell u_publish_ack_sync (
    .clk      (gpu_clk),
    .data_in  (publish_seen),
    .data_out (publish_ack_synced)
  );

  // status
  logic [2:0] status_register;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_reset_n) begin
      status_register <= 3'b001;
    end else begin
      status_register <= {fill_outstanding, front_busy, !(front_busy || core_busy || fill_outstanding)};
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_status_sync
    sync_cell u_status_sync (
      .clk      (fabric_clk),
      .data_in  (status_register[b]),
      .data_out (status_copy[b])
    );
  end

endmodule
