module mre_vtep_displacement (
  input  logic clk,
  input  logic rst_clear,

  input  logic write_valid,
  input  logic [6:0] write_index,
  input  logic [7:0] write_data,
  input  logic [6:0] read_index,
  output logic [7:0] read_data,

  input  logic [3:0] lookup_valid,
  input  logic [3:0][1:0] lookup_bank,
  input  logic [3:0][6:0] lookup_sel,
  input  logic [3:0][7:0] lookup_row,
  input  logic [3:0][mre_pkg::CTX_W-1:0] lookup_ctx,

  output logic [3:0] displaced_valid,
  output logic [3:0][1:0] displaced_bank,
  output logic [3:0][7:0] displaced_row,
  output logic [3:0][mre_pkg::CTX_W-1:0] displaced_ctx
);

  logic [127:0][7:0] displacement;
  logic [3:0][6:0] request_sel;
  logic [3:0][7:0] request_row;

  // kept through a core reset, like the tables
  always_ff @(posedge clk) begin
    for (int index = 0; index < 128; index++) begin
      if (write_valid && write_index == 7'(index)) begin
        displacement[index] <= write_data;
      end
    end
  end

  assign read_data = displacement[read_index];

  // A request crosses up to 300 um of the die from its slice, which leaves
  // no time for the 128-way table read in the same cycle. The request is
  // registered first and displaced on its way to the crossbar.
  always_ff @(posedge clk) begin
    if (rst_clear) begin
      displaced_valid <= '0;
    end else begin
      displaced_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    displaced_bank <= lookup_bank;
    request_sel <= lookup_sel;
    request_row <= lookup_row;
    displaced_ctx <= lookup_ctx;
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      displaced_row[slice] = request_row[slice] ^ displacement[request_sel[slice]];
    end
  end

endmodule
