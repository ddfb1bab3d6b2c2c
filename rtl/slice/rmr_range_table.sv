// Range table of 16 entries in flops, mapping a replication ID to a class.
// An ID takes the class of the highest-numbered valid entry whose boundary is
// not above it, and an ID below every valid boundary wraps to the class of
// the highest-numbered valid entry. The table is never reset.
module rmr_range_table (
  input  logic         clk,

  // table access
  input  logic         write,
  input  logic [3:0]   index,
  input  logic [20:0]  wdata,
  output logic [20:0]  rdata,

  // lookup
  input  logic [15:0]  replid,
  output logic [3:0]   class_id
);

  logic [15:0] entry_valid;
  logic [3:0]  entry_class [16];
  logic [15:0] entry_bound [16];

  always_ff @(posedge clk)
    if (write) begin
      entry_valid[index] <= wdata[20];
      entry_class[index] <= wdata[19:16];
      entry_bound[index] <= wdata[15:0];
    end

  assign rdata = {entry_valid[index], entry_class[index], entry_bound[index]};

  // entries at or below the ID
  logic [15:0] below;

  for (genvar i = 0; i < 16; i++) begin : g_compare
    assign below[i] = entry_valid[i] & (entry_bound[i] <= replid);
  end

  // highest-numbered hit, one-hot
  logic [15:0] below_above;
  logic [15:0] valid_above;
  logic [15:0] below_pick;
  logic [15:0] wrap_pick;

  assign below_above[15] = 1'b0;
  assign valid_above[15] = 1'b0;

  for (genvar i = 0; i < 15; i++) begin : g_above
    assign below_above[i] = |below[15:i+1];
    assign valid_above[i] = |entry_valid[15:i+1];
  end

  assign below_pick = below & ~below_above;
  assign wrap_pick = entry_valid & ~valid_above;

  // class select
  logic [15:0] pick;

  assign pick = (|below) ? below_pick : wrap_pick;

  always_comb begin
    class_id = 4'd0;
    for (int i = 0; i < 16; i++)
      class_id = class_id | (pick[i] ? entry_class[i] : 4'd0);
  end

endmodule
