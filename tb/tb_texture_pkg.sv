package tb_texture_pkg;

  function automatic void bench_fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // etc2 rgb8 reference

  function automatic int clamp_byte(input int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 255) begin
      return 255;
    end
    return value;
  endfunction

  function automatic int extend4(input int value);
    return (value << 4) | value;
  endfunction

  function automatic int extend5(input int value);
    return (value << 3) | (value >> 2);
  endfunction

  function automatic int extend6(input int value);
    return (value << 2) | (value >> 4);
  endfunction

  function automatic int extend7(input int value);
    return (value << 1) | (value >> 6);
  endfunction

  function automatic int signed3(input logic [2:0] value);
    return value[2] ? int'(value) - 8 : int'(value);
  endfunction

  function automatic int intensity_modifier(input int table_index, input int pixel_index);
    int small_step;
    int large_step;
    case (table_index)
      0: begin small_step = 2;  large_step = 8;   end
      1: begin small_step = 5;  large_step = 17;  end
      2: begin small_step = 9;  large_step = 29;  end
      3: begin small_step = 13; large_step = 42;  end
      4: begin small_step = 18; large_step = 60;  end
      5: begin small_step = 24; large_step = 80;  end
      6: begin small_step = 33; large_step = 106; end
      default: begin small_step = 47; large_step = 183; end
    endcase
    case (pixel_index)
      0: return small_step;
      1: return large_step;
      2: return -small_step;
      default: return -large_step;
    endcase
  endfunction

  function automatic int paint_distance(input int distance_index);
    case (distance_index)
      0: return 3;
      1: return 6;
      2: return 11;
      3: return 16;
      4: return 23;
      5: return 32;
      6: return 41;
      default: return 64;
    endcase
  endfunction

  function automatic logic [31:0] pack_texel(input int red, input int green, input int blue);
    return {8'hFF, 8'(clamp_byte(blue)), 8'(clamp_byte(green)), 8'(clamp_byte(red))};
  endfunction

  // block modes, as the decoder selects them
  typedef enum int {
    MODE_INDIVIDUAL,
    MODE_DIFFERENTIAL,
    MODE_T,
    MODE_H,
    MODE_PLANAR
  } etc2_mode_t;

  function automatic etc2_mode_t etc2_mode(input logic [63:0] block);
    int red_sum;
    int green_sum;
    int blue_sum;
    if (!block[33]) begin
      return MODE_INDIVIDUAL;
    end
    red_sum = int'(block[63:59]) + signed3(block[58:56]);
    green_sum = int'(block[55:51]) + signed3(block[50:48]);
    blue_sum = int'(block[47:43]) + signed3(block[42:40]);
    if (red_sum < 0 || red_sum > 31) begin
      return MODE_T;
    end
    if (green_sum < 0 || green_sum > 31) begin
      return MODE_H;
    end
    if (blue_sum < 0 || blue_sum > 31) begin
      return MODE_PLANAR;
    end
    return MODE_DIFFERENTIAL;
  endfunction

  // texel n = 4*y + x of the block, as {A, B, G, R}
  function automatic logic [31:0] etc2_texel(input logic [63:0] block, input int texel);
    int x;
    int y;
    int bit_position;
    int pixel_index;
    int base_red [2];
    int base_green [2];
    int base_blue [2];
    int sub_block;
    int table_index;
    int modifier;
    int distance;
    int paint_red [4];
    int paint_green [4];
    int paint_blue [4];
    int first_value;
    int second_value;
    int origin_red;
    int origin_green;
    int origin_blue;
    int horizontal_red;
    int horizontal_green;
    int horizontal_blue;
    int vertical_red;
    int vertical_green;
    int vertical_blue;
    etc2_mode_t mode;

    x = texel % 4;
    y = texel / 4;

    // index bits run down the columns
    bit_position = 4 * x + y;
    pixel_index = int'({block[16 + bit_position], block[bit_position]});
    mode = etc2_mode(block);

    case (mode)
      MODE_INDIVIDUAL, MODE_DIFFERENTIAL: begin
        if (mode == MODE_INDIVIDUAL) begin
          base_red[0] = extend4(int'(block[63:60]));
          base_red[1] = extend4(int'(block[59:56]));
          base_green[0] = extend4(int'(block[55:52]));
          base_green[1] = extend4(int'(block[51:48]));
          base_blue[0] = extend4(int'(block[47:44]));
          base_blue[1] = extend4(int'(block[43:40]));
        end else begin
          base_red[0] = extend5(int'(block[63:59]));
          base_red[1] = extend5(int'(block[63:59]) + signed3(block[58:56]));
          base_green[0] = extend5(int'(block[55:51]));
          base_green[1] = extend5(int'(block[55:51]) + signed3(block[50:48]));
          base_blue[0] = extend5(int'(block[47:43]));
          base_blue[1] = extend5(int'(block[47:43]) + signed3(block[42:40]));
        end
        if (block[32]) begin
          sub_block = (y >= 2) ? 1 : 0;
        end else begin
          sub_block = (x >= 2) ? 1 : 0;
        end
        table_index = (sub_block == 0) ? int'(block[39:37]) : int'(block[36:34]);
        modifier = intensity_modifier(table_index, pixel_index);
        return pack_texel(base_red[sub_block] + modifier,
                          base_green[sub_block] + modifier,
                          base_blue[sub_block] + modifier);
      end

      MODE_T: begin
        base_red[0] = extend4(int'({block[60:59], block[57:56]}));
        base_green[0] = extend4(int'(block[55:52]));
        base_blue[0] = extend4(int'(block[51:48]));
        base_red[1] = extend4(int'(block[47:44]));
        base_green[1] = extend4(int'(block[43:40]));
        base_blue[1] = extend4(int'(block[39:36]));
        distance = paint_distance(int'({block[35:34], block[32]}));
        paint_red = '{base_red[0], base_red[1] + distance, base_red[1], base_red[1] - distance};
        paint_green = '{base_green[0], base_green[1] + distance, base_green[1], base_green[1] - distance};
        paint_blue = '{base_blue[0], base_blue[1] + distance, base_blue[1], base_blue[1] - distance};
        return pack_texel(paint_red[pixel_index], paint_green[pixel_index], paint_blue[pixel_index]);
      end

      MODE_H: begin
        base_red[0] = extend4(int'(block[62:59]));
        base_green[0] = extend4(int'({block[58:56], block[52]}));
        base_blue[0] = extend4(int'({block[51], block[49:47]}));
        base_red[1] = extend4(int'(block[46:43]));
        base_green[1] = extend4(int'(block[42:39]));
        base_blue[1] = extend4(int'(block[38:35]));

        // the order of the two base colours supplies the lowest distance bit
        first_value = (base_red[0] << 16) | (base_green[0] << 8) | base_blue[0];
        second_value = (base_red[1] << 16) | (base_green[1] << 8) | base_blue[1];
        distance = paint_distance(int'({block[34], block[32]}) * 2 + ((first_value >= second_value) ? 1 : 0));
        paint_red = '{base_red[0] + distance, base_red[0] - distance, base_red[1] + distance, base_red[1] - distance};
        paint_green = '{base_green[0] + distance, base_green[0] - distance, base_green[1] + distance, base_green[1] - distance};
        paint_blue = '{base_blue[0] + distance, base_blue[0] - distance, base_blue[1] + distance, base_blue[1] - distance};
        return pack_texel(paint_red[pixel_index], paint_green[pixel_index], paint_blue[pixel_index]);
      end

      default: begin
        origin_red = extend6(int'(block[62:57]));
        origin_green = extend7(int'({block[56], block[54:49]}));
        origin_blue = extend6(int'({block[48], block[44:43], block[41:39]}));
        horizontal_red = extend6(int'({block[38:34], block[32]}));
        horizontal_green = extend7(int'(block[31:25]));
        horizontal_blue = extend6(int'(block[24:19]));
        vertical_red = extend6(int'(block[18:13]));
        vertical_green = extend7(int'(block[12:6]));
        vertical_blue = extend6(int'(block[5:0]));
        return pack_texel(
          (x * (horizontal_red - origin_red) + y * (vertical_red - origin_red) + 4 * origin_red + 2) >>> 2,
          (x * (horizontal_green - origin_green) + y * (vertical_green - origin_green) + 4 * origin_green + 2) >>> 2,
          (x * (horizontal_blue - origin_blue) + y * (vertical_blue - origin_blue) + 4 * origin_blue + 2) >>> 2);
      end
    endcase
  endfunction

  // block address hash and sort key

  function automatic logic [9:0] block_hash(input logic [30:0] address);
    return address[9:0] ^ address[19:10] ^ address[29:20] ^ {9'b0, address[30]};
  endfunction

  // an address with the given hash, the upper bits taken from seed
  function automatic logic [30:0] address_with_hash(input logic [9:0] hash, input logic [20:0] upper);
    logic [30:0] address;
    address[30:10] = upper;
    address[9:0] = hash ^ address[19:10] ^ address[29:20] ^ {9'b0, address[30]};
    return address;
  endfunction

  // memory contents

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = value + 64'h9E37_79B9_7F4A_7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  // overflow of the differential sums selects T, H and planar; the free high bits of each
  // sum are set so that it overflows or stays in range as the mode needs, and every data
  // bit of the mode stays random
  function automatic logic [63:0] force_sum(input logic [63:0] block, input int high, input bit overflow);
    logic [1:0] base_low;
    logic [1:0] delta_low;
    base_low = block[high - 3 -: 2];
    delta_low = block[high - 6 -: 2];
    if (overflow) begin
      if (int'(base_low) + int'(delta_low) < 4) begin
        block[high -: 3] = 3'b000;
        block[high - 5] = 1'b1;
      end else begin
        block[high -: 3] = 3'b111;
        block[high - 5] = 1'b0;
      end
    end else begin
      block[high] = block[high - 5];
    end
    return block;
  endfunction

  function automatic logic [63:0] memory_block(input logic [30:0] address, input int unsigned generation);
    logic [63:0] block;
    int mode;
    block = mix64({1'b0, address, generation});
    mode = int'(mix64(block) % 5);
    case (mode)
      0: begin
        block[33] = 1'b0;
      end
      1: begin
        block[33] = 1'b1;
        block = force_sum(block, 63, 1'b0);
        block = force_sum(block, 55, 1'b0);
        block = force_sum(block, 47, 1'b0);
      end
      2: begin
        block[33] = 1'b1;
        block = force_sum(block, 63, 1'b1);
      end
      3: begin
        block[33] = 1'b1;
        block = force_sum(block, 63, 1'b0);
        block = force_sum(block, 55, 1'b1);
      end
      default: begin
        block[33] = 1'b1;
        block = force_sum(block, 63, 1'b0);
        block = force_sum(block, 55, 1'b0);
        block = force_sum(block, 47, 1'b1);
      end
    endcase
    return block;
  endfunction

  function automatic logic [511:0] quad_texels(input logic [63:0] block, input logic [63:0] texel_index);
    logic [511:0] texels;
    for (int i = 0; i < 16; i++) begin
      texels[32 * i +: 32] = etc2_texel(block, int'(texel_index[4 * i +: 4]));
    end
    return texels;
  endfunction

endpackage
