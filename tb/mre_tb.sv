`timescale 1ns/1ps

module mre_tb;

  localparam bit [31:0] DEVICE_ID = 32'h4D52_4501;

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTEXTS = 16'h0001;
  localparam bit [15:0] REG_DRAINED = 16'h0002;
  localparam bit [15:0] REG_MARKER = 16'h0003;
  localparam bit [15:0] REG_STAGE = 16'h0008;
  localparam bit [15:0] REG_COMMIT = 16'h0010;
  localparam bit [15:0] REG_COUNT = 16'h0100;
  localparam bit [15:0] REG_DISP = 16'h0200;

  localparam int TABLE_VNI = 0;
  localparam int TABLE_STASH = 1;
  localparam int TABLE_FLOOD = 2;
  localparam int TABLE_VTEP = 3;
  localparam int TABLE_SEGMENT = 4;
  localparam int WRITE_DISP = 5;
  localparam int ALL = 4;

  localparam int COUNT_ACCEPTED = 0;
  localparam int COUNT_MALFORMED = 1;
  localparam int COUNT_VNI_MISS = 2;
  localparam int COUNT_VTEP_MISS = 3;
  localparam int COUNT_COPIES = 4;
  localparam int COUNT_SH_DROP = 5;
  localparam int COUNT_DF_DROP = 6;
  localparam int COUNT_WALK_BOUND = 7;

  localparam int WALK_BOUND = 512;
  localparam int FIRST_COPY_BOUND = 24;
  localparam int DROPPED_NODE_CYCLES = 1;
  localparam int WRITE_SWEEP_FIRST = 8;
  localparam int WRITE_SWEEP_LAST = 24;
  localparam int CHAIN_NODES = 24;
  localparam int CHAIN_GAP = 16;
  localparam real WATCHDOG_NS = 60000.0;
  localparam real REG_PERIOD_NS = 4.0;

  localparam bit [23:0] VNI_MASK [4][8] = '{
    '{24'hbe98f8, 24'h9439a8, 24'h89cb78, 24'h34916b, 24'h282187, 24'h0f7f6b, 24'haeb5da, 24'haef350},
    '{24'h5097f2, 24'h74d485, 24'h6cda17, 24'he77980, 24'h36e20b, 24'h8f31b0, 24'h9f3dec, 24'h7c7bdd},
    '{24'hfb1c1e, 24'h62e5e2, 24'h08802d, 24'hab04cb, 24'h7ccf92, 24'h50dbf5, 24'he45c22, 24'h6012d2},
    '{24'h7170af, 24'hfb0c3d, 24'hee25e3, 24'h17108a, 24'hcf59a9, 24'hb89ed4, 24'h2ae9c5, 24'h5b134c}
  };

  // malformed header kinds
  localparam int FAULT_NONE = 0;
  localparam int FAULT_ETHERTYPE = 1;
  localparam int FAULT_THIRD_TAG = 2;
  localparam int FAULT_VERSION = 3;
  localparam int FAULT_IHL = 4;
  localparam int FAULT_MORE_FRAGMENTS = 5;
  localparam int FAULT_FRAGMENT_OFFSET = 6;
  localparam int FAULT_PROTOCOL = 7;
  localparam int FAULT_UDP_PORT = 8;
  localparam int FAULT_VXLAN_FLAG = 9;
  localparam int FAULT_KINDS = 9;

  // clocks and resets
  real core_period_ns = 0.69;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // dut ports
  logic [3:0] hdr_valid = '0;
  wire [3:0] hdr_ready;
  logic [1023:0] hdr_data [4] = '{default: '0};
  logic [127:0] hdr_meta [4] = '{default: '0};
  wire [3:0] cp_valid;
  logic [3:0] cp_ready = '0;
  wire [511:0] cp_hdr [4];
  wire [127:0] cp_desc [4];

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [35:0] scan_out;

  mre_top dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .hdr0_valid(hdr_valid[0]),
    .hdr0_ready(hdr_ready[0]),
    .hdr0_data(hdr_data[0]),
    .hdr0_meta(hdr_meta[0]),
    .cp0_valid(cp_valid[0]),
    .cp0_ready(cp_ready[0]),
    .cp0_hdr(cp_hdr[0]),
    .cp0_desc(cp_desc[0]),
    .hdr1_valid(hdr_valid[1]),
    .hdr1_ready(hdr_ready[1]),
    .hdr1_data(hdr_data[1]),
    .hdr1_meta(hdr_meta[1]),
    .cp1_valid(cp_valid[1]),
    .cp1_ready(cp_ready[1]),
    .cp1_hdr(cp_hdr[1]),
    .cp1_desc(cp_desc[1]),
    .hdr2_valid(hdr_valid[2]),
    .hdr2_ready(hdr_ready[2]),
    .hdr2_data(hdr_data[2]),
    .hdr2_meta(hdr_meta[2]),
    .cp2_valid(cp_valid[2]),
    .cp2_ready(cp_ready[2]),
    .cp2_hdr(cp_hdr[2]),
    .cp2_desc(cp_desc[2]),
    .hdr3_valid(hdr_valid[3]),
    .hdr3_ready(hdr_ready[3]),
    .hdr3_data(hdr_data[3]),
    .hdr3_meta(hdr_meta[3]),
    .cp3_valid(cp_valid[3]),
    .cp3_ready(cp_ready[3]),
    .cp3_hdr(cp_hdr[3]),
    .cp3_desc(cp_desc[3]),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in(36'b0),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  string more_tests = "";
  int seed = 1;
  int errors = 0;
  bit judging = 1'b0;
  bit reg_judging = 1'b0;
  longint cycle = 0;
  realtime core_edge_time = 0.0;
  int contexts = 0;
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // shadow of the tables as written over the register port
  bit [127:0] vni_row [4][4][256];
  bit vni_row_known [4][4][256];
  bit [63:0] stash_entry [4][8];
  bit stash_known [4][8];
  bit [127:0] node_row [4][512];
  bit node_known [4][512];
  bit [63:0] vtep_row [4][256];
  bit vtep_known [4][256];
  bit [255:0] segment_row [256];
  bit segment_known [256];
  bit [7:0] disp_value [128];
  bit disp_known [128];
  bit [31:0] stage_word [8];
  bit stage_known [8];

  // a flow fixes the lookup keys of a header and leaves the rest random
  typedef struct {
    bit [23:0] vni;
    bit [31:0] source;
    int tags;
    int ihl;
    int fault;
  } flow_t;

  typedef struct {
    bit well_formed;
    bit [23:0] vni;
    bit [31:0] source;
    int offset;
  } parsed_t;

  // expected copies and counter events of one packet under one table state
  class outcome_c;
    bit [127:0] descs [$];
    bit malformed;
    bit vni_miss;
    bit vtep_miss;
    int sh_drops;
    int df_drops;
    int walk_bound;
    int lead_dropped;
  endclass

  // a row change with what it replaced, so either state can be evaluated
  class table_write_c;
    int kind;
    bit [3:0] slices;
    int first_index;
    int second_index;
    bit [255:0] new_value;
    bit [255:0] old_value [4];
    bit old_known [4];
  endclass

  table_write_c pending_write = null;

  // an accepted header and every outcome that its copies may still follow
  class packet_c;
    int slice;
    bit [1023:0] data;
    bit [127:0] meta;
    bit [511:0] inner;
    longint accepted_cycle;
    longint first_copy_cycle;
    int seen;
    bit broken;
    bit [127:0] seen_descs [$];
    outcome_c options [$];
    bit alive [$];
  endclass

  packet_c in_flight [4][$];
  longint model_count [4][8];
  longint accepted_total [4];
  longint copies_total [4];
  longint copy_history [4][512];
  int latency_passing [$];
  int packets_across_writes = 0;
  int latency_dropped [$];
  int latency_dropped_nodes [$];
  bit walk_recording = 1'b0;
  longint walk_cycles [4][$];

  // traffic sources and copy sinks
  flow_t send_queue [4][$];
  flow_t auto_flows [4][$];
  bit [3:0] source_auto = '0;
  int offer_pct [4] = '{100, 100, 100, 100};
  int ready_pct [4] = '{100, 100, 100, 100};
  int malformed_pct = 0;
  int withdraw_pct = 0;
  bit [31:0] sequence_number [4] = '{default: '0};

  // throughput window
  int window_left = 0;
  longint window_cycles = 0;
  longint window_accepts [4] = '{default: 0};
  longint window_copies [4] = '{default: 0};

  // copy offered and not yet taken
  bit [3:0] copy_waiting = '0;
  bit [511:0] waiting_hdr [4] = '{default: '0};
  bit [127:0] waiting_desc [4] = '{default: '0};

  // outputs sampled mid-cycle, as the next rising edge sees them
  bit [3:0] edge_ready = '0;
  bit [3:0] edge_valid = '0;
  bit [511:0] edge_hdr [4] = '{default: '0};
  bit [127:0] edge_desc [4] = '{default: '0};
  bit edge_ack = 1'b0;

  // inputs for the next cycle
  logic [3:0] next_valid = '0;
  logic [1023:0] next_data [4] = '{default: '0};
  logic [127:0] next_meta [4] = '{default: '0};
  logic [3:0] next_ready = '0;

  // register port master
  bit master_busy = 1'b0;
  bit master_abort = 1'b0;
  bit quick_master = 1'b0;
  realtime request_time = 0.0;
  realtime ack_time = 0.0;
  longint request_cycle = 0;
  event ack_seen;
  bit request_low_before = 1'b0;

  // one process runs every access, so the handshake code exists once
  bit access_requested = 1'b0;
  bit access_is_write = 1'b0;
  bit [15:0] access_address = '0;
  bit [31:0] access_data = '0;
  bit [31:0] access_read_data = '0;
  bit access_completed = 1'b0;

  // table writes run in one process too, which keeps the model code in one place
  localparam int OPERATION_COMMIT = 0;
  localparam int OPERATION_DISP = 1;
  localparam int OPERATION_STAGE = 2;
  localparam int OPERATION_PENDING = 3;

  bit table_requested = 1'b0;
  int table_operation = 0;
  int table_kind = 0;
  int table_target = 0;
  int table_first = 0;
  int table_second = 0;
  int table_row = 0;
  int table_words = 0;
  bit [255:0] table_value = '0;

  // keys of the individual runs
  bit [31:0] spread_source [4][2];
  bit [23:0] spread_vni [2];

  bit [31:0] reset_sources [3];
  bit [23:0] reset_vnis [2];

  // one access of four kinds, each with a result that can be checked afterwards
  bit [31:0] access_value = 32'h0;
  bit [255:0] access_row = '0;
  bit [7:0] probe_value = 8'hC3;

  // The procedures are static methods of a class because the simulator copies a module's
  // tasks into every call site, which made the bench too large to compile.
  class bench;

    static function automatic void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      end
    endfunction

    static function automatic void note(string message);
      $display("note at %0.3f ns: %s", $realtime, message);
    endfunction

    // Outputs as the last rising edge saw them. A reset clears the outputs at once and holds them
    // low, so while it is asserted the live values replace the mid-cycle sample.
    static function automatic bit [3:0] ready_at_edge();
      return core_rst_n ? edge_ready : hdr_ready;
    endfunction

    static function automatic bit [3:0] valid_at_edge();
      return core_rst_n ? edge_valid : cp_valid;
    endfunction

    static function automatic bit ack_at_edge();
      return reg_rst_n ? edge_ack : cfg_ack;
    endfunction

    static function automatic bit [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    static function automatic int random_below(int limit);
      bit [31:0] value;
      value = random32();
      return int'(value % limit);
    endfunction

    static function automatic bit [63:0] random64();
      return {random32(), random32()};
    endfunction

    static function automatic bit [7:0] vni_bucket(bit [23:0] vni, int way);
      bit [7:0] bucket;
      for (int i = 0; i < 8; i++) begin
        bucket[i] = ^(vni & VNI_MASK[way][i]);
      end
      return bucket;
    endfunction

    static function automatic bit [31:0] vtep_mix(bit [31:0] source);
      bit [31:0] value;
      value = source ^ (source << 13);
      value = value ^ (value >> 17);
      return value ^ (value << 5);
    endfunction

    static function automatic bit [31:0] vtep_unmix(bit [31:0] mixed);
      bit [31:0] second;
      bit [31:0] first;
      bit [31:0] source;
      second = mixed;
      repeat (7) second = mixed ^ (second << 5);
      first = second;
      repeat (2) first = second ^ (first >> 17);
      source = first;
      repeat (3) source = first ^ (source << 13);
      return source;
    endfunction

    // outer source address whose hash lands on the given bank, row and displacement select
    static function automatic bit [31:0] tunnel_source(int bank, int row, int select, int salt);
      bit [14:0] tag_high;
      tag_high = 15'(salt * 1237 + 311);
      return vtep_unmix({tag_high, 7'(select), 8'(row), 2'(bank)});
    endfunction

    static function automatic void clear_shadow();
      for (int s = 0; s < 4; s++) begin
        for (int way = 0; way < 4; way++) begin
          for (int bucket = 0; bucket < 256; bucket++) begin
            vni_row[s][way][bucket] = '0;
            vni_row_known[s][way][bucket] = 1'b0;
          end
        end
        for (int i = 0; i < 8; i++) begin
          stash_entry[s][i] = '0;
          stash_known[s][i] = 1'b0;
        end
        for (int node = 0; node < 512; node++) begin
          node_row[s][node] = '0;
          node_known[s][node] = 1'b0;
        end
        for (int row = 0; row < 256; row++) begin
          vtep_row[s][row] = '0;
          vtep_known[s][row] = 1'b0;
        end
      end
      for (int i = 0; i < 256; i++) begin
        segment_row[i] = '0;
        segment_known[i] = 1'b0;
      end
      for (int i = 0; i < 128; i++) begin
        disp_value[i] = '0;
        disp_known[i] = 1'b0;
      end
      for (int i = 0; i < 8; i++) begin
        stage_word[i] = '0;
        stage_known[i] = 1'b0;
      end
    endfunction

    static function automatic flow_t make_flow(bit [23:0] vni, bit [31:0] source, int tags = -1, int ihl = 0,
                                               int fault = FAULT_NONE);
      flow_t flow;
      flow.vni = vni;
      flow.source = source;
      flow.tags = tags;
      flow.ihl = ihl;
      flow.fault = fault;
      return flow;
    endfunction

    static function automatic bit [1023:0] build_header(flow_t flow);
      bit [1023:0] data;
      int tags;
      int ihl;
      int l;
      int u;
      int v;
      bit [15:0] ethertype;
      for (int i = 0; i < 32; i++) begin
        data[32*i +: 32] = random32();
      end
      tags = (flow.tags < 0) ? random_below(3) : flow.tags;
      ihl = (flow.ihl == 0) ? 5 + random_below(11) : flow.ihl;
      if (flow.fault == FAULT_THIRD_TAG) begin
        tags = 2;
      end

      // ethernet and tags
      l = 12;
      for (int t = 0; t < tags; t++) begin
        data[8*l +: 16] = '0;
        {data[8*l +: 8], data[8*(l+1) +: 8]} = random_below(2) != 0 ? 16'h8100 : 16'h88A8;
        l = l + 4;
      end
      case (flow.fault)
        FAULT_ETHERTYPE: ethertype = random_below(2) != 0 ? 16'h86DD : 16'h0806;
        FAULT_THIRD_TAG: ethertype = random_below(2) != 0 ? 16'h8100 : 16'h88A8;
        default: ethertype = 16'h0800;
      endcase
      data[8*l +: 8] = ethertype[15:8];
      data[8*(l+1) +: 8] = ethertype[7:0];
      l = l + 2;

      // ipv4
      data[8*l +: 8] = {4'h4, 4'(ihl)};
      data[8*(l+6) +: 8] = data[8*(l+6) +: 8] & 8'hC0;
      data[8*(l+7) +: 8] = 8'h00;
      data[8*(l+9) +: 8] = 8'd17;
      {data[8*(l+12) +: 8], data[8*(l+13) +: 8], data[8*(l+14) +: 8], data[8*(l+15) +: 8]} = flow.source;
      case (flow.fault)
        FAULT_VERSION: data[8*l + 4 +: 4] = random_below(2) != 0 ? 4'h6 : 4'h5;
        FAULT_IHL: data[8*l +: 4] = 4'(random_below(5));
        FAULT_MORE_FRAGMENTS: data[8*(l+6) + 5] = 1'b1;
        FAULT_FRAGMENT_OFFSET: begin
          if (random_below(2) != 0) begin
            data[8*(l+7) +: 8] = 8'(1 + random_below(255));
          end else begin
            data[8*(l+6) +: 5] = 5'(1 + random_below(31));
          end
        end
        FAULT_PROTOCOL: data[8*(l+9) +: 8] = random_below(2) != 0 ? 8'd6 : 8'd1;
        default: ;
      endcase

      // udp and vxlan
      u = l + 4 * ihl;
      data[8*(u+2) +: 8] = 8'h12;
      data[8*(u+3) +: 8] = (flow.fault == FAULT_UDP_PORT) ? 8'hB6 : 8'hB5;
      v = u + 8;
      data[8*v + 3] = (flow.fault != FAULT_VXLAN_FLAG);
      data[8*(v+4) +: 8] = flow.vni[23:16];
      data[8*(v+5) +: 8] = flow.vni[15:8];
      data[8*(v+6) +: 8] = flow.vni[7:0];
      return data;
    endfunction

    static function automatic bit [7:0] window_byte(bit [1023:0] data, int index);
      return (index < 128) ? data[8*index +: 8] : 8'h00;
    endfunction

    static function automatic parsed_t parse(bit [1023:0] data);
      parsed_t result;
      bit [15:0] ethertype;
      bit [7:0] first;
      bit [7:0] flags;
      int tags;
      int l;
      int u;
      int v;
      result.well_formed = 1'b0;
      result.vni = '0;
      result.source = '0;
      result.offset = 0;

      tags = 0;
      l = 14;
      ethertype = {window_byte(data, 12), window_byte(data, 13)};
      while ((ethertype == 16'h8100 || ethertype == 16'h88A8) && tags < 2) begin
        tags++;
        l = l + 4;
        ethertype = {window_byte(data, l - 2), window_byte(data, l - 1)};
      end
      if (ethertype != 16'h0800) begin
        return result;
      end

      first = window_byte(data, l);
      flags = window_byte(data, l + 6);
      if (first[7:4] != 4'd4 || first[3:0] < 4'd5) begin
        return result;
      end
      if (flags[5] || flags[4:0] != 5'd0 || window_byte(data, l + 7) != 8'd0) begin
        return result;
      end
      if (window_byte(data, l + 9) != 8'd17) begin
        return result;
      end
      result.source = {window_byte(data, l + 12), window_byte(data, l + 13), window_byte(data, l + 14),
                       window_byte(data, l + 15)};

      u = l + 4 * int'(first[3:0]);
      if ({window_byte(data, u + 2), window_byte(data, u + 3)} != 16'd4789) begin
        return result;
      end
      v = u + 8;
      flags = window_byte(data, v);
      if (!flags[3]) begin
        return result;
      end
      result.vni = {window_byte(data, v + 4), window_byte(data, v + 5), window_byte(data, v + 6)};
      result.offset = v + 8;
      result.well_formed = 1'b1;
      return result;
    endfunction

    static function automatic bit [511:0] inner_header(bit [1023:0] data);
      parsed_t header;
      bit [511:0] inner;
      header = parse(data);
      inner = '0;
      if (header.well_formed) begin
        for (int j = 0; j < 64; j++) begin
          inner[8*j +: 8] = window_byte(data, header.offset + j);
        end
      end
      return inner;
    endfunction

    static function automatic bit same_outcome(outcome_c a, outcome_c b);
      if (a.descs.size() != b.descs.size()) begin
        return 1'b0;
      end
      foreach (a.descs[i]) begin
        if (a.descs[i] != b.descs[i]) begin
          return 1'b0;
        end
      end
      return a.malformed == b.malformed && a.vni_miss == b.vni_miss && a.vtep_miss == b.vtep_miss &&
             a.sh_drops == b.sh_drops && a.df_drops == b.df_drops && a.walk_bound == b.walk_bound;
    endfunction

    static function automatic outcome_c evaluate(int slice, bit [1023:0] data, bit [127:0] meta);
      outcome_c result;
      parsed_t header;
      bit vni_hit;
      bit [63:0] vni_entry;
      bit [63:0] candidate;
      bit [7:0] bucket;
      bit [31:0] mixed;
      bit [6:0] select;
      bit [7:0] row;
      bit [1:0] bank;
      bit [31:0] entry;
      bit vtep_hit;
      bit [7:0] segment;
      bit [255:0] segment_entry;
      bit [63:0] local_ports;
      bit [63:0] df_ports;
      bit [8:0] node;
      bit [127:0] node_data;
      bit [28:0] member;
      bit [5:0] port;
      bit [3:0] passing;
      int last_passing;
      bit ends;
      bit seen_pass;
      bit [127:0] desc;
      int valid_bytes;

      result = new;
      header = parse(data);
      if (!header.well_formed) begin
        result.malformed = 1'b1;
        return result;
      end

      // vni table, then stash
      vni_hit = 1'b0;
      vni_entry = '0;
      for (int way = 0; way < 4 && !vni_hit; way++) begin
        bucket = vni_bucket(header.vni, way);
        if (vni_row_known[slice][way][bucket]) begin
          for (int e = 0; e < 2 && !vni_hit; e++) begin
            candidate = vni_row[slice][way][bucket][64*e +: 64];
            if (candidate[63] && candidate[62:39] == header.vni) begin
              vni_hit = 1'b1;
              vni_entry = candidate;
            end
          end
        end
      end
      for (int i = 0; i < 8 && !vni_hit; i++) begin
        candidate = stash_entry[slice][i];
        if (stash_known[slice][i] && candidate[63] && candidate[62:39] == header.vni) begin
          vni_hit = 1'b1;
          vni_entry = candidate;
        end
      end

      // source vtep, looked up for every well-formed header
      mixed = vtep_mix(header.source);
      select = mixed[16:10];
      bank = mixed[1:0];
      if (!disp_known[select]) begin
        fail($sformatf("bench: displacement %0d used before it was written", select));
      end
      row = mixed[9:2] ^ disp_value[select];
      vtep_hit = 1'b0;
      segment = '0;
      if (vtep_known[bank][row]) begin
        for (int e = 0; e < 2 && !vtep_hit; e++) begin
          entry = vtep_row[bank][row][32*e +: 32];
          if (entry[31] && entry[30:9] == mixed[31:10]) begin
            vtep_hit = 1'b1;
            segment = entry[8:1];
          end
        end
      end
      result.vtep_miss = !vtep_hit;
      if (!vni_hit) begin
        result.vni_miss = 1'b1;
        return result;
      end
      if (!vni_entry[13]) begin
        return result;
      end
      if (!segment_known[segment]) begin
        fail($sformatf("bench: segment %0d used before it was written", segment));
      end
      segment_entry = segment_row[segment];
      local_ports = segment_entry[63:0];
      df_ports = segment_entry[127:64];
      valid_bytes = (128 - header.offset < 64) ? 128 - header.offset : 64;

      // flood list walk
      node = vni_entry[22:14];
      seen_pass = 1'b0;
      for (int n = 1; n <= WALK_BOUND; n++) begin
        if (!node_known[slice][node]) begin
          fail($sformatf("bench: slice %0d walks to node %0d, which was never written", slice, node));
          break;
        end
        node_data = node_row[slice][node];
        ends = node_data[125] || n == WALK_BOUND;
        if (n == WALK_BOUND && !node_data[125]) begin
          result.walk_bound++;
        end
        passing = '0;
        last_passing = -1;
        for (int m = 0; m < 4; m++) begin
          member = node_data[29*m +: 29];
          port = member[26:21];
          if (member[28]) begin
            if (local_ports[port]) begin
              result.sh_drops++;
            end else if (member[27] && !df_ports[port]) begin
              result.df_drops++;
            end else begin
              passing[m] = 1'b1;
              last_passing = m;
            end
          end
        end
        for (int m = 0; m < 4; m++) begin
          if (passing[m]) begin
            member = node_data[29*m +: 29];
            desc = '0;
            desc[20:0] = member[20:0];
            desc[26:21] = member[26:21];
            desc[27] = member[27];
            desc[28] = ends && m == last_passing;
            desc[29] = vtep_hit;
            desc[36:30] = 7'(valid_bytes);
            desc[52:37] = vni_entry[38:23];
            desc[76:53] = segment_entry[151:128];
            desc[127:80] = meta[47:0];
            result.descs.push_back(desc);
          end
        end
        if (!seen_pass) begin
          if (passing == '0) begin
            result.lead_dropped++;
          end else begin
            seen_pass = 1'b1;
          end
        end
        if (ends) begin
          break;
        end
        node = node_data[124:116];
      end
      if (!seen_pass) begin
        result.lead_dropped = 0;
      end
      return result;
    endfunction

    static function automatic void shadow_put(int kind, int slice, int first_index, int second_index,
                                              bit [255:0] value, bit known);
      case (kind)
        TABLE_VNI: begin
          vni_row[slice][first_index][second_index] = value[127:0];
          vni_row_known[slice][first_index][second_index] = known;
        end
        TABLE_STASH: begin
          stash_entry[slice][first_index] = value[63:0];
          stash_known[slice][first_index] = known;
        end
        TABLE_FLOOD: begin
          node_row[slice][first_index] = value[127:0];
          node_known[slice][first_index] = known;
        end
        TABLE_VTEP: begin
          vtep_row[first_index][second_index] = value[63:0];
          vtep_known[first_index][second_index] = known;
        end
        TABLE_SEGMENT: begin
          segment_row[first_index] = value;
          segment_known[first_index] = known;
        end
        default: begin
          disp_value[first_index] = value[7:0];
          disp_known[first_index] = known;
        end
      endcase
    endfunction

    static function automatic void shadow_get(int kind, int slice, int first_index, int second_index,
                                              output bit [255:0] value, output bit known);
      value = '0;
      case (kind)
        TABLE_VNI: begin
          value[127:0] = vni_row[slice][first_index][second_index];
          known = vni_row_known[slice][first_index][second_index];
        end
        TABLE_STASH: begin
          value[63:0] = stash_entry[slice][first_index];
          known = stash_known[slice][first_index];
        end
        TABLE_FLOOD: begin
          value[127:0] = node_row[slice][first_index];
          known = node_known[slice][first_index];
        end
        TABLE_VTEP: begin
          value[63:0] = vtep_row[first_index][second_index];
          known = vtep_known[first_index][second_index];
        end
        TABLE_SEGMENT: begin
          value = segment_row[first_index];
          known = segment_known[first_index];
        end
        default: begin
          value[7:0] = disp_value[first_index];
          known = disp_known[first_index];
        end
      endcase
    endfunction

    static function automatic table_write_c make_write(int kind, bit [3:0] slices, int first_index,
                                                       int second_index, bit [255:0] value);
      table_write_c write;
      write = new;
      write.kind = kind;
      write.slices = slices;
      write.first_index = first_index;
      write.second_index = second_index;
      write.new_value = value;
      for (int s = 0; s < 4; s++) begin
        shadow_get(kind, s, first_index, second_index, write.old_value[s], write.old_known[s]);
      end
      return write;
    endfunction

    static function automatic void apply_write(table_write_c write, bit use_new);
      for (int s = 0; s < 4; s++) begin
        if (write.slices[s]) begin
          if (use_new) begin
            shadow_put(write.kind, s, write.first_index, write.second_index, write.new_value, 1'b1);
          end else begin
            shadow_put(write.kind, s, write.first_index, write.second_index, write.old_value[s],
                       write.old_known[s]);
          end
        end
      end
    endfunction

    static function automatic void add_option(packet_c packet, outcome_c option);
      bit consistent;
      foreach (packet.options[i]) begin
        if (same_outcome(packet.options[i], option)) begin
          return;
        end
      end
      packets_across_writes++;
      consistent = option.descs.size() >= packet.seen;
      for (int i = 0; i < packet.seen && consistent; i++) begin
        if (option.descs[i] != packet.seen_descs[i]) begin
          consistent = 1'b0;
        end
      end
      packet.options.push_back(option);
      packet.alive.push_back(consistent);
    endfunction

    static function automatic void accept_header(int k);
      packet_c packet;
      outcome_c option;
      packet = new;
      packet.slice = k;
      packet.data = hdr_data[k];
      packet.meta = hdr_meta[k];
      packet.inner = inner_header(hdr_data[k]);
      packet.accepted_cycle = cycle;
      packet.first_copy_cycle = -1;
      packet.seen = 0;
      packet.broken = 1'b0;
      option = evaluate(k, packet.data, packet.meta);
      packet.options.push_back(option);
      packet.alive.push_back(1'b1);
      if (pending_write != null) begin
        apply_write(pending_write, 1'b0);
        add_option(packet, evaluate(k, packet.data, packet.meta));
        apply_write(pending_write, 1'b1);
      end
      in_flight[k].push_back(packet);
      accepted_total[k]++;
    endfunction

    static function automatic void count_packet(int k, outcome_c outcome, int copies);
      model_count[k][COUNT_ACCEPTED]++;
      model_count[k][COUNT_MALFORMED] += outcome.malformed;
      model_count[k][COUNT_VNI_MISS] += outcome.vni_miss;
      model_count[k][COUNT_VTEP_MISS] += outcome.vtep_miss;
      model_count[k][COUNT_COPIES] += copies;
      model_count[k][COUNT_SH_DROP] += outcome.sh_drops;
      model_count[k][COUNT_DF_DROP] += outcome.df_drops;
      model_count[k][COUNT_WALK_BOUND] += outcome.walk_bound;
    endfunction

    static function automatic bit packet_complete(packet_c packet);
      foreach (packet.options[i]) begin
        if (packet.alive[i] && packet.options[i].descs.size() == packet.seen) begin
          return 1'b1;
        end
      end
      return packet.broken;
    endfunction

    static function automatic void retire_front(int k);
      packet_c packet;
      int chosen;
      int expected;
      packet = in_flight[k].pop_front();
      chosen = -1;
      foreach (packet.options[i]) begin
        if (chosen < 0 && packet.alive[i] && packet.options[i].descs.size() == packet.seen) begin
          chosen = i;
        end
      end
      if (chosen < 0) begin
        if (!packet.broken) begin
          expected = packet.options[0].descs.size();
          fail($sformatf("slice %0d: packet %h accepted in cycle %0d ended after %0d copies, expected %0d",
                         k, packet.meta[47:0], packet.accepted_cycle, packet.seen, expected));
        end
        count_packet(k, packet.options[0], packet.seen);
      end else begin
        count_packet(k, packet.options[chosen], packet.seen);
      end
    endfunction

    static function automatic void retire_all();
      for (int k = 0; k < 4; k++) begin
        while (in_flight[k].size() > 0) begin
          retire_front(k);
        end
      end
    endfunction

    static function automatic bit all_complete();
      for (int k = 0; k < 4; k++) begin
        foreach (in_flight[k][i]) begin
          if (!packet_complete(in_flight[k][i])) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    static function automatic string describe_desc(bit [127:0] desc);
      return $sformatf("meta %h label %h bd %h bytes %0d hit %0d last %0d mh %0d port %0d nexthop %h",
                       desc[127:80], desc[76:53], desc[52:37], desc[36:30], desc[29], desc[28], desc[27],
                       desc[26:21], desc[20:0]);
    endfunction

    static function automatic void check_copy(int k);
      packet_c packet;
      bit [47:0] tag;
      bit matched;
      int shown;
      int byte_index;
      tag = edge_desc[k][127:80];
      while (in_flight[k].size() > 0 && in_flight[k][0].meta[47:0] != tag) begin
        retire_front(k);
      end
      if (in_flight[k].size() == 0) begin
        fail($sformatf("slice %0d: copy of no packet in flight or out of order: %s", k,
                       describe_desc(edge_desc[k])));
        return;
      end
      packet = in_flight[k][0];
      if (packet.seen == 0) begin
        packet.first_copy_cycle = cycle;
        if (packet.options[0].lead_dropped == 0) begin
          latency_passing.push_back(int'(cycle - packet.accepted_cycle));
        end else begin
          latency_dropped.push_back(int'(cycle - packet.accepted_cycle));
          latency_dropped_nodes.push_back(packet.options[0].lead_dropped);
        end
      end
      if (!packet.broken && edge_hdr[k] != packet.inner) begin
        byte_index = 0;
        while (edge_hdr[k][8*byte_index +: 8] == packet.inner[8*byte_index +: 8]) begin
          byte_index++;
        end
        fail($sformatf("slice %0d: copy %0d of packet %h: cp_hdr byte %0d is %h, expected %h", k,
                       packet.seen, tag, byte_index, edge_hdr[k][8*byte_index +: 8],
                       packet.inner[8*byte_index +: 8]));
        packet.broken = 1'b1;
      end
      matched = 1'b0;
      foreach (packet.options[i]) begin
        if (packet.alive[i]) begin
          if (packet.seen < packet.options[i].descs.size() && packet.options[i].descs[packet.seen] == edge_desc[k]) begin
            matched = 1'b1;
          end else begin
            packet.alive[i] = 1'b0;
          end
        end
      end
      if (!matched && !packet.broken) begin
        shown = -1;
        foreach (packet.options[i]) begin
          if (shown < 0 && packet.seen < packet.options[i].descs.size()) begin
            shown = i;
          end
        end
        if (shown < 0) begin
          fail($sformatf("slice %0d: packet %h made more than %0d copies: %s", k, tag, packet.seen,
                         describe_desc(edge_desc[k])));
        end else begin
          fail($sformatf("slice %0d: copy %0d of packet %h: seen %s, expected %s", k, packet.seen, tag,
                         describe_desc(edge_desc[k]), describe_desc(packet.options[shown].descs[packet.seen])));
        end
        packet.broken = 1'b1;
      end
      packet.seen_descs.push_back(edge_desc[k]);
      packet.seen++;
      copies_total[k]++;
    endfunction

    // a core reset discards every context and clears the counters
    static function automatic void flush_model();
      for (int k = 0; k < 4; k++) begin
        in_flight[k].delete();
        for (int c = 0; c < 8; c++) begin
          model_count[k][c] = 0;
        end
      end
    endfunction

    static function automatic bit source_has_work(int k);
      return send_queue[k].size() > 0 || (source_auto[k] && auto_flows[k].size() > 0);
    endfunction

    static function automatic void drive_source(int k);
      flow_t flow;
      bit [127:0] meta;
      bit [3:0] ready;
      ready = ready_at_edge();
      if (hdr_valid[k] && !ready[k] && (withdraw_pct == 0 || random_below(100) >= withdraw_pct)) begin
        return;
      end
      if (!source_has_work(k) || random_below(100) >= offer_pct[k]) begin
        next_valid[k] = 1'b0;
        return;
      end
      if (send_queue[k].size() > 0) begin
        flow = send_queue[k].pop_front();
      end else begin
        flow = auto_flows[k][random_below(auto_flows[k].size())];
        if (malformed_pct > 0 && random_below(100) < malformed_pct) begin
          flow.fault = 1 + random_below(FAULT_KINDS);
        end
      end
      sequence_number[k]++;
      meta = {random64(), random32(), sequence_number[k]};
      meta[41:40] = 2'(k);
      next_valid[k] = 1'b1;
      next_data[k] = build_header(flow);
      next_meta[k] = meta;
    endfunction

    static task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                                     output bit [31:0] read_data, output bit completed);
      access_is_write = write;
      access_address = address;
      access_data = data;
      access_requested = 1'b1;
      wait (!access_requested);
      read_data = access_read_data;
      completed = access_completed;
    endtask

    static task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
      bit [31:0] unused;
      bit completed;
      reg_access(1'b1, address, data, unused, completed);
      if (!completed) begin
        fail($sformatf("register port: write of %h to %h not completed", data, address));
      end
    endtask

    static task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
      bit completed;
      reg_access(1'b0, address, '0, data, completed);
      if (!completed) begin
        fail($sformatf("register port: read of %h not completed", address));
      end
    endtask

    static task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input string what);
      bit [31:0] data;
      reg_read(address, data);
      if (data != expected) begin
        fail($sformatf("register %h (%s): read %h, expected %h", address, what, data, expected));
      end
    endtask

    static task automatic stage_row(bit [255:0] row, int words);
      for (int w = 0; w < words; w++) begin
        if (!stage_known[w] || stage_word[w] != row[32*w +: 32]) begin
          reg_write(REG_STAGE + 16'(w), row[32*w +: 32]);
          stage_word[w] = row[32*w +: 32];
          stage_known[w] = 1'b1;
        end
      end
    endtask

    // lookups that may meet the write see the old or the new state until its acknowledge
    static function automatic void begin_pending(table_write_c write);
      outcome_c option;
      pending_write = write;
      apply_write(write, 1'b1);
      for (int k = 0; k < 4; k++) begin
        foreach (in_flight[k][i]) begin
          option = evaluate(k, in_flight[k][i].data, in_flight[k][i].meta);
          add_option(in_flight[k][i], option);
        end
      end
    endfunction

    static function automatic void end_pending();
      pending_write = null;
    endfunction

    static function automatic bit [3:0] target_slices(int target);
      return (target == ALL) ? 4'b1111 : 4'(1 << target);
    endfunction

    static task automatic table_request(int operation, int kind, int target, int first_index, int second_index,
                                        int row_index, bit [255:0] value, int words);
      table_operation = operation;
      table_kind = kind;
      table_target = target;
      table_first = first_index;
      table_second = second_index;
      table_row = row_index;
      table_value = value;
      table_words = words;
      table_requested = 1'b1;
      wait (!table_requested);
    endtask

    static task automatic commit_row(int kind, int target, int first_index, int second_index, int row_index,
                                     bit [255:0] value, int words);
      table_request(OPERATION_COMMIT, kind, target, first_index, second_index, row_index, value, words);
    endtask

    static task automatic disp_write(int index, bit [7:0] value);
      table_request(OPERATION_DISP, WRITE_DISP, 0, index, 0, 0, {248'b0, value}, 0);
    endtask

    static function automatic bit [63:0] vni_entry(bit [23:0] vni, bit [15:0] bd, int head, bit list);
      return {1'b1, vni, bd, 9'(head), list, 13'b0};
    endfunction

    static task automatic vni_bucket_write(int target, int way, int bucket, bit [127:0] row);
      commit_row(TABLE_VNI, target, way, bucket, way * 256 + bucket, {128'b0, row}, 4);
    endtask

    // first way with a free entry in every targeted slice and the same row in all of them
    static task automatic vni_insert(int target, bit [23:0] vni, bit [15:0] bd, int head, bit list, int first_way = 0);
      bit [3:0] slices;
      bit [127:0] row;
      bit [127:0] other;
      bit usable;
      int way;
      int bucket;
      int slot;
      int first;
      slices = target_slices(target);
      for (int attempt = 0; attempt < 4; attempt++) begin
        way = (first_way + attempt) % 4;
        bucket = vni_bucket(vni, way);
        usable = 1'b1;
        first = -1;
        row = '0;
        for (int s = 0; s < 4; s++) begin
          if (slices[s]) begin
            other = vni_row_known[s][way][bucket] ? vni_row[s][way][bucket] : 128'b0;
            if (first < 0) begin
              first = s;
              row = other;
            end else if (other != row) begin
              usable = 1'b0;
            end
          end
        end
        slot = !row[63] ? 0 : (!row[127] ? 1 : -1);
        if (usable && slot >= 0) begin
          row[64*slot +: 64] = vni_entry(vni, bd, head, list);
          vni_bucket_write(target, way, bucket, row);
          return;
        end
      end
      fail($sformatf("bench: no free place for vni %h", vni));
    endtask

    // rewrite or remove an entry where it stands
    static task automatic vni_update(int target, bit [23:0] vni, bit [63:0] entry);
      bit [3:0] slices;
      bit [127:0] row;
      bit [63:0] current;
      int s;
      slices = target_slices(target);
      s = (target == ALL) ? 0 : target;
      for (int way = 0; way < 4; way++) begin
        for (int slot = 0; slot < 2; slot++) begin
          row = vni_row[s][way][vni_bucket(vni, way)];
          current = row[64*slot +: 64];
          if (vni_row_known[s][way][vni_bucket(vni, way)] && current[63] && current[62:39] == vni) begin
            row[64*slot +: 64] = entry;
            vni_bucket_write(target, way, vni_bucket(vni, way), row);
            return;
          end
        end
      end
      fail($sformatf("bench: vni %h not in the table", vni));
    endtask

    static task automatic stash_write(int target, int index, bit [63:0] entry);
      commit_row(TABLE_STASH, target, index, 0, index, {192'b0, entry}, 2);
    endtask

    static function automatic bit [28:0] member(bit valid, bit multihomed, int port, bit [20:0] nexthop);
      return {valid, multihomed, 6'(port), nexthop};
    endfunction

    static function automatic bit [28:0] random_member(int port);
      return member(1'b1, random_below(3) == 0, port, 21'(random32()));
    endfunction

    static task automatic node_write(int target, int node, bit [28:0] m0, bit [28:0] m1, bit [28:0] m2,
                                     bit [28:0] m3, int next, bit last);
      bit [127:0] row;
      row = {2'b00, last, 9'(next), m3, m2, m1, m0};
      commit_row(TABLE_FLOOD, target, node, 0, node, {128'b0, row}, 4);
    endtask

    static function automatic bit [31:0] vtep_entry(bit [31:0] source, int segment);
      bit [31:0] mixed;
      mixed = vtep_mix(source);
      return {1'b1, mixed[31:10], 8'(segment), 1'b0};
    endfunction

    static task automatic vtep_row_write(int bank, int row, bit [63:0] value);
      commit_row(TABLE_VTEP, 0, bank, row, row * 4 + bank, {192'b0, value}, 2);
    endtask

    static task automatic vtep_insert(bit [31:0] source, int segment);
      bit [31:0] mixed;
      int bank;
      int row;
      bit [63:0] value;
      mixed = vtep_mix(source);
      bank = mixed[1:0];
      if (!disp_known[mixed[16:10]]) begin
        fail($sformatf("bench: displacement %0d unknown", mixed[16:10]));
      end
      row = mixed[9:2] ^ disp_value[mixed[16:10]];
      value = vtep_known[bank][row] ? vtep_row[bank][row] : 64'b0;
      if (!value[31]) begin
        value[31:0] = vtep_entry(source, segment);
      end else if (!value[63]) begin
        value[63:32] = vtep_entry(source, segment);
      end else begin
        fail($sformatf("bench: vtep row %0d of bank %0d is full", row, bank));
        return;
      end
      vtep_row_write(bank, row, value);
    endtask

    static task automatic segment_write(int index, bit [63:0] local_ports, bit [63:0] df_ports, bit [23:0] label);
      commit_row(TABLE_SEGMENT, 0, index, 0, index, {104'b0, label, df_ports, local_ports}, 8);
    endtask

    static task automatic wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    static task automatic stop_sources();
      source_auto = '0;
      wait (send_queue[0].size() == 0 && send_queue[1].size() == 0 && send_queue[2].size() == 0 &&
            send_queue[3].size() == 0);
      @(posedge core_clk);
      wait (hdr_valid == '0);
    endtask

    // every packet accounted for, then a quiet spell to catch extra copies
    static task automatic drain(int limit = 8000);
      int waited;
      for (int k = 0; k < 4; k++) begin
        ready_pct[k] = 100;
      end
      stop_sources();
      waited = 0;
      while (!all_complete() && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (!all_complete()) begin
        for (int k = 0; k < 4; k++) begin
          foreach (in_flight[k][i]) begin
            if (!packet_complete(in_flight[k][i])) begin
              fail($sformatf("slice %0d: packet %h accepted in cycle %0d has %0d of %0d copies after drain",
                             k, in_flight[k][i].meta[47:0], in_flight[k][i].accepted_cycle,
                             in_flight[k][i].seen, in_flight[k][i].options[0].descs.size()));
              break;
            end
          end
        end
      end
      wait_cycles(40);
      retire_all();
      if (core_rst_n && ready_at_edge() != 4'b1111) begin
        fail($sformatf("hdr_ready is %b with every slice idle and no header offered", ready_at_edge()));
      end
    endtask

    static task automatic send(int k, flow_t flow);
      send_queue[k].push_back(flow);
    endtask

    // one packet alone in the design, for latency
    static task automatic send_alone(int k, flow_t flow);
      send(k, flow);
      wait (send_queue[k].size() == 0);
      @(posedge core_clk);
      wait (hdr_valid[k] == 1'b0);
      while (!all_complete()) begin
        @(posedge core_clk);
      end
      wait_cycles(12);
      retire_all();
    endtask

    // a slice holds exactly CONTEXTS packets when no copy can leave
    static task automatic check_contexts(flow_t flow);
      longint accepted_before [4];
      for (int k = 0; k < 4; k++) begin
        ready_pct[k] = 0;
      end
      wait_cycles(2);
      for (int k = 0; k < 4; k++) begin
        accepted_before[k] = accepted_total[k];
        for (int i = 0; i < contexts + 4; i++) begin
          send(k, flow);
        end
      end
      wait_cycles(150);
      for (int k = 0; k < 4; k++) begin
        if (accepted_total[k] - accepted_before[k] != contexts) begin
          fail($sformatf("slice %0d: took %0d headers with the copy link stopped, expected %0d contexts",
                         k, accepted_total[k] - accepted_before[k], contexts));
        end
      end
      drain();
    endtask

    static task automatic check_counters(int k, int first, int last);
      bit [31:0] value;
      for (int c = first; c <= last; c++) begin
        reg_read(REG_COUNT + 16'(16 * k + c), value);
        if (value != 32'(model_count[k][c])) begin
          fail($sformatf("slice %0d counter %0d: read %0d, expected %0d", k, c, value, model_count[k][c]));
        end
      end
    endtask

    // take the counter as read where table writes leave the expected count open
    static task automatic adopt_counter(int k, int c);
      bit [31:0] value;
      reg_read(REG_COUNT + 16'(16 * k + c), value);
      model_count[k][c] = value;
    endtask

    static task automatic set_traffic(int offer, int ready);
      for (int k = 0; k < 4; k++) begin
        offer_pct[k] = offer;
        ready_pct[k] = ready;
      end
    endtask

    static task automatic measure_window(int length);
      window_cycles = 0;
      for (int k = 0; k < 4; k++) begin
        window_accepts[k] = 0;
        window_copies[k] = 0;
      end
      window_left = length;
      wait (window_left == 0);
    endtask

    static function automatic void check_ports_closed();
      if (hdr_ready != '0 || cp_valid != '0) begin
        fail($sformatf("core reset asserted: hdr_ready %b, cp_valid %b, expected both low at once", hdr_ready,
                       cp_valid));
      end
    endfunction

    static task automatic core_reset_pulse(int cycles);
      core_rst_n = 1'b0;
      flush_model();
      #(0.01);
      check_ports_closed();
      repeat (cycles) @(posedge core_clk);
      #(core_period_ns * 0.4);
      core_rst_n = 1'b1;
    endtask

    // the master is reset with the port unless it keeps its request through the reset
    static task automatic reg_reset_pulse(int cycles, bit keep_request = 1'b0);
      reg_rst_n = 1'b0;
      if (!keep_request) begin
        master_abort = 1'b1;
        master_busy = 1'b0;
        cfg_req = 1'b0;
      end
      #(0.01);
      if (cfg_ack) begin
        fail("register reset asserted: cfg_ack still high");
      end
      repeat (cycles) @(posedge reg_clk);
      #(1.3);
      reg_rst_n = 1'b1;
      master_abort = 1'b0;
    endtask

    static task automatic start_up();
      bit [31:0] value;
      repeat (4) @(posedge reg_clk);
      $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);
      #(0.9);
      reg_rst_n = 1'b1;
      repeat (3) @(posedge core_clk);
      #(0.1);
      core_rst_n = 1'b1;
      repeat (10) @(posedge core_clk);
      judging = 1'b1;
      reg_judging = 1'b1;
      reg_expect(REG_ID, DEVICE_ID, "ID");
      reg_read(REG_CONTEXTS, value);
      contexts = int'(value);
      if (contexts < 4 || contexts > 20) begin
        fail($sformatf("CONTEXTS reads %0d, outside 4 to 20", contexts));
      end
    endtask

    static task automatic finish_run();
      for (int k = 0; k < 4; k++) begin
        note($sformatf("slice %0d: %0d headers accepted, %0d copies checked", k, accepted_total[k], copies_total[k]));
      end
      if (packets_across_writes > 0) begin
        note($sformatf("%0d packets were in flight across a table write that changed their copies",
                       packets_across_writes));
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      end
      $finish;
    endtask

    static task automatic load_spread(bit two_members);
      bit [28:0] second;
      disp_write(0, 8'h00);
      for (int k = 0; k < 4; k++) begin
        segment_write(8 + k, 64'h0, ~64'h0, 24'(random32()));
        spread_source[k][0] = tunnel_source(k, 40 + 9 * k, 0, 2 * k + 1);
        spread_source[k][1] = tunnel_source(k, 40 + 9 * k, 0, 2 * k + 2);
        vtep_row_write(k, 40 + 9 * k, {vtep_entry(spread_source[k][1], 8 + k), vtep_entry(spread_source[k][0], 8 + k)});
      end
      for (int i = 0; i < 2; i++) begin
        second = two_members ? random_member(20 + 17 * i) : 29'b0;
        node_write(ALL, 10 + i, random_member(3 + 30 * i), second, 29'b0, 29'b0, 0, 1'b1);
        spread_vni[i] = 24'h0A0000 + 24'(i * 4099);
        vni_insert(ALL, spread_vni[i], 16'(100 + i), 10 + i, 1'b1);
      end
      for (int k = 0; k < 4; k++) begin
        auto_flows[k].delete();
        for (int i = 0; i < 2; i++) begin
          for (int j = 0; j < 2; j++) begin
            auto_flows[k].push_back(make_flow(spread_vni[i], spread_source[k][j]));
          end
        end
      end
    endtask

    static function automatic real start_interval_worst();
      real worst;
      worst = 0.0;
      for (int k = 0; k < 4; k++) begin
        if (window_accepts[k] == 0) begin
          worst = 1.0e9;
        end else if (real'(window_cycles) / real'(window_accepts[k]) > worst) begin
          worst = real'(window_cycles) / real'(window_accepts[k]);
        end
      end
      return worst;
    endfunction

    // two copies a packet, each slice on banks of its own
    static task automatic test_workload();
      longint copies_min;
      longint accepts_min;
      real window_start_ns;
      real window_end_ns;
      bit [31:0] value;
      bit [127:0] offsets;
      bit [127:0] common_offsets;
      int slice;
      int offset;
      start_up();
      load_spread(1'b1);
      set_traffic(100, 100);
      source_auto = 4'b1111;
      wait_cycles(200);
      window_start_ns = $realtime;
      measure_window(1000);
      window_end_ns = $realtime;
      copies_min = window_copies[0];
      accepts_min = window_accepts[0];
      for (int k = 1; k < 4; k++) begin
        if (window_copies[k] < copies_min) begin
          copies_min = window_copies[k];
        end
        if (window_accepts[k] < accepts_min) begin
          accepts_min = window_accepts[k];
        end
      end

      // A counter read samples its counter a fixed number of cycles after the request is taken.
      // With a copy leaving in almost every cycle, the copy counters pin that number down.
      common_offsets = '1;
      for (int i = 0; i < 16; i++) begin
        slice = i % 4;
        reg_read(REG_COUNT + 16'(16 * slice + COUNT_COPIES), value);
        offsets = '0;
        for (int d = 0; d < 128 && request_cycle + d <= cycle; d++) begin
          offsets[d] = 32'(copy_history[slice][(request_cycle + d) % 512]) == value;
        end
        if (offsets == '0) begin
          fail($sformatf("slice %0d copy counter read %0d, a count the copy link never had", slice, value));
        end
        common_offsets &= offsets;
      end
      if (common_offsets == '0) begin
        fail("copy counter reads in traffic sample the counter at varying delays after the request is taken");
      end else begin
        for (int d = 127; d >= 0; d--) begin
          if (common_offsets[d]) begin
            offset = d;
          end
        end
        note($sformatf("a copy counter read returns the copies made up to %0d cycles after the request is taken",
                       offset));
      end
      drain();
      for (int k = 0; k < 4; k++) begin
        note($sformatf("slice %0d: %0d headers and %0d copies in %0d cycles", k, window_accepts[k],
                       window_copies[k], window_cycles));
        check_counters(k, COUNT_ACCEPTED, COUNT_ACCEPTED);
        check_counters(k, COUNT_COPIES, COUNT_COPIES);
      end
      if (copies_min * 100 < window_cycles * 99 || accepts_min * 200 < window_cycles * 99) begin
        fail($sformatf("a slice made %0d copies and %0d table reads in %0d cycles, short of 99%%", copies_min,
                       2 * accepts_min, window_cycles));
      end
      $display("FIGURE copy_rate_pct %0.2f", 100.0 * real'(copies_min) / real'(window_cycles));
      $display("FIGURE table_read_pct %0.2f", 200.0 * real'(accepts_min) / real'(window_cycles));
      $display("FIGURE cycles %0d", window_cycles);
      $display("FIGURE window_start_ns %0.1f", window_start_ns);
      $display("FIGURE window_end_ns %0.1f", window_end_ns);
    endtask

    static task automatic measure_one_copy(int length, output real interval);
      set_traffic(100, 100);
      source_auto = 4'b1111;
      wait_cycles(150);
      measure_window(length);
      interval = start_interval_worst();
      for (int k = 0; k < 4; k++) begin
        note($sformatf("slice %0d: %0d headers in %0d cycles", k, window_accepts[k], window_cycles));
      end
      drain();
    endtask

    // one-copy lists and the start interval
    static task automatic test_one_copy();
      real interval;
      start_up();
      load_spread(1'b0);
      measure_one_copy(800, interval);
      for (int k = 0; k < 4; k++) begin
        check_counters(k, COUNT_ACCEPTED, COUNT_ACCEPTED);
      end
      if (interval * real'(contexts) > 24.0) begin
        fail($sformatf("one-copy packets start every %0.3f cycles with %0d contexts, over 24 / CONTEXTS", interval,
                       contexts));
      end
      $display("FIGURE start_interval %0.3f", interval);
      $display("FIGURE contexts %0d", contexts);
    endtask

    // one flow on all four pipes, then one bank shared by all
    static task automatic test_flood_all();
      real spread_interval;
      real shared_interval;
      real crowded_interval;
      bit [31:0] crowded [4];
      flow_t shared;
      start_up();
      load_spread(1'b0);
      measure_one_copy(500, spread_interval);
      shared = make_flow(spread_vni[0], spread_source[1][0]);
      for (int k = 0; k < 4; k++) begin
        auto_flows[k].delete();
        auto_flows[k].push_back(shared);
      end
      measure_one_copy(500, shared_interval);
      note($sformatf("start interval %0.3f with spread keys, %0.3f with one flow on all four pipes",
                     spread_interval, shared_interval));
      if (shared_interval > spread_interval + 0.25) begin
        fail($sformatf("one flow on all four pipes starts a packet every %0.3f cycles, spread keys every %0.3f",
                       shared_interval, spread_interval));
      end

      // every slice on its own row of one bank, which serves them in turn
      for (int k = 0; k < 4; k++) begin
        crowded[k] = tunnel_source(0, 120 + 13 * k, 0, 60 + k);
        segment_write(32 + 4 * k, 64'h0, ~64'h0, 24'(random32()));
        vtep_insert(crowded[k], 32 + 4 * k);
        auto_flows[k].delete();
        auto_flows[k].push_back(make_flow(spread_vni[k % 2], crowded[k]));
      end
      measure_one_copy(500, crowded_interval);
      note($sformatf("start interval %0.3f with every slice on another row of one bank", crowded_interval));
      check_shared_bank();

      // VTEP banks apart and segments on four rows of segment bank 0. The VTEP answers keep coming
      // while the bank serves each slice one cycle in four, so the segment request queues fill.
      for (int k = 0; k < 4; k++) begin
        crowded[k] = tunnel_source(k, 140 + 11 * k, 0, 70 + k);
        segment_write(64 + 4 * k, 64'h0, ~64'h0, 24'(random32()));
        vtep_insert(crowded[k], 64 + 4 * k);
        auto_flows[k].delete();
        auto_flows[k].push_back(make_flow(spread_vni[k % 2], crowded[k]));
      end
      measure_one_copy(500, crowded_interval);
      note($sformatf("start interval %0.3f with every slice on another row of one segment bank", crowded_interval));
      check_shared_bank();
    endtask

    static function automatic void check_shared_bank();
      for (int k = 0; k < 4; k++) begin
        if (window_accepts[k] * 10 < window_accepts[(k + 1) % 4] * 9) begin
          fail($sformatf("one bank shared unevenly: slice %0d took %0d headers, slice %0d took %0d", k,
                         window_accepts[k], (k + 1) % 4, window_accepts[(k + 1) % 4]));
        end
      end
    endfunction

    // Every uncontended packet whose first node passes a member sees the same latency, and each
    // wholly dropped leading node adds the same cost, so both are checked exactly.
    static task automatic test_latency();
      bit [31:0] sources [3];
      bit [23:0] vnis [5];
      int tags;
      int ihl;
      int slot;
      int base;
      int cost;
      start_up();
      disp_write(0, 8'h00);
      segment_write(0, 64'h0, ~64'h0, 24'h00ABCD);
      segment_write(5, 64'h20, 64'h40, 24'h0C0FFE);
      segment_write(7, 64'h20, 64'h40, 24'h07E707);
      sources[0] = tunnel_source(1, 12, 0, 1);
      sources[1] = tunnel_source(3, 200, 0, 2);
      sources[2] = tunnel_source(2, 77, 0, 3);
      vtep_insert(sources[0], 5);
      vtep_insert(sources[1], 7);

      // port 5 is local, port 6 elects this switch, port 7 does not
      node_write(ALL, 20, member(1'b1, 1'b0, 1, 21'h1A2B3), 29'b0, 29'b0, 29'b0, 0, 1'b1);
      node_write(ALL, 21, member(1'b1, 1'b0, 5, 21'h00011), member(1'b1, 1'b1, 7, 21'h00022), 29'b0,
                 member(1'b1, 1'b1, 6, 21'h00033), 0, 1'b1);
      node_write(ALL, 22, member(1'b1, 1'b0, 5, 21'h00044), member(1'b1, 1'b1, 7, 21'h00055), 29'b0, 29'b0,
                 20, 1'b0);
      node_write(ALL, 23, 29'b0, member(1'b1, 1'b0, 5, 21'h00066), 29'b0, 29'b0, 24, 1'b0);
      node_write(ALL, 24, 29'b0, 29'b0, member(1'b1, 1'b1, 7, 21'h00077), 29'b0, 21, 1'b0);
      node_write(ALL, 25, member(1'b1, 1'b1, 7, 21'h00088), 29'b0, 29'b0, member(1'b1, 1'b0, 5, 21'h00099), 23,
                 1'b0);
      vnis[0] = 24'h123456;
      vnis[1] = 24'h0BEEF0;
      vnis[2] = 24'h654321;
      vnis[3] = 24'h00F00D;
      vnis[4] = 24'h0ACE55;
      vni_insert(ALL, vnis[0], 16'h0101, 20, 1'b1);
      stash_write(ALL, 2, vni_entry(vnis[1], 16'h0202, 21, 1'b1));
      vni_insert(ALL, vnis[2], 16'h0303, 22, 1'b1, 1);
      vni_insert(ALL, vnis[3], 16'h0404, 23, 1'b1, 2);
      vni_insert(ALL, vnis[4], 16'h0505, 25, 1'b1, 3);
      set_traffic(100, 100);

      // every context of every slice, every inner offset, and one packet in four behind dropped nodes
      for (int i = 0; i < 4 * (2 * contexts + 2); i++) begin
        slot = i / 4;
        if (slot % 4 == 3) begin
          send_alone(i % 4, make_flow(vnis[2 + (slot / 4) % 3], sources[(slot / 4 + i) % 2]));
        end else begin
          tags = (slot % 13 < 2) ? slot % 13 : (slot + i) % 3;
          if (slot % 13 > 10) begin
            tags = 2;
          end
          ihl = 5 + (slot % 13) - tags;
          send_alone(i % 4, make_flow(vnis[(slot + i) % 2], sources[(slot + i) % 3], tags, ihl));
        end
      end

      if (latency_passing.size() == 0 || latency_dropped.size() == 0) begin
        fail("bench: the latency run measured nothing");
        return;
      end
      base = latency_passing[0];
      foreach (latency_passing[i]) begin
        if (latency_passing[i] > base) begin
          base = latency_passing[i];
        end
      end
      foreach (latency_passing[i]) begin
        if (latency_passing[i] != base) begin
          fail($sformatf("first copy after %0d cycles, other packets after %0d", latency_passing[i], base));
          break;
        end
      end
      if (base > FIRST_COPY_BOUND) begin
        fail($sformatf("first copy after %0d cycles, bound %0d", base, FIRST_COPY_BOUND));
      end
      cost = (latency_dropped[0] - base) / latency_dropped_nodes[0];
      foreach (latency_dropped[i]) begin
        if (latency_dropped[i] != base + cost * latency_dropped_nodes[i]) begin
          fail($sformatf("first copy after %0d cycles behind %0d dropped nodes, expected %0d", latency_dropped[i],
                         latency_dropped_nodes[i], base + cost * latency_dropped_nodes[i]));
          break;
        end
        if (latency_dropped[i] > FIRST_COPY_BOUND + DROPPED_NODE_CYCLES * latency_dropped_nodes[i]) begin
          fail($sformatf("first copy after %0d cycles behind %0d dropped nodes, bound %0d", latency_dropped[i],
                         latency_dropped_nodes[i], FIRST_COPY_BOUND + DROPPED_NODE_CYCLES * latency_dropped_nodes[i]));
          break;
        end
      end
      note($sformatf("%0d packets with a passing first node, %0d behind dropped nodes", latency_passing.size(),
                     latency_dropped.size()));
      $display("FIGURE first_copy_latency %0d", base);
      $display("FIGURE dropped_node_cycles %0d", cost);
      check_malformed_rotation(vnis[0]);
      check_latency_behind_copies(vnis[0], sources[0], base);
    endtask

    // A context keeps the flood head of its previous packet. Behind a long walk, a malformed header that
    // prefetched that node would wait for a free cycle of the flood list and hold up the next packet, so
    // the malformed header is sent into every context in turn and the next packet must see the same delay.
    static task automatic check_malformed_rotation(bit [23:0] vni_single);
      bit [31:0] sources [4];
      bit [23:0] vni_chain;
      packet_c following [4];
      int delay;
      int reference;
      vni_chain = 24'h0A7000;
      for (int n = 0; n < CHAIN_NODES; n++) begin
        node_write(ALL, 100 + n, member(1'b1, 1'b0, 1 + n % 4, 21'h70000 + 21'(n)), 29'b0, 29'b0, 29'b0, 101 + n,
                   n == CHAIN_NODES - 1);
      end
      vni_insert(ALL, vni_chain, 16'h0707, 100, 1'b1);
      for (int k = 0; k < 4; k++) begin
        sources[k] = tunnel_source(k, 90 + 5 * k, 0, 40 + k);
        segment_write(40 + k, 64'h0, ~64'h0, 24'h040040 + 24'(k));
        vtep_insert(sources[k], 40 + k);
      end

      // three contexts a round, so the malformed header meets every context
      reference = -1;
      for (int round = 0; round <= contexts; round++) begin
        for (int k = 0; k < 4; k++) begin
          send(k, make_flow(vni_chain, sources[k]));
        end
        wait (send_queue[0].size() == 0 && send_queue[1].size() == 0 && send_queue[2].size() == 0 &&
              send_queue[3].size() == 0);
        // the malformed header reaches the node queue while the chain is walked
        wait_cycles(CHAIN_GAP);
        for (int k = 0; k < 4; k++) begin
          send(k, make_flow(vni_chain, sources[k], -1, 0, 1 + round % FAULT_KINDS));
          send(k, make_flow(vni_single, sources[k]));
        end
        stop_sources();
        for (int k = 0; k < 4; k++) begin
          following[k] = in_flight[k][$];
        end
        while (!all_complete()) begin
          @(posedge core_clk);
        end
        wait_cycles(12);
        retire_all();
        for (int k = 0; k < 4; k++) begin
          delay = int'(following[k].first_copy_cycle - following[k].accepted_cycle);
          if (reference < 0) begin
            reference = delay;
          end else if (delay != reference) begin
            fail($sformatf("slice %0d, round %0d: first copy behind a malformed header after %0d cycles, %0d before", k,
                           round, delay, reference));
          end
        end
      end
      note($sformatf("a packet behind a malformed header and a walk of %0d nodes: first copy after %0d cycles",
                     CHAIN_NODES, reference));
    endtask

    // Copies leave in acceptance order at one a cycle, so a packet accepted one cycle behind a packet of
    // n copies has its first copy after the larger of base and base - 1 + n cycles.
    static task automatic check_latency_behind_copies(bit [23:0] vni_single, bit [31:0] source, int base);
      bit [23:0] vni_many;
      packet_c ahead;
      packet_c behind;
      int slice;
      int expected;
      int behind_five;
      vni_many = 24'h0A7100;
      behind_five = 0;
      node_write(ALL, 201, 29'b0, 29'b0, 29'b0, 29'b0, 0, 1'b1);
      node_write(ALL, 200, 29'b0, 29'b0, 29'b0, 29'b0, 0, 1'b1);
      vni_insert(ALL, vni_many, 16'h0808, 200, 1'b1);
      for (int copies = 1; copies <= 8; copies++) begin
        node_write(ALL, 201, member(copies > 4, 1'b0, 1, 21'h71001), member(copies > 5, 1'b0, 2, 21'h71002),
                   member(copies > 6, 1'b0, 3, 21'h71003), member(copies > 7, 1'b0, 4, 21'h71004), 0, 1'b1);
        node_write(ALL, 200, member(1'b1, 1'b0, 1, 21'h70001), member(copies > 1, 1'b0, 2, 21'h70002),
                   member(copies > 2, 1'b0, 3, 21'h70003), member(copies > 3, 1'b0, 4, 21'h70004), 201,
                   copies <= 4);
        slice = copies % 4;
        send(slice, make_flow(vni_many, source));
        send(slice, make_flow(vni_single, source));
        stop_sources();
        ahead = in_flight[slice][in_flight[slice].size() - 2];
        behind = in_flight[slice][in_flight[slice].size() - 1];
        while (!all_complete()) begin
          @(posedge core_clk);
        end
        wait_cycles(12);
        retire_all();
        if (behind.accepted_cycle != ahead.accepted_cycle + 1) begin
          fail($sformatf("bench: headers accepted %0d cycles apart, not 1",
                         behind.accepted_cycle - ahead.accepted_cycle));
        end
        expected = base - 1 + copies;
        if (copies == 5) begin
          behind_five = int'(behind.first_copy_cycle - behind.accepted_cycle);
        end
        if (int'(ahead.first_copy_cycle - ahead.accepted_cycle) != base ||
            int'(behind.first_copy_cycle - behind.accepted_cycle) != expected) begin
          fail($sformatf("behind a packet of %0d copies: first copies after %0d and %0d cycles, expected %0d and %0d",
                         copies, ahead.first_copy_cycle - ahead.accepted_cycle,
                         behind.first_copy_cycle - behind.accepted_cycle, base, expected));
        end
      end
      note($sformatf("first copy %0d cycles after acceptance behind a packet of 5 copies accepted a cycle earlier",
                     behind_five));
    endtask

    static function automatic int pool_port();
      return random_below(64);
    endfunction

    static function automatic bit [28:0] pool_member();
      if (random_below(100) < 12) begin
        return {1'b0, 28'(random32())};
      end
      return member(1'b1, random_below(100) < 35, pool_port(), 21'(random32()));
    endfunction

    static task automatic random_node(int node, int next, bit last);
      node_write(ALL, node, pool_member(), pool_member(), pool_member(), pool_member(), next, last);
    endtask

    // random traffic with drops, back-pressure and withdrawn headers
    static task automatic test_random();
      bit [31:0] sources [$];
      bit [23:0] vnis [$];
      int segments [3];
      int bank;
      int row;
      bit [31:0] value;
      start_up();
      disp_write(0, 8'h00);
      segment_write(0, 64'h0, ~64'h0, 24'(random32()));
      for (int i = 0; i < 3; i++) begin
        segments[i] = 1 + i * 37 + random_below(30);
        segment_write(segments[i], random64(), random64(), 24'(random32()));
      end

      // six tunnels, two of them sharing a row, and three sources that miss
      for (int i = 0; i < 6; i++) begin
        if (i == 5) begin
          bank = (vtep_mix(sources[4]) & 3);
          row = (vtep_mix(sources[4]) >> 2) & 255;
        end else begin
          bank = (seed % 3 == 0) ? i % 2 : random_below(4);
          row = 16 * i + random_below(16);
        end
        sources.push_back(tunnel_source(bank, row, 0, 100 * seed + i));
      end
      for (int i = 0; i < 4; i++) begin
        vtep_insert(sources[i], segments[i % 3]);
      end
      vtep_row_write((vtep_mix(sources[4]) & 3), (vtep_mix(sources[4]) >> 2) & 255,
                     {vtep_entry(sources[5], segments[1]), vtep_entry(sources[4], segments[2])});
      sources.push_back(tunnel_source(random_below(4), 200 + random_below(50), 0, 100 * seed + 7));
      sources.push_back(tunnel_source(vtep_mix(sources[0]) & 3, (vtep_mix(sources[0]) >> 2) & 255, 0,
                                      100 * seed + 8));

      // lists of one to three nodes
      random_node(0, 5, 1'b1);
      random_node(1, 2, 1'b0);
      random_node(2, 0, 1'b1);
      random_node(3, 4, 1'b0);
      random_node(4, 5, 1'b0);
      random_node(5, 0, 1'b1);
      node_write(ALL, 6, 29'b0, {1'b0, 28'hFFFFFFF}, 29'b0, 29'b0, 7, 1'b0);
      random_node(7, 0, 1'b1);

      // table entries, a stash entry, one in both, an empty list and two misses
      for (int i = 0; i < 10; i++) begin
        vnis.push_back(24'(random32()) | 24'h010000);
      end
      vni_insert(ALL, vnis[0], 16'(random32()), 0, 1'b1);
      vni_insert(ALL, vnis[1], 16'(random32()), 1, 1'b1, 1);
      vni_insert(ALL, vnis[2], 16'(random32()), 3, 1'b1, 2);
      vni_insert(ALL, vnis[3], 16'(random32()), 6, 1'b1, 3);
      stash_write(ALL, 5, vni_entry(vnis[4], 16'(random32()), 1, 1'b1));
      vni_insert(ALL, vnis[5], 16'(random32()), 0, 1'b1);
      stash_write(ALL, 6, vni_entry(vnis[5], 16'(random32()), 3, 1'b1));
      vni_insert(ALL, vnis[6], 16'(random32()), 0, 1'b0, 1);

      for (int k = 0; k < 4; k++) begin
        auto_flows[k].delete();
        for (int v = 0; v < 9; v++) begin
          for (int s = 0; s < 8; s++) begin
            if (s < 6 || random_below(3) == 0) begin
              auto_flows[k].push_back(make_flow(vnis[v], sources[s]));
            end
          end
        end
      end
      malformed_pct = 4;
      case (seed % 3)
        1: set_traffic(75, 55);
        2: begin
          set_traffic(100, 30);
          ready_pct[2] = 90;
          withdraw_pct = 10;
        end
        default: begin
          set_traffic(100, 80);
          ready_pct[1] = 40;
        end
      endcase
      source_auto = 4'b1111;
      wait_cycles(700);

      // counter reads and a marker in mid-traffic leave the lists, which use nodes 0 to 7, alone
      for (int c = 0; c < 8; c++) begin
        reg_read(REG_COUNT + 16'(16 * (c % 4) + c), value);
      end
      reg_write(REG_MARKER, 32'hF);
      reg_read(REG_DRAINED, value);
      wait_cycles(500);
      drain();
      for (int k = 0; k < 4; k++) begin
        check_counters(k, 0, 7);
      end
    endtask

    // malformed headers, misses, empty and dropped lists, loops and the largest offsets
    static task automatic test_errors();
      bit [31:0] hit_source;
      bit [31:0] miss_source;
      bit [23:0] vni_ok;
      bit [23:0] vni_empty;
      bit [23:0] vni_dropped;
      bit [23:0] vni_loop;
      bit [23:0] vni_ring;
      bit [23:0] vni_unknown;
      start_up();
      disp_write(0, 8'h00);
      segment_write(0, 64'h0, ~64'h0, 24'h000777);
      segment_write(6, 64'h0F00, ~64'h0, 24'h066666);
      hit_source = tunnel_source(2, 90, 0, 1);
      miss_source = tunnel_source(1, 91, 0, 2);
      vtep_insert(hit_source, 6);

      // ports 8 to 11 are local to the source segment
      node_write(ALL, 30, member(1'b1, 1'b0, 1, 21'h00301), member(1'b1, 1'b0, 8, 21'h00302),
                 member(1'b1, 1'b1, 2, 21'h00303), 29'b0, 0, 1'b1);
      node_write(ALL, 31, member(1'b1, 1'b0, 9, 21'h00311), member(1'b1, 1'b1, 10, 21'h00312), 29'b0, 29'b0,
                 0, 1'b1);
      node_write(ALL, 32, 29'b0, member(1'b1, 1'b0, 3, 21'h00321), 29'b0, member(1'b1, 1'b0, 8, 21'h00322),
                 32, 1'b0);
      node_write(ALL, 33, member(1'b1, 1'b0, 8, 21'h00331), 29'b0, 29'b0, 29'b0, 34, 1'b0);
      node_write(ALL, 34, 29'b0, member(1'b1, 1'b0, 9, 21'h00341), 29'b0, 29'b0, 35, 1'b0);
      node_write(ALL, 35, 29'b0, 29'b0, member(1'b1, 1'b1, 11, 21'h00351), 29'b0, 33, 1'b0);
      vni_ok = 24'h0C0001;
      vni_empty = 24'h0C0002;
      vni_dropped = 24'h0C0003;
      vni_loop = 24'h0C0004;
      vni_ring = 24'h0C0005;
      vni_unknown = 24'h0C0006;
      vni_insert(ALL, vni_ok, 16'h3001, 30, 1'b1);
      vni_insert(ALL, vni_empty, 16'h3002, 0, 1'b0, 1);
      vni_insert(ALL, vni_dropped, 16'h3003, 31, 1'b1, 2);
      vni_insert(ALL, vni_loop, 16'h3004, 32, 1'b1, 3);
      vni_insert(ALL, vni_ring, 16'h3005, 33, 1'b1);

      set_traffic(85, 80);
      for (int k = 0; k < 4; k++) begin
        for (int fault = 1; fault <= FAULT_KINDS; fault++) begin
          send(k, make_flow(vni_ok, hit_source, -1, 0, fault));
        end
        send(k, make_flow(vni_ok, hit_source));
        send(k, make_flow(vni_unknown, hit_source));
        send(k, make_flow(vni_unknown ^ 24'(k + 1), miss_source));
        send(k, make_flow(vni_ok, miss_source));
        send(k, make_flow(vni_empty, hit_source));
        send(k, make_flow(vni_dropped, hit_source));
        send(k, make_flow(vni_ok, hit_source, 2, 15));
        send(k, make_flow(vni_ok, miss_source, 2, 14));
        send(k, make_flow(vni_ok, hit_source, 1, 15));
        send(k, make_flow(vni_ok, hit_source, 0, 15));
      end
      // every context alternates between packets with copies and packets without
      for (int k = 0; k < 4; k++) begin
        for (int round = 0; round < 4; round++) begin
          for (int j = 0; j < contexts; j++) begin
            if (round % 2 == 0) begin
              send(k, make_flow(vni_ok, (j % 3 == 0) ? miss_source : hit_source));
            end else begin
              case ((j + round + k) % 12)
                9: send(k, make_flow(vni_unknown, hit_source));
                10: send(k, make_flow(vni_empty, miss_source));
                11: send(k, make_flow(vni_dropped, hit_source));
                default: send(k, make_flow(vni_ok, hit_source, -1, 0, 1 + (j + round + k) % 12));
              endcase
            end
          end
        end
      end

      send(0, make_flow(vni_loop, hit_source));
      send(1, make_flow(vni_ring, hit_source));
      send(2, make_flow(vni_ring, hit_source, 2, 15));
      send(3, make_flow(vni_loop, miss_source, 2, 15));

      // loops of two copies a node, where each next node is read again after the held node leaves
      for (int k = 0; k < 3; k++) begin
        send(k, make_flow(vni_loop, miss_source));
      end
      for (int k = 0; k < 4; k++) begin
        send(k, make_flow(vni_ok, hit_source));
        send(k, make_flow(vni_dropped, miss_source));
        send(k, make_flow(vni_ok, hit_source));
      end
      drain(12000);
      check_contexts(make_flow(vni_ok, hit_source));
      for (int k = 0; k < 4; k++) begin
        check_counters(k, 0, 7);
      end
    endtask

    // a vni whose bucket in the given way is still empty in every slice
    static task automatic pick_vni(int way, int low, int high, output bit [23:0] vni);
      bit found;
      int bucket;
      found = 1'b0;
      while (!found) begin
        vni = 24'(random32());
        bucket = vni_bucket(vni, way);
        found = bucket >= low && bucket <= high;
        for (int s = 0; s < 4; s++) begin
          found = found && !vni_row_known[s][way][bucket];
        end
      end
    endtask

    static task automatic alias_burst(bit [23:0] vni_a, bit [23:0] vni_b, bit [31:0] source);
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 6; i++) begin
          send(k, make_flow(vni_a, source));
          send(k, make_flow(vni_b, source));
        end
      end
      drain();
    endtask

    // table commands whose address fields also name a vni bucket in use
    static task automatic check_table_alias(bit [31:0] source);
      bit [23:0] vni_node;
      bit [23:0] vni_stash;
      bit [23:0] vni_first;
      bit [23:0] vni_second;
      bit [31:0] value;
      node_write(ALL, 0, member(1'b1, 1'b0, 4, 21'h00401), member(1'b1, 1'b0, 5, 21'h00402), 29'b0, 29'b0,
                 0, 1'b1);

      // one vni in a way 0 bucket above the stash and counter indices, one within them
      pick_vni(0, 8, 255, vni_node);
      pick_vni(0, 0, 7, vni_stash);
      vni_insert(ALL, vni_node, 16'h5101, 0, 1'b1);
      vni_insert(ALL, vni_stash, 16'h5102, 0, 1'b1);
      set_traffic(90, 85);
      alias_burst(vni_node, vni_stash, source);

      // a spare flood node numbered like the bucket of vni_node
      node_write(ALL, vni_bucket(vni_node, 0), member(1'b1, 1'b0, 6, 21'h00403), 29'b0, 29'b0, 29'b0, 0, 1'b1);
      alias_burst(vni_node, vni_stash, source);

      // a stash entry for an unused vni at the index of the bucket of vni_stash
      stash_write(ALL, vni_bucket(vni_stash, 0), vni_entry(vni_stash ^ 24'h800000, 16'h5103, 0, 1'b1));
      alias_burst(vni_node, vni_stash, source);

      // counter reads at the same indices, then a marker
      for (int c = 0; c < 8; c++) begin
        reg_read(REG_COUNT + 16'(c), value);
      end
      reg_write(REG_MARKER, 32'hF);
      alias_burst(vni_node, vni_stash, source);

      // two vnis in buckets of their own in way 3, the last command writing the second
      pick_vni(3, 0, 255, vni_first);
      vni_insert(ALL, vni_first, 16'h5104, 0, 1'b1, 3);
      pick_vni(3, 0, 255, vni_second);
      vni_insert(ALL, vni_second, 16'h5105, 0, 1'b1, 3);
      alias_burst(vni_first, vni_second, source);
    endtask

    // tunnels whose segment index has its top bit set, one in each entry of a row
    static task automatic check_segment_high();
      bit [31:0] source_first;
      bit [31:0] source_second;
      bit [31:0] mixed;
      bit [23:0] vni;
      int row;

      // each segment has a twin 128 below it with other local ports and another label
      segment_write(200, 64'h10, ~64'h0, 24'h0C8C8C);
      segment_write(72, 64'h20, ~64'h0, 24'h048484);
      segment_write(150, 64'h40, ~64'h0, 24'h096969);
      segment_write(22, 64'h80, ~64'h0, 24'h016161);
      source_first = tunnel_source(1, 77, 0, 31);
      source_second = tunnel_source(1, 77, 0, 32);
      mixed = vtep_mix(source_first);
      row = mixed[9:2] ^ disp_value[mixed[16:10]];
      vtep_row_write(1, row, {vtep_entry(source_second, 150), vtep_entry(source_first, 200)});
      node_write(ALL, 0, member(1'b1, 1'b0, 4, 21'h00601), member(1'b1, 1'b0, 5, 21'h00602),
                 member(1'b1, 1'b0, 6, 21'h00603), member(1'b1, 1'b0, 7, 21'h00604), 0, 1'b1);
      pick_vni(0, 0, 255, vni);
      vni_insert(ALL, vni, 16'h6001, 0, 1'b1);

      // enough packets for every context to take both tunnels
      set_traffic(90, 85);
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 3 * contexts; i++) begin
          send(k, make_flow(vni, (i % 3 == 2) ? source_second : source_first));
        end
      end
      drain();
    endtask

    // table writes while traffic runs, then displaced tunnels
    static task automatic test_table_writes();
      bit [31:0] sources [5];
      bit [31:0] colliding [5];
      bit [23:0] vnis [6];
      bit [63:0] moved;
      int row;
      start_up();
      disp_write(0, 8'h00);
      disp_write(1, 8'h00);
      segment_write(0, 64'h0, ~64'h0, 24'h0000AA);
      segment_write(9, 64'h4, 64'h0, 24'h000999);
      segment_write(14, 64'h0, 64'h10, 24'h000EEE);
      sources[0] = tunnel_source(0, 5, 0, 11);
      sources[1] = tunnel_source(1, 6, 0, 12);
      sources[2] = tunnel_source(3, 7, 1, 13);
      sources[3] = tunnel_source(2, 8, 0, 14);
      sources[4] = tunnel_source(2, 9, 0, 15);
      vtep_insert(sources[0], 9);
      vtep_insert(sources[1], 14);
      vtep_insert(sources[2], 9);
      vtep_insert(sources[4], 14);
      node_write(ALL, 40, member(1'b1, 1'b0, 1, 21'h4001), member(1'b1, 1'b1, 4, 21'h4002), 29'b0, 29'b0, 0, 1'b1);
      node_write(ALL, 41, member(1'b1, 1'b0, 2, 21'h4101), member(1'b1, 1'b0, 3, 21'h4102),
                 member(1'b1, 1'b1, 5, 21'h4103), 29'b0, 0, 1'b1);
      node_write(ALL, 42, 29'b0, 29'b0, 29'b0, member(1'b1, 1'b0, 6, 21'h4201), 0, 1'b1);
      for (int i = 0; i < 6; i++) begin
        vnis[i] = 24'h0E0100 + 24'(i * 263);
      end
      vni_insert(ALL, vnis[0], 16'h4000, 40, 1'b1);
      vni_insert(ALL, vnis[1], 16'h4001, 41, 1'b1, 1);
      vni_insert(ALL, vnis[2], 16'h4002, 42, 1'b1, 2);
      for (int k = 0; k < 4; k++) begin
        auto_flows[k].delete();
        for (int v = 0; v < 5; v++) begin
          for (int s = 0; s < 5; s++) begin
            auto_flows[k].push_back(make_flow(vnis[v], sources[s]));
          end
        end
      end
      set_traffic(60, 85);
      source_auto = 4'b1111;
      wait_cycles(100);

      // new vni, then an entry rewritten in place
      vni_insert(ALL, vnis[3], 16'h4003, 42, 1'b1, 3);
      wait_cycles(150);
      vni_update(ALL, vnis[0], vni_entry(vnis[0], 16'h4444, 41, 1'b1));
      wait_cycles(150);

      // flood node in one slice, then a second node linked in every slice
      node_write(2, 42, member(1'b1, 1'b0, 7, 21'h4202), 29'b0, member(1'b1, 1'b1, 4, 21'h4203), 29'b0, 0, 1'b1);
      wait_cycles(150);
      node_write(ALL, 43, member(1'b1, 1'b0, 8, 21'h4301), 29'b0, 29'b0, member(1'b1, 1'b0, 9, 21'h4302), 0, 1'b1);
      node_write(ALL, 40, member(1'b1, 1'b0, 1, 21'h4001), member(1'b1, 1'b1, 4, 21'h4002), 29'b0, 29'b0, 43, 1'b0);
      wait_cycles(150);

      // vtep row, segment and stash
      vtep_insert(sources[3], 9);
      wait_cycles(150);
      segment_write(9, 64'h30, 64'h10, 24'h000998);
      wait_cycles(150);
      stash_write(3, 0, vni_entry(vnis[4], 16'h4004, 40, 1'b1));
      wait_cycles(150);

      // move a tunnel: new place first, then the displacement, then clear the old place
      row = (vtep_mix(sources[2]) >> 2) & 255;
      moved = vtep_known[3][row ^ 8'h21] ? vtep_row[3][row ^ 8'h21] : 64'b0;
      vtep_row_write(3, row ^ 8'h21, {moved[63:32], vtep_entry(sources[2], 9)});
      wait_cycles(100);
      disp_write(1, 8'h21);
      wait_cycles(100);
      vtep_row_write(3, row, 64'b0);
      wait_cycles(150);

      // remove an entry
      vni_update(ALL, vnis[2], 64'b0);
      wait_cycles(150);
      drain();
      for (int k = 0; k < 4; k++) begin
        check_counters(k, COUNT_ACCEPTED, COUNT_MALFORMED);
        adopt_counter(k, COUNT_VTEP_MISS);
      end

      // five tunnels on one row of bank 1: two stay, the other three move by displacement
      disp_write(2, 8'h00);
      disp_write(3, 8'h5A);
      disp_write(4, 8'h33);
      colliding[0] = tunnel_source(1, 150, 2, 21);
      colliding[1] = tunnel_source(1, 150, 2, 22);
      colliding[2] = tunnel_source(1, 150, 3, 23);
      colliding[3] = tunnel_source(1, 150, 3, 24);
      colliding[4] = tunnel_source(1, 150, 4, 25);
      segment_write(21, 64'h0, ~64'h0, 24'h021021);
      segment_write(22, 64'h0, ~64'h0, 24'h022022);
      vtep_row_write(1, 150, {vtep_entry(colliding[1], 22), vtep_entry(colliding[0], 21)});
      vtep_row_write(1, 150 ^ 8'h5A, {vtep_entry(colliding[3], 21), vtep_entry(colliding[2], 22)});
      vtep_insert(colliding[4], 21);
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 5; i++) begin
          send(k, make_flow(vnis[1], colliding[i]));
        end
      end
      drain();
      for (int k = 0; k < 4; k++) begin
        check_counters(k, COUNT_VTEP_MISS, COUNT_VTEP_MISS);
      end

      // node commits while lists of eight nodes walk, two copies a node
      for (int n = 0; n < 8; n++) begin
        node_write(ALL, 44 + n, member(1'b1, 1'b0, 1, 21'h4400 + 21'(n)), 29'b0,
                   member(1'b1, 1'b0, 2, 21'h4480 + 21'(n)), 29'b0, 45 + n, n == 7);
      end
      vni_insert(ALL, vnis[5], 16'h4005, 44, 1'b1);
      for (int k = 0; k < 4; k++) begin
        auto_flows[k].delete();
        auto_flows[k].push_back(make_flow(vnis[5], sources[0]));
        auto_flows[k].push_back(make_flow(vnis[5], colliding[k]));
      end
      set_traffic(100, 90);
      source_auto = 4'b1111;
      wait_cycles(60);
      for (int i = 0; i < 24; i++) begin
        node_write(ALL, 60, member(1'b1, 1'b0, 9, 21'h6000), 29'b0, 29'b0, 29'b0, 0, 1'b1);
      end
      drain();
      move_aliasing_group(vnis[1]);
      check_table_alias(tunnel_source(0, 222, 0, 41));
      check_segment_high();
      for (int k = 0; k < 4; k++) begin
        check_counters(k, COUNT_ACCEPTED, COUNT_MALFORMED);
      end
    endtask

    // lookup of a source in the shadow under a given displacement of its group
    static function automatic bit hits_own(bit [31:0] source, int segment, bit [7:0] displacement);
      bit [31:0] mixed;
      bit [7:0] row;
      bit [31:0] entry;
      mixed = vtep_mix(source);
      row = mixed[9:2] ^ displacement;
      for (int e = 0; e < 2; e++) begin
        entry = vtep_row[mixed[1:0]][row][32*e +: 32];
        if (vtep_known[mixed[1:0]][row] && entry[31] && entry[30:9] == mixed[31:10]) begin
          return entry[8:1] == 8'(segment);
        end
      end
      return 1'b0;
    endfunction

    // tunnels still hit their own entries under every displacement that a lookup in flight may use
    static function automatic void check_own_entries(bit [31:0] sources [4], int segments [4], bit [7:0] old_value,
                                                     bit [7:0] new_value, string step);
      bit [31:0] mixed;
      for (int i = 0; i < 4; i++) begin
        mixed = vtep_mix(sources[i]);
        if (!hits_own(sources[i], segments[i], (i < 2) ? old_value : disp_value[mixed[16:10]]) ||
            !hits_own(sources[i], segments[i], (i < 2) ? new_value : disp_value[mixed[16:10]])) begin
          fail($sformatf("group move, %s: source %h does not hit its own entry under displacement %h or %h", step,
                         sources[i], old_value, new_value));
        end
      end
    endfunction

    // 10.0.0.1 and 10.67.158.251 share bank 1, group 0x21 and their tag, in rows 0x48 and 0x25, and each
    // row also holds a tunnel of group 6. A move by 0x6D would swap the two rows, so one source would hit
    // the other's entry, and neither new place would have room while the old entries stand. The move
    // takes the first value from 0x6D on that the insert rule allows, during traffic.
    static task automatic move_aliasing_group(bit [23:0] vni);
      bit [31:0] sources [4];
      int segments [4];
      bit [31:0] mixed;
      bit [7:0] rows [2];
      bit [7:0] chosen;
      bit [7:0] candidate;
      bit [63:0] value;
      int taken [2];
      int used;
      bit fits;
      disp_write(8'h21, 8'h00);
      disp_write(6, 8'h00);
      sources[0] = 32'h0A00_0001;
      sources[1] = 32'h0A43_9EFB;
      sources[2] = tunnel_source(1, 8'h48, 6, 41);
      sources[3] = tunnel_source(1, 8'h25, 6, 42);
      for (int i = 0; i < 4; i++) begin
        segments[i] = 24 + i;
        segment_write(segments[i], 64'h0, ~64'h0, 24'h0240A0 + 24'(i));
        vtep_insert(sources[i], segments[i]);
      end
      for (int i = 0; i < 2; i++) begin
        mixed = vtep_mix(sources[i]);
        rows[i] = mixed[9:2];
      end
      if ((rows[0] ^ rows[1]) != 8'h6D) begin
        fail($sformatf("bench: rows %h and %h of the address pair", rows[0], rows[1]));
      end

      // no two tunnels of the group with one bank and tag may trade rows, and every new place needs
      // room with the old entries still in the table
      chosen = 8'h00;
      for (int step = 0; step < 255 && chosen == 8'h00; step++) begin
        candidate = 8'h6D + 8'(step);
        fits = candidate != 8'h00 && candidate != (rows[0] ^ rows[1]);
        for (int i = 0; i < 2 && fits; i++) begin
          value = vtep_row[1][rows[i] ^ candidate];
          used = int'(value[31]) + int'(value[63]);
          for (int j = 0; j < i; j++) begin
            used += int'((rows[j] ^ candidate) == (rows[i] ^ candidate));
          end
          fits = used < 2;
        end
        if (fits) begin
          chosen = candidate;
        end
      end
      note($sformatf("group 0x21 moves from displacement 00 to %h, 6D refused", chosen));

      for (int k = 0; k < 4; k++) begin
        auto_flows[k].delete();
        for (int i = 0; i < 4; i++) begin
          auto_flows[k].push_back(make_flow(vni, sources[i]));
        end
      end
      set_traffic(100, 90);
      source_auto = 4'b1111;
      wait_cycles(60);

      // new places, displacement, then the old places cleared
      for (int i = 0; i < 2; i++) begin
        value = vtep_row[1][rows[i] ^ chosen];
        taken[i] = value[31] ? 1 : 0;
        value[32*taken[i] +: 32] = vtep_entry(sources[i], segments[i]);
        vtep_row_write(1, rows[i] ^ chosen, value);
        check_own_entries(sources, segments, 8'h00, 8'h00, "new place written");
      end
      check_own_entries(sources, segments, 8'h00, chosen, "new places written");
      wait_cycles(40);
      disp_write(8'h21, chosen);
      check_own_entries(sources, segments, 8'h00, chosen, "displacement written");
      wait_cycles(40);
      for (int i = 0; i < 2; i++) begin
        value = vtep_row[1][rows[i]];
        for (int e = 0; e < 2; e++) begin
          if (value[32*e + 9 +: 22] == vtep_mix(sources[i]) >> 10) begin
            value[32*e +: 32] = 32'b0;
          end
        end
        vtep_row_write(1, rows[i], value);
        check_own_entries(sources, segments, chosen, chosen, "old places cleared");
      end
      wait_cycles(100);
      drain();
    endtask

    // drain marker before a node is reused
    static task automatic test_drain();
      bit [31:0] source;
      bit [23:0] vni_a;
      bit [23:0] vni_b;
      bit [23:0] vni_c;
      bit [23:0] vni_d;
      bit [31:0] value;
      bit [3:0] valid;
      int polls;
      start_up();
      disp_write(0, 8'h00);
      segment_write(16, 64'h0, ~64'h0, 24'h016016);
      source = tunnel_source(0, 33, 0, 5);
      vtep_insert(source, 16);
      node_write(ALL, 50, member(1'b1, 1'b0, 1, 21'h5001), 29'b0, 29'b0, 29'b0, 51, 1'b0);
      node_write(ALL, 51, member(1'b1, 1'b0, 2, 21'h5101), member(1'b1, 1'b0, 3, 21'h5102), 29'b0, 29'b0, 0, 1'b1);
      node_write(ALL, 52, member(1'b1, 1'b0, 4, 21'h5201), 29'b0, 29'b0, 29'b0, 0, 1'b1);
      vni_a = 24'h0D00A0;
      vni_b = 24'h0D00B0;
      vni_insert(ALL, vni_a, 16'h500A, 50, 1'b1);
      vni_insert(ALL, vni_b, 16'h500B, 52, 1'b1);
      reg_expect(REG_DRAINED, 32'hF, "DRAINED after reset");

      // one packet of list a held in slice 0, slice 2 held full, slices 1 and 3 busy
      for (int k = 1; k < 4; k++) begin
        auto_flows[k].delete();
        auto_flows[k].push_back(make_flow(vni_a, source));
        auto_flows[k].push_back(make_flow(vni_b, source));
      end
      set_traffic(40, 90);
      ready_pct[0] = 0;
      ready_pct[2] = 0;
      source_auto = 4'b1110;
      send(0, make_flow(vni_a, source));
      wait (cp_valid[0] == 1'b1 && cp_valid[2] == 1'b1);
      wait_cycles(60);

      // rows with bit 9 set, which is the way for a bucket and ignored for stash and node rows
      vni_c = 24'h0D00C0;
      vni_d = 24'h0D00D0;
      commit_row(TABLE_FLOOD, ALL, 53, 0, 512 + 53,
                 {128'b0, 2'b00, 1'b1, 9'b0, 87'b0, member(1'b1, 1'b0, 5, 21'h5301)}, 4);
      vni_insert(ALL, vni_c, 16'h500C, 53, 1'b1, 2);
      commit_row(TABLE_STASH, ALL, 4, 0, 512 + 4, {192'b0, vni_entry(vni_d, 16'h500D, 53, 1'b1)}, 2);
      reg_expect(REG_DRAINED, 32'hF, "DRAINED with packets held and no marker set");

      // unlink node 51 from list a and mark
      node_write(ALL, 50, member(1'b1, 1'b0, 1, 21'h5001), 29'b0, 29'b0, 29'b0, 0, 1'b1);
      reg_write(REG_MARKER, 32'hF);
      for (int i = 0; i < 3; i++) begin
        reg_read(REG_DRAINED, value);
        if (value[0] || value[2]) begin
          fail($sformatf("DRAINED reads %h while slices 0 and 2 hold their copy links", value));
        end
        wait_cycles(20);
      end
      valid = valid_at_edge();
      if (valid[0] != 1'b1 || in_flight[0].size() != 1 || in_flight[0][0].seen != 0) begin
        fail("slice 0 no longer holds its packet with the copy link stopped");
      end
      ready_pct[0] = 100;
      ready_pct[2] = 90;
      polls = 0;
      value = '0;
      while (value[3:0] != 4'hF && polls < 30) begin
        reg_read(REG_DRAINED, value);
        polls++;
      end
      if (value[3:0] != 4'hF) begin
        fail($sformatf("DRAINED reads %h after the held packet was released", value));
      end

      // node 51 now belongs to list b
      node_write(ALL, 51, member(1'b1, 1'b0, 6, 21'h5106), 29'b0, member(1'b1, 1'b0, 7, 21'h5107), 29'b0, 0, 1'b1);
      node_write(ALL, 52, member(1'b1, 1'b0, 4, 21'h5201), 29'b0, 29'b0, 29'b0, 51, 1'b0);
      auto_flows[0].delete();
      auto_flows[0].push_back(make_flow(vni_a, source));
      auto_flows[0].push_back(make_flow(vni_b, source));
      source_auto = 4'b1111;
      for (int k = 0; k < 4; k++) begin
        send(k, make_flow(vni_c, source));
        send(k, make_flow(vni_d, source));
      end
      wait_cycles(300);
      drain();
      check_marker_at_retirement(make_flow(vni_c, source));
    endtask

    // Each slice holds one open context with its only copy offered, and the copy is released at a
    // delay swept across the marker's arrival, one cycle later in each slice. A context that retires in
    // the cycle in which the marker is set counts as retired before it, so DRAINED must come back with
    // no further traffic.
    static task automatic check_marker_at_retirement(flow_t flow);
      bit [31:0] value;
      int polls;
      for (int delay = 0; delay < 28; delay++) begin
        set_traffic(100, 0);
        for (int k = 0; k < 4; k++) begin
          send(k, flow);
        end
        wait (cp_valid == 4'b1111);
        wait_cycles(2);
        fork
          reg_write(REG_MARKER, 32'hF);
          begin
            wait (cfg_req);
            repeat (delay) @(posedge core_clk);
            for (int k = 0; k < 4; k++) begin
              ready_pct[k] = 100;
              @(posedge core_clk);
            end
          end
        join
        polls = 0;
        value = '0;
        while (value[3:0] != 4'hF && polls < 6) begin
          reg_read(REG_DRAINED, value);
          polls++;
        end
        if (value[3:0] != 4'hF) begin
          fail($sformatf("DRAINED reads %h with every slice idle, copies released %0d cycles after MARKER",
                         value, delay));
        end
        while (!all_complete()) begin
          @(posedge core_clk);
        end
        retire_all();
      end
    endtask

    static task automatic load_reset_tables();
      disp_write(0, 8'h00);
      segment_write(0, 64'h0, ~64'h0, 24'h0000C0);
      segment_write(17, 64'h2, 64'h0, 24'h017017);
      reset_sources[0] = tunnel_source(0, 60, 0, 31);
      reset_sources[1] = tunnel_source(1, 61, 0, 32);
      reset_sources[2] = tunnel_source(3, 62, 0, 33);
      vtep_insert(reset_sources[0], 17);
      vtep_insert(reset_sources[1], 17);
      node_write(ALL, 60, member(1'b1, 1'b0, 1, 21'h6001), member(1'b1, 1'b1, 2, 21'h6002),
                 member(1'b1, 1'b0, 3, 21'h6003), 29'b0, 0, 1'b1);
      node_write(ALL, 61, 29'b0, member(1'b1, 1'b0, 4, 21'h6101), 29'b0, 29'b0, 0, 1'b1);
      reset_vnis[0] = 24'h0F0060;
      reset_vnis[1] = 24'h0F0061;
      vni_insert(ALL, reset_vnis[0], 16'h6000, 60, 1'b1);
      vni_insert(ALL, reset_vnis[1], 16'h6001, 61, 1'b1, 1);
      for (int k = 0; k < 4; k++) begin
        auto_flows[k].delete();
        for (int v = 0; v < 2; v++) begin
          for (int s = 0; s < 3; s++) begin
            auto_flows[k].push_back(make_flow(reset_vnis[v], reset_sources[s]));
          end
        end
      end
    endtask

    static task automatic prepare_access(int kind, int index);
      case (kind)
        1: access_value = {24'b0, 8'(random32())};
        2: access_value = random32();
        3: begin
          access_row = {128'b0, 2'b00, 1'b1, 9'b0, 29'b0, 29'b0,
                        member(1'b1, 1'b0, 4 + index % 2, 21'h6100 + 21'(index)), 29'b0};
          table_request(OPERATION_STAGE, TABLE_FLOOD, ALL, 61, 0, 61, access_row, 4);
        end
        default: ;
      endcase
    endtask

    static task automatic disturbed_access(int kind, int index, output bit completed, output bit [31:0] read_data);
      case (kind)
        0: begin
          if (index % 2 == 0) begin
            reg_access(1'b0, REG_ID, '0, read_data, completed);
          end else begin
            reg_access(1'b0, REG_DISP + 16'(100), '0, read_data, completed);
          end
        end
        1: reg_access(1'b1, REG_DISP + 16'(32 + index), access_value, read_data, completed);
        2: reg_access(1'b1, REG_STAGE + 16'(index % 8), access_value, read_data, completed);
        default: begin
          table_request(OPERATION_PENDING, TABLE_FLOOD, ALL, 61, 0, 61, access_row, 4);
          reg_access(1'b1, REG_COMMIT, {9'b0, 3'(ALL), 4'(TABLE_FLOOD), 16'(61)}, read_data, completed);
        end
      endcase
    endtask

    // repeat the access if a reset cut it short, then read its result back
    static task automatic finish_access(int kind, int index, bit completed, bit [31:0] read_data);
      bit [31:0] expected;
      case (kind)
        0: begin
          expected = (index % 2 == 0) ? DEVICE_ID : {24'b0, probe_value};
          if (completed && read_data != expected) begin
            fail($sformatf("read of %s across a reset returned %h, expected %h", (index % 2 == 0) ? "ID" : "DISP",
                           read_data, expected));
          end
          reg_expect((index % 2 == 0) ? REG_ID : REG_DISP + 16'(100), expected, "read again");
        end
        1: begin
          if (!completed) begin
            reg_write(REG_DISP + 16'(32 + index), access_value);
          end
          reg_expect(REG_DISP + 16'(32 + index), access_value, "DISP");
        end
        2: begin
          if (!completed) begin
            reg_write(REG_STAGE + 16'(index % 8), access_value);
          end
          stage_word[index % 8] = access_value;
          stage_known[index % 8] = 1'b1;
          reg_expect(REG_STAGE + 16'(index % 8), access_value, "STAGE");
        end
        default: begin
          if (!completed) begin
            reg_write(REG_COMMIT, {9'b0, 3'(ALL), 4'(TABLE_FLOOD), 16'(61)});
          end
          end_pending();
        end
      endcase
    endtask

    // Core resets swept across the acknowledge of a counter read, with a master that keeps cfg_req high
    // long after cfg_ack. A late acknowledge must not be followed by the read again, which would change
    // cfg_rdata under the master to the cleared count.
    static task automatic check_slow_master(realtime duration);
      bit [31:0] earlier;
      bit [31:0] held;
      int waited;
      int late;
      int repeated;
      late = 0;
      repeated = 0;
      for (int i = 0; i < 16; i++) begin
        reg_read(REG_COUNT + 16'(COUNT_ACCEPTED), earlier);
        @(negedge reg_clk);
        master_busy = 1'b1;
        cfg_write = 1'b0;
        cfg_addr = REG_COUNT + 16'(COUNT_ACCEPTED);
        cfg_req = 1'b1;
        fork
          begin
            #((duration > 18.5) ? duration - 18.0 + 0.8 * i : 0.5 + 0.8 * i);
            core_reset_pulse(2);
          end
          begin
            waited = 0;
            while (!cfg_ack && waited < 200) begin
              @(negedge reg_clk);
              waited++;
            end
            held = cfg_rdata;
          end
        join
        if (!cfg_ack) begin
          fail($sformatf("slow master, phase %0d: no cfg_ack for a counter read", i));
        end

        // held well past the 16 cycles in which the core takes no request after its reset
        repeat (16) begin
          @(negedge reg_clk);
          if (!cfg_ack || cfg_rdata != held) begin
            fail($sformatf("slow master, phase %0d: cfg_ack %0d and cfg_rdata %h with cfg_req held, read %h", i,
                           cfg_ack, cfg_rdata, held));
            break;
          end
        end
        cfg_req = 1'b0;
        repeat (3) @(negedge reg_clk);
        if (cfg_ack) begin
          fail($sformatf("slow master, phase %0d: cfg_ack high after cfg_req fell", i));
        end
        master_busy = 1'b0;
        if (held >= earlier) begin
          late++;
        end else begin
          repeated++;
        end
      end
      note($sformatf("slow master: %0d reads answered from before the core reset, %0d performed after it", late,
                     repeated));
      if (late == 0) begin
        fail("bench: no core reset met a late acknowledge in the slow-master sweep");
      end
    endtask

    // core reset alone: mid-traffic, with copies held, and across register accesses
    static task automatic test_core_reset();
      longint accepted_before [4];
      int edges;
      bit completed;
      bit [31:0] read_data;
      bit [31:0] value;
      realtime duration;
      start_up();
      load_reset_tables();
      disp_write(100, probe_value);
      malformed_pct = 3;

      // a VNI that misses, so every counter has a count for the reset to clear
      for (int k = 0; k < 4; k++) begin
        auto_flows[k].push_back(make_flow(24'h0F00FF, reset_sources[k % 3]));
      end

      // mid-traffic, a header offered at the first edge in reset
      set_traffic(100, 70);
      source_auto = 4'b1111;
      wait_cycles(250);
      @(posedge core_clk);
      #(core_period_ns * 0.2);
      if (hdr_valid != 4'b1111) begin
        fail("bench: headers not offered at the reset edge");
      end
      core_reset_pulse(12);
      for (int k = 0; k < 4; k++) begin
        accepted_before[k] = accepted_total[k];
      end

      // the reset ends at the fourth edge that samples it high
      edges = 0;
      do begin
        @(posedge core_clk);
        edges++;
      end while (ready_at_edge() != 4'b1111 && edges < 20);
      note($sformatf("hdr_ready high %0d edges after core reset release", edges));
      if (edges > 5) begin
        fail($sformatf("hdr_ready rose %0d edges after core reset release", edges));
      end
      if (edges < 5) begin
        fail($sformatf("hdr_ready rose %0d edges after core reset release, before the clear ended", edges));
      end
      wait_cycles(8);
      for (int k = 0; k < 4; k++) begin
        if (accepted_total[k] == accepted_before[k]) begin
          fail($sformatf("slice %0d took no header in the first cycles after core reset", k));
        end
      end
      wait_cycles(200);
      drain();
      for (int k = 0; k < 4; k++) begin
        check_counters(k, 0, 7);
      end
      check_contexts(make_flow(reset_vnis[0], reset_sources[0]));
      reg_expect(REG_DRAINED, 32'hF, "DRAINED after core reset");

      // copies held at the copy link when reset asserts
      set_traffic(100, 0);
      for (int k = 0; k < 4; k++) begin
        send(k, make_flow(reset_vnis[0], reset_sources[k % 3]));
        send(k, make_flow(reset_vnis[1], reset_sources[1]));
      end
      wait (cp_valid == 4'b1111);
      wait_cycles(3);
      #(core_period_ns * 0.3);
      core_reset_pulse(6);
      for (int k = 0; k < 4; k++) begin
        send(k, make_flow(reset_vnis[1], reset_sources[k % 3]));
      end
      drain();

      // resets swept across the request, access and acknowledge phases of register accesses
      set_traffic(30, 80);
      source_auto = 4'b1111;
      reg_read(REG_ID, read_data);
      duration = ack_time - request_time;
      note($sformatf("register read takes %0.1f ns from request to acknowledge", duration));
      for (int i = 0; i < 16; i++) begin
        prepare_access(i % 4, i);
        fork
          disturbed_access(i % 4, i, completed, read_data);
          begin
            @(posedge reg_clk);
            #(1.0 + 2.3 * i);
            core_reset_pulse(8 + i % 5);
          end
        join
        finish_access(i % 4, i, completed, read_data);
      end

      // the read acknowledge already in the reg_clk synchronizer, then at once a read of another register
      for (int i = 0; i < 8; i++) begin
        fork
          begin
            disturbed_access(0, i, completed, read_data);
            reg_read((i % 2 == 0) ? REG_DISP + 16'(100) : REG_ID, value);
            if (value != ((i % 2 == 0) ? {24'b0, probe_value} : DEVICE_ID)) begin
              fail($sformatf("read after a late acknowledge returned %h", value));
            end
          end
          begin
            @(posedge reg_clk);
            #((duration > 1.0 + 1.3 * i) ? duration - 1.0 - 1.3 * i : 0.5);
            core_reset_pulse(2 + i % 3);
          end
        join
        finish_access(0, i, completed, read_data);
      end

      // right after a commit is acknowledged, with the next access following at once
      for (int i = 0; i < 2; i++) begin
        prepare_access(3, 20 + i);
        fork
          begin
            disturbed_access(3, 20 + i, completed, read_data);
            reg_read(REG_DISP + 16'(100), value);
            if (value != {24'b0, probe_value}) begin
              fail($sformatf("DISP read after a commit cut by core reset returned %h", value));
            end
          end
          begin
            @(ack_seen);
            #(0.3 + REG_PERIOD_NS * i);
            core_reset_pulse(8);
          end
        join
        finish_access(3, 20 + i, completed, read_data);
      end
      check_slow_master(duration);

      // no access is acknowledged while the core is in reset
      core_rst_n = 1'b0;
      flush_model();
      repeat (3) @(posedge reg_clk);
      prepare_access(1, 5);
      fork
        disturbed_access(1, 5, completed, read_data);
        begin
          repeat (40) begin
            @(posedge reg_clk);
            if (ack_at_edge()) begin
              fail("cfg_ack for an access requested while the core is in reset");
            end
          end
          core_rst_n = 1'b1;
        end
      join
      finish_access(1, 5, completed, read_data);

      // an access and a header in the first cycle after release
      core_rst_n = 1'b0;
      flush_model();
      source_auto = '0;
      for (int k = 0; k < 4; k++) begin
        send(k, make_flow(reset_vnis[0], reset_sources[0]));
      end
      repeat (4) @(posedge reg_clk);
      #(0.5);
      core_rst_n = 1'b1;
      reg_expect(REG_DISP + 16'(37), access_value, "DISP in the first cycle after core reset");
      drain();
      for (int k = 0; k < 4; k++) begin
        check_counters(k, COUNT_ACCEPTED, COUNT_ACCEPTED);
      end
    endtask

    // register reset alone at several phases of the handshake
    static task automatic test_reg_reset();
      bit completed;
      bit [31:0] read_data;
      bit [31:0] value;
      start_up();

      // The master samples cfg_ack 1 ns after each edge and drops cfg_req at once, so cfg_ack must
      // fall at the very next edge. Both moves are within the 2 ns input delay of the port.
      quick_master = 1'b1;

      // read-only, write-only and unmapped addresses
      reg_write(REG_ID, 32'h1234_5678);
      reg_expect(REG_ID, DEVICE_ID, "ID after a write");
      reg_expect(REG_MARKER, 32'h0, "MARKER");
      reg_expect(REG_COMMIT, 32'h0, "COMMIT");
      reg_write(16'h0005, 32'hFFFF_FFFF);
      reg_expect(16'h0005, 32'h0, "unmapped 0x0005");
      reg_write(REG_COUNT + 16'(16 * 2 + 4), 32'h0000_0055);
      reg_expect(REG_COUNT + 16'(16 * 2 + 4), 32'h0, "COUNT2_4");
      reg_expect(16'h0280, 32'h0, "unmapped 0x0280");
      reg_expect(REG_CONTEXTS, 32'(contexts), "CONTEXTS");

      // every displacement and staging word, written and read back
      for (int i = 0; i < 128; i++) begin
        disp_write(i, 8'(i * 37 + 11));
      end
      for (int w = 0; w < 8; w++) begin
        value = random32();
        reg_write(REG_STAGE + 16'(w), value);
        stage_word[w] = value;
        stage_known[w] = 1'b1;
      end
      for (int i = 0; i < 128; i++) begin
        reg_expect(REG_DISP + 16'(i), {24'b0, 8'(i * 37 + 11)}, "DISP");
      end
      for (int w = 0; w < 8; w++) begin
        reg_expect(REG_STAGE + 16'(w), stage_word[w], "STAGE");
      end
      quick_master = 1'b0;

      load_reset_tables();
      disp_write(100, probe_value);
      set_traffic(40, 80);
      source_auto = 4'b1111;
      for (int i = 0; i < 12; i++) begin
        prepare_access(i % 4, i);
        fork
          disturbed_access(i % 4, i, completed, read_data);
          begin
            @(posedge reg_clk);
            #(0.6 + 2.7 * i);
            reg_reset_pulse(2 + i % 3);
          end
        join

        // a request in the first reg_clk cycle after release
        reg_read(REG_ID, value);
        if (value != DEVICE_ID) begin
          fail($sformatf("ID read in the first cycle after register reset returned %h", value));
        end
        finish_access(i % 4, i, completed, read_data);
      end

      // cfg_req held through the reset: the access is performed and acknowledged afterwards
      for (int i = 0; i < 6; i++) begin
        prepare_access(i % 4, 60 + i);
        fork
          disturbed_access(i % 4, 60 + i, completed, read_data);
          begin
            @(posedge reg_clk);
            #(1.6 + 3.9 * i);
            reg_reset_pulse(2 + i % 2, 1'b1);
          end
        join
        if (!completed) begin
          fail($sformatf("access held through a register reset at phase %0d was not acknowledged", i));
        end
        finish_access(i % 4, 60 + i, completed, read_data);
      end

      // with cfg_ack high, and after cfg_req fell but before cfg_ack does
      for (int i = 0; i < 4; i++) begin
        prepare_access(1 + i % 3, 40 + i);
        fork
          disturbed_access(1 + i % 3, 40 + i, completed, read_data);
          begin
            @(ack_seen);
            #(0.5 + 2.0 * i);
            reg_reset_pulse(3);
          end
        join
        reg_expect(REG_ID, DEVICE_ID, "ID after register reset");
        finish_access(1 + i % 3, 40 + i, completed, read_data);
      end

      // cfg_req raised in the cycle in which the reset asserts, so the port first sees it at an edge in
      // reset. The master is reset with the port and drops the request after that edge, so the write
      // must not be performed.
      for (int i = 0; i < 3; i++) begin
        reg_read(REG_DISP + 16'(90 + i), value);
        @(negedge reg_clk);
        master_busy = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = REG_DISP + 16'(90 + i);
        cfg_wdata = {24'b0, ~value[7:0]};
        cfg_req = 1'b1;
        #(0.3 + 0.5 * i);
        reg_rst_n = 1'b0;
        @(posedge reg_clk);
        #(0.5);
        cfg_req = 1'b0;
        master_busy = 1'b0;
        repeat (2) @(posedge reg_clk);
        #(1.3);
        reg_rst_n = 1'b1;
        reg_expect(REG_DISP + 16'(90 + i), value, "DISP after a write first seen in register reset");
      end
      drain();
      for (int k = 0; k < 4; k++) begin
        check_counters(k, COUNT_ACCEPTED, COUNT_ACCEPTED);
        check_counters(k, COUNT_COPIES, COUNT_COPIES);
      end
    endtask

    // Rows whose numbers differ in one bit, and the same rows in every bank, each hold a tunnel of
    // their own. Each row is written before the rows that could overwrite it through a wrong bank or
    // row decode, so that every tunnel is looked up in the row it was written to.
    static task automatic test_vtep_rows();
      bit [31:0] sources [$];
      bit [7:0] rows [18];
      bit [23:0] vni;
      int bank;
      int salt;
      start_up();
      disp_write(0, 8'h00);
      segment_write(0, 64'h0, ~64'h0, 24'h0E0E00);
      segment_write(1, 64'h0, ~64'h0, 24'h0E0E01);
      node_write(ALL, 12, member(1'b1, 1'b0, 4, 21'h00412), 29'b0, 29'b0, 29'b0, 0, 1'b1);
      vni = 24'h0E0001;
      vni_insert(ALL, vni, 16'h0E01, 12, 1'b1);

      // walking ones with the banks ascending, walking zeros with the banks descending
      rows[0] = 8'h00;
      rows[9] = 8'hFF;
      for (int b = 0; b < 8; b++) begin
        rows[1 + b] = 8'(1 << b);
        rows[10 + b] = ~8'(1 << b);
      end
      salt = 0;
      for (int r = 0; r < 18; r++) begin
        for (int i = 0; i < 4; i++) begin
          bank = (r < 9) ? i : 3 - i;
          salt++;
          sources.push_back(tunnel_source(bank, rows[r], 0, 500 + salt));
          vtep_insert(sources[$], 1);
        end
      end

      set_traffic(100, 100);
      foreach (sources[i]) begin
        send(i % 4, make_flow(vni, sources[i]));
      end
      drain();
      for (int k = 0; k < 4; k++) begin
        check_counters(k, COUNT_ACCEPTED, COUNT_COPIES);
      end
    endtask

    // Lists in the upper half of the node table, started from every context of every slice. Each
    // upper node has a twin 256 below it with other members, so a lost bit 8 changes the copies.
    static task automatic test_upper_nodes();
      bit [31:0] source;
      bit [23:0] vnis [3];
      int heads [3];
      start_up();
      disp_write(0, 8'h00);
      segment_write(0, 64'h0, ~64'h0, 24'h0F0F00);
      segment_write(3, 64'h0, ~64'h0, 24'h0F0F03);
      source = tunnel_source(3, 33, 0, 9);
      vtep_insert(source, 3);

      node_write(ALL, 300, member(1'b1, 1'b0, 5, 21'h12C05), 29'b0, 29'b0, 29'b0, 301, 1'b0);
      node_write(ALL, 301, 29'b0, member(1'b1, 1'b0, 6, 21'h12D06), 29'b0, 29'b0, 0, 1'b1);
      node_write(ALL, 44, member(1'b1, 1'b0, 40, 21'h02C28), 29'b0, 29'b0, 29'b0, 45, 1'b0);
      node_write(ALL, 45, 29'b0, member(1'b1, 1'b0, 41, 21'h02D29), 29'b0, 29'b0, 0, 1'b1);
      node_write(ALL, 46, member(1'b1, 1'b0, 7, 21'h02E07), 29'b0, 29'b0, member(1'b1, 1'b0, 8, 21'h02E08),
                 302, 1'b0);
      node_write(ALL, 302, 29'b0, 29'b0, member(1'b1, 1'b0, 9, 21'h12E09), 29'b0, 0, 1'b1);
      node_write(ALL, 511, member(1'b1, 1'b0, 10, 21'h1FF0A), member(1'b1, 1'b0, 11, 21'h1FF0B), 29'b0,
                 29'b0, 300, 1'b0);
      node_write(ALL, 255, 29'b0, 29'b0, 29'b0, member(1'b1, 1'b0, 42, 21'h0FF2A), 44, 1'b0);
      heads = '{300, 46, 511};
      vnis = '{24'h0F0001, 24'h0F0002, 24'h0F0003};
      for (int v = 0; v < 3; v++) begin
        vni_insert(ALL, vnis[v], 16'(16'h0F01 + v), heads[v], 1'b1);
      end

      // three rounds of the context ring, each context seeing each list
      set_traffic(100, 100);
      for (int i = 0; i < 3 * contexts; i++) begin
        for (int k = 0; k < 4; k++) begin
          send(k, make_flow(vnis[i % 3], source));
        end
      end
      drain();
      for (int k = 0; k < 4; k++) begin
        check_counters(k, 0, 7);
      end
    endtask

    // Tunnels on four VTEP banks and their segments on four rows of segment bank 0, which serves each
    // slice one cycle in four, so the segment request queues fill and shift. The segments are 128 and
    // above, and the segments 128 below them hold other labels.
    static task automatic test_segment_queue();
      bit [31:0] sources [4];
      int segment;
      start_up();
      load_spread(1'b0);
      for (int k = 0; k < 4; k++) begin
        segment = 128 + 4 * (8 + 3 * k);
        segment_write(segment, 64'h0, ~64'h0, 24'(24'h0A0100 + k));
        segment_write(segment - 128, 64'h0, ~64'h0, 24'(24'h0A0000 + k));
        sources[k] = tunnel_source(k, 150 + 7 * k, 0, 80 + k);
        vtep_insert(sources[k], segment);
        auto_flows[k].delete();
        auto_flows[k].push_back(make_flow(spread_vni[k % 2], sources[k]));
      end
      set_traffic(100, 100);
      source_auto = 4'b1111;
      wait_cycles(400);
      drain();
      for (int k = 0; k < 4; k++) begin
        check_counters(k, COUNT_ACCEPTED, COUNT_COPIES);
      end
    endtask

    // With one context free and no header offered, hdr_ready stays high, and a header offered then
    // is taken at its first edge (Kittiwake-MRE Interface, Header and copy links). The copy link is
    // held so that no context retires.
    static task automatic test_one_free();
      bit [31:0] source;
      bit [23:0] vni;
      bit [3:0] ready;
      longint accepted_before [4];
      int low [4];
      int waited [4];
      int taken [4];
      start_up();
      disp_write(0, 8'h00);
      segment_write(13, 64'h0, ~64'h0, 24'h0F1F0D);
      source = tunnel_source(2, 61, 0, 17);
      vtep_insert(source, 13);
      node_write(ALL, 120, member(1'b1, 1'b0, 3, 21'h0F120), 29'b0, 29'b0, 29'b0, 0, 1'b1);
      vni = 24'h0F1F01;
      vni_insert(ALL, vni, 16'h0F1F, 120, 1'b1);
      set_traffic(100, 0);
      wait_cycles(2);
      for (int k = 0; k < 4; k++) begin
        accepted_before[k] = accepted_total[k];
        for (int i = 0; i < contexts - 1; i++) begin
          send(k, make_flow(vni, source));
        end
      end
      wait (send_queue[0].size() == 0 && send_queue[1].size() == 0 && send_queue[2].size() == 0 &&
            send_queue[3].size() == 0);
      @(posedge core_clk);
      wait (hdr_valid == '0);
      wait_cycles(30);
      for (int k = 0; k < 4; k++) begin
        low[k] = 0;
        waited[k] = 0;
        taken[k] = 0;
        if (accepted_total[k] - accepted_before[k] != contexts - 1) begin
          fail($sformatf("slice %0d: took %0d headers with the copy link stopped, expected %0d", k,
                         accepted_total[k] - accepted_before[k], contexts - 1));
        end
      end
      repeat (24) begin
        @(posedge core_clk);
        ready = ready_at_edge();
        for (int k = 0; k < 4; k++) begin
          low[k] += !ready[k];
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (low[k] != 0) begin
          fail($sformatf("slice %0d: hdr_ready low in %0d of 24 cycles with one context free and no header offered",
                         k, low[k]));
        end
        send(k, make_flow(vni, source));
      end
      repeat (24) begin
        @(posedge core_clk);
        ready = ready_at_edge();
        for (int k = 0; k < 4; k++) begin
          waited[k] += hdr_valid[k] && !ready[k];
          taken[k] += hdr_valid[k] && ready[k];
          low[k] += !ready[k];
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (taken[k] != 1 || waited[k] != 0) begin
          fail($sformatf("slice %0d: the header for the last free context was taken %0d times after %0d waiting edges",
                         k, taken[k], waited[k]));
        end
        if (low[k] < 20) begin
          fail($sformatf("slice %0d: hdr_ready low in only %0d of the 24 cycles after its last context was taken",
                         k, low[k]));
        end
      end
      drain();
      for (int k = 0; k < 4; k++) begin
        check_counters(k, COUNT_ACCEPTED, COUNT_COPIES);
      end
    endtask

    // One list for the walk test: passing[i] members of node i pass, and the other places of the
    // node are empty or hold a member that split horizon or the DF state drops.
    static task automatic walk_list(int first, int passing [$], bit [23:0] vni, bit [31:0] source, int k);
      bit [28:0] members [4];
      int place;
      int copies;
      int dropped;
      int seen_first;
      int span;
      copies = 0;
      dropped = 0;
      seen_first = 0;
      foreach (passing[i]) begin
        for (int m = 0; m < 4; m++) begin
          case (random_below(3))
            0: members[m] = 29'b0;
            1: members[m] = member(1'b1, 1'b0, 5, 21'(random32()));
            default: members[m] = member(1'b1, 1'b1, 7, 21'(random32()));
          endcase
        end
        for (int p = 0; p < passing[i]; p++) begin
          do begin
            place = random_below(4);
          end while (members[place][28] && members[place][26:21] != 6'd5 && members[place][26:21] != 6'd7);
          members[place] = member(1'b1, random_below(2) == 0, 8 + 4 * i + place, 21'(random32()));
        end
        node_write(ALL, first + i, members[0], members[1], members[2], members[3], first + i + 1,
                   i == passing.size() - 1);
        copies += passing[i];
        if (passing[i] > 0) begin
          seen_first = 1;
        end else if (seen_first) begin
          dropped++;
        end
      end
      vni_update(ALL, vni, vni_entry(vni, 16'h0F2F, first, 1'b1));
      walk_cycles[k].delete();
      walk_recording = 1'b1;
      send_alone(k, make_flow(vni, source));
      walk_recording = 1'b0;
      if (walk_cycles[k].size() != copies) begin
        fail($sformatf("slice %0d: %0d copies of a list of %0d passing members", k, walk_cycles[k].size(), copies));
        return;
      end
      span = int'(walk_cycles[k][copies - 1] - walk_cycles[k][0]) + 1;
      if (span != copies + DROPPED_NODE_CYCLES * dropped) begin
        fail($sformatf("slice %0d: %0d copies over %0d edges along nodes passing %p, expected %0d edges", k, copies,
                       span, passing, copies + DROPPED_NODE_CYCLES * dropped));
      end
    endtask

    // Along a list, passing members leave one a cycle whatever the member counts of the nodes
    // before them, and a wholly dropped node costs DROPPED_NODE_CYCLES wherever it stands
    // (Kittiwake-MRE Specification, Residence and start interval; First copy).
    static task automatic test_walk_rate();
      bit [31:0] source;
      bit [23:0] vni;
      int passing [$];
      int first;
      int nodes;
      start_up();
      disp_write(0, 8'h00);
      segment_write(14, 64'h20, ~64'h80, 24'h0F2F0E);
      source = tunnel_source(1, 93, 0, 23);
      vtep_insert(source, 14);
      node_write(ALL, 129, member(1'b1, 1'b0, 9, 21'h0F129), 29'b0, 29'b0, 29'b0, 0, 1'b1);
      vni = 24'h0F2F01;
      vni_insert(ALL, vni, 16'h0F2F, 129, 1'b1);
      set_traffic(100, 100);
      first = 130;
      passing = '{3, 1, 1, 2, 1, 4};
      walk_list(first, passing, vni, source, 0);
      first += passing.size();
      passing = '{2, 1, 2, 1, 2, 1, 2, 1};
      walk_list(first, passing, vni, source, 1);
      first += passing.size();
      passing = '{3, 0, 1, 4, 0, 0, 2, 1};
      walk_list(first, passing, vni, source, 2);
      first += passing.size();
      passing = '{1, 4, 0, 3, 0, 1, 0, 2};
      walk_list(first, passing, vni, source, 3);
      first += passing.size();
      for (int l = 0; l < 16; l++) begin
        nodes = 2 + random_below(6);
        passing.delete();
        for (int i = 0; i < nodes; i++) begin
          passing.push_back((i == 0 || i == nodes - 1) ? 1 + random_below(4) : random_below(5));
        end
        walk_list(first, passing, vni, source, l % 4);
        first += nodes;
      end
      drain();
      for (int k = 0; k < 4; k++) begin
        check_counters(k, COUNT_ACCEPTED, COUNT_DF_DROP);
      end
    endtask

    // One cycle of the copy link at every slice: cp_ready high at the next edge alone.
    static task automatic ready_pulse();
      @(posedge core_clk);
      #(core_period_ns * 0.05);
      ready_pct = '{100, 100, 100, 100};
      @(posedge core_clk);
      #(core_period_ns * 0.05);
      ready_pct = '{0, 0, 0, 0};
    endtask

    // A reg_clk edge that falls in the middle fifth of a core_clk period. The periods are not
    // multiples, so every fifth edge or so does; a register write issued at such an edge reaches
    // the slices the same number of core_clk cycles later every time.
    static task automatic reg_edge_in_phase();
      real phase;
      do begin
        @(posedge reg_clk);
        phase = ($realtime - core_edge_time) / core_period_ns;
      end while (phase < 0.4 || phase >= 0.6);
    endtask

    // Flood-list writes during walks (Kittiwake-MRE Interface, Concurrent requests; Walk and
    // copies). A write goes before a node read that meets it, so the walk's next read waits for a
    // later cycle; the walk must still emit every copy, count its nodes to the walk bound and end
    // its packet. Every list walked here is a loop of one node
    // with one passing member, walked to the bound, and every write rewrites a node outside it.
    static task automatic test_walk_writes();
      bit [31:0] source;
      bit [23:0] vni;
      bit [28:0] spare;
      longint copies_before [4];
      start_up();
      disp_write(0, 8'h00);
      segment_write(15, 64'h0, ~64'h0, 24'h0F3F0F);
      source = tunnel_source(3, 95, 0, 27);
      vtep_insert(source, 15);
      node_write(ALL, 440, member(1'b1, 1'b0, 12, 21'h0F440), 29'b0, 29'b0, 29'b0, 440, 1'b0);
      spare = member(1'b1, 1'b0, 13, 21'h0F441);
      node_write(ALL, 441, spare, 29'b0, 29'b0, 29'b0, 0, 1'b1);
      vni = 24'h0F3F01;
      vni_insert(ALL, vni, 16'h0F3F, 440, 1'b1);

      // At one copy a cycle every write meets a next read, at a node count that moves on from
      // write to write; a repeated read must carry the count on.
      set_traffic(100, 100);
      for (int k = 0; k < 4; k++) begin
        copies_before[k] = copies_total[k];
        for (int p = 0; p < 3; p++) begin
          send(k, make_flow(vni, source));
        end
      end
      wait_cycles(30);
      for (int w = 0; w < 40; w++) begin
        node_write(ALL, 441, spare, 29'b0, 29'b0, 29'b0, 0, 1'b1);
        wait_cycles(w % 7);
      end
      drain();
      for (int k = 0; k < 4; k++) begin
        if (copies_total[k] - copies_before[k] != 3 * WALK_BOUND) begin
          fail($sformatf("slice %0d: %0d copies of three walks to the bound of %0d nodes with writes beside them",
                         k, copies_total[k] - copies_before[k], WALK_BOUND));
        end
      end

      // With the copy link stopped, one cycle of it lets one node on, and its next read is issued
      // then. A write in that cycle holds the read back, and the node must wait for it, even when
      // the link lets it leave in the cycle of a second write. The two cycles are swept across
      // the writes' arrival, each pair on its own stretch of the walk.
      for (int k = 0; k < 4; k++) begin
        copies_before[k] = copies_total[k];
        send(k, make_flow(vni, source));
      end
      wait_cycles(40);
      ready_pct = '{0, 0, 0, 0};
      wait_cycles(20);
      for (int o = WRITE_SWEEP_FIRST; o <= WRITE_SWEEP_LAST; o++) begin
        for (int s = -1; s <= 1; s++) begin
          reg_edge_in_phase();
          fork
            node_write(ALL, 441, spare, 29'b0, 29'b0, 29'b0, 0, 1'b1);
            begin
              wait_cycles(o);
              ready_pulse();
            end
          join
          reg_edge_in_phase();
          fork
            node_write(ALL, 441, spare, 29'b0, 29'b0, 29'b0, 0, 1'b1);
            begin
              wait_cycles(o + s);
              ready_pulse();
              ready_pulse();
              ready_pulse();
            end
          join
          wait_cycles(8);
        end
      end
      drain();
      for (int k = 0; k < 4; k++) begin
        if (copies_total[k] - copies_before[k] != WALK_BOUND) begin
          fail($sformatf("slice %0d: %0d copies of a walk to the bound of %0d nodes, stopped and let on beside writes",
                         k, copies_total[k] - copies_before[k], WALK_BOUND));
        end
        check_counters(k, COUNT_ACCEPTED, COUNT_WALK_BOUND);
      end
    endtask

    static task automatic run_test(string name);
      case (name)
        "workload": bench::test_workload();
        "latency": bench::test_latency();
        "one_copy": bench::test_one_copy();
        "flood_all": bench::test_flood_all();
        "random": bench::test_random();
        "errors": bench::test_errors();
        "table_writes": bench::test_table_writes();
        "drain": bench::test_drain();
        "core_reset": bench::test_core_reset();
        "reg_reset": bench::test_reg_reset();
        "vtep_rows": bench::test_vtep_rows();
        "upper_nodes": bench::test_upper_nodes();
        "segment_queue": bench::test_segment_queue();
        "one_free": bench::test_one_free();
        "walk_rate": bench::test_walk_rate();
        "walk_writes": bench::test_walk_writes();
        default: bench::fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // The bench allows twelve runs, so one run can take more tests, each after a core reset. The
    // tables and the staging words are kept through the reset, and the model keeps them too.
    static task automatic run_more(string list);
      int first;
      first = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          test_name = list.substr(first, i - 1);
          first = i + 1;
          core_reset_pulse(4);
          run_test(test_name);
        end
      end
    endtask

  endclass

  // clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    forever #(core_period_ns / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(0.37);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = !reg_clk;
  end

  // core_clk side: checks at each edge, then the inputs for the next cycle
  always @(posedge core_clk) begin
    bit [3:0] ready;
    bit [3:0] valid;
    cycle++;
    core_edge_time = $realtime;
    if (judging) begin
      ready = bench::ready_at_edge();
      valid = bench::valid_at_edge();
      for (int k = 0; k < 4; k++) begin
        if (!core_rst_n && ready[k]) begin
          bench::fail($sformatf("slice %0d: hdr_ready high at a core_clk edge in core reset", k));
        end
        if (!core_rst_n && valid[k]) begin
          bench::fail($sformatf("slice %0d: cp_valid high at a core_clk edge in core reset", k));
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (valid[k] && cp_ready[k]) begin
          bench::check_copy(k);
          if (walk_recording) begin
            walk_cycles[k].push_back(cycle);
          end
        end
        copy_history[k][cycle % 512] = copies_total[k];
      end
      for (int k = 0; k < 4; k++) begin
        if (hdr_valid[k] && ready[k]) begin
          bench::accept_header(k);
        end
      end
      if (window_left > 0) begin
        window_left--;
        window_cycles++;
        for (int k = 0; k < 4; k++) begin
          window_accepts[k] += hdr_valid[k] && ready[k];
          window_copies[k] += valid[k] && cp_ready[k];
        end
      end

      // an offered copy stays unchanged until it transfers, unless a core reset withdraws it
      for (int k = 0; k < 4; k++) begin
        if (copy_waiting[k] && core_rst_n) begin
          if (!valid[k]) begin
            bench::fail($sformatf("slice %0d: cp_valid fell without a transfer", k));
          end else if (edge_hdr[k] != waiting_hdr[k] || edge_desc[k] != waiting_desc[k]) begin
            bench::fail($sformatf("slice %0d: offered copy changed before it transferred", k));
          end
        end
        copy_waiting[k] = valid[k] && !cp_ready[k] && core_rst_n;
        waiting_hdr[k] = edge_hdr[k];
        waiting_desc[k] = edge_desc[k];
      end
      for (int k = 0; k < 4; k++) begin
        bench::drive_source(k);
        next_ready[k] = bench::random_below(100) < ready_pct[k];
      end
    end
  end

  // In the routed netlist the flops see core_clk through a clock tree, which the simulator may
  // evaluate after the bench in the same time step. The bench therefore samples the outputs at
  // the falling edge and changes the inputs a tenth of a period after the rising edge.
  always @(negedge core_clk) begin
    edge_ready = hdr_ready;
    edge_valid = cp_valid;
    for (int k = 0; k < 4; k++) begin
      edge_hdr[k] = cp_hdr[k];
      edge_desc[k] = cp_desc[k];
    end
  end

  always @(posedge core_clk) begin
    #(core_period_ns * 0.1);
    hdr_valid = next_valid;
    cp_ready = next_ready;
    for (int k = 0; k < 4; k++) begin
      hdr_data[k] = next_data[k];
      hdr_meta[k] = next_meta[k];
    end
  end

  // Register port master. It keeps its books at the rising edges of reg_clk but moves cfg_req in
  // the low phase, where it also reads cfg_ack, so no edge sees a value that changed in its own
  // time step. The quick master reads and drops 1 ns after the edge instead. A register reset that
  // asserts in the low phase after cfg_ack was read reaches the master one edge late.
  initial begin
    int waited;
    bit acknowledged;
    bit [31:0] read_data;
    forever begin
      wait (access_requested);
      access_read_data = '0;
      access_completed = 1'b0;
      @(posedge reg_clk);
      if (!master_abort) begin
        master_busy = 1'b1;
        request_time = $realtime;
        @(negedge reg_clk);
        if (!master_abort) begin
          cfg_req = 1'b1;
          cfg_write = access_is_write;
          cfg_addr = access_address;
          cfg_wdata = access_data;
        end
        waited = 0;
        do begin
          if (!quick_master) begin
            if (waited > 0) begin
              @(negedge reg_clk);
            end
            acknowledged = cfg_ack;
            read_data = cfg_rdata;
            if (acknowledged && !master_abort && waited < 500) begin
              cfg_req = 1'b0;
            end
          end
          @(posedge reg_clk);
          if (waited == 0) begin
            request_cycle = cycle;
          end
          if (quick_master) begin
            #(1.0);
            acknowledged = cfg_ack;
            read_data = cfg_rdata;
          end
          waited++;
        end while (!master_abort && !acknowledged && waited <= 500);
        if (waited > 500) begin
          bench::fail($sformatf("register port: no cfg_ack for the %s of address %h",
                                access_is_write ? "write" : "read", access_address));
          cfg_req = 1'b0;
          master_busy = 1'b0;
        end else if (!master_abort) begin
          access_read_data = read_data;
          ack_time = $realtime;
          ->ack_seen;
          if (quick_master) begin
            cfg_req = 1'b0;
          end
          waited = 0;
          do begin
            if (!quick_master) begin
              @(negedge reg_clk);
              acknowledged = cfg_ack;
            end
            @(posedge reg_clk);
            if (quick_master) begin
              #(1.0);
              acknowledged = cfg_ack;
            end
            waited++;
          end while (!master_abort && acknowledged && waited <= 500);
          if (waited > 500) begin
            bench::fail($sformatf("register port: cfg_ack stays high after the access to %h", access_address));
            master_busy = 1'b0;
          end else if (!master_abort) begin
            master_busy = 1'b0;
            access_completed = 1'b1;
          end
        end
      end
      access_requested = 1'b0;
    end
  end

  // register port checks
  always @(posedge reg_clk) begin
    if (reg_judging) begin
      if (!reg_rst_n && bench::ack_at_edge()) begin
        bench::fail("cfg_ack high at a reg_clk edge in register reset");
      end else if (bench::ack_at_edge() && !master_busy) begin
        bench::fail("cfg_ack high with no access outstanding");
      end
    end

    // the master moves cfg_req only between edges, so this is the value that the edge samples
    request_low_before = !cfg_req;
  end

  // checked mid-cycle, after the edge that request_low_before describes
  always @(negedge reg_clk) begin
    if (reg_judging && reg_rst_n && cfg_ack && request_low_before) begin
      bench::fail("cfg_ack still high after an edge that saw cfg_req low");
    end
    edge_ack = cfg_ack;
  end

  // table writes
  initial begin
    table_write_c write;
    forever begin
      wait (table_requested);
      if (table_operation == OPERATION_COMMIT || table_operation == OPERATION_STAGE) begin
        bench::stage_row(table_value, table_words);
      end
      if (table_operation != OPERATION_STAGE) begin
        write = bench::make_write(table_kind, bench::target_slices(table_target), table_first, table_second,
                                  table_value);
        bench::begin_pending(write);
      end
      if (table_operation == OPERATION_COMMIT) begin
        bench::reg_write(REG_COMMIT, {9'b0, 3'(table_target), 4'(table_kind), 16'(table_row)});
        bench::end_pending();
      end
      if (table_operation == OPERATION_DISP) begin
        bench::reg_write(REG_DISP + 16'(table_first), table_value[31:0]);
        bench::end_pending();
      end
      table_requested = 1'b0;
    end
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog after %0.0f ns in %s", WATCHDOG_NS, test_name);
    $finish;
  end

  // run selection
  initial begin
    bench::clear_shadow();
    bench::flush_model();
    for (int k = 0; k < 4; k++) begin
      accepted_total[k] = 0;
      copies_total[k] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < 64; i++) begin
      if (bench::vtep_mix(bench::vtep_unmix(32'(i * 40503 + 7))) != 32'(i * 40503 + 7)) begin
        bench::fail("bench: the vtep hash inverse is wrong");
      end
    end
    bench::run_test(test_name);
    if ($value$plusargs("then=%s", more_tests)) begin
      bench::run_more(more_tests);
    end
    bench::finish_run();
  end

endmodule
