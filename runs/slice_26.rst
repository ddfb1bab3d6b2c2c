Slice runs 26 to 28: the rebudget, the ECO route on kept wires, the gated branches
=================================================================================

All from RTL ab5970e, with the slice's port budgets rebudgeted from flat
timing of top run 16 after its ECO on slice run 22e (commit e96df7c;
*Implementation flow*, section Constraints and modes). Runs 26 and 27 are
the floorplan of run 25 with the new budgets; run 28 adds the clock gate
chains, the late leaves and the V4 strips beside the header store's pin
edges (commit 988edca).

Slice run 26 (output minimum -30 ps)
------------------------------------

The first form of the rebudget also set a ``-min`` of -30 ps on the spine
and release outputs, where flat timing had the top capturing up to 26 ps
early at FF. Hold repair after the tree: 3,720 buffers on 1,080 endpoints
(run 25: 3,744 on 1,099). Hold repair after global routing found 1,114
endpoints (run 25: 749), stood at -27.9 ps on
``u_skid/g_entry[1].data[292]`` after about 1,470 buffers, and the
incremental global route after it stopped the step::

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 11%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The output minimums went back to 0 (flat hold there passes by 17 ps and
more), and run 27 started from RTL again.

Slice run 27 (the rebudget as committed)
----------------------------------------

Hold repair after the tree: 3,719 buffers on 1,080 endpoints, headed by
the skid's head entry (``u_skid/g_entry[0].data[159]``, -62.3 ps at FF,
TNS -30,765 ps). Setup after global routing -49.1 ps on 6 endpoints before
repair, +0.9 ps after it; hold repair after global routing found 1,044
endpoints, stood at -38.0 ps on ``u_skid/g_entry[1].data[292]``, and the
incremental global route after it stopped with GRT-0232 as in run 26. Its
congestion report names 24 tiles of 1 to 3 overflows, all horizontal, in
one column of tiles at x = 162.5 to 163.6 um from y = 0 to 11.4 um: the
south end of the spine edge, where the pin registers of ``pkt_*`` stand
with 321 hold buffers and 129 input buffers beside 91 registers in 9.4 x
14 um (run 25's tree: 314, 129 and 88; 54% of the area in cells in both).

The diagnosis on run 27's tree (placement parasitics, SS, mean clock
arrival of each group of registers):

.. list-table::
   :header-rows: 1

   * - Registers
     - Mean (ps)
     - Range (ps)
   * - ungated registers of the other units
     - 454 to 460
     - 446 to 467
   * - the skid's head entry (ungated)
     - 478.1
     - 449.4 to 487.5
   * - the skid's entries 1 to 3 (gated)
     - 395.4 to 398.8
     - 386.2 to 413.2
   * - the merge (in-flight line gated)
     - 417.3
     - 377.8 to 478.9

The tree builder counts the 30 clock gates as sinks of its macro tree and
delays the register tree to their clock pins, so every gated branch
arrives early by its own depth. The shift from entry 1 into the head entry
then needs hold buffers on every bit. The spine pin registers' leaves
(``clkbuf_leaf_103`` to ``108``) arrived about 17 ps after the ungated
mean, which the pin registers' 40 ps minimum turns into hold buffers.

Trials on run 27's placed database (its ``3_place.odb``, the ``cts`` step
alone, 4 threads):

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold endpoints after the tree
     - Worst (FF)
     - TNS (ps)
     - Hold buffers
   * - run 27 as built
     - 1,080
     - -62.3
     - -30,765
     - 3,719
   * - delay chains before early gates
     - 1,133
     - -34.5
     - -11,317
     - 2,425
   * - chains, and every late leaf fed from one level up
     - 1,176
     - not read
     - not read
     - 2,337

With the chains, 13 of the 30 gates were delayed: the skid's three entries
(37 to 41 ps early, 3 buffers each, then 0.6 to 4.5 ps late), the in-flight
line (42.5 ps, 3 buffers), the input buffer's seven lines and the table
controller's two (10 to 26 ps, one buffer each). The leaf step moved 27
leaves in the trial, but only 12 came closer by more than 5 ps (the
spine pin registers' six and six of the walker and range tables, from
about 17 ps late to about 11 ps early); the skid head entry's leaves, 30
to 39 ps late on long leaf wires, gained 0 to 4 ps. The committed step
keeps a move only where it gains 5 ps.

Slice run 25's first ECO pass with the wires kept
-------------------------------------------------

The ECO of commit b54cbdf (parasitics from the final report's SPEF, wires
kept but the changed nets', 8 threads) on run 25's routed database, beside
the route afresh of every net (``runs/slice_25.rst``, 6 threads):

.. list-table::
   :header-rows: 1

   * - Router iteration
     - Route afresh
     - Wires kept
   * - 0
     - 13,600 markers, 15.8 min
     - 8,493 markers, 4.6 min
   * - 1
     - 2,748, 12.3 min
     - 764, 4.1 min
   * - 7
     - 98
     - 99
   * - 13 to 14
     - 4
     - 16 to 19
   * - 30 (end of the first attempt)
     - 4
     - 6

The six markers left with the wires kept::

   Metal Spacing  M4  u_header_hi/u_ram  u_merge/net9613  (62.5660, 80.2560) - (62.6290, 80.2800)
   Metal Spacing  M4  u_header_hi/u_ram  u_merge/_0070_   (62.5660, 77.8560) - (62.5810, 77.8800)
   Metal Spacing  M4  u_header_lo/u_ram  net4000          (29.0750, 80.6880) - (29.1060, 80.7120)
   EndOfLine      M4  u_header_hi/u_ram  u_merge/_0070_   (62.5660, 77.8560) - (62.5810, 77.8800)
   Short          M4  u_header_lo/u_ram  net3000          (29.1060, 78.5280) - (29.1230, 78.5520)
   Short          M3  u_merge/_1041_ u_merge/net10227   (28.9800, 92.6410) - (28.9980, 92.7410)

Five of the six lie on M4 against the header store's obstruction within
0.04 um outside its pin edges (x = 29.106 and 62.566 um), 12 to 15 um
below the column's top, below the corner strips; three of the route
afresh's four (at y = 91.7 to 92.1 um) and slice run 22e's four were of
the same kind. Run 28 bars V4 in a strip 0.2 um
wide outside those edges. The second attempt (the marked nets routed
again) was stopped for cores, with run 28 started.

Slice run 28
------------

From RTL, 8 threads, commit 988edca's scripts and constraints, 12:13 to
13:26 UTC. Its placement is run 27's (the V4 strips do not reach the
placer).

- Tree: 13 of the 30 clock gates delayed, as in the trial; 8 of 33 late
  leaves fed from one level up (the spine pin registers' five of
  ``clkbuf_leaf_104`` to ``108`` from about 17 ps late to about 10 ps
  early). Hold repair after the tree: 2,407 buffers on 1,133 endpoints
  (run 27: 3,719 on 1,080).
- Global route: 0 overflow, usage 32.3%. Repair after it: setup +0.7 ps,
  hold +6.0 ps after 848 buffers on 705 endpoints (run 27: 1,044
  endpoints and an overflow; run 25: 840 on 749). The incremental route
  after the repair ended without overflow.
- Detailed route: 64 iterations in 33 minutes, 1 marker left, which the
  router held from early on::

     violation type: Cut Short
     	srcs: obstruction:  net:u_header_lo/net3470
     	bbox = (29.0880, 18.5760) - (29.1060, 18.6000) on Layer V4

  A V4 on a header store pin's outer end cuts into the strip. The strips
  now leave 0.05 um above and below each SRAM pin open (commit 3b396a3,
  checked at the floorplan stage: 534 strips between the pins), not yet
  routed.
- Area: 9,916 um2 of cells and macros, 56.3% of the core
  (``report_design_area``; run 25: 9,996 um2, 56.8%).

Partial sign-off before any ECO (``signoff run signoff/rmr_slice.toml -j 4
--only slack,clocks,electrical,parasitics,corners,routing``): SIGNOFF
FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice run 28 (no ECO)
     - Slice run 25 (no ECO)
   * - setup
     - -7.5 ps at SS on 2 endpoints (``u_merge/flight_line[231]`` to the
       skid's head entry)
     - +17.0 ps
   * - hold
     - -8.6 ps at FF on 21 endpoints (merge into the skid's entry 3),
       -4.0 ps at SS on 31 (header store read data into the in-flight
       line)
     - -12.6 ps at FF on 33
   * - port skew
     - 66.2 ps at SS (149 of 998 port registers over 44.4 ps), worst
       ``u_merge/flight_line[144]``, 66 ps after the mean
     - 72.0 ps (216 of 997)
   * - clock pin slew at TT
     - 131.8 ps on 3 pins (``u_skid/g_entry[3].data[307]`` and two more;
       limit 60)
     - 25.6 ps
   * - slew
     - 41 pins at SS, worst 379.1 ps
     - 57 pins, worst 364.3 ps
   * - routing
     - 1 (the V4 marker above)
     - 0

The in-flight line's gate was delayed by three buffers to 4.9 ps of the
ungated mean on placement parasitics, and arrives 66 ps after it routed:
its clock runs round the header store column (*Implementation flow*,
section Clock tree in the slice), which the placement estimate does not
see. The three clock pins over the slew limit are skid registers more
than 25 um from their leaf buffer, which the ECO moves to a nearer leaf
(its first pass moved 14 such registers, ``u_skid/g_entry[3].data[307]``
among them).

Its first ECO pass (``make slice-eco``, 8 threads, wires kept) moved 14
registers to a nearer leaf and fed two late subtrees of the register tree
from one level up (registers 521 to 553 ps against a mean of 492 ps); its
detailed route started at 11,643 markers and ended its first attempt at
13 after 30 iterations::

   Metal Spacing          M4  u_header_hi/u_ram  u_merge/_0000_   (62.5660, 91.3440)
   Metal Spacing          M4  u_header_hi/u_ram  net3876          (62.5660, 91.1040)
   Metal Spacing          M4  u_header_lo/u_ram  u_merge/_0000_   (29.0750, 83.2800)
   Lef58SpacingEndOfLine  M4  u_header_hi/u_ram  u_merge/_0000_   (62.5660, 91.3440)
   Cut Short              V4  obstruction  u_merge/_0000_         (62.5920, 91.3440)
   Cut Short              V4  obstruction  net3876                (62.6400, 91.1040)
   Cut Short              V4  obstruction  net4030                (62.7360, 66.7680)
   Cut Short              V4  obstruction  ovr_rdata[26]          (29.0880, 86.6880)
   Cut Short              V4  obstruction  u_merge/_0000_         (29.0400, 83.2800)
   Cut Short              V4  obstruction  u_header_lo/net3470    (29.0880, 18.5760)
   Cut Short              V4  obstruction  ovr_rdata[22]          (28.9440, 74.2080)
   Lef58CutSpacingTable   V4  obstruction  u_merge/net8364        (62.7660, 92.1600)
   Short                  M4  ovr_rdata[26]  u_header_lo/u_ram    (29.1060, 86.6880)

So the router does not take the V4 strip as a bar: where it runs out of
room it puts its vias into the strip and reports them against the
obstruction, and the M4 markers against the SRAMs' obstruction come back
beside them. All but two stand within 10 um of the column's north
corners, on nets of the merge and of the override's read data that turn
there. The strips move the markers without removing their cause, the
crowding where the read data and the nets round the column turn at those
corners after the ECO adds its repair buffers. The second attempt (the
marked nets routed again, 30 iterations) ended at 25 markers, and the pass
wrote its result with them (variant ``eco_first``, 15:10 UTC). The second
ECO pass was stopped for the session's end.

Partial sign-off of that first pass (``signoff run
signoff/rmr_slice.toml -j 6 --only
slack,clocks,electrical,parasitics,corners,routing``, variant
``eco_first``): SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice run 28 after its first ECO pass
   * - setup
     - -54.2 ps at SS on 2 endpoints (``u_merge/m_valid`` to the enable
       of the skid's entry 1 clock gate)
   * - hold
     - -13.2 ps at FF on 22 endpoints (shift paths inside the skid's head
       entry), -8.4 ps at SS on 3
   * - clocks
     - pass (port skew and clock pin slew, 10 of 10)
   * - electrical
     - pass (no slew pin)
   * - routing
     - 12 markers: 7 V4 cuts in the strips, 3 M4 spacing and 1 end-of-line
       against the header store's obstruction, 1 M4 short to it, all at
       the pin edges 75 to 92 um up (the column's top is 92.6 um)
   * - parasitics, corners
     - pass

The scan shift test on its netlist and chain plan passes (4 chains of
1,548 flops, 200 of 200 bits each). The setup miss is new with the gate
chains: the enable of a delayed gate now has less of the cycle, since the
ECO's late subtree step fed the launching merge register's subtree from
one level up (its registers 521 to 553 ps against a mean of 492 ps). The
second pass, whose setup repair works with a 40 ps margin, did not run.

Flat timing on the new data
---------------------------

``scripts/flat_timing.sh`` on slice run 28 and top run 17, both before
their ECOs, with run 28's views written from its routed database
(``flow/write_views.tcl``, one session a corner) for the comparison. Top
run 17 was built and its clock balanced on slice run 22e's views, so this
run shows the two levels together, not a judgment of the rebudget:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - -66.4 (``u_slice1/u_merge/m_value[22]`` to ``scan_out[6]``);
       ``scan_in[7]`` into ``u_slice1`` -38.4; inside a slice -1.7
     - -36.4 (``u_slice2`` table read data into ``u_table_ctrl``)
   * - func FF
     - +150.7
     - -24.1 (``u_spine/pkt_valid[0]`` into ``u_slice0``); inside a
       slice -3.7
   * - func TT
     - +67.8
     - +6.6
   * - shift SS, FF, TT
     - +560.7, +716.6, +663.9
     - +25.4, -24.1, +12.3

The scan ports miss in both directions as the budgets predicted (inputs
at up to 557 ps against the slice's 440 ps; run 28's scan paths had no
ECO), and the hold misses from the slices into the top follow from a top
balanced against another slice's clock, as does the spine's miss into
``u_slice0`` at FF.

