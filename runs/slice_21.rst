Slice run 21: the merge register, stopped after global routing
==============================================================

Run 21 is the first layout of the slice with the merge register (commit
9ac8349): the header store and override table reads are registered before
the merge, the skid's first entry runs on the free clock, and the override
table's clock lead went from 150 to 90 ps, the header store's staying at
90 ps. It was built from synthesis at 8 threads (``make slice-eco``) and
stopped by hand in detailed routing, once the global route step had shown
the two causes below. Nothing of it was signed off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - setup +94.7 ps, hold -4.9 ps at FF, 22,455 cells, 52.7%, SLVT 20.4%
   * - tree
     - no setup violation; 1,074 hold endpoints, worst -44.5 ps on the
       skid's first entry, 2,367 hold buffers (+1.8% of the area)
   * - global route, before repair
     - 609 setup endpoints; 1,252 hold endpoints, worst -108.0 ps
   * - global route, after repair
     - setup +2.0 ps; hold -30.6 ps (TNS -3,005 ps) left after 3,328 s
       of hold repair (``RSZ-0064``)

The merge from the undecoded entry
----------------------------------

With the read data registered, the merge starts at the merge register, but
the entry's parity check and offset decode still fanned out from there to
every header byte. On the tree's placement parasitics that path read
+12.4 ps; on a global route of the same database it read::

    u_merge/m_ovr[54]$_DFF_P_/QN   22.7 fF  230.8 ps slew  136.5 ps
    u_merge/_2706_/Y (XNOR2x1)     15.3 fF  164.3 ps slew   68.9 ps
    u_merge/place3083/Y (BUFx6f)   64.2 fF  fan-out 30      54.8 ps
    u_merge/_3306_/Y (NOR2x1)       6.8 fF  115.7 ps slew  132.4 ps
    ...
    u_skid/g_entry[1].data[150]$_DFF_P_/D                  -109.1 ps slack

The decode's wires cross the width of the header. Fix: check the entry and
decode its offset in the read cycle, which had about 594 ps for a wire, and
register the results (commit ab5970e).

The SRAM lead against the in-flight line
----------------------------------------

Hold repair after global routing found 1,252 endpoints. The in-flight line,
now loaded straight from the header store, missed hold at FF::

    u_header_lo/u_ram/clk                    193.5 ps (five delay buffers, then the SRAM's own)
    u_header_lo/u_ram/rd_out[125]            196.2 ps clock to output
    u_merge/flight_line[125]$_DFF_P_/CLK     398.7 ps (a leaf net of 17 registers, 99.8 ps)
    slack                                    -23.0 ps

The lead of 90 ps at SS became about 205 ps at FF, because the SRAM's clock
passes through buffers, which speed up with the corner, and the line's
through long leaf wires, which do not. Hold buffers on those paths met the
setup paths of the same pins, so the repair stalled. Fix: every SRAM back
to a 45 ps lead, since no read path needs more now (commit ab5970e).

The same split between corners showed on the clock gates. On the global
routes at SS, the free registers' mean arrival was 520.2 ps, the input
buffer's gated registers about 490 ps, the skid's gated entries 544 to
554 ps and the in-flight line 572 ps; at FF the gated branches ran late
against the free registers. An analysis session that balanced each gate's
registers against the free mean at SS on a global route (a buffer in front
of early gates, the clock from one level up for late ones) brought every
gate within 8 ps at SS, but setup before repair fell from -136.0 to
-213.4 ps and hold stayed at -95.7 ps at FF, so it was dropped and is not
in the flow.

The skid's first entry on the free clock is kept: its registers are the
port registers, and run 21 does not reach sign-off to show their skew.
