Release 1.0: the make signoff run of c32b227 (slice run 18, top run 12)
=======================================================================

``make signoff`` ran on a fresh clone of commit c32b227, with ``build/`` a
folder of its own inside the clone, ``FLOW_CORES=10``, from 19:16 UTC. The
slice's layout step ran alone; the slice's sign-off and scan test then ran
beside the top's layout, as ``scripts/signoff.sh`` orders them. The slice
is the same build as slice run 16 up to global route (same figures), and
the top has the delay chain of top run 11b.

The clone stood in a folder with no specification lock beside it until the
slice's sign-off had ended, so that sign-off marked ``lock`` not applicable;
the lock was in place for the top's sign-off.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice layout (``make slice-eco``, ``make slice-views``)
     - passed
     - 8,391 s
   * - top layout (``make top-final``, ``make top-views``)
     - passed
     - 4,637 s
   * - slice sign-off (beside the top's layout)
     - SIGNOFF OPEN, so the step failed
     - 716 s
   * - slice scan shift (beside the top's layout)
     - passed
     - 135 s
   * - top sign-off
     - SIGNOFF FAIL
     - about 30 minutes
   * - top scan shift
     - passed
     - 589 s
   * - floorplan check
     - failed, 1 item (slice utilization)
     - 12 s
   * - four-state reset
     - passed
     - 5 s
   * - flat timing
     - failed (timing misses, and the abstract sessions could not start)
     - about 15 minutes
   * - ``make handoff``
     - passed
     - 273 s

The run ended at 23:46 UTC with ``signoff: 6 passed, 4 failed``.

Slice (run 18)
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree
     - SRAM leads 145.2 ps (override), 88.8 and 91.2 ps (header store), 28.6 to 54.4 ps (others); 1,600 hold buffers; setup -0.7 ps (placement parasitics)
   * - global route
     - 0 overflows (M2 41.0%, M3 37.6%, M4 34.3%, M5 14.5%); setup -83.4 ps on 54 endpoints before repair, +0.1 ps after it; 513 hold buffers, hold +6.1 ps; 66 minutes, most of it hold repair
   * - detailed route
     - 0 violations, 27 minutes at 10 threads
   * - ECO (``make slice-eco``)
     - on the extracted routed database: setup -53.2 ps and hold -15.0 ps before it; 35 slew misses repaired, setup repaired to +40.3 ps (40 ps margin) and hold to +10.0 ps, 559 hold buffers, 680 new or resized cells, 1,377 nets routed again to 0 violations
   * - sign-off
     - SIGNOFF OPEN, 23 passed; open: ir, slack, clocks, electrical, record; ``lock`` not applicable (see above)

Sign-off of the slice (``build/signoff/rmr_slice``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -30.1 ps at SS (``u_override/u_ram/rd_out[55]`` to ``u_skid/g_entry[2].data[0]``, 15 of 12,622 endpoints, 289.3 ps in all); +107.6 ps at TT, +137.5 ps at FF; hold +8.6 ps (FF), +11.5 ps (SS)
   * - clocks
     - port registers 55.8 ps (SS), 59.3 ps (TT), 60.4 ps (FF) from the mean against 44.4 ps, ``u_skid/g_entry[0].data[254]``, 28 of 997; clock pin slew 34.5 ps at TT (passes); skew 91.1 ps; mean arrival 426.9 ps at SS
   * - electrical
     - 22 pins over 320 ps at SS, 3 at TT, 2 at FF; worst ``u_expander/p_replid[14]`` scan input, 511.0 ps at SS
   * - ir
     - 2.16% on VDD (15.1 mV at ``clkbuf_3_7__f_clk_regs``, (143.91, 63.99)) and 1.34% on VSS (9.4 mV at ``u_tables/delaybuf_2_clk``, (131.22, 64.26)), against 1%
   * - power
     - 39.6 mW at the workload (SRAMs 33.5 mW, clock 3.4 mW, leakage 0.9 mW)
   * - routing, drc, lvs
     - pass (0 router markers, 0 DRC violations)
   * - bench, coverage, mutants, gatesim, equiv
     - pass; replica rate 1000 per mille, first replica 10 cycles; lines and branches 100%; mutants 100%
   * - size
     - 27,749 placed cells, 56.3% utilization, 273,025 um of wire

The scan shift test (``tests/scan/run.sh rmr_slice``) passed: 4 chains of
1,509 flops, each traced in plan order and shifted with 200 of 200 bits
matching.

Top (run 12)
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree
     - delay chain of 15 buffers: slice pins 251.7 ps, top registers 672.5 ps at SS (420.8 ps apart), hold into the slices -46.6 ps and out of them -52.7 ps before repair; 2,512 hold buffers; setup -16.8 ps (placement parasitics)
   * - global route
     - 0 overflows after 20 extra rounds; setup -78.0 ps on 108 endpoints before repair (worst at the enable of the spine's data clock gate), -42.0 ps after it; 376 hold buffers, hold +3.0 ps; 17 minutes
   * - detailed route
     - 0 violations, 42 minutes at 10 threads
   * - sign-off
     - SIGNOFF FAIL, 22 passed; failed: ir, drc, lvs, clocks; open: slack, electrical, levels, record

Sign-off of the top (``build/signoff/rmr_top``), on the slice's views and
GDS of slice run 18:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -35.3 ps at SS, ``scan_in[14]`` to ``u_slice3/scan_in[2]`` (2 of 5,545 endpoints; the port's wire reaches the slice with a 231 ps slew); +131.6 ps at TT, +164.4 ps at FF; hold -15.6 ps (SS), -10.8 ps (TT), -4.6 ps (FF), ``scan_in[17]`` to ``u_ingress/skid_packet[297]``, 1 endpoint, in both modes
   * - clocks
     - clock pin slew 125.6 ps at TT on ``u_spine/pkt_valid[3]``, 5 of 1,975 pins over 60 ps; port registers 19.9 ps from the mean (passes); mean arrival 626.4 ps at SS
   * - electrical
     - 19 pins over 320 ps at SS, worst ``u_table_ctrl/_3337_/Y`` at 386.2 ps
   * - ir
     - 2.23% on VDD (15.6 mV, over ``u_slice3``) and 2.40% on VSS (16.8 mV, over ``u_slice2``), against 2%; the flow's own analysis, which counts the slices at 0 W, read 1.24% and 1.32%
   * - power
     - 160.5 mW at the workload, the four slices 158.3 mW of it
   * - drc, lvs
     - 0 DRC violations and LVS clean on the top with the slice's GDS merged; both checks are marked failed because ``signoff/pending`` still held the rows ``rmr_top:drc`` and ``rmr_top:lvs``, and nothing failed under them
   * - routing
     - passes (0 router markers)
   * - levels
     - open: the slice's report says OPEN
   * - bench, coverage, mutants, gatesim, equiv, crossings
     - pass
   * - size
     - 12,659 placed cells of its own, 78.6% of the core with the slices as macros, 256,611 um of wire

The top's scan shift test passed: the 16 chains through the slices (1,509
flops each) and the top's own four (576, 576 and 577 on ``clk``, 230 on
``pclk``), every bit matching. The floorplan check failed on one item, the
slice's utilization (56.3% against 52 +- 3); the channels (12.00, 12.00
and 2.78 um), the keep-out, pin sides, layers, 20 of 20 chains and SLVT
(17.0% of the slice, 6.5% of the top, 15.9% of the block) pass. The
four-state reset check passed.

Flat timing
-----------

The run's flat timing step timed both netlists with sign-off's parasitics
of both levels, one corner and mode a session: setup -51.2 ps at SS (a path
from the top into a slice), hold -55.6 ps at SS (``scan_in[17]`` into the
ingress, inside the top), -0.3 ps at FF (``u_table_ctrl/tbl_valid[0]`` into
slice 0's spine register) and +0.4 ps at TT. The mean clock arrival at the
top's registers was 626.4 ps at SS and 361.4 ps at FF, against 573.3 to
584.9 ps and 393.9 to 404.0 ps in the four slices: the top's delay chain of
small buffers runs late at SS and early at FF against the slices' trees.

Its sessions with the top on the slice's Liberty views did not start: by
default the script looked for the views in the top's sign-off folder,
where sign-off does not put them, so the step failed on that as well. The
script was run again from the same checkout with ``--slice-views
build/flow/rmr_slice/views`` (the views the top was built on) into
``build/sta/flat_views``. It gave the same flat figures and the
comparison; ``doc/budgets.rst`` is generated from it. Over the slice's
budgets at SS: ``rst`` by 25.0 ps, ``rel_*`` by 53.7 ps, ``rep_*`` by
3.3 ps, ``rep_credit`` by 2.3 ps, and the scan ports by 229.6 ps
(``scan_in``) and 290.2 ps (``scan_out``); early against the 40 ps minimum
at FF: ``pkt_*`` by 29.6 ps, ``tbl_*`` by 34.7 ps and ``rst`` by 32.8 ps.
