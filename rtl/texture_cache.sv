module texture_cache #(
  parameter int SORT_ENTRIES = 64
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
  logic         texels_half;
  logic [7:0]   texels_line;
  logic [255:0] texels_data;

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

  // UNITS
endmodule
