module mre_vtep_displacement (
  input  logic clk,

  input  logic write_valid,
  input  logic [6:0] write_index,
  input  logic [7:0] write_data,
  input  logic [6:0] read_index,
  output logic [7:0] read_data,

  input  logic [3:0][6:0] lookup_sel,
  input  logic [3:0][7:0] lookup_row,
  output logic [3:0][7:0] displaced_row
);

  logic [127:0][7:0] displacement;

  // kept through a core reset, like the tables
  always_ff @(posedge clk) begin
    for (int index = 0; index < 128; index++) begin
      if (write_valid && write_index == 7'(index)) begin
        displacement[index] <= write_data;
      end
    end
  end

  assign read_data = displacement[read_index];

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      displaced_row[slice] = lookup_row[slice] ^ displacement[lookup_sel[slice]];
    end
  end

endmodule
