module mre_header_buffer (
  input  logic         clk,

  input  logic         write_valid,
  input  logic [4:0]   write_ctx,
  input  logic [511:0] write_data,

  input  logic         read_valid,
  input  logic [4:0]   read_ctx,
  output logic [511:0] read_data
);

  // one row a context, bytes 0 to 31 in the low macro
  mre_sram_1r1w_64x256 u_low (
    .clk(clk),
    .write_enable(write_valid),
    .write_address({1'b0, write_ctx}),
    .write_data(write_data[255:0]),
    .read_enable(read_valid),
    .read_address({1'b0, read_ctx}),
    .read_data(read_data[255:0])
  );

  mre_sram_1r1w_64x256 u_high (
    .clk(clk),
    .write_enable(write_valid),
    .write_address({1'b0, write_ctx}),
    .write_data(write_data[511:256]),
    .read_enable(read_valid),
    .read_address({1'b0, read_ctx}),
    .read_data(read_data[511:256])
  );

endmodule
