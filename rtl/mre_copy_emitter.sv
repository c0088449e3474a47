module mre_copy_emitter (
  input  logic         clk,
  input  logic         rst_clear,
  input  logic         scan_en,

  input  logic         load,
  input  logic [115:0] load_members,
  input  logic [3:0]   load_pass,
  input  logic         load_final,
  input  logic [4:0]   load_ctx,
  input  logic         load_vtep_hit,
  input  logic [6:0]   load_valid_bytes,
  input  logic [15:0]  load_bd,
  input  logic [23:0]  load_label,
  input  logic [47:0]  load_meta,
  output logic         ready,

  output logic         push_valid,
  output logic         push_copy,
  output logic         push_end,
  output logic [4:0]   push_ctx,
  output logic [127:0] push_desc,
  input  logic         push_ready
);

  import mre_pkg::*;

  logic         valid;
  logic [3:0]   mask;
  logic         node_clk;
  logic [115:0] members;
  logic         final_node;
  logic [4:0]   ctx;
  logic         vtep_hit;
  logic [6:0]   valid_bytes;
  logic [15:0]  bd;
  logic [23:0]  label;
  logic [47:0]  meta;

  logic [3:0]          lowest;
  logic [3:0]          remaining;
  logic                has_output;
  logic                finish;
  logic [MEMBER_W-1:0] member;

  // lowest passing member first
  assign lowest[0] = mask[0];
  assign lowest[1] = mask[1] && !mask[0];
  assign lowest[2] = mask[2] && !mask[1] && !mask[0];
  assign lowest[3] = mask[3] && !mask[2] && !mask[1] && !mask[0];
  assign remaining = mask & ~lowest;

  // a final node with no passing member still pushes the end of its packet
  assign has_output = (mask != 4'd0) || final_node;
  assign finish = valid && (remaining == 4'd0) && (push_ready || !has_output);
  assign ready = !valid || finish;
  assign push_valid = valid && has_output && push_ready;

  always_comb begin
    member = '0;
    for (int index = 0; index < 4; index++) begin
      member = member | ({MEMBER_W{lowest[index]}} & members[MEMBER_W*index +: MEMBER_W]);
    end
  end

  assign push_copy = mask != 4'd0;
  assign push_end = final_node && (remaining == 4'd0);
  assign push_ctx = ctx;
  assign push_desc = {meta, 3'd0, label, bd, valid_bytes, vtep_hit, push_end,
                      member[MEMBER_MULTIHOMED], member[MEMBER_PORT_LSB +: 6], member[20:0]};

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      valid <= 1'b0;
      mask <= 4'd0;
    end else if (load) begin
      valid <= 1'b1;
      mask <= load_pass;
    end else begin
      if (finish) begin
        valid <= 1'b0;
      end
      if (push_valid) begin
        mask <= remaining;
      end
    end
  end

  mre_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(node_clk)
  );

  always_ff @(posedge node_clk) begin
    members <= load_members;
    final_node <= load_final;
    ctx <= load_ctx;
    vtep_hit <= load_vtep_hit;
    valid_bytes <= load_valid_bytes;
    bd <= load_bd;
    label <= load_label;
    meta <= load_meta;
  end

endmodule
