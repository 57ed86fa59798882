module tb_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_texture_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // signals change on the falling edge, half a cycle from the slave's sampling edge,
  // because drives from a task called in an initial block are not ordered against it
  task automatic drive_address(input logic [11:0] address, input bit write, input logic [2:0] size,
                               input bit select, input logic [1:0] transfer);
    hsel = select;
    haddr = address;
    htrans = transfer;
    hwrite = write;
    hsize = size;
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  // the slave inserts no wait states, so a data phase longer than one cycle is a failure
  task automatic sample_data_phase(output logic [31:0] data);
    if (hreadyout !== 1'b1) begin
      bench_fail("AHB: HREADYOUT low in a data phase");
    end
    data = hrdata;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [2:0] size = 3'd2, input bit select = 1'b1,
                       input logic [1:0] transfer = NONSEQ);
    logic [31:0] unused;
    @(negedge hclk);
    drive_address(address, 1'b1, size, select, transfer);
    @(negedge hclk);
    drive_idle();
    hwdata = data;
    sample_data_phase(unused);
    @(posedge hclk);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      input logic [2:0] size = 3'd2, input bit select = 1'b1,
                      input logic [1:0] transfer = NONSEQ);
    @(negedge hclk);
    drive_address(address, 1'b0, size, select, transfer);
    @(negedge hclk);
    drive_idle();
    sample_data_phase(data);
    @(posedge hclk);
  endtask

  // read issued in the data phase of a write to check the read-after-write path
  task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] data,
                                 input logic [11:0] read_address, output logic [31:0] read_data);
    logic [31:0] unused;
    @(negedge hclk);
    drive_address(write_address, 1'b1, 3'd2, 1'b1, NONSEQ);
    @(negedge hclk);
    hwdata = data;
    sample_data_phase(unused);
    drive_address(read_address, 1'b0, 3'd2, 1'b1, NONSEQ);
    @(negedge hclk);
    drive_idle();
    sample_data_phase(read_data);
    @(posedge hclk);
  endtask

  // back-to-back transfers to one address; the first address phase is driven at once, so
  // a caller on a falling edge gets its first transfer sampled at the next rising edge
  task automatic burst(input logic [11:0] address, input bit write, input logic [31:0] data,
                       input int count, output logic [31:0] read_data [$]);
    logic [31:0] value;
    read_data.delete();
    drive_address(address, write, 3'd2, 1'b1, NONSEQ);
    for (int i = 0; i < count; i++) begin
      @(negedge hclk);
      if (i == count - 1) begin
        drive_idle();
      end
      if (write) begin
        hwdata = data;
      end
      sample_data_phase(value);
      read_data.push_back(value);
    end
    @(posedge hclk);
  endtask

endmodule
