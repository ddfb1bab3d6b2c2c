Top run 16: wider repair margins, and a local ECO
=================================================

(The local ECO's route with every other wire held, last section, is of a
later commit than the rest of this record.)

Run 16 builds the top from synthesis on commit be6d821 with the repair
margins of this record's commit (RTL ab5970e) at 6 threads, beside other
runs, on the views of slice run 22e (``eco``), each corner written in a
session of its own. It differs from top run 15 in those views (run 15 had
run 22d's first-pass views) and in the top's repair margins
(``flow/rmr_top/config.mk``): slew 30% and capacitance 20% under their
limits at placement and after global routing (``SLEW_MARGIN``,
``CAP_MARGIN``; none before), and hold with 15 ps (``HOLD_SLACK_MARGIN``;
6 ps before). The run took 131 minutes (run 15: 93): the global route
stage 30 minutes and the detailed route 76, with 0 violations.

Why the margins
---------------

Top run 15's extraction at sign-off read 80 pins over the 320 ps slew limit
at SS, up to 419.2 ps (31% over), on nets that the repair after global
routing had left within the limit on its estimates: spine repeaters from
placement, table control gates and the ingress scan enable tree. Its hold
came out at -3.9 ps (SS) and -2.1 ps (FF), about 10 ps under the 6 ps the
repair had asked for.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 15
     - Top run 16
   * - slew repair at placement, after global routing
     - 7 and 107 violations; 19 and 56 buffers
     - 85 and 193 violations; 34 and 207 buffers
   * - hold buffers (tree step, global route)
     - 1,738 and 415
     - 2,796 and 308
   * - global route, after repair
     - setup -23.0 ps (SS), hold -3.5 ps (FF)
     - setup +1.8 ps (SS), hold +4.6 ps (FF)

Sign-off of the routed top
--------------------------

A partial sign-off (``--only slack,clocks,electrical,parasitics,corners``
with slice run 22e's views) and the full one (below) read:

.. list-table::
   :header-rows: 1

   * - Check
     - Top run 15
     - Top run 16
   * - setup
     - +5.6 ps at SS
     - -21.6 ps at SS on one endpoint (``u_table_ctrl/slice_select[0]``
       to ``u_table_ctrl/response_data[11]``, through ``_3079_``, an
       AO32x1 driving 43.8 fF with 490 ps of slew); +135.9 at TT, +200.4
       at FF; shift +382.6 at SS
   * - hold
     - -3.9 ps at SS, -2.1 ps at FF (3 endpoints)
     - +4.8 ps at FF, +10.8 at TT, +19.0 at SS: met in both modes
   * - slew
     - 80 pins at SS (worst 419.2 ps), 32 at TT and FF
     - 11 pins at SS on six nets (worst 561.3 ps, ``place3521``, a BUFx2
       driving four table control gates), 7 at TT, 3 at FF
   * - clocks
     - pass (pin slew 33.0 ps at TT)
     - pass: pin slew 43.8 ps, port skew 35.4 ps, latency 642.9 ps at SS

Full sign-off: ``signoff run signoff/rmr_top.toml -j 4`` with slice run
22e's views and GDS: SIGNOFF OPEN, 26 passed; open: slack,
electrical, levels, record; not applicable: frozen, antenna, rebuilt,
faults. DRC (258 rules, 0 markers, 5,577 s), LVS, routing, clocks,
parasitics, corners, IR, power, equivalence, crossings, bench, coverage,
mutants and gate simulation pass. Slack and electrical read as the partial
sign-off above. Power (2.36 mW) and drop (0.55%) count the slices at 0 W,
since ``levels`` found no passing run of the slice on its GDS; 13,177
placed cells, 1,862 um2 of cells, 78.7% with the slices as macros.

The top scan shift test passes on run 16's netlist and chain plan with
slice run 22e's (``tests/scan/run.sh rmr_top``): 20 chains, 16 through the
slices and 4 of the top (576, 576, 577 on ``clk``, 230 on ``pclk``). The
floorplan check with slice run 22e: 74 pass, 1 fails (slice utilization
56.8% against 52 +- 3); channels 12.00, 12.00 and 2.78 um, SLVT 6.3% of
the top's 13,177 cells and 14.2% of the block's 124,421.

Flat timing
-----------

``scripts/flat_timing.sh`` on slice run 22e with top run 16 (the partial
sign-off's netlist and parasitics): FAIL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 15
     - Top run 16
   * - setup at SS
     - -36.4 ps (into ``u_slice1/spine_tbl_index[6]``)
     - -42.6 ps (``scan_in[5]`` into ``u_slice1``), -21.6 inside the top
   * - hold at SS
     - -27.7 ps inside the top (TNS -671.6 ps)
     - -4.0 ps inside the top (``scan_in[17]``), -2.2 ps from a slice
       into the top (TNS -10.6 ps)
   * - hold at FF
     - -6.6 ps into a slice
     - +8.1 ps
   * - setup and hold at TT
     - +99.0 and +8.6 ps
     - +120.6 and +15.2 ps

The setup miss into ``u_slice1`` reads +4.2 ps in the top's own view. The
top delivers 264 ps of slew at the slice's ``scan_in[1]`` pin, through a
long wire from its buffer ``wire2025``, and the slice's hold buffers behind
the pin (``hold7350``, 160.6 ps, and ``hold7351``) slow down with it,
which the slice's view, timed from a sharp edge at the pin, leaves out.
The hold misses at SS are the reference register term of the flat run
(``doc/integration.rst``), which the wider hold margin has narrowed from
-27.7 to -4.0 ps.

The local ECO
-------------

``flow/eco_local.tcl`` on run 16's routed database read the same six nets
from its own extraction and changed one cell for each: ``place3521``
BUFx2 to BUFx6f, ``u_table_ctrl/_3079_`` AO32x1 to AO32x2 (SLVT),
``place3572`` BUFx2 to BUFx6f, ``u_spine/_460_`` INVx6 to INVx13,
``place3587`` BUFx3 to BUFx10, and a BUFx6f (``eco_local_buf_0``) beside
``u_slice3``'s ``rel_handle[17]`` pin for the long net to ``place3629``.
Routing only the 16 nets of those cells, with every other wire kept, did
not work: the router's first pass counted 432,581 markers at half of the
die, whether the global route of the 16 nets ran in the same session or in
the one before. The top is therefore routed afresh after the changes
(``flow/eco_groute.tcl``): its global route took 36 minutes at 8
threads beside other runs (1 overflow left), and its detailed route 75
minutes, ending with 0 markers. A partial sign-off of the result
(``--only slack,clocks,electrical,parasitics,corners``, variant ``eco``):
SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 16
     - Run 16 after the local ECO
   * - setup at SS
     - -21.6 ps (1 endpoint)
     - -12.3 ps (``u_slice3/scan_out[1]`` to the port ``scan_out[13]``)
   * - hold
     - +4.8 ps at FF
     - -113.1 ps at FF (197 endpoints), -109.7 at SS (36)
   * - port skew
     - 35.4 ps
     - 122.7 ps (6 port registers over, ``u_release/rel_handle[54]``)
   * - clock pin slew
     - 43.8 ps
     - 56.5 ps
   * - slew
     - 11 pins at SS
     - 106 pins at SS (worst 860.8 ps), 59 at TT, 56 at FF

The six changed nets are repaired, but routing the whole top again, clock
nets too, from a global route of its own undid the closure that the flow's
route, with its repair on that route, had reached. ``make signoff``, the
views and the hand-off take the top without its ECO; a route of the changed
nets that keeps every other wire is what the ECO needs.

The local ECO with every other wire held
----------------------------------------

The local ECO was then run again on run 16's routed database with the
other wires held (``flow/eco_held_route.tcl``, ``flow/eco_splice.py``,
``flow/eco_held_finish.tcl``; variants ``ecoh`` to ``ecoh3`` of the run's
folder, scripts of this record's commit, 3 to 6 threads beside other
runs).

- First try (``ecoh``): the same six changes, the 16 changed nets routed in
  a scratch session where the other 15,058 signal nets were special wiring:
  232 markers in the router's first pass, 0 after its fourth (about 10
  minutes). The partial sign-off (slack, clocks, electrical, parasitics,
  corners, routing) then failed routing with thousands of markers on nets
  that were not touched (M2 minimum area 9,647, M3 818, M4 1,308, corner
  spacing 1,447): ``eco_local.tcl`` had extracted the top in its own
  session, which rewrites every wire in the database without the router's
  patches (the placed ECO's DEF had 1,789 patch rectangles against the
  routed top's 21,553), and the held wiring came from that database. The
  432,581 markers of the earlier try, which also started from that
  database, likely had the same cause (not run again). The local
  ECO now reads the final report's SPEF instead, and its DEF keeps the
  patches (21,560).
- Second try (``ecoh2``), the same route on the patched wiring: 0 markers
  in the router; partial sign-off: slack, electrical, clocks, parasitics
  and corners pass (their pending rows then fail, with nothing under
  them), routing fails with 12 markers, all between a rerouted net and a
  held one (corner spacing on M2 to M4, end-of-line spacing and keep-out on
  M4). The router does not check those rules against special wiring.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 16
     - Run 16 with the held-route ECO (``ecoh2``)
   * - setup
     - -21.6 ps at SS (1 endpoint)
     - +4.0 ps at SS, +136.2 at TT, +200.5 at FF; shift +382.6 at SS
   * - hold
     - +4.8 ps at FF, +19.0 at SS
     - +4.8 ps at FF, +10.6 at TT, +19.0 at SS
   * - slew and capacitance
     - 11 pins at SS, 7 at TT, 3 at FF
     - 0 pins; worst slew 307.6 ps at SS (``u_table_ctrl/_3348_/Y``)
   * - clocks
     - pass: clock pin slew 43.8 ps, port skew 35.4 ps
     - pass: clock pin slew 43.8 ps, port skew 35.6 ps
   * - routing
     - pass
     - fail: 12 markers between rerouted and held nets

- Markers to the held nets: the finish session now checks each rerouted
  net's extent with the router's checker once every net is regular again
  (it found the same 12) and names the held nets in them for another
  attempt. A third try that rerouted those 9 nets as well, from a global
  route of their own, ended with 25 markers: each freshly rerouted net
  meets other held wiring. A try that kept every net within 2 um of a
  changed net routable (5,343 nets) was stopped after 9 minutes of the
  router's first pass at 10 GB, and one with 0.5 um (3,963 nets) was
  stopped before its route ended, to free the cores for slice run 25. So was a detailed route of the spliced top
  with every net regular, on the routed top's guides and guides around the
  rerouted nets' wiring: it began as a full route (track assignment of
  every net, 60% of its first pass after 12 minutes at 8 threads). A held
  route of the second try's result in which only the 939 nets within 1 um
  of its 25 markers were routable (with guides around their own wiring)
  stood at 385 to 386 markers through its first three passes (about 18
  minutes each) and was stopped.

Flat timing of slice run 22e with this top (``ecoh2``, netlist and SPEF of
its final report): FAIL. Setup -41.6 ps at SS from ``scan_in[5]`` into
``u_slice1`` (as on run 16: the slew at the slice pin), while the worst
path inside the top is now +60.2 ps (run 16: -21.6); hold -3.3 ps at SS
inside the top (``scan_in[17]``) and -2.3 ps from a slice into the top;
at FF and TT every kind meets setup and hold.
