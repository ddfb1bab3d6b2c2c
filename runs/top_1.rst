Top runs 1 and 2: first placement of the top
============================================

The top RTL of 42deb61 was synthesized with the slice as a black box and
placed on the views of slice run 3 (``make slice-views``: the abstract LEF,
and one Liberty per corner, each written in a session of its own with ideal
clocks). Timing is at SS in the functional mode with placement parasitics.
Slack inside a slice is not seen here, and the views stand for a slice before
its clock tree, so these figures are estimates.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Planned cells
   * - rmr_table_ctrl (u_table_ctrl)
     - 2,880
     - 667
     - 2,000
   * - rmr_ingress (u_ingress)
     - 2,097
     - 635
     - 3,500
   * - rmr_regfile (u_regfile)
     - 1,165
     - 240
     - 1,800
   * - rmr_spine (u_spine)
     - 629
     - 308
     - 1,500
   * - rmr_release (u_release)
     - 249
     - 120
     - 700
   * - reset synchronizers and own cells
     - 23
     - 5
     -
   * - total, without the slices
     - 7,043
     - 1,975
     - about 9,500 before layout

Faults found on the way
-----------------------

The grid check stopped the first floorplan::

    [WARNING PSM-0039] Unconnected instance ... (277 of them, all at x > 340 um, y > 200 um)
    [ERROR PSM-0069] Check connectivity failed on VDD.

The rows ran through the keep-out, so taps were placed where no strap may
go. The rows now stop 1.08 um short of it.

``scripts/check_floorplan.py`` then failed on the placed top::

    FAIL synchronizer stages: 6 have scan flops: u_regfile/u_ack_sync/q$_DFF_P_, ...

Synthesis names a synchronizer's second stage after the net it drives, so
the scan swap, which matched ``stage`` in the name, swapped the second stages.
Both the swap and the check now find a second stage as the flop that a first
stage feeds. The north-east slice stood 1.96 um below the keep-out, since
place_macro moves a macro to put its pins on tracks. The script now steps it
down by whole tracks until it clears 2 um.

Result of run 2
---------------

::

    slow setup_wns_ps -1.9 setup_tns_ps -1.9 hold_wns_ps 16.6
    fast setup_wns_ps 133.4 setup_tns_ps 0.0 hold_wns_ps 2.7
    cells 8939 flops 1975 scan_flops 1959 cell_area_um2 1337 macro_area_um2 73079 core_area_um2 93954
    vt_pct LVT 53.0 RVT 36.7 SLVT 10.3

The only miss is release lane 3, from its register to its pin::

     63.0   63.0 ^ u_release/rel_valid[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    165.0  306.0 v wire4348/Y (BUFx16f_ASAP7_75t_R)
     41.1  412.3 v wire1855/Y (BUFx16f_ASAP7_75t_R)
    -450.0  413.9   output external delay
     -1.9   slack (VIOLATED)

The release pins all stood west of the spine, and the lane register lies
between its slice and its pin, so the lanes of the east slices crossed the
whole north strip after their register. Run 3 puts each lane's pins next to
the spine on its slices' side.
