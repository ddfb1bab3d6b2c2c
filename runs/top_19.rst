Top run 19: the top on derated slice views
==========================================

Top run 19 is the top built from RTL ab5970e on the views of slice run 29
after its ECO (the signed-off slice), with the top's SDC derating the views
early (0.90 on clock-to-output arcs, 1.12 on hold checks; Integration notes,
Derates on the slice views at the top) and the top repairing setup with 20
ps (``SETUP_SLACK_MARGIN``), 8 threads, from 21:51 UTC on 2026-12-27.

Its tree step kept the same 16 delay buffers at the root as top run 18 (the
balance read hold into the slices at -50.1 ps and out of them at -39.4 ps
before repair), with the top's registers 412.9 ps after the slice clock
pins. The repair after the tree then found 1,865 endpoints under the hold
margin and put in 3,810 hold buffers (top run 18: 1,760 and 2,331), and
read setup +25.9 ps and hold +15.1 ps at SS, hold +11.6 ps at FF on
placement parasitics.

Global routing ended with 0 overflow (8.7% of the tracks used). The repair
after global routing then stalled: ``repair_design`` had worked through
about 9,000 of 15,547 nets in its first minutes (186 buffers in 132 nets)
and then spent over 70 minutes on one net, inside the global router's
incremental maze route of the nets it dirtied (a stack sample showed
``FastRouteCore::mazeRouteMSMD`` under ``Resizer::resizeToTargetSlew`` in a
repeater chain 20 levels deep). The same step took 80 seconds on top run
18. The run was stopped at 23:31; the net was not identified.

Top run 19b takes run 19's placement and builds the tree again with the
views' hold checks derated by 1.09, which covers the inputs at FF, where
hold into the slices binds, and puts fewer hold buffers into the spine
channel.

Top run 19b (from 23:32): the tree step kept the 16 delay buffers (hold
into the slices -43.7 ps, out of them -39.4 ps before repair), and the
repair after it found 1,807 endpoints and put in 3,668 hold buffers. Global
routing took 12 minutes with 0 overflow; ``repair_design`` then took 98
seconds (212 slew violations, 202 buffers in 161 nets), the incremental
route after it 480 seconds, and ``repair_timing`` 477 seconds (12 buffers,
48 resized, 180 hold buffers at 709 endpoints; setup left at -26.0 ps in
its report, with its 20 ps margin, at ``u_spine/u_data_gate/u_icg/SE``, the
scan enable of the spine's data gate, which the flow mode then timed at the
functional period). The last incremental route after it ran for 41 minutes
in ``FastRouteCore::mazeRouteMSMD`` without output (top run 18: 120
seconds) and was stopped at 00:46. The congestion reports of its global
route name the spine channel's upper half, x 174 to 199 um and y 137 to
163 um, on the spine header and table write buses and the table
controller's nets.

Top run 19c (from 00:40) takes run 19's placement and run 19b's
constraints, with the top's hold margin at 8 ps in place of 15 and the flow
mode's ``scan_en`` setup into ``clk`` cut (the flow of commit f4a48c5): the
derated views read hold into the slices at FF up to about 8 ps worse than
flat timing (-14.0 ps against -6.1 ps on top run 18), so 8 ps on them keeps
about 16 ps against flat there, above the 10 ps by which routed hold came
under the repair's estimates on top run 15; out of the slices at SS they
read about 2 ps worse than flat (-25.6 against -23.5 ps), so 8 ps keeps
about 10 ps there, and the ECO's hold step takes what routing leaves. Its
repair after the tree put in 2,645 hold buffers at 1,280 endpoints. Global
routing took 630 seconds and ended with 0 overflow (8.6% of the tracks),
``repair_design`` 91 seconds (177 buffers in 143 nets), the incremental
route 57 seconds, ``repair_timing`` 140 seconds (setup +26.0 ps in its
report, so its 20 ps margin met; 26 hold buffers at 382 endpoints, hold
+8.0 ps), and the last incremental route 225 seconds. Detailed routing
started at 01:05 on 8 threads.

Detailed routing took 69 minutes and ended with 0 markers (02:14); the
final report and GDS followed by 02:18.

Partial sign-off of top run 19c on slice run 29's views after its ECO
(``signoff run signoff/rmr_top.toml -j 6 --only
slack,clocks,electrical,parasitics,corners,routing``, the constraints of
commit f4a48c5), no ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - pass: 0 markers
   * - clocks
     - pass: port skew 27.2 ps at FF (``u_release/rel_handle[41]``),
       clock pin slew 34.0 ps at TT
   * - setup
     - -27.4 ps at SS on 1 endpoint, ``u_slice3/scan_out[3]`` to the
       port ``scan_out[15]`` (func): 317 ps from the slice pin to the
       port, 133 ps of it in ``wire7423`` (BUFx2) behind ``place3483``
       (BUFx3, 164 ps of slew); +129.3 ps at FF, shift passes
   * - hold
     - +4.6 ps at SS; -9.8 ps at FF on 7 endpoints,
       ``u_table_ctrl/tbl_wdata[40]`` into ``u_slice0/tbl_wdata[40]``
       (21.7 ps in all), on views that read that side about 8 ps worse
       than flat timing
   * - slew
     - 3 pins over at SS, worst ``wire4589/A`` 353.4 ps and
       ``hold7484/A`` 331.1 ps against 320 ps; TT and FF pass
   * - parasitics, corners
     - pass

Against top run 18 on the same views (its sign-off with the derated
constraints, above in ``runs/top_18.rst``), hold at SS went from -25.6 ps on
110 endpoints to +4.6 ps, at FF from -14.0 ps on 37 endpoints to -9.8 ps on
7, and the slew pins from 6 to 3; setup at the scan output is new. Its
ECO has not run.

Flat timing (``scripts/flat_timing.sh``) of top run 19c (its partial
sign-off's netlist and parasitics) with slice run 29 after its ECO (its
sign-off's), every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - func SS
     - -36.4 / -43.9 (``u_slice3/u_merge/flight_line[144]`` to
       ``scan_out[15]``; also -4.6 on ``rst_q`` into
       ``u_slice3/u_walker/w_valid``)
     - +8.3 (``u_slice2`` table read data into ``u_table_ctrl``)
   * - func FF
     - +156.6
     - +3.0 (inside the top); into the slices +5.9
   * - func TT
     - +96.9
     - +12.5
   * - shift SS, FF, TT
     - +584.6, +734.2, +681.9
     - +24.5, +5.6, +13.8

Hold passes flat in every mode and corner, where top run 18 missed it by
23.5 ps at SS and 6.1 ps at FF: the derated views and the repair on them
did what flat timing asks. Setup misses on the scan output of
``u_slice3`` (the same path as in the top's own sign-off, 9 ps worse flat:
the flat mean clock arrival is 636.5 ps at SS against the top's 646.3 ps)
and by 4.6 ps on the reset into ``u_slice3``. The flat run ended at
02:40.
