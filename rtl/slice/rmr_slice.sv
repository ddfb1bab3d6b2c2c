// Slice partition: one pipe's replication, from the spine to the parser link
module rmr_slice #(
  parameter int SKID_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,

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

  // table access
  input  logic         tbl_valid,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_table,
  input  logic [8:0]   tbl_index,
  input  logic [63:0]  tbl_wdata,
  output logic         tbl_done,
  output logic [63:0]  tbl_rdata,

  input  logic [15:0]  live_mask,
  output logic         err_parity,
  output logic         err_walk,

  // release lane
  output logic         rel_valid,
  output logic [27:0]  rel_handle,
  output logic         rel_epoch,

  // parser link
  output logic         rep_valid,
  output logic [303:0] rep_data,
  input  logic         rep_credit,

  // scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  if (SKID_DEPTH < 2 || SKID_DEPTH > 6) begin : g_depth_check
    $error("SKID_DEPTH must lie in 2 to 6");
  end

  // Chains are stitched in layout, so the scan data ports have no RTL
  // connection.
  assign scan_out = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // spine input register
  // Every spine input but rst is registered at the pins, so that a spine
  // path ends at the slice edge and the top's wires get the whole cycle.
  // This costs the first replica one cycle (10 of the 11 allowed).
  logic         spine_pkt_valid;
  logic [27:0]  spine_pkt_handle;
  logic [7:0]   spine_pkt_group;
  logic [5:0]   spine_pkt_port;
  logic         spine_pkt_excl;
  logic         spine_pkt_xid_en;
  logic [15:0]  spine_pkt_xid;
  logic         spine_pkt_epoch;
  logic [239:0] spine_pkt_hdr;
  logic         spine_tbl_valid;
  logic         spine_tbl_write;
  logic [1:0]   spine_tbl_table;
  logic [8:0]   spine_tbl_index;
  logic [63:0]  spine_tbl_wdata;
  logic [15:0]  spine_live_mask;

  always_ff @(posedge clk)
    if (rst) begin
      spine_pkt_valid <= 1'b0;
      spine_tbl_valid <= 1'b0;
    end else begin
      spine_pkt_valid <= pkt_valid;
      spine_tbl_valid <= tbl_valid;
    end

  always_ff @(posedge clk) begin
    spine_pkt_handle <= pkt_handle;
    spine_pkt_group <= pkt_group;
    spine_pkt_port <= pkt_port;
    spine_pkt_excl <= pkt_excl;
    spine_pkt_xid_en <= pkt_xid_en;
    spine_pkt_xid <= pkt_xid;
    spine_pkt_epoch <= pkt_epoch;
    spine_pkt_hdr <= pkt_hdr;
    spine_tbl_write <= tbl_write;
    spine_tbl_table <= tbl_table;
    spine_tbl_index <= tbl_index;
    spine_tbl_wdata <= tbl_wdata;
    spine_live_mask <= live_mask;
  end

  // header store, group head and stall signals
  logic         hs_read;
  logic [3:0]   hs_read_slot;
  logic         hs_ce;
  logic         hs_we;
  logic [7:0]   hs_addr;
  logic [255:0] hs_wdata;
  logic [255:0] hs_rdata;
  logic         gh_dp_ce;
  logic [7:0]   gh_dp_addr;
  logic         gh_ce;
  logic         gh_we;
  logic [7:0]   gh_addr;
  logic [31:0]  gh_wdata;
  logic [31:0]  gh_rdata;
  logic         gh_table_go;
  logic         gh_table_wait;
  logic         node_table_busy;
  logic         override_table_busy;
  logic         ib_full;

  // packet queue front
  logic         front_valid;
  logic [3:0]   front_slot;
  logic [27:0]  front_handle;
  logic [5:0]   front_port;
  logic         front_excl;
  logic         front_xid_en;
  logic [15:0]  front_xid;
  logic         front_epoch;
  logic [8:0]   front_head;
  logic         front_head_ok;
  logic         front_head_bad;
  logic         front_pop;

  // release
  logic [3:0]   release_slot;

  rmr_slice_in u_in (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pkt_valid     (spine_pkt_valid),
    .pkt_handle    (spine_pkt_handle),
    .pkt_group     (spine_pkt_group),
    .pkt_port      (spine_pkt_port),
    .pkt_excl      (spine_pkt_excl),
    .pkt_xid_en    (spine_pkt_xid_en),
    .pkt_xid       (spine_pkt_xid),
    .pkt_epoch     (spine_pkt_epoch),
    .pkt_hdr       (spine_pkt_hdr),
    .pkt_credit    (pkt_credit),
    .hs_read       (hs_read),
    .hs_read_slot  (hs_read_slot),
    .hs_ce         (hs_ce),
    .hs_we         (hs_we),
    .hs_addr       (hs_addr),
    .hs_wdata      (hs_wdata),
    .gh_table_go   (gh_table_go),
    .gh_table_wait (gh_table_wait),
    .gh_ce         (gh_dp_ce),
    .gh_addr       (gh_dp_addr),
    .gh_rdata      (gh_rdata),
    .ib_full       (ib_full),
    .front_valid   (front_valid),
    .front_slot    (front_slot),
    .front_handle  (front_handle),
    .front_port    (front_port),
    .front_excl    (front_excl),
    .front_xid_en  (front_xid_en),
    .front_xid     (front_xid),
    .front_epoch   (front_epoch),
    .front_head    (front_head),
    .front_head_ok (front_head_ok),
    .front_head_bad(front_head_bad),
    .front_pop     (front_pop),
    .release_valid (rel_valid),
    .release_slot  (release_slot)
  );

  // node banks
  logic        node_dp_ce0;
  logic        node_dp_ce1;
  logic [7:0]  node_dp_addr;
  logic        node_ce0;
  logic        node_ce1;
  logic        node_we;
  logic [7:0]  node_addr;
  logic [63:0] node_wdata;
  logic [63:0] node_rdata0;
  logic [63:0] node_rdata1;

  // node register
  logic        w_valid;
  logic [15:0] w_bitmap;
  logic [4:0]  w_count;
  logic [15:0] w_replid;
  logic        w_end;
  logic        w_first;
  logic [3:0]  w_slot;
  logic [27:0] w_handle;
  logic [5:0]  w_port;
  logic        w_epoch;
  logic        w_take;
  logic [3:0]  w_class;
  logic        override_error;

  rmr_walker u_walker (
    .clk            (clk),
    .rst            (rst),
    .front_valid    (front_valid),
    .front_slot     (front_slot),
    .front_handle   (front_handle),
    .front_port     (front_port),
    .front_excl     (front_excl),
    .front_xid_en   (front_xid_en),
    .front_xid      (front_xid),
    .front_epoch    (front_epoch),
    .front_head     (front_head),
    .front_head_ok  (front_head_ok),
    .front_head_bad (front_head_bad),
    .front_pop      (front_pop),
    .node_table_busy(node_table_busy),
    .node_ce0       (node_dp_ce0),
    .node_ce1       (node_dp_ce1),
    .node_addr      (node_dp_addr),
    .node_rdata0    (node_rdata0),
    .node_rdata1    (node_rdata1),
    .live_mask      (spine_live_mask),
    .w_valid        (w_valid),
    .w_bitmap       (w_bitmap),
    .w_count        (w_count),
    .w_replid       (w_replid),
    .w_end          (w_end),
    .w_first        (w_first),
    .w_slot         (w_slot),
    .w_handle       (w_handle),
    .w_port         (w_port),
    .w_epoch        (w_epoch),
    .w_take         (w_take),
    .override_error (override_error),
    .err_parity     (err_parity),
    .err_walk       (err_walk)
  );

  // range table
  logic        range_write;
  logic [3:0]  range_index;
  logic [20:0] range_wdata;
  logic [20:0] range_rdata;

  rmr_range_table u_range (
    .clk     (clk),
    .write   (range_write),
    .index   (range_index),
    .wdata   (range_wdata),
    .rdata   (range_rdata),
    .replid  (w_replid),
    .class_id(w_class)
  );

  // expander
  logic        skid_room;
  logic        pick;
  logic        ovr_dp_ce;
  logic [7:0]  ovr_dp_addr;
  logic        p_valid;
  logic        p_first;
  logic [3:0]  p_slot;
  logic        p_epoch;
  logic [27:0] p_handle;
  logic [15:0] p_replid;
  logic [3:0]  p_egress;
  logic [3:0]  p_class;
  logic [5:0]  p_ingress;
  logic        p_meta_parity;
  logic        leave;
  logic [3:0]  leave_slot;
  logic        leave_epoch;

  rmr_expander u_expander (
    .clk                (clk),
    .rst                (rst),
    .w_valid            (w_valid),
    .w_bitmap           (w_bitmap),
    .w_count            (w_count),
    .w_replid           (w_replid),
    .w_end              (w_end),
    .w_first            (w_first),
    .w_slot             (w_slot),
    .w_handle           (w_handle),
    .w_port             (w_port),
    .w_epoch            (w_epoch),
    .w_class            (w_class),
    .w_take             (w_take),
    .skid_room          (skid_room),
    .override_table_busy(override_table_busy),
    .ib_full            (ib_full),
    .pick               (pick),
    .hs_read            (hs_read),
    .hs_read_slot       (hs_read_slot),
    .ovr_ce             (ovr_dp_ce),
    .ovr_addr           (ovr_dp_addr),
    .p_valid            (p_valid),
    .p_first            (p_first),
    .p_slot             (p_slot),
    .p_epoch            (p_epoch),
    .p_handle           (p_handle),
    .p_replid           (p_replid),
    .p_egress           (p_egress),
    .p_class            (p_class),
    .p_ingress          (p_ingress),
    .p_meta_parity      (p_meta_parity),
    .leave              (leave),
    .leave_slot         (leave_slot),
    .leave_handle       (rep_data[267:240]),
    .leave_epoch        (leave_epoch),
    .rel_valid          (rel_valid),
    .rel_handle         (rel_handle),
    .rel_epoch          (rel_epoch),
    .release_slot       (release_slot)
  );

  // merge
  logic         ovr_ce;
  logic         ovr_we;
  logic [7:0]   ovr_addr;
  logic [63:0]  ovr_wdata;
  logic [63:0]  ovr_rdata;
  logic         m_valid;
  logic [3:0]   m_slot;
  logic         m_epoch;
  logic [303:0] replica;

  rmr_merge u_merge (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .p_valid       (p_valid),
    .p_first       (p_first),
    .p_slot        (p_slot),
    .p_epoch       (p_epoch),
    .p_handle      (p_handle),
    .p_replid      (p_replid),
    .p_egress      (p_egress),
    .p_class       (p_class),
    .p_ingress     (p_ingress),
    .p_meta_parity (p_meta_parity),
    .hs_rdata      (hs_rdata[242:0]),
    .ovr_rdata     (ovr_rdata),
    .m_valid       (m_valid),
    .m_slot        (m_slot),
    .m_epoch       (m_epoch),
    .replica       (replica),
    .override_error(override_error)
  );

  // output skid
  rmr_skid #(
    .SKID_DEPTH(SKID_DEPTH)
  ) u_skid (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .pick       (pick),
    .room       (skid_room),
    .merge_valid(m_valid),
    .merge_data (replica),
    .merge_slot (m_slot),
    .merge_epoch(m_epoch),
    .rep_valid  (rep_valid),
    .rep_data   (rep_data),
    .rep_credit (rep_credit),
    .leave      (leave),
    .leave_slot (leave_slot),
    .leave_epoch(leave_epoch)
  );

  // table access
  rmr_slice_tables u_tables (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .tbl_valid          (spine_tbl_valid),
    .tbl_write          (spine_tbl_write),
    .tbl_table          (spine_tbl_table),
    .tbl_index          (spine_tbl_index),
    .tbl_wdata          (spine_tbl_wdata),
    .tbl_done           (tbl_done),
    .tbl_rdata          (tbl_rdata),
    .ib_full            (ib_full),
    .gh_table_go        (gh_table_go),
    .gh_table_wait      (gh_table_wait),
    .node_table_busy    (node_table_busy),
    .override_table_busy(override_table_busy),
    .gh_dp_ce           (gh_dp_ce),
    .gh_dp_addr         (gh_dp_addr),
    .gh_ce              (gh_ce),
    .gh_we              (gh_we),
    .gh_addr            (gh_addr),
    .gh_wdata           (gh_wdata),
    .gh_rdata           (gh_rdata),
    .node_dp_ce0        (node_dp_ce0),
    .node_dp_ce1        (node_dp_ce1),
    .node_dp_addr       (node_dp_addr),
    .node_ce0           (node_ce0),
    .node_ce1           (node_ce1),
    .node_we            (node_we),
    .node_addr          (node_addr),
    .node_wdata         (node_wdata),
    .node_rdata0        (node_rdata0),
    .node_rdata1        (node_rdata1),
    .ovr_dp_ce          (ovr_dp_ce),
    .ovr_dp_addr        (ovr_dp_addr),
    .ovr_ce             (ovr_ce),
    .ovr_we             (ovr_we),
    .ovr_addr           (ovr_addr),
    .ovr_wdata          (ovr_wdata),
    .ovr_rdata          (ovr_rdata),
    .range_write        (range_write),
    .range_index        (range_index),
    .range_wdata        (range_wdata),
    .range_rdata        (range_rdata)
  );

  // SRAM macros
  // The header store's spare bits are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] spare_unused;
  assign spare_unused = hs_rdata[255:243];
  /* verilator lint_on UNUSEDSIGNAL */

  rmr_sram_256x128 u_header_lo (
    .clk  (clk),
    .ce   (hs_ce),
    .we   (hs_we),
    .addr (hs_addr),
    .wdata(hs_wdata[127:0]),
    .rdata(hs_rdata[127:0])
  );

  rmr_sram_256x128 u_header_hi (
    .clk  (clk),
    .ce   (hs_ce),
    .we   (hs_we),
    .addr (hs_addr),
    .wdata(hs_wdata[255:128]),
    .rdata(hs_rdata[255:128])
  );

  rmr_sram_256x32 u_group_head (
    .clk  (clk),
    .ce   (gh_ce),
    .we   (gh_we),
    .addr (gh_addr),
    .wdata(gh_wdata),
    .rdata(gh_rdata)
  );

  rmr_sram_256x64 u_node_bank0 (
    .clk  (clk),
    .ce   (node_ce0),
    .we   (node_we),
    .addr (node_addr),
    .wdata(node_wdata),
    .rdata(node_rdata0)
  );

  rmr_sram_256x64 u_node_bank1 (
    .clk  (clk),
    .ce   (node_ce1),
    .we   (node_we),
    .addr (node_addr),
    .wdata(node_wdata),
    .rdata(node_rdata1)
  );

  rmr_sram_256x64 u_override (
    .clk  (clk),
    .ce   (ovr_ce),
    .we   (ovr_we),
    .addr (ovr_addr),
    .wdata(ovr_wdata),
    .rdata(ovr_rdata)
  );

endmodule
