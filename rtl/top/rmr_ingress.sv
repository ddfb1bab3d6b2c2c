// Takes packets from the queue manager and dispatches them to the spine in
// arrival order, once every slice in the pipe mask has a packet credit. The
// input register holds the packet at the head and feeds the spine register
// with no logic between. A packet that arrives while the head waits goes into
// one skid line behind it, so the two registers together are the two-entry
// skid that lets qm_ready come from a register.
module rmr_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         scan_en,

  input  logic         qm_valid,
  input  logic [63:0]  qm_desc,
  input  logic [239:0] qm_hdr,
  output logic         qm_ready,

  input  logic [3:0]   pkt_credit,

  output logic [3:0]   dispatch_valid,
  output logic [59:0]  dispatch_desc,
  output logic [239:0] dispatch_hdr
);

  localparam int PACKET_BITS = 304;
  localparam logic [4:0] SLICE_CREDITS = 5'd16;

  logic                   ready_q;
  logic                   accept;
  logic [PACKET_BITS-1:0] port_packet;

  logic                   head_valid;
  logic                   head_valid_next;
  logic                   head_free;
  logic [PACKET_BITS-1:0] head_packet;
  logic                   head_clock;
  logic [3:0]             head_mask;
  logic                   fire;

  logic                   skid_valid;
  logic                   skid_valid_next;
  logic                   skid_load;
  logic [PACKET_BITS-1:0] skid_packet;
  logic                   skid_clock;

  logic [3:0]             credit_return;
  logic [4:0]             credit_count [4];
  logic [3:0]             credit_available;

  // Acceptance
  assign port_packet = {qm_hdr, qm_desc};
  assign qm_ready = ready_q;
  assign accept = qm_valid && qm_ready;

  // Credit check
  for (genvar slice = 0; slice < 4; slice++) begin : g_credit
    assign credit_available[slice] = credit_count[slice] != 5'd0 || credit_return[slice];
  end

  assign head_mask = head_packet[63:60];
  assign fire = head_valid && (head_mask & ~credit_available) == 4'd0;
  assign dispatch_valid = fire ? head_mask : 4'd0;
  assign dispatch_desc = head_packet[59:0];
  assign dispatch_hdr = head_packet[PACKET_BITS-1:64];

  // Input register
  // When the head leaves or is empty it refills from the skid line if that
  // holds a packet, else from the ports.
  assign head_free = fire || !head_valid;
  assign head_valid_next = head_free ? skid_valid || accept : 1'b1;

  rmr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free && (skid_valid || qm_valid)),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_packet <= skid_valid ? skid_packet : port_packet;
  end

  // Skid line
  assign skid_load = qm_valid && head_valid && (fire ? skid_valid : !skid_valid);
  assign skid_valid_next = head_valid && (fire ? skid_valid && accept : skid_valid || accept);

  rmr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_packet <= port_packet;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Ready for the next edge
  // rst_next clears qm_ready at the edge where the reset register rises, so
  // no packet is taken at an edge where the logic behind it is reset.
  always_ff @(posedge clk) begin
    if (rst_next) begin
      ready_q <= 1'b0;
    end else if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= !(head_valid_next && skid_valid_next);
    end
  end

  // Packet credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 4'd0;
    end else begin
      credit_return <= pkt_credit;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        credit_count[slice] <= SLICE_CREDITS;
      end else begin
        credit_count[slice] <= credit_count[slice] + {4'd0, credit_return[slice]} - {4'd0, dispatch_valid[slice]};
      end
    end
  end

endmodule
