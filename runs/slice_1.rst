Slice run 1: first placement of the real slice
==============================================

The slice RTL of dd29369 was synthesized, floorplanned at 175 x 102 um (the
planned outline) and placed with the stock place stage, which repairs slew
and capacitance but not setup. Timing is at SS in the functional mode with
placement parasitics and ideal clocks.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Planned cells
   * - rmr_slice_in (u_in)
     - 7,163
     - 2,107
     - 4,500
   * - rmr_skid (u_skid)
     - 4,802
     - 1,250
     - 2,200
   * - rmr_merge (u_merge)
     - 3,410
     - 244
     - 4,500
   * - rmr_range_table (u_range)
     - 2,969
     - 336
     - (in the walker's 3,000)
   * - rmr_expander (u_expander)
     - 2,540
     - 313
     - 1,500
   * - rmr_walker (u_walker)
     - 1,058
     - 174
     - 3,000
   * - rmr_slice_tables (u_tables)
     - 822
     - 146
     - 1,800
   * - SRAMs and top-level glue
     - 6 + 5
     -
     -
   * - total
     - 22,775
     - 4,570
     - 17,500

SLVT was 23.3% of cells after synthesis. The scan netlist (every flop an
SDFH) had 3,456 um2 of cells and 110 um2 of taps at the floorplan, against
3,123 um2 before the swap.

Result
------

::

    slow setup_wns_ps -64.3 setup_tns_ps -374.1 hold_wns_ps 11.7
    cells 22984 flops 4570 scan_flops 4570 cell_area_um2 3490 macro_area_um2 5267
    vt_pct LVT 33.7 RVT 48.6 SLVT 17.7

Eleven endpoints missed, in three groups:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause
   * - ``rst`` to ``rep_valid``, ``tbl_done``, ``err_*``, ``pkt_credit``, ``rel_valid``
     - -64.3 to -19.5 ps
     - outputs are gated by ``& ~rst`` after their register, so the reset input runs straight to the outputs
   * - ``u_walker/w_replid`` to ``u_expander/e_class``
     - -20.3 ps
     - the class lookup fans the ID out to 16 comparators through 200 ps of buffers
   * - ``u_override/u_ram`` to ``u_skid`` parity bit 303
     - -11.3 ps
     - the override byte mask drives 63 loads before the parity correction

The first path, as the tool gave it::

    300.0  300.0 ^ input external delay
     44.3  348.9 ^ input341/Y (BUFx4_ASAP7_75t_L)
     85.2  434.1 v u_skid/_8008_/Y (NOR2x1_ASAP7_75t_R)
     34.8  469.0 v place4288/Y (BUFx6f_ASAP7_75t_L)
     58.2  527.1 v output757/Y (BUFx2_ASAP7_75t_L)
    -400.0  463.9   output external delay
     -64.3   slack (VIOLATED)

Between the spine budget of 300 ps and the pipe budget of 400 ps, 164 ps are
left for a path that starts on the east edge and ends on the west edge.

A separate global route of this placement (``flow/congestion.tcl``) took 19
minutes and left 4,385 overflows, 3,653 of them on M2 and 717 on M4, while M5
was 15% used. Most overflows are single tracks at the edges of the SRAMs,
where a partly blocked gcell has no horizontal capacity, and at the mouths of
the channels below the header store, where the header write bus turns into
the merge column.

Fix
---

The next run adds setup repair right after global placement
(``flow/place_repair.tcl``), since every miss here is tens of ps. The reset
path is an RTL matter and was reported. Routing is not part of this
milestone, so the congestion is noted and not yet worked on.
