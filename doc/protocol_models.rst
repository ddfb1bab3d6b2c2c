Embroidery-RMR protocol models
==============================

Two Murphi models check the protocols that the block's correctness rests on.
``model/murphi/links.m`` models the messages on three links: packet credits
and the drain fence between the top and the slices, replica credits between a
slice and its parser, and the four-phase table handshake between ``pclk`` and
``clk``. ``model/murphi/pipeline.m`` models one slice cycle by cycle, from its
input buffer to the parser, with the slot table, header store, in-flight line,
merge register, skid reservation and release holding register. Both run at
the smallest sizes at which requests collide, and a message that a state
does not expect is an error.

``make model`` runs them outside CI. Each model is translated by rumur with
one thread, compiled with ``-O2 -mcx16`` and run under a limit of 300 s. The
target fails on a failed invariant or assertion, a failed liveness property,
a deadlock, a read of an undefined value or a run past the limit, and prints
the trace. Logs are kept in ``build/murphi``.

Invariants and assertions are checked in every reachable state. A liveness
property in rumur means that from every reachable state some continuation
reaches the named condition. It assumes no fairness. The deadlock check flags
a state whose every successor is the state itself. In the links model a reset
can always lead back to an idle link, so there each liveness condition must
be reached after a rule that stops new resets. A reset that has already
started still ends.

Runs
----

These are the runs of ``make model`` on the committed models.

.. list-table::
   :header-rows: 1

   * - Run
     - Sizes
     - States
     - Rules fired
     - Time
   * - links
     - 2 slices of 2 packet credits, parser depth 2, one table entry
     - 38,036
     - 108,996
     - 1 s
   * - pipeline
     - 2 slots, input buffer 2, skid 3, parser credits 2, lists of up to 2 nodes of 2 ports
     - 257,431
     - 2,515,631
     - 31 s
   * - pipeline_skid2
     - as pipeline, skid 2
     - 229,345
     - 2,271,263
     - 27 s
   * - pipeline_slots4
     - as pipeline, 4 slots, lists cut to an invalid head or one node of at most one port
     - 269,705
     - 3,315,407
     - 46 s

Before the merge register was added, the three pipeline runs took 173,269,
159,633 and 224,805 states.

Of the links run, the packet link takes 648 states, the replica link 106 and
the table handshake 37,282.

We also ran configurations that do not fit the limit or the target, once
each by hand. The last two ran on the model before the merge register was
added, the first two on the current model.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
   * - pipeline, skid 4 (the slice's ``SKID_DEPTH``)
     - no error, 266,947 states, 33 s
   * - pipeline, 6 slots, lists cut as for 4 slots, no table access
     - no error, 3,132,651 states, 375 s (2,746,974 states, 321 s before the merge register)
   * - pipeline, 6 slots, lists cut, with table accesses
     - stopped at 600 s after 8,120,000 states without an error, 3.4 million states still queued
   * - pipeline, 4 slots, one-node lists of up to 2 ports, skid 2
     - stopped at 400 s, no result

Links model
-----------

The three links share nothing but ``rst_n``, so the model starts each link
from a start state of its own and leaves the fields of the other two
undefined. Their state counts then add rather than multiply.

Packet link
~~~~~~~~~~~

Two slices with 2 credits each are the smallest case in which a packet naming
both waits for the one without a credit. Packets (pipe mask 1, 2 or 3, and 0,
which is taken and dropped) travel down the spine, a slice finishes them in
any order, and the credit and the release come back independently. The
slice's release path holds 2 releases (lane register and holding register)
and a slice frees no slot while it is full. A fence can start at any time
when none is active. It flips the epoch and is done when the old epoch's
counters are zero in both slices. ``rst_n`` clears the whole link at once,
because the top and the slices enter and leave reset on the same edge.

Every packet also carries a flag, kept by the model only, that says whether
it was dispatched before the latest fence start. The checks are:

* credits are conserved per slice (counter, spine, slots and returning
  credits add to 2), so no credit is lost or duplicated and no packet finds
  its slice full
* the fence counters equal the packets of each epoch still outstanding, and
  no release arrives for an epoch with none outstanding
* a done fence has no packet dispatched before it still outstanding
* from every state, the link can drain with the fence done

Replica link
~~~~~~~~~~~~

The parser has a buffer of 2. Replicas and credits are in flight
independently. On ``rst_n`` the slice and the parser enter reset in either
order and leave in either order, but the parser's reset overlaps the
slice's. Credits that arrive while the slice is in reset are ignored, and
replicas that reach a parser in reset are dropped. The checks are that the
counter never exceeds the parser depth, no replica reaches a full parser
buffer, credits are conserved outside a reset, and every state can get back
to a full counter.

The model assumes two timing facts from the specification (sections Reset
structure and Minimum reset lengths). A credit that the parser sent before its own reset reaches the
slice before the slice leaves reset, because ``rst_n`` lasts 8 ``clk``
cycles. The first replica after a reset reaches the parser no earlier than
edge 15 after ``rst_n`` rises, and the parser has left its reset by edge 14.

Table handshake
~~~~~~~~~~~~~~~

The model has a ``pclk`` edge rule and a ``clk`` edge rule, each doing what
that side's registers do at its edge, and software that writes TBL_CMD when
no command is outstanding. The request, the acknowledge and the ``clk``
domain's reset state cross through two synchronizer stages each, held as
state that shifts at the receiving side's edges. No synchronizer stage and no
holding register takes a reset. The ``clk`` side's slice access takes any number
of cycles. One table entry is modelled, and software writes it with 1 or 2 or
reads it. ``rst_n`` and ``presetn`` assert at any point, alone or together.

The holding registers carry their age. A register that is sampled at the
first edge of the other clock after it was loaded is taken as garbled,
because the crossing is only bounded to one ``clk`` period. The model also
keeps, for each load of the ``pclk`` holding registers, whether the command
ran and what a read returned. The checks are:

* a command runs at most once, never after a newer command has been loaded,
  and never with a garbled, cleared or changed address or data
* a command that ends OKAY ran, and a read that ends OKAY returns the value
  that the entry had when it ran
* from every state, some table command can complete with OKAY

Three timing facts are taken as given. ``clk`` is 11 times as fast as
``pclk``, so at least two ``clk`` edges fall between two ``pclk`` edges.
``rst_n`` ends no earlier than the ``pclk`` edge at which the ``pclk`` side
acts on the reset (its third edge in reset). That is shorter than the
specified 4 ``pclk`` cycles, so the model also covers the ``clk`` side leaving
reset while the request is still high or still in its synchronizer.
``presetn`` ends after at least two ``pclk`` edges and only when the ``clk``
side is idle with its acknowledge low and both synchronizers show low, which
is what the specified 4 ``pclk`` cycles provide (specification, Minimum reset
lengths). Each of the three is needed, as the cases below show.

What the links model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine is taken as a FIFO, so packet order on it is not checked. Handle
values, the control table (live mask, error counters, fence status reads),
commands that end in PSLVERR from the ``clk`` side (bad table or index) and
more than one table entry are not modelled. The packet link has no reset
minimum of its own because ``rst_n`` clears all of it in one edge.

Pipeline model
--------------

One rule firing is one ``clk`` edge. Its parameters are the edge's inputs: a
packet from the spine with its list, or none, a credit from the parser, and
a table access that takes one of the group head, node or override SRAMs for
that edge. The registers follow the cycle plan (specification, Cycle plan),
without the slice's spine input register, so each model edge is one earlier
than the plan's.

.. list-table::
   :header-rows: 1

   * - Model edge
     - Plan edge
     - Model register or table
   * - 2
     - 3
     - input buffer, a FIFO of 2 packets
   * - 3
     - 4
     - slot allocation (lowest free slot), header store write, packet queue
   * - 4
     - 5
     - node read, with the slot and node number
   * - 5
     - 6
     - masked node, replica count and walk end updated
   * - 6
     - 7
     - expander, loaded through the class lookup
   * - 7
     - 8
     - pick register: pick-and-clear, skid reservation, header store read
   * - 8
     - 9
     - merge register, and the in-flight line loaded for a first replica
   * - 9
     - 10
     - merged replica into the skid, its header taken from the in-flight line
   * - 10
     - 11
     - skid pop against the parser's credit counter

The shortest trace to the first replica at the parser is 10 edges from
acceptance (9 rule firings after the start state, against 8 before the
merge register). The cycle plan has 11 because of the slice's spine input
register, which delays every spine input, packets, table commands and the
live mask alike, by one cycle and leaves their order unchanged. The model
therefore leaves that register out. The links model's assumption that the
parser has left its reset before the first replica arrives rests on the
plan's count, in which the first replica after a reset comes at edge 15
(acceptance at edge 4, plus 11).

As in the RTL, every replica takes its header from the in-flight line, with
no select. A packet's first replica loads the line at the edge where it
enters the merge register, which is also the edge where the previous
packet's last replica leaves the merge register for the skid. The line
therefore changes at the same edge at which the skid takes the last replica
built from the old header. A pick reserves a skid entry at model edge 7 and
the pop returns it at edge 10, so the reservation covers the replica through
the pick register, the merge register and the skid.

The group head and node tables appear as the packet's list: an invalid head,
or one or two nodes, each with its bitmap after the live mask, the ingress
exclusion and the xid. The two-port bitmaps give 21 lists. A header is
represented by the slot number of the packet that owns it, and a slot's
header store entry and the in-flight line turn stale when that packet is
released. A replica that carries a stale header, or another slot's, is
therefore caught.

Only the stalls that the specification states are modelled: a read of the
header store wins its port (unless the input buffer is full, see the first
counterexample), a table access stalls the stage that uses that
SRAM for one edge, a pick needs a free skid reservation, the walker stalls
while the release holding register is full, and the expander holds a node
until its last port is picked while the stages behind it hold too. The
model keeps, for each packet, the replicas still to leave and the arrival
order. The checks are:

* each replica carries its own packet's header, leaves in packet order, in
  list order and ascending port, and has the right first-replica bit
* a release comes only after every replica of the packet has left, and none
  is lost (at most two in a cycle with the holding register)
* the skid reservations equal the replicas in the pick register, the merge
  register and the skid, and no replica is merged into a full skid
* packet and parser credits are conserved, which keeps the slots and the
  parser's buffer from overflowing, and no packet reaches a full input buffer
* from every state the slice can drain

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Resets are left to the links model. Throughput is not measured, so a loop that
is one cycle too long (R5 in *Embroidery-RMR design review*) passes. The
4-cycle loop from pick to leave, and the skid depth of 4 that it needs for
one replica per cycle, are left to the testbench's workload run. Override
and range table contents, header parity, parity errors and the walk limit are
not modelled. A walk ended by a parity error has no case of its own, and we
take it to release like an end node that masks to nothing. Live mask and table changes under traffic are
not modelled. A table access can take an SRAM on every edge, which the
handshake never allows, so the model covers more than can happen there. The
model frees a slot when its release qualifies. The RTL frees it when the
handle leaves on the lane, one or two cycles later, and that timing is not
covered.

Planted bugs
------------

Every check was seen to fail. We planted each bug below in a copy of the
committed model, ran it, and left the committed model unchanged. The trace
length counts edges and events after the start state. A failed liveness
check shows either as a deadlock or as the property itself. The plants in
the first pipeline table were made in the model before the merge register
was added, and those in the second in the current model.

.. list-table:: Links model
   :header-rows: 1

   * - Planted bug
     - Reported
     - Trace
     - States
   * - ``pclk`` holding registers cleared by ``presetn``
     - command executed with a cleared address
     - 7
     - 357
   * - write data in the holding register fixed at 1
     - write executed with data other than software's
     - 6
     - 276
   * - read data holding register cleared by ``rst_n`` (R13)
     - read ended OKAY with data other than the entry's
     - 15
     - 4,194
   * - ``pclk`` side takes the acknowledge without its synchronizer
     - read data sampled while it changed
     - 8
     - 543
   * - ``clk`` side takes the request right after its reset, without seeing it low first
     - command executed twice
     - 17
     - 6,826
   * - ``pclk`` side starts a command while the acknowledge is still high
     - command ended OKAY without being executed
     - 21
     - 10,298
   * - ``clk`` side never drops its acknowledge
     - liveness "a table command completes" violated
     - 31
     - 36,706
   * - ``presetn`` released while the ``clk`` side still works on a command
     - older command executed after a newer one started
     - 15
     - 4,823
   * - ``rst_n`` released before the ``pclk`` side has seen it
     - older command executed after a newer one started
     - 15
     - 10,880
   * - ``pclk`` edges allowed to outrun ``clk`` edges
     - command taken while its holding registers changed
     - 14
     - 10,687
   * - replica credits counted while the slice is in reset
     - replica credit above the parser depth
     - 6
     - 62
   * - replica credit counter reset to 0 (R1)
     - replica credits are conserved
     - 5
     - 50
   * - slice sends while the parser is still in reset
     - replica credits are conserved
     - 7
     - 86
   * - counter reset to 2 against a parser buffer of 1
     - replica into a full parser buffer
     - 4
     - 22
   * - parser stops taking replicas once resets are over
     - deadlock
     - 5
     - 52
   * - packet credit returned twice
     - packet credits are conserved
     - 3
     - 14
   * - dispatch counted against the other epoch
     - fence counters match the packets outstanding
     - 1
     - 1
   * - release counted against the current epoch, not its own
     - release of a packet that is not outstanding
     - 5
     - 62
   * - fence may start while one is active (R14)
     - a done fence has no earlier packet outstanding
     - 4
     - 47
   * - releases held back while a fence is active
     - deadlock
     - 14
     - 617

.. list-table:: Pipeline model
   :header-rows: 1

   * - Planted bug
     - Reported
     - Trace
     - States
   * - in-flight line tagged with slot and generation bit
     - replica carries another packet's header
     - 18
     - 972,215
   * - walker takes the newest queued packet
     - replica out of packet order
     - 9
     - 41,138
   * - a node of two ports sends port 1 first
     - replica out of list or port order
     - 8
     - 22,576
   * - every replica marked first
     - first-replica bit wrong
     - 9
     - 35,283
   * - walk end flagged at the node read, one stage early
     - release before every replica left
     - 4
     - 2,568
   * - walker not stalled by a full holding register (R7), 4 slots, no table access
     - release lost
     - 14
     - 17,203
   * - a replica leaves without taking a parser credit
     - parser credits are conserved
     - 8
     - 22,312
   * - ``pkt_credit`` pulsed twice for slot 0
     - packet credits are conserved
     - 4
     - 2,269
   * - header store reads always win, input buffer of 2, 4 slots
     - packet into a full input buffer
     - 6
     - 3,233
   * - as above, 6 slots, no table access
     - packet into a full input buffer
     - 7
     - 3,408
   * - group head table access while the input buffer is full, 3 slots
     - packet into a full input buffer
     - 3
     - 41
   * - parser never returns a credit
     - deadlock
     - 10
     - 68,086
   * - slot 0 never releases a packet with an invalid head
     - liveness "the slice drains" violated
     - 13
     - 175,298

.. list-table:: Pipeline model with the merge register
   :header-rows: 1

   * - Planted bug
     - Reported
     - Trace
     - States
   * - pick's room counted from the skid and the pick register, not the merge register
     - write of an out-of-range value into ``reserved``
     - 11
     - 102,190
   * - as above, with the reservation counter widened to 5
     - replica into a full skid
     - 13
     - 167,772
   * - in-flight line loaded at the pick, one edge before the merge register
     - replica carries another packet's header
     - 9
     - 36,200
   * - skid reservation returned when the replica enters the skid
     - skid entries are reserved by their replicas
     - 8
     - 22,312

In the full skid trace, a packet of two replicas and one of four arrive and
the parser returns no credit. Two replicas leave on the parser's two
credits, the skid then fills with three while picks go on, and the replica
in the merge register finds it full.

Two plants were not caught, and both results are what the models should
give. A skid reservation returned one edge after the pop (R5 before its fix)
only costs throughput, which the pipeline model does not measure (219,885
states, before the merge register). A request synchronizer held at 0 through
``rst_n`` is harmless once the ``pclk`` side has dropped its request inside
the reset (31,778 states).

Counterexamples
---------------

Each case below is written for the testbench. Slice cases use the
``rmr_slice`` ports, with cycle 0 at the edge where the slice takes the first
packet (edge 2 of the cycle plan). Group A has one node with one live port,
and group B has an invalid head.

Input buffer with reads always winning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan let header store reads always win and left the input buffer's depth
open. The spine cannot be held back, so a buffer of one overflowed in two
edges (a second packet arrived while a group head table access held the
first one's write). With two entries and reads always winning, the model
found an overflow at 4 slots in 6 edges, and at 6 slots without any table
access in 7 edges. In the second trace, P1 and P2 of group A arrive at
cycles 0 and 1 and P3 to P5 of group B at cycles 4 to 6. P3's write waits
behind the header reads of P1 (cycle 5) and P2 (cycle 6), and P5 finds the
buffer full.

Fix: when every input buffer entry is full, the header write wins the port
and the first-replica pick waits a cycle, and a group head table access waits
while the buffer is full. With two entries this passes at 2 and 4 slots in
``make model`` and at 6 slots without table accesses by hand. The RTL has
this rule with 8 entries. The specification's header store port schedule
still states only that reads win.

Test: send P1 and P2 of group A at cycles 0 and 1 and P3, P4 and P5 of group
B at cycles 4, 5 and 6, with ``rep_credit`` returned at once. Expect P1's
replica, then P2's, five ``rel_valid`` pulses carrying the five handles once
each, and five ``pkt_credit`` pulses. Then repeat with 32 group A packets
back to back (16 at once, the rest as credits return), with one group head
table read started at each cycle from 0 to 20 in turn. Expect every replica,
every release once and a ``tbl_done`` for every command.

In-flight line tag
~~~~~~~~~~~~~~~~~~

The plan tagged the in-flight line with the packet. We modelled the tag as
the slot and a generation bit toggled at each allocation, and the model found
a stale header in 18 edges. P1 (group A, slot 0) reads the header store and
loads the line. P2 (group B) reuses slot 0 and sends nothing, so it reads
nothing. P3 (group A) takes slot 0 again with P1's generation and is served
P1's header.

Fix: a packet's first replica always reads the header store and reloads the
line, and every later replica takes the line. No tag is compared. This is now
in the specification (In-flight line) and in the RTL.

Test: send P1 of group A at cycle 0, P2 of group B at cycle 7 and P3 of group
A with a different header at cycle 10. Expect P3's replica (at about cycle
19) to carry P3's header and header parity. To cover other slot allocation
orders, repeat with k packets of group B between P1 and P3 for k from 1 to
32, each sent after the previous one's release.

Parser still in reset
~~~~~~~~~~~~~~~~~~~~~

With the parser free to leave reset at any time, the model found a lost
credit in 7 steps. The slice leaves reset, sends a replica, the parser is
still in reset and drops it, and the counter never gets its credit back. The
interface now requires the parser to leave reset by edge 14 after ``rst_n``
rises, one edge before the earliest first replica, and the model takes that
as given.

Test: hold ``rst_n`` low for 8 cycles and release the testbench parser's
reset at each edge from 3 before to 14 after ``rst_n`` rises, offering a
packet of two replicas at the first ``qm_ready``. Expect both replicas at the
parser and the credit counter back at 8, shown by a workload run that still
reads 1000.

Resets shorter than specified
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With either reset released early the handshake fails, so the minimum lengths
in the specification carry the protocol. A ``presetn`` released while the
``clk`` side still worked on a read let the next read start against that
read's acknowledge (15 steps). An ``rst_n`` too short for the ``pclk`` side
to see it did the same (15 steps). With ``pclk`` edges allowed to outrun
``clk`` edges, a request left in the ``clk`` synchronizer after a reset was
taken in the same edge as the next command's holding register load, so the
command would be garbled. That cannot happen at the specified clocks.

Test: start an APB read of a group head entry and hold ``presetn`` low for
exactly 4 ``pclk`` cycles, starting at each ``pclk`` edge from the request to
the acknowledge. Meanwhile send group A packets to that slice at full rate,
so that the table access can wait behind a full input buffer. As soon as
``presetn`` has been seen high, read a second entry. Expect the second read
to end OKAY with its own entry's data, and at most one ``tbl_valid`` for the
first read. Repeat with ``rst_n`` low for exactly 4 ``pclk`` cycles in each
``clk`` cycle of a command. Expect OKAY with the entry's data, or PSLVERR,
and at most one ``tbl_valid`` per command.

Decisions
---------

These are the points that the plan left open and that the models had to
fix. Several are in the specification now as well. Each comes with its test.

* The synchronizers of the handshake take no reset and keep sampling through
  both resets, as ``rmr_sync`` does. The ``clk``
  side's rule of seeing the request low once after reset is only exercised
  when ``rst_n`` ends within two ``clk`` edges of the request falling. We keep
  it as margin. Test: assert ``rst_n`` for exactly 4 ``pclk`` cycles, starting
  just after ``tbl_done`` of a write to a group head entry and before the
  acknowledge reaches ``pclk``. Expect PSLVERR or OKAY, the new value when the
  entry is read back, and exactly one ``tbl_valid`` for the write.
* The read data holding register loads only with the acknowledge and takes no
  reset. Test: assert ``rst_n`` in each ``clk`` cycle between the acknowledge
  rising and the ``pclk`` side taking the data, with a nonzero entry. Expect
  OKAY with the entry's data, or PSLVERR.
* A release is counted against the epoch that the packet carries, and a fence
  start while one is active ends with PSLVERR. Test: withhold pipe 0's credits
  with 4 packets outstanding, start a fence, send 4 more packets, start a
  second fence and expect PSLVERR. Return the credits, releasing the later
  packets first. Expect FENCE done only after the last of the first 4 handles
  is released.
* A packet with an invalid group head goes through the walker as one empty
  end node, so its release comes through the walker like a list that masks
  to nothing. Test: P1 of group A at cycle 0 and P2 of group B at cycle 1.
  Expect one replica and two releases.
* The replica count and the walk's end flag change together at edge 5, and a
  release is decided on the updated values, so a last replica that leaves at
  the edge where the walk ends gives one release. Test: a group whose node 1
  has one live port, followed by k nodes with none live, the last of them the
  end. Send one packet for each k from 1 to 12, each after the previous
  release. Expect one replica and exactly one release for every packet.
* The expander holds a node until its last port is picked, and the masked node
  and the node read behind it hold too. The read is issued again from the held
  pointer. Test: a list of two nodes of two live ports each, with a node table
  read started at each cycle from 2 to 8 in turn. Expect four replicas in list
  and port order.
* The walker stall behind the release holding register matters only when
  releases pair up on two edges in a row, which needs 4 slots. Test: bring the
  credit counter to 2 by sending six one-replica packets without returning
  credits, and wait for their releases. Then send P1 to P4 of group A at cycles 0 to 3 and P5 and P6 of
  group B at cycles 9 and 10, and return one credit at each of cycles 11 and
  12. Repeat with P5 sent at each cycle from 7 to 13. Expect every handle
  released exactly once.

Open
----

The input buffer rule is checked at up to 6 slots, and with table accesses at
up to 4. The 16 slots of the slice and lists of two-port nodes at 4 slots did
not fit the limit. The links model lets a slice access take any number of
cycles and takes the ``presetn`` minimum as given. That minimum rests on the
bound of ``tbl_done`` (*Embroidery-RMR interface*, section Slice partition
ports), 13 cycles for a group head access that waits for a full input buffer
and 4 otherwise, and neither model checks that bound. The ``presetn`` test
above covers it.
Throughput (R5 and R6) is left to the testbench's workload run. ``make
model`` runs the pipeline with skids of 3 and 2, and the slice's depth of 4
only by hand (see Runs).
