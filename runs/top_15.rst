Top run 15: the slice clock trunk in short stages
=================================================

Run 15 builds the top from synthesis at 6 threads on commit 723cf0d (RTL
ab5970e), with the slice clock trunk in stages of at most 42 um
(``flow/rmr_top/cts_post.tcl``), on the views of slice run 22d's first ECO
pass (variant ``eco1``), written one corner a session. It has no ECO. The
whole run took 5,601 s (93 minutes); top run 14 took about three hours,
most of it in a global route stage of 59 minutes and a detailed route of
85.

Why the trunk changed
---------------------

In top run 14 the buffer beside the clock port drove the middle buffer over
144 um, and the middle buffer the four pin buffers over up to 62 um. Those
stages were mostly wire (142 and 152 ps at SS, still 113 and 125 ps at FF),
while the top's registers hang on the 12-buffer delay chain and the register
tree, which are cells and speed up about twice as much between the corners.
At FF the top's registers then stood only 48 ps after the slice pins, and
hold into the slices missed by 57.2 ps. The tree step had also read the
slice pins at 208.4 ps at SS on its straight-line estimate of the long
wires, against 350.7 ps at sign-off, so the chain was chosen on wrong
figures.

Now BUFx24 repeaters run from the port's buffer to the middle (3 of them),
the middle buffer drives one buffer for the north pair of slices and one for
the south pair, and those drive the pin buffers: 11 trunk buffers, no stage
over 42 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 14
     - Top run 15
   * - slice pin (``u_slice3/clk``), tree step estimate at SS
     - 208.4 ps
     - 274.8 ps
   * - slice pin at sign-off, SS
     - 350.7 ps
     - 290.4 ps
   * - slice pin at sign-off, FF
     - 267.7 ps
     - 188.8 ps
   * - ratio SS to FF at the slice pin
     - 1.31
     - 1.54
   * - delay chain
     - 12 BUFx2
     - 15 BUFx2
   * - hold buffers (tree, global route)
     - 1,743 and 469
     - 1,738 and 415
   * - global route, after repair
     - setup -113.5 ps (SS), hold -60.5 ps (FF)
     - setup -23.0 ps (SS), hold -3.5 ps (FF)
   * - global route stage, detailed route
     - 59 min, 85 min
     - 13 min, 64 min (0 violations)

Sign-off
--------

``signoff run signoff/rmr_top.toml -j 6`` with slice run 22d's first-pass
views (``eco1``), beside that pass's partial sign-off: SIGNOFF OPEN, 26
passed; open: slack, electrical, levels, record.

.. list-table::
   :header-rows: 1

   * - Check
     - Top run 14
     - Top run 15
   * - setup
     - -65.3 ps at SS (``rst_q`` into a slice); output -114.5 ps
     - +5.6 ps at SS, +88.5 at TT, +142.8 at FF; met in both modes
   * - hold
     - -57.2 ps at FF into ``u_slice3/live_mask[0]`` (48 endpoints)
     - -3.9 ps at SS (``scan_in[17]`` to ``u_ingress/head_packet[75]``'s
       SI, 1 endpoint), -2.1 ps at FF (``u_ingress/head_packet[23]`` to
       ``u_spine/pkt_handle[23]``, 2 endpoints), +1.2 ps at TT
   * - clocks
     - pass
     - pass: clock pin slew 33.0 ps, port skew 34.7 ps, latency 639.3 ps
       at SS
   * - slew
     - 44 pins at SS
     - 80 pins at SS (worst ``u_spine/pkt_handle[22]``'s D at 419.2 ps,
       then placement repair buffers ``place32xx`` and table controller
       gates near 400 ps, and the scan enable of the ingress registers at
       about 355 ps), 32 at TT and 32 at FF
   * - DRC, LVS, routing, IR, power, bench, coverage, mutants, gatesim
     - pass
     - pass (DRC 0 violations in 3,643 s; drop 0.62%)
   * - levels
     - open
     - open: no full sign-off of the slice has judged the ``eco1`` GDS

The scan shift test (``tests/scan/run.sh rmr_top``) passes on this run's
netlist and chain plan with slice run 22e's: 16 chains through the slices
and 4 of the top, every bit matching.

The power (2.46 mW) and drop (0.62%) again count the slices at 0 W, since
levels found no slice run on their GDS; top run 13's 1.42% and 1.52% stand
for the drop with the slices' power.

The slew misses come from the flow's own repairs, which read the global
routes' estimates below the limit: the ECO is the fix, with its slew
margin of 20%.

ECO on top run 15: stopped
--------------------------

A first ECO pass (``make top-eco``'s first step, on the same views) showed
two faults of the script at the top, both fixed in commit 5a77fe2:
``global_route`` routes only nets without wires, so the incremental start
found nothing to route and the repair's estimate stopped (``EST-0005``);
every wire now goes and the top is routed globally first. The clock gate
step strengthened 9 of the table controller's gates against a mean that
mixes ``clk`` with ``pclk``; it is now the slice's only
(``RMR_ECO_GATE_LATE``). With both fixes the pass ran its edits (7
registers moved to a nearer leaf, 2 new leaves), its global route and its
estimate (setup -26.1 ps, hold -70.1 ps before repair on the mixed
parasitics), but ``repair_design`` was still at its first iteration after
more than 40 minutes and was stopped. A stack sample showed it in the
global router's maze route of each changed net
(``updateDirtyRoutes`` from ``resizeToTargetSlew`` while placing
repeaters). The top's ECO is therefore not routed or signed off; making its
repair fast (extracted parasitics for the repair at the top, or fewer
incremental routes) is the next step.

Sign-off on the final slice views
---------------------------------

With slice run 22e's GDS merged (variant ``e2``: the final report and GDS
again on top run 15's database with run 22e's views) and run 22e's views,
a partial sign-off (levels, slack, clocks, electrical, parasitics, corners,
power) reads setup +6.9 ps at SS and the same hold (-3.9 ps at SS), with
clocks passing and ``levels`` open: it takes a slice's power and judges a
copy only from a passing run of the slice's own on the same GDS, and run
22e failed on routing.

Flat timing
-----------

``scripts/flat_timing.sh`` on slice run 22e's and top run 15's sign-off
outputs (both netlists, each level's extracted parasitics, every mode and
corner), with run 22e's views for the comparison: FLAT TIMING FAIL.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst kind
   * - func SS
     - -36.4
     - -27.7
     - setup from the top into a slice (``u_table_ctrl/tbl_index[6]`` to
       ``u_slice1/spine_tbl_index[6]``); hold inside the top
       (``scan_in[17]`` to ``u_ingress/head_packet[75]``'s SI), -3.9 ps in
       the top's own sign-off
   * - func TT
     - +99.0
     - +8.6
     - no miss
   * - func FF
     - +170.4
     - -6.6
     - hold from the top into a slice (``u_spine/pkt_valid[0]`` to
       ``u_slice0/spine_pkt_valid``); inside the slices +8.7
   * - shift SS, TT, FF
     - +679.0, +750.5, +784.4
     - +11.7, +14.4, -6.6
     - as in func at FF

Mean clock arrival at the registers, flat: the top's 639.3 ps at SS
against the slices' 611.0 to 612.5 ps, and 371.6 ps at FF against 402.2 to
403.6 ps. The two sides still swing by about 58 ps between the corners
(release 1.0 about 85 ps), now that the slice pins scale with the corner as
the top's chain does; the rest is the slices' own trees.

Against the top's own sign-off on the slice views the figures differ by up
to 42.0 ps (setup at SS, into a slice) and 23.8 ps (hold at SS, inside the
top). The inside-top hold difference has a plain cause: every port delay
counts from the mean clock arrival at the registers, and in flat timing
that mean takes in the slices' registers (613.4 ps at SS against the top's
own 639.3), so the top's inputs arrive about 26 ps earlier there. Into the
slice, the worst setup path runs from ``u_table_ctrl/tbl_index[6]`` through
the top's ``place3223``, which drives the slice pin over a long wire with
363.8 ps of slew at SS (one of the top's slew misses); the hold buffer
behind the pin then takes 486.4 ps with that wire, which the view's ideal
input edge leaves out. The top's slew repair is the fix. The one rebudget
of the slice's ports from these figures has not been done.
