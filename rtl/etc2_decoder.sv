module etc2_decoder (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         block_valid,
  output logic         block_ready,
  input  logic [63:0]  block_data,
  input  logic [7:0]   block_line,

  output logic         texels_valid,
  output logic [7:0]   texels_line,
  output logic [511:0] texels_data,

  output logic         decode_event
);

  // the line of a block accepted at edge a is valid in the cycle that ends at edge a + 3
  localparam int DECODE_LATENCY = 3;

  // block register
  logic        block_loaded;
  logic [63:0] block_word;
  logic [7:0]  block_word_line;

  // palette stage
  logic           stage_valid;
  logic [7:0]     stage_line;
  logic           stage_planar;
  logic           stage_paint;
  logic           stage_t_mode;
  logic [23:0]    stage_palette [2][4];
  logic [23:0]    stage_first_colour;
  logic [23:0]    stage_second_colour;
  logic [6:0]     stage_distance;
  logic [1:0]     stage_index [16];
  logic           stage_subblock [16];
  logic [9:0]     stage_row [4][3];
  logic [8:0]     stage_step [3];
  logic [10:0]    stage_step3 [3];

  logic accept;

  assign accept = block_valid && block_ready;

  // clock gate
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = block_valid || block_loaded || stage_valid || texels_valid || !reset_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // block_ready stays on the free-running clock so that it rises after reset with the gate closed
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_ready <= 1'b0;
    end else begin
      block_ready <= 1'b1;
    end
  end

  // block register
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      block_loaded <= 1'b0;
      decode_event <= 1'b0;
    end else begin
      block_loaded <= accept;
      decode_event <= accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      block_word <= block_data;
      block_word_line <= block_line;
    end
  end

  // mode decode
  logic       differential;
  logic       flip;
  logic [5:0] red_sum;
  logic [5:0] green_sum;
  logic [5:0] blue_sum;
  logic       t_mode;
  logic       h_mode;
  logic       planar_mode;

  assign differential = block_word[33];
  assign flip = block_word[32];
  assign red_sum = {1'b0, block_word[63:59]} + {{3{block_word[58]}}, block_word[58:56]};
  assign green_sum = {1'b0, block_word[55:51]} + {{3{block_word[50]}}, block_word[50:48]};
  assign blue_sum = {1'b0, block_word[47:43]} + {{3{block_word[42]}}, block_word[42:40]};
  assign t_mode = differential && red_sum[5];
  assign h_mode = differential && !red_sum[5] && green_sum[5];
  assign planar_mode = differential && !red_sum[5] && !green_sum[5] && blue_sum[5];

  function automatic logic [7:0] expand4(input logic [3:0] value);
    return {value, value};
  endfunction

  function automatic logic [7:0] expand5(input logic [4:0] value);
    return {value, value[4:2]};
  endfunction

  function automatic logic [7:0] expand6(input logic [5:0] value);
    return {value, value[5:4]};
  endfunction

  function automatic logic [7:0] expand7(input logic [6:0] value);
    return {value, value[6]};
  endfunction

  function automatic logic [7:0] add_clamp(input logic [7:0] base, input logic [7:0] offset);
    logic [8:0] sum;
    sum = {1'b0, base} + {1'b0, offset};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  function automatic logic [7:0] subtract_clamp(input logic [7:0] base, input logic [7:0] offset);
    logic [8:0] difference;
    difference = {1'b0, base} - {1'b0, offset};
    return difference[8] ? 8'h00 : difference[7:0];
  endfunction

  function automatic logic [7:0] modifier_small(input logic [2:0] table_index);
    case (table_index)
      3'd0: return 8'd2;
      3'd1: return 8'd5;
      3'd2: return 8'd9;
      3'd3: return 8'd13;
      3'd4: return 8'd18;
      3'd5: return 8'd24;
      3'd6: return 8'd33;
      default: return 8'd47;
    endcase
  endfunction

  function automatic logic [7:0] modifier_large(input logic [2:0] table_index);
    case (table_index)
      3'd0: return 8'd8;
      3'd1: return 8'd17;
      3'd2: return 8'd29;
      3'd3: return 8'd42;
      3'd4: return 8'd60;
      3'd5: return 8'd80;
      3'd6: return 8'd106;
      default: return 8'd183;
    endcase
  endfunction

  function automatic logic [6:0] distance(input logic [2:0] distance_index);
    case (distance_index)
      3'd0: return 7'd3;
      3'd1: return 7'd6;
      3'd2: return 7'd11;
      3'd3: return 7'd16;
      3'd4: return 7'd23;
      3'd5: return 7'd32;
      3'd6: return 7'd41;
      default: return 7'd64;
    endcase
  endfunction

  // individual and differential base colours, channel c in bits 8c+7:8c (red, green, blue)
  logic [23:0] base_colour [2];
  logic [2:0]  table_index [2];

  always_comb begin
    if (differential) begin
      base_colour[0] = {expand5(block_word[47:43]), expand5(block_word[55:51]), expand5(block_word[63:59])};
      base_colour[1] = {expand5(blue_sum[4:0]), expand5(green_sum[4:0]), expand5(red_sum[4:0])};
    end else begin
      base_colour[0] = {expand4(block_word[47:44]), expand4(block_word[55:52]), expand4(block_word[63:60])};
      base_colour[1] = {expand4(block_word[43:40]), expand4(block_word[51:48]), expand4(block_word[59:56])};
    end
    table_index[0] = block_word[39:37];
    table_index[1] = block_word[36:34];
  end

  logic [23:0] subblock_palette [2][4];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 3; c++) begin
        subblock_palette[s][0][8*c +: 8] = add_clamp(base_colour[s][8*c +: 8], modifier_small(table_index[s]));
        subblock_palette[s][1][8*c +: 8] = add_clamp(base_colour[s][8*c +: 8], modifier_large(table_index[s]));
        subblock_palette[s][2][8*c +: 8] = subtract_clamp(base_colour[s][8*c +: 8], modifier_small(table_index[s]));
        subblock_palette[s][3][8*c +: 8] = subtract_clamp(base_colour[s][8*c +: 8], modifier_large(table_index[s]));
      end
    end
  end

  // T and H colours; their paint colours are formed in the last stage
  logic [23:0] t_colour [2];
  logic [23:0] h_colour [2];
  logic        h_order;

  always_comb begin
    t_colour[0] = {expand4(block_word[51:48]), expand4(block_word[55:52]), expand4({block_word[60:59], block_word[57:56]})};
    t_colour[1] = {expand4(block_word[39:36]), expand4(block_word[43:40]), expand4(block_word[47:44])};
    h_colour[0] = {expand4({block_word[51], block_word[49:47]}), expand4({block_word[58:56], block_word[52]}), expand4(block_word[62:59])};
    h_colour[1] = {expand4(block_word[38:35]), expand4(block_word[42:39]), expand4(block_word[46:43])};

    // ordering compares red, then green, then blue
    h_order = {h_colour[0][7:0], h_colour[0][15:8], h_colour[0][23:16]} >= {h_colour[1][7:0], h_colour[1][15:8], h_colour[1][23:16]};
  end

  // planar terms, four times the colour at the start of each row plus two for rounding
  logic [7:0] planar_origin [3];
  logic [7:0] planar_horizontal [3];
  logic [7:0] planar_vertical [3];
  logic [9:0]  row_value [4][3];
  logic [8:0] step_value [3];
  logic [10:0] step3_value [3];

  always_comb begin
    planar_origin[0] = expand6(block_word[62:57]);
    planar_origin[1] = expand7({block_word[56], block_word[54:49]});
    planar_origin[2] = expand6({block_word[48], block_word[44:43], block_word[41:39]});
    planar_horizontal[0] = expand6({block_word[38:34], block_word[32]});
    planar_horizontal[1] = expand7(block_word[31:25]);
    planar_horizontal[2] = expand6(block_word[24:19]);
    planar_vertical[0] = expand6(block_word[18:13]);
    planar_vertical[1] = expand7(block_word[12:6]);
    planar_vertical[2] = expand6(block_word[5:0]);

    for (int c = 0; c < 3; c++) begin
      row_value[0][c] = {planar_origin[c], 2'b10};
      row_value[1][c] = {1'b0, planar_origin[c], 1'b0} + {2'b0, planar_origin[c]} + {2'b0, planar_vertical[c]} + 10'd2;
      row_value[2][c] = {1'b0, planar_origin[c], 1'b0} + {1'b0, planar_vertical[c], 1'b0} + 10'd2;
      row_value[3][c] = {2'b0, planar_origin[c]} + {1'b0, planar_vertical[c], 1'b0} + {2'b0, planar_vertical[c]} + 10'd2;
      step_value[c] = {1'b0, planar_horizontal[c]} - {1'b0, planar_origin[c]};
      step3_value[c] = {2'b0, planar_horizontal[c], 1'b0} + {3'b0, planar_horizontal[c]} - {2'b0, planar_origin[c], 1'b0} - {3'b0, planar_origin[c]};
    end
  end

  // palette, texel indices and planar terms
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= block_loaded;
    end
  end

  // texel i sits at x = i % 4, y = i / 4, and its index bits at 4x + y and 16 + 4x + y
  always_ff @(posedge gated_clk) begin
    if (block_loaded) begin
      stage_line <= block_word_line;
      stage_planar <= planar_mode;
      stage_paint <= t_mode || h_mode;
      stage_t_mode <= t_mode;
      stage_palette <= subblock_palette;
      stage_first_colour <= t_mode ? t_colour[0] : h_colour[0];
      stage_second_colour <= t_mode ? t_colour[1] : h_colour[1];
      stage_distance <= t_mode ? distance({block_word[35:34], block_word[32]}) : distance({block_word[34], block_word[32], h_order});
      for (int i = 0; i < 16; i++) begin
        stage_index[i] <= {block_word[16 + 4 * (i % 4) + i / 4], block_word[4 * (i % 4) + i / 4]};
        stage_subblock[i] <= flip ? (i / 4 >= 2) : (i % 4 >= 2);
      end
      for (int c = 0; c < 3; c++) begin
        for (int y = 0; y < 4; y++) begin
          stage_row[y][c] <= row_value[y][c];
        end
        stage_step[c] <= step_value[c];
        stage_step3[c] <= step3_value[c];
      end
    end
  end

  // paint colours
  logic [23:0] paint_palette [4];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [7:0] first;
      logic [7:0] second;
      logic [7:0] offset;
      first = stage_first_colour[8*c +: 8];
      second = stage_second_colour[8*c +: 8];
      offset = {1'b0, stage_distance};
      paint_palette[0][8*c +: 8] = stage_t_mode ? first : add_clamp(first, offset);
      paint_palette[1][8*c +: 8] = stage_t_mode ? add_clamp(second, offset) : subtract_clamp(first, offset);
      paint_palette[2][8*c +: 8] = stage_t_mode ? second : add_clamp(second, offset);
      paint_palette[3][8*c +: 8] = subtract_clamp(second, offset);
    end
  end

  // texel select and planar interpolation
  logic [23:0] texel_colour [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [9:0] row;
      if (stage_paint) begin
        texel_colour[i] = paint_palette[stage_index[i]];
      end else begin
        texel_colour[i] = stage_palette[stage_subblock[i]][stage_index[i]];
      end
      if (stage_planar) begin
        for (int c = 0; c < 3; c++) begin
          logic [11:0] column_term;
          logic [9:0]  scaled;
          row = stage_row[i / 4][c];
          case (i % 4)
            0: column_term = 12'd0;
            1: column_term = {{3{stage_step[c][8]}}, stage_step[c]};
            2: column_term = {{2{stage_step[c][8]}}, stage_step[c], 1'b0};
            default: column_term = {stage_step3[c][10], stage_step3[c]};
          endcase
          scaled = 10'(({2'b0, row} + column_term) >> 2);
          if (scaled[9]) begin
            texel_colour[i][8*c +: 8] = 8'h00;
          end else if (scaled[8]) begin
            texel_colour[i][8*c +: 8] = 8'hFF;
          end else begin
            texel_colour[i][8*c +: 8] = scaled[7:0];
          end
        end
      end
    end
  end

  // output register
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      texels_valid <= 1'b0;
    end else begin
      texels_valid <= stage_valid;
    end
  end

  logic [23:0] texels_colour [16];

  always_ff @(posedge gated_clk) begin
    if (stage_valid) begin
      texels_line <= stage_line;
      texels_colour <= texel_colour;
    end
  end

  // alpha is always opaque and needs no register
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      texels_data[32*i +: 32] = {8'hFF, texels_colour[i]};
    end
  end

  // latency check, for blocks accepted since the last reset
  line_latency : assert property (@(posedge clk) disable iff (!reset_n)
    $past(accept, DECODE_LATENCY) && $past(reset_n, 1) && $past(reset_n, DECODE_LATENCY - 1)
    && $past(reset_n, DECODE_LATENCY) |-> texels_valid)
  else $error("decoder line not at DECODE_LATENCY");

endmodule
