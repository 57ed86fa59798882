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

  assign scan_out = '0;
  assign texel_quad_tag = '0;
  assign texel_data = '0;
  assign l1_req_address = '0;
  assign l1_req_tag = '0;
  assign ahb_hrdata = '0;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      quad_ready <= 1'b0;
      texel_valid <= 1'b0;
      l1_req_valid <= 1'b0;
      l1_rsp_ready <= 1'b0;
    end else begin
      quad_ready <= 1'b1;
      texel_valid <= texel_valid & ~texel_ready;
      l1_req_valid <= l1_req_valid & ~l1_req_ready;
      l1_rsp_ready <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

endmodule
