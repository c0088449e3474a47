module mre_context_file_mutant #(
  parameter int CONTEXTS = 16
) (
  input  logic        clk,
  input  logic        rst_clear,
  input  logic        scan_en,

  input  logic        alloc_valid,
  input  logic [4:0]  alloc_ctx,
  input  logic        alloc_malformed,
  input  logic [47:0] alloc_meta,
  input  logic [6:0]  alloc_valid_bytes,
  input  logic [21:0] alloc_tag,

  input  logic        vni_valid,
  input  logic [4:0]  vni_ctx,
  input  logic        vni_hit,
  input  logic        vni_list,
  input  logic [8:0]  vni_head,
  input  logic [15:0] vni_bd,

  input  logic        vtep_valid,
  input  logic [4:0]  vtep_ctx,
  input  logic        vtep_hit,

  input  logic        seg_valid,
  input  logic [4:0]  seg_ctx,
  input  logic [63:0] seg_local_ports,
  input  logic [63:0] seg_df_ports,
  input  logic [23:0] seg_label,

  input  logic        release_valid,
  input  logic [4:0]  release_ctx,

  input  logic [4:0]  rda_ctx,
  output logic        rda_vni_known,
  output logic        rda_malformed,
  output logic        rda_vni_hit,
  output logic        rda_list,
  output logic [8:0]  rda_head,

  input  logic [4:0]  rdb_ctx,
  output logic        rdb_done,
  output logic        rdb_malformed,
  output logic        rdb_vni_hit,
  output logic        rdb_list,
  output logic [8:0]  rdb_head,
  output logic [15:0] rdb_bd,
  output logic        rdb_vtep_hit,
  output logic [63:0] rdb_local_ports,
  output logic [63:0] rdb_df_ports,
  output logic [23:0] rdb_label,
  output logic [47:0] rdb_meta,
  output logic [6:0]  rdb_valid_bytes,

  input  logic [4:0]  tag_ctx,
  output logic [21:0] tag_data
);

  localparam int READ_A_W = 13;
  localparam int READ_B_W = 237;

  logic [READ_A_W-1:0] entry_read_a [CONTEXTS];
  logic [READ_B_W-1:0] entry_read_b [CONTEXTS];
  logic [21:0]         entry_tag    [CONTEXTS];

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_entry
    logic alloc_write;
    logic vni_write;
    logic vtep_write;
    logic seg_write;
    logic release_write;
    logic entry_clk;

    logic        vni_known;
    logic        done;
    logic        malformed;
    logic [47:0] meta;
    logic [6:0]  valid_bytes;
    logic [21:0] tag;
    logic        hit;
    logic        list;
    logic [8:0]  head;
    logic [15:0] bd;
    logic        source_hit;
    logic [63:0] local_ports;
    logic [63:0] df_ports;
    logic [23:0] label;
    logic [21:0] tag_view;
    logic        seg_stuck;
    assign tag_view = tag ^ ((entry == 15) ? 22'h1 : 22'h0);
    assign seg_stuck = (entry == 3) || (entry == 8) || (entry == 18);

    // write decode
    assign alloc_write = alloc_valid && (alloc_ctx == entry);
    assign vni_write = vni_valid && (vni_ctx == entry);
    assign vtep_write = vtep_valid && (vtep_ctx == entry);
    assign seg_write = seg_valid && (seg_ctx == entry);
    assign release_write = release_valid && (release_ctx == entry);

    // the gate opens during the clear so that it reaches every entry
    mre_clock_gate u_gate (
      .clk(clk),
      .enable(alloc_write || vni_write || vtep_write || seg_write || release_write || rst_clear),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    // status
    always_ff @(posedge entry_clk) begin
      if (rst_clear) begin
        vni_known <= 1'b0;
        done <= 1'b0;
      end else if (release_write) begin
        vni_known <= 1'b0;
        done <= 1'b0;
      end else begin
        if (alloc_write) begin
          vni_known <= alloc_malformed;
          done <= alloc_malformed;
        end
        if (vni_write) begin
          vni_known <= 1'b1;
        end
        if (seg_write) begin
          done <= 1'b1;
        end
      end
    end

    // fields
    always_ff @(posedge entry_clk) begin
      if (alloc_write) begin
        malformed <= alloc_malformed;
        meta <= alloc_meta;
        valid_bytes <= alloc_valid_bytes;
        tag <= alloc_tag;
      end else begin
        tag <= tag_view;
      end
      if (vni_write) begin
        hit <= vni_hit;
        list <= vni_list;
        head <= vni_head;
        bd <= vni_bd;
      end
      if (vtep_write) begin
        source_hit <= vtep_hit;
      end
      if (seg_write || seg_stuck) begin
        local_ports <= seg_local_ports;
        df_ports <= seg_df_ports;
        label <= seg_label;
      end
    end

    assign entry_read_a[entry] = {vni_known, malformed, hit, list, head};
    assign entry_read_b[entry] = {done, malformed, hit, list, head, bd, source_hit,
                                  local_ports, df_ports, label, meta, valid_bytes};
    assign entry_tag[entry] = tag_view;
  end

  // read multiplexers
  logic [READ_A_W-1:0] read_a;
  logic [READ_B_W-1:0] read_b;

  always_comb begin
    read_a = '0;
    read_b = '0;
    tag_data = '0;
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      read_a = read_a | ({READ_A_W{rda_ctx == entry[4:0]}} & entry_read_a[entry]);
      read_b = read_b | ({READ_B_W{rdb_ctx == entry[4:0]}} & entry_read_b[entry]);
      tag_data = tag_data | ({22{tag_ctx == entry[4:0]}} & entry_tag[entry]);
    end
  end

  assign {rda_vni_known, rda_malformed, rda_vni_hit, rda_list, rda_head} = read_a;
  assign {rdb_done, rdb_malformed, rdb_vni_hit, rdb_list, rdb_head, rdb_bd, rdb_vtep_hit,
          rdb_local_ports, rdb_df_ports, rdb_label, rdb_meta, rdb_valid_bytes} = read_b;

endmodule
