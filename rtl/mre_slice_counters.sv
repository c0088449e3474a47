module mre_slice_counters (
  input  logic        clk,
  input  logic        rst_clear,

  input  logic        accepted,
  input  logic        malformed,
  input  logic        vni_miss,
  input  logic        vtep_miss,
  input  logic        copy,
  input  logic [2:0]  sh_drops,
  input  logic [2:0]  df_drops,
  input  logic        walk_bound,

  input  logic [2:0]  read_index,
  output logic [31:0] read_value
);

  // events are registered before the adders
  logic [7:0][2:0] increment_q;
  logic [31:0] count_q [8];

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      increment_q <= '0;
    end else begin
      increment_q[0] <= {2'd0, accepted};
      increment_q[1] <= {2'd0, malformed};
      increment_q[2] <= {2'd0, vni_miss};
      increment_q[3] <= {2'd0, vtep_miss};
      increment_q[4] <= {2'd0, copy};
      increment_q[5] <= sh_drops;
      increment_q[6] <= df_drops;
      increment_q[7] <= {2'd0, walk_bound};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (rst_clear) begin
        count_q[index] <= '0;
      end else begin
        count_q[index] <= count_q[index] + 32'(increment_q[index]);
      end
    end
  end

  assign read_value = count_q[read_index];

endmodule
