Top run 5: the frozen RTL on a taller die, to global route
==========================================================

The slice of the frozen RTL (a17a179) is 179.01 x 108 um, 6 um taller than
before, so the top's floorplan no longer fit. The east column needs 1.62 um
below the south-east slice, two slices at least 2 um apart, 2 um of clearance
and the 40 um keep-out above, which is 261.62 um. The die is now 380.808 x
262.44 um, the next height whose core takes whole rows (964 of 0.27 um).
This run placed the top of a17a179 on it and stopped at global route, since
detailed routing takes over an hour (top run 4) and the slice's final views
were not written yet.

The slice views were written in a scratch session from the slice database
of a17a179 after its tree and repair, with placement parasitics and
propagated clocks, one corner a session. Their LEF equals the one that two
such databases of a17a179 gave, so the floorplan holds for the final views
unless the slice's pins move. The timing figures are estimates::

    pin("clk") capacitance : 17.3508;
    min_clock_tree_path 184.6 / 205.9, max_clock_tree_path 322.7 / 357.4 (rise / fall, SS)

Floorplan
---------

``scripts/check_floorplan.py --require-chains`` passes on the placed top::

    top ...3_place.odb: die 380.808 x 262.440 um
    PASS die aspect: 1.45 wide to high, about 1.5 (3:2) planned
    PASS north-east slice clearance: 2.02 um below the keep-out, planned 2.0 to 2.5
    PASS spine channel: 12.00 um, at most 12.0
    PASS west channel: 12.00 um, at most 12.0
    PASS east channel: 2.78 um, at most 12.0

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage (SS, func)
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Cells
     - SLVT
   * - placement
     - +16.2
     - 0
     - +15.5 / +2.2
     - 8,870
     - 8.6%
   * - clock tree
     - -7.6
     - -23.4
     - +13.2 / +6.2
     - 11,180
     - 7.7%
   * - global route
     - -17.4
     - -144.5
     - +9.1 / +6.1
     - 11,404
     - 7.8%

Global route has no overflow (8.46% of the M2 to M7 resources). The misses
there are the queue manager's inputs into the input register and into the
clock gates' enables::

    -17.4 (17 endpoints) qm_hdr -> u_ingress/head_packet
    -13.2 qm_valid -> u_ingress/u_head_gate/u_icg
     -8.5 qm_valid -> u_ingress/u_skid_gate/u_icg

The specification's 450 ps input delay leaves about 400 ps from the pin to
the register. In run 4 the same paths stood at +4.6 ps (``qm_hdr``) and
-6.1 ps (``qm_valid``) at global route, and at +25.8 ps for both at sign-off
after detailed routing. Not done: detailed routing, GDS and sign-off of this
layout.
