Slice run 2: setup repair at placement, on a netlist of uncommitted RTL
=======================================================================

This run added setup repair after global placement. Its netlist, however,
did not come from a commit: the flow read ``rtl/`` from the tree while the
slice's RTL was being edited, and the stock flow, which compares only file
times, kept that netlist when the run was restarted. It was close to what
became 11f5016 (an input buffer of eight lines, 3,124 flops in ``u_in``, 25,847
cells in all), but no commit has exactly that RTL.

Result
------

::

    repair_timing -repair_tns 100 -setup
    [INFO RSZ-0094] Found 48 endpoints with setup violations.
        60* | ... |  -18.628 | ... | 48 | rep_valid
      final | ... |    1.631 | ... |  0 | u_expander/count\[13\]\[3\]$_SDFF_PP0_/D

    slow setup_wns_ps -8.5 setup_tns_ps -18.4 hold_wns_ps 11.6
    cells 25650 flops 5587 scan_flops 5587 cell_area_um2 4009 ... utilization_pct 54.6
    vt_pct LVT 34.3 RVT 45.3 SLVT 20.4

Repair closed the flow-mode endpoints in 11 s. The functional-mode report
still missed by 8.5 ps from the override SRAM to the skid's parity bits.
The larger netlist put utilization at 54.6% in the old outline.

Fix
---

``make ... RTL_COMMIT=<rev>`` now unpacks that commit's RTL under
``build/flow/rtl`` and builds from it, and a netlist made from other RTL is
deleted before synthesis. The outline is recomputed for the committed
netlist in run 3. Figures of this run are kept in the table only as the first
measure of setup repair.
