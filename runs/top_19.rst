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
