Top run 20: the top on the synchronized resets
==============================================

Top run 20 is the top built from commit 67c886f's RTL, in which ``rst_n``
and ``presetn`` cross plain two-stage synchronizers (design review R18), on
the views of the slice rebuilt in the same checkout. The slice was rebuilt
from a clean build folder with ``make slice-eco`` and ``make slice-views``
on 7 threads (commit 4b837ff's flow, slice RTL unchanged since ab5970e) in
79 minutes, and its sign-off gives slice run 29's figures exactly (setup
+37.4 ps at SS, hold +8.2 ps at FF, 0 markers, IR drop 0.80%): SIGNOFF
PASS, 28 passed. The bench's longer power-up resets move its workload
times by about 50 ns and ``head_wait_cycles`` from 11 to 12, so the slice's
row in ``runs/signoff.csv`` was recorded again.

The top ran ``make top-final`` on 8 threads from 16:47 to 17:32 UTC on
2026-12-28, synthesis to final report, with 0 router markers. Its
synthesis has 6,941 cells (1,975 flops). A partial sign-off before any ECO
(slack, clocks, electrical, routing) read:

.. list-table::
   :header-rows: 1

   * - Item
     - Before the ECO
     - After the ECO (kept route)
   * - setup at SS
     - +27.7 ps
     - +31.5 ps
   * - hold at FF
     - -6.0 ps on 9 endpoints (``u_spine`` into ``u_slice2``'s spine pins)
     - +1.0 ps
   * - slew pins at SS
     - 6 (worst 391.7 ps at ``u_table_ctrl/_3568_/A2``; three leaf buffers of the spine's data clock at 348 to 361 ps)
     - none
   * - port skew at SS, clock pin slew at TT
     - 27.3 ps, 37.3 ps
     - see the sign-off below
   * - routing
     - 0 markers
     - 0 markers

The three clock leaves sat behind one ``BUFx24`` (``clkbuf_1_0__f``) on 90
um of wire and read about the same slew at FF as at SS, so the wire binds,
and the local ECO skipped the net as a clock net. It could not find
another net whose name holds a hierarchy separator (``FLW-1016``). The
local ECO now gives a clock net's pins over the limit a repeater of the
driver's cell halfway from the driver (``eco_clock_buf_0``), and finds
escaped names.

The ECO (commit b405331's scripts) sized three drivers
(``u_table_ctrl/wire7428`` and ``u_ingress/wire7493`` to ``BUFx24``,
``u_table_ctrl/_2599_`` to ``INVx11``), added the clock repeater, found no
setup endpoint under 20 ps for its new setup step, and put 36 hold buffers
at 35 endpoints under the new 5 ps margin: 40 cells and 79 nets.

Three routes of those nets were tried:

- Held route (``eco_h0``): the other wires held as special wiring. 27
  markers after the splice, where hold buffers' pins stood on held wiring
  (5 shorts, 14 corner spacing, 7 end-of-line, 1 metal spacing), in the
  spine channel around x 180 to 188 um, y 160 to 173 um. Its partial
  sign-off passed slack (setup +31.9 ps, hold +3.1 ps), electrical and
  clocks, and failed routing. Flat timing of it with the slice: setup
  +11.0 ps at SS, hold +6.1 ps at FF, every mode and corner passing.
- Held route with a halo of 0.5 um: 6,383 nets near the changed ones kept
  routable, 736 markers after the first iteration and 291 after the
  second. Stopped.
- Kept route (``RMR_ECO_KEEP_ROUTE``, 7 threads): the changed nets routed
  in the ECO's own session among the kept wires, the router checking every
  rule against every wire: 594, 124, 89, 1, 1 and 0 markers in six
  iterations, 30 minutes. This is the result signed off below, and ``make
  top-eco`` now takes this route on 7 threads.

Sign-off of the kept-route result (commit 043123a, slice run above, on its
views): 28 passed, among them slack (setup +31.5 ps, hold +1.0 ps),
clocks, electrical, routing, crossings (10 of 10, with the new
synchronizer entries), equiv, rtl, gatesim, drc, lvs and ir. ``levels``
found no passing slice run on the same GDS because the run was made from a
checkout whose ``build`` did not hold the slice's results: the slice's
report lists a layout file among its inputs only when it is given by a
path inside the project, and its run had been given an absolute one.
``record`` failed on its stale pending row.

With the slice signed off again from ``build/flow`` (SIGNOFF PASS, 29
passed, its GDS, database and netlist now among its inputs) and the
pending rows gone, the top's sign-off at commit ab8fe31 gives SIGNOFF PASS,
29 passed, with ``--record``:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ir drop/VDD 1.4624 % (at most 2), 10.2 mV at u_slice2 (275.643, 166.416)
   ir drop/VSS 1.5677 % (at most 2), 11 mV at u_slice2 (275.835, 166.416)
   figures: ... power_mw=165.77 ... setup_slack_ns=0.031506 hold_slack_ns=0.000987

Flat timing of the slice with top run 20 after its ECO passes in every
mode and corner (func SS setup +8.5 ps, FF hold +6.0 ps).

The scan shift test and the floorplan check first stopped chain 17 at 12
hold buffers in a row (``u_spine/pkt_hdr[33]`` to ``pkt_epoch``), past
their trace depth of 12; with 64 every chain traces and shifts (top: 16
chains through the slices, and 576, 576, 577 and 230 flops of the top's
own). The floorplan check's only miss is the slice's utilization (56.6%).
