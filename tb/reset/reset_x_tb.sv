module reset_x_tb;

  localparam realtime GPU_PERIOD = 1.0ns;
  localparam realtime FABRIC_PERIOD = 2.5ns;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECKED_CYCLES = 200;

  logic gpu_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic gpu_rst_n;
  logic fabric_rst_n;

  always #(GPU_PERIOD / 2) gpu_clk = ~gpu_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  logic         quad_ready;
  logic         texel_valid;
  logic [11:0]  texel_quad_tag;
  logic [511:0] texel_data;
  logic         l1_req_valid;
  logic [30:0]  l1_req_address;
  logic [7:0]   l1_req_tag;
  logic         l1_rsp_ready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [16:0]  scan_out;

  // every input other than clocks and resets stays at 0
  texture_cache dut (
    .gpu_clk            (gpu_clk),
    .gpu_rst_n          (gpu_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .quad_valid         (1'b0),
    .quad_ready         (quad_ready),
    .quad_block_address (31'd0),
    .quad_texel_index   (64'd0),
    .quad_end_of_batch  (1'b0),
    .texel_valid        (texel_valid),
    .texel_ready        (1'b0),
    .texel_quad_tag     (texel_quad_tag),
    .texel_data         (texel_data),
    .l1_req_valid       (l1_req_valid),
    .l1_req_ready       (1'b0),
    .l1_req_address     (l1_req_address),
    .l1_req_tag         (l1_req_tag),
    .l1_rsp_valid       (1'b0),
    .l1_rsp_ready       (l1_rsp_ready),
    .l1_rsp_block       (64'd0),
    .l1_rsp_tag         (8'd0),
    .ahb_hsel           (1'b0),
    .ahb_haddr          (12'd0),
    .ahb_htrans         (2'd0),
    .ahb_hwrite         (1'b0),
    .ahb_hsize          (3'd0),
    .ahb_hwdata         (32'd0),
    .ahb_hready         (1'b0),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (17'd0),
    .scan_out           (scan_out)
  );

  initial $timeformat(-9, 1, " ns", 0);

  int failures = 0;
  logic gpu_checking = 1'b0;
  logic fabric_checking = 1'b0;

  // The resets fall from unknown before the first clock edge, as at power-up, so
  // that the synchronizers see an asynchronous assertion. Both are released
  // together, away from either clock edge.
  initial begin
    #(GPU_PERIOD / 10);
    gpu_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #(GPU_PERIOD / 4);
    gpu_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("reset_x_tb: resets released at %0t", $realtime);
  end

  initial begin
    wait (gpu_rst_n);
    repeat (SETTLE_CYCLES) @(posedge gpu_clk);
    gpu_checking = 1'b1;
  end

  initial begin
    wait (fabric_rst_n);
    repeat (SETTLE_CYCLES) @(posedge fabric_clk);
    fabric_checking = 1'b1;
  end

  // outputs are sampled just before each rising edge of their own clock
  always @(negedge gpu_clk) begin
    if (gpu_checking) begin
      check("quad_ready", quad_ready);
      check("texel_valid", texel_valid);
      check("l1_req_valid", l1_req_valid);
      check("l1_rsp_ready", l1_rsp_ready);
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checking) begin
      check("ahb_hreadyout", ahb_hreadyout);
      check("ahb_hresp", ahb_hresp);
    end
  end

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $error("reset_x_tb: %s is %b at %0t", name, value, $realtime);
      end
    end
  endtask

  initial begin
    wait (gpu_checking && fabric_checking);
    repeat (CHECKED_CYCLES) @(posedge gpu_clk);
    if (failures != 0) begin
      $error("reset_x_tb: FAIL, %0d unknown control output samples", failures);
    end else begin
      $display("reset_x_tb: PASS, no unknown control output in %0d gpu_clk cycles after reset", CHECKED_CYCLES);
    end
    $finish;
  end

endmodule
