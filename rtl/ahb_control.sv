module ahb_control (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        control_intake_enable,
  output logic        control_counter_enable,
  output logic        invalidate_toggle,
  output logic        hit_clear_toggle,
  output logic        decode_clear_toggle,

  input  logic        invalidate_pending,
  input  logic [31:0] hit_count_copy,
  input  logic [31:0] decode_count_copy,
  input  logic [2:0]  status_copy
);

  localparam logic [2:0] CONTROL = 3'd0;
  localparam logic [2:0] INVALIDATE = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] HIT_COUNT = 3'd3;
  localparam logic [2:0] DECODE_COUNT = 3'd4;

  // address phase
  logic       transfer;
  logic       register_space;
  logic       write_pending;
  logic [2:0] write_register;
  logic       write_lane0;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign register_space = ahb_haddr[11:5] == 7'd0;

  // Byte lane 0 (data bits 7:0), which holds every write field, is active for a word transfer,
  // a halfword at offset 0 and a byte at offset 0 of the word; sizes above a word do not occur
  // on a 32-bit bus and count as a word.
  logic address_lane0;

  assign address_lane0 = ahb_hsize[2:1] != 2'b00 || (ahb_hsize[0] ? !ahb_haddr[1] : ahb_haddr[1:0] == 2'b00);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
      write_register <= CONTROL;
      write_lane0 <= 1'b0;
    end else begin
      write_pending <= transfer && ahb_hwrite && register_space;
      write_register <= ahb_haddr[4:2];
      write_lane0 <= address_lane0;
    end
  end

  // register writes in the data phase: a field changes only when its byte lane is active, and
  // any write to a counter clears it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_intake_enable <= 1'b1;
      control_counter_enable <= 1'b1;
      invalidate_toggle <= 1'b0;
      hit_clear_toggle <= 1'b0;
      decode_clear_toggle <= 1'b0;
    end else if (write_pending) begin
      case (write_register)
        CONTROL: begin
          if (write_lane0) begin
            control_intake_enable <= ahb_hwdata[0];
            control_counter_enable <= ahb_hwdata[1];
          end
        end
        INVALIDATE: begin
          if (write_lane0 && ahb_hwdata[0] && !invalidate_pending) begin
            invalidate_toggle <= !invalidate_toggle;
          end
        end
        HIT_COUNT: hit_clear_toggle <= !hit_clear_toggle;
        DECODE_COUNT: decode_clear_toggle <= !decode_clear_toggle;
        default: ;
      endcase
    end
  end

  // read data, taken at the address phase
  // A write in its data phase is forwarded to a read of the same register in the same cycle, so a
  // read that directly follows a write returns the new CONTROL value and the pending invalidate,
  // under the same byte lane rule as the write.
  logic [1:0]  control_view;
  logic        pending_view;
  logic [31:0] read_value;

  always_comb begin
    control_view = {control_counter_enable, control_intake_enable};
    pending_view = invalidate_pending;
    if (write_pending && write_register == CONTROL && write_lane0) begin
      control_view = ahb_hwdata[1:0];
    end
    if (write_pending && write_register == INVALIDATE && write_lane0 && ahb_hwdata[0]) begin
      pending_view = 1'b1;
    end

    case (ahb_haddr[4:2])
      CONTROL: read_value = {30'd0, control_view};
      INVALIDATE: read_value = {31'd0, pending_view};
      STATUS: read_value = {29'd0, status_copy};
      HIT_COUNT: read_value = hit_count_copy;
      DECODE_COUNT: read_value = decode_count_copy;
      default: read_value = 32'd0;
    endcase
  end

  // response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahb_hrdata <= 32'd0;
    end else if (transfer && !ahb_hwrite && register_space) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    ahb_hreadyout <= 1'b1;
    ahb_hresp <= 1'b0;
  end

endmodule
