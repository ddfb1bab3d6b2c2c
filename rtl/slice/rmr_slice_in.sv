// Slice input: takes packets from the spine, writes their headers into the
// header store and reads their group heads, and queues them for the walker.
// A packet waits in one of the input buffer lines until the header store port
// is free, because a read for the merge wins the port. When every line is
// full the write wins instead, so an arriving packet always has a line. The
// write allocates the lowest free slot, which stays busy until the release.
// While a group head command waits for a free line, packet credits are held
// back, so the top runs out of them and the buffer drains.
module rmr_slice_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // spine
  input  logic         pkt_valid,
  input  logic [27:0]  pkt_handle,
  input  logic [7:0]   pkt_group,
  input  logic [5:0]   pkt_port,
  input  logic         pkt_excl,
  input  logic         pkt_xid_en,
  input  logic [15:0]  pkt_xid,
  input  logic         pkt_epoch,
  input  logic [239:0] pkt_hdr,
  output logic         pkt_credit,

  // header store port
  input  logic         hs_read,
  input  logic [3:0]   hs_read_slot,
  output logic         hs_ce,
  output logic         hs_we,
  output logic [7:0]   hs_addr,
  output logic [255:0] hs_wdata,

  // group head read
  input  logic         gh_table_go,
  input  logic         gh_table_wait,
  output logic         gh_ce,
  output logic [7:0]   gh_addr,
  input  logic [31:0]  gh_rdata,
  output logic         ib_full,

  // packet queue front
  output logic         front_valid,
  output logic [3:0]   front_slot,
  output logic [27:0]  front_handle,
  output logic [5:0]   front_port,
  output logic         front_excl,
  output logic         front_xid_en,
  output logic [15:0]  front_xid,
  output logic         front_epoch,
  output logic [8:0]   front_head,
  output logic         front_head_ok,
  output logic         front_head_bad,
  input  logic         front_pop,

  // slot release
  input  logic         release_valid,
  input  logic [3:0]   release_slot
);

  // A line is indexed by the low bits of its packet's queue row, so the
  // depth must divide 16. Eight lines absorb the opening burst of sixteen
  // packets with two to eight replicas each without stalling a pick.
  localparam int IB_DEPTH = 8;
  localparam int IB_BITS = $clog2(IB_DEPTH);
  localparam int CTX_BITS = 53;

  logic [4:0]  wr_ptr;
  logic [4:0]  hw_ptr;
  logic [4:0]  rd_ptr;
  logic [IB_BITS:0] ib_count;
  logic        ib_any;
  logic [4:0]  ready_count;
  logic        front_any;
  logic        arrive;
  logic        write_go;

  assign arrive = pkt_valid;

  // input buffer lines, with the header parity of each third
  logic [2:0]   arrival_parity;
  logic [250:0] ib_line [IB_DEPTH];

  assign arrival_parity[0] = ^pkt_hdr[79:0];
  assign arrival_parity[1] = ^pkt_hdr[159:80];
  assign arrival_parity[2] = ^pkt_hdr[239:160];

  for (genvar i = 0; i < IB_DEPTH; i++) begin : g_ib
    logic         line_clk;
    logic [250:0] line;

    rmr_clock_gate u_gate (
      .clk        (clk),
      .enable     (arrive & (wr_ptr[IB_BITS-1:0] == IB_BITS'(i))),
      .test_enable(scan_en),
      .gclk       (line_clk)
    );

    always_ff @(posedge line_clk)
      line <= {arrival_parity, pkt_group, pkt_hdr};

    assign ib_line[i] = line;
  end

  // queue rows, context written on arrival
  logic [CTX_BITS-1:0] row_ctx [16];
  logic [3:0]          row_slot [16];
  logic [8:0]          row_head [16];
  logic [15:0]         row_head_ok;
  logic [15:0]         row_head_bad;

  for (genvar i = 0; i < 16; i++) begin : g_row
    logic                row_clk;
    logic [CTX_BITS-1:0] ctx;

    rmr_clock_gate u_gate (
      .clk        (clk),
      .enable     (arrive & (wr_ptr[3:0] == 4'(i))),
      .test_enable(scan_en),
      .gclk       (row_clk)
    );

    always_ff @(posedge row_clk)
      ctx <= {pkt_handle, pkt_port, pkt_excl, pkt_xid_en, pkt_xid, pkt_epoch};

    assign row_ctx[i] = ctx;
  end

  // slot allocation
  logic [15:0] busy;
  logic [3:0]  alloc_slot;
  logic [15:0] alloc_mask;
  logic [15:0] free_mask;

  always_comb begin
    alloc_slot = 4'd0;
    for (int i = 15; i >= 0; i--)
      if (!busy[i])
        alloc_slot = 4'(i);
  end

  assign alloc_mask = write_go ? (16'd1 << alloc_slot) : 16'd0;
  assign free_mask = release_valid ? (16'd1 << release_slot) : 16'd0;

  always_ff @(posedge clk)
    if (rst)
      busy <= '0;
    else
      busy <= (busy | alloc_mask) & ~free_mask;

  // packet credits
  // A release while a group head command waits is owed, and the owed credits
  // go out one per cycle after it. With none owed a release returns its
  // credit at the next edge, as without a command.
  logic       credit;
  logic       credit_send;
  logic [4:0] credit_owed;

  assign credit_send = ~gh_table_wait & (release_valid | (credit_owed != 5'd0));

  always_ff @(posedge clk)
    if (rst) begin
      credit <= 1'b0;
      credit_owed <= 5'd0;
    end else begin
      credit <= credit_send;
      credit_owed <= credit_owed + 5'(release_valid) - 5'(credit_send);
    end

  assign pkt_credit = credit;

  // header store port
  // The head line and the queue front are read through one-hot selects
  // kept beside the pointers, so no decoder sits in front of the wide muxes.
  logic [IB_DEPTH-1:0] head_select;
  logic [15:0]         front_select;
  logic [250:0]        ib_head;

  always_ff @(posedge clk)
    if (rst) begin
      head_select <= IB_DEPTH'(1);
      front_select <= 16'd1;
    end else begin
      if (write_go)
        head_select <= {head_select[IB_DEPTH-2:0], head_select[IB_DEPTH-1]};
      if (front_pop)
        front_select <= {front_select[14:0], front_select[15]};
    end

  always_comb begin
    ib_head = '0;
    for (int i = 0; i < IB_DEPTH; i++)
      ib_head = ib_head | (head_select[i] ? ib_line[i] : 251'd0);
  end

  assign write_go = ib_any & ~hs_read & ~gh_table_go;

  assign hs_ce = hs_read | write_go;
  assign hs_we = ~hs_read;
  assign hs_addr = {4'd0, hs_read ? hs_read_slot : alloc_slot};
  assign hs_wdata = {13'd0, ib_head[250:248], ib_head[239:0]};

  assign gh_ce = write_go;
  assign gh_addr = ib_head[247:240];
  assign ib_full = ib_count == (IB_BITS+1)'(IB_DEPTH);

  // pointers and counts
  // The pop comes late from the walker, so it only picks between counts
  // that are ready beforehand.
  logic [4:0] ready_held;
  logic [4:0] ready_popped;
  logic [4:0] ready_next;

  assign ready_held = ready_count + 5'(write_go);
  assign ready_popped = ready_count + 5'(write_go) - 5'd1;
  assign ready_next = front_pop ? ready_popped : ready_held;

  always_ff @(posedge clk)
    if (rst) begin
      wr_ptr <= '0;
      hw_ptr <= '0;
      rd_ptr <= '0;
      ib_count <= '0;
      ib_any <= 1'b0;
      ready_count <= '0;
      front_any <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + 5'(arrive);
      hw_ptr <= hw_ptr + 5'(write_go);
      rd_ptr <= rd_ptr + 5'(front_pop);
      ib_count <= ib_count + (IB_BITS+1)'(arrive) - (IB_BITS+1)'(write_go);
      ib_any <= ib_count + (IB_BITS+1)'(arrive) != (IB_BITS+1)'(write_go);
      ready_count <= ready_next;
      front_any <= ready_next != 5'd0;
    end

  // slot and group head per row
  logic       head_pending;
  logic [3:0] head_row;
  logic       head_ok;
  logic       head_parity_ok;

  assign head_parity_ok = ~^gh_rdata;
  assign head_ok = gh_rdata[9] & head_parity_ok;

  always_ff @(posedge clk)
    if (rst)
      head_pending <= 1'b0;
    else
      head_pending <= write_go;

  always_ff @(posedge clk) begin
    if (write_go)
      head_row <= hw_ptr[3:0];
    if (write_go)
      row_slot[hw_ptr[3:0]] <= alloc_slot;
    if (head_pending)
      row_head[head_row] <= gh_rdata[8:0];
    if (head_pending)
      row_head_ok[head_row] <= head_ok;
    if (head_pending)
      row_head_bad[head_row] <= ~head_parity_ok;
  end

  // queue front, with the group head taken straight from the SRAM in the
  // cycle after its read
  logic                front_bypass;
  logic [CTX_BITS-1:0] front_ctx;

  logic [8:0] stored_head;
  logic       stored_head_ok;
  logic       stored_head_bad;

  always_comb begin
    front_ctx = '0;
    front_slot = '0;
    stored_head = '0;
    stored_head_ok = 1'b0;
    stored_head_bad = 1'b0;
    for (int i = 0; i < 16; i++) begin
      front_ctx = front_ctx | (front_select[i] ? row_ctx[i] : '0);
      front_slot = front_slot | (front_select[i] ? row_slot[i] : 4'd0);
      stored_head = stored_head | (front_select[i] ? row_head[i] : 9'd0);
      stored_head_ok = stored_head_ok | front_select[i] & row_head_ok[i];
      stored_head_bad = stored_head_bad | front_select[i] & row_head_bad[i];
    end
  end

  assign front_bypass = head_pending & (head_row == rd_ptr[3:0]);
  assign front_valid = front_any;
  assign front_head = front_bypass ? gh_rdata[8:0] : stored_head;

  // A head taken straight from the SRAM starts its walk on the valid bit
  // alone, and its parity check reaches the walker one cycle later, which
  // then drops the walk before its first node is used. The walker counts a
  // bad head as one parity error, valid or not.
  assign front_head_ok = front_bypass ? gh_rdata[9] : stored_head_ok;
  assign front_head_bad = front_bypass ? ~head_parity_ok : stored_head_bad;
  assign {front_handle, front_port, front_excl, front_xid_en, front_xid, front_epoch} = front_ctx;

endmodule
