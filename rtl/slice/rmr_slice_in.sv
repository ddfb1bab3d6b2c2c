// Slice input: takes packets from the spine, writes their headers into the
// header store and reads their group heads, and queues them for the walker.
// A packet waits in one of the input buffer lines until the header store port
// is free, because a read for the merge wins the port. When every line is
// full the write wins instead, so an arriving packet always has a line. The
// write allocates the lowest free slot, which stays busy until the release.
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
  input  logic         front_pop,

  // slot release
  input  logic         release_valid,
  input  logic [3:0]   release_slot
);

  localparam int IB_DEPTH = 4;
  localparam int CTX_BITS = 53;

  logic [4:0]  wr_ptr;
  logic [4:0]  hw_ptr;
  logic [4:0]  rd_ptr;
  logic [2:0]  ib_count;
  logic        ib_any;
  logic [4:0]  ready_count;
  logic        arrive;
  logic        write_go;

  assign arrive = pkt_valid & ~rst;

  // input buffer lines
  logic [247:0] ib_line [IB_DEPTH];

  for (genvar i = 0; i < IB_DEPTH; i++) begin : g_ib
    logic         line_clk;
    logic [247:0] line;

    rmr_clock_gate u_gate (
      .clk        (clk),
      .enable     (arrive & (wr_ptr[1:0] == 2'(i))),
      .test_enable(scan_en),
      .gclk       (line_clk)
    );

    always_ff @(posedge line_clk)
      line <= {pkt_group, pkt_hdr};

    assign ib_line[i] = line;
  end

  // queue rows, context written on arrival
  logic [CTX_BITS-1:0] row_ctx [16];
  logic [3:0]          row_slot [16];
  logic [8:0]          row_head [16];
  logic [15:0]         row_head_ok;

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

  logic credit;

  always_ff @(posedge clk)
    if (rst)
      credit <= 1'b0;
    else
      credit <= release_valid;

  assign pkt_credit = credit & ~rst;

  // header store port
  logic [247:0] ib_head;
  logic [239:0] header;
  logic [2:0]   header_parity;

  assign ib_head = ib_line[hw_ptr[1:0]];
  assign header = ib_head[239:0];
  assign header_parity[0] = ^header[79:0];
  assign header_parity[1] = ^header[159:80];
  assign header_parity[2] = ^header[239:160];

  assign write_go = ib_any & ~hs_read & ~gh_table_go;

  assign hs_ce = hs_read | write_go;
  assign hs_we = ~hs_read;
  assign hs_addr = {4'd0, hs_read ? hs_read_slot : alloc_slot};
  assign hs_wdata = {13'd0, header_parity, header};

  assign gh_ce = write_go;
  assign gh_addr = ib_head[247:240];
  assign ib_full = ib_count == 3'(IB_DEPTH);

  // pointers and counts
  always_ff @(posedge clk)
    if (rst) begin
      wr_ptr <= '0;
      hw_ptr <= '0;
      rd_ptr <= '0;
      ib_count <= '0;
      ib_any <= 1'b0;
      ready_count <= '0;
    end else begin
      wr_ptr <= wr_ptr + 5'(arrive);
      hw_ptr <= hw_ptr + 5'(write_go);
      rd_ptr <= rd_ptr + 5'(front_pop);
      ib_count <= ib_count + 3'(arrive) - 3'(write_go);
      ib_any <= (ib_count + 3'(arrive) - 3'(write_go)) != 3'd0;
      ready_count <= ready_count + 5'(write_go) - 5'(front_pop);
    end

  // slot and group head per row
  logic       head_pending;
  logic [3:0] head_row;
  logic       head_ok;

  assign head_ok = gh_rdata[9] & ~^gh_rdata;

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
  end

  // queue front, with the group head taken straight from the SRAM in the
  // cycle after its read
  logic                front_bypass;
  logic [CTX_BITS-1:0] front_ctx;

  assign front_bypass = head_pending & (head_row == rd_ptr[3:0]);
  assign front_valid = ready_count != 5'd0;
  assign front_ctx = row_ctx[rd_ptr[3:0]];
  assign front_slot = row_slot[rd_ptr[3:0]];
  assign front_head = front_bypass ? gh_rdata[8:0] : row_head[rd_ptr[3:0]];
  assign front_head_ok = front_bypass ? head_ok : row_head_ok[rd_ptr[3:0]];
  assign {front_handle, front_port, front_excl, front_xid_en, front_xid, front_epoch} = front_ctx;

endmodule
