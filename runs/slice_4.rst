Slice run 4: CI time, and the placer's congestion mode
======================================================

``make ci-flow`` was timed from an empty build folder on the slice RTL of
6bd62c6 (22,705 cells, 5,635 flops): 12 minutes, against the 10 that CI
allows for it. Global placement took 277 s of that, and most of it went into
eight rounds of routability-driven placement that changed nothing::

    [INFO GPL-0040] Routability iteration: 1
    [INFO GPL-0042] Number of overflowed tiles: 16066 (28.58%)
    ...
    [INFO GPL-0040] Routability iteration: 8
    [INFO GPL-0042] Number of overflowed tiles: 16085 (28.62%)

The six SRAMs cover 30% of the core, and the placer's estimate counts the
tiles over them as overflowed, since they have no capacity on M1 to M4 while
nets are spread across them. Inflating cells cannot change that. The slice
now places with ``GPL_ROUTABILITY_DRIVEN = 0``, and its congestion is judged
by global route. The top keeps the mode: its estimate showed about 1% of
tiles overflowed and settled in four rounds.

Result
------

The same RTL, placed again from the same floorplan::

    3_3_place_gp   277 s  ->  220 s

    slow setup_wns_ps 1.7 setup_tns_ps 0.0 hold_wns_ps 11.5
    fast setup_wns_ps 56.4 setup_tns_ps 0.0 hold_wns_ps -3.5
    cells 22695 flops 5635 scan_flops 5635 cell_area_um2 3851 macro_area_um2 5267 core_area_um2 17667
    vt_pct LVT 37.3 RVT 45.5 SLVT 17.2

The floorplan gave 52% utilization in the outline of run 3, so the outline
stands. The worst path is again the reset feedthrough to ``rep_valid``, now
at +1.7 ps, then the override table to the skid's parity bits at +7.0 ps.
The RTL differs from run 3's, so the change of slack is not the placer
setting's alone.

A second ``make ci-flow`` from an empty build folder, with the new setting,
took 11 min 40 s, global placement 238 s of it. Each of the flow's eight
OpenROAD steps spends 20 to 30 s reading the three Vt flavours at two
corners. The CI checks, ``signoff run --early`` with ``signoff/rmr_slice.toml``
and ``scripts/check_floorplan.py`` all passed in it, and ``make ci-top-early``
took 2 min. Not yet measured: global route on this outline.
