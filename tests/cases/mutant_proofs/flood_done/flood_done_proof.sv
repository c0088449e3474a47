// The slice's table port as written against a copy that sets flood_pending_q where the
// flood write ends instead of clearing it (the mutant), each with a real flood list for
// its write_done. Both get the same command link and the same free inputs elsewhere.
// The top sends a slice no other command until that slice has answered with tbl_done.
module flood_done_proof
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_clear,
  input  logic              tbl_valid,
  input  logic [1:0]        tbl_op,
  input  logic [9:0]        tbl_addr,
  input  logic [127:0]      tbl_data,
  input  logic              table_slot,
  input  logic [31:0]       counter_value,
  input  logic [CTX_W-1:0]  open_contexts,
  input  logic              release_valid,
  input  logic              read_valid,
  input  logic [8:0]        read_node
);

  logic gold_done, mut_done, gold_drained, mut_drained, gold_hold, mut_hold;
  logic gold_stash, mut_stash, gold_fl_valid, mut_fl_valid, gold_fl_done, mut_fl_done;
  logic [31:0] gold_rdata, mut_rdata;
  logic [9:0] gold_address, mut_address;
  logic [127:0] gold_data, mut_data, gold_fl_data, mut_fl_data;
  logic [8:0] gold_fl_node, mut_fl_node;
  logic [2:0] gold_counter, mut_counter;

  mre_slice_table_port u_gold (
    .clk, .rst_clear, .tbl_valid, .tbl_op, .tbl_addr, .tbl_data,
    .tbl_done(gold_done), .tbl_rdata(gold_rdata), .tbl_drained(gold_drained),
    .table_hold(gold_hold), .table_slot, .table_address(gold_address), .table_data(gold_data),
    .stash_write(gold_stash), .stash_index(), .stash_data(),
    .fl_wr_valid(gold_fl_valid), .fl_wr_node(gold_fl_node), .fl_wr_data(gold_fl_data), .fl_wr_done(gold_fl_done),
    .counter_index(gold_counter), .counter_value, .open_contexts, .release_valid
  );

  mre_slice_table_port_mutant u_mutant (
    .clk, .rst_clear, .tbl_valid, .tbl_op, .tbl_addr, .tbl_data,
    .tbl_done(mut_done), .tbl_rdata(mut_rdata), .tbl_drained(mut_drained),
    .table_hold(mut_hold), .table_slot, .table_address(mut_address), .table_data(mut_data),
    .stash_write(mut_stash), .stash_index(), .stash_data(),
    .fl_wr_valid(mut_fl_valid), .fl_wr_node(mut_fl_node), .fl_wr_data(mut_fl_data), .fl_wr_done(mut_fl_done),
    .counter_index(mut_counter), .counter_value, .open_contexts, .release_valid
  );

  mre_flood_list u_gold_list (
    .clk, .rst_clear, .write_valid(gold_fl_valid), .write_node(gold_fl_node), .write_data(gold_fl_data),
    .write_done(gold_fl_done), .read_valid, .read_node, .read_data()
  );

  mre_flood_list u_mut_list (
    .clk, .rst_clear, .write_valid(mut_fl_valid), .write_node(mut_fl_node), .write_data(mut_fl_data),
    .write_done(mut_fl_done), .read_valid, .read_node, .read_data()
  );

  // one command at a time; the next may come with the answer
  logic cleared = 1'b0;
  logic busy = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      cleared <= 1'b1;
      busy <= 1'b0;
    end else if (tbl_valid) begin
      busy <= 1'b1;
    end else if (gold_done) begin
      busy <= 1'b0;
    end
  end

`ifndef ANY_COMMANDS
  always_comb begin
    assume (!tbl_valid || !busy || gold_done);
  end
`endif

  // every output of the table port, once the slice has been cleared
  always_comb begin
    if (cleared) begin
      assert (gold_done == mut_done);
      assert (gold_rdata == mut_rdata);
      assert (gold_drained == mut_drained);
      assert (gold_hold == mut_hold);
      assert (gold_address == mut_address && gold_data == mut_data);
      assert (gold_stash == mut_stash && gold_counter == mut_counter);
      assert (gold_fl_valid == mut_fl_valid && gold_fl_node == mut_fl_node && gold_fl_data == mut_fl_data);
    end
  end

`ifdef REACH
  // a second flood write answered, after the first has left the mutant's register set
  logic [1:0] flood_writes = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      flood_writes <= 2'd0;
    end else if (gold_fl_valid && flood_writes != 2'd3) begin
      flood_writes <= flood_writes + 2'd1;
    end
  end

  always_comb begin
    cover (cleared && flood_writes == 2'd2 && gold_done);
  end
`endif

endmodule
