// Spine register stage, broadcast to the four slices
module rmr_spine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   dispatch_valid,
  input  logic [59:0]  dispatch_desc,
  input  logic [239:0] dispatch_hdr,
  input  logic         dispatch_epoch,

  output logic [3:0]   pkt_valid,
  output logic [27:0]  pkt_handle,
  output logic [7:0]   pkt_group,
  output logic [5:0]   pkt_port,
  output logic [3:0]   pkt_excl,
  output logic         pkt_xid_en,
  output logic [15:0]  pkt_xid,
  output logic         pkt_epoch,
  output logic [239:0] pkt_hdr
);

  logic       data_clock;
  logic [3:0] exclude;

  // Exclusion per slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_exclude
    assign exclude[slice] = dispatch_desc[28] && dispatch_desc[51:50] == slice;
  end

  // Valid per slice
  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_valid <= 4'd0;
    end else begin
      pkt_valid <= dispatch_valid;
    end
  end

  // Packet fields
  rmr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (dispatch_valid != 4'd0),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always_ff @(posedge data_clock) begin
    pkt_handle <= dispatch_desc[27:0];
    pkt_xid_en <= dispatch_desc[29];
    pkt_xid <= dispatch_desc[45:30];
    pkt_port <= dispatch_desc[51:46];
    pkt_group <= dispatch_desc[59:52];
    pkt_excl <= exclude;
    pkt_epoch <= dispatch_epoch;
    pkt_hdr <= dispatch_hdr;
  end

endmodule
