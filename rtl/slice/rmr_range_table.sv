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

  // Highest-numbered flagged entry and its class, as a tree of pairs in
  // which the upper entry wins, so the select is four muxes deep.
  function automatic logic [4:0] highest(input logic [15:0] flag, input logic [15:0][3:0] classes);
    logic [7:0]      flag_8;
    logic [7:0][3:0] class_8;
    logic [3:0]      flag_4;
    logic [3:0][3:0] class_4;
    logic [1:0]      flag_2;
    logic [1:0][3:0] class_2;
    for (int i = 0; i < 8; i++) begin
      flag_8[i] = flag[2*i+1] | flag[2*i];
      class_8[i] = flag[2*i+1] ? classes[2*i+1] : classes[2*i];
    end
    for (int i = 0; i < 4; i++) begin
      flag_4[i] = flag_8[2*i+1] | flag_8[2*i];
      class_4[i] = flag_8[2*i+1] ? class_8[2*i+1] : class_8[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      flag_2[i] = flag_4[2*i+1] | flag_4[2*i];
      class_2[i] = flag_4[2*i+1] ? class_4[2*i+1] : class_4[2*i];
    end
    return {flag_2[1] | flag_2[0], flag_2[1] ? class_2[1] : class_2[0]};
  endfunction

  logic [15:0][3:0] class_list;
  logic [4:0]       below_pick;
  logic [4:0]       wrap_pick;

  for (genvar i = 0; i < 16; i++) begin : g_class
    assign class_list[i] = entry_class[i];
  end

  assign below_pick = highest(below, class_list);
  assign wrap_pick = highest(entry_valid, class_list);

  // An ID below every valid boundary wraps to the highest valid entry, and
  // with no valid entry the class is 0.
  assign class_id = below_pick[4] ? below_pick[3:0] : (wrap_pick[4] ? wrap_pick[3:0] : 4'd0);

endmodule
