module mre_walker_mutant #(
  parameter int CONTEXTS = 16
) (
  input  logic         clk,
  input  logic         rst_clear,
  input  logic         scan_en,
  input  logic         port_open,

  input  logic         alloc_valid,

  output logic [4:0]   rda_ctx,
  input  logic         rda_vni_known,
  input  logic         rda_malformed,
  input  logic         rda_vni_hit,
  input  logic         rda_list,
  input  logic [8:0]   rda_head,

  output logic [4:0]   rdb_ctx,
  input  logic         rdb_done,
  input  logic         rdb_malformed,
  input  logic         rdb_vni_hit,
  input  logic         rdb_list,
  input  logic [8:0]   rdb_head,
  input  logic [15:0]  rdb_bd,
  input  logic         rdb_vtep_hit,
  input  logic [63:0]  rdb_local_ports,
  input  logic [63:0]  rdb_df_ports,
  input  logic [23:0]  rdb_label,
  input  logic [47:0]  rdb_meta,
  input  logic [6:0]   rdb_valid_bytes,

  output logic         release_valid,
  output logic [4:0]   release_ctx,

  input  logic         fl_wr_valid,
  input  logic [8:0]   fl_wr_node,
  input  logic [127:0] fl_wr_data,
  output logic         fl_wr_done,

  input  logic         hb_wr_valid,
  input  logic [4:0]   hb_wr_ctx,
  input  logic [511:0] hb_wr_data,

  output logic         cp_valid,
  input  logic         cp_ready,
  output logic [511:0] cp_hdr,
  output logic [127:0] cp_desc,

  output logic         ev_copy,
  output logic [2:0]   ev_sh_drops,
  output logic [2:0]   ev_df_drops,
  output logic         ev_walk_bound
);

  import mre_pkg::*;

  localparam logic [9:0] BOUND = 10'(MAX_NODES);

  logic         prefetch_request;
  logic [8:0]   prefetch_node;
  logic         prefetch_grant;
  logic         head_valid;
  logic [127:0] head_node;

  logic         flood_read_valid;
  logic [8:0]   flood_read_node;
  logic [127:0] flood_read_data;

  // walk stage state
  logic [4:0]   take_ctx;
  logic         node_valid;
  logic         read_pending;
  logic         held_valid;
  logic         held_clk;
  logic [127:0] held_node;
  logic         next_valid;
  logic [127:0] next_node;
  logic [9:0]   read_count;
  logic [9:0]   read_view;
  logic         read_at_bound;
  logic         node_clk;
  logic [127:0] node;
  logic [9:0]   node_count;
  logic         node_at_bound;
  logic         packet_clk;
  logic         packet_empty;
  logic [4:0]   packet_ctx;
  logic         packet_vtep_hit;
  logic [6:0]   packet_valid_bytes;
  logic [15:0]  packet_bd;
  logic [23:0]  packet_label;
  logic [47:0]  packet_meta;
  logic [63:0]  packet_local_ports;
  logic [63:0]  packet_df_ports;

  logic       emitter_ready;
  logic       node_final;
  logic       node_leave;
  logic       walk_free;
  logic       take;
  logic       take_has_node;
  logic       load_read;
  logic       hold_read;
  logic       read_final;
  logic       chase_read;
  logic       take_read;
  logic       replay_read;
  logic       walker_read;
  logic [8:0] walker_read_node;
  logic [9:0] walker_read_count;

  logic [3:0] pass;
  logic [3:0] split_horizon;
  logic [3:0] non_df;
  logic [3:0] split_horizon_event;
  logic [3:0] non_df_event;
  logic       drops_valid;

  logic         push_valid;
  logic         push_copy;
  logic         push_end;
  logic [4:0]   push_ctx;
  logic [127:0] push_desc;
  logic         push_ready;

  logic         header_read_valid;
  logic [4:0]   header_read_ctx;
  logic [511:0] header_read_data;

  // first nodes, read ahead in allocation order
  mre_node_queue #(
    .CONTEXTS(CONTEXTS)
  ) u_node_queue (
    .clk(clk),
    .rst_clear(rst_clear),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .context_ctx(rda_ctx),
    .context_vni_known(rda_vni_known),
    .context_malformed(rda_malformed),
    .context_vni_hit(rda_vni_hit),
    .context_list(rda_list),
    .context_head(rda_head),
    .read_request(prefetch_request),
    .read_node(prefetch_node),
    .read_grant(prefetch_grant),
    .read_data(flood_read_data),
    .head_valid(head_valid),
    .head_node(head_node),
    .pop(take)
  );

  // walk stage
  assign rdb_ctx = take_ctx;
  assign take_has_node = !rdb_malformed && rdb_vni_hit && rdb_list;

  // The next node is read when a node enters the node register and is taken
  // straight from the macro output, so a chain walks one node a cycle. If
  // the node ahead is still held by the emitter, the read data waits in the
  // held register and enters when that node leaves, so no read is repeated.
  // A read is repeated only when a table write held it back
  // (replay_read, from the node that leaves).
  assign next_valid = read_pending || held_valid;
  assign next_node = held_valid ? held_node : flood_read_data;

  assign node_final = packet_empty || node[NODE_LAST] || node_at_bound;
  assign node_leave = node_valid && emitter_ready && (node_final || next_valid || !fl_wr_valid);
  assign walk_free = (!node_valid && !next_valid) || (node_final && node_leave);
  assign take = head_valid && rdb_done && walk_free;
  assign load_read = next_valid && (!node_valid || node_leave);
  assign hold_read = read_pending && node_valid && !node_leave;

  assign read_final = next_node[NODE_LAST] || read_at_bound;
  assign chase_read = load_read && !read_final;
  assign take_read = take && take_has_node && !head_node[NODE_LAST];
  assign replay_read = node_leave && !node_final && !next_valid;
  assign walker_read = !fl_wr_valid && (chase_read || take_read || replay_read);

  always_comb begin
    if (chase_read) begin
      walker_read_node = next_node[NODE_NEXT_LSB +: 9];
      walker_read_count = read_view + 10'd1;
    end else if (take_read) begin
      walker_read_node = head_node[NODE_NEXT_LSB +: 9];
      walker_read_count = 10'd2;
    end else begin
      walker_read_node = node[NODE_NEXT_LSB +: 9];
      walker_read_count = node_count + 10'd1;
    end
  end

  // flood list port: table writes, then the walk, then the prefetch
  assign prefetch_grant = !fl_wr_valid && !walker_read;
  assign flood_read_valid = walker_read || (prefetch_request && prefetch_grant);
  assign flood_read_node = walker_read ? walker_read_node : prefetch_node;

  mre_flood_list u_flood_list (
    .clk(clk),
    .rst_clear(rst_clear),
    .write_valid(fl_wr_valid),
    .write_node(fl_wr_node),
    .write_data(fl_wr_data),
    .write_done(fl_wr_done),
    .read_valid(flood_read_valid),
    .read_node(flood_read_node),
    .read_data(flood_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      take_ctx <= '0;
      node_valid <= 1'b0;
      read_pending <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (take) begin
        take_ctx <= (take_ctx == 5'(CONTEXTS - 1)) ? '0 : take_ctx + 5'd1;
      end
      node_valid <= take || load_read || (node_valid && !node_leave);
      read_pending <= walker_read;
      held_valid <= hold_read || (held_valid && !load_read);
    end
  end

  // read_count and read_at_bound keep the held node's count, since no read
  // is issued while it waits
  mre_clock_gate u_held_gate (
    .clk(clk),
    .enable(hold_read),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_node <= flood_read_data;
  end

  // the mutant: bit 4 of read_count inverted at every reader
  assign read_view = read_count ^ 10'h010;

  always_ff @(posedge clk) begin
    if (walker_read) begin
      read_count <= walker_read_count;
      read_at_bound <= walker_read_count == BOUND;
    end
  end

  mre_clock_gate u_node_gate (
    .clk(clk),
    .enable(take || load_read),
    .scan_en(scan_en),
    .gated_clk(node_clk)
  );

  always_ff @(posedge node_clk) begin
    if (take) begin
      node <= head_node;
      node_count <= 10'd1;
      node_at_bound <= 1'b0;
    end else begin
      node <= next_node;
      node_count <= read_view;
      node_at_bound <= read_at_bound;
    end
  end

  mre_clock_gate u_packet_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_empty <= !take_has_node;
    packet_ctx <= take_ctx;
    packet_vtep_hit <= rdb_vtep_hit;
    packet_valid_bytes <= rdb_valid_bytes;
    packet_bd <= rdb_bd;
    packet_label <= rdb_label;
    packet_meta <= rdb_meta;
    packet_local_ports <= rdb_local_ports;
    packet_df_ports <= rdb_df_ports;
  end

  // member filter
  mre_member_filter u_member_filter (
    .members(node[115:0]),
    .enable(!packet_empty),
    .local_ports(packet_local_ports),
    .df_ports(packet_df_ports),
    .pass(pass),
    .split_horizon(split_horizon),
    .non_df(non_df)
  );

  // drop events are qualified after the flop to keep the filter path short
  always_ff @(posedge clk) begin
    split_horizon_event <= split_horizon;
    non_df_event <= non_df;
  end

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      drops_valid <= 1'b0;
      ev_walk_bound <= 1'b0;
    end else begin
      drops_valid <= node_leave;
      ev_walk_bound <= node_leave && !packet_empty && !node[NODE_LAST] && node_at_bound;
    end
  end

  always_comb begin
    ev_sh_drops = 3'd0;
    ev_df_drops = 3'd0;
    for (int index = 0; index < 4; index++) begin
      ev_sh_drops = ev_sh_drops + 3'(drops_valid && split_horizon_event[index]);
      ev_df_drops = ev_df_drops + 3'(drops_valid && non_df_event[index]);
    end
  end

  // copies
  mre_copy_emitter u_copy_emitter (
    .clk(clk),
    .rst_clear(rst_clear),
    .scan_en(scan_en),
    .load(node_leave),
    .load_members(node[115:0]),
    .load_pass(pass),
    .load_final(node_final),
    .load_ctx(packet_ctx),
    .load_vtep_hit(packet_vtep_hit),
    .load_valid_bytes(packet_valid_bytes),
    .load_bd(packet_bd),
    .load_label(packet_label),
    .load_meta(packet_meta),
    .ready(emitter_ready),
    .push_valid(push_valid),
    .push_copy(push_copy),
    .push_end(push_end),
    .push_ctx(push_ctx),
    .push_desc(push_desc),
    .push_ready(push_ready)
  );

  mre_header_buffer u_header_buffer (
    .clk(clk),
    .write_valid(hb_wr_valid),
    .write_ctx(hb_wr_ctx),
    .write_data(hb_wr_data),
    .read_valid(header_read_valid),
    .read_ctx(header_read_ctx),
    .read_data(header_read_data)
  );

  mre_copy_output u_copy_output (
    .clk(clk),
    .rst_clear(rst_clear),
    .scan_en(scan_en),
    .port_open(port_open),
    .push_valid(push_valid),
    .push_copy(push_copy),
    .push_end(push_end),
    .push_ctx(push_ctx),
    .push_desc(push_desc),
    .push_ready(push_ready),
    .header_read_valid(header_read_valid),
    .header_read_ctx(header_read_ctx),
    .header_read_data(header_read_data),
    .cp_valid(cp_valid),
    .cp_ready(cp_ready),
    .cp_hdr(cp_hdr),
    .cp_desc(cp_desc),
    .release_valid(release_valid),
    .release_ctx(release_ctx),
    .ev_copy(ev_copy)
  );

endmodule
