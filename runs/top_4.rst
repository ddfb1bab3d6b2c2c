Top run 4: first clock tree and routing of the top, on interim slice views
==========================================================================

This run took the top from its floorplan through the clock tree, global and
detailed routing to GDS, to find the faults of those stages before the
slice's final views exist. The RTL is 8457e53, whose top netlist equals that
of the frozen RTL (a17a179 changes the top's comments only). Its figures rest
on interim slice views and are estimates.

Slice views
-----------

The views written from the placed slice (``make slice-views``, slice run 3)
cannot carry a tree. The slice's clock pin there is the whole unbuffered
clock net, and the view's clock insertion is no tree's::

    pin("clk") capacitance : 739.8605;
    min_clock_tree_path 0.0 / 0.0, max_clock_tree_path 923.6 / 703.9 (rise / fall, SS)

The tree builder drove each slice pin from one BUFx24 and read slews of
2.5 to 7.3 ns there, and the repair after the tree stopped on
``RSZ-0060 Max buffer count reached``. The run therefore used views written
in a scratch session from a slice database of the same RTL taken just after
its own tree (before its repair), timed with placement parasitics and
propagated clocks, one corner a session. Their clock pin is a buffer
input::

    pin("clk") capacitance : 17.2339;
    min_clock_tree_path 249.1 / 264.9, max_clock_tree_path 326.3 / 346.7 (rise / fall, SS)

Clock tree
----------

The first tree (flow mode, placement parasitics) left the repair stalled::

    [INFO RSZ-0094] Found 1922 endpoints with setup violations.
           0* | ... | -707.300 | ... | 1922 | u_regfile/command_wdata\[54\]$_DFFE_PP_/SE
    [WARNING RSZ-0062] Unable to repair all setup violations.
    wns max -568.99

The flow mode leaves ``scan_en`` free, and its input delay counts from
``clk``. Once the tree was built, the input delay took the latency of a
``clk`` register near the mean (about 730 ps), and the paths into ``pclk``'s
scan flops were timed as a crossing bounded at one ``clk`` period, with no
latency at the capture end. No tester timing looks like that, and both
sign-off modes hold ``scan_en`` constant. The SDC now cuts ``scan_en`` to
``pclk`` in the flow mode alone.

The tree builder puts the four slice pins on a macro tree and delays the
register tree by the slices' insertion, the mean of the rising and falling
``max_clock_tree_path`` (336 ps). At the slow corner with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival (ps)
   * - ``clk`` registers of the top (1,733)
     - 694 to 739, mean 726
   * - slice clock pins
     - 387 to 394
   * - slice registers, from the view
     - 387 + 249 to 394 + 347
   * - ``pclk`` registers (240)
     - 188 to 195

The builder brings the view's latest slice register (its maximum, 336 ps on
average) to the top's mean, within about 5 ps. The view gives no mean, and
its minimum can be an SRAM clock pin rather than a port register, so the
maximum is what the balance can go by.

The repair inserted 2,675 hold buffers, most on the queue manager inputs into
the input register (their minimum input delay is 0 at the mean arrival) and
on shift paths between branches.

Global route
------------

No overflow, 8.6% of the M2 to M7 resources used::

    Total          4743874        406122            8.56%             0 /  0 /  0

In the functional mode, on global-route parasitics, only ports without a
functional path missed, and the queue manager's valid into a clock gate
enable::

    -48.7 scan_in[8] -> u_slice2/scan_in[0]
    -46.4 scan_in[4] -> u_slice1/scan_in[0]
    -43.1 u_slice1/scan_out[3] -> scan_out[7]
     -6.1 qm_valid -> u_ingress/u_head_gate/u_icg

The scan ports had half a ``clk`` period (444 ps) as their functional
budget, and the slice gives its own scan pins 300 ps. Chains 0 to 15 cross
the top between the north edge and a slice's spine pin, so the two budgets
left 120 ps for up to 250 um of wire. The top's functional scan budget is now
the slice's 300 ps.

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
     - -54.3
     - -80.0
     - +14.5 / -19.2
     - 8,878
     - 8.6%
   * - clock tree
     - -122.6
     - -368.8
     - +15.6 / +5.9
     - 11,928
     - 8.2%
   * - global route
     - -48.7
     - -243.3
     - +7.0 / +5.2
     - 12,155
     - 8.9%

Placement is timed with ideal clocks against views whose outputs include
the slice's own tree, so its slack on the slice outputs is pessimistic.

Detailed route and finish
-------------------------

Detailed routing ended clean after seven passes, in 66 minutes on 6
threads::

    pass          0      1      2     3     4     5     6
    markers       2,863  537    394   16    3     3     0
    time (min)    23.2   25.9   7.2   4.4   1.4   0.3   3.3

The first two passes take most of the time over the whole die, however few
nets are open. Wire length is 231,062 um and there are 129,440 vias. The
GDS was streamed with the platform's layer map and an empty slice cell,
since no slice GDS exists at these views. The flow's own drop analysis ran
with M8 and M9 given a resistance.

Sign-off
--------

``signoff run signoff/rmr_top.toml`` read this layout with every check but
``drc``, ``coverage`` and ``mutants`` (``build/signoff/rmr_top_try``, the
slice views above), and with the committed SDC, whose functional scan budget
is already 300 ps. Layout checks that pass: placement, macros, grid and
routing (no router marker, no open or short). Setup passes in both modes at
every corner, worst +25.8 ps at SS (``qm_hdr[136]`` and ``qm_valid`` into the
input register and clock gate). Clocks pass: skew 72.6 ps, clock pin slew
50.7 ps, port register skew 30.3 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - parasitics, power, ir
     - 16 port nets without parasitics
     - the scan port buffers' names held brackets (``scan_in_buf_scan_in[17]``), which the SPEF and the Verilog spell differently (STA-1648)
   * - slack
     - hold -24.3 ps at FF, 3 endpoints
     - ``scan_in[13]`` to ``u_slice3/scan_in[1]`` and two paths through the unannotated scan nets; the hold repair at global route had too little margin for extracted parasitics
   * - electrical
     - 55 pins over 320 ps of slew at SS, worst 382 ps; one pin 92.4 fF over 92.16
     - long nets in the spine and table control, repaired on global-route parasitics only
   * - lvs, levels
     - no slice GDS
     - interim views
   * - structure
     - ``apb_paddr[1:0]`` unread
     - word addresses, needs an ``[[allow]]`` entry
   * - crossings
     - 246 crossings unlisted
     - the ``[[crossing]]`` entries name registers without their instance (``command_request`` for ``u_regfile.command_request``), and the shift-only reset entry matches nothing, since shift mode is not searched
   * - gatesim
     - ``test=apb`` and ``test=directed`` fail on both netlists
     - the bench expects an unwritten table entry to read zero, and gate simulation fills the SRAM models at random; the synthesized netlist fails alike
   * - record
     - no row in ``runs/signoff.csv``
     - no sign-off has been recorded

The scan buffer names are fixed in ``flow/scan_stitch.tcl``. A second run
of the timing and power checks on a copy of the database with the eight
buffers renamed that way (``build/signoff/rmr_top_try2``) annotates every
net. Setup is unchanged, and hold then misses only at the fast and typical
corners, on ``scan_in[13]`` into ``u_slice3/scan_in[1]`` (-24.3 ps at FF,
-0.2 ps at TT, +6.5 ps at SS). Power, ir and drc stop there because the
slice's GDS is missing, so the top's drop against the bumps is not measured.
The flow's own drop analysis, fed over the whole M9 mesh and without the
slices' current, read 1.90% on VDD and 3.42% on VSS. That is no sign-off
figure, but the VSS worst case (21.6 mV against an average of 0.9 mV,
at 9.3 mW) points to a local weak spot that is not found yet.

ECO
---

The slack and electrical misses are what ``flow/rmr_top/eco.tcl`` is for.
It was run on a copy of this database with the eight scan port buffers
renamed as the fixed script names them. On its own extraction, in the flow
mode, the repair found what sign-off found and mended it::

    worst slack max 30.38
    worst slack min -32.20
    [INFO RSZ-0034] Found 27 slew violations.
    [INFO RSZ-0032] Inserted 344 hold buffers.
    [INFO FLW-0950] ECO: 351 new or resized cells
    [INFO FLW-0951] ECO: 684 nets routed again

The detailed route that follows did not converge. Its first pass counted
329,647 markers at half of the die in the first attempt, and 220,648 at a
third in the second, after the platform's routing layers were set ahead of
the incremental global route. The guides it wrote cover every one of the
14,392 nets on M1 to M7, so the router seems to take every net as open and
route it again over its old wires. Both attempts were stopped, and the ECO
has no result yet. Its sign-off figures stay those of the table above.
