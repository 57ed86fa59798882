module payload_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [106:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [106:0] read_data
);

  logic         write_request;
  logic         read_request;
  logic [127:0] write_row;
  logic [127:0] read_row;
  logic [20:0]  unused_read_bits;

  // the enables are masked in reset because their registers are unknown before the first clock edge
  assign write_request = write_enable & reset_n;
  assign read_request = read_enable & reset_n;
  assign write_row = {21'b0, write_data};

  // two macros side by side make one 128-bit row
  sram_1r1w_128x64 u_low (
    .clk           (clk),
    .write_enable  (write_request),
    .write_address (write_address),
    .write_data    (write_row[63:0]),
    .read_enable   (read_request),
    .read_address  (read_address),
    .read_data     (read_row[63:0])
  );

  sram_1r1w_128x64 u_high (
    .clk           (clk),
    .write_enable  (write_request),
    .write_address (write_address),
    .write_data    (write_row[127:64]),
    .read_enable   (read_request),
    .read_address  (read_address),
    .read_data     (read_row[127:64])
  );

  assign {unused_read_bits, read_data} = read_row;

endmodule
