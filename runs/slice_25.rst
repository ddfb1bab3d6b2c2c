Slice runs 24 and 25: the header store column's north corners
==============================================================

Every routing marker of slice runs 22 to 23 stood at the header store
column's north corners (``runs/slice_22e.rst``): there the high half's
read data, whose pins run up to the corner, and the override's read data
turn from the write pocket into the north channel beside the nets that
come round the column, and repair buffers stood against the pin edge. Two
floorplans were built side by side from RTL ab5970e (scripts of commit
035870b's working tree, 6 threads each), each with its reason:

- Slice run 24: a cell-free strip 3 um wide and 10.8 um deep beside each
  pin edge below the north corners (a placement blockage; the taps that
  tapcell put there go again, as in the channels), so that no cell takes
  the tracks where the read data turns.
- Slice run 25: the same strips, and the column 2.16 um lower (south
  channel 7.56 um, north channel 14.28 um), so that the north channel's
  285 crossing nets have 500 usable tracks (57%) against the south
  channel's 138 on 264 (52%); before, 285 nets had 424 (67%).

Slice run 24 was stopped in its global route step after 75 minutes: the
hold repair after global routing stood at -115.1 ps on
``u_merge/m_handle[4]`` after 968 buffers (run 25's took 550 seconds and
840 buffers). Its first ECO stage is not reached, and the strips alone are
not judged.

Slice run 25
------------

- Placement: the floorplan check on its global placement passes (0
  failed, SLVT 18.6% of 22,278 cells).
- Tree: hold +5.8 ps after the tree step's repair, no setup miss.
- Global route: 0 overflow, usage 31.8%; repair after it inserted 146
  slew buffers in 79 nets and 840 hold buffers. The step took 17.9 minutes
  (run 22: 42.2).
- Detailed route: 0 markers after 43 iterations (43.9 minutes); run 22's
  route had left 1 and run 23's 2, at the column's corners.
- Cells after the route: 4,648.8 um2 of standard cells (sign-off's
  count) beside 5,266.8 um2 of SRAMs in a core of 17,603 um2, 56.8%.

Sign-off of the routed run before any ECO (``signoff run
signoff/rmr_slice.toml -j 4``, variant ``base``): SIGNOFF FAIL, 24 passed;
failed: routing, slack, clocks, electrical; open: record.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice run 25 (no ECO)
   * - routing
     - 0 violations, 0 shorts, 0 opens (fails only because the pending row
       ``rmr_slice:routing:*`` then has nothing under it)
   * - setup
     - +17.0 ps at SS, +127.8 at TT, +162.6 at FF; shift +5,519.7 at SS
   * - hold
     - -12.6 ps at FF on 33 endpoints (skid shift paths,
       ``u_skid/g_entry[2].data[243]`` to ``data[253]``), -1.7 ps at TT on
       1, +14.3 at SS
   * - clocks
     - port skew 72.0 ps at SS (216 of 997 port registers over 44.4 ps;
       latest ``u_skid/g_entry[0].data[142]``), clock pin slew 25.6 ps
   * - slew
     - 57 pins over 320 ps at SS, worst 364.3 ps (``u_merge/_2993_/A1``)
   * - DRC, LVS, IR, equivalence, bench, coverage, mutants, gate
       simulation, power, crossings
     - pass; DRC 0 markers on 258 rules; drop 0.78% at 40.8 mW
   * - cells, utilization
     - 28,140 placed cells, 56.8%

Hold, port skew and slew are what the slice's ECO stage mends
(``runs/slice_22c.rst``: on run 22 its first pass took port skew from
55.9 to at most 45.9 ps, and run 22e met it with 34.5 ps).

The first ECO pass (``make slice-eco``'s first step, ``flow/eco.tcl``) moved
two scan chain ends and heads, fed two late clock subtrees from one level
up, strengthened three clock gates, repaired slew with 186 buffers in 108
nets and 2 resizes, setup with 5 buffers and 9 threshold swaps, and hold
with 328 buffers (on its estimates: setup +21.4 ps, hold +10.0 ps); 803
cells new or resized, 1,506 nets with new or moved pins. Its detailed
route, every net again from the pass's global routes, stood at 4 markers
after its 30 iterations: a short of two ECO nets on M3 and three M4
markers against ``u_header_hi/u_ram``'s east edge at y 91.7 to 92.9 um,
within the strip below the north-east corner (the column's top is now at
92.66 um), two of them on nets that the pass's slew repair had added.
The router's second attempt (the four marked nets routed again on the same
guides) stood at 8 markers from its 14th iteration, with iterations
lengthening past 10 minutes after its 22nd, and the pass was stopped there;
no ECO result of run 25 was signed off. The base route of the same
floorplan converged to 0 in 43 iterations; the ECO routes every net again
within 30 iterations, after its slew repair has added buffers on nets that
cross the column. Routing the ECO's changed nets on the base wiring
instead, or the base route's iteration count for the ECO, is the next
thing to try.
