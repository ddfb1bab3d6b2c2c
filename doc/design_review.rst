Embroidery-RMR design review
============================

The plan was reviewed before design work by engineers who had no part in it,
with the requirements and the plan alone. They worked concrete cases through
it step by step, recomputed its budgets, and reported only faults they could
show with a failing case. R1 to R12 came from that review, and R13 and R14
from a second reading of the plan afterwards. R15 and R16 were found by the
protocol models, which changed the architecture, and R17 by reasoning about
the changed input buffer. R18 was found by reasoning about reset assertion
against the clock after both levels had been laid out. The plan was fixed
for every finding except where a reason is given.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The parser credit counter reset to 0 and waited for the parser's
       credits. The slice leaves reset 2 to 3 edges after ``rst_n`` rises, so
       credits returned one edge earlier were lost, and the pipe ran at about
       667 per mille or hung.
     - serious
     - The counter resets to 8, the parser's buffer depth. The parser returns
       a credit only for a replica it took, and credits are ignored in reset.
     - Credits and parser reset run, with the parser's reset released from 3
       cycles before to 8 after ``rst_n`` at random phases. The counter must
       be back at 8 and the workload rate still 1000.
   * - R2
     - A ``presetn`` between the ``clk`` side's request synchronizer and its
       capture cleared the held address and data, and node 0 of a live list
       was written with zeros. A ``rst_n`` in phase 2 of a read cleared the
       read data, and APB read 0 without an error.
     - serious
     - The holding registers on both sides have no reset. Each reset clears
       only its own side's request or acknowledge, and the interface gives
       each outcome.
     - Resets run, with each reset alone at every ``clk`` and ``pclk`` cycle
       of the four phases and every table entry compared with the model
       afterwards.
   * - R3
     - Group 5 moved to a new head and node 10 was rewritten for group 9. A
       group-5 packet queued earlier walked group 9's list. A rewritten next
       pointer could also close a loop.
     - serious
     - Drain fence register with a done status. Software unlinks, fences,
       waits for done, then reuses the node.
     - Tables and fence run. Pipe 0's credits are held, 16 packets of one
       group queued, the list relinked, a fence run and the node reused
       before the credits return. Every replica must match the old or the
       new list, and none the reused node.
   * - R4
     - List A (port live) then five nodes whose ports are down. The walk ends
       at edge 10 or later, but A's replica merges at edge 7, so a "last"
       bit could not be set in time without missing the 11-cycle limit.
     - serious
     - The replica has no "last" bit, and its place goes to header parity.
       The release lane marks the end of a packet.
     - Directed cases run, with that list and every field checked against
       the model. Workload run, with ``first_replica_cycles`` at most 11.
   * - R5
     - The skid entry came back one edge after its replica left, a loop of 4
       cycles. At a depth of 3, back-to-back two-replica packets ran at 750
       per mille.
     - serious
     - The entry is returned by the term that pops the skid, at the leaving
       edge. The loop was then 3 cycles. The merge register added after
       slice run 20 lengthened it to 4, so a depth of 3 would again give 750
       per mille, and the depth of 4 is what sustains one replica per
       cycle (specification, Output skid).
     - Workload run at the chosen depth, which must read 1000, and again
       with a one-cycle bubble forced into one slice's expander, which must
       read below 1000.
   * - R6
     - The top dispatches only when every named slice has a credit. With 8
       replicas in pipe 0 and 2 in the others, a correct design read about
       250 per mille, and about 989 with independent counts of 2 to 8.
     - serious
     - The workload draws one count per packet and uses it in all four pipes.
       Unequal loads run elsewhere without the rate target.
     - Workload run, which must read 1000. Random traffic run for unequal
       loads.
   * - R7
     - Packet P0's last replica leaves at edge 9. P1, whose only port in the
       pipe is down and whose header write waited behind P0's read, ends its
       walk with a count of 0 at edge 9 too. One handle was lost.
     - serious
     - One-entry holding register on the release lane, walker stalled while
       it is full. Release order across packets is free.
     - Directed cases run, with this case. Every run checks that each
       handle is released once on each lane its pipe mask names.
   * - R8
     - From the SRAM outputs (240 ps with the derate), offset decode, byte
       select, merge and full parity came to about 645 ps against about 594
       ps, at RVT.
     - serious
     - Header parity is computed at arrival and stored in the header store's
       spare bits, and only the replaced bytes correct it at the merge.
     - Slice timing at SS from the SRAM clock to the skid, in the slice
       placement run and then at sign-off. Directed cases run, with the
       parity bits checked at offsets 0 and 24.
   * - R9
     - The slices left reset one or two edges after the top, so a replica
       could leave after ``rst_n`` fell. A register behind a clock gate with
       its enable low kept a stale valid through a synchronous reset.
     - minor
     - One registered reset for both levels, and reset ORed into the enable
       of clock gates whose registers have a reset (narrowed by R13). The
       top's ``qm_ready`` and release registers clear at the edge where the
       reset rises. The slice outputs are registers cleared by the reset,
       with no path from ``rst`` to a port, so a replica can still leave in
       the first cycle of reset and none leaves after it.
     - Four-state simulation, in which no ``qm_ready``, ``repN_valid`` or
       ``rel_valid`` may be high from the second cycle of the internal reset.
       Resets run, which checks them from the fourth ``clk`` edge after
       ``rst_n`` falls, and every slot and skid valid at its reset value.
   * - R10
     - The plan offered a register after the node read as a spare stage. On
       the next-pointer loop it reads a node every other cycle, so one-port
       nodes ran at 500 per mille.
     - minor
     - The next pointer, end bit and bank select go straight from the SRAM to
       the next read, and no stage may be added on that loop.
     - Workload run with one port per node, on the netlist after placed
       timing, which must read 1000.
   * - R11
     - With unsorted entries the class lookup took about 980 ps, and even with
       an order matrix about 890 ps from the node SRAM before wires.
     - minor
     - Software keeps the entries sorted, with an exact result stated for
       unsorted ones, and the lookup has its own stage. The first replica
       came at edge 9 of 11. With the slice's spine input register and the
       merge register it now comes at edge 11, the limit (specification,
       Cycle plan).
     - Slice timing on the lookup path in the slice placement run.
       Directed cases run, with unsorted boundaries and an ID below all of
       them.
   * - R12
     - The slice units added to about 17,500 cells, not 22,000, and the top's
       estimate left out a buffer for each of about 1,770 switching ports.
     - minor
     - Hold, tree, repair and port buffers are now in the estimates. Setting
       the skid depth from throughput alone was not taken, because the
       customer accepts 2 to 6 and sets the depth by area, and a deeper skid
       lets the walk run ahead while the parser holds credits.
     - The per-unit report of the first slice and top synthesis runs, and
       the workload run at the chosen depth.
   * - R13
     - An APB read has finished, the ``clk`` side's holding register has the
       word and the acknowledge is 1. ``pclk`` edge P samples the
       acknowledge and ``rst_n`` asserts 2 ns later. With reset ORed into
       every clock gate's enable, the holding register loads from slices in
       reset on every ``clk`` edge, and at P + 20 ns the ``pclk`` side takes
       that value one cycle before it learns of the reset, so software gets
       wrong data marked good.
     - serious
     - Reset is ORed only into clock gates whose registers have a reset. The
       handshake's holding registers are gated by their load enable alone.
     - Directed run, with ``rst_n`` at each ``pclk`` edge after a finished
       read. The read must return the original word or an error. Note that
       the run does not tell the fault apart here: with reset planted into
       the ``clk`` side's two read-data gates it still passes, because the
       slice's own read-data register, which feeds them, holds through reset
       as well.
   * - R14
     - A drain fence that counts releases. Packet A with 16 replicas waits for
       credits and the fence records one outstanding packet. Packet B, sent
       later, masks to nothing and is released first. The count reaches 0
       and the status sets while A is unreleased.
     - serious
     - A one-bit fence epoch travels with each packet and returns with its
       release. Outstanding packets are counted per slice and epoch, and a
       new fence starts only after the previous one is done.
     - Tables and fence run, as a directed case. A's credits are held, the
       fence starts and B is released first. The fence must stay not done
       until A is released.
   * - R15
     - Reads always win the header store port. With a one- or two-line input
       buffer, a group head table command or a stream of first-replica reads
       keeps the writes out until a packet arrives with no line free.
     - serious
     - The input buffer has 8 lines, and when all are full the write wins the
       port. A group head command waits while the buffer is full.
     - The pipeline protocol model (up to 6 slots), and the model traffic and
       random runs of the testbench.
   * - R16
     - The in-flight line tagged by slot and a generation bit. Packet P1 of
       a one-port group, then P2 that sends nothing in the pipe, then P3 in
       P1's slot with the same generation: P3's replica takes P1's header.
     - serious
     - A packet's first replica always reads the header store, and only its
       later replicas take the line.
     - The pipeline protocol model, and the model traffic and random runs.
   * - R17
     - Packets that send nothing in a pipe (all its ports down) arrive at
       full rate after a burst of reads has filled the input buffer. Each
       cycle one leaves and one arrives, so the buffer stays full and a group
       head table command for that slice waits for as long as the traffic
       lasts, with ``apb_pready`` low.
     - minor
     - The slice holds back its packet credits while a group head command
       waits and returns them one per cycle afterwards. The top can then
       send at most 8 more packets, the buffer drains, and ``tbl_done``
       comes at most 13 cycles after ``tbl_valid``. Without a waiting
       command the credits return as before.
     - Bench run ``head_wait``: a stream that sends nothing in the pipe
       keeps the buffer full while group head writes are issued. Every
       slice table command in every run is also held to the bound at APB.
       Before the fix the run's commands waited about 1,085 cycles and it
       failed; after it they wait 12 (figure ``head_wait_cycles``). At APB
       the bound is exact only to one ``pclk`` period, so a slice command
       that overran it by up to about 12 cycles could still pass.
   * - R18
     - Both resets asserted asynchronously through their reset synchronizers,
       and the synchronized resets were then used in D-pin logic. A
       ``presetn`` edge close to the ``pclk`` edge that loads a TBL_CMD write
       could reach the request register and the holding registers' load
       enable on different sides of that edge, so the request rose while the
       holding registers kept the previous command, and the ``clk`` side
       carried out a command with a mixed address and data. ``rst_n`` could
       likewise set the registered reset while ``qm_ready`` or a release lane
       took its normal value.
     - serious
     - Each reset crosses a plain two-stage synchronizer on its own clock,
       so every register sees it assert and release only at a clock edge.
       Release timing is unchanged. The internal resets assert two edges
       later, and ``presetn`` must now be low for 7 ``pclk`` cycles
       (specification, Reset structure and Minimum reset lengths).
     - ``tests/reset_edge``: a white-box simulation of the top in which
       ``rst_n`` and ``presetn`` fall at random times, a few ps from clock
       edges and during TBL_CMD access phases, and the synchronized resets
       may move only at their clock's edges. On the RTL before the fix it
       failed (27 of 63 ``rst_next`` and 18 of 42 APB reset events off the
       edge); after it, it passes. Bench run ``reset_edges``: ``presetn`` at
       23 offsets around a TBL_CMD write's load edge and ``rst_n`` at 9
       offsets around ``clk`` edges in traffic, with the command checked to
       run exactly once or not at all and ``qm_ready`` and ``rel_valid``
       checked low in reset. Zero-delay simulation cannot show the race
       itself, so that run passes on the old RTL as well.

The review also worked through these and found them sound: the descriptor
and replica widths, the override address and offset range, the range table's
wrap rule against interval labelling, the header store port schedule for
two-replica packets, the in-flight line capture, 16 packet credits against
the loop from the top to a slice, scan enable on the clock gates, one pin
plan under mirroring, the slice and die outline with the north-east slice
10 um south and a 2 um east channel, the pin counts per edge, the spine,
release and replica port paths, the group head and node read paths (about
570 ps available), the IR split of 1% and 2%, and SLVT near 8% of cells.
