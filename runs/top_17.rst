Top run 17: the top with the rebudgeted constraints, before its ECO
===================================================================

``make top-final`` from RTL ab5970e with commit e96df7c's scripts and
constraints, on slice run 22e's views (``RMR_SLICE_VIEWS``; the views of
slice run 28 did not exist yet), 6 threads, 12:20 to 14:25 UTC. The
constraints of that commit gave the top's scan ports 150 ps in the
functional mode; commit f9b57a1 put them back to 300 ps, since sign-off's
SDC check asks for at least 0.3 ns on ports without a budget of their own.
The figures below were read with the 300 ps of the committed SDC.

- Tree: 17 delay buffers before the slice trunk; slice pins 280.7 ps and
  the top's registers 699.6 ps on placement parasitics (slice insertion
  452.4 ps); hold into the slices -15.0 ps and out of them -18.7 ps before
  repair.
- Detailed route: 0 markers after its iterations (81.6 minutes, peak 14.9
  GB).

Partial sign-off (``signoff run signoff/rmr_top.toml -j 3 --only
slack,clocks,electrical,parasitics,corners,routing``, slice run 22e's
views):

.. list-table::
   :header-rows: 1

   * - Check
     - Top run 17 (no ECO)
   * - slack
     - setup -6.0 ps at SS on one endpoint (``qm_valid`` to
       ``u_ingress/skid_valid``); hold +9.8 ps
   * - electrical
     - one slew pin in both modes at every corner:
       ``spine_south_643999/A``, 359.3 ps at SS, 340.2 at TT, 331.4 at FF
       (limit 320)
   * - clocks
     - pass (16 of 16)
   * - routing
     - 0 violations; fails only because the pending row
       ``rmr_top:routing:*`` then has nothing under it
   * - parasitics, corners
     - pass

The local ECO (``make top-eco``) has not run on it; top run 16's ECO
mended the same classes (one setup endpoint, slew pins). The top is to be
built again on the final slice's views.
