-- Embroidery-RMR links: packet credits and drain fence, replica credits, table handshake

-- The three links share nothing but rst_n, so each start state runs one link
-- and leaves the other two undefined. Their states add instead of multiplying.

const
  SLICES: 2;
  ALL_PIPES: 3;
  PACKET_CREDITS: 2;
  LANE_DEPTH: 2;
  PARSER_DEPTH: 2;

type
  Link: enum { PACKET_LINK, REPLICA_LINK, TABLE_LINK };

  -- packet credits and drain fence
  SliceIndex: 0..SLICES-1;
  PipeMask: 0..ALL_PIPES;
  Epoch: 0..1;
  PacketCount: 0..PACKET_CREDITS;
  LaneCount: 0..LANE_DEPTH;
  Outstanding: 0..PACKET_CREDITS+LANE_DEPTH;
  -- counts by epoch and by whether the packet was sent before the fence
  PacketCounts: array [SliceIndex] of array [Epoch] of array [boolean] of PacketCount;
  LaneCounts: array [SliceIndex] of array [Epoch] of array [boolean] of LaneCount;

  PacketLinkState: record
    credits: array [SliceIndex] of PacketCount;
    spine: PacketCounts;
    slots: PacketCounts;
    lane: LaneCounts;
    credit_return: array [SliceIndex] of PacketCount;
    outstanding: array [SliceIndex] of array [Epoch] of Outstanding;
    epoch: Epoch;
    fence_epoch: Epoch;
    fence_active: boolean;
    fence_done: boolean;
  end;

  -- replica credits
  ParserCount: 0..PARSER_DEPTH;

  ReplicaLinkState: record
    resetting: boolean;
    slice_reset: boolean;
    slice_entered: boolean;
    parser_reset: boolean;
    parser_entered: boolean;
    counter: ParserCount;
    replicas: ParserCount;
    buffer: ParserCount;
    credits: ParserCount;
  end;

  -- table handshake
  Value: 0..2;
  Operation: enum { OP_READ, OP_WRITE };
  Command: record
    operation: Operation;
    address_kept: boolean;
    data: Value;
  end;
  PclkState: enum { P_IDLE, P_REQUEST };
  ClkState: enum { C_IDLE, C_WAIT, C_DONE, C_ACKNOWLEDGE };
  SyncStages: array [1..2] of boolean;

  TableLinkState: record
    -- pclk side
    preset: boolean;
    preset_edges: 0..2;
    pclk_state: PclkState;
    request: boolean;
    hold: Command;
    hold_age: 0..1;
    ack_sync: SyncStages;
    reset_sync: SyncStages;
    -- APB master
    busy: boolean;
    command: Command;
    -- clk side
    reset: boolean;
    reset_pclk_edges: 0..3;
    clk_edges: 0..2;
    request_sync: SyncStages;
    armed: boolean;
    clk_state: ClkState;
    taken: Command;
    ack: boolean;
    response: Value;
    response_age: 0..1;
    entry: Value;
    -- checks, kept per load of the holding registers
    intended: Value;
    executed: boolean;
    read_value: Value;
    taken_garbled: boolean;
    taken_current: boolean;
    response_current: boolean;
    completed_ok: boolean;
  end;

var
  link: Link;
  resets_over: boolean;
  packet: PacketLinkState;
  replica: ReplicaLinkState;
  table: TableLinkState;

-- Packet credits and drain fence

procedure packet_reset();
begin
  for s: SliceIndex do
    packet.credits[s] := PACKET_CREDITS;
    packet.credit_return[s] := 0;
    for e: Epoch do
      packet.outstanding[s][e] := 0;
      for b: boolean do
        packet.spine[s][e][b] := 0;
        packet.slots[s][e][b] := 0;
        packet.lane[s][e][b] := 0;
      end;
    end;
  end;
  packet.epoch := 0;
  undefine packet.fence_epoch;
  packet.fence_active := false;
  packet.fence_done := false;
end;

function slots_used(s: SliceIndex): 0..2*PACKET_CREDITS;
var total: 0..2*PACKET_CREDITS;
begin
  total := 0;
  for e: Epoch do
    for b: boolean do
      total := total + packet.slots[s][e][b];
    end;
  end;
  return total;
end;

function lane_used(s: SliceIndex): 0..2*LANE_DEPTH;
var total: 0..2*LANE_DEPTH;
begin
  total := 0;
  for e: Epoch do
    for b: boolean do
      total := total + packet.lane[s][e][b];
    end;
  end;
  return total;
end;

function held(s: SliceIndex; e: Epoch; b: boolean): 0..2*PACKET_CREDITS+LANE_DEPTH;
begin
  return packet.spine[s][e][b] + packet.slots[s][e][b] + packet.lane[s][e][b];
end;

function named(mask: PipeMask; s: SliceIndex): boolean;
var rest: PipeMask;
begin
  rest := mask;
  for i := 1 to s do
    rest := rest / 2;
  end;
  return rest % 2 = 1;
end;

ruleset mask: PipeMask do
  rule "queue manager packet dispatched"
    link = PACKET_LINK &
    forall s: SliceIndex do !named(mask, s) | packet.credits[s] > 0 end
  ==>
  begin
    for s: SliceIndex do
      if named(mask, s) then
        packet.credits[s] := packet.credits[s] - 1;
        packet.spine[s][packet.epoch][false] := packet.spine[s][packet.epoch][false] + 1;
        packet.outstanding[s][packet.epoch] := packet.outstanding[s][packet.epoch] + 1;
      end;
    end;
  end;
end;

ruleset s: SliceIndex; e: Epoch; before: boolean do
  rule "packet reaches its slice"
    link = PACKET_LINK & packet.spine[s][e][before] > 0
  ==>
  begin
    packet.spine[s][e][before] := packet.spine[s][e][before] - 1;
    packet.slots[s][e][before] := packet.slots[s][e][before] + 1;
  end;

  -- The slot frees when the release qualifies, and the release path holds
  -- LANE_DEPTH entries (lane register and holding register).
  rule "slice releases a packet"
    link = PACKET_LINK & packet.slots[s][e][before] > 0 & lane_used(s) < LANE_DEPTH
  ==>
  begin
    packet.slots[s][e][before] := packet.slots[s][e][before] - 1;
    packet.lane[s][e][before] := packet.lane[s][e][before] + 1;
    packet.credit_return[s] := packet.credit_return[s] + 1;
  end;

  rule "release reaches the top"
    link = PACKET_LINK & packet.lane[s][e][before] > 0
  ==>
  begin
    assert packet.outstanding[s][e] > 0 "release of a packet that is not outstanding";
    packet.lane[s][e][before] := packet.lane[s][e][before] - 1;
    packet.outstanding[s][e] := packet.outstanding[s][e] - 1;
  end;
end;

ruleset s: SliceIndex do
  rule "packet credit reaches the top"
    link = PACKET_LINK & packet.credit_return[s] > 0
  ==>
  begin
    packet.credit_return[s] := packet.credit_return[s] - 1;
    packet.credits[s] := packet.credits[s] + 1;
  end;
end;

-- A fence write while a fence is active ends with PSLVERR and does nothing.
rule "fence starts"
  link = PACKET_LINK & !packet.fence_active
==>
begin
  packet.fence_epoch := packet.epoch;
  packet.epoch := 1 - packet.epoch;
  packet.fence_active := true;
  packet.fence_done := false;
  for s: SliceIndex do
    for e: Epoch do
      packet.spine[s][e][true] := packet.spine[s][e][true] + packet.spine[s][e][false];
      packet.spine[s][e][false] := 0;
      packet.slots[s][e][true] := packet.slots[s][e][true] + packet.slots[s][e][false];
      packet.slots[s][e][false] := 0;
      packet.lane[s][e][true] := packet.lane[s][e][true] + packet.lane[s][e][false];
      packet.lane[s][e][false] := 0;
    end;
  end;
end;

rule "fence drains"
  link = PACKET_LINK & packet.fence_active &
  forall s: SliceIndex do packet.outstanding[s][packet.fence_epoch] = 0 end
==>
begin
  packet.fence_active := false;
  packet.fence_done := true;
  undefine packet.fence_epoch;
end;

rule "rst_n on the packet link"
  link = PACKET_LINK & !resets_over
==>
begin
  packet_reset();
end;

invariant "packet credits are conserved"
  link = PACKET_LINK ->
  forall s: SliceIndex do
    packet.credits[s] + packet.credit_return[s] + slots_used(s) +
    packet.spine[s][0][false] + packet.spine[s][0][true] +
    packet.spine[s][1][false] + packet.spine[s][1][true] = PACKET_CREDITS
  end;

invariant "fence counters match the packets outstanding"
  link = PACKET_LINK ->
  forall s: SliceIndex do forall e: Epoch do
    packet.outstanding[s][e] = held(s, e, false) + held(s, e, true)
  end end;

invariant "a done fence has no earlier packet outstanding"
  link = PACKET_LINK & packet.fence_done ->
  forall s: SliceIndex do forall e: Epoch do held(s, e, true) = 0 end end;

liveness "packets drain and the fence completes"
  link = PACKET_LINK ->
  resets_over & !packet.fence_active &
  forall s: SliceIndex do packet.credits[s] = PACKET_CREDITS & lane_used(s) = 0 end;

-- Replica credits

-- The first replica after a reset reaches the parser no earlier than edge 13
-- after rst_n rises, and the parser has left its own reset by then.
rule "slice sends a replica"
  link = REPLICA_LINK & !replica.slice_reset & replica.counter > 0 &
  !(replica.resetting & replica.slice_entered & replica.parser_reset)
==>
begin
  replica.counter := replica.counter - 1;
  replica.replicas := replica.replicas + 1;
end;

rule "replica reaches the parser"
  link = REPLICA_LINK & replica.replicas > 0
==>
begin
  replica.replicas := replica.replicas - 1;
  if !replica.parser_reset then
    assert replica.buffer < PARSER_DEPTH "replica into a full parser buffer";
    replica.buffer := replica.buffer + 1;
  end;
end;

rule "parser takes a replica"
  link = REPLICA_LINK & !replica.parser_reset & replica.buffer > 0
==>
begin
  replica.buffer := replica.buffer - 1;
  replica.credits := replica.credits + 1;
end;

rule "replica credit reaches the slice"
  link = REPLICA_LINK & replica.credits > 0
==>
begin
  replica.credits := replica.credits - 1;
  if !replica.slice_reset then
    assert replica.counter < PARSER_DEPTH "replica credit above the parser depth";
    replica.counter := replica.counter + 1;
  end;
end;

-- The parser's reset overlaps the slice's but may start and end on either
-- side of it.
rule "rst_n falls on the replica link"
  link = REPLICA_LINK & !replica.resetting & !resets_over
==>
begin
  replica.resetting := true;
  replica.slice_entered := false;
  replica.parser_entered := false;
end;

rule "slice enters reset"
  link = REPLICA_LINK & replica.resetting & !replica.slice_entered
==>
begin
  replica.slice_reset := true;
  replica.slice_entered := true;
  replica.counter := PARSER_DEPTH;
  replica.replicas := 0;
end;

rule "parser enters reset"
  link = REPLICA_LINK & replica.resetting & !replica.parser_entered
==>
begin
  replica.parser_reset := true;
  replica.parser_entered := true;
  replica.buffer := 0;
end;

rule "parser leaves reset"
  link = REPLICA_LINK & replica.parser_reset & replica.slice_entered
==>
begin
  replica.parser_reset := false;
  if !replica.slice_reset then
    replica.resetting := false;
  end;
end;

-- The minimum rst_n length covers the parser's reset lag and the credit
-- wire, so no credit sent before the parser's reset is still on its way.
rule "slice leaves reset"
  link = REPLICA_LINK & replica.slice_reset & replica.parser_entered & replica.credits = 0
==>
begin
  replica.slice_reset := false;
  if !replica.parser_reset then
    replica.resetting := false;
  end;
end;

invariant "replica credits are conserved"
  link = REPLICA_LINK & !replica.resetting ->
  replica.counter + replica.replicas + replica.buffer + replica.credits = PARSER_DEPTH;

liveness "replica credits come home"
  link = REPLICA_LINK ->
  resets_over & !replica.resetting & replica.counter = PARSER_DEPTH;

-- Table handshake

ruleset operation: Operation; data: 1..2 do
  rule "software writes TBL_CMD"
    link = TABLE_LINK & !table.preset & !table.busy &
    (operation = OP_WRITE | data = 1)
  ==>
  begin
    table.busy := true;
    table.command.operation := operation;
    table.command.address_kept := true;
    if operation = OP_WRITE then
      table.command.data := data;
    else
      undefine table.command.data;
    end;
    table.completed_ok := false;
  end;
end;

-- clk runs 11 times as fast as pclk, so at least two clk edges fall between
-- two pclk edges.
rule "pclk edge"
  link = TABLE_LINK & table.clk_edges = 2
==>
var
  ack_seen: boolean;
  reset_seen: boolean;
begin
  ack_seen := table.ack_sync[2];
  reset_seen := table.reset_sync[2];

  if table.preset then
    if table.preset_edges < 2 then
      table.preset_edges := table.preset_edges + 1;
    end;
  else
    switch table.pclk_state
    case P_IDLE:
      if table.busy then
        if reset_seen then
          table.busy := false;
          undefine table.command;
        elsif !ack_seen then
          table.hold := table.command;
          table.hold_age := 0;
          if table.command.operation = OP_WRITE then
            table.intended := table.command.data;
          else
            undefine table.intended;
          end;
          table.executed := false;
          undefine table.read_value;
          table.taken_current := false;
          table.response_current := false;
          table.request := true;
          table.pclk_state := P_REQUEST;
        end;
      end;
    case P_REQUEST:
      if ack_seen then
        assert table.executed "command ended OKAY without being executed";
        if table.command.operation = OP_READ then
          assert table.response_age = 1 "read data sampled while it changed";
          assert table.response_current & table.response = table.read_value
                 "read ended OKAY with data other than the entry's";
        end;
        table.request := false;
        table.pclk_state := P_IDLE;
        table.busy := false;
        undefine table.command;
        table.completed_ok := true;
      elsif reset_seen then
        table.request := false;
        table.pclk_state := P_IDLE;
        table.busy := false;
        undefine table.command;
      end;
    end;
  end;

  table.ack_sync[2] := table.ack_sync[1];
  table.ack_sync[1] := table.ack;
  table.reset_sync[2] := table.reset_sync[1];
  table.reset_sync[1] := table.reset;
  table.response_age := 1;
  table.clk_edges := 0;
  if table.reset & table.reset_pclk_edges < 3 then
    table.reset_pclk_edges := table.reset_pclk_edges + 1;
  end;
end;

ruleset respond: boolean do
  rule "clk edge"
    link = TABLE_LINK & (respond -> table.clk_state = C_WAIT & !table.reset)
  ==>
  var request_seen: boolean;
  begin
    request_seen := table.request_sync[2];

    if !table.reset then
      switch table.clk_state
      case C_IDLE:
        if table.armed & request_seen then
          table.taken := table.hold;
          table.taken_garbled := table.hold_age = 0;
          table.taken_current := true;
          table.clk_state := C_WAIT;
        end;
      case C_WAIT:
        if respond then
          assert !table.taken_garbled "command taken while its holding registers changed";
          assert table.taken.address_kept "command executed with a cleared address";
          assert table.taken_current "older command executed after a newer one started";
          assert !table.executed "command executed twice";
          table.executed := true;
          if table.taken.operation = OP_WRITE then
            assert table.taken.data = table.intended "write executed with data other than software's";
            table.entry := table.taken.data;
          else
            table.read_value := table.entry;
          end;
          table.clk_state := C_DONE;
        end;
      case C_DONE:
        table.response := table.entry;
        table.response_age := 0;
        table.response_current := table.taken_current;
        table.ack := true;
        table.clk_state := C_ACKNOWLEDGE;
        undefine table.taken;
        undefine table.taken_garbled;
      case C_ACKNOWLEDGE:
        if !request_seen then
          table.ack := false;
          table.clk_state := C_IDLE;
        end;
      end;
      if !request_seen then
        table.armed := true;
      end;
    end;

    table.request_sync[2] := table.request_sync[1];
    table.request_sync[1] := table.request;
    table.hold_age := 1;
    if table.clk_edges < 2 then
      table.clk_edges := table.clk_edges + 1;
    end;
  end;
end;

-- Resets clear only their own side's request or acknowledge. The holding
-- registers and the synchronizers take no reset.
rule "rst_n asserted"
  link = TABLE_LINK & !table.reset & !resets_over
==>
begin
  table.reset := true;
  table.reset_pclk_edges := 0;
  table.armed := false;
  table.clk_state := C_IDLE;
  table.ack := false;
  undefine table.taken;
  undefine table.taken_garbled;
end;

-- rst_n lasts at least 4 pclk cycles. Releasing it as soon as the pclk side
-- has seen it and acted on it (its third pclk edge) also covers the clk side
-- leaving reset while the request is still high or on its way down.
rule "rst_n released"
  link = TABLE_LINK & table.reset & table.reset_pclk_edges = 3
==>
begin
  table.reset := false;
  undefine table.reset_pclk_edges;
end;

rule "presetn asserted"
  link = TABLE_LINK & !table.preset & !resets_over
==>
begin
  table.preset := true;
  table.preset_edges := 0;
  table.pclk_state := P_IDLE;
  table.request := false;
  table.busy := false;
  undefine table.command;
end;

-- presetn lasts at least 4 pclk cycles (45 clk cycles). That covers the
-- clk side finishing a command it took before presetn, dropping its
-- acknowledge, and the acknowledge synchronizer refilling with the low.
rule "presetn released"
  link = TABLE_LINK & table.preset & table.preset_edges = 2 &
  table.clk_state = C_IDLE & !table.ack &
  !table.request_sync[1] & !table.request_sync[2] &
  !table.ack_sync[1] & !table.ack_sync[2]
==>
begin
  table.preset := false;
  undefine table.preset_edges;
end;

liveness "a table command completes"
  link = TABLE_LINK -> resets_over & table.completed_ok;

-- A reset can always lead back to an idle link, so the liveness properties
-- must be reached after this rule, when no new reset can start. A reset
-- that has started still ends.
rule "no further resets"
  !resets_over
==>
begin
  resets_over := true;
end;

-- Start states, one link each

startstate "packet link"
begin
  resets_over := false;
  link := PACKET_LINK;
  undefine replica;
  undefine table;
  packet_reset();
end;

startstate "replica link"
begin
  resets_over := false;
  link := REPLICA_LINK;
  undefine packet;
  undefine table;
  replica.resetting := false;
  replica.slice_reset := false;
  replica.parser_reset := false;
  replica.slice_entered := false;
  replica.parser_entered := false;
  replica.counter := PARSER_DEPTH;
  replica.replicas := 0;
  replica.buffer := 0;
  replica.credits := 0;
end;

startstate "table link"
begin
  resets_over := false;
  link := TABLE_LINK;
  undefine packet;
  undefine replica;
  undefine table;
  table.preset := false;
  table.pclk_state := P_IDLE;
  table.request := false;
  table.ack_sync[1] := false;
  table.ack_sync[2] := false;
  table.reset_sync[1] := false;
  table.reset_sync[2] := false;
  table.busy := false;
  table.reset := false;
  table.request_sync[1] := false;
  table.request_sync[2] := false;
  table.armed := true;
  table.clk_state := C_IDLE;
  table.ack := false;
  table.entry := 1;
  table.hold_age := 1;
  table.response_age := 1;
  table.clk_edges := 2;
  table.executed := false;
  table.taken_current := false;
  table.response_current := false;
  table.completed_ok := false;
end;
