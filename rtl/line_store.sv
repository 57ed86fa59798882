module line_store (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  // texels 4q to 4q+3 of a line sit in macro q
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_macro
    sram_1rw_256x128 u_line (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data[128*quarter +: 128]),
      .read_data    (read_data[128*quarter +: 128])
    );
  end

endmodule
