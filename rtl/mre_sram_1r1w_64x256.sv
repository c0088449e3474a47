module mre_sram_1r1w_64x256 (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  ram_1r1w_64x256 u_macro (
    .clk0(clk),
    .csb0(!write_enable),
    .addr0(write_address),
    .din0(write_data),
    .clk1(clk),
    .csb1(!read_enable),
    .addr1(read_address),
    .dout1(read_data)
  );

endmodule
