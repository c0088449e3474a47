module mre_slice
  import mre_pkg::*;
#(
  parameter int CONTEXTS = mre_pkg::CONTEXTS
) (
  input  logic                  hdr_valid,
  output logic                  hdr_ready,
  input  logic [HDR_W-1:0]      hdr_data,
  input  logic [META_W-1:0]     hdr_meta,

  output logic                  cp_valid,
  input  logic                  cp_ready,
  output logic [CP_HDR_W-1:0]   cp_hdr,
  output logic [CP_DESC_W-1:0]  cp_desc,

  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  output logic                  vtep_req_valid,
  output logic [1:0]            vtep_req_bank,
  output logic [7:0]            vtep_req_row,
  output logic [6:0]            vtep_req_sel,
  output logic [CTX_W-1:0]      vtep_req_ctx,
  input  logic                  vtep_rsp_valid,
  input  logic [CTX_W-1:0]      vtep_rsp_ctx,
  input  logic [63:0]           vtep_rsp_data,

  output logic                  seg_req_valid,
  output logic [7:0]            seg_req_index,
  output logic [CTX_W-1:0]      seg_req_ctx,
  input  logic                  seg_rsp_valid,
  input  logic [CTX_W-1:0]      seg_rsp_ctx,
  input  logic [SEG_RSP_W-1:0]  seg_rsp_data,

  input  logic                  tbl_valid,
  input  logic [1:0]            tbl_op,
  input  logic [9:0]            tbl_addr,
  input  logic [127:0]          tbl_data,
  output logic                  tbl_done,
  output logic [31:0]           tbl_rdata,
  output logic                  tbl_drained
);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset
  logic port_open;
  logic rst_clear;

  mre_reset_sync u_reset_sync (
    .clk(core_clk),
    .raw_rst_n(core_rst_n),
    .port_open(port_open),
    .rst_clear(rst_clear)
  );

  // parser to context file, walker and lookups
  logic accept_ready;
  logic release_valid;
  logic [CTX_W-1:0] release_ctx;
  logic table_hold;
  logic table_slot;
  logic accepted;
  logic malformed;
  logic [CTX_W-1:0] open_contexts;

  logic alloc_valid;
  logic [CTX_W-1:0] alloc_ctx;
  logic alloc_malformed;
  logic [47:0] alloc_meta;
  logic [6:0] alloc_valid_bytes;
  logic [21:0] alloc_tag;

  logic hb_wr_valid;
  logic [CTX_W-1:0] hb_wr_ctx;
  logic [CP_HDR_W-1:0] hb_wr_data;

  logic lookup_valid;
  logic [CTX_W-1:0] lookup_ctx;
  logic [23:0] lookup_vni;
  logic [3:0][7:0] lookup_bucket;
  logic [31:0] lookup_hash;

  // the reset gate closes the header port at once
  assign hdr_ready = accept_ready && port_open;

  mre_parser #(
    .CONTEXTS(CONTEXTS)
  ) u_parser (
    .clk(core_clk),
    .rst_clear(rst_clear),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .accept_ready(accept_ready),
    .hdr_data(hdr_data),
    .hdr_meta(hdr_meta[47:0]),
    .release_valid(release_valid),
    .table_hold(table_hold),
    .table_slot(table_slot),
    .accepted(accepted),
    .malformed(malformed),
    .open_contexts(open_contexts),
    .alloc_valid(alloc_valid),
    .alloc_ctx(alloc_ctx),
    .alloc_malformed(alloc_malformed),
    .alloc_meta(alloc_meta),
    .alloc_valid_bytes(alloc_valid_bytes),
    .alloc_tag(alloc_tag),
    .hb_wr_valid(hb_wr_valid),
    .hb_wr_ctx(hb_wr_ctx),
    .hb_wr_data(hb_wr_data),
    .lookup_valid(lookup_valid),
    .lookup_ctx(lookup_ctx),
    .lookup_vni(lookup_vni),
    .lookup_bucket(lookup_bucket),
    .lookup_hash(lookup_hash)
  );

  // table link
  logic [9:0] table_address;
  logic [127:0] table_data;
  logic stash_write;
  logic [2:0] stash_index;
  logic [63:0] stash_data;
  logic fl_wr_valid;
  logic [8:0] fl_wr_node;
  logic [127:0] fl_wr_data;
  logic fl_wr_done;
  logic [2:0] counter_index;
  logic [31:0] counter_value;

  mre_slice_table_port u_table_port (
    .clk(core_clk),
    .rst_clear(rst_clear),
    .tbl_valid(tbl_valid),
    .tbl_op(tbl_op),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .tbl_done(tbl_done),
    .tbl_rdata(tbl_rdata),
    .tbl_drained(tbl_drained),
    .table_hold(table_hold),
    .table_slot(table_slot),
    .table_address(table_address),
    .table_data(table_data),
    .stash_write(stash_write),
    .stash_index(stash_index),
    .stash_data(stash_data),
    .fl_wr_valid(fl_wr_valid),
    .fl_wr_node(fl_wr_node),
    .fl_wr_data(fl_wr_data),
    .fl_wr_done(fl_wr_done),
    .counter_index(counter_index),
    .counter_value(counter_value),
    .open_contexts(open_contexts),
    .release_valid(release_valid)
  );

  // vni lookup
  logic vni_valid;
  logic [CTX_W-1:0] vni_ctx;
  logic vni_hit;
  logic vni_list;
  logic [8:0] vni_head;
  logic [15:0] vni_bd;
  logic vni_miss;

  mre_vni_lookup u_vni_lookup (
    .clk(core_clk),
    .rst_clear(rst_clear),
    .lookup_valid(lookup_valid),
    .lookup_ctx(lookup_ctx),
    .lookup_vni(lookup_vni),
    .lookup_bucket(lookup_bucket),
    .table_slot(table_slot),
    .table_address(table_address),
    .table_data(table_data),
    .stash_write(stash_write),
    .stash_index(stash_index),
    .stash_data(stash_data),
    .vni_valid(vni_valid),
    .vni_ctx(vni_ctx),
    .vni_hit(vni_hit),
    .vni_list(vni_list),
    .vni_head(vni_head),
    .vni_bd(vni_bd),
    .vni_miss(vni_miss)
  );

  // vtep and segment lookups
  logic [CTX_W-1:0] tag_ctx;
  logic [21:0] tag_data;
  logic vtep_valid;
  logic [CTX_W-1:0] vtep_ctx;
  logic vtep_hit;
  logic vtep_miss;
  logic seg_valid;
  logic [CTX_W-1:0] seg_ctx;
  logic [63:0] seg_local_ports;
  logic [63:0] seg_df_ports;
  logic [23:0] seg_label;

  mre_lookup #(
    .CONTEXTS(CONTEXTS)
  ) u_lookup (
    .clk(core_clk),
    .rst_clear(rst_clear),
    .request_valid(lookup_valid),
    .request_ctx(lookup_ctx),
    .request_hash(lookup_hash),
    .vtep_req_valid(vtep_req_valid),
    .vtep_req_bank(vtep_req_bank),
    .vtep_req_row(vtep_req_row),
    .vtep_req_sel(vtep_req_sel),
    .vtep_req_ctx(vtep_req_ctx),
    .vtep_rsp_valid(vtep_rsp_valid),
    .vtep_rsp_ctx(vtep_rsp_ctx),
    .vtep_rsp_data(vtep_rsp_data),
    .tag_ctx(tag_ctx),
    .tag_data(tag_data),
    .vtep_valid(vtep_valid),
    .vtep_ctx(vtep_ctx),
    .vtep_hit(vtep_hit),
    .vtep_miss(vtep_miss),
    .seg_req_valid(seg_req_valid),
    .seg_req_index(seg_req_index),
    .seg_req_ctx(seg_req_ctx),
    .seg_rsp_valid(seg_rsp_valid),
    .seg_rsp_ctx(seg_rsp_ctx),
    .seg_rsp_data(seg_rsp_data),
    .seg_valid(seg_valid),
    .seg_ctx(seg_ctx),
    .seg_local_ports(seg_local_ports),
    .seg_df_ports(seg_df_ports),
    .seg_label(seg_label)
  );

  // context file
  logic [CTX_W-1:0] rda_ctx;
  logic rda_vni_known;
  logic rda_malformed;
  logic rda_vni_hit;
  logic rda_list;
  logic [8:0] rda_head;
  logic [CTX_W-1:0] rdb_ctx;
  logic rdb_done;
  logic rdb_malformed;
  logic rdb_vni_hit;
  logic rdb_list;
  logic [8:0] rdb_head;
  logic [15:0] rdb_bd;
  logic rdb_vtep_hit;
  logic [63:0] rdb_local_ports;
  logic [63:0] rdb_df_ports;
  logic [23:0] rdb_label;
  logic [47:0] rdb_meta;
  logic [6:0] rdb_valid_bytes;

  mre_context_file #(
    .CONTEXTS(CONTEXTS)
  ) u_context_file (
    .clk(core_clk),
    .rst_clear(rst_clear),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_ctx(alloc_ctx),
    .alloc_malformed(alloc_malformed),
    .alloc_meta(alloc_meta),
    .alloc_valid_bytes(alloc_valid_bytes),
    .alloc_tag(alloc_tag),
    .vni_valid(vni_valid),
    .vni_ctx(vni_ctx),
    .vni_hit(vni_hit),
    .vni_list(vni_list),
    .vni_head(vni_head),
    .vni_bd(vni_bd),
    .vtep_valid(vtep_valid),
    .vtep_ctx(vtep_ctx),
    .vtep_hit(vtep_hit),
    .seg_valid(seg_valid),
    .seg_ctx(seg_ctx),
    .seg_local_ports(seg_local_ports),
    .seg_df_ports(seg_df_ports),
    .seg_label(seg_label),
    .release_valid(release_valid),
    .release_ctx(release_ctx),
    .rda_ctx(rda_ctx),
    .rda_vni_known(rda_vni_known),
    .rda_malformed(rda_malformed),
    .rda_vni_hit(rda_vni_hit),
    .rda_list(rda_list),
    .rda_head(rda_head),
    .rdb_ctx(rdb_ctx),
    .rdb_done(rdb_done),
    .rdb_malformed(rdb_malformed),
    .rdb_vni_hit(rdb_vni_hit),
    .rdb_list(rdb_list),
    .rdb_head(rdb_head),
    .rdb_bd(rdb_bd),
    .rdb_vtep_hit(rdb_vtep_hit),
    .rdb_local_ports(rdb_local_ports),
    .rdb_df_ports(rdb_df_ports),
    .rdb_label(rdb_label),
    .rdb_meta(rdb_meta),
    .rdb_valid_bytes(rdb_valid_bytes),
    .tag_ctx(tag_ctx),
    .tag_data(tag_data)
  );

  // walker
  logic ev_copy;
  logic [2:0] ev_sh_drops;
  logic [2:0] ev_df_drops;
  logic ev_walk_bound;

  mre_walker #(
    .CONTEXTS(CONTEXTS)
  ) u_walker (
    .clk(core_clk),
    .rst_clear(rst_clear),
    .scan_en(scan_en),
    .port_open(port_open),
    .alloc_valid(alloc_valid),
    .rda_ctx(rda_ctx),
    .rda_vni_known(rda_vni_known),
    .rda_malformed(rda_malformed),
    .rda_vni_hit(rda_vni_hit),
    .rda_list(rda_list),
    .rda_head(rda_head),
    .rdb_ctx(rdb_ctx),
    .rdb_done(rdb_done),
    .rdb_malformed(rdb_malformed),
    .rdb_vni_hit(rdb_vni_hit),
    .rdb_list(rdb_list),
    .rdb_head(rdb_head),
    .rdb_bd(rdb_bd),
    .rdb_vtep_hit(rdb_vtep_hit),
    .rdb_local_ports(rdb_local_ports),
    .rdb_df_ports(rdb_df_ports),
    .rdb_label(rdb_label),
    .rdb_meta(rdb_meta),
    .rdb_valid_bytes(rdb_valid_bytes),
    .release_valid(release_valid),
    .release_ctx(release_ctx),
    .fl_wr_valid(fl_wr_valid),
    .fl_wr_node(fl_wr_node),
    .fl_wr_data(fl_wr_data),
    .fl_wr_done(fl_wr_done),
    .hb_wr_valid(hb_wr_valid),
    .hb_wr_ctx(hb_wr_ctx),
    .hb_wr_data(hb_wr_data),
    .cp_valid(cp_valid),
    .cp_ready(cp_ready),
    .cp_hdr(cp_hdr),
    .cp_desc(cp_desc),
    .ev_copy(ev_copy),
    .ev_sh_drops(ev_sh_drops),
    .ev_df_drops(ev_df_drops),
    .ev_walk_bound(ev_walk_bound)
  );

  // counters
  mre_slice_counters u_counters (
    .clk(core_clk),
    .rst_clear(rst_clear),
    .accepted(accepted),
    .malformed(malformed),
    .vni_miss(vni_miss),
    .vtep_miss(vtep_miss),
    .copy(ev_copy),
    .sh_drops(ev_sh_drops),
    .df_drops(ev_df_drops),
    .walk_bound(ev_walk_bound),
    .read_index(counter_index),
    .read_value(counter_value)
  );

endmodule
