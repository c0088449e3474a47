module mre_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic port_open,
  output logic rst_clear
);

  logic release_stage;
  logic rst_gate_n;
  logic clear_stage;
  logic clear_done;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      release_stage <= 1'b0;
      rst_gate_n <= 1'b0;
    end else begin
      release_stage <= 1'b1;
      rst_gate_n <= release_stage;
    end
  end

  // The synchronous clear follows the gate by two plain flops, so a reset
  // that asserts close to an edge never reaches a table's write controls
  // asynchronously. The ports reopen only after the clear has ended.
  always_ff @(posedge clk) begin
    clear_stage <= rst_gate_n;
    clear_done <= clear_stage;
  end

  assign rst_clear = !clear_done;
  assign port_open = rst_gate_n && clear_done;

endmodule
