(* blackbox *)
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

(* blackbox *)
module ram_1r1w_64x256 (
  input  logic         clk0,
  input  logic         csb0,
  input  logic [5:0]   addr0,
  input  logic [255:0] din0,
  input  logic         clk1,
  input  logic         csb1,
  input  logic [5:0]   addr1,
  output logic [255:0] dout1
);
endmodule

(* blackbox *)
module mre_node_queue #(
  parameter int CONTEXTS = 16,
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_clear,
  input  logic         scan_en,
  input  logic         alloc_valid,
  output logic [4:0]   context_ctx,
  input  logic         context_vni_known,
  input  logic         context_malformed,
  input  logic         context_vni_hit,
  input  logic         context_list,
  input  logic [8:0]   context_head,
  output logic         read_request,
  output logic [8:0]   read_node,
  input  logic         read_grant,
  input  logic [127:0] read_data,
  output logic         head_valid,
  output logic [127:0] head_node,
  input  logic         pop
);
endmodule

(* blackbox *)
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
endmodule

(* blackbox *)
module mre_copy_output (
  input  logic         clk,
  input  logic         rst_clear,
  input  logic         scan_en,
  input  logic         port_open,
  input  logic         push_valid,
  input  logic         push_copy,
  input  logic         push_end,
  input  logic [4:0]   push_ctx,
  input  logic [127:0] push_desc,
  output logic         push_ready,
  output logic         header_read_valid,
  output logic [4:0]   header_read_ctx,
  input  logic [511:0] header_read_data,
  output logic         cp_valid,
  input  logic         cp_ready,
  output logic [511:0] cp_hdr,
  output logic [127:0] cp_desc,
  output logic         release_valid,
  output logic [4:0]   release_ctx,
  output logic         ev_copy
);
endmodule
