Slice runs 29 and 30: the tree timed on global routes
=====================================================

Slice run 28 (``slice_26.rst``) routed with one marker, but its tree had
been balanced on placement parasitics. This record follows the cause of its
port skew and of its ECO's hold buffers to the clock nets that run round the
header store column, and the tree step that times them on global routes.
All runs are on RTL ab5970e and slice run 28's placement, at 7 threads
unless said otherwise, 2026-12-27 UTC.

Slice run 28's clock, routed against estimated
---------------------------------------------

The register clock arrivals of slice run 28 at SS, read once on the tree
step's placement parasitics (``4_1_cts.odb``) and once on the final SPEF,
per clock gate (registers' mean against the ungated registers' mean):

.. list-table::
   :header-rows: 1

   * - Clock pin or branch
     - Tree step (placement parasitics)
     - Routed (extracted)
   * - ungated registers' mean
     - 448.0 ps
     - 492.1 ps
   * - ``clkbuf_leaf_7_clk`` input (feeds the skid's and the in-flight
       line's four gates through their 3-buffer chains)
     - 186.7 ps, slew 47.9 ps
     - 247.3 ps, slew 107.7 ps
   * - ``clkbuf_leaf_5_clk`` input (feeds the input buffer's gates)
     - 239.8 ps
     - 279.1 ps
   * - skid entry 1 gate's registers
     - +4.8 ps
     - +41.6 ps
   * - in-flight line gate's registers
     - -4.6 ps
     - +45.7 ps
   * - input buffer gate 1's registers (1 chain buffer)
     - -7.4 ps
     - -9.9 ps

Everything routed arrives about 40 ps later than estimated, but the net
into ``clkbuf_leaf_7_clk`` 60.6 ps later: its driver,
``clkbuf_1_0__f_clk``, stands at x 72.9 um, east of the header store column
(x 29.1 to 62.6 um, y 8.7 to 92.7 um), and the leaf at x 24.4 um west of it.
The SRAMs block M2 to M4 and the slice routes no higher than M5, which runs
north-south, so the net runs round an end of the column, while the tree
builder and the placement estimate draw it straight through. The delay
chains, sized on the estimate, thus left the four gates 35 to 46 ps late at
sign-off (port skew 66.2 ps). A scan of run 28's tree found 16 clock nets
with a driver and a load on either side of the column, among them four of
the register tree's fourth-level buffers just east of the column (x 66.4 to
69.1 um) with all their 5 to 7 leaves west of it (x 5 to 25 um): the tree
builder had placed them on its branch points, which fell on the column, and
legalization had moved them to its east edge. The registers west of the
column (1,290 of 6,192) arrived at 524.5 ps on average routed, against
483.6 ps east of it.

Run 28's first ECO pass of the last session took those arrivals as they
were: after its clock steps (14 registers moved to a nearer leaf, two late
subtrees fed from one level up, four gates strengthened) its repair found
1,324 hold endpoints and put in 823 hold buffers, 413 of them west of the
column's north half and 273 in the channel east of it, where its routing
markers stood.

ECO with the chain trim on run 28
---------------------------------

The ECO's new chain trim (``flow/eco.tcl``, commit b03031d) on run 28's
routed database took two of the three delay buffers from each of the four
gates (19.3 to 19.9 ps a buffer; skid entry 1's registers went from 533.5
to 497.5 ps). The late subtree step then moved three subtrees and the gate
step strengthened the four gates all the same (their latest registers
stayed more than 38 ps after the mean), and the repair put in 506 hold
buffers on 746 endpoints. Its first route attempt stopped with DRT-1231 on
``spine_tbl_index[7]/SE``; its net, a branch of ``scan_en``'s buffer tree,
lost its wires, and the second attempt sat at 587 markers from its 11th
iteration to its 21st. It was stopped there: ``flow/eco_droute.tcl`` now
keeps a large net's wires on DRT-1231 and reroutes the small nets round the
pin instead.

A rerun of run 28's flow at commit a0f01d4 (V4 strips with the SRAM pins
left open) gave the same tree and global route as run 28 (2,407 hold
buffers after the tree, 848 after global route) and was stopped before
detailed routing once run 29 had started.

The tree step on global routes
------------------------------

``flow/rmr_slice/cts_post.tcl`` (commits b03031d and b213c58,
``RMR_CTS_GLOBAL_ROUTE = 1``; *Implementation flow*, section Clock tree in
the slice) now moves a clock buffer whose loads all lie beyond an SRAM to
their centroid, or copies it for those loads where it has loads on both
sides, times the SRAM, gate and late-subtree steps on global-route
parasitics, and feeds late subtrees from one level up top down in rounds.
On run 28's placement (slice run 29)::

   [INFO FLW-1066] clkbuf_4_0__f_clk_regs moved to its 6 loads beyond an SRAM, at (15.5, 30.1) um
   [INFO FLW-1067] clkbuf_1_0_0_clk_regs: 2 of its 6 loads beyond an SRAM take a copy of it, at (16.2, 58.9) um
   [INFO FLW-1068] clock buffers beyond an SRAM: 2 moved, 13 copied
   [INFO FLW-1056] clock gates: 0 of 30 delayed, ungated registers' mean 512.0 ps
   [INFO FLW-1057] round 1: rmr_clkbuf_far_12, 332 registers 57.0 ps after the ungated mean, now 6.4 ps
   [INFO FLW-1058] late subtrees: 5 fed from one level up, 10 taken back

On global-route parasitics no gate arrives early, so no delay chain goes
in. The first rounds of the late-subtree step listed some buffers more than
once (the walk reached a net from two roots); the walk now visits each net
once, and the run was started again.

The repair after the tree then stopped at once with ``EST-0104``
(inconsistent parasitics state) on global-route parasitics, and ran on
placement parasitics instead: 2,774 hold buffers on 1,221 endpoints in 37 s
(run 28: 2,407). Slice run 30, the same tree with a placement estimate
before the global-route one (which clears the estimator's list of edited
nets), got past the error, but its hold repair on global-route parasitics
had not converged after 35 minutes (iteration 1,070, TNS from -11.0 ns to
-6.8 ns, its worst endpoint ``u_node_bank1/u_ram/wd_in[46]`` at -39.6 ps
throughout) and was stopped. The hook now repairs on placement parasitics,
as run 29 did; rebuilding run 29's tree from its placement with commit
b213c58's hook gave the same cells, masters and locations
(``4_1_cts.odb``, 28,739 instances compared one by one).

Slice run 29 then went through global route with 0 overflow (repair: 156
slew buffers, 102 setup and 361 hold endpoints, 446 hold buffers; run 28:
705 endpoints, 848 buffers; clock slack +7.4 ps) and detailed route to 0
markers (28.6 minutes). Design area 9,890 um2 (report_design_area, 56%;
run 28: 9,916 um2).

The routed register clock at SS (extracted), all 6,192 registers:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 28
     - Slice run 29
   * - mean, standard deviation
     - 492.1 ps, 26.2 ps
     - 481.0 ps, 12.8 ps
   * - earliest to latest
     - 449.9 to 601.7 ps
     - 450.0 to 525.6 ps
   * - west of the header store column (1,290), east of it (4,902)
     - 524.5 ps, 483.6 ps
     - 469.7 ps, 484.0 ps
   * - in-flight line (243) against the mean
     - +45.7 ps
     - -19.0 ps

Partial sign-off of run 29 before its ECO (``signoff run
signoff/rmr_slice.toml -j 4 --only
slack,clocks,electrical,parasitics,corners,routing``): SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice run 29 (no ECO)
     - Slice run 28 (no ECO)
   * - setup
     - -5.4 ps at SS on 1 endpoint (``u_in/ib_count[3]`` to
       ``u_node_bank0/u_ram/ce_in``)
     - -7.5 ps on 2
   * - hold
     - +0.5 ps
     - -8.6 ps at FF on 21
   * - port skew
     - pass
     - 66.2 ps
   * - clock pin slew at TT
     - 82.0 ps on 1 pin (``u_skid/g_entry[1].data[292]``, a register
       moved away from its leaf)
     - 131.8 ps on 3
   * - slew
     - 80 pins at SS, worst 379.9 ps (``u_merge/u_flight_gate/u_icg/ENA``)
     - 41 pins, worst 379.1 ps
   * - routing
     - 0 markers (the pending row for routing fails as stale)
     - 1
   * - parasitics, corners
     - pass
     - pass

ECO on run 29
-------------

Its first ECO pass with the late subtree step on moved one subtree
(``clkbuf_3_5_0_clk_regs``, registers 500.0 to 517.7 ps against a mean of
480.9 ps) and 10 registers to a nearer leaf; the repair then read setup
-42.0 ps and hold -51.5 ps on its estimates, found 1,800 hold endpoints
and put in 1,209 hold buffers. Since the port skew passed before the ECO,
the step is now off (``RMR_ECO_LATE_SUBTREE`` empty, commit b213c58), and
the pass was started again: 10 registers moved to a nearer leaf, no chain,
chain end, subtree or gate edit; 223 slew buffers, 68 setup endpoints, 388
hold buffers on 399 endpoints (10 ps margin), 659 new or resized cells.

That pass's detailed route ran its attempts in one session (commit
b213c58). The first attempt stopped with DRT-1231 on
``u_in/row_slot[15][1]/SI`` at the start of its second iteration, with 302
markers; its net lost its wires. The second attempt went from 6,264
markers to 302 by its fourth iteration and stayed there to its 30th; the
third, which also removed the wires of 13,827 nets within 3 um of those
markers (``RMR_ECO_ROUTE_HALO``), went from 16,382 to 306. All 302 of the
second attempt's markers stood, at the same places, among the third's:
shorts and end-of-line markers on M2 between kept nets and the new hold
buffers' nets, across the slice. A second call of the router in one
session starts from its own state of the first, so the pass wrote its
result with 306 markers. The second ECO pass, a new session, edited little
(no clock edit, 15 slew buffers, 5 setup and 94 hold endpoints, 86 hold
buffers, 106 new or resized cells) and routed the 465 markers it started
with to 0 in 11 iterations (12.9 minutes). Since commit 15e14ad (below)
each attempt runs in a session of its own.

Sign-off of slice run 29 after that second pass (``signoff run
signoff/rmr_slice.toml -j 6``, the ``eco`` variant): SIGNOFF FAIL, 27
passed. Every check passes but two: routing, whose only failing item is
the pending row for routing markers, which now has nothing to cover, and
the record, open under its pending row (the figures differ from the last
recorded run's). Setup +37.4 ps, hold +8.2 ps, clocks (port skew and clock
pin slew) pass, no slew or capacitance pin, LVS, DRC and IR pass; power
40.9 mW; cell area 4,621.5 um2. The scan shift test on its netlist passes
(4 chains of 1,548 flops, 200 of 200 bits each). Design area 9,969 um2
(report_design_area, 57%), so the utilization stays over its target.

Slice run 29b: the same ECO with each route attempt in a session of its own
----------------------------------------------------------------------------

The ECO of commit 15e14ad (``RMR_ECO_ROUTE_SESSIONS = 1``,
``flow/eco_route.tcl``) on run 29's routed database, 6 threads, made the
same edits as the pass above (the same 388 hold buffers). Its first route
session stopped with DRT-1231 on ``u_in/row_slot[15][1]/SI`` as before;
the second session, from the database with that net's wires removed, went
from 5,962 markers to 0 in about 12 minutes. Its second ECO pass then
stopped in ``repair_design``: ``RSZ-0074`` (a net's global route reaches
only some of its pins, "found route to 1 pins, expected 9") on 50 nets in
the route expander, x 90 to 105 um, y 43 to 50 um, one after another, and
the ECO gives up after 50 (``FLW-0991``). The guides that the database
holds for those nets are the same in number and place as in run 29's first
pass result, whose second pass had none of these stops; the cause is not
found. The sessions are off again (commit 75a5788), so that ``make
slice-eco`` is the flow of the run that passes sign-off.

Sign-off of slice run 29 after its ECO, with the stale routing and record
rows taken out of ``signoff/pending`` and ``--record`` (``signoff run
signoff/rmr_slice.toml -j 6 --record``, 20:18 to 20:45 UTC)::

   SIGNOFF PASS rmr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` again (setup +37.4 ps, hold +8.2 ps,
power 40.9 mW, cell area 4,621.5 um2, 22,293 synthesized cells). The
floorplan check on the same database with top run 18 passes 74 items and
fails one, the utilization (56.6% against 52 +- 3).

Reproduction from a clean clone
-------------------------------

A clean clone of commit 7b61edd (whose slice flow, constraints and RTL are
those of slice run 29), with ``build/`` a new folder, ran ``make slice-eco
FLOW_CORES=7 && make slice-views FLOW_CORES=7`` from 23:02 to 01:36 UTC
(2 hours 34 minutes, RTL from the clone's ``rtl/``). Its placement database
is byte for byte slice run 29's; its routed result before the ECO and its
result after the ECO's two passes (netlist, DEF, SPEF and scan chain plan)
equal run 29's once the date lines are left out, as do its LEF and its
three Liberty views, and its GDS differs only in the date fields of its
library and structure records. The ECO's first pass again ended on 302
markers in its second and third attempts, and its second pass routed to 0
markers in its first attempt. The databases after placement differ as
files from run 29's; what they write out does not.

Sign-off of the reproduced slice, from the clone (``signoff run
signoff/rmr_slice.toml -j 5 --out build/signoff/rmr_slice -D
slice_results=build/flow/rmr_slice/results/asap7/rmr_slice/eco``, with the
specification's lock beside the clone): SIGNOFF PASS, 29 passed (``lock``
among them), not applicable: frozen, antenna, rebuilt, levels, faults;
``record`` within 2% of ``runs/signoff.csv``. Setup +37.4 ps, hold +8.2 ps,
port skew 31.8 ps, clock pin slew 25.9 ps, the figures of run 29.
