module mre_table_writer
  import mre_pkg::*;
#(
  parameter int CONTEXTS = mre_pkg::CONTEXTS
) (
  input  logic clk,
  input  logic rst_clear,

  input  logic access_valid,
  input  logic access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,

  output logic [3:0] tbl_valid,
  output logic [1:0] tbl_op,
  output logic [9:0] tbl_addr,
  output logic [127:0] tbl_data,
  input  logic [3:0] tbl_done,
  input  logic [3:0][31:0] tbl_rdata,
  input  logic [3:0] tbl_drained,

  output logic vtep_write_valid,
  output logic [1:0] vtep_write_bank,
  output logic [7:0] vtep_write_row,
  output logic [63:0] vtep_write_data,
  input  logic vtep_write_done,

  output logic seg_write_valid,
  output logic [1:0] seg_write_bank,
  output logic [5:0] seg_write_row,
  output logic [255:0] seg_write_data,
  input  logic seg_write_done,

  output logic disp_write_valid,
  output logic [6:0] disp_index,
  output logic [7:0] disp_write_data,
  input  logic [7:0] disp_read_data
);

  logic [7:0][31:0] staging;
  logic [255:0] staged_row;

  logic [3:0] done_in;
  logic [3:0][31:0] rdata_in;
  logic [3:0] drained_in;

  logic is_id;
  logic is_contexts;
  logic is_drained;
  logic is_marker;
  logic is_stage;
  logic is_commit;
  logic is_count;
  logic is_disp;

  logic [15:0] commit_row;
  logic [3:0] commit_table;
  logic [2:0] commit_target;
  logic [3:0] commit_slices;
  logic [3:0] marker_slices;
  logic [3:0] count_slice;

  logic [31:0] read_value;
  logic [31:0] slice_read_value;
  logic [3:0] pending;
  logic [3:0] pending_after;
  logic bank_pending;
  logic reading;
  logic bank_done;

  // slice returns
  always_ff @(posedge clk) begin
    if (rst_clear) begin
      done_in <= '0;
    end else begin
      done_in <= tbl_done;
    end
  end

  always_ff @(posedge clk) begin
    rdata_in <= tbl_rdata;
    drained_in <= tbl_drained;
  end

  // address decode
  assign is_id = access_addr == REG_ID;
  assign is_contexts = access_addr == REG_CONTEXTS;
  assign is_drained = access_addr == REG_DRAINED;
  assign is_marker = access_addr == REG_MARKER;
  assign is_stage = access_addr[15:3] == REG_STAGE[15:3];
  assign is_commit = access_addr == REG_COMMIT;
  assign is_count = access_addr[15:6] == REG_COUNT[15:6] && !access_addr[3];
  assign is_disp = access_addr[15:7] == REG_DISP[15:7];

  assign commit_row = access_wdata[15:0];
  assign commit_table = access_wdata[19:16];
  assign commit_target = access_wdata[22:20];
  assign marker_slices = access_wdata[3:0];

  always_comb begin
    commit_slices = '0;
    if (commit_target == TARGET_ALL) begin
      commit_slices = 4'hf;
    end else if (!commit_target[2]) begin
      commit_slices[commit_target[1:0]] = 1'b1;
    end
  end

  always_comb begin
    count_slice = '0;
    count_slice[access_addr[5:4]] = 1'b1;
  end

  // register reads
  always_comb begin
    read_value = '0;
    if (!access_write) begin
      if (is_id) begin
        read_value = DEVICE_ID;
      end
      if (is_contexts) begin
        read_value = 32'(CONTEXTS);
      end
      if (is_drained) begin
        read_value = {28'd0, drained_in};
      end
      if (is_stage) begin
        read_value = staging[access_addr[2:0]];
      end
      if (is_disp) begin
        read_value = {24'd0, disp_read_data};
      end
    end
  end

  always_comb begin
    slice_read_value = '0;
    for (int slice = 0; slice < 4; slice++) begin
      slice_read_value = slice_read_value | ({32{done_in[slice]}} & rdata_in[slice]);
    end
  end

  // staging words and displacement, no reset
  always_ff @(posedge clk) begin
    for (int word = 0; word < 8; word++) begin
      if (access_valid && access_write && is_stage && access_addr[2:0] == 3'(word)) begin
        staging[word] <= access_wdata;
      end
    end
  end

  assign staged_row = staging;
  assign tbl_data = staged_row[127:0];
  assign vtep_write_data = staged_row[63:0];
  assign seg_write_data = staged_row;

  assign disp_write_valid = access_valid && access_write && is_disp;
  assign disp_index = access_addr[6:0];
  assign disp_write_data = access_wdata[7:0];

  // commands
  assign pending_after = pending & ~done_in;
  assign bank_done = vtep_write_done || seg_write_done;

  always_ff @(posedge clk) begin
    if (rst_clear) begin
      tbl_valid <= '0;
      vtep_write_valid <= 1'b0;
      seg_write_valid <= 1'b0;
      pending <= '0;
      bank_pending <= 1'b0;
      access_done <= 1'b0;
    end else begin
      tbl_valid <= '0;
      vtep_write_valid <= 1'b0;
      seg_write_valid <= 1'b0;
      access_done <= 1'b0;

      if (access_valid) begin
        if (!access_write && is_count) begin
          tbl_valid <= count_slice;
          pending <= count_slice;
        end else if (access_write && is_marker && marker_slices != '0) begin
          tbl_valid <= marker_slices;
          pending <= marker_slices;
        end else if (access_write && is_commit && commit_table <= TABLE_FLOOD && commit_slices != '0) begin
          tbl_valid <= commit_slices;
          pending <= commit_slices;
        end else if (access_write && is_commit && commit_table == TABLE_VTEP) begin
          vtep_write_valid <= 1'b1;
          bank_pending <= 1'b1;
        end else if (access_write && is_commit && commit_table == TABLE_SEGMENT) begin
          seg_write_valid <= 1'b1;
          bank_pending <= 1'b1;
        end else begin
          access_done <= 1'b1;
        end
      end

      if (pending != '0) begin
        pending <= pending_after;
        if (pending_after == '0) begin
          access_done <= 1'b1;
        end
      end

      if (bank_pending && bank_done) begin
        bank_pending <= 1'b0;
        access_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      reading <= !access_write;
      if (is_count) begin
        tbl_op <= TBL_COMMAND;
        tbl_addr <= {7'd0, access_addr[2:0]};
      end else if (is_marker) begin
        tbl_op <= TBL_COMMAND;
        tbl_addr <= 10'h200;
      end else begin
        tbl_op <= commit_table[1:0];
        tbl_addr <= commit_row[9:0];
      end
      vtep_write_bank <= commit_row[1:0];
      vtep_write_row <= commit_row[9:2];
      seg_write_bank <= commit_row[1:0];
      seg_write_row <= commit_row[7:2];
    end
  end

  // read data, kept through a core reset
  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_rdata <= read_value;
    end else if (pending != '0 && pending_after == '0) begin
      access_rdata <= reading ? slice_read_value : '0;
    end
  end

endmodule
