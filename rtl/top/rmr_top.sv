// Embroidery-RMR top level: spine logic and the four slice partitions
module rmr_top (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  // queue manager
  input  logic         qm_valid,
  input  logic [63:0]  qm_desc,
  input  logic [239:0] qm_hdr,
  output logic         qm_ready,

  // release lanes
  output logic [3:0]   rel_valid,
  output logic [111:0] rel_handle,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // replica links
  output logic         rep0_valid,
  output logic [303:0] rep0_data,
  input  logic         rep0_credit,
  output logic         rep1_valid,
  output logic [303:0] rep1_data,
  input  logic         rep1_credit,
  output logic         rep2_valid,
  output logic [303:0] rep2_data,
  input  logic         rep2_credit,
  output logic         rep3_valid,
  output logic [303:0] rep3_data,
  input  logic         rep3_credit,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  logic         clk_reset_n;
  logic         rst_next;
  logic         rst_q;
  logic         pclk_reset_n;

  logic [3:0]   dispatch_valid;
  logic [59:0]  dispatch_desc;
  logic [239:0] dispatch_hdr;
  logic         current_epoch;

  logic [3:0]   pkt_valid;
  logic [27:0]  pkt_handle;
  logic [7:0]   pkt_group;
  logic [5:0]   pkt_port;
  logic [3:0]   pkt_excl;
  logic         pkt_xid_en;
  logic [15:0]  pkt_xid;
  logic         pkt_epoch;
  logic [239:0] pkt_hdr;
  logic [3:0]   slice_pkt_credit;

  logic [3:0]   tbl_valid;
  logic         tbl_write;
  logic [1:0]   tbl_table;
  logic [8:0]   tbl_index;
  logic [63:0]  tbl_wdata;
  logic [3:0]   slice_tbl_done;
  logic [255:0] slice_tbl_rdata;
  logic [63:0]  live_mask;
  logic [3:0]   slice_err_parity;
  logic [3:0]   slice_err_walk;

  logic [3:0]   slice_rel_valid;
  logic [111:0] slice_rel_handle;
  logic [3:0]   slice_rel_epoch;
  logic [3:0]   release_valid;
  logic [3:0]   release_epoch;

  logic         command_request;
  logic         command_write;
  logic [13:0]  command_address;
  logic [63:0]  command_wdata;
  logic         command_ack;
  logic [63:0]  response_data;
  logic         response_error;
  logic         parity_nonzero;
  logic         walk_nonzero;
  logic         fence_done;

  // Main clock reset
  // rst_n crosses a two-stage synchronizer, so the synchronized reset and
  // rst_next, its inverse, change only at clk edges and can feed synchronous
  // logic. rst_q resets the top's own registers and every slice, so both
  // levels enter and leave reset on the same edge. The port registers take
  // rst_next, its input, so they are already low in the first cycle of rst_q.
  // The slice outputs are registers that rst_q clears, so they can still be
  // high in that cycle. The top's registers that take them are cleared at the
  // same edge and ignore them, so only repN_valid can be high at a port in
  // that cycle.
  rmr_sync u_clk_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (clk_reset_n)
  );

  assign rst_next = !clk_reset_n;

  always_ff @(posedge clk) begin
    rst_q <= rst_next;
  end

  // APB clock reset
  // presetn crosses its own two-stage synchronizer, so the APB side's reset
  // changes only at pclk edges.
  rmr_sync u_pclk_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (pclk_reset_n)
  );

  // Ingress and spine
  rmr_ingress u_ingress (
    .clk            (clk),
    .rst            (rst_q),
    .rst_next       (rst_next),
    .scan_en        (scan_en),
    .qm_valid       (qm_valid),
    .qm_desc        (qm_desc),
    .qm_hdr         (qm_hdr),
    .qm_ready       (qm_ready),
    .pkt_credit     (slice_pkt_credit),
    .dispatch_valid (dispatch_valid),
    .dispatch_desc  (dispatch_desc),
    .dispatch_hdr   (dispatch_hdr)
  );

  rmr_spine u_spine (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .dispatch_valid (dispatch_valid),
    .dispatch_desc  (dispatch_desc),
    .dispatch_hdr   (dispatch_hdr),
    .dispatch_epoch (current_epoch),
    .pkt_valid      (pkt_valid),
    .pkt_handle     (pkt_handle),
    .pkt_group      (pkt_group),
    .pkt_port       (pkt_port),
    .pkt_excl       (pkt_excl),
    .pkt_xid_en     (pkt_xid_en),
    .pkt_xid        (pkt_xid),
    .pkt_epoch      (pkt_epoch),
    .pkt_hdr        (pkt_hdr)
  );

  // Release lanes
  rmr_release u_release (
    .clk              (clk),
    .rst              (rst_q),
    .rst_next         (rst_next),
    .slice_rel_valid  (slice_rel_valid),
    .slice_rel_handle (slice_rel_handle),
    .slice_rel_epoch  (slice_rel_epoch),
    .rel_valid        (rel_valid),
    .rel_handle       (rel_handle),
    .release_valid    (release_valid),
    .release_epoch    (release_epoch)
  );

  // Table access, live mask, error counters and drain fence
  rmr_table_ctrl u_table_ctrl (
    .clk              (clk),
    .rst              (rst_q),
    .scan_en          (scan_en),
    .command_request  (command_request),
    .command_write    (command_write),
    .command_address  (command_address),
    .command_wdata    (command_wdata),
    .command_ack      (command_ack),
    .response_data    (response_data),
    .response_error   (response_error),
    .tbl_valid        (tbl_valid),
    .tbl_write        (tbl_write),
    .tbl_table        (tbl_table),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .slice_tbl_done   (slice_tbl_done),
    .slice_tbl_rdata  (slice_tbl_rdata),
    .live_mask        (live_mask),
    .slice_err_parity (slice_err_parity),
    .slice_err_walk   (slice_err_walk),
    .dispatch_valid   (dispatch_valid),
    .release_valid    (release_valid),
    .release_epoch    (release_epoch),
    .current_epoch    (current_epoch),
    .parity_nonzero   (parity_nonzero),
    .walk_nonzero     (walk_nonzero),
    .fence_done       (fence_done)
  );

  // APB register file
  rmr_regfile u_regfile (
    .pclk            (pclk),
    .preset          (!pclk_reset_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr[11:2]),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .command_request (command_request),
    .command_write   (command_write),
    .command_address (command_address),
    .command_wdata   (command_wdata),
    .command_ack     (command_ack),
    .response_data   (response_data),
    .response_error  (response_error),
    .clock_reset     (rst_q),
    .parity_nonzero  (parity_nonzero),
    .walk_nonzero    (walk_nonzero),
    .fence_done      (fence_done)
  );

  // Slices
  rmr_slice u_slice0 (
    .clk        (clk),
    .rst        (rst_q),
    .pkt_valid  (pkt_valid[0]),
    .pkt_handle (pkt_handle),
    .pkt_group  (pkt_group),
    .pkt_port   (pkt_port),
    .pkt_excl   (pkt_excl[0]),
    .pkt_xid_en (pkt_xid_en),
    .pkt_xid    (pkt_xid),
    .pkt_epoch  (pkt_epoch),
    .pkt_hdr    (pkt_hdr),
    .pkt_credit (slice_pkt_credit[0]),
    .tbl_valid  (tbl_valid[0]),
    .tbl_write  (tbl_write),
    .tbl_table  (tbl_table),
    .tbl_index  (tbl_index),
    .tbl_wdata  (tbl_wdata),
    .tbl_done   (slice_tbl_done[0]),
    .tbl_rdata  (slice_tbl_rdata[63:0]),
    .live_mask  (live_mask[15:0]),
    .err_parity (slice_err_parity[0]),
    .err_walk   (slice_err_walk[0]),
    .rel_valid  (slice_rel_valid[0]),
    .rel_handle (slice_rel_handle[27:0]),
    .rel_epoch  (slice_rel_epoch[0]),
    .rep_valid  (rep0_valid),
    .rep_data   (rep0_data),
    .rep_credit (rep0_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  rmr_slice u_slice1 (
    .clk        (clk),
    .rst        (rst_q),
    .pkt_valid  (pkt_valid[1]),
    .pkt_handle (pkt_handle),
    .pkt_group  (pkt_group),
    .pkt_port   (pkt_port),
    .pkt_excl   (pkt_excl[1]),
    .pkt_xid_en (pkt_xid_en),
    .pkt_xid    (pkt_xid),
    .pkt_epoch  (pkt_epoch),
    .pkt_hdr    (pkt_hdr),
    .pkt_credit (slice_pkt_credit[1]),
    .tbl_valid  (tbl_valid[1]),
    .tbl_write  (tbl_write),
    .tbl_table  (tbl_table),
    .tbl_index  (tbl_index),
    .tbl_wdata  (tbl_wdata),
    .tbl_done   (slice_tbl_done[1]),
    .tbl_rdata  (slice_tbl_rdata[127:64]),
    .live_mask  (live_mask[31:16]),
    .err_parity (slice_err_parity[1]),
    .err_walk   (slice_err_walk[1]),
    .rel_valid  (slice_rel_valid[1]),
    .rel_handle (slice_rel_handle[55:28]),
    .rel_epoch  (slice_rel_epoch[1]),
    .rep_valid  (rep1_valid),
    .rep_data   (rep1_data),
    .rep_credit (rep1_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  rmr_slice u_slice2 (
    .clk        (clk),
    .rst        (rst_q),
    .pkt_valid  (pkt_valid[2]),
    .pkt_handle (pkt_handle),
    .pkt_group  (pkt_group),
    .pkt_port   (pkt_port),
    .pkt_excl   (pkt_excl[2]),
    .pkt_xid_en (pkt_xid_en),
    .pkt_xid    (pkt_xid),
    .pkt_epoch  (pkt_epoch),
    .pkt_hdr    (pkt_hdr),
    .pkt_credit (slice_pkt_credit[2]),
    .tbl_valid  (tbl_valid[2]),
    .tbl_write  (tbl_write),
    .tbl_table  (tbl_table),
    .tbl_index  (tbl_index),
    .tbl_wdata  (tbl_wdata),
    .tbl_done   (slice_tbl_done[2]),
    .tbl_rdata  (slice_tbl_rdata[191:128]),
    .live_mask  (live_mask[47:32]),
    .err_parity (slice_err_parity[2]),
    .err_walk   (slice_err_walk[2]),
    .rel_valid  (slice_rel_valid[2]),
    .rel_handle (slice_rel_handle[83:56]),
    .rel_epoch  (slice_rel_epoch[2]),
    .rep_valid  (rep2_valid),
    .rep_data   (rep2_data),
    .rep_credit (rep2_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  rmr_slice u_slice3 (
    .clk        (clk),
    .rst        (rst_q),
    .pkt_valid  (pkt_valid[3]),
    .pkt_handle (pkt_handle),
    .pkt_group  (pkt_group),
    .pkt_port   (pkt_port),
    .pkt_excl   (pkt_excl[3]),
    .pkt_xid_en (pkt_xid_en),
    .pkt_xid    (pkt_xid),
    .pkt_epoch  (pkt_epoch),
    .pkt_hdr    (pkt_hdr),
    .pkt_credit (slice_pkt_credit[3]),
    .tbl_valid  (tbl_valid[3]),
    .tbl_write  (tbl_write),
    .tbl_table  (tbl_table),
    .tbl_index  (tbl_index),
    .tbl_wdata  (tbl_wdata),
    .tbl_done   (slice_tbl_done[3]),
    .tbl_rdata  (slice_tbl_rdata[255:192]),
    .live_mask  (live_mask[63:48]),
    .err_parity (slice_err_parity[3]),
    .err_walk   (slice_err_walk[3]),
    .rel_valid  (slice_rel_valid[3]),
    .rel_handle (slice_rel_handle[111:84]),
    .rel_epoch  (slice_rel_epoch[3]),
    .rep_valid  (rep3_valid),
    .rep_data   (rep3_data),
    .rep_credit (rep3_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );
  // The top's own chains are stitched in layout.
  assign scan_out[19:16] = 4'd0;

endmodule
