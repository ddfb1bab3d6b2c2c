Slice run 8: the 168.48 x 108.0 um slice to GDS, first full pass
================================================================

The frozen RTL (a17a179) on the outline of commit b32e40a: 108 um tall for
10.9 um channels over the SRAM columns, with no cells in them, and 168.48 um
wide for 52% utilization. The tree was built without wider rules on its
nets, and the global route step was our own single pass
(``flow/rmr_slice/grt.tcl``) with its congestion allowed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold (ps)
     - Other
   * - placement (placement parasitics, ideal clocks)
     - -11.7 / -18.2
     - -2.6 at FF
     - 22,942 cells, 52.0% utilization, 17.9% SLVT
   * - clock tree and repair (placement parasitics)
     - -0.5 / -0.5
     - +6.0
     - 1,766 hold violators before repair, 976 hold buffers
   * - global route, 40 rounds
     - -634.4 / -345,110
     - -222.2 at SS, -188.9 at FF
     - 1,457 overflows (726 on M2, 637 on M4), 54.0% utilization

Global route
------------

The overflow fell slowly over the rounds and did not clear::

    congestion-10   2,263
    congestion-20   1,670
    final           1,457   (M2 726, M3 40, M4 637, M5 54)

On global-route parasitics the slice misses by far. The worst paths run from
the override table to the skid, through a buffer whose net detours around
the congestion::

    486.8  u_override/u_ram/clk
    726.6  u_override/u_ram/rd_out[48]
   1467.6  u_merge/place4131/Y (BUFx2, fanout 24, 741.1 ps)
   1948.7  u_skid/g_entry[2].data[189]/D    slack -634.4

The SRAM clock itself arrives at 486.8 ps, later than the skid's registers
(474.2 ps), where the tree step had it about 100 ps ahead on placement
parasitics. Its buffer hangs on the register tree's root net across the
slice, and without a wider rule that branch is routed on thin layers. The
hold misses come from the same clock branches.

What this leaves
----------------

The detailed route and the sign-off run below give the counts. The outline
does not route at this density: the 168.48 um slice carries 52% of its core
in cells and macros, and the 179.01 um slice of run 7 (48.9%) reached 34
overflows with the router's wider rules still on. Both the outline and the
SRAM clock branch need another pass, and the repair after global route,
skipped here for time, must come back once the route converges.

Detailed route and sign-off
---------------------------

The detailed router was capped at 3 passes for this first pass. It left 315
markers (16,638 after the first pass, 2,290 after the second), and
sign-off's own checker counts 359. ``signoff run signoff/rmr_slice.toml``
on the result::

    SIGNOFF FAIL rmr_slice: 21 passed; failed: routing, drc, lvs, slack,
    clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup at SS, func
     - -481.5 ps, 1,669 of 11,830 endpoints (override table to the skid)
   * - hold at SS, func
     - -257.9 ps, 991 endpoints (``pkt_hdr`` into the input buffer)
   * - clock pin slew at TT
     - 296.1 ps on the worst of 67 pins (limit 60)
   * - slew and capacitance
     - 1,196 pins over slew at SS, 6 over capacitance
   * - LVS
     - 4 shorts, among them VDD to VSS through the clock nets
   * - DRC
     - 14 of M4.AUX.3 (M4 may not bend)
   * - power, IR
     - 38.7 mW; 0.70% on VDD and 0.73% on VSS (limit 1%), both pass
   * - bench, gatesim, mutants, coverage, equiv, rtl, crossings
     - pass
   * - utilization, cells
     - 54.7% of the core, 24,881 cells, 4,243 um2

The scan shift simulation passed through the four chains of the final
netlist, and ``scripts/check_floorplan.py --routed --require-chains`` found
nothing on the final slice and top.
