// Turns each masked node into replicas, one per cycle in ascending port
// order, by picking and clearing the lowest set bit of the bitmap. A pick
// issues the override read, and the first pick of a packet also the header
// store read. Each slot counts its replicas that have been loaded but have
// not yet left the skid, and a packet is released once its walk has ended
// and that count is zero. Two releases in one cycle are possible, so the
// second waits in a holding register and the node register is not taken
// while that register is full.
module rmr_expander (
  input  logic         clk,
  input  logic         rst,

  // node register and its class
  input  logic         w_valid,
  input  logic [15:0]  w_bitmap,
  input  logic [4:0]   w_count,
  input  logic [15:0]  w_replid,
  input  logic         w_end,
  input  logic         w_first,
  input  logic [3:0]   w_slot,
  input  logic [27:0]  w_handle,
  input  logic [5:0]   w_port,
  input  logic         w_epoch,
  input  logic [3:0]   w_class,
  output logic         w_take,

  // pick conditions
  input  logic         skid_room,
  input  logic         override_table_busy,
  input  logic         ib_full,
  output logic         pick,

  // SRAM reads
  output logic         hs_read,
  output logic [3:0]   hs_read_slot,
  output logic         ovr_ce,
  output logic [7:0]   ovr_addr,

  // pick register
  output logic         p_valid,
  output logic         p_first,
  output logic [3:0]   p_slot,
  output logic         p_epoch,
  output logic [27:0]  p_handle,
  output logic [15:0]  p_replid,
  output logic [3:0]   p_egress,
  output logic [3:0]   p_class,
  output logic [5:0]   p_ingress,
  output logic         p_meta_parity,

  // replica leaving the skid
  input  logic         leave,
  input  logic [3:0]   leave_slot,
  input  logic [27:0]  leave_handle,
  input  logic         leave_epoch,

  // release lane
  output logic         rel_valid,
  output logic [27:0]  rel_handle,
  output logic         rel_epoch,
  output logic [3:0]   release_slot
);

  // bitmap under expansion
  logic        e_valid;
  logic        fresh;
  logic [15:0] e_bitmap;
  logic        e_single;
  logic [4:0]  e_left;
  logic [3:0]  e_class;
  logic [15:0] e_replid;
  logic [3:0]  e_slot;
  logic [27:0] e_handle;
  logic [5:0]  e_port;
  logic        e_epoch;
  logic        hold_valid;

  // pick-and-clear, lowest port first
  logic [15:0] lower_set;
  logic [15:0] lowest;
  logic [3:0]  egress;

  assign lower_set[0] = 1'b0;

  for (genvar i = 1; i < 16; i++) begin : g_lower
    assign lower_set[i] = |e_bitmap[i-1:0];
  end

  assign lowest = e_bitmap & ~lower_set;

  always_comb begin
    egress = 4'd0;
    for (int i = 0; i < 16; i++)
      egress = egress | (lowest[i] ? 4'(i) : 4'd0);
  end

  assign pick = e_valid & skid_room & ~override_table_busy & ~(fresh & ib_full);
  assign w_take = w_valid & (~e_valid | pick & e_single) & ~hold_valid;

  assign hs_read = pick & fresh;
  assign hs_read_slot = e_slot;
  assign ovr_ce = pick;
  assign ovr_addr = {e_class, egress};

  // expander register
  logic [4:0] left_next;

  assign left_next = w_take ? w_count : e_left - 5'(pick);

  always_ff @(posedge clk)
    if (rst) begin
      e_valid <= 1'b0;
      fresh <= 1'b0;
    end else begin
      e_valid <= w_take ? (w_count != 5'd0) : e_valid & ~(pick & e_single);
      fresh <= w_take & w_first | fresh & ~pick;
    end

  always_ff @(posedge clk) begin
    e_left <= left_next;
    e_single <= left_next == 5'd1;
    if (w_take) begin
      e_bitmap <= w_bitmap;
      e_class <= w_class;
      e_replid <= w_replid;
      e_slot <= w_slot;
      e_handle <= w_handle;
      e_port <= w_port;
      e_epoch <= w_epoch;
    end else if (pick) begin
      e_bitmap <= e_bitmap & ~lowest;
    end
  end

  // pick register
  always_ff @(posedge clk)
    if (rst)
      p_valid <= 1'b0;
    else
      p_valid <= pick;

  always_ff @(posedge clk) begin
    p_first <= fresh;
    p_slot <= e_slot;
    p_epoch <= e_epoch;
    p_handle <= e_handle;
    p_replid <= e_replid;
    p_egress <= egress;
    p_class <= e_class;
    p_ingress <= e_port;
    p_meta_parity <= ^{e_port, fresh, e_handle, e_replid, egress, e_class};
  end

  // replica count per slot
  logic [4:0]  count [16];
  logic [15:0] done;
  logic [4:0]  load_count;
  logic [4:0]  leave_count;
  logic        leave_release;
  logic        end_release;

  assign load_count = count[w_slot];
  assign leave_count = count[leave_slot];
  assign leave_release = leave & (leave_count == 5'd1) & done[leave_slot];
  assign end_release = w_take & w_end & (w_count == 5'd0) & ((load_count == 5'd0) | (load_count == 5'd1) & leave & (leave_slot == w_slot));

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic load_here;
    logic leave_here;

    assign load_here = w_take & (w_slot == 4'(s));
    assign leave_here = leave & (leave_slot == 4'(s));

    always_ff @(posedge clk)
      if (rst) begin
        count[s] <= 5'd0;
        done[s] <= 1'b0;
      end else begin
        count[s] <= count[s] + (load_here ? w_count : 5'd0) - 5'(leave_here);
        done[s] <= load_here & w_end & ~end_release | done[s] & ~(leave_here & leave_release);
      end
  end

  // release lane with holding register
  logic [27:0] hold_handle;
  logic        hold_epoch;
  logic [3:0]  hold_slot;
  logic        rel_out;

  always_ff @(posedge clk)
    if (rst) begin
      rel_out <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      rel_out <= hold_valid | leave_release | end_release;
      hold_valid <= hold_valid ? leave_release : leave_release & end_release;
    end

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      rel_handle <= hold_handle;
      rel_epoch <= hold_epoch;
      release_slot <= hold_slot;
    end else if (leave_release) begin
      rel_handle <= leave_handle;
      rel_epoch <= leave_epoch;
      release_slot <= leave_slot;
    end else begin
      rel_handle <= w_handle;
      rel_epoch <= w_epoch;
      release_slot <= w_slot;
    end
    if (hold_valid) begin
      hold_handle <= leave_handle;
      hold_epoch <= leave_epoch;
      hold_slot <= leave_slot;
    end else begin
      hold_handle <= w_handle;
      hold_epoch <= w_epoch;
      hold_slot <= w_slot;
    end
  end

  assign rel_valid = rel_out;

endmodule
