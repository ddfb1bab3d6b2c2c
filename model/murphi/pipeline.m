-- Embroidery-RMR slice pipeline, one rule firing per clk edge

const
  SLOTS: 2;
  NODES: 2;
  INPUT_DEPTH: 2;
  SKID_DEPTH: 3;
  PARSER_CREDITS: 2;
  STALE: SLOTS;
  -- an invalid head, 4 one-node lists and 16 two-node lists
  LISTS: 21;

type
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  NodeIndex: 0..NODES-1;
  NodeCount: 0..NODES;
  Port: 0..1;
  Bitmap: 0..3;
  ReplicaCount: 0..2*NODES;
  SkidIndex: 0..SKID_DEPTH-1;
  SkidCount: 0..SKID_DEPTH;
  CreditCount: 0..PARSER_CREDITS;
  InputIndex: 0..INPUT_DEPTH-1;
  InputCount: 0..INPUT_DEPTH;
  -- a header is the slot number of the packet that owns it, or STALE once
  -- no live packet owns it
  Header: 0..STALE;
  Arrival: 0..LISTS;
  Steal: enum { NO_STEAL, STEAL_GROUP_HEAD, STEAL_NODE, STEAL_OVERRIDE };
  Source: enum { FROM_SRAM, FROM_LINE };

  -- the group head and node tables as one packet's walk reads them, after
  -- the live mask, ingress exclusion and xid; no nodes is an invalid head
  List: record
    nodes: NodeCount;
    bitmap: array [NodeIndex] of Bitmap;
  end;

  SlotEntry: record
    busy: boolean;
    list: List;
    count: ReplicaCount;
    walk_ended: boolean;
    picked: boolean;
    remaining: array [NodeIndex] of Bitmap;
    sent: boolean;
  end;

  NodeStage: record
    valid: boolean;
    slot: Slot;
    node: NodeIndex;
    bitmap: Bitmap;
  end;

  Replica: record
    valid: boolean;
    slot: Slot;
    node: NodeIndex;
    port: Port;
    first: boolean;
    source: Source;
    header: Header;
  end;

var
  top_credits: SlotCount;
  credit_return: SlotCount;
  input: array [InputIndex] of List;
  input_count: InputCount;
  slots: array [Slot] of SlotEntry;
  header_store: array [Slot] of Header;
  queue: array [Slot] of Slot;
  queue_count: SlotCount;
  read: NodeStage;
  masked: NodeStage;
  expander: NodeStage;
  picked: Replica;
  merge: Replica;
  line_header: Header;
  skid: array [SkidIndex] of Replica;
  skid_count: SkidCount;
  reserved: SkidCount;
  credits: CreditCount;
  parser_held: CreditCount;
  holding: boolean;
  pending: array [Slot] of Slot;
  pending_count: SlotCount;

function popcount(b: Bitmap): 0..2;
begin
  return b % 2 + b / 2;
end;

function lowest(b: Bitmap): Port;
begin
  if b % 2 = 1 then
    return 0;
  else
    return 1;
  end;
end;

function clear_lowest(b: Bitmap): Bitmap;
begin
  if b % 2 = 1 then
    return b - 1;
  else
    return 0;
  end;
end;

function node_bitmap(s: Slot; n: NodeIndex): Bitmap;
begin
  if slots[s].list.nodes = 0 then
    return 0;
  else
    return slots[s].list.bitmap[n];
  end;
end;

function last_node(s: Slot; n: NodeIndex): boolean;
begin
  return slots[s].list.nodes = 0 | n = slots[s].list.nodes - 1;
end;

procedure make_list(choice: Arrival; var list: List);
begin
  undefine list;
  if choice = 1 then
    list.nodes := 0;
    list.bitmap[0] := 0;
    list.bitmap[1] := 0;
  elsif choice <= 5 then
    list.nodes := 1;
    list.bitmap[0] := choice - 2;
    list.bitmap[1] := 0;
  else
    list.nodes := 2;
    list.bitmap[0] := (choice - 6) / 4;
    list.bitmap[1] := (choice - 6) % 4;
  end;
end;

procedure clear_stage(var stage: NodeStage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_replica(var replica: Replica);
begin
  undefine replica;
  replica.valid := false;
end;

-- Release and checks

procedure release(s: Slot);
begin
  assert slots[s].remaining[0] = 0 & slots[s].remaining[1] = 0 "release before every replica left";
  header_store[s] := STALE;
  if line_header = s then
    line_header := STALE;
  end;
  slots[s].busy := false;
  undefine slots[s].list;
  undefine slots[s].count;
  undefine slots[s].walk_ended;
  undefine slots[s].picked;
  undefine slots[s].remaining;
  undefine slots[s].sent;
  credit_return := credit_return + 1;
end;

procedure check_replica(r: Replica);
var
  s: Slot;
  n: NodeIndex;
begin
  s := r.slot;
  assert r.header = s "replica carries another packet's header";
  assert pending_count > 0 & pending[0] = s "replica out of packet order";
  n := 0;
  if slots[s].remaining[0] = 0 then
    n := 1;
  end;
  assert r.node = n & r.port = lowest(slots[s].remaining[n]) "replica out of list or port order";
  assert r.first = !slots[s].sent "first-replica bit wrong";
  slots[s].remaining[n] := clear_lowest(slots[s].remaining[n]);
  slots[s].sent := true;
  if slots[s].remaining[0] = 0 & slots[s].remaining[1] = 0 then
    for i: Slot do
      if i + 1 < pending_count then
        pending[i] := pending[i + 1];
      else
        undefine pending[i];
      end;
    end;
    pending_count := pending_count - 1;
  end;
end;

-- One clk edge

-- arrival 0 is no packet, 1 to LISTS a packet with that list
ruleset arrival: Arrival; credit: boolean; steal: Steal do
  rule "clk edge"
    (arrival > 0 -> top_credits > 0) &
    (credit -> parser_held > 0) &
    (steal = STEAL_GROUP_HEAD -> input_count < INPUT_DEPTH)
  ==>
  var
    pop: boolean;
    popped: Replica;
    pick: boolean;
    port: Port;
    source: Source;
    picked_replica: Replica;
    expander_left: Bitmap;
    expander_free: boolean;
    masked_moves: boolean;
    masked_free: boolean;
    walker_runs: boolean;
    read_moves: boolean;
    next_read: NodeStage;
    new_masked: NodeStage;
    header_read: boolean;
    write: boolean;
    found: boolean;
    released: array [Slot] of boolean;
    releases: 0..SLOTS;
    s: Slot;
  begin
    -- skid pop, the parser's credit counter and the reservation
    pop := skid_count > 0 & credits > 0;

    -- pick-and-clear
    -- A packet's first replica always reads the header store and later ones
    -- take the line. A tag compare cannot tell a reused slot apart after a
    -- packet that sent nothing. A full input buffer wins the port, because
    -- the spine cannot be held back.
    pick := expander.valid & expander.bitmap != 0 & reserved < SKID_DEPTH & steal != STEAL_OVERRIDE;
    if pick then
      s := expander.slot;
      if slots[s].picked then
        source := FROM_LINE;
      else
        source := FROM_SRAM;
      end;
      pick := !(source = FROM_SRAM & input_count = INPUT_DEPTH);
    end;
    expander_left := 0;
    if expander.valid then
      expander_left := expander.bitmap;
    end;
    if pick then
      port := lowest(expander.bitmap);
      expander_left := clear_lowest(expander.bitmap);
      picked_replica.valid := true;
      picked_replica.slot := s;
      picked_replica.node := expander.node;
      picked_replica.port := port;
      picked_replica.first := !slots[s].picked;
      picked_replica.source := source;
      if source = FROM_SRAM then
        picked_replica.header := header_store[s];
      else
        undefine picked_replica.header;
      end;
    else
      clear_replica(picked_replica);
    end;
    header_read := pick & source = FROM_SRAM;

    -- stalls, from the expander back to the node read
    expander_free := expander_left = 0;
    masked_moves := masked.valid & expander_free;
    masked_free := !masked.valid | masked_moves;
    walker_runs := !holding & steal != STEAL_NODE & masked_free;
    read_moves := read.valid & walker_runs;

    -- next node read: the same packet's next node, else the queue head
    clear_stage(next_read);
    if walker_runs & (!read.valid | read_moves) then
      if read.valid & !last_node(read.slot, read.node) then
        next_read.valid := true;
        next_read.slot := read.slot;
        next_read.node := read.node + 1;
      elsif queue_count > 0 then
        next_read.valid := true;
        next_read.slot := queue[0];
        next_read.node := 0;
      end;
    end;

    -- node checked and masked
    clear_stage(new_masked);
    if read_moves then
      new_masked.valid := true;
      new_masked.slot := read.slot;
      new_masked.node := read.node;
      new_masked.bitmap := node_bitmap(read.slot, read.node);
    end;

    -- header store write
    write := input_count > 0 & !header_read & steal != STEAL_GROUP_HEAD;

    -- pop and replica count
    if pop then
      popped := skid[0];
      check_replica(popped);
      for i: SkidIndex do
        if i < SKID_DEPTH - 1 then
          skid[i] := skid[i + 1];
        end;
      end;
      clear_replica(skid[SKID_DEPTH - 1]);
      skid_count := skid_count - 1;
      reserved := reserved - 1;
      credits := credits - 1;
      parser_held := parser_held + 1;
      slots[popped.slot].count := slots[popped.slot].count - 1;
    end;
    if credit then
      parser_held := parser_held - 1;
      credits := credits + 1;
    end;

    if read_moves then
      s := read.slot;
      slots[s].count := slots[s].count + popcount(new_masked.bitmap);
      if last_node(s, read.node) then
        slots[s].walk_ended := true;
      end;
    end;

    -- releases: a last replica leaving, and a walk ending with nothing left
    for i: Slot do
      released[i] := false;
    end;
    releases := 0;
    for i: Slot do
      if slots[i].busy then
        if slots[i].walk_ended & slots[i].count = 0 &
           ((pop & popped.slot = i) | (read_moves & read.slot = i)) then
          released[i] := true;
          releases := releases + 1;
        end;
      end;
    end;
    if holding then
      assert releases <= 1 "release lost";
      holding := releases = 1;
    else
      holding := releases = 2;
    end;
    top_credits := top_credits + credit_return;
    credit_return := 0;
    for i: Slot do
      if released[i] then
        release(i);
      end;
    end;

    -- merge into the skid
    -- Every replica takes the in-flight line, with no select, so the line
    -- must still hold this replica's header although the next packet's first
    -- replica may be entering the merge register at the same edge.
    if merge.valid then
      assert skid_count < SKID_DEPTH "replica into a full skid";
      merge.header := line_header;
      skid[skid_count] := merge;
      skid_count := skid_count + 1;
    end;

    -- merge register, and the in-flight line loaded beside it
    if picked.valid then
      if picked.source = FROM_SRAM then
        line_header := picked.header;
      end;
    end;
    merge := picked;
    if merge.valid then
      undefine merge.header;
    end;

    -- pick register
    picked := picked_replica;
    if pick then
      slots[picked_replica.slot].picked := true;
      reserved := reserved + 1;
    end;

    -- pipeline registers
    -- the class lookup lies between the masked node and the expander
    if expander_free then
      if masked_moves then
        expander := masked;
      else
        clear_stage(expander);
      end;
    else
      expander.bitmap := expander_left;
    end;
    if masked_free then
      masked := new_masked;
    end;
    if walker_runs & (!read.valid | read_moves) then
      if next_read.valid & next_read.node = 0 then
        for i: Slot do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          else
            undefine queue[i];
          end;
        end;
        queue_count := queue_count - 1;
      end;
      read := next_read;
    end;

    -- slot allocation with the header store write
    if write then
      found := false;
      for i: Slot do
        if !found & !slots[i].busy & !released[i] then
          found := true;
          s := i;
        end;
      end;
      slots[s].busy := true;
      slots[s].list := input[0];
      slots[s].count := 0;
      slots[s].walk_ended := false;
      slots[s].picked := false;
      slots[s].remaining := input[0].bitmap;
      slots[s].sent := false;
      header_store[s] := s;
      queue[queue_count] := s;
      queue_count := queue_count + 1;
      if input[0].bitmap[0] != 0 | input[0].bitmap[1] != 0 then
        pending[pending_count] := s;
        pending_count := pending_count + 1;
      end;
      for i: InputIndex do
        if i + 1 < input_count then
          input[i] := input[i + 1];
        else
          undefine input[i];
        end;
      end;
      input_count := input_count - 1;
    end;

    -- spine delivers into the input buffer
    if arrival > 0 then
      assert input_count < INPUT_DEPTH "packet into a full input buffer";
      top_credits := top_credits - 1;
      make_list(arrival, input[input_count]);
      input_count := input_count + 1;
    end;
  end;
end;

startstate "idle slice"
begin
  top_credits := SLOTS;
  credit_return := 0;
  undefine input;
  input_count := 0;
  for i: Slot do
    undefine slots[i];
    slots[i].busy := false;
    header_store[i] := STALE;
    undefine queue[i];
    undefine pending[i];
  end;
  queue_count := 0;
  pending_count := 0;
  clear_stage(read);
  clear_stage(masked);
  clear_stage(expander);
  clear_replica(picked);
  clear_replica(merge);
  line_header := STALE;
  for i: SkidIndex do
    clear_replica(skid[i]);
  end;
  skid_count := 0;
  reserved := 0;
  credits := PARSER_CREDITS;
  parser_held := 0;
  holding := false;
end;

function busy_slots(): SlotCount;
var total: SlotCount;
begin
  total := 0;
  for i: Slot do
    if slots[i].busy then
      total := total + 1;
    end;
  end;
  return total;
end;

invariant "skid entries are reserved by their replicas"
  reserved = skid_count + (picked.valid ? 1 : 0) + (merge.valid ? 1 : 0);

invariant "parser credits are conserved"
  credits + parser_held = PARSER_CREDITS;

invariant "packet credits are conserved"
  top_credits + credit_return + input_count + busy_slots() = SLOTS;

liveness "the slice drains"
  input_count = 0 & busy_slots() = 0 & skid_count = 0 & !holding;
