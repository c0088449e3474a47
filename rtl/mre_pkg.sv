package mre_pkg;

  // Walker contexts a slice. The workload needs at least 12, and 20, the
  // most allowed, brings the placed design nearest its planned size.
  localparam int CONTEXTS = 20;

  // link widths
  localparam int CTX_W = 5;
  localparam int HDR_W = 1024;
  localparam int META_W = 128;
  localparam int CP_HDR_W = 512;
  localparam int CP_DESC_W = 128;
  localparam int SEG_RSP_W = 152;
  localparam int CREDITS = 8;

  // walk bound: the flood list holds 512 nodes
  localparam int MAX_NODES = 512;

  localparam logic [31:0] DEVICE_ID = 32'h4D52_4501;

  // register map, word addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTEXTS = 16'h0001;
  localparam logic [15:0] REG_DRAINED = 16'h0002;
  localparam logic [15:0] REG_MARKER = 16'h0003;
  localparam logic [15:0] REG_STAGE = 16'h0008;
  localparam logic [15:0] REG_COMMIT = 16'h0010;
  localparam logic [15:0] REG_COUNT = 16'h0100;
  localparam logic [15:0] REG_DISP = 16'h0200;

  // commit table codes
  localparam logic [3:0] TABLE_VNI = 4'd0;
  localparam logic [3:0] TABLE_STASH = 4'd1;
  localparam logic [3:0] TABLE_FLOOD = 4'd2;
  localparam logic [3:0] TABLE_VTEP = 4'd3;
  localparam logic [3:0] TABLE_SEGMENT = 4'd4;
  localparam logic [2:0] TARGET_ALL = 3'd4;

  // slice table link operations
  localparam logic [1:0] TBL_VNI = 2'd0;
  localparam logic [1:0] TBL_STASH = 2'd1;
  localparam logic [1:0] TBL_FLOOD = 2'd2;
  localparam logic [1:0] TBL_COMMAND = 2'd3;

  // slice counters
  localparam int COUNT_ACCEPTED = 0;
  localparam int COUNT_MALFORMED = 1;
  localparam int COUNT_VNI_MISS = 2;
  localparam int COUNT_VTEP_MISS = 3;
  localparam int COUNT_COPIES = 4;
  localparam int COUNT_SH_DROP = 5;
  localparam int COUNT_DF_DROP = 6;
  localparam int COUNT_WALK_BOUND = 7;

  // vni entry, 64 bits
  localparam int VNI_VALID = 63;
  localparam int VNI_KEY_LSB = 39;
  localparam int VNI_BD_LSB = 23;
  localparam int VNI_HEAD_LSB = 14;
  localparam int VNI_LIST = 13;

  // flood node, 128 bits: four 29-bit members, next pointer, last flag
  localparam int MEMBER_W = 29;
  localparam int NODE_NEXT_LSB = 116;
  localparam int NODE_LAST = 125;
  localparam int MEMBER_VALID = 28;
  localparam int MEMBER_MULTIHOMED = 27;
  localparam int MEMBER_PORT_LSB = 21;

  // vtep entry, 32 bits
  localparam int VTEP_VALID = 31;
  localparam int VTEP_TAG_LSB = 9;
  localparam int VTEP_SEGMENT_LSB = 1;

  // segment entry, low 152 of 256 bits
  localparam int SEG_DF_LSB = 64;
  localparam int SEG_LABEL_LSB = 128;

  // copy descriptor
  localparam int DESC_PORT_LSB = 21;
  localparam int DESC_MULTIHOMED = 27;
  localparam int DESC_LAST = 28;
  localparam int DESC_VTEP_HIT = 29;
  localparam int DESC_BYTES_LSB = 30;
  localparam int DESC_BD_LSB = 37;
  localparam int DESC_LABEL_LSB = 53;
  localparam int DESC_META_LSB = 80;

  // vni bucket hash: bit i of way w is the parity of the vni under one mask
  localparam logic [23:0] VNI_HASH_MASK [4][8] = '{
    '{24'hbe98f8, 24'h9439a8, 24'h89cb78, 24'h34916b, 24'h282187, 24'h0f7f6b, 24'haeb5da, 24'haef350},
    '{24'h5097f2, 24'h74d485, 24'h6cda17, 24'he77980, 24'h36e20b, 24'h8f31b0, 24'h9f3dec, 24'h7c7bdd},
    '{24'hfb1c1e, 24'h62e5e2, 24'h08802d, 24'hab04cb, 24'h7ccf92, 24'h50dbf5, 24'he45c22, 24'h6012d2},
    '{24'h7170af, 24'hfb0c3d, 24'hee25e3, 24'h17108a, 24'hcf59a9, 24'hb89ed4, 24'h2ae9c5, 24'h5b134c}
  };

  function automatic logic [7:0] vni_hash(input logic [23:0] vni, input int way);
    logic [7:0] bucket;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      bucket[bit_index] = ^(vni & VNI_HASH_MASK[way][bit_index]);
    end
    return bucket;
  endfunction

  // source address hash, one xorshift step, invertible
  function automatic logic [31:0] vtep_hash(input logic [31:0] source);
    logic [31:0] mixed;
    mixed = source ^ (source << 13);
    mixed = mixed ^ (mixed >> 17);
    mixed = mixed ^ (mixed << 5);
    return mixed;
  endfunction

endpackage
