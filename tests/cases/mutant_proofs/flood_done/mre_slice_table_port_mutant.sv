module mre_slice_table_port_mutant
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_clear,

  input  logic              tbl_valid,
  input  logic [1:0]        tbl_op,
  input  logic [9:0]        tbl_addr,
  input  logic [127:0]      tbl_data,
  output logic              tbl_done,
  output logic [31:0]       tbl_rdata,
  output logic              tbl_drained,

  output logic              table_hold,
  input  logic              table_slot,
  output logic [9:0]        table_address,
  output logic [127:0]      table_data,
  output logic              stash_write,
  output logic [2:0]        stash_index,
  output logic [63:0]       stash_data,

  output logic              fl_wr_valid,
  output logic [8:0]        fl_wr_node,
  output logic [127:0]      fl_wr_data,
  input  logic              fl_wr_done,

  output logic [2:0]        counter_index,
  input  logic [31:0]       counter_value,

  input  logic [CTX_W-1:0]  open_contexts,
  input  logic              release_valid
);

  // link input registers
  logic tbl_valid_q;
  logic [1:0] tbl_op_q;
  logic [9:0] tbl_addr_q;
  logic [127:0] tbl_data_q;

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      tbl_valid_q <= 1'b0;
    end else begin
      tbl_valid_q <= tbl_valid;
    end
  end

  always_ff @(posedge clk) begin
    tbl_op_q <= tbl_op;
    tbl_addr_q <= tbl_addr;
    tbl_data_q <= tbl_data;
  end

  // command registers, held until the next command
  logic [1:0] op_q;
  logic [9:0] address_q;
  logic [127:0] data_q;

  always_ff @(posedge clk) begin
    if (tbl_valid_q) begin
      op_q <= tbl_op_q;
      address_q <= tbl_addr_q;
      data_q <= tbl_data_q;
    end
  end

  // command decode, one cycle after the command is held
  logic start_q;
  logic bucket_pending_q;
  logic flood_pending_q;
  logic marker;
  logic counter_read;
  logic done_next;

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      start_q <= 1'b0;
    end else begin
      start_q <= tbl_valid_q;
    end
  end

  always_comb begin
    table_hold = start_q && op_q == TBL_VNI;
    stash_write = start_q && op_q == TBL_STASH;
    fl_wr_valid = start_q && op_q == TBL_FLOOD;
    marker = start_q && op_q == TBL_COMMAND && address_q[9];
    counter_read = start_q && op_q == TBL_COMMAND && !address_q[9];
    done_next = stash_write
             || marker
             || counter_read
             || (bucket_pending_q && table_slot)
             || ((fl_wr_valid || flood_pending_q) && fl_wr_done);
  end

  assign table_address = address_q;
  assign table_data = data_q;
  assign stash_index = address_q[2:0];
  assign stash_data = data_q[63:0];
  assign fl_wr_node = address_q[8:0];
  assign fl_wr_data = data_q;
  assign counter_index = address_q[2:0];

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      bucket_pending_q <= 1'b0;
      flood_pending_q <= 1'b0;
    end else begin
      if (table_hold) begin
        bucket_pending_q <= 1'b1;
      end else if (table_slot) begin
        bucket_pending_q <= 1'b0;
      end
      if (fl_wr_done) begin
        flood_pending_q <= 1'b1;
      end else if (fl_wr_valid) begin
        flood_pending_q <= 1'b1;
      end
    end
  end

  // drain marker
  // Contexts retire in allocation order, so the marker only has to count
  // the releases that remain for the contexts open when it is set.
  logic [CTX_W-1:0] drain_remaining_q;
  logic [CTX_W-1:0] drain_remaining_next;

  always_comb begin
    if (marker) begin
      drain_remaining_next = open_contexts;
    end else if (release_valid && drain_remaining_q != '0) begin
      drain_remaining_next = drain_remaining_q - 1'b1;
    end else begin
      drain_remaining_next = drain_remaining_q;
    end
  end

  // link output registers
  always_ff @(posedge clk) begin
    if (rst_clear) begin
      drain_remaining_q <= '0;
      tbl_drained <= 1'b1;
      tbl_done <= 1'b0;
    end else begin
      drain_remaining_q <= drain_remaining_next;
      tbl_drained <= drain_remaining_next == '0;
      tbl_done <= done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_read) begin
      tbl_rdata <= counter_value;
    end
  end

endmodule
