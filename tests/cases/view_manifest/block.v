module block (clk);
  input clk;
  wire clk_buffered;
  BUFx2_ASAP7_75t_R clk_buffer (.A(clk), .Y(clk_buffered));
endmodule
