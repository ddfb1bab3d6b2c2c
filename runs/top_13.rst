Top run 13: the mesh in a full run, and the ECO's stalled global route
=====================================================================

Top run 13 builds the top from RTL with the M8 and M9 mesh of 2 um straps
every 6.25 um (``flow/rmr_top/pdn.tcl``) on release 1.0's slice views
(slice run 18), at 6 threads, and then the two-pass ECO (``make top-eco``).
The top's RTL and the slice's pins are those of release 1.0; the slice's
merge register changes nothing at its ports. The tree, global route and
detailed route reproduce top run 12: 15 delay buffers, setup -42.0 ps
after repair at global route with 0 overflows, and 0 router markers after
5,284 s of detailed routing.

Sign-off of the routed top
--------------------------

``signoff run signoff/rmr_top.toml`` on the routed database, with the
release slice's sign-off report beside it (so the slices count with
39.58 mW each):

.. list-table::
   :header-rows: 1

   * - Check
     - Top run 12 (release 1.0)
     - Top run 13
   * - ir
     - 2.23% VDD, 2.40% VSS (fails)
     - 1.42% VDD, 1.52% VSS (passes)
   * - slack, setup at SS
     - -35.3 ps, ``scan_in[14]`` into ``u_slice3``
     - -35.6 ps, the same path, 2 endpoints
   * - slack, hold
     - -15.6 ps at SS, ``scan_in[17]``
     - -15.2 ps at SS, -8.8 at TT, -4.1 at FF, the same path
   * - clocks, pin slew at TT
     - 125.6 ps, 5 pins
     - 129.5 ps on ``u_spine/pkt_valid[3]``, 6 pins
   * - electrical, slew at SS
     - 19 pins, worst 386.2 ps
     - 30 pins, worst 419.5 ps on ``u_table_ctrl/_3337_/Y``
   * - lvs, routing, grid, gatesim, bench, coverage, mutants
     - pass
     - pass

The drop and the slew figures equal those of the mesh measured on run 12's
routing (``top_12_mesh.rst``): the M8 straps add coupling to the M7 signal
wires below them, and the nets that missed before miss by more.

The ECO
-------

The first ECO pass read -26.3 ps of setup and -21.4 ps of hold on the
routed database, added two clock leaves (the spine registers and the
``pclk`` reset synchronizer), moved 14 registers to a nearer leaf, gave
nine clock gates an ``ICGx4``, buffered 30 slew misses and 72 long wires
(75 buffers), and repaired setup to +23.7 ps and hold to +10.0 ps (420
hold buffers), all on placement estimates for the new nets. Its
``global_route -end_incremental`` for the 1,044 changed nets then ran on
one thread for more than 110 minutes without ending, and the run was
stopped. The same step takes seconds on the slice. The top's ECO therefore
still has no routed result. A fresh global route after legalization (with
``pin_access``), in place of the incremental one, is the next thing to try,
since the ECO removes every signal wire anyway.

Slice clock pins
----------------

A tree step on this run's placement with the new buffer beside each slice
clock pin (``flow/rmr_top/cts_post.tcl``, run by hand as top run 13b)
gave the slice pins 25.8 to 26.7 ps of slew and 207.4 to 209.6 ps of
arrival on placement parasitics, and the delay chain balancing hold across
the levels came to 11 buffers (15 above). Release 1.0's flat timing had
found 220 to 244 ps of slew at those pins at SS, which the slice's timing
view takes as an ideal edge. Run 13b went no further than the tree.
