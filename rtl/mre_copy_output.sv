module mre_copy_output (
  input  logic         clk,
  input  logic         rst_clear,
  input  logic         scan_en,
  input  logic         port_open,

  input  logic         push_valid,
  input  logic         push_copy,
  input  logic         push_end,
  input  logic [4:0]   push_ctx,
  input  logic [127:0] push_desc,
  output logic         push_ready,

  output logic         header_read_valid,
  output logic [4:0]   header_read_ctx,
  input  logic [511:0] header_read_data,

  output logic         cp_valid,
  input  logic         cp_ready,
  output logic [511:0] cp_hdr,
  output logic [127:0] cp_desc,

  output logic         release_valid,
  output logic [4:0]   release_ctx,
  output logic         ev_copy
);

  localparam int ENTRY_W = 135;

  logic [1:0]         count;
  logic [ENTRY_W-1:0] slot0;
  logic [ENTRY_W-1:0] slot1;
  logic [ENTRY_W-1:0] incoming;
  logic [511:0]       slot0_hdr;
  logic [511:0]       slot1_hdr;

  logic       out_copy;
  logic       out_token;
  logic       out_end;
  logic [4:0] out_ctx;
  logic       copy_clk;
  logic       slot0_clk;
  logic       slot1_clk;
  logic       slot0_hdr_clk;
  logic       slot1_hdr_clk;

  logic       accept;
  logic       out_free;
  logic       pop;
  logic       fetch_pending;
  logic       fetch_slot;
  logic       fetch_in_slot0;
  logic       fetch_in_slot1;
  logic       slot0_entry_load;
  logic       slot1_entry_load;
  logic       slot0_hdr_load;
  logic       slot1_hdr_load;

  assign incoming = {push_copy, push_end, push_ctx, push_desc};

  // ready comes from the registered count alone, so cp_ready never reaches
  // back into the walk. two entries are enough for one copy a cycle.
  assign push_ready = count != 2'd2;

  assign accept = out_copy && port_open && cp_ready;
  assign out_free = !out_copy || accept;
  assign pop = (count != 2'd0) && out_free;

  // The header buffer is read once, for an entry as it is pushed. Its macro
  // output is valid for the next cycle only, so each slot holds the header
  // once it has arrived. cp_ready then reaches only register enables, and
  // never the macro's address.
  assign header_read_valid = push_valid && push_copy;
  assign header_read_ctx = push_ctx;

  // where the entry whose header is on the macro output now stands
  always_ff @(posedge clk) begin
    if (rst_clear) begin
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= push_valid && push_copy;
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot <= !((count == 2'd0) || ((count == 2'd1) && pop));
  end

  assign fetch_in_slot0 = fetch_pending && !fetch_slot;
  assign fetch_in_slot1 = fetch_pending && fetch_slot;

  // copy queue
  always_ff @(posedge clk) begin
    if (rst_clear) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(push_valid) - 2'(pop);
    end
  end

  // Every register that pop loads sits behind a clock gate, and its data
  // select follows registered state alone, so cp_ready reaches the gates'
  // enables and not the data pins.
  assign slot0_entry_load = (push_valid && ((count == 2'd0) || ((count == 2'd1) && pop))) || (pop && (count == 2'd2));
  assign slot1_entry_load = push_valid && (count == 2'd1) && !pop;
  assign slot0_hdr_load = (fetch_in_slot0 && !pop) || (pop && (count == 2'd2));
  assign slot1_hdr_load = fetch_in_slot1 && !pop;

  mre_clock_gate u_slot0_gate (
    .clk(clk),
    .enable(slot0_entry_load),
    .scan_en(scan_en),
    .gated_clk(slot0_clk)
  );

  mre_clock_gate u_slot1_gate (
    .clk(clk),
    .enable(slot1_entry_load),
    .scan_en(scan_en),
    .gated_clk(slot1_clk)
  );

  mre_clock_gate u_slot0_hdr_gate (
    .clk(clk),
    .enable(slot0_hdr_load),
    .scan_en(scan_en),
    .gated_clk(slot0_hdr_clk)
  );

  mre_clock_gate u_slot1_hdr_gate (
    .clk(clk),
    .enable(slot1_hdr_load),
    .scan_en(scan_en),
    .gated_clk(slot1_hdr_clk)
  );

  // a full queue moves slot1 up, otherwise the pushed entry comes in
  always_ff @(posedge slot0_clk) begin
    slot0 <= (count == 2'd2) ? slot1 : incoming;
  end

  always_ff @(posedge slot1_clk) begin
    slot1 <= incoming;
  end

  // headers follow their entries through the slots
  always_ff @(posedge slot0_hdr_clk) begin
    slot0_hdr <= fetch_pending ? header_read_data : slot1_hdr;
  end

  always_ff @(posedge slot1_hdr_clk) begin
    slot1_hdr <= header_read_data;
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst_clear) begin
      out_copy <= 1'b0;
      out_token <= 1'b0;
    end else if (pop) begin
      out_copy <= slot0[ENTRY_W-1];
      out_token <= !slot0[ENTRY_W-1];
    end else if (out_free) begin
      out_copy <= 1'b0;
      out_token <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_end <= slot0[133];
      out_ctx <= slot0[132:128];
    end
  end

  mre_clock_gate u_gate (
    .clk(clk),
    .enable(pop && slot0[ENTRY_W-1]),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    cp_hdr <= fetch_in_slot0 ? header_read_data : slot0_hdr;
    cp_desc <= slot0[127:0];
  end

  assign cp_valid = out_copy && port_open;

  // retire in the cycle after the last copy is accepted
  always_ff @(posedge clk) begin
    if (rst_clear) begin
      release_valid <= 1'b0;
      ev_copy <= 1'b0;
    end else begin
      release_valid <= (accept && out_end) || out_token;
      ev_copy <= accept;
    end
  end

  always_ff @(posedge clk) begin
    release_ctx <= out_ctx;
  end

endmodule
