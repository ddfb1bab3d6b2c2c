Embroidery-RMR specification
============================

Embroidery-RMR is the multicast replica metadata regenerator in the egress of
a 64-port switch. The queue manager hands it up to one packet per cycle, a 64-bit
descriptor with the packet's 240-bit restored header, and the block sends one
304-bit replica to every egress port that the packet's multicast group
reaches. The switch has four egress pipes of 16 ports, and each pipe has its
own slice, which walks the group's replication list in its own tables and
feeds the pipe's egress parser. When a packet has left every pipe it names,
its handle goes back to the queue manager for release.

The block is built in ASAP7 at 1.125 GHz (888.9 ps) at the SS corner. What
is seen at the ports and registers is fixed in *Embroidery-RMR interface*.
This document explains how the block meets it, with the sizes, latencies and
budgets behind the design.

Levels and instances
--------------------

There are two levels. ``rmr_slice`` is hardened once and placed four times.
``rmr_top`` holds the spine logic and the four slice instances.

.. list-table::
   :header-rows: 1

   * - Instance
     - Pipe
     - Place
     - Orientation
   * - ``u_slice0``
     - 0
     - north-west
     - R0
   * - ``u_slice1``
     - 1
     - south-west
     - R0
   * - ``u_slice2``
     - 2
     - north-east
     - MY, mirror of ``u_slice0``
   * - ``u_slice3``
     - 3
     - south-east
     - MY, mirror of ``u_slice1``

A slice takes no parameter override and does not know its own number. The
top works out everything that depends on the pipe before the spine: the
slice's packet valid from the pipe mask, and the exclusion bit ``pkt_excl``,
which is set when prune_en is set and the ingress port lies in that pipe.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 888.9 ps
     - 10 ns
     - datapath, tables, table control, live mask, fence
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - APB slave and register file

In ``shift`` both clocks run at 10 ns and ``scan_en`` is held at 1. The
clock uncertainty is 25 ps for setup and 8 ps for hold. Setup is closed at
SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.

Data flow
---------

The top's ``rmr_ingress`` takes the packet into its input register, behind a
two-entry skid so that ``qm_ready`` can come from a register. It keeps 16
packet credits for each slice and dispatches a packet, in arrival order, once
every slice that its pipe mask names has a credit. ``rmr_spine`` registers
the packet once more and broadcasts it down the spine to the four slices,
each with its own valid.

In the slice, ``rmr_slice_in`` buffers the packet, gives it one of 16 slots,
writes its header into the header store and reads the group head.
``rmr_walker`` then reads the list one node per cycle, checks parity and the
exclusion ID, masks the bitmap with the live mask and the ingress exclusion,
and looks up the override class. ``rmr_expander`` picks one port per cycle
from the masked bitmap, and ``rmr_merge`` builds the replica from the header
and the override entry. ``rmr_skid`` holds replicas for the parser's credit
link. When a packet's walk has ended and its last replica has left, the
expander puts its handle on the slice's release lane, and the top registers
the four lanes near the north edge as ``rel_valid`` and ``rel_handle``.

Cycle plan
~~~~~~~~~~

Edges are counted from the acceptance edge, edge 0, for one packet into an
idle block with credits available.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or SRAM that takes the packet
   * - 0
     - top input register (``qm_valid`` and ``qm_ready`` high)
   * - 1
     - spine register, after dispatch
   * - 2
     - slice spine input register, at the slice's pins
   * - 3
     - slice input buffer
   * - 4
     - header store write and group head read, context into the packet queue
   * - 5
     - first node read, with the head pointer
   * - 6
     - node checked and masked, replication ID registered
   * - 7
     - class looked up, expander loaded
   * - 8
     - pick-and-clear, override and header store reads, skid entry reserved
   * - 9
     - merge register: header store line into the in-flight line, override
       entry and the replica's fields beside it
   * - 10
     - merged replica into the skid head, ``repN_valid`` high
   * - 11
     - the parser samples the first replica

The first replica therefore reaches the parser 11 cycles (9.8 ns) after
acceptance, the specification's limit of 11. The class lookup has a
stage of its own because the compare, priority and class mux do not fit
behind the node SRAM read at SS (see the class lookup below).

The slice's spine input register was added after flat timing of the first
routed pass (top run 7 on slice run 9f). The spine register's data reached
the farthest slice pin 432 ps after the slices' mean clock at SS and the
nearest 22 ps before it at FF, a window of 454 ps. With the input buffer's
parity trees behind the pins, the slice needed the data by about 300 ps and
no earlier than its hold margin, and no buffering of the spine could meet
both ends. With every spine input but ``rst`` registered at the pins, the
top has 600 ps to the pins and holds its earliest arrival 40 ps after the
slices' clock at FF once, at the spine's drivers, in place of hold buffers
behind each of the four slices' pins. Table commands and the live mask pass
the same register, so their order against packets is unchanged.

The merge register (edge 9) was added after slice run 20, whose setup at SS
missed by 114.0 ps after its ECO on the path from the override table's read
data through the offset decode, the byte select and the parity corrections
into all four skid entries (30.1 ps in slice run 18). The SRAM's clock to
output takes 240 ps of the cycle with the derate, and the merge's fan-out
to four entries spread over the skid adds wire that no placement removed.
With the read data registered, the merge starts from flops and the read
data only has to reach the register beside the SRAMs (see the merge cycle
budget below). This takes the last spare cycle: no further stage fits in
the first replica's path. Any stage added is entered in this table, and the
testbench's workload run reports the final count as
``first_replica_cycles``.

Next-pointer loop
~~~~~~~~~~~~~~~~~

The next pointer (node bits [40:32]), with bit 8 as the bank select, and the
end bit [41] go straight from the node SRAM's output to the address and
enables of the next read. The walk reads one node per cycle only because this
loop has no register on it. A register there would read a node every other
cycle, so one-port nodes would run at 500 per mille. No stage may be added on
this loop, whatever placed timing asks for.

The loop has 888.9 - 25 (uncertainty) - 240 (SRAM clock to output with the
derate) - 50 (SRAM setup) = about 574 ps for the bank output mux, the address
mux and the wire back to the banks' pins. Parity, the exclusion ID and the
mask are checked beside it in the edge 5 stage. A read that was issued from a
node that then fails its parity check is discarded. When the expander is
still busy with a node of several ports, the walker keeps the pointer in a
register and issues the read again from it. That register only feeds the
address mux, so the running loop stays without one.

The group head read to the first node read (edges 3 to 4) is the same kind
of path with the same budget.

Header store port schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM in the slice is single-port, so every access is planned. The
header store (two 256x128 macros, written and read as one 256-bit row) takes
one write per packet at arrival and one read for its first replica. Later
replicas of the same packet take the in-flight line instead. Reads win, and
a waiting write stays in one of the input buffer's 8 lines. When all 8 lines
are full the write wins instead, so that a packet arriving in the next cycle
always has a line. The protocol model showed that a buffer of one or two lines
overflows when reads always win (see the protocol models document). The
group head is read together with the header write, so a table command on the
group head waits while the buffer is full.

Packets that send nothing in the pipe can keep the buffer full for as long
as they arrive one per cycle, because each cycle one line is written and one
arrives. While a group head command waits, the slice therefore holds back
its packet credits. A release in that time is owed, and owed credits go out
one per cycle once the command has its SRAM cycle. Without a waiting command
nothing is owed, and a release returns its credit at the next edge as
before, so the throughput is unchanged.

The wait is bounded as follows. Take edge T as the one at which the slice's
command register, behind its spine input register, takes the command and
finds all 8 lines full. Those 8 packets hold 8 of the top's 16 credits, so
at most 8 more packets can reach the slice after T, counting the ones
already on the spine and the credits on their way back to the top. The full
buffer writes one line every cycle, so it stays full only while a packet
arrives at every edge, and at the latest at edge T + 9 it has a free line.
The command then takes the group head at edge T + 10 and ``tbl_done`` is
high in the cycle after edge T + 11. The spine input register takes
``tbl_valid`` at edge T - 1, so ``tbl_valid`` is high in the cycle that ends
there, and that is at most 13 cycles from ``tbl_valid`` to ``tbl_done``
against 4 without the wait.

A packet with two or more replicas in the pipe therefore uses two port
cycles and sends at least two replicas, so the port keeps up with one
replica per cycle. A packet with one replica needs a read and a write for
that one replica, and a stream of them runs at one replica every two cycles.
This is why the specification's rate of one replica per cycle holds only for
packets of two or more replicas. The steady state looks like this (packets
B, C, D, E back to back):

.. list-table::
   :header-rows: 1

   * - Cycle
     - n
     - n+1
     - n+2
     - n+3
   * - header store port
     - read B
     - write D
     - read C
     - write E
   * - replica, two per packet
     - B1
     - B2 from the line
     - C1
     - C2 from the line
   * - replica, one per packet
     - B1
     - none
     - C1
     - none

In-flight line
~~~~~~~~~~~~~~

The in-flight line is a register in ``rmr_merge`` that holds the header of
the packet being expanded, with its three parity bits. The first pick of
every packet reads the header store, and that read reloads the line. Every
later replica of the packet takes the line. The line is loaded at the edge
that fills the merge register with the packet's first replica, so in the
merge cycle it always holds the header of the replica in the merge
register, and the merge takes it without a select. Loading is enabled by
the pick's first-replica bit, which comes from the walker with the packet's
first node, so the line is tagged with the packet itself and never looked
up by slot.
Replicas of one pipe never interleave between packets, so the line always
holds the header of the packet that is being picked, and a freed and reused
slot can never be served from it.

A tag made of the slot number, even with a generation bit per slot, would
not be safe. Slot 3 can hold packet P (generation 0), which loads the line,
then packet Q (generation 1), which sends nothing in this pipe and so reads
nothing, then packet R (generation 0 again), whose first replica would match
and get P's header.

Replica count and release
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot keeps a replica count. It rises by the popcount of every masked
node and falls by one for every replica that leaves the slice. A packet is
released when its walk has ended and its count is zero. This also covers a
list whose last nodes mask to nothing, and a packet that sends nothing in
the pipe. The count and the walk's end flag are updated together, so a last
replica that leaves in the same cycle as the walk ends gives exactly one
release.

Two packets can qualify in the same cycle. Packet P0's last replica leaves at
edge E, and packet P1, whose only port in the pipe is down and whose header
write waited behind P0's read, ends its walk with a count of zero at the same
edge. The release lane has a one-entry holding register for this case. A
release from a leaving replica goes out at once, a release from the walker
goes to the holding register when the lane is busy, and the holding register
goes out at the next free cycle. The walker stalls while the holding
register is full. Releases from leaving replicas come back to back only
while the skid drains one-replica packets that it held during a credit
stall, so the holding register waits at most about ``SKID_DEPTH`` cycles.
Release order across packets is free.

Output skid
~~~~~~~~~~~

``SKID_DEPTH`` is the slice's sizing parameter. A pick reserves a skid entry
at edge 8, and the entry comes back through the same term that pops the
skid, at the edge where the parser samples the replica (edge 11, after the
merge register at 9 and the skid head at 10). The next pick that can use it
is at edge 12, so each entry serves one replica every 4 cycles and a depth
of 4 sustains one replica per cycle. A depth of 3 gives three replicas every
four cycles (750 per mille) and a depth of 2 two (500 per mille), so the
usable range is 4 to 6 of the 2 to 6 that the customer accepts. Before the
merge register the loop was 3 cycles and a depth of 3 sufficed; the depth
of 4 set after the first synthesis (below) still sustains the rate.

Entry 0 drives the replica port, so its 309 registers are the slice's port
registers, from whose clock arrival the port budgets are counted. It runs
on the free clock with a hold mux; the entries behind it each have a clock
gate. Behind a gate of its own, entry 0 formed a branch that the tree
builder balanced only coarsely against the free tree: its farthest leaves
arrived 54 to 61 ps after the port registers' mean (slice runs 18 and 20),
against the 44.4 ps that the port budgets allow. On the free clock its
leaves are balanced with every other register's. A deeper skid lets the walker and
expander run further ahead while the parser holds back credits.

The depth is set once, after the first synthesis of the slice. It is the
depth within 3 to 6 whose estimated slice size comes nearest the planned
22,000 cells, taking about 550 cells per entry (the plan's 2,200 cells at a
depth of 4). If even the nearest depth misses by more than one entry, the
planned slice size in the section on size is corrected instead.

Parser credit link
~~~~~~~~~~~~~~~~~~

The slice's credit counter resets to 8, the parser's buffer depth. A replica
is loaded into the skid's head register only while a credit is left, and that
credit is taken at the same edge. A credit arriving in a cycle counts toward
the decision at the end of that cycle. The round trip of one credit passes
these registers:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Event
   * - L
     - skid head, credit counter
     - replica launched, credit taken
   * - L+1
     - parser input buffer
     - parser samples the replica
   * - L+2
     - parser credit register
     - earliest credit pulse on ``repN_credit``
   * - L+3
     - slice credit input register
     - credit sampled in the slice
   * - L+4
     - skid head, credit counter
     - credit counted, next replica launched on it

A credit is away for 4 cycles, so 4 credits keep one replica per cycle on
the link. The parser's 8 leave 4 cycles for a parser that takes a replica
from its buffer later than the cycle after it arrived, or that registers its
credit once more. Credits are ignored while the slice is in reset, and the
parsers are reset with the block.

Note that the credit link and the skid cover different loops. The 8
credits cover the round trip to the parser, and the skid covers the 4-cycle
loop from pick to leave inside the slice.

The top's 16 packet credits per slice cover the loop from dispatch to slot
release in the same way, with a slot freed only when its packet is released.

Class lookup
------------

The range table holds 16 entries of {valid, first boundary, class} in flops.
It is an interval table in the sense of interval labelling (Vounckx et al.,
"Fault-Tolerant Compact Routing based on Reduced Structural Information in
Wormhole-Switching based Networks", section 1.3). Each interval is held by
its first boundary and ends where the next one begins, and the last one
wraps around to the first.

The rule in hardware is defined by entry number. A replication ID takes the
class of the highest-numbered valid entry whose boundary is not above it. An
ID below every valid boundary wraps to the class of the highest-numbered
valid entry, and with no valid entry the class is 0. With the entries in
ascending order of boundary, this is exactly interval labelling.

Take a table with entry 0 = {0x1000, class 2}, entry 1 = {0x4000, class 5},
entry 2 = {0xA000, class 7}, and the rest invalid:

.. list-table::
   :header-rows: 1

   * - Replication ID
     - Entries with boundary not above it
     - Class
   * - 0x4123
     - 0, 1
     - 5
   * - 0xF000
     - 0, 1, 2
     - 7
   * - 0x0800
     - none, wraps to entry 2
     - 7

The interval of entry 2 is then 0xA000 to 0x0FFF through the wrap.

Now suppose software adds entry 3 = {0x2000, class 9} without sorting. The
rule still gives an exact answer. 0xB000 takes class 9 (entry 3 is the
highest-numbered entry at or below it), 0x1800 takes class 2 (only entry 0
qualifies), and 0x0800 wraps to entry 3 and takes class 9. Entry 2 can never
win, because entry 3's boundary lies below every ID that entry 2 covers. An
unsorted table is legal, but what it gives is rarely what was meant, so
software keeps the table sorted.

The lookup is 16 compares of 16 bits, a priority pick and a 16-way class
mux. From the node SRAM output this took about 890 ps even with an order
matrix (the plan's estimate), so it has its own stage from the registered
replication ID at edge 5 to the expander at edge 6. It then starts from a
register with a full cycle of 864 ps.

Override merge
--------------

The override entry at {class, egress port} holds six value bytes, a byte
mask and a byte offset. Value byte i replaces header byte offset + i where
mask bit i is set, and a byte that would lie beyond byte 29 is dropped.

The header's three parity bits (bytes 0 to 9, 10 to 19 and 20 to 29) are
computed when the packet arrives and stored in the header store's spare bits
(256 - 240 = 16 spare, 3 used). At the merge, only the replaced bytes change
them. For each replaced byte, the parity of the old byte XOR the parity of
the new byte flips the parity bit of its third. These corrections are worked
out beside the byte merge, from the header store output and the override
output, so the parity path after the merge mux is a single XOR.

The offset comes from the override SRAM like everything else, but it fans
out to the decode of 30 byte positions, so we keep it off the XOR trees. For
each value byte i and each header byte it can land on, the flip (parity of
value byte i XOR parity of the old byte) is formed from the data alone. The
decoded offset then picks one flip per value byte and third, the mask bit
gates it, and a 6-input XOR per third sums the picks. The offset decode sees
only that last AND-OR and XOR.

An example with offset 8, mask 0b000111 and value bytes 0x01, 0x03, 0x07,
over a header whose bytes 8, 9 and 10 are all 0x00:

.. list-table::
   :header-rows: 1

   * - Header byte
     - Third
     - Old, parity
     - New, parity
     - Flip
   * - 8
     - 0
     - 0x00, 0
     - 0x01, 1
     - 1
   * - 9
     - 0
     - 0x00, 0
     - 0x03, 0
     - 0
   * - 10
     - 1
     - 0x00, 0
     - 0x07, 1
     - 1

Third 0 gets one flip and third 1 gets one, so replica bits [301] and [302]
both invert and [303] keeps its stored value. The metadata parity [300] is
built from fields that are known before the merge, and only the "override
applied" bit joins it in the merge cycle. An entry with offset 27 and mask
0b111111 merges value bytes 0 to 2 into header bytes 27 to 29 and drops the
other three.

Merge cycle budget
~~~~~~~~~~~~~~~~~~

The merge has one cycle from the merge register and the in-flight line to
the skid, and the read data has one cycle from the SRAMs' clock to those
registers. The override entry's parity check (6 XOR levels over 63 bits),
the parity of each value byte and the offset decode into 30 byte positions
are done in the read cycle, and the merge register holds their results with
the value bytes and the mask (91 bits in place of the entry's 64).

.. list-table::
   :header-rows: 1

   * - Item
     - Read cycle, ps
     - Merge cycle, ps
   * - clock period
     - 888.9
     - 888.9
   * - setup uncertainty
     - -25
     - -25
   * - launch: SRAM clock to output, 218 in the typical model, +10% derate; or register clock to output
     - -240
     - about -60
   * - capture: register setup and clock skew (estimate)
     - -30
     - -30
   * - left for logic and wire
     - about 594, for the entry check and the offset decode
     - about 774, for the byte select, the parity picks and the skid's mux

With the full parity of each third computed after the merge (7 XOR levels
for 80 bits) the path came to about 645 ps of logic and wire (the plan's
estimate). With the parity corrections beside the merge and the entry
decoded in the read cycle, the header path is the byte select and the merge
mux, and the parity path one AND-OR, a 6-input XOR and one XOR. The entry
check gates every byte select and the "override applied" bit, so its
register has a fan-out of about 270, which repair buffers.

Before the merge register the SRAMs' outputs fed the merge directly, with
about 594 ps for logic and wire. Placed and routed, that path missed at SS by
30.1 ps in slice run 18 and by 114.0 ps in slice run 20, although the
override table was clocked 145 ps ahead of the registers: the merge output
fans out to all four skid entries, 309 bits each, and the wire across the
skid took what the logic left. The merge register gives the merge a cycle
that starts at a flop. With the entry still undecoded in the merge register,
the path from its offset bits through the decode, the entry check and the
byte select into skid entry 1 read +12.4 ps after the tree and -109.1 ps on
the global routes of slice run 21, before repair, with the decode's long
wires across the header's width. Decoded in the read cycle, the decode and
the check leave the merge cycle.
The SRAM model is typical-only, so every figure that rests on its 218 ps is
an estimate.

Crossings and resets
--------------------

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The only traffic between ``pclk`` and ``clk`` is the table access and a few
status levels.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Crossing
   * - table request
     - ``pclk`` to ``clk``
     - two-flop synchronizer
   * - table acknowledge
     - ``clk`` to ``pclk``
     - two-flop synchronizer
   * - direction, table, slice, index, write data
     - ``pclk`` to ``clk``
     - holding registers, stable from request to acknowledge
   * - read data, error
     - ``clk`` to ``pclk``
     - holding registers, stable from acknowledge to request low
   * - ``clk`` domain in reset (STATUS[0])
     - ``clk`` to ``pclk``
     - two-flop synchronizer
   * - IRQ_STATUS[2:0] sources
     - ``clk`` to ``pclk``
     - two-flop synchronizer each (levels)

The table access is a four-phase handshake. A TBL_CMD write copies the
direction, TBL_ADDR and the write data into the ``pclk`` holding registers
and raises the request. The ``clk`` side sees it, carries out the command,
loads its read data and error into its own holding registers and raises the
acknowledge. The ``pclk`` side sees the acknowledge, takes the read data,
drops the request and completes the APB transfer. The ``clk`` side then
drops the acknowledge, and the ``pclk`` side waits to see it low before the
next command. The holding registers are a qualified crossing, and every
crossing is bounded by a maximum delay of one ``clk`` period (888.9 ps).
Synchronizer stages are not on scan chains.

The handshake sets the length of a TBL_CMD write. The request rises at the
``pclk`` edge that ends the write's first access cycle. The ``clk`` side's
synchronizer shows it after 2 ``clk`` edges, the command registers take it
at the 3rd edge, and it goes to the slice at the 4th. The slice's
``tbl_done`` comes 4 cycles later, the top registers it at the 9th edge and
raises the acknowledge at the 10th, at most 8.9 ns after the request. That is less
than one ``pclk`` period, so the ``pclk`` side's synchronizer shows the
acknowledge at the 3rd ``pclk`` edge of the write, the request falls at the
4th and ``apb_pready`` is high in the 5th access cycle. The longest group
head wait adds 9 ``clk`` cycles and brings the acknowledge to 16.9 ns, past
the 2nd ``pclk`` edge, so the write then takes 6 access cycles. A
synchronizer stage that resolves late adds at most one access cycle, which
gives the interface's bound of 7. The acknowledge falls within 3 ``clk``
edges of the request falling, so the ``pclk`` side sees it low before the
next command's first access cycle, and back-to-back commands do not wait for
it.

Reset structure
~~~~~~~~~~~~~~~

Both resets are asynchronous at the ports, and every register uses them as
synchronous resets or in its D-pin logic. Each therefore crosses a plain
two-stage synchronizer on its own clock before any use, so it asserts and
releases only at a clock edge. A reset that asserted between edges could
reach registers that share a function on different sides of one edge, for
example the table request and the holding registers' load enable. ``rst_n``'s
synchronizer is followed by one register, whose output resets the top's own
``clk`` logic and the four slices alike, so both levels enter and leave reset
on the same edge. ``presetn``'s synchronizer resets the ``pclk`` logic.

When ``rst_n`` falls, the synchronized reset rises at the second ``clk`` edge,
or the third if the first stage resolves late. The registered reset rises at
the edge after it, and every register with a reset is cleared at the edge
after that. The top's
``qm_ready`` and ``rel_valid`` registers take the registered reset's input as
well, so they are already low in the first cycle of reset. The slice drives
every output from a register and has no path from ``rst`` to a port, because
such a feedthrough from the spine budget into the replica budget was the
slice's worst path at placement (slice run 4). Its outputs can therefore
still be high in the first cycle of reset. The top's registers that take
``pkt_credit``, ``tbl_done``, ``err_*`` and the release lanes are cleared at
that edge and ignore them, and ``repN_valid`` can carry one last replica of a
dropped packet in that cycle, as the interface allows. No packet is taken
in any cycle of reset, and no replica leaves after its first cycle.

When ``rst_n`` rises, the two synchronizer stages and the register release
the logic at the third edge, and ``qm_ready`` can rise after it. The interface's limit of the sixth edge
keeps one edge for a synchronizer stage that resolves late and two spare.
The first replica after a reset can then reach a parser no earlier than
edge 15 after ``rst_n`` rises (acceptance at edge 4, plus 11), so the parsers
must leave their own reset by then.

Holding registers and datapath registers have no reset. A register behind a
clock gate is cleared in reset only if its gate opens, so reset is ORed into
the enable of every clock gate whose registers have a reset. It is not ORed
into the gates of registers without one. The read data holding register in
particular is gated by its load enable alone, because forcing its gate open
in reset would load it from slices that are in reset while the ``pclk`` side
may still be about to take it (*Embroidery-RMR design review*, R13).

Each reset clears only its own side's request or acknowledge and leaves the
holding registers alone. A reset of one side in any phase therefore never
writes a cleared address or returns cleared data. The outcomes of a table
command met by each reset are listed in *Embroidery-RMR interface*, section
Resets.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``rst_n``
     - 4 ``pclk`` cycles
     - the ``pclk`` side must see the ``clk`` reset and end an outstanding command with PSLVERR
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clearing the ``clk`` logic and dropping the parsers' last credits
   * - ``presetn``
     - 7 ``pclk`` cycles
     - clearing the ``pclk`` side and letting the ``clk`` side go idle before the ``pclk`` side samples the acknowledge again

The ``pclk`` term of ``rst_n`` comes from the handshake. After a reset the
``clk`` side waits to see the request low once before it takes a command, so
a request left over from before the reset is never carried out a second
time. The ``pclk`` side must therefore see the reset and end the command
with PSLVERR itself, or the transfer would wait for an acknowledge that never
comes. The reset indication crosses a two-flop synchronizer, which shows it
at the second ``pclk`` edge, or the third if the first stage resolves late,
and at the next edge the APB slave ends the command and drops the request.
That is 4 ``pclk`` edges. The registered reset rises at most 4 ``clk`` edges
(3.6 ns) after ``rst_n`` falls and falls at the third edge after it rises, so
it is high for about as long as ``rst_n`` is low.

The ``clk`` term covers the reset's own path and the credits that a parser
sends before its own reset takes effect. The registered reset rises at the
third ``clk`` edge after ``rst_n`` falls (the fourth if a synchronizer stage
resolves late) and clears the ``clk`` logic at the next. We allow the parsers
a reset path as deep as ours, so a parser can still send a credit at edge 5,
and it reaches the counter 2 edges later, at edge 7. The registered reset
falls at the third edge after ``rst_n`` rises, so the counter drops that
credit if ``rst_n`` stays low for 4 cycles. The specification's 8 cycles
leave 4 for the queue manager's and the parsers' own reset paths, which lie
outside the block. In ``func`` the ``pclk`` term (40 ns, 45 ``clk`` cycles)
is always the longer.

For ``presetn``, the request falls with the ``pclk`` logic, at the third
``pclk`` edge after ``presetn`` falls (the fourth if a synchronizer stage
resolves late). The ``clk`` side sees it fall within 3 ``clk`` edges,
finishes a command that it had already taken and drops its acknowledge. A
command takes 4 ``clk`` cycles in the slice, or at most 13 for a group head
command that waits for the input buffer, so the acknowledge falls within 2
``pclk`` cycles, before edge 6. The ``pclk`` side's acknowledge synchronizer
then needs 2 edges to flush an acknowledge that it may have caught, and one
more if a stage resolves late, so the synchronized acknowledge is low from
edge 8. A new command starts only while it is low. The internal reset ends
at the second edge after ``presetn`` rises, and a command can start at the
edge after that, so with ``presetn`` low for 6 ``pclk`` cycles the first
start comes at edge 9 at the earliest. The specification's 7 cycles leave
one edge spare.

Drain fence
-----------

A packet reads its group head when it reaches the slice and can wait in the
queue and the walk for as long as the parser holds back credits, so a node
that software has unlinked can still be in use. The drain fence tells
software when every packet that could still see the old list has gone.

The top keeps a one-bit fence epoch. Every dispatched packet carries the
current epoch to its slices on ``pkt_epoch``, and the slice returns it with
the packet's release on ``rel_epoch``. ``rmr_table_ctrl`` counts the
outstanding packets per slice and epoch (0 to 16, so 8 counters of 5 bits).
A fence starts when its command is carried out. The epoch flips, the fence
becomes active, and it is done when the counters of the old epoch are zero in
every slice. A packet dispatched at the edge where the fence starts still
carries the old epoch. A new fence may start only after the previous one is
done, so the epoch being drained is never reused while it has packets out.

The epochs are what make the status correct with release order free. Packet
A, with 16 replicas, waits for credits in pipe 0 when the fence starts, so
one packet of the old epoch is out. Packet B, dispatched later, masks to
nothing and is released first. A fence that counted releases would reach
zero here and report done while A is still sending. With epochs, B's release
counts against the new epoch, and the fence stays active until A is released
(*Embroidery-RMR design review*, R14).

Software changes a list under traffic in this order: unlink the node, start
a fence, wait for done, and only then reuse the node.

Power, clock and test
---------------------

Power
~~~~~

The slice has M1 and M2 rails and M5 straps, with its power pins on M5. The
top adds M6 straps that join the slices' M5, M7 straps, and an M8 and M9
mesh fed at the chip's bumps, one source per bump on a 50 um pitch for each
rail. Only M8 and M9 cross the north-east keep-out.

The static IR limit of 3% per rail is split as 1% inside a slice and 2% at
the top, because the drops of the two levels add. At the typical corner's
0.7 V that is 7 mV in a slice and 14 mV at the top. The SRAM power is taken
as 1.5 mW per 256x32, 2 mW per 256x64 and 3.5 mW per 256x128, which is 14.5
mW for a slice's six macros and 58 mW for the block. The cells' power comes
from the activity of the testbench's workload run.

Clock
~~~~~

``clk`` enters at the north edge on the spine. The top's tree runs down the
spine to the four slice clock pins and to the top's own registers, and is
balanced against each slice's insertion delay from its timing view. SRAM
clock pins are on the register tree, not on a tree of their own, so they
track the flops that drive them. The SRAMs need 50 ps of hold and a flop at
the fast corner gives 42 to 50 ps, so hold buffers are expected on the SRAM
inputs (540 data, address and control inputs per slice). ``pclk`` has a
small tree in the north strip.

Test
~~~~

Every register is on a scan chain except the synchronizer stages, and no
chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` as
their test enable, so every gated register shifts. Each slice has 4 chains
(chains 4N to 4N+3 run through slice N). The top has chains 16 to 18 on
``clk`` and chain 19 on ``pclk``, 20 in all. The ``pclk`` registers have a
chain of their own so that no chain crosses between the two clocks.

Floorplan
---------

Slice
~~~~~

Utilization here is standard cells and macros over the core area, as
OpenROAD's ``report_design_area`` gives it before fill.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128 (header store)
     - 16.72 x 84.0
     - 2
     - 2,808.96
   * - fakeram_256x64 (node banks, override)
     - 16.72 x 42.0
     - 3
     - 2,106.72
   * - fakeram7_256x32 (group head)
     - 8.36 x 42.0
     - 1
     - 351.12
   * - SRAM total
     -
     - 6
     - 5,266.80
   * - standard cells (estimate)
     -
     - about 22,000
     - about 4,000
   * - core at 52%
     -
     -
     - about 17,820

The outline is 168.48 x 108.0 um with the core 1.08 um inside it
(166.32 x 105.84 um, 17,603 um2). At 52% it holds 9,154 um2, which leaves
about 3,890 um2 for cells beside the SRAMs. The header store macros take 84
of the core's 105.84 um, so any east-west net crosses a header store column
in the channels above and below it. The slice's height is set by the top's
3:2 die, and a taller slice would only make the channels wider at the cost
of the same area elsewhere.

Macro plan
^^^^^^^^^^

The data enters on the spine edge (east) and leaves on the pipe edge
(west), and only the header store has to stand across that flow. Its two
halves therefore stand back to back as the slice's one full-height column,
with the merge and skid west of it and every other unit east of it. The
short SRAMs hang from the north edge as a shelf, so that the packet bus
from the spine edge passes under them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
     - Pin edge faces
   * - ``u_header_lo``
     - MX
     - 29.106, 8.64
     - west, the merge
   * - ``u_header_hi``
     - R180
     - 45.846, 8.64
     - east, the write pocket and the input buffer
   * - ``u_override``
     - MX
     - 74.574, 64.80
     - west, the write pocket
   * - ``u_node_bank0``
     - R180
     - 91.314, 64.80
     - east, the walker pocket
   * - ``u_node_bank1``
     - MX
     - 126.198, 64.80
     - west, the walker pocket
   * - ``u_group_head``
     - MY
     - 142.938, 64.80
     - east, the port strip

ASAP7 SRAM pins run along one 84 or 42 um edge on M4, read data at one end,
write data in the middle and address and control at the other end. Under MX
and R180 the read data is at the top, so both header halves read next to
the north channel and write next to the south channel. The regions between
the macros are:

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - Holds
   * - west region
     - 28.0
     - merge, skid and the replica port cells
   * - header store column
     - 33.44
     - no cells, channels of 7.56 um (south) and 14.28 um (north); no
       cells either in a 3 um strip beside each pin edge below the north
       corners, 10.8 um deep
   * - write pocket
     - 12.0
     - the input buffer's write to the high half, the mouth of both channels
   * - walker pocket
     - 18.16
     - walker, between the node banks' pin edges, address pins at its mouth
   * - port strip
     - 16.1
     - the cells of ``rst``, the error flags and scan, the only spine pins
       above the shelf

The shelf leaves 63.8 um of the core's height open under it, and the east
region between the write pocket and the port strip carries the packet bus
(about 300 nets) and table access (about 140) on that height. Every spine
data pin lies on that height too (see Pin plan). The walker pocket was 16 um
wide until the spine inputs were registered at the pins, when its mouth
overflowed by one track in ten tiles (slice run 13); it then took 2.16 um
from the port strip.

Channel capacity
^^^^^^^^^^^^^^^^

The nets that cross the column were counted on the synthesized netlist by
their units, with the merge, skid, low header half and pipe pins on the west
side and everything else on the east side.

.. list-table::
   :header-rows: 1

   * - Nets
     - From
     - To
     - Count
   * - header write data, low half
     - input buffer
     - ``u_header_lo``
     - 128
   * - header read data, high half
     - ``u_header_hi``
     - merge
     - 115
   * - override read data
     - ``u_override``
     - merge, table read mux
     - 64
   * - replica metadata
     - expander
     - merge
     - 60
   * - skid reservations and departures
     - expander
     - skid
     - 13
   * - departing handle
     - skid output
     - expander (release)
     - 28
   * - header address and control
     - input buffer
     - ``u_header_lo``
     - 10
   * - others
     -
     -
     - 5
   * - total
     -
     -
     - 423

The channels keep no cells. Their rows are removed except the one on the
core's edge, whose rails keep the supply grid joined across the column,
since M5 only runs north-south. Horizontal routing then has seven M2 tracks
per 0.27 um row and one M4 track per 0.048 um, and global routing reserves
25% of every layer.

.. list-table::
   :header-rows: 1

   * - Channel
     - Height (um)
     - M2 tracks
     - M4 tracks
     - Usable after 25%
   * - south
     - 7.56
     - 196
     - 157
     - 264
   * - north
     - 14.28
     - 370
     - 297
     - 500
   * - both
     - 21.84
     - 564
     - 454
     - 764

The 423 crossing nets take 55% of the usable tracks. The first full pass had
three full-height columns in series (the two header halves and the stacked
node banks), and the packet bus and the replica crossed two of them each in
channels that still held rails, which ended global routing with 1,457
overflows. The south channel is the narrower one because it carries the
128 write nets alone, while the north one takes the high half's read data,
the override and most of the expander's nets.

Until slice run 23 the channels were 9.72 um (south) and 12.12 um (north).
Global routing ended without overflow, but the detailed router left one to
nine markers in every run and ECO pass, all at the column's north corners:
there the high half's read data (pins up to the corner) and the override's
turn from the write pocket into the north channel beside the nets that
come round the column, and repair buffers stood against the pin edge. The
column now stands 2.16 um lower, which gives the north channel's 285 nets
500 usable tracks (57%) against the south channel's 138 on 264 (52%), and a
cell-free strip 3 um wide and 10.8 um deep beside each pin edge below the
north corners leaves the turn its tracks. Slice run 25 with both routed
with 0 markers in the router and in sign-off, but its first ECO pass,
which routes every net again after adding repair buffers, stood at 4 to 8
markers at the north-east corner; slice run 24, with the strips alone, was
stopped in its global route step, where hold repair stood at -115.1 ps on
``u_merge/m_handle[4]`` after 968 buffers.

Every marker of those ECO routes, and the four of slice run 22e, was an M4
spacing or end-of-line marker against a header store SRAM's obstruction
0.015 to 0.086 um outside its pin edge: a net coming off an M5 track that
close to the edge lands its V4 on an M4 pad inside M4's wide-metal spacing
to the obstruction, and they stood from the corners down to 14 um below
them. V4 is therefore barred in a strip 0.2 um wide outside each pin edge,
over the column's height (``flow/rmr_slice/macros.tcl``), except 0.05 um
above and below each SRAM pin. M4 and M5 still cross the strip, and the
pins take their vias on themselves. Slice run 28, with the strip over the
pins' ends too, routed with one marker (a pin's own V4 in the strip), but
its first ECO route left 13: where the router ran out of room near the
north corners it put V4 vias into the strip and reported them against it,
with M4 markers against the SRAMs beside them. The strip does not remove
the crowding at those corners once the ECO adds its repair buffers, which
stays open.

Die
~~~

The die is 367.47 x 262.44 um (1.40:1). Coordinates are in um from the
die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Object
     - Lower left (x, y)
     - Size
   * - ``u_slice1``
     - 9.255, 1.632
     - 168.48 x 108.0
   * - ``u_slice0``
     - 9.255, 121.632
     - 168.48 x 108.0
   * - ``u_slice3`` (MY)
     - 189.735, 1.632
     - 168.48 x 108.0
   * - ``u_slice2`` (MY)
     - 189.735, 112.416
     - 168.48 x 108.0
   * - spine channel
     - 177.735, 1.632
     - 12.0 x 228.0
   * - north strip
     - 0, 229.632
     - 367.47 x 32.8
   * - keep-out, M1 to M7
     - 327.47, 222.44
     - 40 x 40

The width is two slices, the 12 um spine and a 9.2 um strip at each side
edge for the replica port buffers (2 x 168.48 + 12 + 2 x 9.255 = 367.47).
The east column sets the height: 1.632 um below the south-east slice, two
slices 2.78 um apart, and the north-east slice 2 um below the keep-out. The
west pair keeps the 12 um channel, and the strip above it holds the top's
logic. The north-east slice is pushed south until it clears the keep-out by
2 um, so the east channel shrinks to 2.78 um.

Routing and pins
~~~~~~~~~~~~~~~~

Slices route on M1 to M5. The top routes on M1 to M7, and M8 and M9 carry
power. Because a slice uses nothing above M5, the top runs the spine buses
mostly on M7 over the slices. The 12 um channel alone would be short, with
about 770 vertical tracks on M3, M5 and M7 before power for the about 630
signals that pass the north slices on their way to the south ones.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Signals
   * - slice, pipe edge (west in its own orientation)
     - 306
     - ``rep_valid``, ``rep_data``, ``rep_credit``
   * - slice, spine edge (east in its own orientation)
     - 504
     - every other pin, clock pin in the middle
   * - top, north
     - 549
     - clocks, resets, queue manager, release, APB, scan
   * - top, west
     - 612
     - pipes 0 and 1
   * - top, east
     - 612
     - pipes 2 and 3, below the keep-out

Slice pins are on M4 and lie on the two vertical edges only. The top's pins
are on M4 on its side edges and on M5 on its north edge. Every pin sits on
its layer's track grid, and the pin scripts spread each list evenly over its
stretch of edge, never closer than two tracks (0.096 um). The top has 1,773
ports, nearly all switching, and each gets a port buffer.

The pin plan follows the data flow. A packet enters at the north edge, runs
down the spine and enters each slice at its spine edge, and its replicas
leave at the slice's pipe edge towards the die's side edge. Positions and bit
orders as built are in the generated pin plan table (``doc/pin_plan.rst``,
written by ``scripts/pin_plan_table.py`` from the final databases of slice
run 8 and top run 6).

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Pins
     - Place
     - Reason
   * - top ``clk``
     - north edge, on the centre line of the spine
     - The tree runs down the spine to the four slice clock pins.
   * - top ``pclk``, ``rst_n``, ``presetn``
     - north edge, within 3 um west of ``clk``
     - Both reset synchronizers sit at the head of the spine (top run 6), and
       the synchronized reset runs down it with ``clk``.
   * - top ``rel_*``
     - north edge, beside the spine, lanes 0 and 1 to the west and lanes 2
       and 3 to the east
     - Each lane's register lies between its slice and its pins.
   * - top ``qm_*``
     - north edge, from the release lanes east to 2 um short of the keep-out
     - The queue manager lies north of the block. Its link is the widest
       north bus (306 pins), and this stretch keeps it within 142 um of the
       spine.
   * - top ``apb_*``, ``scan_*``
     - north edge, from 2 um off the north-west corner to the release lanes
     - Their 4 ns (APB) and 3 ns (shift) budgets can take the longest north
       wires.
   * - top ``repN_*``
     - west edge for pipes 0 and 1, east edge for pipes 2 and 3, each pin
       level with its slice's own pin
     - The parsers of pipes 0 and 1 lie west and those of 2 and 3 east. Level
       pins let each port buffer and its wires run straight across the side
       strip.
   * - slice ``rep_*``
     - pipe edge, bit 0 southernmost, with ``rep_valid`` and ``rep_credit``
       between bits 151 and 152
     - The output skid faces its pipe's parser.
   * - slice ``pkt_*`` inputs, ``tbl_*`` inputs, ``live_mask``
     - spine edge, below the SRAM shelf (up to 1 um under its foot), split
       around ``clk``
     - The slice registers them at its pins, and the registers feed the
       input buffer, which lies below the shelf. Above the shelf the edge
       reaches the rest of the slice only through the 16 um strip east of
       the group head, which overflowed in global routing when these inputs
       stood there too (slice run 10).
   * - slice ``tbl_done``, ``tbl_rdata``, ``err_*``, ``rel_*``,
       ``pkt_credit``, ``rst``, ``scan_*``
     - spine edge, above the shelf's foot
     - Outputs, the reset and scan carry fewer nets down the strip.
   * - slice ``clk``
     - spine edge, at the middle of the core height (within 1 um)
     - The slice's own tree starts from its middle, and the top's tree meets
       every copy's clock pin on the spine.

One slice pin plan serves both orientations. MY mirrors a copy about its own
vertical axis, so every pin keeps its height and its place in the order along
its edge, and only the two edges trade sides. The east copies then have their
pipe edge on the die's east edge and their spine edge facing the spine, like
the west copies, with the same abstract and the same slice constraints. What
flips is the east-west order of everything inside the slice, such as the macro
columns. The top's release lanes follow the same pattern, with lanes 2 and 3
east of the spine as mirror images of lanes 0 and 1 west of it. A rotation by
180 degrees would also turn the pipe edge east, but it would reverse every
edge from south to north, so the east copies' header halves and replica bits
would run in the opposite order to the west copies'.

The north edge keeps its pins 2 um clear of the keep-out (west of x = 325.47
on the 367.47 um die). ``scripts/check_floorplan.py`` holds both levels to the
pin edges, the clock pin places and the keep-out, and
``scripts/pin_plan_table.py`` fails when the top was built on a slice abstract
whose pins differ from the slice database.

Timing budgets
--------------

Top ports
~~~~~~~~~

These are the specification's port budgets. Each counts from the mean clock
arrival at the port registers, with a BUFx2 driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Left inside the block
   * - ``qm_*``
     - ``func``
     - 450 ps
     - 450 ps
     - 414 ps
   * - ``rel_*``
     - ``func``
     -
     - 450 ps
     - 414 ps
   * - ``repN_*``
     - ``func``
     - 360 ps
     - 360 ps
     - 504 ps
   * - ``apb_*``
     - ``func``
     - 4 ns
     - 4 ns
     - 6 ns, less uncertainty
   * - every port
     - ``shift``
     - 3 ns
     - 3 ns
     - 7 ns, less uncertainty

The figure left inside is 888.9 ps less the uncertainty and the port's delay.

Slice ports, first estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice is timed alone with its own port budgets. These first values come
from the top's paths and are rebudgeted once from flat timing. A repeated
wire on M6 or M7 at SS costs about 0.6 ps per um with BUFx4f repeaters (our
estimate from the kit's layer RC and buffer tables). The longest spine run,
from the north strip to the far end of a south slice's spine edge, is about
240 um, or about 145 ps. A flop's clock to output at SS is taken as 60 ps
and a port buffer as 25 ps.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Path at the top
     - Top's part (est.)
     - Slice budget (est.)
   * - ``pkt_*``, ``tbl_*`` in, ``live_mask``, ``rst``
     - spine register or table control in the north strip, down the spine
     - about 230 ps
     - input delay 400 ps
   * - ``pkt_credit``, ``tbl_done``, ``tbl_rdata``, ``rel_*``, ``err_*``
     - up the spine to a register in the north strip
     - about 190 ps
     - output delay 350 ps
   * - ``rep_valid``, ``rep_data``
     - port buffer and a few um to the side edge, then 360 ps outside
     - about 390 ps
     - output delay 420 ps
   * - ``rep_credit``
     - 360 ps outside, then a port buffer and a few um
     - about 390 ps
     - input delay 420 ps
   * - ``scan_*``
     - top scan ports down the spine, in ``shift``
     - about 3.2 ns
     - input and output delay 3.5 ns

The margins over the top's part go to the top, because the spine is the
risk. The slice keeps at least 440 ps on every port path, which is ample
since its port registers sit at the pins. ``rst`` is the exception inside
the slice, a synchronous reset that fans out to every register with a reset,
and it has about 460 ps for that tree. The budgets in force, and their
rebudget from flat timing, are in *Implementation flow*, section
Constraints and modes.

Threshold voltages
------------------

RVT is the default library. LVT and SLVT cells are used only on paths that
still fail at placement. The specification allows SLVT on at most 28% of
cells. The plan's estimate is about 8%, mostly on the merge cycle, the node
pointer loop and the class lookup. The placement and final runs record the
measured share.

Size
----

The tables below give the plan's estimates next to the first synthesis of
each level (ORFS, hierarchical Yosys at the slow corner, scan and clock gate
cells in, SRAMs counted as one cell each). The slice figures come from the
synthesis of commit 8fbd704, the top's from commit 42deb61; both are in the
runs table.

``SKID_DEPTH`` is set to 4. At that depth the slice synthesizes to 22,293
cells against the planned 22,000 (+1.3%). A depth of 3 saves about 590
cells (measured on a separate RVT synthesis of the slice alone) and would
land about 1.4% under, so 4 is the nearest. Since the merge register made
the pick-to-leave loop 4 cycles, 4 is also the least depth that sustains one
replica per cycle, so no entry is spare. The planned slice size stands. Note that the synthesized count already reaches the figure that the
plan expected only after layout, mainly because the input buffer grew to 8
lines (the protocol model showed that a short one overflows) and the range
table's 16 comparators and select tree are larger than estimated. The hold
and repair buffers that layout adds come on top of it.

The top's own logic synthesizes to 6,941 cells against the estimated 9,500
(top synthesis of commit 67c886f).
The ingress needs fewer lines than planned because its input register is
the head of the queue. The top's planned 15,000 cells after layout rest on
the 1,773 port buffers, spine repeaters and hold buffers, which the routed
top will show.

.. list-table::
   :header-rows: 1

   * - Slice unit
     - Job
     - Cells (est.)
     - Cells (synthesized)
   * - ``rmr_slice_in``
     - input buffer, slots, header store write, group head read, packet queue, credit to the top
     - 4,500
     - 6,727
   * - ``rmr_walker``
     - node read, parity, exclusion ID, mask, walk limit
     - 3,000 (with the range table)
     - 1,077
   * - ``rmr_range_table``
     - 16 entries and the class lookup stage
     -
     - 2,987
   * - ``rmr_expander``
     - pick-and-clear, replica counts, release and its holding register
     - 1,500
     - 2,534
   * - ``rmr_merge``
     - header store read or in-flight line, override read, byte merge
     - 4,500
     - 3,334
   * - ``rmr_skid``
     - output skid and parser credit link
     - 2,200 at a depth of 4
     - 4,802 at a depth of 4
   * - ``rmr_slice_tables``
     - table access and arbitration with the datapath
     - 1,800
     - 821
   * - synthesized total
     -
     - 17,500
     - 22,293 (5,613 flops, 6 SRAMs)
   * - after layout
     - with hold buffers on the SRAM inputs, clock tree and repair buffers
     - 22,000
     - not routed yet

.. list-table::
   :header-rows: 1

   * - Top unit
     - Cells (est.)
     - Cells (synthesized)
   * - ``rmr_ingress``
     - 3,500
     - 2,097
   * - ``rmr_spine``
     - 1,500
     - 629
   * - ``rmr_release``
     - 700
     - 249
   * - ``rmr_table_ctrl``
     - 2,000
     - 2,780
   * - ``rmr_regfile``
     - 1,800
     - 1,165
   * - synchronizers and the top's own cells
     -
     - 21
   * - synthesized total
     - 9,500
     - 6,941 (1,975 flops)
   * - after layout, with spine repeaters, 1,773 port buffers and hold buffers
     - 15,000
     - not routed yet

The block is then about 4 x 22,000 + 15,000 = 103,000 cells, with 24 SRAM
macros.

RTL freeze
----------

The RTL was frozen at commit a17a179, after the registered reset of the
slice's outputs, the shorter offset decode into the merge's header parity and
the credit hold-back of R17. The slice is laid out from that commit's RTL.
The top's RTL changed once since, for R18: both resets cross plain
synchronizers (commit 67c886f), and the top is laid out from that commit's
RTL. An RTL change needs a reason from a report, a review finding or a
failing test, and its commit names that reason.
