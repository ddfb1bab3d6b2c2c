Top run 18: the top on slice run 29's views
===========================================

Top run 18 is the top built from RTL ab5970e with the committed constraints
(commit b213c58's flow; the top's scripts as in top run 17) on the views of
slice run 29 before its ECO (``flow/write_views.tcl`` from run 29's routed
database, one session a corner), 6 threads, 17:41 to 20:08 UTC on
2026-12-27. Detailed route took 89 minutes and ended with 0 markers.

Partial sign-off (``signoff run signoff/rmr_top.toml -j 4 --only
slack,clocks,electrical,parasitics,corners,routing``), once on the views it
was built on and once on the views of slice run 29 after its ECO (the
slice's signed-off state, only slack and electrical):

.. list-table::
   :header-rows: 1

   * - Check
     - On run 29's views before its ECO
     - On run 29's views after its ECO
   * - setup
     - +10.4 ps
     - pass
   * - hold
     - -3.0 ps at SS on 8 endpoints (``u_slice2/tbl_rdata[60]`` into
       ``u_table_ctrl/g_rdata[2].rdata[60]``)
     - -1.5 ps at SS on 3 endpoints (``u_slice2/tbl_rdata[51]`` into
       ``u_table_ctrl/g_rdata[2].rdata[51]``)
   * - slew
     - 6 pins at SS, worst 444.0 ps (``hold8313/A``; also
       ``u_table_ctrl/_3347_/Y``)
     - 6 pins, worst 442.2 ps
   * - clocks
     - pass (16 of 16; port skew 22.4 ps, clock pin slew 44.0 ps)
     - not run
   * - routing
     - 0 markers; the pending row for the top's routing fails as stale
     - not run
   * - parasitics, corners
     - pass
     - not run

The hold misses are the slice's table read data into the top's table
controller, within a few ps; the top's local ECO (``make top-eco``)
repairs slew and capacitance only, so those endpoints need a hold repair
of their own. Neither has run.

Flat timing
-----------

``scripts/flat_timing.sh`` on slice run 29 after its ECO (its sign-off's
netlist and parasitics) and top run 18 (its partial sign-off above), with
the views top run 18 was built on for the comparison:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat setup / hold WNS (ps)
     - Top on the slice's views (ps)
     - Inside a slice, flat (ps)
   * - func SS
     - -3.9 (``u_slice3/u_merge/m_value[22]`` to ``scan_out[14]``) /
       -23.5 (``u_slice2/u_tables/tbl_rdata[51]`` to
       ``u_table_ctrl/g_rdata[2].rdata[51]``)
     - +11.0 / -3.0
     - +37.5 / +29.2
   * - func FF
     - +144.1 / -6.1
     - +102.5 / +5.0
     - +148.2 / +8.3
   * - shift SS
     - +664.9 / +29.9
     - +664.9 / +37.1
     - passes
   * - shift FF
     - +777.8 / -6.1
     - +777.8 / +5.0
     - passes

At the table read data the slice's views read about 20 ps more
optimistically than the flat netlists; the cause is not yet found. In the
flat path the slice's clock pin is reached at 253.9 ps, its launching
register at 585.6 ps (through the slice's tree and the table read gate),
and the top's capturing register at 734.2 ps (through the top's 16 delay
buffers of its balance against the slices and its own table gate); the
data reaches the top's register 468.7 ps after the slice's clock pin, about
441 ps of it inside the slice. A lead to check: 5% of those 441 ps, the
early derate that flat timing puts on every cell inside the slice, is 22
ps, the size of the difference, as if the top's timing did not derate the
views' arcs in the same way.

The cause, found since: the views' arcs are the slice's latest paths
without derate, and flat timing takes the earliest with it. Timed alone in
its views' SDC, slice run 29 after its ECO gives ``tbl_rdata[51]`` an early
arrival of 453.4 ps with the 5% derate (falling, 10 fF), where the view's
arc is 498.9 ps and the top reads 0.95 of it, 474.0 ps: 20.6 ps, the
difference above. The lead was half of it: the top does derate the arcs,
but from the latest delay. The top's SDC now derates the views early
(Integration notes, Derates on the slice views at the top). Sign-off of
top run 18 on slice run 29's views after its ECO with that SDC (``--only
slack``, commit 6f4beaf's constraints): setup +10.4 ps; hold -25.6 ps at SS
on 110 endpoints (``u_slice2/tbl_rdata[51]`` into
``u_table_ctrl/g_rdata[2].rdata[51]``, 1.098 ns in all) and -14.0 ps at FF
on 37 (``u_spine/pkt_valid[2]`` into ``u_slice2/pkt_valid``, 0.234 ns in
all), in both modes.

Hold ECO on top run 18 (top run 18e)
------------------------------------

The local ECO with its new hold step (``flow/eco_hold.tcl``) on top run 18,
read with slice run 29's views after its ECO and the derated views (1.12
on the hold checks): the
slew step changed 4 drivers (``u_table_ctrl`` inverters INVx3 to INVx11 on
``tbl_wdata[29]`` and ``tbl_wdata[38]``, two placement buffers); 468
endpoints started under 10 ps of hold (worst -25.6 ps at SS, the table
controller behind ``u_slice2``'s read data; at FF 282 of them the slices'
spine and table input pins, worst -20.6 ps at ``u_slice2/pkt_valid``), and
four rounds put 681 BUFx2 at 481 endpoints, leaving 2 under 10 ps (worst
+7.3 ps) before routing. No buffer met the 40 ps setup floor.

The held route of the 1,069 changed nets (every other net held) ended its
iterations with 514 markers: 216 shorts, 159 end-of-line keep-outs, 66
metal spacing, 40 end-of-line spacing, 25 cut spacing, 8 cut shorts. 388 of
them lie in one 20 um square of the spine channel (x 180 to 200 um, y 120
to 140 um) and 80 in the square above it. 33 of the new buffers stand in
that square and 69 in the one above, where the spine nets into the slices'
spine-side pins run among the spine's repeaters; each such net is routed
again whole among the held wiring. The run was stopped there and not signed
off. Top run 19 repairs those pins in the flow instead, on the derated
views, before routing.
