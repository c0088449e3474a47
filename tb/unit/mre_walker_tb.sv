module mre_walker_tb #(
  parameter int CONTEXTS = 16
);

  import mre_pkg::*;

  localparam int MAX_PACKETS = 8192;

  typedef struct {
    bit         malformed;
    bit         vni_hit;
    bit         list;
    bit [8:0]   head;
    bit [15:0]  bd;
    bit         vtep_hit;
    bit [63:0]  local_ports;
    bit [63:0]  df_ports;
    bit [23:0]  label;
    bit [47:0]  meta;
    bit [6:0]   valid_bytes;
    bit [21:0]  tag;
    bit [511:0] hdr;
  } packet_t;

  typedef struct {
    bit [127:0] desc;
    bit [511:0] hdr;
    int         id;
  } copy_t;

  typedef struct {
    int node;
    bit [127:0] data;
  } table_write_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst_clear = 1'b1;
  logic port_open;

  initial begin
    forever begin
      #5 clk = !clk;
    end
  end

  assign port_open = !rst_clear;

  // front-side drive
  logic         alloc_valid = 1'b0;
  logic [4:0]   alloc_ctx = '0;
  logic         alloc_malformed = 1'b0;
  logic [47:0]  alloc_meta = '0;
  logic [6:0]   alloc_valid_bytes = '0;
  logic [21:0]  alloc_tag = '0;
  logic         vni_valid = 1'b0;
  logic [4:0]   vni_ctx = '0;
  logic         vni_hit = 1'b0;
  logic         vni_list = 1'b0;
  logic [8:0]   vni_head = '0;
  logic [15:0]  vni_bd = '0;
  logic         vtep_valid = 1'b0;
  logic [4:0]   vtep_ctx = '0;
  logic         vtep_hit = 1'b0;
  logic         seg_valid = 1'b0;
  logic [4:0]   seg_ctx = '0;
  logic [63:0]  seg_local_ports = '0;
  logic [63:0]  seg_df_ports = '0;
  logic [23:0]  seg_label = '0;
  logic         hb_wr_valid = 1'b0;
  logic [4:0]   hb_wr_ctx = '0;
  logic [511:0] hb_wr_data = '0;
  logic         fl_wr_valid = 1'b0;
  logic [8:0]   fl_wr_node = '0;
  logic [127:0] fl_wr_data = '0;
  logic         cp_ready = 1'b0;
  logic [4:0]   tag_ctx = '0;

  // between the two units
  logic        release_valid;
  logic [4:0]  release_ctx;
  logic [4:0]  rda_ctx;
  logic        rda_vni_known;
  logic        rda_malformed;
  logic        rda_vni_hit;
  logic        rda_list;
  logic [8:0]  rda_head;
  logic [4:0]  rdb_ctx;
  logic        rdb_done;
  logic        rdb_malformed;
  logic        rdb_vni_hit;
  logic        rdb_list;
  logic [8:0]  rdb_head;
  logic [15:0] rdb_bd;
  logic        rdb_vtep_hit;
  logic [63:0] rdb_local_ports;
  logic [63:0] rdb_df_ports;
  logic [23:0] rdb_label;
  logic [47:0] rdb_meta;
  logic [6:0]  rdb_valid_bytes;
  logic [21:0] tag_data;

  // walker outputs
  logic         fl_wr_done;
  logic         cp_valid;
  logic [511:0] cp_hdr;
  logic [127:0] cp_desc;
  logic         ev_copy;
  logic [2:0]   ev_sh_drops;
  logic [2:0]   ev_df_drops;
  logic         ev_walk_bound;

  mre_context_file #(
    .CONTEXTS(CONTEXTS)
  ) u_context_file (
    .clk(clk),
    .rst_clear(rst_clear),
    .scan_en(1'b0),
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

  mre_walker #(
    .CONTEXTS(CONTEXTS)
  ) u_walker (
    .clk(clk),
    .rst_clear(rst_clear),
    .scan_en(1'b0),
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

  // context status probes
  logic [CONTEXTS-1:0] status_known;
  logic [CONTEXTS-1:0] status_done;

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_probe
    assign status_known[entry] = u_context_file.g_entry[entry].vni_known;
    assign status_done[entry] = u_context_file.g_entry[entry].done;
  end

  // flood table mirror and node allocation
  bit [127:0] flood [512];
  int         next_free_node = 0;

  // packets and their bookkeeping, by packet id
  packet_t packets [MAX_PACKETS];
  int      packet_count = 0;
  int      accept_cycle [MAX_PACKETS];
  int      context_of [MAX_PACKETS];
  int      copies_expected [MAX_PACKETS];
  int      copies_seen [MAX_PACKETS];
  int      last_accept [MAX_PACKETS];
  int      first_valid [MAX_PACKETS];
  int      done_cycle [MAX_PACKETS];
  int      release_cycle [MAX_PACKETS];

  // front model state
  int      source [$];
  bit      source_hold = 1'b0;
  int      cycle = 0;
  bit      hdr_ready = 1'b0;
  int      occupancy = 0;
  int      alloc_pointer = 0;
  int      open_packets [$];
  int      accepted_at [int];
  int      vtep_due [$];
  int      vtep_id [$];
  int      seg_due [$];
  int      seg_id [$];
  int      lookup_extra = 0;
  copy_t   expected [$];
  int      ready_mode = 0;
  int      ready_percent = 100;
  int      stall_left = 0;

  // table writes
  table_write_t write_queue [$];
  bit      write_busy = 1'b0;
  int      write_issue_cycle = 0;
  int      rewrite_period = 0;
  int      rewrite_nodes [$];

  // totals
  int expected_sh = 0;
  int expected_df = 0;
  int expected_bound = 0;
  int seen_copy_events = 0;
  int seen_sh = 0;
  int seen_df = 0;
  int seen_bound = 0;
  int copies_accepted = 0;
  int errors = 0;
  int checks_passed = 0;
  int checks_failed = 0;
  int copy_cycles [$];

  // the header buffer is read once for every copy entry, as it is pushed
  int header_reads = 0;
  int copy_pushes = 0;

  always @(posedge clk) begin
    if (!rst_clear) begin
      if (u_walker.header_read_valid) begin
        header_reads++;
      end
      if (u_walker.u_copy_output.push_valid && u_walker.u_copy_output.push_copy) begin
        copy_pushes++;
        if (!u_walker.header_read_valid || u_walker.header_read_ctx != u_walker.u_copy_output.push_ctx) begin
          report($sformatf("cycle %0d: copy entry pushed without its header read", cycle));
        end
      end
    end
  end

  // output hold check
  bit         held = 1'b0;
  bit [127:0] held_desc;
  bit [511:0] held_hdr;

  function automatic void report(string message);
    if (errors < 20) begin
      $display("ERROR %s", message);
    end
    errors++;
  endfunction

  function automatic bit [28:0] member(bit valid, bit multihomed, int port, int nexthop);
    return {valid, multihomed, 6'(port), 21'(nexthop)};
  endfunction

  function automatic bit [127:0] make_node(bit [28:0] m0, bit [28:0] m1, bit [28:0] m2,
                                           bit [28:0] m3, int next, bit last);
    bit [127:0] value;
    value = '0;
    value[28:0] = m0;
    value[57:29] = m1;
    value[86:58] = m2;
    value[115:87] = m3;
    value[124:116] = 9'(next);
    value[125] = last;
    return value;
  endfunction

  function automatic bit [28:0] random_member();
    return {($urandom_range(0, 9) < 8) ? 1'b1 : 1'b0, 1'($urandom), 6'($urandom), 21'($urandom)};
  endfunction

  function automatic int new_node();
    int node;
    node = next_free_node;
    next_free_node++;
    if (next_free_node > 512) begin
      $fatal(1, "flood table exhausted");
    end
    return node;
  endfunction

  task automatic write_node(int node, bit [127:0] data);
    table_write_t request;
    request.node = node;
    request.data = data;
    flood[node] = data;
    write_queue.push_back(request);
  endtask

  // reference walk
  task automatic model_walk(int id);
    packet_t packet;
    int      node;
    bit [127:0] data;
    bit      final_node;
    int      last_pass;
    bit [28:0] m;
    bit      is_local;
    bit      is_df;
    bit [3:0] pass;
    copy_t   copy;
    packet = packets[id];
    copies_expected[id] = 0;
    if (packet.malformed || !packet.vni_hit || !packet.list) begin
      return;
    end
    node = int'(packet.head);
    for (int count = 1; count <= 512; count++) begin
      data = flood[node];
      final_node = data[125] || (count == 512);
      pass = '0;
      last_pass = -1;
      for (int index = 0; index < 4; index++) begin
        m = data[29*index +: 29];
        is_local = packet.local_ports[m[26:21]];
        is_df = packet.df_ports[m[26:21]];
        if (m[28] && is_local) begin
          expected_sh++;
        end else if (m[28] && m[27] && !is_df) begin
          expected_df++;
        end else if (m[28]) begin
          pass[index] = 1'b1;
          last_pass = index;
        end
      end
      for (int index = 0; index < 4; index++) begin
        if (pass[index]) begin
          m = data[29*index +: 29];
          copy.id = id;
          copy.hdr = packet.hdr;
          copy.desc = {packet.meta, 3'd0, packet.label, packet.bd, packet.valid_bytes,
                       packet.vtep_hit, final_node && (index == last_pass), m[27], m[26:21], m[20:0]};
          expected.push_back(copy);
          copies_expected[id]++;
        end
      end
      if (count == 512 && !data[125]) begin
        expected_bound++;
      end
      if (final_node) begin
        break;
      end
      node = int'(data[124:116]);
    end
  endtask

  function automatic packet_t base_packet(int head);
    packet_t packet;
    packet.malformed = 1'b0;
    packet.vni_hit = 1'b1;
    packet.list = 1'b1;
    packet.head = 9'(head);
    packet.bd = 16'($urandom);
    packet.vtep_hit = 1'($urandom);
    // ports 60 to 63 are split-horizon, 48 to 55 lack the DF role
    packet.local_ports = 64'hF000_0000_0000_0000;
    packet.df_ports = 64'hFF00_FFFF_FFFF_FFFF;
    packet.label = 24'($urandom);
    packet.meta = {16'($urandom), 32'($urandom)};
    packet.valid_bytes = 7'($urandom_range(30, 64));
    packet.tag = 22'($urandom);
    for (int word = 0; word < 16; word++) begin
      packet.hdr[32*word +: 32] = $urandom;
    end
    return packet;
  endfunction

  function automatic void send(packet_t packet);
    packets[packet_count] = packet;
    source.push_back(packet_count);
    packet_count++;
  endfunction

  // front model and monitors
  always @(posedge clk) begin
    int id;
    int next;
    cycle <= cycle + 1;

    if (rst_clear) begin
      alloc_valid <= 1'b0;
      vni_valid <= 1'b0;
      vtep_valid <= 1'b0;
      seg_valid <= 1'b0;
      hb_wr_valid <= 1'b0;
      fl_wr_valid <= 1'b0;
      hdr_ready <= 1'b0;
      if (cp_valid) begin
        report("cp_valid during clear");
      end
    end else begin
      if ($isunknown({cp_valid, release_valid, fl_wr_done, ev_copy, ev_sh_drops, ev_df_drops,
                      ev_walk_bound})) begin
        report($sformatf("cycle %0d: unknown control output", cycle));
      end

      // copies
      if (cp_valid && expected.size() != 0 && first_valid[expected[0].id] < 0) begin
        first_valid[expected[0].id] = cycle;
      end
      if (cp_valid && cp_ready) begin
        copy_t want;
        copy_cycles.push_back(cycle);
        if (expected.size() == 0) begin
          report($sformatf("cycle %0d: unexpected copy", cycle));
        end else begin
          want = expected.pop_front();
          if (cp_desc !== want.desc || cp_hdr !== want.hdr) begin
            report($sformatf("cycle %0d: copy of packet %0d differs: desc %h, expected %h", cycle, want.id,
                   cp_desc, want.desc));
          end
          copies_seen[want.id]++;
          last_accept[want.id] = cycle;
          copies_accepted++;
        end
      end
      if (held && (!cp_valid || cp_desc != held_desc || cp_hdr != held_hdr)) begin
        report($sformatf("cycle %0d: copy changed while not accepted", cycle));
      end
      held = cp_valid && !cp_ready;
      held_desc = cp_desc;
      held_hdr = cp_hdr;

      // releases, in order and never early
      if (release_valid) begin
        if (open_packets.size() == 0) begin
          report($sformatf("cycle %0d: release with no open context", cycle));
        end else begin
          id = open_packets.pop_front();
          release_cycle[id] = cycle;
          if (release_ctx !== 5'(context_of[id])) begin
            report($sformatf("cycle %0d: released context %0d, expected %0d", cycle, release_ctx, context_of[id]));
          end
          if (copies_seen[id] != copies_expected[id]) begin
            report($sformatf("cycle %0d: packet %0d released after %0d of %0d copies", cycle, id,
                   copies_seen[id], copies_expected[id]));
          end
          if (done_cycle[id] < 0 || done_cycle[id] >= cycle) begin
            report($sformatf("cycle %0d: packet %0d released before its lookups returned", cycle, id));
          end
          if (copies_expected[id] > 0 && last_accept[id] >= cycle) begin
            report($sformatf("cycle %0d: packet %0d released before its last copy", cycle, id));
          end
          occupancy--;
        end
      end

      // events
      seen_copy_events += int'(ev_copy);
      seen_sh += int'(ev_sh_drops);
      seen_df += int'(ev_df_drops);
      seen_bound += int'(ev_walk_bound);

      // header acceptance
      if (hdr_ready && !source_hold && source.size() != 0) begin
        id = source.pop_front();
        accept_cycle[id] = cycle;
        context_of[id] = alloc_pointer;
        copies_seen[id] = 0;
        last_accept[id] = -1;
        first_valid[id] = -1;
        done_cycle[id] = -1;
        release_cycle[id] = -1;
        alloc_pointer = (alloc_pointer + 1) % CONTEXTS;
        occupancy++;
        open_packets.push_back(id);
        accepted_at[cycle] = id;
        model_walk(id);
      end
      hdr_ready <= occupancy < CONTEXTS;

      // writes for the next cycle
      next = cycle + 1;
      alloc_valid <= 1'b0;
      hb_wr_valid <= 1'b0;
      vni_valid <= 1'b0;
      vtep_valid <= 1'b0;
      seg_valid <= 1'b0;
      if (accepted_at.exists(next - 2)) begin
        id = accepted_at[next - 2];
        alloc_valid <= 1'b1;
        alloc_ctx <= 5'(context_of[id]);
        alloc_malformed <= packets[id].malformed;
        alloc_meta <= packets[id].meta;
        alloc_valid_bytes <= packets[id].valid_bytes;
        alloc_tag <= packets[id].tag;
        hb_wr_valid <= 1'b1;
        hb_wr_ctx <= 5'(context_of[id]);
        hb_wr_data <= packets[id].hdr;
        if (packets[id].malformed) begin
          done_cycle[id] = next;
        end
      end
      if (accepted_at.exists(next - 5) && !packets[accepted_at[next - 5]].malformed) begin
        id = accepted_at[next - 5];
        vni_valid <= 1'b1;
        vni_ctx <= 5'(context_of[id]);
        vni_hit <= packets[id].vni_hit;
        vni_list <= packets[id].list;
        vni_head <= packets[id].head;
        vni_bd <= packets[id].bd;
        vtep_due.push_back(next + 4 + $urandom_range(0, lookup_extra));
        vtep_id.push_back(id);
      end
      for (int index = 0; index < vtep_due.size(); index++) begin
        if (vtep_due[index] <= next) begin
          id = vtep_id[index];
          vtep_valid <= 1'b1;
          vtep_ctx <= 5'(context_of[id]);
          vtep_hit <= packets[id].vtep_hit;
          tag_ctx <= 5'(context_of[id]);
          seg_due.push_back(next + 6 + $urandom_range(0, lookup_extra));
          seg_id.push_back(id);
          vtep_due.delete(index);
          vtep_id.delete(index);
          break;
        end
      end
      for (int index = 0; index < seg_due.size(); index++) begin
        if (seg_due[index] <= next) begin
          id = seg_id[index];
          seg_valid <= 1'b1;
          seg_ctx <= 5'(context_of[id]);
          seg_local_ports <= packets[id].local_ports;
          seg_df_ports <= packets[id].df_ports;
          seg_label <= packets[id].label;
          done_cycle[id] = next;
          seg_due.delete(index);
          seg_id.delete(index);
          break;
        end
      end

      // table writes, one at a time
      fl_wr_valid <= 1'b0;
      if (write_busy) begin
        if (fl_wr_done) begin
          write_busy = 1'b0;
          if (cycle != write_issue_cycle + 1) begin
            report($sformatf("cycle %0d: write done late", cycle));
          end
        end
      end else if (fl_wr_done) begin
        report($sformatf("cycle %0d: write done without a write", cycle));
      end
      // rewrites with unchanged data only take the port from the walk
      if (!write_busy && rewrite_period != 0 && rewrite_nodes.size() != 0
          && $urandom_range(1, rewrite_period) == 1 && write_queue.size() == 0) begin
        id = rewrite_nodes[$urandom_range(0, rewrite_nodes.size() - 1)];
        write_node(id, flood[id]);
      end
      if (!write_busy && write_queue.size() != 0) begin
        table_write_t request;
        request = write_queue.pop_front();
        fl_wr_valid <= 1'b1;
        fl_wr_node <= 9'(request.node);
        fl_wr_data <= request.data;
        write_busy = 1'b1;
        write_issue_cycle = next;
      end

      // copy port ready
      if (ready_mode == 0) begin
        cp_ready <= 1'b1;
      end else begin
        if (stall_left > 0) begin
          stall_left--;
          cp_ready <= 1'b0;
        end else begin
          if (ready_mode == 2 && $urandom_range(0, 99) == 0) begin
            stall_left = $urandom_range(10, 40);
          end
          cp_ready <= $urandom_range(1, 100) <= ready_percent;
        end
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle == 200000) begin
      $display("mre_walker_tb: %0d passed, %0d failed", checks_passed, checks_failed + 1);
      $fatal(1, "mre_walker_tb stopped by the watchdog");
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_writes();
    int start;
    start = cycle;
    while ((write_queue.size() != 0 || write_busy) && cycle - start < 2000) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle(string name, int limit);
    int start;
    start = cycle;
    while (source.size() != 0 || open_packets.size() != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        report($sformatf("%s: timeout with %0d packets open, %0d copies pending", name, open_packets.size(),
               expected.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic check(string name, bit condition, string detail);
    if (condition && errors == 0) begin
      checks_passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      checks_failed++;
      $display("FAIL %s %s (%0d errors)", name, detail, errors);
    end
    errors = 0;
  endtask

  function automatic bit totals_match();
    bit match;
    match = (seen_sh == expected_sh) && (seen_df == expected_df) && (seen_bound == expected_bound)
            && (seen_copy_events == copies_accepted) && (expected.size() == 0);
    if (!match) begin
      $display("totals: sh %0d/%0d df %0d/%0d bound %0d/%0d copy events %0d/%0d left %0d",
               seen_sh, expected_sh, seen_df, expected_df, seen_bound, expected_bound,
               seen_copy_events, copies_accepted, expected.size());
    end
    return match;
  endfunction

  // scenarios
  int one_copy_heads [$];
  int two_copy_heads [$];
  int random_heads [$];

  initial begin
    int first;
    real interval;
    int residence_max;
    int latency_max;
    int window_copies;
    int window_start;
    int window_end;
    int loop_pass;
    int loop_drop;
    int drop_one;
    int drop_chain;
    int trailing;
    int mixed;
    int bound_cycles;
    packet_t packet;

    // start from zero rows
    for (int row = 0; row < 256; row++) begin
      u_walker.u_flood_list.u_even.u_macro.rows[row] = '0;
      u_walker.u_flood_list.u_odd.u_macro.rows[row] = '0;
    end

    wait_cycles(4);
    rst_clear = 1'b0;
    wait_cycles(2);

    // one-member lists
    for (int index = 0; index < 32; index++) begin
      int node;
      node = new_node();
      write_node(node, make_node(member(1, 0, $urandom_range(0, 47), $urandom), 0, 0, 0, 0, 1));
      one_copy_heads.push_back(node);
    end
    // two-member lists, every member passing
    for (int index = 0; index < 32; index++) begin
      int node;
      node = new_node();
      write_node(node, make_node(member(1, 0, $urandom_range(0, 47), $urandom),
                                 member(1, 1, $urandom_range(0, 47), $urandom), 0, 0, 0, 1));
      two_copy_heads.push_back(node);
    end
    wait_writes();

    // one copy a packet: start interval and residence
    for (int index = 0; index < 300; index++) begin
      send(base_packet(one_copy_heads[$urandom_range(0, 31)]));
    end
    first = packet_count - 300;
    wait_idle("one_copy", 5000);
    interval = real'(accept_cycle[first + 259] - accept_cycle[first + 60]) / 199.0;
    residence_max = 0;
    latency_max = 0;
    for (int id = first + 60; id < first + 260; id++) begin
      if (release_cycle[id] - accept_cycle[id] > residence_max) begin
        residence_max = release_cycle[id] - accept_cycle[id];
      end
      if (first_valid[id] - accept_cycle[id] > latency_max) begin
        latency_max = first_valid[id] - accept_cycle[id];
      end
    end
    check("one_copy", interval <= 24.0 / real'(CONTEXTS) && totals_match(),
          $sformatf("interval %0.3f residence %0d latency %0d", interval, residence_max, latency_max));

    // two members a node: a copy every cycle
    copy_cycles.delete();
    for (int index = 0; index < 300; index++) begin
      send(base_packet(two_copy_heads[$urandom_range(0, 31)]));
    end
    first = packet_count - 300;
    wait_idle("two_copy", 5000);
    window_start = copy_cycles[100];
    window_end = copy_cycles[499];
    window_copies = 0;
    foreach (copy_cycles[index]) begin
      if (copy_cycles[index] >= window_start && copy_cycles[index] <= window_end) begin
        window_copies++;
      end
    end
    interval = real'(accept_cycle[first + 249] - accept_cycle[first + 50]) / 199.0;
    // a copy every cycle needs a context back every 2 cycles
    check("two_copy", (CONTEXTS < 12 || window_copies == window_end - window_start + 1) && totals_match(),
          $sformatf("%0d copies in %0d cycles, packet interval %0.3f", window_copies,
                    window_end - window_start + 1, interval));

    // packets without a copy, and a list whose tail drops
    drop_one = new_node();
    write_node(drop_one, make_node(member(1, 0, 60, 1), member(1, 1, 50, 2), member(1, 0, 61, 3),
                                   member(0, 0, 1, 4), 0, 1));
    drop_chain = new_node();
    begin
      int second;
      int third;
      second = new_node();
      third = new_node();
      write_node(drop_chain, make_node(member(1, 0, 62, 5), 0, 0, 0, second, 0));
      write_node(second, make_node(member(1, 1, 51, 6), member(1, 0, 63, 7), 0, 0, third, 0));
      write_node(third, make_node(0, 0, 0, member(1, 1, 55, 8), 0, 1));
    end
    trailing = new_node();
    begin
      int tail;
      tail = new_node();
      write_node(trailing, make_node(member(1, 0, 3, 9), member(1, 0, 60, 10), 0, 0, tail, 0));
      write_node(tail, make_node(member(1, 1, 52, 11), 0, 0, 0, 0, 1));
    end
    mixed = new_node();
    write_node(mixed, make_node(member(0, 0, 4, 12), member(1, 1, 5, 13), member(1, 0, 61, 14),
                                member(1, 0, 6, 15), 0, 1));
    wait_writes();
    for (int index = 0; index < 120; index++) begin
      packet = base_packet(one_copy_heads[$urandom_range(0, 31)]);
      case (index % 8)
        0: packet.malformed = 1'b1;
        1: packet.vni_hit = 1'b0;
        2: packet.list = 1'b0;
        3: packet.head = 9'(drop_one);
        4: packet.head = 9'(drop_chain);
        5: packet.head = 9'(trailing);
        6: packet.head = 9'(mixed);
        default: ;
      endcase
      send(packet);
    end
    wait_idle("no_copy", 5000);
    check("no_copy", totals_match(), "malformed, VNI miss, empty list, dropped members");

    // a node that points to itself
    loop_pass = new_node();
    write_node(loop_pass, make_node(member(1, 0, 7, 16), member(1, 0, 62, 17), member(1, 1, 53, 18),
                                    member(0, 0, 8, 19), loop_pass, 0));
    loop_drop = new_node();
    write_node(loop_drop, make_node(member(1, 0, 60, 20), member(1, 1, 54, 21), 0, 0, loop_drop, 0));
    wait_writes();
    send(base_packet(loop_pass));
    send(base_packet(one_copy_heads[0]));
    send(base_packet(loop_drop));
    send(base_packet(one_copy_heads[1]));
    first = packet_count - 4;
    wait_idle("walk_bound", 10000);
    bound_cycles = release_cycle[first + 2] - release_cycle[first + 1];
    check("walk_bound", totals_match() && copies_expected[first] == 512 && seen_bound == 2,
          $sformatf("512 copies, %0d cycles for a walk of 512 dropped nodes", bound_cycles));

    // random lists with back-pressure, table writes and late lookups
    for (int list = 0; list < 40; list++) begin
      int length;
      int nodes [$];
      length = $urandom_range(1, 6);
      nodes.delete();
      for (int index = 0; index < length; index++) begin
        nodes.push_back(new_node());
      end
      for (int index = 0; index < length; index++) begin
        write_node(nodes[index], make_node(random_member(), random_member(), random_member(),
                                           random_member(),
                                           (index + 1 < length) ? nodes[index + 1] : $urandom_range(0, 511),
                                           index + 1 == length));
        rewrite_nodes.push_back(nodes[index]);
      end
      random_heads.push_back(nodes[0]);
    end
    wait_writes();
    ready_mode = 2;
    ready_percent = 60;
    lookup_extra = 8;
    rewrite_period = 12;
    for (int index = 0; index < 600; index++) begin
      packet = base_packet(random_heads[$urandom_range(0, random_heads.size() - 1)]);
      packet.local_ports = {$urandom, $urandom} & {$urandom, $urandom};
      packet.df_ports = {$urandom, $urandom} | {$urandom, $urandom};
      case ($urandom_range(0, 19))
        0: packet.malformed = 1'b1;
        1: packet.vni_hit = 1'b0;
        2: packet.list = 1'b0;
        3: packet.head = 9'(one_copy_heads[$urandom_range(0, 31)]);
        default: ;
      endcase
      if (index == 300) begin
        packet.head = 9'(loop_pass);
      end
      send(packet);
    end
    wait_idle("random", 40000);
    check("random", totals_match(), $sformatf("%0d copies under back-pressure", copies_accepted));

    // clear in mid-traffic
    for (int index = 0; index < 200; index++) begin
      send(base_packet(random_heads[$urandom_range(0, random_heads.size() - 1)]));
    end
    while (source.size() > 120 && cycle < 200000) begin
      @(negedge clk);
    end
    rst_clear = 1'b1;
    wait_cycles(1);
    source.delete();
    open_packets.delete();
    accepted_at.delete();
    vtep_due.delete();
    vtep_id.delete();
    seg_due.delete();
    seg_id.delete();
    expected.delete();
    write_queue.delete();
    write_busy = 1'b0;
    occupancy = 0;
    alloc_pointer = 0;
    held = 1'b0;
    wait_cycles(3);
    rst_clear = 1'b0;
    @(negedge clk);
    if (status_known != '0 || status_done != '0 || release_valid || cp_valid) begin
      report($sformatf("state left after the clear: known %h done %h", status_known, status_done));
    end
    expected_sh = 0;
    expected_df = 0;
    expected_bound = 0;
    seen_sh = 0;
    seen_df = 0;
    seen_bound = 0;
    seen_copy_events = 0;
    copies_accepted = 0;
    for (int index = 0; index < 200; index++) begin
      send(base_packet(random_heads[$urandom_range(0, random_heads.size() - 1)]));
    end
    wait_idle("clear", 20000);
    check("clear", totals_match(), "traffic after a clear in mid-traffic");

    $display("mre_walker_tb: %0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) begin
      $fatal(1, "mre_walker_tb failed");
    end
    $finish;
  end

endmodule
