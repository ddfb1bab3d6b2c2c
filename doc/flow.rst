Implementation flow
===================

Both levels are built with OpenROAD-flow-scripts on the ASAP7 kit. The slice
(``rmr_slice``) is hardened once and its abstract is placed four times by the
top (``rmr_top``). Our own scripts do the floorplan, pin plan, power grid and
scan flop swap, and the stock flow does the rest. Everything runs from the
project's root through ``flow/flow.mk``.

Layout of the flow
------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``flow/asap7.mk``
     - settings that both levels share: libraries, corners, synthesis, hooks
   * - ``flow/rmr_slice/config.mk``, ``flow/rmr_top/config.mk``
     - one ORFS configuration per level: RTL, SDC, outline, hooks
   * - ``flow/rmr_slice/macros.tcl``, ``flow/rmr_top/macros.tcl``
     - macro placement (SRAMs in the slice, slices in the top)
   * - ``flow/rmr_slice/pins.tcl``, ``flow/rmr_top/pins.tcl``, ``flow/pin_plan.tcl``
     - pin plans
   * - ``flow/rmr_slice/pdn.tcl``, ``flow/rmr_top/pdn.tcl``
     - power grids
   * - ``flow/scan_swap.tcl``
     - swap of every flop for its scan twin, before placement
   * - ``flow/place_repair.tcl``
     - setup repair after global placement
   * - ``flow/report_timing.tcl``
     - timing, area and Vt census of a placed database
   * - ``flow/write_views.tcl``
     - the slice's abstract LEF and one Liberty view per corner
   * - ``flow/ci_checks.tcl``, ``flow/check_grid.tcl``
     - checks that stop the flow (below)
   * - ``flow/connect_supplies.tcl``
     - supply connections of the cells that placement adds
   * - ``flow/rmr_top/slice_black_box.tcl``
     - drops the slice's parameter from its black-box instances
   * - ``flow/scan_stitch.tcl``, ``flow/rmr_slice/scan.tcl``, ``flow/rmr_top/scan.tcl``
     - scan chains stitched by location after global placement
   * - ``flow/cts_pre.tcl``, ``flow/cts_post.tcl``, ``flow/grt_pre.tcl``
     - clock tree hooks and the repair after the tree
   * - ``flow/rmr_top/final_pre.tcl``
     - resistance of M8 and M9 for the top's final report
   * - ``flow/eco.tcl``
     - repair of a routed level on extracted parasitics (``make slice-eco``, ``make top-eco``)
   * - ``flow/congestion.tcl``, ``flow/picture.tcl``, ``flow/picture.py``
     - congestion map and layout picture of a placed database, for run records
   * - ``constraints/rmr_slice.sdc``, ``constraints/rmr_top.sdc``
     - constraints, one file per level with the mode as a variable

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds
   * - ``make slice-synth``
     - slice netlist and the cell count per unit
   * - ``make slice-place``
     - slice through detailed placement, then the timing report
   * - ``make slice-views``
     - the slice's LEF and its slow, typical and fast Liberty, from the placed slice
   * - ``make top-synth``
     - top netlist, with the slice as a black box
   * - ``make top-place``
     - top through detailed placement on the slice's views, then the timing report
   * - ``make slice-timing``, ``make top-timing``
     - the timing report alone, on the placed database
   * - ``make top-cts``, ``make top-grt``
     - the top's clock tree and global route, each with a timing report on the built tree
   * - ``make top-route``, ``make top-final``
     - the top's detailed route and fill cells, then its final report and GDS
   * - ``make top-eco``
     - repair of the routed top, written as the ``eco`` variant with its own report and GDS
   * - ``make ci-flow``
     - the slice from RTL through global placement, then its CI checks
   * - ``make ci-top-early``
     - the top's synthesis and the early sign-off run on its netlist

``RTL_COMMIT=<rev>`` builds from that commit's RTL, unpacked under
``build/flow/rtl``, instead of the tree. The slice runs on ``SLICE_CORES``
threads (7) and the top on ``FLOW_CORES`` (8): results repeat exactly only
at a fixed count, and a clean clone on 7 threads rebuilt slice run 29
with the same netlist, DEF, SPEF and views but for their date lines
(``runs/slice_29.rst``). Every result lands under
``build/flow/<level>``, with the stock flow's ``results``, ``reports`` and
``logs`` folders below it.

The stock flow compares only file times, and a fresh checkout makes every
committed file newer than the build. ``make signoff`` therefore stamps each
level's layout with a hash of what it reads (``scripts/layout_stamp.sh``):
its RTL, constraints and flow scripts, the thread counts, the tool versions
and, for the top, the slice's views without their date lines. It writes the
stamp after a good run of the level and reuses the layout while the stamp is
unchanged. The slice's stamp leaves out the top's own ECO scripts and the
hand-off.

Constraints and modes
---------------------

Each level has one SDC in ps and fF, and ``RMR_MODE`` selects the mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - Used by
   * - ``func``
     - ``clk`` 888.9 ps, ``pclk`` 10 ns (top)
     - held at 0
     - sign-off, timing reports, CI checks
   * - ``shift``
     - both at 10 ns
     - held at 1
     - sign-off
   * - ``flow``
     - as ``func``
     - free
     - placement and repair

The flow mode leaves ``scan_en`` free so that repair sees the scan paths as
well. The sign-off configurations give the mode through ``[[mode]]`` vars.

Uncertainty is 25 ps for setup and 8 ps for hold. Cells and nets take 5%
derates early and late, and the SRAMs 10%, since their Liberty is typical
only. Figures that depend on the SRAM timing are therefore estimates. Every
port is driven by a BUFx2_ASAP7_75t_R and loaded with 10 fF, and every port
delay counts from the mean clock arrival at the registers
(``at_mean_arrival``).

The top's budgets are the specification's. Its scan ports have none in the
functional mode, where scan_in reaches only the scan flops' SI pins, so a
budget there only keeps them constrained. Chains 0 to 15 run from the north
edge to a slice's spine pin, and the two budgets and the wire between them
must fit in one period. Half a period at the top left 120 ps for up to 250 um
of wire, which the far slices missed at global route in top run 4; with 300
ps at both levels, flat timing of top run 16 found the wire taking up to 257
ps at SS and missed by 41.6 ps. The specification's rule for ports without
a budget of their own asks for at least 300 ps at the top (150 ps failed
sign-off's SDC check), so the top keeps 300 ps and the slice takes 440 ps:
the slice's scan paths had 233 ps of slack and more at 300 ps on slice run
22e and would keep 93 ps, and flat timing needs the rest from faster scan
wires at the top or chain ends nearer the spine edge (open). The slice's budgets are derived from the top's wires and, where marked,
rebudgeted from flat timing of top run 16 (after its ECO) on slice run 22e
(``scripts/flat_timing.sh``; the late figure at SS and the early one at FF,
each from the worst of the four copies):

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Budget
     - Derivation
   * - spine inputs registered at the pins (``pkt_*``, ``tbl_*``, ``live_mask``)
     - 600 ps, at least 40 ps
     - flat timing of top run 7 on slice run 9f: latest 432 ps at SS, earliest -22 ps at FF; the slice keeps 289 ps for its input buffer, the wire to the pin register, setup, uncertainty and the register's offset from the mean clock, and the top holds the earliest arrival once at the spine's drivers. Top run 16 on slice run 22e: latest 532 ps, earliest 14 ps (open: below the 40 ps that the top is to hold; flat hold passes by 10 ps)
   * - ``rst``
     - 360 ps, at least 40 ps
     - rebudgeted: latest 338 ps at SS (300 ps before), earliest 41 ps at FF
   * - ``pkt_credit``, ``tbl_done``, ``tbl_rdata``, ``err_*``
     - 300 ps, at least 0
     - the spine register in the north strip is up to 220 um of buffered M5 and M6 from a slice pin: 60 ps clock to output, about 200 ps of repeaters and wire, 40 ps margin. The top captured ``tbl_*`` and ``err_*`` up to 26 ps early at FF, where flat hold passed by 22 ps (open: the top is to hold 0); a minimum of -30 ps in slice run 26 took its hold repair at global route to 1,114 endpoints (run 25: 749) and 1,774 buffers, which overflowed
   * - ``rel_*``
     - 460 ps, at least 0
     - rebudgeted: the release lanes left 430 ps to the top at SS (300 ps before); captured up to 26 ps early at FF, flat hold +17 ps (open, as above)
   * - scan ports (``scan_in``, ``scan_en``, ``scan_out``)
     - 440 ps, at least 0
     - rebudgeted (300 ps before): the top's 300 ps and its wire of up to 257 ps at SS put the inputs at 557 ps and the outputs' need at 554 ps; 440 ps is what the slice's scan paths allow (open: flat timing of the scan ports)
   * - pipe edge (``rep_*``)
     - 440 ps, at least 0
     - the top's 360 ps, plus its port buffer and a few um of wire; rebudgeted: ``rep_credit`` arrived at 403 ps at SS, the replica outputs needed 398 ps (400 ps before); ``rep_credit`` came 5 ps early at FF, flat hold +54 ps
   * - every port in shift
     - 4 ns, spine inputs and ``rst`` at least 40 ps
     - the top's 3 ns shift budget plus its wire to the slice

The first estimate gave every spine port 300 ps with a minimum of 0, and
about 2,000 hold buffers stood behind the slice's spine pins. Flat timing of
top run 7 on slice run 9f found a window of 454 ps between the spine's
latest and earliest arrivals, so the slice now registers its spine inputs at
the pins (specification, Cycle plan). Budgets are rebudgeted once more from
flat timing on the final data of both levels (``doc/budgets.rst``).
The slice's timing views are written with ``RMR_ABSTRACT`` set, which leaves
the clock port's driving cell out, since ``write_timing_model`` would count it
into every arc.

At the top, ``clk`` and ``pclk`` cross only through the APB table handshake
and the status synchronizers. Both directions are bounded by a
``set_max_delay -ignore_clock_latency`` of one ``clk`` period with hold cut,
and so are ``rst_n`` and ``presetn`` into their reset synchronizers. The SDC
gives the reason beside each exception.

Settings by stage
-----------------

Synthesis
~~~~~~~~~

Synthesis runs at the slow corner (``CORNER = WC``) with the slang front end.
The stock adder map is left out (``ADDER_MAP_FILE`` empty) and Yosys's own
ABC pass is skipped (``SYNTH_ARGS = -noabc``). On ASAP7 designs of this size
these settings are known to give faster logic than the stock ones for more
area; we have not compared the two on this design. The Vt list is LVT, RVT and
SLVT, with LVT first, so flops and clock buffers are LVT. The routed slice has
17.1% SLVT cells and the routed top 7.6%, against the limit of 28%
(slice run 8, top run 6).
Hierarchy is kept (``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE =
0``), so cells keep their unit's name and ``scripts/cell_report.py`` can count
them per unit.

``DONT_USE_CELLS`` comes from make's command line, since the platform
overwrites it in its own configuration. It adds ``DFFHQx4``, which has no
scan twin, to the platform's list. That list bars every ``*xp*`` cell, the
kit's delay cells ``HB1xp67`` to ``HB4xp67`` among them. Freed for hold
repair they cut the tree step's hold buffers from 1,600 to 698 and their
added area from 1.2% to 0.8% of the design, but setup on global routes fell
from -25.0 to -75.8 ps after repair, on the override table's parity path
(slice run 20), so they stay barred. The clock gates are instantiated in the
RTL (``rmr_clock_gate`` around ``ICGx1_ASAP7_75t_R``) and kept as they are.

Floorplan
~~~~~~~~~

The outline comes from synthesis and the top's 3:2 die. Utilization here is
standard cells, taps and macros over the core, as ``report_design_area``
gives it before placement. At 52% of the frozen RTL's 3,885 um2 of cells and
taps and 5,267 um2 of SRAM, a core 105.84 um tall (392 rows) is 166.32 um
wide, and with 1.08 um on each side the slice is 168.48 x 108.0 um.

ASAP7 SRAMs block M1 to M4, and M5 runs north-south, so an east-west net can
only pass a full-height macro in the channels above and below it. The macro
plan (``flow/rmr_slice/macros.tcl``) therefore stands only the header store
across the data flow, and its two halves back to back as one column. The
specification's section Floorplan gives the plan, the 423 nets that cross the
column and the tracks that carry them. The first full pass had three tall
columns in series and ended global routing with 1,457 overflows
(``runs/slice_8.rst``). With one column it had none (``runs/slice_9.rst``).

.. list-table::
   :header-rows: 1

   * - From the west edge
     - Contents
   * - 28 um west region
     - merge, output skid, replica port cells
   * - header store, low half (MX)
     - pins face west, read data at the top
   * - header store, high half (R180)
     - pins face east, read data at the top
   * - 12 um write pocket
     - the input buffer's writes, the mouths of both channels
   * - override (MX), node bank 0 (R180), 16 um walker pocket, node bank 1 (MX), group head (MY)
     - the north shelf, 42 um deep; the input buffer, walker, range table, expander and table access sit under it
   * - 18.3 um port strip
     - spine port cells

The channels over the column are placement blockages with their rows
removed, except the row on the core's edge, whose rails keep the supply grid
joined across the column. The taps that tapcell puts in that row are taken
out again (``flow/rmr_slice/tapcell_post.tcl``).

The pin plan puts ``rep_*`` on the west edge in bit order and every other pin
on the east edge, with ``clk`` at its middle. Mirroring about the vertical
axis keeps every pin's height, so the same plan serves the R0 and MY copies.

Rows are cut 1.08 um beside and 0.54 um above and below each macro, and the
stock tap script puts taps every 25 um and at both ends of each row segment.

The slice's grid has M1 and M2 rails, and M5 straps (0.12 um, 5.4 um pitch)
that are also its supply pins. The M5 straps cross the SRAMs and reach their
M4 supply bars by vias.

The top is 367.47 x 262.44 um, about 3:2 (1.40). The slices stand 9.2 um
from the side edges, with a 12 um spine between the west and east pairs and
a 12 um channel between the west pair. The north-east slice stands 2 um clear
of the 40 x 40 um keep-out (place_macro puts its pins on tracks, and the
script then steps it down a track at a time until it clears), which leaves
2.78 um between the east pair. The strip above the west pair holds the top's
logic. The keep-out is a placement blockage and a routing obstruction on M1
to M7, and the rows stop 1.08 um short of it, so no tap lands there.
North-edge pins keep 2 um clear of it. Each replica port is level with its
slice's own pin.

The top's grid has M1 and M2 rails and M5 straps for its own rows, M6 straps
that cross the slices and join their M5 straps, M7 straps, and an M8 and M9
mesh. M6 to M7 and M8 to M9 vias use a wider cut pitch than pdngen's default,
which the kit's via spacing rules need. The mesh's straps are 2 um wide, a
VSS and a VDD strap every 6.25 um, so that every bump lands on a strap of its
own rail. With 1.6 um straps at a 25 um pitch the top's sign-off read 2.23%
on VDD and 2.40% on VSS with the slices' 158.3 mW (top run 12); the new mesh,
rebuilt on the same database, read 1.42% and 1.52%.

Scan
~~~~

``flow/scan_swap.tcl`` runs in the floorplan hook, before placement. It
replaces every ``DFFHQNx1``-``x3`` by ``SDFHx1``-``x3`` of the same Vt and
connects ``SE`` to ``scan_en``. ASAP7's SDFH gives QN as the inverse of D, as
DFFHQN does, so the logic is unchanged. Synchronizer stages stay plain,
since the scan plan leaves them out. A first stage is the ``stage1`` register
of an ``rmr_sync`` or ``rmr_reset_sync`` instance. Synthesis names the second
stage after the net it drives, so the script finds it as the flop that a
first stage feeds, directly or through up to four inverters or buffers. The reset
synchronizers' flops have an asynchronous reset and no scan twin anyway.
Until the chains are stitched, each flop's ``SI`` is tied to its own output.

Scan chains
~~~~~~~~~~~

``flow/scan_stitch.tcl`` stitches the chains in the global placement hook.
Each clock domain's flops are grouped by the clock net that reaches them
before the tree (the port, or a clock gate's output), the groups follow each
other by their centre, and each group is walked as a serpentine through
5.4 um bands. The sequence is then cut into the domain's chains, each joined
to its ports by a buffer at either end. Cut by location alone, neighbours in
a chain sat on different branches of the tree, and hold repair after the tree
met 5,097 violators and ran out of buffers. Grouped by branch, the same
placement had 2,166 and needed 947 buffers (``runs/slice_5.rst``). The slice
has four chains of 1,410 flops on ``clk``. The stitch writes the plan to
``scan_chains.txt`` beside the databases, which the floorplan check and the
shift simulation read.

Placement
~~~~~~~~~

Placement is timing and routability driven at a target density of 0.60
(slice) and 0.55 (top). The slice's SRAMs cover 30% of its core, and the
placer's congestion estimate counts their tiles as overflowed, so its
routability rounds never reach their target and it keeps the least congested
one. Global route judges the result. After the stock slew and capacitance
repair, ``flow/place_repair.tcl`` runs setup repair with placement
parasitics, because the stock place stage leaves setup unrepaired until the
clock tree. Hold is repaired after the tree.

The top's own chains (``scan_in[19:16]`` to ``scan_out[19:16]``) are
stitched in its global placement hook, three on ``clk`` (576, 576 and 577
flops) and one on ``pclk`` (230). They start at the north edge, where their
ports are, and run south.

Clock tree in the slice
~~~~~~~~~~~~~~~~~~~~~~~

``flow/rmr_slice/cts_pre.tcl`` takes the SRAM clock pins off the clock net
before the tree is built, since the tree builder would otherwise give the
SRAMs a tree of their own. After the tree, ``flow/rmr_slice/cts_post.tcl``
gives each SRAM a buffer beside its clock pin. It starts from the net that
feeds the nearest ungated leaf buffer and steps up the tree until the SRAM
is clocked ahead of the mean of the registers that write it and read it by
its lead: 45 ps for the group head and the node banks, 90 ps for the two
halves of the header store and 150 ps for the override table. The lead gives
the read data (218 ps after the clock, 240 ps with the derate) more of the
cycle and covers most of the SRAM's 50 ps of input hold, while the SRAM's
own input paths lose it. In trials on slice run 8's placement, no lead
needed 2,659 hold buffers, and a 90 ps lead for every SRAM, which taps the
tree near its root as the first pass did, put the port registers' skew at
49 ps against the 44 ps limit. The longer leads are given only where the
read path needs them. On slice run 14c (routed, after its ECO) the
override table's read data into the skid's parity bits, through the merge's
byte select and the parity tree, missed by 102.1 ps with a lead of 26 ps,
while the table's inputs had 148.3 ps of setup slack at SS and 65.4 ps of
hold slack at FF; the header store's high half missed by 22.4 ps with
139.8 ps to spare on its inputs. With those leads (slice run 16, on run
14's placement) setup at global route was -83.4 ps on 54 endpoints before
repair and +0.1 ps after it, against -137.9 ps on 609 and -71.3 ps in run
14b. ``RMR_SRAM_CLOCK_LEAD`` sets one lead for every SRAM in trials.

The tree builder takes the clock gates for sinks of its macro tree and
balances the register tree against their clock pins, not against the
registers below them, so each gated branch arrives early by its own depth.
On slice run 27 the skid's three gated entries arrived 37 to 41 ps before
the ungated registers' mean at SS (placement parasitics), and hold repair
after the tree took 3,719 buffers (slice run 25: 3,744) on 1,080
endpoints, headed by the shift from the first gated entry into the ungated
head entry (-62 ps at FF). The hook now puts a chain of BUFx4f delay
buffers in front of each gate whose registers arrive more than 10 ps early
(``RMR_GATE_ALIGN_TOLERANCE``): one buffer for each 20 ps first, then as
many as the delay those gave asks for. On run 27's tree that delayed 13 of
the 30 gates (the skid's entries, the in-flight line, the input buffer's
lines and the table controller's two), each to within 16 ps of the mean,
and the repair after it took 2,425 buffers. A leaf buffer of the register
tree whose registers arrive more than 15 ps after the mean is then fed from
its parent's input where that brings it at least 5 ps closer
(``RMR_LEAF_LATE_TOLERANCE``), as the ECO does with late subtrees: on run
27's tree 12 leaves went from about 17 ps late to about 11 ps early, while
the skid's head entry's leaves, 30 to 39 ps late on their long leaf wires,
gained 0 to 4 ps. A trial on that tree that moved all 27 leaves with any
gain took 2,337 repair buffers; the 5 ps floor keeps the others on their
own parents. Slice run 28 is the first with both steps.

Both steps first timed the tree on placement parasitics, which draw each
clock net as a Steiner tree straight through the SRAMs. The SRAMs block M2
to M4 and the slice routes no higher than M5, which runs north-south, so a
clock net whose driver and loads stand on either side of the header store
column is routed round one of its ends. The clock enters at the middle of
the east edge, so every register west of the column is clocked that way.
On slice run 28 the net into the leaf that feeds the skid's and the
in-flight line's gates read 186.7 ps at the leaf's input on placement
parasitics and 247.3 ps on the extracted ones (input slew 47.9 against
107.7 ps): the delay chains sized on the estimate left those four gates'
registers 35 to 46 ps after the ungated mean at sign-off, where the
estimate had them within 5 ps, and the port skew at 66.2 ps. Three changes
follow from it (``RMR_CTS_GLOBAL_ROUTE = 1``):

- Before anything is timed, a clock buffer whose loads cannot be reached by
  either L-shaped path without crossing an SRAM moves to those loads'
  centroid, so that its input net crosses once where its output nets
  crossed many times; where only some of its loads lie beyond an SRAM, two
  or more, a copy of it fed from the same net drives those. On run 28's
  placement the tree builder had left four of the register tree's
  fourth-level buffers just east of the column with all their leaves west of
  it; the step moved 2 buffers and copied 13.
- The SRAM, gate and late-leaf steps time the tree on global-route
  parasitics: the design is routed globally once, and each edit is routed
  again incrementally. On those parasitics none of the 30 gates arrives
  early, so no delay chain goes in. The repair after the tree stays on
  placement parasitics: on global-route parasitics (slice run 30) its hold
  repair had not converged after 35 minutes, its worst endpoint unchanged,
  where on placement parasitics it took 37 seconds (slice run 29).
- The late-leaf step works top down, in rounds: a clock buffer whose
  registers arrive more than 15 ps after the ungated mean, and whose
  earliest register stays within 15 ps of it from one level up, is fed from
  its parent's input, the highest such buffer of a branch first; a move
  that gains less than 5 ps is taken back after the round's timing. On run
  28's placement the copy that feeds the registers west of the column (332
  of them) went from 57.0 ps late to 6.4 ps in its first round.

The hook then reads the SDC again with
``::clock_tree_built`` set, so that the port budgets count from the tree's
mean arrival, and repairs setup and hold (``SKIP_CTS_REPAIR_TIMING = 1``).
Clock wires are estimated with M5's resistance in both the tree and global
route steps, and clock nets route on M4 and M5 only
(``MIN_CLK_ROUTING_LAYER``). The hold margin of the repair is 6 ps.

The hook can give the trunk nets a double-spacing rule
(``RMR_CLOCK_TRUNK_RULE = 1``). With it, global routing of slice run 9 did
not converge: the router dropped the rule one net per 30 rounds and still had
overflow after an hour, while the same tree without it routed with none. The
rule is therefore off.

Routing in the slice
~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M5, and the stock global route step repairs setup and
hold at SS and FF on global-route parasitics. The detailed router runs to
convergence. Before the final report, ``flow/rmr_slice/final_pre.tcl``
renames scan port buffers stitched with brackets in their names, which
sign-off's parasitics cannot match.

Clock tree at the top
~~~~~~~~~~~~~~~~~~~~~

Left to itself, the tree builder put the four slice clock pins and the
top's nine clock gates on a macro tree and delayed the register tree by the
slices' insertion delay. On slice run 8's routed views that left the top's
registers at up to 1,067 ps against 260 ps at the slice pins (SS, placement
parasitics), far more than the slices' insertion, and hold repair stopped at
its buffer limit (RSZ-0060, 5,563 buffers). The stock tree was not tried on
slice run 9's views.

The top therefore builds its slices' clock itself. ``flow/rmr_top/cts_pre.tcl``
takes the slice clock pins off the clock net, so the tree builder makes a
register tree alone. ``flow/rmr_top/cts_post.tcl`` then feeds the four slice
pins from the clock port's net through BUFx24 buffers, one beside the port,
one at the middle of the four pins, which all face the spine, and one
beside each pin. The middle buffer drove the four pins itself up to top run
12, and the edge reached them with 220 to 244 ps of slew at SS, which the
slice's timing view takes as ideal, so flat timing read the slices' registers
about 37 ps later than the view. With a buffer beside each pin the slew is
about 26 ps after the tree (top run 13's placement, placement parasitics).
Up to top run 14 the port's buffer drove the middle one over 144 um and the
middle one the pin buffers over up to 62 um. Those stages were mostly wire:
142 and 152 ps at SS, still 113 and 125 ps at FF, while the top's registers
hang on cells that speed up about twice as much between the corners, so the
top's registers stood only 48 ps after the slice pins at FF and hold into
the slices missed by 57.2 ps. The tree step had also read the slice pins
142 ps early at SS, on its straight-line estimate of the long wires. Since
top run 15 no stage drives more than 42 um: BUFx24 repeaters run from the
port's buffer to the middle, the middle buffer drives one buffer for the
north pair and one for the south pair, and those the pin buffers (11
buffers in all). Short stages are mostly cell, scale with the corner as
the chain does, and estimate closely. The hook then
puts a chain of BUFx2 between the port's net and the register tree, so that
the top's registers are clocked some way after the slice pins, as the
slices' port registers are. Up to top run 11 the chain was as long as made
the top's registers as much later than the slice pins as the slices'
insertion delay from their slow view (the mean of the rising and falling
``max_clock_tree_path``, 440.3 ps for slice run 9, 438.7 ps for run 14c).
That figure is the slices' latest registers, not their port registers, and
a chain of small buffers slows with the corner far more than the slices'
tree of wide buffers and wires: on run 14c's views the top's registers
stood 456 ps after the slice pins at SS but only 161 ps after them at FF,
2,971 hold buffers went in after the tree, and the hold repair at global
route stopped at -191.5 ps (top run 11). The chain is now as long as
balances the hold slack of the two directions without hold buffers: after
each buffer the hook reads the worst hold slack of the paths into the
slices, which a later top clock helps, and of the paths out of them, which
it hurts, each at the worse of SS and FF on the slices' Liberty views, and
it stops where the worse of the two is best. Setup across the levels has
hundreds of picoseconds to spare (474 ps into the slices and 604 ps out of
them at SS in top run 11). In top run 11b the chain took 14 buffers, with
-53.0 ps into the slices and -37.9 ps out of them before repair; setup
after the tree was -5.6 ps (-64.4 ps in run 11), and the hold repair at
global route ended at -17.3 ps on one scan input where run 11's stopped at
-191.5 ps. The two directions still have less than no common window at the
chain's best length: the slices' port registers lie up to 69.1 ps from
their mean (slice run 14c, port skew in ``signoff/pending``), and the
top's registers on the two sides were clocked at 347.7 ps (ungated) and
406.6 ps (behind a clock gate) at FF in top run 11, the pair of paths
looked at. Both spreads are open. ``pclk`` gets its own small tree in the north
strip.

Repair after the tree runs in the flow mode, where ``scan_en`` is free, so
shift paths get hold buffers. Most of the top's hold buffers sit on the
queue manager inputs, whose minimum input delay is 0 at the mean clock
arrival.

Routing and finish at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, and M8 and M9 carry the mesh alone. The global
route step repairs once more on global-route parasitics.

The top repairs with wider margins than the slice (``flow/rmr_top/config.mk``):
slew 30% and capacitance 20% below their limits at placement and after
global routing (``SLEW_MARGIN``, ``CAP_MARGIN``), hold with 8 ps
(``HOLD_SLACK_MARGIN``, below; the slice keeps 6 ps), and since top run 19 setup
with 20 ps (``SETUP_SLACK_MARGIN``): flat timing counts the top's port
budgets from the mean clock arrival over the slices' registers too, 17.6
ps before the top's own on top run 18 (643.5 against 661.1 ps at SS), and
there read the top's outputs 15 ps worse than the top's own timing
(``scan_out[14]`` -3.9 ps). Top run 15 had repaired
without a slew margin and with 6 ps of hold margin, and its extraction at
sign-off read 80 pins over the 320 ps slew limit at SS (up to 419.2 ps, 31%
over: spine repeaters from placement, table control gates and the input
buffer's scan enable tree) and hold at -3.9 ps (SS) and -2.1 ps (FF), about
10 ps below the repair's estimates, so hold was repaired with 15 ps until
top run 19. On the derated slice views (Integration notes, Derates on the
slice views at the top), which read hold into the slices at FF about 8 ps
worse than flat timing, 15 ps put 3,668 hold buffers into the top at its
tree (top run 19b, against 2,331 on top run 18), and the repair after
global routing then stalled in the global router's incremental maze route
(``runs/top_19.rst``); since top run 19c hold is repaired with 8 ps (2,645
buffers, global routing and its repair in 19 minutes). Filler cells go in
after detailed routing, and metal density fill is off, since the platform
has no rule file for it. The final report sets the resistance of M8 and M9,
which the platform leaves out, so that the flow's drop analysis runs. The
GDS merges the slice's own GDS from its views folder. Without it the slice
cell stays empty, and DRC and LVS cannot pass.

Detailed routing of the top took 66 minutes on 6 threads in run 4, two
thirds of it in the first two passes.

``make slice-eco`` runs ``flow/eco.tcl`` twice on the slice's routed
database, each time with its own extracted parasitics. The
first pass starts from the flow's routed result and the second from the
first pass's routed result. A single pass read +40.3 ps of setup slack after
its repair on slice run 18, and sign-off read -30.1 ps, since the nets of new
cells carry no parasitics until they are routed. Hold buffers hung on long
wires were missed the same way (22 slew pins, up to 511 ps). The second pass
sees those wires.

Each pass works as follows, in the flow mode so that shift paths are
repaired too. The top ran these passes up to top run 15; what the list says
of the top comes from those runs, and the top now takes the local ECO
below.

* Registers more than 25 um from their leaf clock buffer move to the
  nearest leaf of the same tree. Those with no leaf within 25 um get a copy
  of their leaf at their centroid, fed from the leaf's own input.
* Clock gates whose registers arrive more than 10 ps after the ungated
  registers' mean lose delay buffers of the chain in front of them, those
  nearest the gate first, as many as the lateness over the chain's measured
  delay a buffer (slice only, ``RMR_ECO_GATE_CHAIN_TOLERANCE`` = 10 ps).
  On slice run 28 the four gates behind the leaf that the tree step had
  timed without its route round the header store column arrived 35 to 46 ps
  late with three buffers each; the step took two from each (19.3 to 19.9 ps
  a buffer). Its nets are a few um long beside the gate. The step comes
  before the late subtrees' and the gates' below, which then see the trimmed
  arrivals.
* Scan chain ends clocked late are replaced (slice only,
  ``RMR_ECO_CHAIN_END`` = 30 ps). A chain's last flop drives its
  ``scan_out`` port and so counts as a port register, and stitching by
  location leaves whatever flop comes last there: on slice run 22 one chain
  ended on the in-flight line's gated branch (``flight_line[128]``, 56 ps
  after the mean at sign-off, the worst port register) and another on the
  skid's fourth entry. Where the last flop arrives more than 30 ps after the
  mean, the nearest flop of the same chain that is no port register and
  whose clock lies from 15 ps before to 5 ps after the mean moves to the end
  of the chain, and the chain plan ``scan_chains.txt`` is written again
  beside the result.
* Late subtrees of the clock tree skip their parent buffer
  (``RMR_ECO_LATE_SUBTREE``, in ps; off on the slice since slice run 29,
  whose routed tree passed the port skew limit before the ECO, and where
  the step's one move, of a subtree 19 to 37 ps late, led the repair to
  1,800 hold endpoints and 1,209 hold buffers; it had run with 36 ps).
  Each highest subtree (below a buffer or
  a clock gate) whose latest port register arrives more than 36 ps after the
  mean of all registers is fed from its parent buffer's input, and so gains
  that buffer's delay, provided that at least half its registers are port
  registers and that its earliest register stays within 18 ps of the mean
  after the move. On slice run 22 the leaves of the skid's first entry, west
  of the header store column, hung on level-4 buffers east of it: their nets
  ran round the column's end, about 150 um for 60 um across, 71 ps of wire
  that the tree builder had estimated as a straight line, and 160 of its
  309 registers arrived more than the limit of 44.4 ps after the mean at SS
  (up to 55.2 ps). Delay buffers (the tree builder's ``delaybuf_*`` and the top's
  ``rmr_clk_delay_*``) are never skipped, and a buffer left without loads is
  removed. The top leaves the step out: the mean of all its clock pins
  mixes ``clk`` with ``pclk``, and its registers are balanced against the
  slices' internal clock, which that mean does not show.
* Clock gates whose latest register runs more than 38 ps after the mean take
  the stronger gate of the same family (slice only, ``RMR_ECO_GATE_LATE`` =
  38 ps). At the top the mean mixes ``clk`` with ``pclk`` as above, and on
  top run 15, whose clock checks pass, the step would have strengthened 9
  gates of the table controller.
* Slew and capacitance are repaired with a 20% margin
  (``RMR_ECO_SLEW_MARGIN``), and nets longer than 150 um get repeaters, then
  setup is repaired with a 40 ps margin and hold with a 10 ps margin. Without
  the margin the repair read the global-route estimates below the limit on
  nets that sign-off's extraction put at up to 366 ps against 320 (slice
  run 22: 21 pins).
* A routed net whose global route misses one of its pins (the estimate
  warns with ``EST-0026``) keeps its extracted parasitics, and the repair
  leaves it alone for the pass: ``repair_design`` builds each net's tree
  from its global route and stopped with ``RSZ-0074`` on such nets in the
  second pass on slice run 22d (20 nets there, whether the global route was
  incremental, afresh for every net, or after a new pin access analysis).
  A net that stops the repair all the same joins them, and the repair runs
  again.
* Cells already placed are locked while the new ones are legalized.
* The nets of new and resized cells lose their wires, and the detailed
  router routes them among the other wires, which stay as routed
  (``RMR_ECO_KEEP_WIRES`` = 1, the slice's setting), on the guides of the
  incremental global route of the edits. Each pass reads the parasitics of
  its routed input from a SPEF extracted in another session (the flow's
  final report for the first pass, ``flow/eco_extract.tcl`` for the second)
  and never extracts in its own: extraction rewrites every wire it reads
  without the router's patches (on top run 16 from 21,553 patch rectangles
  to 1,789, with 9,647 M2 minimum-area markers after). That was why the
  router's first pass had reported about 500,000 markers on both levels
  with the other wires left in place, and why every signal wire was then
  removed and routed again: on slice run 25 that route afresh stood at 4
  markers from its 14th to its 30th iteration, and at 8 in a second attempt,
  at the header store column's north-east corner, where the base route had
  ended clean. Keeping the wires, the same pass ran its first two
  iterations in 8.7 minutes on 8 threads against 28.1 on 6 (8,493 and 764 markers against
  13,600 and 2,748) and also left 6 markers after 30 iterations, all on M4
  against the header store's obstruction just outside its pin edges, where
  the floorplan now bars V4 (*Embroidery-RMR specification*, section
  Channel capacity); its second attempt was stopped for cores.
* Where the detailed route leaves markers, the marked nets lose their wires
  and the router runs again, up to four attempts
  (``RMR_ECO_ROUTE_ATTEMPTS``, ``flow/eco_droute.tcl``). A second route of
  a routed level can stop with ``DRT-1231`` on a pin that the wires around
  it leave without an access point, on a net that was not touched (slice
  run 22: a scan enable pin of the input buffer). The router's error names
  only its code, so the pin is read from the attempt's log, its net loses
  its wires, and the router runs again. ``RMR_ECO_ROUTE_END_ITER`` bounds
  each attempt's iterations (64 by default): the second pass on slice run
  22d stood at 4 markers from its 33rd iteration on, with single iterations
  of over 16 minutes past its 40th. The slice sets 30 iterations and three
  attempts. A net of more than 40 pins named by ``DRT-1231`` keeps its
  wires the first time, and the small nets of the cells within 2 um of the
  pin lose theirs instead: on slice run 28's ECO with the chain trim, the
  route after a branch of ``scan_en``'s buffer tree lost its wires sat at
  587 markers for 20 iterations. From the second attempt on, the nets of
  every cell within 3 um of a marker are routed again with the marked nets
  (``RMR_ECO_ROUTE_HALO``): on slice run 28's first pass, routing only the
  marked nets again took the markers at the header store's north corners
  from 13 to 25. A second detailed route in one session starts from the
  router's own state of the first, not from the database: on slice run
  29's first ECO pass the first attempt stopped with ``DRT-1231`` after its
  first iteration, and the second and third ended on the same 302 markers
  at the same places, although the third had removed the wires of 13,827
  nets round them; the second pass, a new session, routed them from 465
  markers to 0, and that result passes sign-off. With
  ``RMR_ECO_ROUTE_SESSIONS`` = 1 each attempt runs in a session of its own
  (``flow/eco_route.tcl``, from the database and guides that the pass
  wrote). On run 29 (run 29b) that routed the first pass to 0 markers in
  two sessions, but the second pass then stopped in ``repair_design``
  (``RSZ-0074`` on 50 nets whose global routes reach only some of their
  pins), so the slice keeps it off until that is understood.

The result goes through the flow's final report and GDS steps as the
``eco`` variant, which the slice's views, sign-off and hand-off then take
(``SLICE_FINAL`` in ``flow/flow.mk``).

``make top-eco`` runs a local ECO instead (``flow/eco_local.tcl``), since
``flow/eco.tcl``'s repair did not get through its first iteration on the
top: on a routed database the resizer estimates each net it changes from
the global router, which maze-routed every such net (over 40 minutes in
the first iteration on top run 15), and estimating changed nets from
placement on a routed database stops it (``EST-0104``). The local ECO
reads the top's extracted parasitics from its final report (it does not
extract again: extraction rewrites every wire in the database without the
router's patches, and the first held route below carried 9,647 M2
minimum-area markers into sign-off that way), reads the pins over the slew
and capacitance limits from the timer's report, and for each such net
(clock nets excepted) takes a stronger cell of the same function and
threshold for its driver: three times the drive for a buffer or inverter,
the next drive for any other cell. Where a slice pin drives the net, a
``BUFx6f`` beside the pin takes every load. Only the changed cells move
while they are legalized.

With ``RMR_ECO_SETUP_MARGIN`` set (20 ps at the top, the flow's setup
margin), the local ECO sizes up the buffers and inverters of each worst path
under the margin at SS or FF where a stage takes over 60 ps, one drive step
a round for up to three rounds (``flow/eco_setup.tcl``). A step that does
not help its endpoint, or that lowers the level's worst slack at a corner,
is taken back. On top run 19c the only setup miss at sign-off was of this
kind: the path from ``u_slice3``'s scan output to ``scan_out[15]`` spent 133
ps in one ``BUFx2`` on a long wire.

With ``RMR_ECO_HOLD_MARGIN`` set (10 ps at the top), the local ECO then
repairs hold itself (``flow/eco_hold.tcl``): every endpoint under the margin
at SS or FF gets a ``BUFx2`` (RVT) in front of its pin, placed on the pin,
in rounds of timing, up to four an endpoint, so long as the endpoint keeps
40 ps of setup on the views (the views read setup into the slices up to 41
ps better than flat timing; a buffer that leaves less is taken off again).
An endpoint that is a top-level port is named and left. The spine's
designed nets keep their ``dont_touch``, which the new buffer's net takes
over. The flow's ``repair_timing -hold`` would estimate the changed nets
as its ``repair_design`` does above. On top run 18 with slice run 29's
views after its ECO and the derated views (then 1.12 on the hold checks;
Integration notes, Derates on the slice views at the top), 468 endpoints started under 10 ps (worst
-25.6 ps: the table controller's registers behind the slices' read data at
SS, and the slices' spine and table input pins at FF), and four rounds put
681 buffers at 481 endpoints, leaving 2 under 10 ps (worst +7.3 ps) on the
views before routing. The held route of the 1,069 changed nets then left
514 markers, 468 of them in the spine channel, where the spine nets into
the slices' spine-side pins were routed again among the held wiring
(``runs/top_18.rst``), so those pins are left to the flow's own hold repair
before routing.

Only the nets of the changed cells are then routed, with every other wire
held as it was (``flow/eco_held_route.tcl``). In a scratch session read
from the top's DEF, every other signal net becomes a special net with its
wiring copied shape by shape as special wiring, which the router treats as
fixed metal; the changed nets get a global route of their own and a
detailed route. ``flow/eco_splice.py`` finds the changed nets by comparing
the placed ECO's DEF with the routed top's (components added, resized or
moved) and afterwards puts the rerouted nets' wiring into the ECO's DEF,
and ``flow/eco_held_finish.tcl`` reads that DEF, gives the global supply
connections again (a database read from DEF has none), fills and writes
the ``eco`` variant's fill stage for the final report and GDS. The router
does not check corner spacing and end-of-line rules between a routed net
and special wiring, so the finish session checks each rerouted net's
extent with the router's checker once every net is regular again, writes
the markers on rerouted nets, and names the held nets in them; ``make
top-eco`` can then route again with those nets added, up to
``TOP_ECO_ATTEMPTS`` times, keeping nets within ``TOP_ECO_HALO`` um of a
changed net routable with guides around their own wiring. On top run 16
the first attempt left 12 such markers with timing met (runs/top_16.rst),
a second attempt with the named nets rerouted afresh 25, and a halo of 2
um was stopped in the router's first pass (10 GB, over 9 minutes), so the
defaults are one attempt and no halo, and the 12 markers stand. Two other routes were tried on top run 16 first: a detailed
route of only the 16 changed nets with the other wires left routable
counted 432,581 markers in its first pass (from a database whose in-session
extraction had stripped the router's patches), and a route of the whole
top afresh after the edits undid the closure that the flow's own route had
reached (hold -113.1 ps at FF on 197 endpoints, port skew 122.7 ps, 106
slew pins at SS). With ``RMR_ECO_KEEP_ROUTE`` = 1 the local ECO instead
routes the changed nets itself among the kept wires, as the slice's ECO
does, with the router checking every rule against every wire: on top run
16 its first iteration took 43.6 minutes on 4 threads and left 174
markers, and the run was stopped in the second (158 at half way) to free
the cores. On top run 20 the held route left 27 markers where the hold
buffers' pins stood on held wiring (5 shorts, 14 corner spacing, 7
end-of-line and 1 metal spacing), and a halo of 0.5 um kept 6,383 nets
routable and stood at 291 markers after its second iteration. The kept
route of the same 40 changed cells went from 594 markers to 0 in six
iterations in 30 minutes on 7 threads, so ``make top-eco`` now takes the
kept route, on ``TOP_ECO_CORES`` (7) threads, and ``TOP_ECO_HELD = 1``
takes the held route.

Power sources at sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The top is fed at the chip's bumps, one feed point per bump on the M9
straps of its rail. Each rail's bumps stand on a 50 um grid, 40 of them on
this die, and the VSS grid is offset from the VDD grid by about half a
pitch. The slices' own drop comes on top of the top's, so the top holds 2%
and each slice 1% of the specification's 3%.

Checks that stop the flow
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Fails on
   * - grid
     - after the power grid (``flow/check_grid.tcl``)
     - a supply shape, macro or tap not joined to its net
   * - CI checks
     - after global placement (``flow/ci_checks.tcl``)
     - an SDC query that matches nothing, an unconstrained endpoint, an unclocked register, a macro that is unplaced, off the grid, outside the core or overlapping another, and a supply pin on no supply net
   * - early sign-off
     - after global placement
     - ``signoff run --early`` on the placed slice
   * - floorplan
     - after global placement (``scripts/check_floorplan.py``)
     - utilization outside 52% +- 3 points, a pin on the wrong edge, ``clk`` outside the spine channel, a die far from 3:2, a macro or slice out of its planned orientation or order, anything in the keep-out on M1 to M7, a channel wider than 12 um, a routing layer above the limits, supply wires missing from a planned layer, SLVT above 28% of cells, a flop without scan outside a synchronizer, a clock gate whose ``SE`` is not ``scan_en``, and once chains exist, a chain that cannot be traced from ``scan_in`` to ``scan_out``, differs from ``scan_chains.txt``, mixes clocks or holds a synchronizer stage

The CI checks read the SDC in the functional mode.

The floorplan check also takes the final databases of both levels at once
(``--slice``, ``--top``, ``--routed --require-chains``), and then looks for
signal wires in the keep-out and adds the SLVT share of the whole block with
four slices. ``tests/scan/run.sh`` simulates the chains of each level's
final netlist (``tests/scan/README.rst``).

Flat timing
-----------

The top's sign-off times each slice by its Liberty view, so it never sees a
path inside a slice, and the slice's own run times its ports against the
budgets above. ``scripts/flat_timing.sh`` joins the two levels in OpenSTA. It
reads both final netlists, the top's SPEF, and the slice's SPEF once for each
copy (``read_spef -path u_sliceN``), then the top's SDC with
``::clock_tree_built`` set and every clock propagated. Both modes are timed
at SS, FF and TT, each in a session of its own, since a generated clock's
latency mixes corners when several are loaded. Two sessions run at a time,
one thread each.

.. code-block:: sh

   scripts/flat_timing.sh                 # sign-off outputs of both levels
   scripts/flat_timing.sh --flow          # the flow's 6_final.v and 6_final.spef
   scripts/flat_timing.sh --top-spef FILE # any input can be named

.. list-table::
   :header-rows: 1

   * - Input
     - Default
   * - netlists
     - ``build/signoff/rmr_slice/layout/final.v``, ``build/signoff/rmr_top/layout/final.v``
   * - parasitics
     - ``parasitics/CORNER.spef`` in the same folders, with CORNER replaced by SS, FF or TT
   * - the top's sign-off figures
     - ``build/signoff/rmr_top/report.json``

A SPEF path without CORNER in it serves every corner, which is right for
ASAP7 since it has one RC set. Each SPEF must name its own level's design, so
a slice SPEF given for the top, or the other way round, stops the run. So
does any warning while a SPEF is read, because a net or pin that it can't
find means a SPEF of another netlist. The
libraries are the kit's NLDM files for LVT, RVT and SLVT at the corner, and the
three SRAM views. The SRAMs take the 10% derate of the slice's SDC, which the
top's SDC leaves out because the slices are macros there. Their views are
typical only, so every figure that depends on them is an estimate.

Everything lands in ``build/sta/flat``: ``summary.txt``, and for each mode and
corner the raw figures, the worst paths, the unannotated drivers and the log.
The summary gives setup and hold WNS and TNS, the worst path of each kind (top
to slice, slice to top, inside a slice, inside the top), the mean ``clk``
latency of each level, the slice port groups, and the top's own sign-off
slack beside the flat one. Where the two differ by 1 ps or more, the summary
names the kind of path that sets the flat figure.

Slice ports
~~~~~~~~~~~

For every port group of every copy (``pkt_*``, ``tbl_*``, ``live_mask``,
``rst``, ``rel_*``, ``err_*``, ``rep_*``, ``scan_*``) the summary gives the
part of the period that the top takes, in the terms of the slice's SDC. Each
figure counts from that copy's mean ``clk`` latency at its registers (the
rising edge, midway between early and late, SRAMs left out), as the budgets
do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Inputs
     - Outputs
   * - late, against the ``-max`` budget
     - latest arrival at the cells the port feeds inside the slice, less the latency
     - period + latency - 25 ps - earliest required time at the slice's output driver
   * - early, against the ``-min`` of 0
     - earliest arrival at those cells, less the latency
     - latency + 8 ps - hold required time at the driver

A late figure above the budget means the slice was closed against an
optimistic input or output delay. An early figure below 0 means the top
gives less hold time than the slice assumed. The input figures include the
slice's own wire from the pin to its first cell and leave out the
``BUFx2`` drive that the slice's SDC adds, so they lean to the safe side by
a few ps. The slice's budgets are rebudgeted once from these figures: the
worst late figure of each group over the four copies at SS for ``-max``, and
the lowest early figure at FF for ``-min``.

Note that the flat run's port budgets at the top's own ports count from the
mean over every register of both levels, while the top's sign-off counts
only its own registers, so the two can differ by the gap between the means.

Exit status and checks
~~~~~~~~~~~~~~~~~~~~~~

The script exits with 0 only when every session finished and all setup and
hold slack is at least 0. It exits with 1 on negative slack in any mode or
corner, a netlist, SPEF or Liberty file that is missing or can't be read, a
SPEF of the wrong level or of another netlist, a cell without a timing model (the kit's tap, fill
and decap cells aside), a loaded net without parasitics, a missing report or
figure, or a session that fails or runs past an hour.
``--no-parasitics`` reads no SPEF, for development before routing, and then
exits with 2 at best, since such a run is never a pass.
