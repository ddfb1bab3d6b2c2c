Top run 3: release pins beside the spine
========================================

Same RTL and slice views as top run 2. Each release lane's pins now sit on the
north edge next to the spine, on the side of the slices that drive it (lanes
0 and 1 west, 2 and 3 east).

Result
------

::

    slow setup_wns_ps 37.9 setup_tns_ps 0.0 hold_wns_ps 13.8
    fast setup_wns_ps 223.8 setup_tns_ps 0.0 hold_wns_ps 1.3
    cells 8899 flops 1975 scan_flops 1959 cell_area_um2 1320 macro_area_um2 73079 core_area_um2 93954
    vt_pct LVT 52.7 RVT 37.0 SLVT 10.3

.. list-table::
   :header-rows: 1

   * - Figure (SS, func)
     - Run 2
     - Run 3
   * - WNS
     - -1.9 ps
     - +37.9 ps
   * - worst path
     - ``rel_valid[3]`` register to its pin
     - spine register to ``u_slice1/pkt_hdr[20]``
   * - release lane 3 to its pin
     - -1.9 ps
     - more than +80 ps

The worst path now runs from the spine register down to the south-west
slice::

     53.5   53.5 v u_spine/pkt_hdr[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     48.3  101.8 v place3846/Y (BUFx3_ASAP7_75t_L)
    111.4  213.2 ^ u_spine/_577_/Y (INVx4_ASAP7_75t_R)
     58.0  271.2 ^ place3344/Y (BUFx10_ASAP7_75t_L)
    102.2  373.4 ^ place3343/Y (BUFx5_ASAP7_75t_L)
      8.7  382.1 ^ u_slice1/pkt_hdr[20] (rmr_slice)
    -443.9  420.0   library setup time
     37.9   slack (MET)

The header reaches the farthest slice 382 ps after the clock, against the
slice's input budget of 300 ps, and the slice's view needs 444 ps behind the
pin, since the header's parity is computed on arrival. The sum still meets,
because the slice had 120 ps to spare there. This is the first figure for the
rebudgeting from flat timing.

The layout picture shows most of the top's flops in the spine channel, where
the table control and the spine register meet all four slices' spine pins,
and few in the north strip. The spine will carry the 304-bit packet bus and
these cells, so its routing is the first thing to check at global route.

``scripts/check_floorplan.py`` passes on the placed top: keep-out clear and
blocked on M1 to M7, slices in place and orientation, the north-east slice
2.01 um below the keep-out, channels of 12.00, 11.99 and 2.53 um, pins on their
edges, M7 as the top routing layer, and every flop a scan flop except the 16
synchronizer stages. The power grid was checked for connectivity at the
floorplan only (``flow/check_grid.tcl``). Its drop, and the top's bumps as
sign-off sources, are not done yet.
