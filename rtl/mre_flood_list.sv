module mre_flood_list (
  input  logic         clk,
  input  logic         rst_clear,

  input  logic         write_valid,
  input  logic [8:0]   write_node,
  input  logic [127:0] write_data,
  output logic         write_done,

  input  logic         read_valid,
  input  logic [8:0]   read_node,
  output logic [127:0] read_data
);

  logic         read_take;
  logic [7:0]   address;
  logic         even_enable;
  logic         odd_enable;
  logic [127:0] even_data;
  logic [127:0] odd_data;
  logic         read_odd;

  // a table write takes the macros for its cycle
  assign read_take = read_valid && !write_valid;
  assign address = write_valid ? write_node[8:1] : read_node[8:1];
  assign even_enable = (write_valid && !write_node[0]) || (read_take && !read_node[0]);
  assign odd_enable = (write_valid && write_node[0]) || (read_take && read_node[0]);

  mre_sram_256x128 u_even (
    .clk(clk),
    .enable(even_enable),
    .write(write_valid),
    .address(address),
    .write_data(write_data),
    .read_data(even_data)
  );

  mre_sram_256x128 u_odd (
    .clk(clk),
    .enable(odd_enable),
    .write(write_valid),
    .address(address),
    .write_data(write_data),
    .read_data(odd_data)
  );

  always_ff @(posedge clk) begin
    read_odd <= read_node[0];
  end

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      write_done <= 1'b0;
    end else begin
      write_done <= write_valid;
    end
  end

  assign read_data = read_odd ? odd_data : even_data;

endmodule
