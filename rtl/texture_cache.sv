module texture_cache #(
  parameter int SORT_ENTRIES = 32
) (
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [30:0]  quad_block_address,
  input  logic [63:0]  quad_texel_index,
  input  logic         quad_end_of_batch,

  output logic         texel_valid,
  input  logic         texel_ready,
  output logic [11:0]  texel_quad_tag,
  output logic [511:0] texel_data,

  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [30:0]  l1_req_address,
  output logic [7:0]   l1_req_tag,

  input  logic         l1_rsp_valid,
  output logic         l1_rsp_ready,
  input  logic [63:0]  l1_rsp_block,
  input  logic [7:0]   l1_rsp_tag,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic gpu_reset_n;
  logic fabric_reset_n;

  reset_sync u_gpu_reset_sync (
    .clk         (gpu_clk),
    .reset_n_in  (gpu_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (gpu_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk         (fabric_clk),
    .reset_n_in  (fabric_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (fabric_reset_n)
  );

  // front end to lookup
  logic         drain_allow;
  logic         lookup_valid;
  logic [9:0]   lookup_hash;
  logic [106:0] lookup_payload;
  logic         front_busy;

  // lookup to decoder
  logic         block_valid;
  logic         block_ready;
  logic [63:0]  block_data;
  logic [7:0]   block_line;
  logic         texels_valid;
  logic [7:0]   texels_line;
  logic [511:0] texels_data;

  // control and status, gpu side
  logic         intake_enable;
  logic         invalidate_request;
  logic         invalidate_done;
  logic         hit_event;
  logic         decode_event;
  logic         core_busy;
  logic         fill_outstanding;

  // control and status, fabric side
  logic         control_intake_enable;
  logic         control_counter_enable;
  logic         invalidate_toggle;
  logic         invalidate_pending;
  logic         hit_clear_toggle;
  logic         decode_clear_toggle;
  logic [31:0]  hit_count_copy;
  logic [31:0]  decode_count_copy;
  logic [2:0]   status_copy;

  // front end: intake, sorting arrays, batch control, payload store
  logic             front_insert_valid;
  logic [15:0]      front_insert_key;
  logic             front_insert_end;
  logic             front_batch_full;
  logic             front_batch_close;
  logic             front_fill_bank;
  logic             front_intake_busy;
  logic [1:0]       front_array_insert;
  logic [1:0]       front_array_pop;
  logic [1:0][6:0]  front_array_count;
  logic [1:0]       front_array_holds_end;
  logic [1:0][15:0] front_array_head_key;
  logic             front_payload_write_enable;
  logic [6:0]       front_payload_write_address;
  logic [106:0]     front_payload_write_data;
  logic             front_payload_read_enable;
  logic [6:0]       front_payload_read_address;
  logic [2:0]       tag_eighth;

  quad_intake #(
    .ENTRIES (SORT_ENTRIES)
  ) u_quad_intake (
    .clk                   (gpu_clk),
    .reset_n               (gpu_reset_n),
    .quad_valid            (quad_valid),
    .quad_ready            (quad_ready),
    .quad_block_address    (quad_block_address),
    .quad_texel_index      (quad_texel_index),
    .quad_end_of_batch     (quad_end_of_batch),
    .intake_enable         (intake_enable),
    .quad_returned         (texel_valid && texel_ready),
    .returned_eighth       (texel_quad_tag[11:9]),
    .batch_close           (front_batch_close),
    .fill_bank             (front_fill_bank),
    .insert_valid          (front_insert_valid),
    .insert_key            (front_insert_key),
    .insert_end            (front_insert_end),
    .batch_full            (front_batch_full),
    .intake_busy           (front_intake_busy),
    .tag_eighth            (tag_eighth),
    .payload_write_enable  (front_payload_write_enable),
    .payload_write_address (front_payload_write_address),
    .payload_write_data    (front_payload_write_data)
  );

  sort_array #(
    .ENTRIES (SORT_ENTRIES)
  ) u_sort_array_0 (
    .clk        (gpu_clk),
    .reset_n    (gpu_reset_n),
    .scan_en    (scan_en),
    .insert     (front_array_insert[0]),
    .insert_key (front_insert_key),
    .insert_end (front_insert_end),
    .pop        (front_array_pop[0]),
    .head_key   (front_array_head_key[0]),
    .count      (front_array_count[0]),
    .holds_end  (front_array_holds_end[0])
  );

  sort_array #(
    .ENTRIES (SORT_ENTRIES)
  ) u_sort_array_1 (
    .clk        (gpu_clk),
    .reset_n    (gpu_reset_n),
    .scan_en    (scan_en),
    .insert     (front_array_insert[1]),
    .insert_key (front_insert_key),
    .insert_end (front_insert_end),
    .pop        (front_array_pop[1]),
    .head_key   (front_array_head_key[1]),
    .count      (front_array_count[1]),
    .holds_end  (front_array_holds_end[1])
  );

  batch_control u_batch_control (
    .clk                  (gpu_clk),
    .reset_n              (gpu_reset_n),
    .drain_allow          (drain_allow),
    .intake_enable        (intake_enable),
    .insert_valid         (front_insert_valid),
    .insert_end           (front_insert_end),
    .batch_full           (front_batch_full),
    .intake_busy          (front_intake_busy),
    .array_count          (front_array_count),
    .array_holds_end      (front_array_holds_end),
    .array_head_key       (front_array_head_key),
    .array_insert         (front_array_insert),
    .array_pop            (front_array_pop),
    .fill_bank            (front_fill_bank),
    .batch_close          (front_batch_close),
    .lookup_valid         (lookup_valid),
    .lookup_hash          (lookup_hash),
    .payload_read_enable  (front_payload_read_enable),
    .payload_read_address (front_payload_read_address),
    .front_busy           (front_busy)
  );

  payload_store u_payload_store (
    .clk           (gpu_clk),
    .reset_n       (gpu_reset_n),
    .write_enable  (front_payload_write_enable),
    .write_address (front_payload_write_address),
    .write_data    (front_payload_write_data),
    .read_enable   (front_payload_read_enable),
    .read_address  (front_payload_read_address),
    .read_data     (lookup_payload)
  );

  // core cluster
  localparam int LINE_BUFFERS = 20;
  localparam int BUFFER_BITS = $clog2(LINE_BUFFERS);

  logic                          wait_push;
  logic                          wait_push_pending;
  logic [5:0]                    wait_push_set;
  logic [1:0]                    wait_push_way;
  logic [11:0]                   wait_push_quad_tag;
  logic [63:0]                   wait_push_texel_index;
  logic [6:0]                    wait_count;
  logic                          wait_any_ready;
  logic                          wait_old;
  logic [5:0]                    lock_set;
  logic [3:0]                    lock_ways;
  logic [5:0]                    retry_lock_set;
  logic [3:0]                    retry_lock_ways;
  logic                          waiter_from_buffer;
  logic                          waiter_buffer_ready;
  logic                          waiter_store_ready;
  logic [7:0]                    waiter_line;
  logic [BUFFER_BITS-1:0]        waiter_buffer;
  logic                          buffer_candidate_valid;
  logic [BUFFER_BITS-1:0]        buffer_candidate;
  logic [11:0]                   waiter_quad_tag;
  logic [63:0]                   waiter_texel_index;
  logic                          waiter_take;

  logic                          request_push;
  logic [30:0]                   request_address;
  logic [7:0]                    request_line;
  logic [3:0]                    request_count;

  logic                          write_pending;
  logic [7:0]                    write_line;
  logic                          buffers_blocked;
  logic                          write_go;
  logic [511:0]                  store_write_data;
  logic [7:0]                    query_line;
  logic                          query_in_flight;
  logic                          fill_done;
  logic [7:0]                    fill_done_line;
  logic [BUFFER_BITS-1:0]        fill_done_buffer;
  logic [LINE_BUFFERS-1:0][7:0]  buffer_line;
  logic [LINE_BUFFERS-1:0]       buffer_holds;
  logic [LINE_BUFFERS-1:0]       buffer_written;
  logic [LINE_BUFFERS-1:0]       buffer_wanted;
  logic                          reclaim;
  logic [BUFFER_BITS-1:0]        reclaim_buffer;
  logic                          write_now;
  logic [7:0]                    write_now_line;
  logic                          write_previous;
  logic [7:0]                    write_previous_line;

  logic                          store_enable;
  logic                          store_write;
  logic [7:0]                    store_address;
  logic [511:0]                  store_read_data;

  logic                          replay_valid;
  logic                          replay_hit;
  logic                          replay_from_buffer;
  logic [BUFFER_BITS-1:0]        replay_buffer;
  logic [11:0]                   replay_quad_tag;
  logic [63:0]                   replay_texel_index;
  logic [BUFFER_BITS-1:0]        replay_buffer_select;
  logic [511:0]                  replay_buffer_data;
  logic [3:0]                    replay_places;
  logic                          replay_busy;

  tag_lookup #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_tag_lookup (
    .clk                   (gpu_clk),
    .reset_n               (gpu_reset_n),
    .lookup_valid          (lookup_valid),
    .lookup_hash           (lookup_hash),
    .lookup_payload        (lookup_payload),
    .drain_allow           (drain_allow),
    .invalidate_request    (invalidate_request),
    .invalidate_done       (invalidate_done),
    .hit_event             (hit_event),
    .core_busy             (core_busy),
    .fill_outstanding      (fill_outstanding),
    .wait_push             (wait_push),
    .wait_push_pending     (wait_push_pending),
    .wait_push_set         (wait_push_set),
    .wait_push_way         (wait_push_way),
    .wait_push_quad_tag    (wait_push_quad_tag),
    .wait_push_texel_index (wait_push_texel_index),
    .wait_count            (wait_count),
    .wait_any_ready        (wait_any_ready),
    .wait_old              (wait_old),
    .tag_eighth            (tag_eighth),
    .lock_set              (lock_set),
    .lock_ways             (lock_ways),
    .retry_lock_set        (retry_lock_set),
    .retry_lock_ways       (retry_lock_ways),
    .waiter_from_buffer    (waiter_from_buffer),
    .waiter_buffer_ready   (waiter_buffer_ready),
    .waiter_store_ready    (waiter_store_ready),
    .waiter_line           (waiter_line),
    .waiter_buffer         (waiter_buffer),
    .waiter_quad_tag       (waiter_quad_tag),
    .waiter_texel_index    (waiter_texel_index),
    .waiter_take           (waiter_take),
    .request_push          (request_push),
    .request_address       (request_address),
    .request_line          (request_line),
    .request_count         (request_count),
    .write_pending         (write_pending),
    .write_line            (write_line),
    .buffers_blocked       (buffers_blocked),
    .write_go              (write_go),
    .query_line            (query_line),
    .query_in_flight       (query_in_flight),
    .store_enable          (store_enable),
    .store_write           (store_write),
    .store_address         (store_address),
    .replay_valid          (replay_valid),
    .replay_hit            (replay_hit),
    .replay_from_buffer    (replay_from_buffer),
    .replay_buffer         (replay_buffer),
    .replay_quad_tag       (replay_quad_tag),
    .replay_texel_index    (replay_texel_index),
    .replay_places         (replay_places),
    .replay_busy           (replay_busy)
  );

  wait_list #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_wait_list (
    .clk                   (gpu_clk),
    .reset_n               (gpu_reset_n),
    .push                  (wait_push),
    .push_pending          (wait_push_pending),
    .push_set              (wait_push_set),
    .push_way              (wait_push_way),
    .push_quad_tag         (wait_push_quad_tag),
    .push_texel_index      (wait_push_texel_index),
    .count                 (wait_count),
    .any_ready             (wait_any_ready),
    .tag_eighth            (tag_eighth),
    .old_waiter            (wait_old),
    .store_ready           (waiter_store_ready),
    .lock_set              (lock_set),
    .lock_ways             (lock_ways),
    .retry_lock_set        (retry_lock_set),
    .retry_lock_ways       (retry_lock_ways),
    .fill_done             (fill_done),
    .fill_done_line        (fill_done_line),
    .fill_done_buffer      (fill_done_buffer),
    .buffer_line           (buffer_line),
    .buffer_holds          (buffer_holds),
    .buffer_written        (buffer_written),
    .buffer_wanted         (buffer_wanted),
    .reclaim               (reclaim),
    .reclaim_buffer        (reclaim_buffer),
    .write_now             (write_now),
    .write_now_line        (write_now_line),
    .write_previous        (write_previous),
    .write_previous_line   (write_previous_line),
    .from_buffer           (waiter_from_buffer),
    .buffer_ready          (waiter_buffer_ready),
    .candidate_line        (waiter_line),
    .candidate_buffer      (waiter_buffer),
    .buffer_candidate_valid (buffer_candidate_valid),
    .buffer_candidate      (buffer_candidate),
    .candidate_quad_tag    (waiter_quad_tag),
    .candidate_texel_index (waiter_texel_index),
    .take                  (waiter_take)
  );

  l1_request_queue u_l1_request_queue (
    .clk            (gpu_clk),
    .reset_n        (gpu_reset_n),
    .push           (request_push),
    .push_address   (request_address),
    .push_line      (request_line),
    .count          (request_count),
    .l1_req_valid   (l1_req_valid),
    .l1_req_ready   (l1_req_ready),
    .l1_req_address (l1_req_address),
    .l1_req_tag     (l1_req_tag)
  );

  // DECODE_LATENCY must equal the decoder's own latency
  line_fill #(
    .LINE_BUFFERS   (LINE_BUFFERS),
    .DECODE_LATENCY (3)
  ) u_line_fill (
    .clk                (gpu_clk),
    .reset_n            (gpu_reset_n),
    .l1_rsp_valid       (l1_rsp_valid),
    .l1_rsp_ready       (l1_rsp_ready),
    .l1_rsp_block       (l1_rsp_block),
    .l1_rsp_tag         (l1_rsp_tag),
    .query_line         (query_line),
    .query_in_flight    (query_in_flight),
    .block_valid        (block_valid),
    .block_ready        (block_ready),
    .block_data         (block_data),
    .block_line         (block_line),
    .texels_valid       (texels_valid),
    .texels_line        (texels_line),
    .texels_data        (texels_data),
    .write_pending      (write_pending),
    .write_line         (write_line),
    .buffers_blocked    (buffers_blocked),
    .write_go           (write_go),
    .candidate_ready    (buffer_candidate_valid),
    .candidate_buffer   (buffer_candidate),
    .store_write_data   (store_write_data),
    .fill_done          (fill_done),
    .fill_done_line     (fill_done_line),
    .fill_done_buffer   (fill_done_buffer),
    .buffer_line        (buffer_line),
    .buffer_holds       (buffer_holds),
    .buffer_written     (buffer_written),
    .buffer_wanted      (buffer_wanted),
    .reclaim            (reclaim),
    .reclaim_buffer     (reclaim_buffer),
    .allocate           (request_push),
    .allocate_line      (request_line),
    .write_now          (write_now),
    .write_now_line     (write_now_line),
    .write_previous     (write_previous),
    .write_previous_line (write_previous_line),
    .replay_buffer      (replay_buffer_select),
    .replay_buffer_data (replay_buffer_data)
  );

  line_store u_line_store (
    .clk          (gpu_clk),
    .enable       (store_enable),
    .write_enable (store_write),
    .address      (store_address),
    .write_data   (store_write_data),
    .read_data    (store_read_data)
  );

  texel_replay #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_texel_replay (
    .clk                (gpu_clk),
    .reset_n            (gpu_reset_n),
    .replay_valid       (replay_valid),
    .replay_hit         (replay_hit),
    .replay_from_buffer (replay_from_buffer),
    .replay_buffer      (replay_buffer),
    .replay_quad_tag    (replay_quad_tag),
    .replay_texel_index (replay_texel_index),
    .store_read_data    (store_read_data),
    .buffer_select      (replay_buffer_select),
    .buffer_data        (replay_buffer_data),
    .texel_valid        (texel_valid),
    .texel_ready        (texel_ready),
    .texel_quad_tag     (texel_quad_tag),
    .texel_data         (texel_data),
    .places             (replay_places),
    .busy               (replay_busy)
  );

  // decoder
  etc2_decoder u_etc2_decoder (
    .clk          (gpu_clk),
    .reset_n      (gpu_reset_n),
    .scan_en      (scan_en),
    .block_valid  (block_valid),
    .block_ready  (block_ready),
    .block_data   (block_data),
    .block_line   (block_line),
    .texels_valid (texels_valid),
    .texels_line  (texels_line),
    .texels_data  (texels_data),
    .decode_event (decode_event)
  );

  // control registers
  ahb_control u_ahb_control (
    .clk                    (fabric_clk),
    .reset_n                (fabric_reset_n),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp),
    .control_intake_enable  (control_intake_enable),
    .control_counter_enable (control_counter_enable),
    .invalidate_toggle      (invalidate_toggle),
    .hit_clear_toggle       (hit_clear_toggle),
    .decode_clear_toggle    (decode_clear_toggle),
    .invalidate_pending     (invalidate_pending),
    .hit_count_copy         (hit_count_copy),
    .decode_count_copy      (decode_count_copy),
    .status_copy            (status_copy)
  );

  // clock domain crossings
  status_crossing u_status_crossing (
    .gpu_clk                (gpu_clk),
    .gpu_reset_n            (gpu_reset_n),
    .fabric_clk             (fabric_clk),
    .fabric_reset_n         (fabric_reset_n),
    .hit_event              (hit_event),
    .decode_event           (decode_event),
    .invalidate_done        (invalidate_done),
    .front_busy             (front_busy),
    .core_busy              (core_busy),
    .fill_outstanding       (fill_outstanding),
    .intake_enable          (intake_enable),
    .invalidate_request     (invalidate_request),
    .control_intake_enable  (control_intake_enable),
    .control_counter_enable (control_counter_enable),
    .invalidate_toggle      (invalidate_toggle),
    .hit_clear_toggle       (hit_clear_toggle),
    .decode_clear_toggle    (decode_clear_toggle),
    .invalidate_pending     (invalidate_pending),
    .hit_count_copy         (hit_count_copy),
    .decode_count_copy      (decode_count_copy),
    .status_copy            (status_copy)
  );
endmodule
