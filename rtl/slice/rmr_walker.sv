// Walks the replication list of one packet at a time, reading one node per
// cycle. The next pointer, end bit and bank select go from the node SRAM
// output straight to the next read, with no register on that loop, and the
// walk of the next packet starts in the cycle that reads the end node. Each
// node is checked and masked into the node register for the class lookup.
// When that register cannot take the node, or a table command holds the node
// banks, the node is read again in a later cycle from the kept address.
module rmr_walker (
  input  logic         clk,
  input  logic         rst,

  // packet queue front
  input  logic         front_valid,
  input  logic [3:0]   front_slot,
  input  logic [27:0]  front_handle,
  input  logic [5:0]   front_port,
  input  logic         front_excl,
  input  logic         front_xid_en,
  input  logic [15:0]  front_xid,
  input  logic         front_epoch,
  input  logic [8:0]   front_head,
  input  logic         front_head_ok,
  input  logic         front_head_bad,
  output logic         front_pop,

  // node banks
  input  logic         node_table_busy,
  output logic         node_ce0,
  output logic         node_ce1,
  output logic [7:0]   node_addr,
  input  logic [63:0]  node_rdata0,
  input  logic [63:0]  node_rdata1,

  input  logic [15:0]  live_mask,

  // node register
  output logic         w_valid,
  output logic [15:0]  w_bitmap,
  output logic [4:0]   w_count,
  output logic [15:0]  w_replid,
  output logic         w_end,
  output logic         w_first,
  output logic [3:0]   w_slot,
  output logic [27:0]  w_handle,
  output logic [5:0]   w_port,
  output logic         w_epoch,
  input  logic         w_take,

  // error pulses
  input  logic         override_error,
  output logic         err_parity,
  output logic         err_walk
);

  // current walk
  logic        walking;
  logic        pending;
  logic [8:0]  node_ptr;
  logic        bank;
  logic        first_node;
  logic        head_bad;
  logic [8:0]  node_count;
  logic        at_limit;
  logic [3:0]  slot;
  logic [27:0] handle;
  logic [5:0]  port;
  logic        xid_en;
  logic [15:0] xid;
  logic        epoch;
  logic [15:0] keep_mask;

  // node check
  logic [63:0] node;
  logic [8:0]  next_ptr;
  logic        node_end;
  logic        dropped;
  logic        node_error;
  logic        node_skip;
  logic [15:0] node_bitmap;
  logic [4:0]  port_count;

  assign node = bank ? node_rdata1 : node_rdata0;
  assign next_ptr = node[40:32];
  assign node_end = node[41];
  assign dropped = first_node & head_bad;
  assign node_error = ^node & ~dropped;
  assign node_skip = xid_en & (node[15:0] == xid);
  assign node_bitmap = node[31:16] & live_mask & keep_mask;

  // port count as a tree of adders
  function automatic logic [4:0] popcount(input logic [15:0] bits);
    logic [7:0][1:0] sum_2;
    logic [3:0][2:0] sum_4;
    logic [1:0][3:0] sum_8;
    for (int i = 0; i < 8; i++)
      sum_2[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    for (int i = 0; i < 4; i++)
      sum_4[i] = 3'(sum_2[2*i]) + 3'(sum_2[2*i+1]);
    for (int i = 0; i < 2; i++)
      sum_8[i] = 4'(sum_4[2*i]) + 4'(sum_4[2*i+1]);
    return 5'(sum_8[0]) + 5'(sum_8[1]);
  endfunction

  assign port_count = popcount(node_bitmap);

  // next read
  // The end bit and next pointer come late from the SRAM, so they steer only
  // the last mux in front of the address and enables.
  logic       advance;
  logic       consume;
  logic       stop;
  logic       front_ready;
  logic       start;
  logic       marker;
  logic [8:0] idle_ptr;
  logic       idle_want;
  logic       want;
  logic       issued;
  logic [8:0] read_ptr;

  assign advance = ~w_valid | w_take;
  assign consume = walking & pending & advance;
  assign stop = node_end | at_limit | dropped;
  assign front_ready = front_valid & front_head_ok;
  assign start = front_ready & (~walking | consume & stop);
  assign marker = front_valid & ~front_head_ok & ~walking & advance;

  assign idle_ptr = walking ? node_ptr : front_head;
  assign idle_want = walking | front_ready;
  assign read_ptr = consume ? (stop ? front_head : next_ptr) : idle_ptr;
  assign want = consume ? (~stop | front_ready) : idle_want;
  assign issued = want & ~node_table_busy;

  assign node_ce0 = issued & ~read_ptr[8];
  assign node_ce1 = issued & read_ptr[8];
  assign node_addr = read_ptr[7:0];
  assign front_pop = start | marker;

  // walk state
  logic walking_next;

  assign walking_next = start | walking & ~(consume & (stop | node_error));

  always_ff @(posedge clk)
    if (rst) begin
      walking <= 1'b0;
      pending <= 1'b0;
    end else begin
      walking <= walking_next;
      pending <= issued & walking_next;
    end

  always_ff @(posedge clk) begin
    if (want)
      node_ptr <= read_ptr;
    if (issued)
      bank <= read_ptr[8];
    if (start)
      first_node <= 1'b1;
    else if (consume)
      first_node <= 1'b0;
    if (start)
      node_count <= 9'd0;
    else if (consume)
      node_count <= node_count + 9'd1;
    if (start)
      at_limit <= 1'b0;
    else if (consume)
      at_limit <= node_count == 9'd510;
  end

  // packet context
  always_ff @(posedge clk)
    if (start) begin
      head_bad <= front_head_bad;
      slot <= front_slot;
      handle <= front_handle;
      port <= front_port;
      xid_en <= front_xid_en;
      xid <= front_xid;
      epoch <= front_epoch;
      keep_mask <= front_excl ? ~(16'd1 << front_port[3:0]) : 16'hffff;
    end

  // node register
  // A node that sends nothing (parity error, xid skip, dropped walk) keeps its
  // masked bitmap here and is cleared on the way out, which keeps the parity
  // and xid checks off the bitmap and count inputs.
  logic [15:0] w_mask_held;
  logic [4:0]  w_count_held;
  logic        w_drop;

  always_ff @(posedge clk)
    if (rst)
      w_valid <= 1'b0;
    else if (consume | marker)
      w_valid <= 1'b1;
    else if (w_take)
      w_valid <= 1'b0;

  always_ff @(posedge clk)
    if (consume) begin
      w_mask_held <= node_bitmap;
      w_count_held <= port_count;
      w_drop <= node_error | node_skip | dropped;
      w_replid <= node[15:0];
      w_end <= stop | node_error;
      w_first <= first_node;
      w_slot <= slot;
      w_handle <= handle;
      w_port <= port;
      w_epoch <= epoch;
    end else if (marker) begin
      w_mask_held <= 16'd0;
      w_count_held <= 5'd0;
      w_drop <= 1'b1;
      w_replid <= 16'd0;
      w_end <= 1'b1;
      w_first <= 1'b1;
      w_slot <= front_slot;
      w_handle <= front_handle;
      w_port <= front_port;
      w_epoch <= front_epoch;
    end

  assign w_bitmap = w_drop ? 16'd0 : w_mask_held;
  assign w_count = w_drop ? 5'd0 : w_count_held;

  // error pulses
  // Node and override parity errors can meet in one cycle, so the owed
  // pulses are counted and sent one per cycle.
  logic [2:0] parity_owed;
  logic       parity_pulse;
  logic       walk_pulse;
  logic [1:0] parity_new;

  assign parity_new = 2'(consume & (node_error | dropped) | marker & front_head_bad) + 2'(override_error);

  always_ff @(posedge clk)
    if (rst) begin
      parity_owed <= '0;
      parity_pulse <= 1'b0;
      walk_pulse <= 1'b0;
    end else begin
      parity_owed <= parity_owed + 3'(parity_new) - 3'(parity_owed != 3'd0);
      parity_pulse <= parity_owed != 3'd0;
      walk_pulse <= consume & at_limit & ~node_end & ~node_error & ~dropped;
    end

  assign err_parity = parity_pulse;
  assign err_walk = walk_pulse;

endmodule
