// Takes packets from the queue manager and dispatches them to the spine in
// arrival order, once every slice in the pipe mask has a packet credit. A
// packet that is not dispatched at the edge after it arrives moves from the
// input register into a two-entry skid, and qm_ready is registered from the
// skid's fill, so one more packet can always arrive after it falls.
module rmr_ingress (
  input  logic         clk,
  input  logic         rst,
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
  logic                   input_valid;
  logic [PACKET_BITS-1:0] input_packet;
  logic                   input_clock;

  logic [PACKET_BITS-1:0] skid_line0;
  logic [PACKET_BITS-1:0] skid_line1;
  logic                   skid_clock0;
  logic                   skid_clock1;
  logic [1:0]             skid_count;
  logic [1:0]             skid_count_next;
  logic                   skid_empty;
  logic                   skid_write_pointer;
  logic                   skid_read_pointer;
  logic                   push;
  logic                   pop;

  logic                   head_valid;
  logic [PACKET_BITS-1:0] head_packet;
  logic [3:0]             head_mask;
  logic                   fire;

  logic [3:0]             credit_return;
  logic [4:0]             credit_count [4];
  logic [3:0]             credit_available;

  // Acceptance
  assign qm_ready = ready_q && !rst;
  assign accept = qm_valid && qm_ready;

  // Input register
  // The data loads whenever qm_valid is high, accepted or not: a packet held
  // here has always moved on at the same edge.
  rmr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (qm_valid),
    .test_enable (scan_en),
    .gclk        (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_packet <= {qm_hdr, qm_desc};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // Dispatch head
  assign skid_empty = skid_count == 2'd0;
  assign head_valid = input_valid || !skid_empty;

  always_comb begin
    if (skid_empty) begin
      head_packet = input_packet;
    end else if (skid_read_pointer) begin
      head_packet = skid_line1;
    end else begin
      head_packet = skid_line0;
    end
  end

  assign head_mask = head_packet[63:60];

  // Credit check
  for (genvar slice = 0; slice < 4; slice++) begin : g_credit
    assign credit_available[slice] = credit_count[slice] != 5'd0 || credit_return[slice];
  end

  assign fire = head_valid && (head_mask & ~credit_available) == 4'd0;
  assign dispatch_valid = fire ? head_mask : 4'd0;
  assign dispatch_desc = head_packet[59:0];
  assign dispatch_hdr = head_packet[PACKET_BITS-1:64];

  // Skid
  assign pop = fire && !skid_empty;
  assign push = input_valid && !(fire && skid_empty);
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  rmr_clock_gate u_skid_gate0 (
    .clk         (clk),
    .enable      (push && !skid_write_pointer),
    .test_enable (scan_en),
    .gclk        (skid_clock0)
  );

  rmr_clock_gate u_skid_gate1 (
    .clk         (clk),
    .enable      (push && skid_write_pointer),
    .test_enable (scan_en),
    .gclk        (skid_clock1)
  );

  always_ff @(posedge skid_clock0) begin
    skid_line0 <= input_packet;
  end

  always_ff @(posedge skid_clock1) begin
    skid_line1 <= input_packet;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
    end
  end

  // Ready for the next edge
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !accept);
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
