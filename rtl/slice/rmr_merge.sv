// Builds the replica from the header store line (first replica of a packet)
// or the in-flight line (every later one), and the override entry. Each value
// byte lands on header byte offset + i when its mask bit is set, and the
// three header parity bits are the stored ones, corrected by the old and new
// parity of each replaced byte only.
//
// The read data of both tables is registered first: the header store line in
// the in-flight line itself, which every first replica reloads, and the
// override entry, checked and with its offset decoded, in the merge register
// beside the replica's fields. This costs the first replica one cycle (11 of
// the 11 allowed).
module rmr_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // pick register
  input  logic         p_valid,
  input  logic         p_first,
  input  logic [3:0]   p_slot,
  input  logic         p_epoch,
  input  logic [27:0]  p_handle,
  input  logic [15:0]  p_replid,
  input  logic [3:0]   p_egress,
  input  logic [3:0]   p_class,
  input  logic [5:0]   p_ingress,
  input  logic         p_meta_parity,

  // SRAM outputs
  input  logic [242:0] hs_rdata,
  input  logic [63:0]  ovr_rdata,

  // merged replica, to the skid
  output logic         m_valid,
  output logic [3:0]   m_slot,
  output logic         m_epoch,
  output logic [303:0] replica,
  output logic         override_error
);

  // in-flight line
  // Every first replica reads the header store and reloads this line, and a
  // packet's replicas are contiguous, so a slot that is freed and reused can
  // never be served from here. The line is loaded at the edge that fills the
  // merge register, so it always holds the line of the replica there.
  logic [242:0] flight_line;
  logic         flight_clk;

  rmr_clock_gate u_flight_gate (
    .clk        (clk),
    .enable     (p_valid & p_first),
    .test_enable(scan_en),
    .gclk       (flight_clk)
  );

  always_ff @(posedge flight_clk)
    flight_line <= hs_rdata;

  // merge register
  logic         m_first;
  logic [27:0]  m_handle;
  logic [15:0]  m_replid;
  logic [3:0]   m_egress;
  logic [3:0]   m_class;
  logic [5:0]   m_ingress;
  logic         m_meta_parity;
  logic [47:0]  m_value;
  logic [5:0]   m_mask;
  logic [29:0]  m_at_offset;
  logic [5:0]   m_value_parity;
  logic         m_entry_ok;

  // override entry, decoded in the read cycle
  // The entry's parity check and the offset decode fan out to every header
  // byte, and from the merge register they left the merge 109 ps short on
  // global routes (slice run 21). The read cycle has the time for them.
  logic [29:0] read_at_offset;
  logic [5:0]  read_value_parity;

  for (genvar k = 0; k < 30; k++) begin : g_offset
    assign read_at_offset[k] = ovr_rdata[58:54] == 5'(k);
  end

  for (genvar i = 0; i < 6; i++) begin : g_value_parity
    assign read_value_parity[i] = ^ovr_rdata[8*i+7:8*i];
  end

  always_ff @(posedge clk)
    if (rst)
      m_valid <= 1'b0;
    else
      m_valid <= p_valid;

  always_ff @(posedge clk) begin
    m_first <= p_first;
    m_slot <= p_slot;
    m_epoch <= p_epoch;
    m_handle <= p_handle;
    m_replid <= p_replid;
    m_egress <= p_egress;
    m_class <= p_class;
    m_ingress <= p_ingress;
    m_meta_parity <= p_meta_parity;
    m_value <= ovr_rdata[47:0];
    m_mask <= ovr_rdata[53:48];
    m_at_offset <= read_at_offset;
    m_value_parity <= read_value_parity;
    m_entry_ok <= ~^ovr_rdata;
  end

  logic [242:0] line;

  assign line = flight_line;

  // override entry
  logic [7:0]  value [6];
  logic [5:0]  value_parity;
  logic [5:0]  byte_mask;
  logic [29:0] at_offset;
  logic        entry_ok;
  logic        applied;

  for (genvar i = 0; i < 6; i++) begin : g_value
    assign value[i] = m_value[8*i+7:8*i];
  end

  assign value_parity = m_value_parity;
  assign byte_mask = m_mask;
  assign at_offset = m_at_offset;
  assign entry_ok = m_entry_ok;
  assign applied = entry_ok & (|byte_mask);

  // byte merge
  logic [239:0] header;
  logic [29:0]  replaced;
  logic [29:0]  old_parity;

  for (genvar j = 0; j < 30; j++) begin : g_byte
    logic [5:0] hit;
    logic [7:0] new_byte;
    logic [7:0] old_byte;

    for (genvar i = 0; i < 6; i++) begin : g_hit
      if (i <= j) begin : g_reach
        assign hit[i] = at_offset[j-i] & byte_mask[i];
      end else begin : g_short
        assign hit[i] = 1'b0;
      end
    end

    always_comb begin
      new_byte = 8'd0;
      for (int i = 0; i < 6; i++)
        new_byte = new_byte | (hit[i] ? value[i] : 8'd0);
    end

    assign old_byte = line[8*j+7:8*j];
    assign replaced[j] = |hit;
    assign header[8*j+7:8*j] = (entry_ok & replaced[j]) ? new_byte : old_byte;
    assign old_parity[j] = ^old_byte;
  end

  // header parity per third
  // Each value byte's parity is XORed with that of every header byte it could
  // replace before the offset is known, and the decoded offset then picks one
  // sum per value byte. This keeps the offset decode, the latest input from
  // the override table, to a final AND-OR and a 6-input XOR.
  logic [2:0] merged_parity;
  logic [2:0] header_parity;

  for (genvar k = 0; k < 3; k++) begin : g_third
    logic [5:0] terms;

    for (genvar i = 0; i < 6; i++) begin : g_term
      logic [29:0] picked;

      for (genvar o = 0; o < 30; o++) begin : g_offset
        if (o + i >= 10*k && o + i <= 10*k+9) begin : g_lands
          assign picked[o] = at_offset[o] & (value_parity[i] ^ old_parity[o+i]);
        end else begin : g_elsewhere
          assign picked[o] = 1'b0;
        end
      end

      assign terms[i] = byte_mask[i] & (|picked);
    end

    assign merged_parity[k] = line[240+k] ^ (^terms);
  end

  assign header_parity = entry_ok ? merged_parity : line[242:240];

  assign replica = {header_parity, m_meta_parity ^ applied, applied, m_first, m_ingress, m_class, m_egress, m_replid, m_handle, header};

  always_ff @(posedge clk)
    if (rst)
      override_error <= 1'b0;
    else
      override_error <= m_valid & ~entry_ok;

endmodule
