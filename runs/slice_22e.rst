Slice run 22e: the second ECO pass on run 22d
=============================================

Run 22e is the second pass of ``flow/eco.tcl`` on slice run 22d's first-pass
result (variant ``eco1``), run as ``make slice-eco``'s second step would run
it (``RMR_ODB`` the first pass's ``6_1_fill.odb``, its chain plan), then the
flow's final report and GDS as variant ``eco``. Scripts of commits 723cf0d
and 5a77fe2; RTL ab5970e. It is not a ``make signoff`` run.

The pass
--------

- Edits: none. No register was far from its leaf, no chain head or end and
  no clock subtree was late, no clock gate over its limit.
- The repair stopped twice before it ran (``RSZ-0074``, a net's global
  route reaching 1 of its 2 pins): on ``u_merge/wire8120``, a wire buffer of
  the first pass placed against the placement blockage above the header
  store, and on ``u_merge/_4140_``. The global route, whether incremental
  from the routed database, afresh for every net, or after a new pin access
  analysis, missed 40 pins of 20 routed nets (``EST-0026`` in the
  estimate). Since commit 723cf0d those nets keep their extracted
  parasitics and the repair leaves them alone; the pass then repaired slew
  with 16 buffers, setup with 1 buffer and 1 resize (+43.1 ps on its
  view) and hold with 123 buffers (+10.0 ps).
- Detailed route: the first try, with the default of 64 iterations, stood
  at 4 markers from its 33rd iteration on, with single iterations of over
  16 minutes after the 40th, and was stopped at iteration 43. Run again
  with ``RMR_ECO_ROUTE_END_ITER = 30`` and two attempts: attempt 1 left 5
  markers, attempt 2 (the 5 marked nets rerouted) 9. The final report and
  GDS followed.

Sign-off
--------

``signoff run signoff/rmr_slice.toml --record -j 8``: SIGNOFF FAIL, 27
passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels,
faults, record. The row that ``--record`` wrote is not kept, since the
run did not pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 22d (first pass, partial)
     - Run 22e
   * - setup
     - +36.2 ps at SS
     - +42.1 ps at SS, +118.4 at TT, +152.2 at FF; shift +5,471.6 at SS
   * - hold
     - -7.1 ps at FF on 14 shift paths
     - +8.7 ps at FF, +15.2 at TT, +26.1 at SS
   * - clocks
     - pass, port skew 32.8 ps
     - pass: port skew 34.5 ps, clock pin slew 24.2 ps, latency 424.0
       ps at SS
   * - slew and capacitance
     - 1 pin at SS
     - pass
   * - routing
     - pass (router 3 markers)
     - fail: 4 markers on M4 where wires end at SRAM edges, 3 at
       ``u_header_hi/u_ram``'s east edge (x 62.57 um, ``net3918`` twice,
       ``net4470``) and 1 at ``u_header_lo/u_ram``'s west edge (x 29.09
       um, ``net3939``)
   * - DRC, LVS, IR, equivalence, bench, coverage, mutants, gate simulation,
       power, crossings
     - not run
     - pass; drop 0.77% at 40.9 mW; DRC 0 violations on 38 of 187 windows
   * - cells, utilization
     - 56.7%
     - 27,811 placed cells, 4,643 um2 of standard cells, 56.8%

The scan shift test passes on the pass's netlist and chain plan: 4 chains
of 1,548 flops, 200 of 200 bits each. The floorplan check with top run 15
fails only on the slice's utilization (56.8% against 52 +- 3); 74 checks
pass, among them 20 of 20 chains traced and SLVT 14.4% of the block.

What the markers show
---------------------

Every marker of runs 22d and 22e lies on M4 within 0.06 um of the pin edge
of a header store SRAM: ``u_header_lo/u_ram`` (MX) has its pins on its
west edge, ``u_header_hi/u_ram`` (R180) on its east edge, and the markers
stand at x 29.09 and 62.57 to 62.60 um. The three nets are none of the
SRAMs' own: each crosses the header store column from a repair buffer east
of it (``place3919``, ``place3940``, ``wire4471``, x 64.6 to 66.0 um) to
``u_merge`` cells west of it (x 10.9 to 27.8 um). With M5 the slice's top
layer, a net can cross the column east-west only through the channels at
its ends, and these come down beside the pin edges, where the router ends
their M4 segments against the SRAM's pins and blockage. The router's own
count of such markers was 3 (22d) and 4 to 9 (22e), its last iterations
spend their time there, and rerouting the marked nets on the same guides
moves the markers without clearing them.

The cause is the merge logic placed on both sides of the header store
column, which the floorplan was meant to avoid (no wide bus across a macro
column). Keeping ``u_merge`` on one side (a region or a placement
blockage), or a routing blockage on M4 along the pin edges outside the
pins' own access, is the fix to try; neither has been tried.

Routing trials on run 22e's database
------------------------------------

After the sign-off, the run's routed database (variant ``eco``) was routed
again in sessions of its own, each reading the pass's global routes
(``eco.guide``), with the fillers out and back in, by scripts that were not
kept: none of them is part of the flow, and none cleared the markers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed again
     - Router markers
   * - A: V3 and V4 blockage in a 0.08 um strip outside every SRAM edge
     - 7
     - 414 after the first pass, 269 after the second (stopped); the
       strip also stood within the cut spacing of vias on the SRAMs' own
       pins
   * - B: every net with a wire within 1 um of a marker
     - 148
     - 871, 106, 90, 80, 50, 10, ... 5 after 30 iterations (78 minutes)
   * - C: as B within 0.3 um
     - 69
     - 567, 102, 67, 37, 9, 7 (stopped)
   * - D: V3 and V4 blockage from 0.034 to 0.086 um outside each SRAM's
       vertical edges, and the nets with a via there
     - 18
     - 373, 241 (stopped); the V3 part stood within the cut spacing of
       M3 vias that the SRAM pin nets use 0.12 um from the edge
   * - E: V4 keep-out over the M5 tracks less than 0.095 um from each
       SRAM's vertical edges, and the nets with a via there
     - 6
     - 98, 21, 21, 9, 10, 10 (stopped)
   * - F: as E, and every net within 1 um of a marker
     - 152
     - 113, 103, 63, 62, 62 (stopped)

All 5 markers left by trial B are of one kind: M4 of a passing net
(``net3888``, ``net3854``, ``u_merge/net8117``, ``u_merge/net8121``)
against the obstruction of ``u_header_hi/u_ram`` or ``u_header_lo/u_ram``,
at the via where the net comes off an M5 track 0.038, 0.054 or 0.086 um
from the SRAM's edge, one of them a short into the SRAM. The SRAM views
obstruct M1 to M4 over the whole macro, and that obstruction is wide metal,
so M4 keeps 0.072 um from it (the platform's wide-metal spacing), while a
V4 via's M4 enclosure reaches 0.023 um past its centre: no via may stand on
an M5 track less than 0.095 um from the edge. The router placed such vias
on passing nets after every trial without a keep-out, and the checker
marked each of them; the SRAMs' own pin nets used none of those tracks for
a via (a check of the database with the keep-out of trial E found only the
three marked nets' vias in it).

With the keep-out (trials E and F) the router no longer had those tracks,
and its markers moved to the column's top corners (x 28 to 29 and 62 to 64
um, y 93 to 96 um; trial F after its third pass: 24 shorts, 15 metal
spacing, 12 end-of-line keep-out, 5 end-of-line spacing and 7 cut
markers), where the high half's read data turns
from the pin edge into the north channel and the crossing nets come down
beside it. The keep-out removes one class of marker but leaves the router
too few tracks at those corners when only a neighbourhood is routed again.

The keep-out in a full route
----------------------------

The keep-out of trial E was then put into the slice's floorplan and the
slice built from RTL to detailed route with it (slice run 23, stopped after
the flow's detailed route; scripts of this record's working tree, RTL
ab5970e, 6 threads). The route ended after 64 iterations with 2 markers at
one via of ``net3550`` beside ``u_node_bank0/u_ram``'s east edge: the via
stands in the keep-out (a cut short against the obstruction) and its M4
against the SRAM. Run 22's own route had ended with 1 marker at an SRAM
pin. The router treats the keep-out as it treats the spacing to the SRAM
obstruction, a cost that it pays where the tracks run short, so the
keep-out is no fix, and it is not in the flow. What is left is the
shortage of tracks beside the SRAMs' pin edges, above all at the header
store column's top corners; the floorplan there (where the read data of
the high half turns into the north channel beside the nets that cross the
column) is the next thing to change.

A route with every other wire held
----------------------------------

Later, the held route of the top's ECO (``flow/eco_held_route.tcl``, commit
e317178) was tried on run 22e's fill stage: the nets of the router's last
report (``net3918``, ``net3939``, ``net4011``, ``net4013``, ``net4470``)
routed in a scratch session where the other 28,332 signal nets were
special wiring, with the V4 keep-out of trial E. On the pass's global
routes it ended with 7 markers after 20 iterations, on a global route of
only those nets with 7 as well, all of the same kind at the same corners
(x 29.05 and 62.60 to 62.65 um, y 91.2 to 93.8 um): with every other wire
held, the five nets still come down M5 beside the pin edge, where the
held nets leave them no track 0.095 um or more from the SRAM.
