module mre_vni_lookup
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_clear,

  input  logic              lookup_valid,
  input  logic [CTX_W-1:0]  lookup_ctx,
  input  logic [23:0]       lookup_vni,
  input  logic [3:0][7:0]   lookup_bucket,

  input  logic              table_slot,
  input  logic [9:0]        table_address,
  input  logic [127:0]      table_data,
  input  logic              stash_write,
  input  logic [2:0]        stash_index,
  input  logic [63:0]       stash_data,

  output logic              vni_valid,
  output logic [CTX_W-1:0]  vni_ctx,
  output logic              vni_hit,
  output logic              vni_list,
  output logic [8:0]        vni_head,
  output logic [15:0]       vni_bd,
  output logic              vni_miss
);

  localparam int STASH_ENTRIES = 8;
  localparam int RESULT_W = 26;

  // table ways
  logic [3:0] way_enable;
  logic [3:0] way_write;
  logic [3:0][7:0] way_address;
  logic [3:0][127:0] way_data;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_write[way] = table_slot && table_address[9:8] == 2'(way);
      way_enable[way] = lookup_valid || way_write[way];
      if (table_slot) begin
        way_address[way] = table_address[7:0];
      end else begin
        way_address[way] = lookup_bucket[way];
      end
    end
  end

  mre_sram_256x128 u_way0 (
    .clk(clk),
    .enable(way_enable[0]),
    .write(way_write[0]),
    .address(way_address[0]),
    .write_data(table_data),
    .read_data(way_data[0])
  );

  mre_sram_256x128 u_way1 (
    .clk(clk),
    .enable(way_enable[1]),
    .write(way_write[1]),
    .address(way_address[1]),
    .write_data(table_data),
    .read_data(way_data[1])
  );

  mre_sram_256x128 u_way2 (
    .clk(clk),
    .enable(way_enable[2]),
    .write(way_write[2]),
    .address(way_address[2]),
    .write_data(table_data),
    .read_data(way_data[2])
  );

  mre_sram_256x128 u_way3 (
    .clk(clk),
    .enable(way_enable[3]),
    .write(way_write[3]),
    .address(way_address[3]),
    .write_data(table_data),
    .read_data(way_data[3])
  );

  // stash
  logic [63:0] stash [STASH_ENTRIES];

  always_ff @(posedge clk) begin
    if (stash_write) begin
      stash[stash_index] <= stash_data;
    end
  end

  // read cycle
  logic read_valid_q;
  logic [CTX_W-1:0] read_ctx_q;
  logic [23:0] read_vni_q;

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_ctx_q <= lookup_ctx;
    read_vni_q <= lookup_vni;
  end

  // the stash is compared while the ways are read
  logic stash_hit;
  logic [RESULT_W-1:0] stash_result;

  always_comb begin
    stash_hit = 1'b0;
    stash_result = '0;
    for (int entry = STASH_ENTRIES - 1; entry >= 0; entry--) begin
      if (stash[entry][VNI_VALID] && stash[entry][VNI_VALID-1:VNI_KEY_LSB] == read_vni_q) begin
        stash_hit = 1'b1;
        stash_result = stash[entry][VNI_KEY_LSB-1:VNI_LIST];
      end
    end
  end

  // compare cycle
  logic compare_valid_q;
  logic [CTX_W-1:0] compare_ctx_q;
  logic [23:0] compare_vni_q;
  logic [3:0][127:0] row_q;
  logic stash_hit_q;
  logic [RESULT_W-1:0] stash_result_q;

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    compare_ctx_q <= read_ctx_q;
    compare_vni_q <= read_vni_q;
    row_q <= way_data;
    stash_hit_q <= stash_hit;
    stash_result_q <= stash_result;
  end

  logic [7:0] entry_match;
  logic [7:0] entry_first;
  logic [RESULT_W-1:0] entry_result [8];
  logic table_hit;
  logic [RESULT_W-1:0] result;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      entry_match[entry] = row_q[entry / 2][64 * (entry % 2) + VNI_VALID]
                        && row_q[entry / 2][64 * (entry % 2) + VNI_KEY_LSB +: 24] == compare_vni_q;
      entry_result[entry] = row_q[entry / 2][64 * (entry % 2) + VNI_LIST +: RESULT_W];
    end

    // lowest way, then lowest entry, wins over the stash
    for (int entry = 0; entry < 8; entry++) begin
      entry_first[entry] = entry_match[entry];
      for (int lower = 0; lower < entry; lower++) begin
        entry_first[entry] = entry_first[entry] && !entry_match[lower];
      end
    end

    table_hit = |entry_match;
    result = table_hit ? '0 : stash_result_q;
    for (int entry = 0; entry < 8; entry++) begin
      result = result | ({RESULT_W{entry_first[entry]}} & entry_result[entry]);
    end
  end

  assign vni_valid = compare_valid_q;
  assign vni_ctx = compare_ctx_q;
  assign vni_hit = table_hit || stash_hit_q;
  assign vni_bd = result[VNI_BD_LSB-VNI_LIST +: 16];
  assign vni_head = result[VNI_HEAD_LSB-VNI_LIST +: 9];
  assign vni_list = result[0];
  assign vni_miss = compare_valid_q && !table_hit && !stash_hit_q;

endmodule
