`timescale 1ps/1ps

module mre_slice_front_tb #(
  parameter int CONTEXTS = 16
);
  import mre_pkg::*;

  localparam int QUEUE_DEPTH = CONTEXTS > CREDITS ? CONTEXTS - CREDITS : 1;
  localparam int HALF_PERIOD = 345;
  localparam int TIMEOUT = 2000;

  // slice ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [HDR_W-1:0] hdr_data = '0;
  logic [META_W-1:0] hdr_meta = '0;
  logic cp_valid;
  logic cp_ready = 1'b1;
  logic [CP_HDR_W-1:0] cp_hdr;
  logic [CP_DESC_W-1:0] cp_desc;
  logic vtep_req_valid;
  logic [1:0] vtep_req_bank;
  logic [7:0] vtep_req_row;
  logic [6:0] vtep_req_sel;
  logic [CTX_W-1:0] vtep_req_ctx;
  logic vtep_rsp_valid = 1'b0;
  logic [CTX_W-1:0] vtep_rsp_ctx = '0;
  logic [63:0] vtep_rsp_data = '0;
  logic seg_req_valid;
  logic [7:0] seg_req_index;
  logic [CTX_W-1:0] seg_req_ctx;
  logic seg_rsp_valid = 1'b0;
  logic [CTX_W-1:0] seg_rsp_ctx = '0;
  logic [SEG_RSP_W-1:0] seg_rsp_data = '0;
  logic tbl_valid = 1'b0;
  logic [1:0] tbl_op = '0;
  logic [9:0] tbl_addr = '0;
  logic [127:0] tbl_data = '0;
  logic tbl_done;
  logic [31:0] tbl_rdata;
  logic tbl_drained;

  always #HALF_PERIOD core_clk = !core_clk;

  mre_slice #(
    .CONTEXTS(CONTEXTS)
  ) dut (
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .hdr_meta(hdr_meta),
    .cp_valid(cp_valid),
    .cp_ready(cp_ready),
    .cp_hdr(cp_hdr),
    .cp_desc(cp_desc),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vtep_req_valid(vtep_req_valid),
    .vtep_req_bank(vtep_req_bank),
    .vtep_req_row(vtep_req_row),
    .vtep_req_sel(vtep_req_sel),
    .vtep_req_ctx(vtep_req_ctx),
    .vtep_rsp_valid(vtep_rsp_valid),
    .vtep_rsp_ctx(vtep_rsp_ctx),
    .vtep_rsp_data(vtep_rsp_data),
    .seg_req_valid(seg_req_valid),
    .seg_req_index(seg_req_index),
    .seg_req_ctx(seg_req_ctx),
    .seg_rsp_valid(seg_rsp_valid),
    .seg_rsp_ctx(seg_rsp_ctx),
    .seg_rsp_data(seg_rsp_data),
    .tbl_valid(tbl_valid),
    .tbl_op(tbl_op),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .tbl_done(tbl_done),
    .tbl_rdata(tbl_rdata),
    .tbl_drained(tbl_drained)
  );

  // results
  int cycle = 0;
  int checks = 0;
  int failures = 0;

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 30) begin
        $display("ERROR: cycle %0d: %s", cycle, message);
      end
    end
  endfunction

  // packets
  typedef enum int {
    FAULT_NONE,
    FAULT_TYPE,
    FAULT_THREE_TAGS,
    FAULT_VERSION,
    FAULT_IHL,
    FAULT_MF,
    FAULT_FRAGMENT,
    FAULT_PROTOCOL,
    FAULT_PORT,
    FAULT_IBIT
  } fault_t;

  typedef struct {
    logic [HDR_W-1:0] window;
    logic [META_W-1:0] meta;
    int tags;
    int ihl;
    fault_t fault;
    logic [23:0] vni;
    logic [31:0] source;
    bit malformed;
    int offset;
    logic [6:0] valid_bytes;
    logic [CP_HDR_W-1:0] inner;
    logic [31:0] hash;
    bit vni_hit;
    bit list;
    logic [8:0] head;
    logic [15:0] bd;
    bit vtep_hit;
    logic [7:0] segment;
    int accept_cycle;
    int ctx;
    bit exact;
    int seen_alloc;
    int seen_vni;
    int seen_vtep_request;
    int seen_vtep;
    int seen_seg_request;
    int seen_seg;
  } packet_t;

  function automatic packet_t build_packet(input int tags, input int ihl, input fault_t fault,
                                           input logic [23:0] vni, input logic [31:0] source,
                                           input bit tpid_after = 1'b0);
    packet_t packet;
    logic [7:0] bytes [128];
    logic [15:0] tpid;
    logic [15:0] ether_type;
    int position;
    int ip_start;
    int udp_start;
    int vxlan_start;

    packet.seen_alloc = 0;
    packet.seen_vni = 0;
    packet.seen_vtep_request = 0;
    packet.seen_vtep = 0;
    packet.seen_seg_request = 0;
    packet.seen_seg = 0;
    for (int i = 0; i < 128; i++) begin
      bytes[i] = 8'($urandom);
    end

    position = 12;
    for (int t = 0; t < tags + (fault == FAULT_THREE_TAGS ? 1 : 0); t++) begin
      tpid = $urandom_range(1) ? 16'h8100 : 16'h88a8;
      bytes[position] = tpid[15:8];
      bytes[position + 1] = tpid[7:0];
      position += 4;
    end
    case ($urandom_range(2))
      0: ether_type = 16'h86dd;
      1: ether_type = 16'h0806;
      default: ether_type = 16'h0801;
    endcase
    if (fault != FAULT_TYPE) begin
      ether_type = 16'h0800;
    end
    bytes[position] = ether_type[15:8];
    bytes[position + 1] = ether_type[7:0];
    ip_start = position + 2;

    bytes[ip_start] = {4'd4, 4'(ihl)};
    if (tpid_after) begin
      {bytes[ip_start + 2], bytes[ip_start + 3]} = $urandom_range(1) ? 16'h8100 : 16'h88a8;
    end
    if (fault == FAULT_VERSION) begin
      bytes[ip_start][7:4] = $urandom_range(1) ? 4'd6 : 4'(($urandom_range(13) + 5) % 16);
    end
    if (fault == FAULT_IHL) begin
      bytes[ip_start][3:0] = 4'($urandom_range(4));
    end
    bytes[ip_start + 6][5:0] = 6'd0;
    bytes[ip_start + 7] = 8'd0;
    if (fault == FAULT_MF) begin
      bytes[ip_start + 6][5] = 1'b1;
    end
    if (fault == FAULT_FRAGMENT) begin
      if ($urandom_range(1)) begin
        bytes[ip_start + 6][4:0] = 5'($urandom_range(31, 1));
      end else begin
        bytes[ip_start + 7] = 8'($urandom_range(255, 1));
      end
    end
    bytes[ip_start + 9] = fault == FAULT_PROTOCOL ? 8'd6 : 8'd17;
    {bytes[ip_start + 12], bytes[ip_start + 13], bytes[ip_start + 14], bytes[ip_start + 15]} = source;

    udp_start = ip_start + 4 * ihl;
    {bytes[udp_start + 2], bytes[udp_start + 3]} = fault == FAULT_PORT ? 16'd4790 : 16'd4789;
    vxlan_start = udp_start + 8;
    bytes[vxlan_start][3] = fault != FAULT_IBIT;
    {bytes[vxlan_start + 4], bytes[vxlan_start + 5], bytes[vxlan_start + 6]} = vni;

    for (int i = 0; i < 128; i++) begin
      packet.window[8*i +: 8] = bytes[i];
    end
    packet.meta = {$urandom, $urandom, $urandom, $urandom};
    packet.tags = tags;
    packet.ihl = ihl;
    packet.fault = fault;
    packet.vni = vni;
    packet.source = source;
    packet.malformed = fault != FAULT_NONE;
    packet.offset = vxlan_start + 8;
    packet.valid_bytes = 7'(packet.offset > 64 ? 128 - packet.offset : 64);
    for (int j = 0; j < 64; j++) begin
      packet.inner[8*j +: 8] = packet.offset + j < 128 ? bytes[packet.offset + j] : 8'd0;
    end
    packet.hash = vtep_hash(source);
    return packet;
  endfunction

  // flood list model
  logic [127:0] node_model [512];
  int list_heads [$];
  localparam int LOOP_NODE = 0;
  localparam int FILL_PORT = 5;
  localparam logic [7:0] FILL_SEGMENT = 8'd200;
  int fill_node;
  logic [23:0] fill_vni;
  logic [23:0] loop_vni;
  logic [31:0] fill_source;

  function automatic logic [28:0] random_member();
    logic [28:0] member;
    member = 29'($urandom);
    member[MEMBER_VALID] = $urandom_range(4) != 0;
    return member;
  endfunction

  function automatic void build_flood_lists();
    int free_nodes [$];
    int length;
    int chain [$];
    logic [127:0] node;

    for (int index = 0; index < 512; index++) begin
      node_model[index] = '0;
    end
    node = '0;
    node[28:0] = random_member();
    node[MEMBER_VALID] = 1'b1;
    node_model[LOOP_NODE] = node;

    for (int index = 1; index < 512; index++) begin
      free_nodes.push_back(index);
    end
    free_nodes.shuffle();
    fill_node = free_nodes.pop_front();
    node = '0;
    node[MEMBER_VALID] = 1'b1;
    node[MEMBER_PORT_LSB +: 6] = 6'(FILL_PORT);
    node[20:0] = 21'($urandom);
    node[NODE_LAST] = 1'b1;
    node_model[fill_node] = node;

    while (free_nodes.size() > 0) begin
      length = $urandom_range(4, 1);
      chain.delete();
      while (chain.size() < length && free_nodes.size() > 0) begin
        chain.push_back(free_nodes.pop_front());
      end
      foreach (chain[position]) begin
        node = '0;
        if ($urandom_range(9) != 0) begin
          for (int member = 0; member < 4; member++) begin
            node[MEMBER_W*member +: MEMBER_W] = random_member();
          end
        end
        if (position + 1 < chain.size()) begin
          node[NODE_NEXT_LSB +: 9] = 9'(chain[position + 1]);
        end else begin
          node[NODE_NEXT_LSB +: 9] = 9'($urandom);
          node[NODE_LAST] = 1'b1;
        end
        node_model[chain[position]] = node;
      end
      list_heads.push_back(chain[0]);
    end
  endfunction

  typedef struct {
    logic [CP_HDR_W-1:0] header;
    logic [CP_DESC_W-1:0] desc;
  } copy_t;

  copy_t copy_expected [$];
  int copy_count = 0;
  int sh_drop_count = 0;
  int df_drop_count = 0;
  int bound_count = 0;

  // vni table model
  logic [127:0] vni_rows [4][256];
  logic [63:0] stash_model [8];
  logic [23:0] vni_keys [$];
  logic [23:0] vni_absent [$];

  function automatic logic [63:0] vni_entry(input bit valid, input logic [23:0] vni);
    logic [63:0] entry;
    entry = '0;
    entry[VNI_VALID] = valid;
    entry[VNI_KEY_LSB +: 24] = vni;
    entry[VNI_BD_LSB +: 16] = 16'($urandom);
    entry[VNI_HEAD_LSB +: 9] = 9'(list_heads[$urandom_range(list_heads.size() - 1)]);
    entry[VNI_LIST] = $urandom_range(7) != 0;
    return entry;
  endfunction

  function automatic bit vni_place(input int way, input logic [63:0] entry);
    logic [7:0] bucket;
    bucket = vni_hash(entry[VNI_KEY_LSB +: 24], way);
    for (int slot = 0; slot < 2; slot++) begin
      if (vni_rows[way][bucket][64*slot +: 64] == '0) begin
        vni_rows[way][bucket][64*slot +: 64] = entry;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit stash_place(input logic [63:0] entry);
    for (int index = 0; index < 8; index++) begin
      if (stash_model[index] == '0) begin
        stash_model[index] = entry;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [63:0] vni_expect(input logic [23:0] vni);
    logic [63:0] entry;
    for (int way = 0; way < 4; way++) begin
      for (int slot = 0; slot < 2; slot++) begin
        entry = vni_rows[way][vni_hash(vni, way)][64*slot +: 64];
        if (entry[VNI_VALID] && entry[VNI_KEY_LSB +: 24] == vni) begin
          return entry;
        end
      end
    end
    for (int index = 0; index < 8; index++) begin
      entry = stash_model[index];
      if (entry[VNI_VALID] && entry[VNI_KEY_LSB +: 24] == vni) begin
        return entry;
      end
    end
    return '0;
  endfunction

  // vtep and segment tables of the top
  logic [63:0] vtep_rows [4][256];
  logic [7:0] displacement [128];
  logic [151:0] segment_table [256];
  logic [31:0] sources [$];

  function automatic logic [7:0] vtep_row(input logic [31:0] hash);
    return hash[9:2] ^ displacement[hash[16:10]];
  endfunction

  function automatic logic [31:0] vtep_entry(input bit valid, input logic [31:0] hash, input logic [7:0] segment);
    return {valid, hash[31:10], segment, 1'b0};
  endfunction

  function automatic bit vtep_place(input logic [31:0] entry, input logic [31:0] hash, input int slot);
    if (vtep_rows[hash[1:0]][vtep_row(hash)][32*slot +: 32] != '0) begin
      return 1'b0;
    end
    vtep_rows[hash[1:0]][vtep_row(hash)][32*slot +: 32] = entry;
    return 1'b1;
  endfunction

  function automatic void vtep_expect(input logic [31:0] hash, output bit hit, output logic [7:0] segment);
    logic [63:0] row;
    row = vtep_rows[hash[1:0]][vtep_row(hash)];
    hit = 1'b0;
    segment = 8'd0;
    for (int slot = 1; slot >= 0; slot--) begin
      if (row[32*slot + VTEP_VALID] && row[32*slot + VTEP_TAG_LSB +: 22] == hash[31:10]) begin
        hit = 1'b1;
        segment = row[32*slot + VTEP_SEGMENT_LSB +: 8];
      end
    end
  endfunction

  // bench state
  packet_t packets [$];
  packet_t offered;
  bit offered_valid = 1'b0;
  packet_t send_queue [$];
  int offer_percent = 100;
  int owner [CONTEXTS];
  int next_ctx = 0;
  int next_release = 0;
  int open_count = 0;
  bit exact_mode = 1'b1;
  int extra_delay = 0;
  int accepted_count = 0;
  int malformed_count = 0;
  int vni_miss_count = 0;
  int vtep_miss_count = 0;
  int release_count = 0;
  int last_release_cycle = -1;
  int bucket_writes = 0;
  int bucket_write_cycle = -1;
  bit ready_history [$];
  int most_queued = 0;
  int most_outstanding = 0;

  typedef struct {
    int due;
    logic [CTX_W-1:0] ctx;
    logic [SEG_RSP_W-1:0] data;
  } response_t;

  response_t vtep_pending [$];
  response_t seg_pending [$];
  int vtep_outstanding = 0;
  int seg_outstanding = 0;

  typedef struct {
    logic [8:0] node;
    logic [127:0] data;
  } flood_write_t;

  flood_write_t flood_expected [$];

  // acceptance and expectations
  function automatic void accept_offered();
    packet_t packet;
    logic [63:0] entry;
    packet = offered;
    packet.accept_cycle = cycle;
    packet.ctx = next_ctx;
    packet.exact = exact_mode;
    entry = vni_expect(packet.vni);
    packet.vni_hit = entry[VNI_VALID];
    packet.list = entry[VNI_LIST];
    packet.head = entry[VNI_HEAD_LSB +: 9];
    packet.bd = entry[VNI_BD_LSB +: 16];
    vtep_expect(packet.hash, packet.vtep_hit, packet.segment);
    check(owner[next_ctx] < 0, $sformatf("context %0d allocated while open", next_ctx));
    next_ctx = (next_ctx + 1) % CONTEXTS;
    packets.push_back(packet);
    owner[packet.ctx] = packets.size() - 1;
    open_count++;
    check(open_count <= CONTEXTS, "more headers accepted than contexts");
    accepted_count++;
    if (packet.malformed) begin
      malformed_count++;
    end else begin
      vni_miss_count += packet.vni_hit ? 0 : 1;
      vtep_miss_count += packet.vtep_hit ? 0 : 1;
      if (packet.vni_hit && packet.list) begin
        expect_copies(packet);
      end
    end
  endfunction

  // walk of the flood list, filter and copy descriptors
  function automatic void expect_copies(input packet_t packet);
    logic [151:0] segment;
    logic [127:0] node;
    logic [28:0] member;
    logic [3:0] pass;
    int node_index;
    int last_pass;
    bit final_node;
    copy_t copy;

    segment = segment_table[packet.segment];
    node_index = packet.head;
    for (int count = 1; count <= 512; count++) begin
      node = node_model[node_index];
      final_node = node[NODE_LAST] || count == 512;
      if (count == 512 && !node[NODE_LAST]) begin
        bound_count++;
      end
      last_pass = -1;
      for (int index = 0; index < 4; index++) begin
        member = node[MEMBER_W*index +: MEMBER_W];
        pass[index] = 1'b0;
        if (member[MEMBER_VALID]) begin
          if (segment[member[MEMBER_PORT_LSB +: 6]]) begin
            sh_drop_count++;
          end else if (member[MEMBER_MULTIHOMED] && !segment[64 + member[MEMBER_PORT_LSB +: 6]]) begin
            df_drop_count++;
          end else begin
            pass[index] = 1'b1;
            last_pass = index;
          end
        end
      end
      for (int index = 0; index < 4; index++) begin
        if (pass[index]) begin
          member = node[MEMBER_W*index +: MEMBER_W];
          copy.header = packet.inner;
          copy.desc = {packet.meta[47:0], 3'd0, segment[151:128], packet.bd, packet.valid_bytes,
                       packet.vtep_hit, final_node && index == last_pass, member[27:0]};
          copy_expected.push_back(copy);
          copy_count++;
        end
      end
      if (final_node) begin
        break;
      end
      node_index = node[NODE_NEXT_LSB +: 9];
    end
  endfunction

  function automatic int owner_of(input logic [CTX_W-1:0] ctx, input string port);
    if (ctx >= CONTEXTS || owner[ctx] < 0) begin
      check(1'b0, $sformatf("%s write to free context %0d", port, ctx));
      return -1;
    end
    return owner[ctx];
  endfunction

  function automatic void check_timing(input int index, input int offset, input string port);
    if (packets[index].exact) begin
      check(cycle == packets[index].accept_cycle + offset,
            $sformatf("%s of context %0d at %0d cycles after acceptance, expected %0d",
                      port, packets[index].ctx, cycle - packets[index].accept_cycle, offset));
    end
  endfunction

  // context file and walker write ports
  function automatic void monitor_writes();
    int index;

    if (dut.alloc_valid) begin
      index = owner_of(dut.alloc_ctx, "alloc");
      if (index >= 0) begin
        packets[index].seen_alloc++;
        check_timing(index, 3, "alloc");
        check(dut.alloc_malformed == packets[index].malformed,
              $sformatf("malformed %0b for fault %s", dut.alloc_malformed, packets[index].fault.name()));
        check(dut.alloc_meta == packets[index].meta[47:0], "alloc meta");
        if (!packets[index].malformed) begin
          check(dut.alloc_valid_bytes == packets[index].valid_bytes,
                $sformatf("valid_bytes %0d, expected %0d", dut.alloc_valid_bytes, packets[index].valid_bytes));
          check(dut.alloc_tag == packets[index].hash[31:10], "alloc tag");
          check(dut.hb_wr_valid && dut.hb_wr_ctx == dut.alloc_ctx, "header buffer write missing");
          check(dut.hb_wr_data == packets[index].inner,
                $sformatf("inner header at offset %0d (tags %0d, ihl %0d)",
                          packets[index].offset, packets[index].tags, packets[index].ihl));
        end else begin
          check(!dut.hb_wr_valid, "header buffer written for a malformed header");
        end
      end
    end else begin
      check(!dut.hb_wr_valid, "header buffer write without alloc");
    end

    if (dut.vni_valid) begin
      index = owner_of(dut.vni_ctx, "vni");
      if (index >= 0) begin
        packets[index].seen_vni++;
        check_timing(index, 5, "vni write");
        check(!packets[index].malformed, "vni write for a malformed header");
        check(dut.vni_hit == packets[index].vni_hit,
              $sformatf("vni %06h hit %0b, expected %0b", packets[index].vni, dut.vni_hit, packets[index].vni_hit));
        if (packets[index].vni_hit) begin
          check(dut.vni_list == packets[index].list && dut.vni_head == packets[index].head
                && dut.vni_bd == packets[index].bd, $sformatf("vni %06h result", packets[index].vni));
        end
      end
    end

    if (vtep_req_valid) begin
      index = owner_of(vtep_req_ctx, "vtep request");
      if (index >= 0) begin
        packets[index].seen_vtep_request++;
        check_timing(index, 4, "vtep request");
        check(!packets[index].malformed, "vtep request for a malformed header");
        check(vtep_req_bank == packets[index].hash[1:0] && vtep_req_row == packets[index].hash[9:2]
              && vtep_req_sel == packets[index].hash[16:10], "vtep request fields");
      end
    end

    if (dut.vtep_valid) begin
      index = owner_of(dut.vtep_ctx, "vtep");
      if (index >= 0) begin
        packets[index].seen_vtep++;
        check_timing(index, 9, "vtep write");
        check(dut.vtep_hit == packets[index].vtep_hit,
              $sformatf("source %08h vtep hit %0b", packets[index].source, dut.vtep_hit));
      end
    end

    if (seg_req_valid) begin
      index = owner_of(seg_req_ctx, "segment request");
      if (index >= 0) begin
        packets[index].seen_seg_request++;
        check_timing(index, 10, "segment request");
        check(seg_req_index == packets[index].segment,
              $sformatf("segment index %0d, expected %0d", seg_req_index, packets[index].segment));
      end
    end

    if (dut.seg_valid) begin
      index = owner_of(dut.seg_ctx, "segment");
      if (index >= 0) begin
        packets[index].seen_seg++;
        check_timing(index, 15, "segment write");
        check({dut.seg_label, dut.seg_df_ports, dut.seg_local_ports} == segment_table[packets[index].segment],
              "segment fields");
      end
    end

    if (dut.release_valid) begin
      check(dut.release_ctx == 5'(next_release), "release out of order");
      index = owner_of(dut.release_ctx, "release");
      if (index >= 0) begin
        if (packets[index].malformed) begin
          check(packets[index].seen_alloc == 1 && packets[index].seen_vni == 0 && packets[index].seen_vtep_request == 0
                && packets[index].seen_vtep == 0 && packets[index].seen_seg_request == 0
                && packets[index].seen_seg == 0, "malformed header made more than its alloc write");
        end else begin
          check(packets[index].seen_alloc == 1 && packets[index].seen_vni == 1 && packets[index].seen_vtep_request == 1
                && packets[index].seen_vtep == 1 && packets[index].seen_seg_request == 1
                && packets[index].seen_seg == 1, $sformatf("context %0d retired with writes missing", dut.release_ctx));
        end
        owner[dut.release_ctx] = -1;
      end
      next_release = (next_release + 1) % CONTEXTS;
      open_count--;
      release_count++;
      last_release_cycle = cycle;
    end

    if (dut.fl_wr_valid) begin
      check(flood_expected.size() > 0, "unexpected flood write");
      if (flood_expected.size() > 0) begin
        check(dut.fl_wr_node == flood_expected[0].node && dut.fl_wr_data == flood_expected[0].data,
              "flood write forwarded with wrong node or data");
        void'(flood_expected.pop_front());
      end
    end

    // a bucket write must find the way idle
    for (int way = 0; way < 4; way++) begin
      if (dut.u_vni_lookup.way_write[way]) begin
        check(!dut.u_vni_lookup.lookup_valid, "bucket write collides with a lookup");
        check(ready_history.size() > 3 && !ready_history[ready_history.size() - 3],
              "bucket write without a held-back acceptance");
        bucket_writes++;
        bucket_write_cycle = cycle;
      end
    end

    check(dut.u_lookup.u_vtep_queue.count_q <= 5'(QUEUE_DEPTH), "vtep queue overflow");
    if (int'(dut.u_lookup.u_vtep_queue.count_q) > most_queued) begin
      most_queued = int'(dut.u_lookup.u_vtep_queue.count_q);
    end
    if (int'(dut.u_lookup.u_seg_queue.count_q) > most_queued) begin
      most_queued = int'(dut.u_lookup.u_seg_queue.count_q);
    end
    if (vtep_outstanding > most_outstanding) begin
      most_outstanding = vtep_outstanding;
    end
    if (seg_outstanding > most_outstanding) begin
      most_outstanding = seg_outstanding;
    end
    check(dut.u_lookup.u_seg_queue.count_q <= 5'(QUEUE_DEPTH), "segment queue overflow");
  endfunction

  // top: vtep and segment banks with a 5-cycle round trip
  function automatic void serve_requests();
    response_t response;
    int pick;

    if (vtep_req_valid) begin
      response.due = cycle + 3 + (extra_delay > 0 ? $urandom_range(extra_delay) : 0);
      response.ctx = vtep_req_ctx;
      response.data = SEG_RSP_W'(vtep_rows[vtep_req_bank][vtep_req_row ^ displacement[vtep_req_sel]]);
      vtep_pending.push_back(response);
      vtep_outstanding++;
      check(vtep_outstanding <= CREDITS, "vtep request sent without a credit");
    end
    if (seg_req_valid) begin
      response.due = cycle + 3 + (extra_delay > 0 ? $urandom_range(extra_delay) : 0);
      response.ctx = seg_req_ctx;
      response.data = segment_table[seg_req_index];
      seg_pending.push_back(response);
      seg_outstanding++;
      check(seg_outstanding <= CREDITS, "segment request sent without a credit");
    end

    pick = -1;
    for (int i = 0; i < vtep_pending.size(); i++) begin
      if (vtep_pending[i].due <= cycle && (pick < 0 || vtep_pending[i].due < vtep_pending[pick].due)) begin
        pick = i;
      end
    end
    vtep_rsp_valid <= pick >= 0;
    if (pick >= 0) begin
      vtep_rsp_ctx <= vtep_pending[pick].ctx;
      vtep_rsp_data <= vtep_pending[pick].data[63:0];
      vtep_pending.delete(pick);
      vtep_outstanding--;
    end else begin
      vtep_rsp_data <= 64'($urandom);
    end

    pick = -1;
    for (int i = 0; i < seg_pending.size(); i++) begin
      if (seg_pending[i].due <= cycle && (pick < 0 || seg_pending[i].due < seg_pending[pick].due)) begin
        pick = i;
      end
    end
    seg_rsp_valid <= pick >= 0;
    if (pick >= 0) begin
      seg_rsp_ctx <= seg_pending[pick].ctx;
      seg_rsp_data <= seg_pending[pick].data;
      seg_pending.delete(pick);
      seg_outstanding--;
    end
  endfunction

  // header link
  function automatic void drive_headers();
    if (hdr_valid && hdr_ready) begin
      accept_offered();
      offered_valid = 1'b0;
    end
    if (!offered_valid && send_queue.size() > 0 && $urandom_range(99) < offer_percent) begin
      offered = send_queue.pop_front();
      offered_valid = 1'b1;
    end
    hdr_valid <= offered_valid;
    if (offered_valid) begin
      hdr_data <= offered.window;
      hdr_meta <= offered.meta;
    end
  endfunction

  // copy link
  int copy_ready_percent = 100;
  bit copy_ready_random = 1'b1;

  int copies_seen = 0;

  function automatic void monitor_copies();
    if (cp_valid && cp_ready) begin
      copies_seen++;
      check(copy_expected.size() > 0, "copy with none expected");
      if (copy_expected.size() > 0) begin
        check(cp_hdr == copy_expected[0].header, "copy header");
        check(cp_desc == copy_expected[0].desc,
              $sformatf("copy descriptor %032h, expected %032h", cp_desc, copy_expected[0].desc));
        void'(copy_expected.pop_front());
      end
    end
    if (copy_ready_random) begin
      cp_ready <= $urandom_range(99) < copy_ready_percent;
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && dut.port_open === 1'b1) begin
      monitor_writes();
      serve_requests();
      monitor_copies();
    end
    ready_history.push_back(hdr_ready);
    drive_headers();
    cycle++;
  end

  // table link
  task automatic table_command(input logic [1:0] op, input logic [9:0] address, input logic [127:0] data,
                               output logic [31:0] read_data);
    int wait_cycles;
    tbl_valid <= 1'b1;
    tbl_op <= op;
    tbl_addr <= address;
    tbl_data <= data;
    @(negedge core_clk);
    tbl_valid <= 1'b0;
    tbl_op <= 2'($urandom);
    tbl_addr <= 10'($urandom);
    tbl_data <= {4{$urandom}};
    wait_cycles = 0;
    while (!tbl_done && wait_cycles < 100) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    check(tbl_done, $sformatf("no tbl_done for op %0d address %03h", op, address));
    read_data = tbl_rdata;
    @(negedge core_clk);
    check(!tbl_done, "tbl_done longer than one cycle");
  endtask

  task automatic table_write(input logic [1:0] op, input logic [9:0] address, input logic [127:0] data);
    logic [31:0] unused;
    table_command(op, address, data, unused);
  endtask

  task automatic check_counters(input string phase);
    logic [31:0] value;
    int expected [8];
    expected = '{accepted_count, malformed_count, vni_miss_count, vtep_miss_count,
                 copy_count, sh_drop_count, df_drop_count, bound_count};
    for (int index = 0; index < 8; index++) begin
      table_command(TBL_COMMAND, 10'(index), '0, value);
      check(value == 32'(expected[index]),
            $sformatf("%s: counter %0d is %0d, expected %0d", phase, index, value, expected[index]));
    end
  endtask

  task automatic wait_idle();
    int wait_cycles;
    wait_cycles = 0;
    while ((send_queue.size() > 0 || offered_valid || open_count > 0 || vtep_pending.size() > 0
            || seg_pending.size() > 0) && wait_cycles < 20 * TIMEOUT) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    check(open_count == 0 && send_queue.size() == 0, $sformatf("traffic did not drain, %0d open", open_count));
    check(copy_expected.size() == 0, $sformatf("%0d copies missing", copy_expected.size()));
    copy_expected.delete();
    repeat (4) @(negedge core_clk);
  endtask

  function automatic logic [23:0] pick_vni();
    if ($urandom_range(9) == 0) begin
      return vni_absent[$urandom_range(vni_absent.size() - 1)];
    end
    return vni_keys[$urandom_range(vni_keys.size() - 1)];
  endfunction

  function automatic logic [31:0] pick_source();
    if ($urandom_range(9) == 0) begin
      return $urandom;
    end
    return sources[$urandom_range(sources.size() - 1)];
  endfunction

  function automatic packet_t random_packet();
    int tags;
    fault_t fault;
    tags = $urandom_range(2);
    fault = FAULT_NONE;
    if ($urandom_range(7) == 0) begin
      fault = fault_t'($urandom_range(9, 1));
      if (fault == FAULT_THREE_TAGS) begin
        tags = 2;
      end
    end
    return build_packet(tags, $urandom_range(15, 5), fault, pick_vni(), pick_source());
  endfunction

  task automatic reset_model();
    packets.delete();
    send_queue.delete();
    offered_valid = 1'b0;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      owner[ctx] = -1;
    end
    next_ctx = 0;
    next_release = 0;
    open_count = 0;
    accepted_count = 0;
    malformed_count = 0;
    vni_miss_count = 0;
    vtep_miss_count = 0;
    vtep_pending.delete();
    seg_pending.delete();
    vtep_outstanding = 0;
    seg_outstanding = 0;
    vtep_rsp_valid <= 1'b0;
    seg_rsp_valid <= 1'b0;
    copy_expected.delete();
    copy_count = 0;
    sh_drop_count = 0;
    df_drop_count = 0;
    bound_count = 0;
  endtask

  // tables
  task automatic build_tables();
    logic [63:0] entry;
    logic [23:0] vni;
    logic [31:0] source;
    logic [31:0] hash;
    bit placed;

    build_flood_lists();
    for (int way = 0; way < 4; way++) begin
      for (int bucket = 0; bucket < 256; bucket++) begin
        vni_rows[way][bucket] = '0;
      end
    end
    for (int index = 0; index < 8; index++) begin
      stash_model[index] = '0;
    end

    while (vni_keys.size() < 96) begin
      vni = 24'($urandom);
      if (vni_expect(vni) == '0 && vni != '0) begin
        entry = vni_entry(1'b1, vni);
        // random entries use half the stash, the rest is kept for the overlap cases
        if ($urandom_range(9) == 0 && stash_model[3] == '0) begin
          placed = stash_place(entry);
        end else begin
          placed = vni_place($urandom_range(3), entry);
        end
        if (placed) begin
          vni_keys.push_back(vni);
        end
      end
    end

    // overlapping entries: lower way, then lower entry, then the stash
    vni = 24'h123456;
    void'(vni_place(2, vni_entry(1'b1, vni)));
    void'(vni_place(1, vni_entry(1'b1, vni)));
    void'(stash_place(vni_entry(1'b1, vni)));
    vni_keys.push_back(vni);
    vni = 24'habcdef;
    void'(vni_place(3, vni_entry(1'b1, vni)));
    void'(vni_place(0, vni_entry(1'b1, vni)));
    void'(vni_place(0, vni_entry(1'b1, vni)));
    vni_keys.push_back(vni);
    vni = 24'h000001;
    void'(stash_place(vni_entry(1'b1, vni)));
    void'(stash_place(vni_entry(1'b1, vni)));
    vni_keys.push_back(vni);
    vni = 24'hffffff;
    void'(vni_place(1, vni_entry(1'b0, vni)));
    void'(stash_place(vni_entry(1'b0, vni)));
    vni_absent.push_back(vni);
    // a looping list and a list of one passing copy
    do begin
      loop_vni = 24'($urandom);
      entry = vni_entry(1'b1, loop_vni);
      entry[VNI_HEAD_LSB +: 9] = 9'(LOOP_NODE);
      entry[VNI_LIST] = 1'b1;
    end while (vni_expect(loop_vni) != '0 || !vni_place($urandom_range(3), entry));
    do begin
      fill_vni = 24'($urandom);
      entry = vni_entry(1'b1, fill_vni);
      entry[VNI_HEAD_LSB +: 9] = 9'(fill_node);
      entry[VNI_LIST] = 1'b1;
    end while (vni_expect(fill_vni) != '0 || !vni_place($urandom_range(3), entry));
    while (vni_absent.size() < 8) begin
      vni = 24'($urandom);
      if (vni_expect(vni) == '0) begin
        vni_absent.push_back(vni);
      end
    end

    for (int index = 0; index < 128; index++) begin
      displacement[index] = 8'($urandom);
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 256; row++) begin
        vtep_rows[bank][row] = '0;
      end
    end
    for (int segment = 0; segment < 256; segment++) begin
      segment_table[segment] = SEG_RSP_W'({$urandom, $urandom, $urandom, $urandom, $urandom});
    end

    while (sources.size() < 48) begin
      source = $urandom;
      hash = vtep_hash(source);
      if (vtep_place(vtep_entry(1'b1, hash, 8'($urandom_range(255, 1))), hash, $urandom_range(1))) begin
        sources.push_back(source);
      end
    end

    segment_table[FILL_SEGMENT][FILL_PORT] = 1'b0;
    do begin
      fill_source = $urandom;
      hash = vtep_hash(fill_source);
    end while (!vtep_place(vtep_entry(1'b1, hash, FILL_SEGMENT), hash, $urandom_range(1)));

    // both entries match: entry 0 wins
    source = 32'hc0a80101;
    hash = vtep_hash(source);
    void'(vtep_place(vtep_entry(1'b1, hash, 8'd17), hash, 0));
    void'(vtep_place(vtep_entry(1'b1, hash, 8'd34), hash, 1));
    sources.push_back(source);
    // an invalid entry with the right tag misses
    source = 32'h0a000001;
    hash = vtep_hash(source);
    void'(vtep_place(vtep_entry(1'b0, hash, 8'd51), hash, 1));
    sources.push_back(source);
  endtask

  task automatic load_tables();
    logic [127:0] node;
    int writes_before;

    writes_before = bucket_writes;
    for (int way = 0; way < 4; way++) begin
      for (int bucket = 0; bucket < 256; bucket++) begin
        table_write(TBL_VNI, {2'(way), 8'(bucket)}, vni_rows[way][bucket]);
      end
    end
    check(bucket_writes - writes_before == 1024, "bucket writes do not reach the table once each");
    for (int index = 0; index < 8; index++) begin
      table_write(TBL_STASH, 10'(index), {64'($urandom), stash_model[index]});
    end
    for (int index = 0; index < 512; index++) begin
      flood_write_t flood;
      flood.node = 9'(index);
      flood.data = node_model[index];
      flood_expected.push_back(flood);
      table_write(TBL_FLOOD, {1'b0, flood.node}, flood.data);
    end
    check(flood_expected.size() == 0, "flood writes not forwarded");
  endtask

  // sequences
  task automatic run_directed();
    fault_t fault;
    exact_mode = 1'b1;
    for (int tags = 0; tags < 3; tags++) begin
      for (int ihl = 5; ihl <= 15; ihl++) begin
        send_queue.push_back(build_packet(tags, ihl, FAULT_NONE, pick_vni(), pick_source()));
        wait_idle();
      end
    end
    for (int index = 1; index <= 9; index++) begin
      fault = fault_t'(index);
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        send_queue.push_back(build_packet(fault == FAULT_THREE_TAGS ? 2 : repeat_index % 3,
                                          repeat_index == 3 ? 15 : $urandom_range(15, 5),
                                          fault, pick_vni(), pick_source()));
      end
      wait_idle();
    end
    // largest offset, and a total length that reads as a tag type
    send_queue.push_back(build_packet(2, 15, FAULT_NONE, vni_keys[0], sources[0]));
    for (int tags = 0; tags < 3; tags++) begin
      send_queue.push_back(build_packet(tags, 5 + tags, FAULT_NONE, pick_vni(), pick_source(), 1'b1));
    end
    foreach (vni_keys[index]) begin
      send_queue.push_back(build_packet(index % 3, 5 + index % 11, FAULT_NONE, vni_keys[index], pick_source()));
    end
    send_queue.push_back(build_packet(0, 5, FAULT_NONE, loop_vni, sources[2]));
    foreach (vni_absent[index]) begin
      send_queue.push_back(build_packet(1, 7, FAULT_NONE, vni_absent[index], pick_source()));
    end
    foreach (sources[index]) begin
      send_queue.push_back(build_packet(0, 5, FAULT_NONE, pick_vni(), sources[index]));
    end
    wait_idle();
  endtask

  task automatic run_random(input int count, input int percent, input int delay);
    exact_mode = delay == 0;
    extra_delay = delay;
    offer_percent = percent;
    copy_ready_percent = percent;
    for (int index = 0; index < count; index++) begin
      send_queue.push_back(random_packet());
    end
    wait_idle();
    extra_delay = 0;
    offer_percent = 100;
    copy_ready_percent = 100;
    exact_mode = 1'b1;
  endtask

  // a bucket write in traffic holds back one acceptance
  task automatic run_table_write_in_traffic();
    logic [23:0] vni;
    logic [63:0] entry;
    int way;
    logic [7:0] bucket;
    logic [127:0] row;
    int writes_before;
    int stall_cycles;

    do begin
      vni = 24'($urandom);
      way = $urandom_range(3);
      bucket = vni_hash(vni, way);
    end while (vni_expect(vni) != '0 || vni_rows[way][bucket][127:64] != '0);
    entry = vni_entry(1'b1, vni);
    entry[VNI_LIST] = 1'b1;
    row = vni_rows[way][bucket];
    row[127:64] = entry;

    for (int index = 0; index < 60; index++) begin
      send_queue.push_back(random_packet());
    end
    repeat (20) @(negedge core_clk);
    writes_before = bucket_writes;
    table_write(TBL_VNI, {2'(way), bucket}, row);
    check(bucket_writes == writes_before + 1, "bucket write in traffic");
    vni_rows[way][bucket] = row;
    wait_idle();

    send_queue.push_back(build_packet(1, 9, FAULT_NONE, vni, pick_source()));
    wait_idle();
    check(packets[packets.size() - 1].vni_hit, "entry written in traffic not found");
  endtask

  // a fill packet retires when its single copy is taken
  task automatic hold_releases();
    copy_ready_random = 1'b0;
    cp_ready = 1'b0;
  endtask

  task automatic release_one();
    cp_ready = 1'b1;
    while (!cp_valid) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    cp_ready = 1'b0;
  endtask

  task automatic release_all();
    copy_ready_random = 1'b1;
    cp_ready = 1'b1;
  endtask

  // fill every context, then the drain marker
  task automatic run_fill_and_drain();
    int marked;
    int releases_before;
    int wait_cycles;
    logic [31:0] unused;

    hold_releases();
    for (int index = 0; index < CONTEXTS + 4; index++) begin
      send_queue.push_back(build_packet($urandom_range(2), $urandom_range(15, 5), FAULT_NONE, fill_vni, fill_source));
    end
    repeat (CONTEXTS + 30) @(negedge core_clk);
    check(open_count == CONTEXTS, $sformatf("%0d contexts open, expected all", open_count));
    check(!hdr_ready && offered_valid, "hdr_ready with every context open");

    table_command(TBL_COMMAND, 10'h200, '0, unused);
    check(!tbl_drained, "tbl_drained high after the marker");
    marked = open_count;
    releases_before = release_count;

    release_one();
    wait_cycles = 0;
    while (release_count == releases_before && wait_cycles < 100) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    check(hdr_ready && last_release_cycle == cycle - 1,
          $sformatf("hdr_ready %0b, release at %0d, now %0d", hdr_ready, last_release_cycle, cycle));
    @(negedge core_clk);
    check(!hdr_ready, "hdr_ready after the freed context was taken");

    release_all();
    wait_cycles = 0;
    while (release_count - releases_before < marked && wait_cycles < 500) begin
      check(!tbl_drained, "tbl_drained before every marked context retired");
      @(negedge core_clk);
      wait_cycles++;
    end
    check(tbl_drained && last_release_cycle == cycle - 1, "tbl_drained not raised by the last marked release");
    wait_idle();
    check(tbl_drained, "tbl_drained low when idle");
  endtask

  // core reset in mid-traffic
  task automatic run_reset_in_traffic();
    int wait_cycles;
    logic [31:0] value;

    extra_delay = 6;
    exact_mode = 1'b0;
    for (int index = 0; index < 200; index++) begin
      send_queue.push_back(random_packet());
    end
    repeat (60) @(negedge core_clk);
    check(open_count > 0, "no traffic in flight at reset");

    #(HALF_PERIOD / 2);
    core_rst_n = 1'b0;
    #1;
    check(!hdr_ready, "hdr_ready high after reset asserted");
    @(negedge core_clk);
    reset_model();
    release_all();
    extra_delay = 0;
    exact_mode = 1'b1;
    repeat (5) @(negedge core_clk);
    check(!hdr_ready && !vtep_req_valid && !seg_req_valid && !tbl_done, "outputs active in reset");

    // offer a header across the release of reset
    send_queue.push_back(build_packet(1, 6, FAULT_NONE, vni_keys[1], sources[1]));
    #(HALF_PERIOD / 2);
    core_rst_n = 1'b1;
    wait_cycles = 0;
    while (!dut.port_open && wait_cycles < 20) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    check(hdr_ready && hdr_valid, "header not taken in the first cycle after reset");

    // a command in the first cycle after reset
    table_command(TBL_COMMAND, 10'd1, '0, value);
    check(value == 32'd0, $sformatf("malformed counter %0d after reset", value));
    wait_idle();
    check(tbl_drained, "tbl_drained low after reset");

    // tables survive a core reset
    foreach (vni_keys[index]) begin
      send_queue.push_back(build_packet(2, 5 + index % 11, FAULT_NONE, vni_keys[index], pick_source()));
    end
    wait_idle();
  endtask

  // bench start
  initial begin
    logic [31:0] value;

    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      owner[ctx] = -1;
    end

    // hashes against values computed apart from the package
    check(vni_hash(24'h123456, 0) == 8'hd3 && vni_hash(24'h123456, 1) == 8'h48
          && vni_hash(24'h123456, 2) == 8'h67 && vni_hash(24'h123456, 3) == 8'h87, "vni hash of 123456");
    check(vni_hash(24'habcdef, 0) == 8'h50 && vni_hash(24'habcdef, 3) == 8'hff, "vni hash of abcdef");
    check(vtep_hash(32'hc0a80101) == 32'hd18069e5 && vtep_hash(32'hdeadbeef) == 32'h477d20b7, "vtep hash");

    repeat (3) @(negedge core_clk);
    check(!hdr_ready, "hdr_ready in reset");
    core_rst_n = 1'b1;
    repeat (6) @(negedge core_clk);
    check(!$isunknown({hdr_ready, cp_valid, vtep_req_valid, seg_req_valid, tbl_done, tbl_drained, scan_out}),
          "control output unknown after reset");
    check(hdr_ready && tbl_drained && !tbl_done, "state after reset");
    check(scan_out == '0, "scan_out");

    build_tables();
    load_tables();
    check_counters("after load");
    $display("tables loaded at cycle %0d", cycle);

    run_directed();
    $display("directed headers done at cycle %0d, %0d accepted", cycle, accepted_count);
    run_random(400, 100, 0);
    $display("back-to-back headers done at cycle %0d, %0d accepted", cycle, accepted_count);
    run_table_write_in_traffic();
    run_random(500, 70, 14);
    run_random(300, 100, 40);
    $display("headers with contention done at cycle %0d, %0d accepted", cycle, accepted_count);
    run_fill_and_drain();
    check_counters("after traffic");
    run_reset_in_traffic();
    check_counters("after reset");

    $display("most requests queued %0d, most outstanding %0d, copies %0d", most_queued, most_outstanding, copies_seen);
    $display("checks: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "mre_slice_front_tb failed");
    end
    $finish;
  end

  initial begin
    #(HALF_PERIOD * 2 * 400000);
    $fatal(1, "mre_slice_front_tb timed out");
  end

endmodule
