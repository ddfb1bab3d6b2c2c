// Output skid and parser credit link. Entry 0 drives the replica port, and
// the entries shift down when it leaves. A pick reserves an entry three cycles
// ahead of its merge, and the same term that pops entry 0 returns the
// reservation, so a pick can reuse an entry four cycles after taking it.
module rmr_skid #(
  parameter int SKID_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // reservation
  input  logic         pick,
  output logic         room,

  // merged replica
  input  logic         merge_valid,
  input  logic [303:0] merge_data,
  input  logic [3:0]   merge_slot,
  input  logic         merge_epoch,

  // parser link
  output logic         rep_valid,
  output logic [303:0] rep_data,
  input  logic         rep_credit,

  // replica leaving
  output logic         leave,
  output logic [3:0]   leave_slot,
  output logic         leave_epoch
);

  localparam int PARSER_DEPTH = 8;
  localparam int WIDTH = 309;

  logic [SKID_DEPTH-1:0] entry_valid;
  logic [WIDTH-1:0]      entry [SKID_DEPTH];
  logic                  sending;

  assign leave = sending;

  // entries after the pop, and the one the merge writes
  logic [SKID_DEPTH-1:0] shifted;
  logic [SKID_DEPTH-1:0] write_here;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_shift
    if (i == SKID_DEPTH - 1) begin : g_last
      assign shifted[i] = ~sending & entry_valid[i];
    end else begin : g_inner
      assign shifted[i] = sending ? entry_valid[i+1] : entry_valid[i];
    end
  end

  assign write_here[0] = merge_valid & ~shifted[0];

  for (genvar i = 1; i < SKID_DEPTH; i++) begin : g_write
    assign write_here[i] = merge_valid & shifted[i-1] & ~shifted[i];
  end

  always_ff @(posedge clk)
    if (rst)
      entry_valid <= '0;
    else
      entry_valid <= shifted | write_here;

  // entry data
  logic [WIDTH-1:0] merge_entry;

  assign merge_entry = {merge_epoch, merge_slot, merge_data};

  // Entry 0 drives the replica port, so its registers are the slice's port
  // registers, whose clock arrival the port budgets count from. It runs on
  // the free clock with a hold mux, so that the tree builder balances it with
  // every other register; behind a gate of its own it arrived 54 to 61 ps
  // after the mean (slice runs 18 and 20). The entries behind it keep their
  // clock gates.
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    logic             shift_in;
    logic [WIDTH-1:0] data;

    if (i == SKID_DEPTH - 1) begin : g_last
      assign shift_in = 1'b0;
    end else begin : g_inner
      assign shift_in = sending & entry_valid[i+1];
    end

    if (i == 0) begin : g_head
      always_ff @(posedge clk)
        if (write_here[i])
          data <= merge_entry;
        else if (shift_in)
          data <= entry[i+1];
    end else begin : g_gated
      logic entry_clk;

      rmr_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_here[i] | shift_in),
        .test_enable(scan_en),
        .gclk       (entry_clk)
      );

      if (i == SKID_DEPTH - 1) begin : g_last_data
        always_ff @(posedge entry_clk)
          data <= merge_entry;
      end else begin : g_inner_data
        always_ff @(posedge entry_clk)
          data <= write_here[i] ? merge_entry : entry[i+1];
      end
    end

    assign entry[i] = data;
  end

  assign rep_data = entry[0][303:0];
  assign leave_slot = entry[0][307:304];
  assign leave_epoch = entry[0][308];

  // parser credits
  // Credits that arrive while the slice is in reset are dropped, and the
  // counter restarts at the parser's buffer depth.
  logic       credit_in;
  logic [3:0] credits;
  logic [3:0] credits_next;

  assign credits_next = credits + 4'(credit_in) - 4'(sending);

  always_ff @(posedge clk)
    if (rst) begin
      credit_in <= 1'b0;
      credits <= 4'(PARSER_DEPTH);
      sending <= 1'b0;
    end else begin
      credit_in <= rep_credit;
      credits <= credits_next;
      sending <= (shifted[0] | write_here[0]) & (credits_next != 4'd0);
    end

  // rep_valid comes straight from its register, so no path runs from rst to
  // the port. A replica launched at the edge where rst rises still shows in
  // the first cycle of reset, and the parsers are reset with the block.
  assign rep_valid = sending;

  // reservations
  logic [2:0] reserved;
  logic [2:0] reserved_next;

  assign reserved_next = reserved + 3'(pick) - 3'(sending);

  always_ff @(posedge clk)
    if (rst) begin
      reserved <= 3'd0;
      room <= 1'b1;
    end else begin
      reserved <= reserved_next;
      room <= reserved_next < 3'(SKID_DEPTH);
    end

endmodule
