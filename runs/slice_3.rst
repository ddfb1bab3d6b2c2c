Slice run 3: outline recomputed, placed at SS within 6 ps
=========================================================

The slice RTL of 1a67ccc (the same as 11f5016: eight input buffer lines, the
class lookup as a tree of pairs, header parity computed on arrival) was built
with ``RTL_COMMIT=1a67ccc``.

Outline
-------

At the floorplan, the scan netlist had 3,806 um2 of cells, 5,267 um2 of SRAM
and 110 um2 of taps, 54% of the old core::

    Design area 9073 um^2 53% utilization.     (after macro placement)
    Design area 9182 um^2 54% utilization.     (with taps)

At 52% the core needs 17,667 um2. The height stays at 99.9 um for the header
store and its channels, so the core is 176.85 um wide (3,275 sites) and the
slice 179.01 x 102.06 um. The extra width went to the walker column (26 um)
and the port strip (18 um), where the input buffer had packed densest in run
1.

Result
------

Setup repair after global placement, in the flow's own mode::

    Iter | ... |    WNS   |   StTNS    |   EnTNS    | Viol | Worst
      0* | ... |  -44.787 |    -1284.9 |     -360.4 |   21 | rep_valid
    final| ... |   -7.555 |    -1207.6 |       -7.6 |    1 | rep_valid

The report at SS in the functional mode, with scan flops, clock gates, OCV and
uncertainty (``make slice-timing``)::

    slow setup_wns_ps -5.4 setup_tns_ps -5.4 hold_wns_ps 11.6
    fast setup_wns_ps 53.9 setup_tns_ps 0.0 hold_wns_ps -3.8
    cells 22442 flops 5613 scan_flops 5613 cell_area_um2 3837 macro_area_um2 5267 core_area_um2 17667
    vt_pct LVT 37.5 RVT 43.9 SLVT 18.5

One endpoint misses, the reset feedthrough to ``rep_valid``, now in SLVT all
the way::

    300.0  300.0 ^ input external delay
     27.5  327.5 ^ rst (in)
     31.1  358.6 ^ input341/Y (BUFx6f_ASAP7_75t_SL)
     52.4  411.0 v u_skid/_8008_/Y (NOR2x1_ASAP7_75t_SL)
     28.9  439.9 v place4047/Y (BUFx3_ASAP7_75t_SL)
     27.8  467.7 v place2796/Y (BUFx6f_ASAP7_75t_SL)
      1.6  469.3 v rep_valid (out)
    -400.0  463.9   output external delay
     -5.4   slack (VIOLATED)

The next paths are the override SRAM to the skid's header bits and parity,
at +1.9 to +11 ps. Hold at the fast corner is with ideal clocks and is
repaired after the tree.

.. list-table::
   :header-rows: 1

   * - Figure (SS, func, placement parasitics)
     - Run 1
     - Run 3
   * - WNS
     - -64.3 ps
     - -5.4 ps
   * - TNS
     - -374.1 ps
     - -5.4 ps
   * - failing endpoints
     - 11
     - 1
   * - SLVT share of cells
     - 17.7%
     - 18.5%
   * - utilization (cells, taps, SRAMs)
     - 51.4%
     - 52.2%

The CI checks (``flow/ci_checks.tcl``), ``signoff run --early`` (lock,
placement, sdc, constrained, exceptions) and ``scripts/check_floorplan.py``
pass on this run's global placement. Not checked: routing, since the
congestion seen in run 1 has not been revisited on this outline, and any
figure after the clock tree. The SRAM timing is the kit's typical-only view
with a 10% derate, so these slacks are estimates.

For the RTL
-----------

Three changes would take the remaining risk out of the slice's placed timing.
They are for the RTL's owners to weigh against the interface.

- ``rep_valid``, ``tbl_done``, ``err_parity``, ``err_walk``, ``pkt_credit``
  and ``rel_valid`` are masked by ``& ~rst`` after their registers. The
  reset input then runs straight to the outputs, and ``rep_valid`` has to
  cross the slice from the spine edge to the pipe edge in what is left of the
  cycle after both port budgets (164 ps). Taking the mask from a register
  (for example a reset value that the top sends one cycle ahead, as it does
  for its own ``qm_ready``) would remove the only failing path.
- The next path (+1.9 ps) starts at the override table's byte offset
  (``rd_out[58]``), which is decoded behind the SRAM with fanouts of 16 and 10
  before the parity correction's XOR chain, and ends in the skid's entry
  select (about 90 ps). Writing the merged replica into the skid through
  fewer levels, or shortening the offset decode, would give margin for the
  clock tree.
- The header parity computed on arrival needs 444 ps behind ``pkt_hdr``,
  which leaves the top little room for the spine (see ``top_3.rst``).
  Computing it one stage after the input buffer register would free that
  budget, if the cycle count allows.
