module texture_cache (gpu_clk, gpu_rst_n, fabric_clk, fabric_rst_n, quad_valid, quad_ready, scan_en, test_mode, scan_in, scan_out);
  input gpu_clk;
  input gpu_rst_n;
  input fabric_clk;
  input fabric_rst_n;
  input quad_valid;
  output quad_ready;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire gated_clk;
  wire fabric_leaf;
  wire chain_head;
  wire q0, q1, q2, q3, q4, q5;
  wire q1_inverted;
  wire d1;
  wire tie_low;

  TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));
  ICGx2_ASAP7_75t_L u_gate (.CLK(gpu_clk), .ENA(tie_low), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R u_fabric_buffer (.A(fabric_clk), .Y(fabric_leaf));
  BUFx2_ASAP7_75t_SL u_head (.A(scan_in[0]), .Y(chain_head));
  AND2x2_ASAP7_75t_R u_and (.A(q0), .B(quad_valid), .Y(d1));
  INVx1_ASAP7_75t_L u_inv (.A(q1), .Y(q1_inverted));
  TAPCELL_ASAP7_75t_R u_tap ();

  SDFHx1_ASAP7_75t_R u_flop_0 (.CLK(gated_clk), .D(quad_valid), .SE(scan_en), .SI(chain_head), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop_1 (.CLK(gated_clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L u_flop_2 (.CLK(gated_clk), .D(q1), .SE(scan_en), .SI(q1_inverted), .QN(q2));
  SDFHx1_ASAP7_75t_R u_flop_3 (.CLK(gated_clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  SDFHx1_ASAP7_75t_R u_flop_4 (.CLK(fabric_leaf), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(q4));
  SDFHx1_ASAP7_75t_R u_flop_5 (.CLK(fabric_leaf), .D(q4), .SE(scan_en), .SI(q4), .QN(q5));

  assign quad_ready = q3;
  assign scan_out[0] = q3;
  assign scan_out[1] = q5;
endmodule
