Integration notes
=================

Embroidery-RMR is the multicast replica metadata regenerator of the switch's
egress. It is delivered as one hard block, ``rmr_top``, 367.47 x 262.44 um
in ASAP7, which holds the spine logic and four copies of the hardened slice
``rmr_slice`` (168.48 x 108.0 um, two of them mirrored). The queue manager
link, the release lanes, APB, scan, clocks and resets are on the north edge.
The replica links of pipes 0 and 1 leave on the west edge and those of pipes
2 and 3 on the east edge, each at the height of its own slice. The top routes
signals on M2 to M7 and carries its power mesh on M8 and M9. Every pin
position is in the pin plan (``doc/pin_plan.rst``), and the behaviour at the
ports is in *Embroidery-RMR interface*.

The block is not signed off: neither level gives SIGNOFF PASS. Figures
below come from release 1.0, the ``make signoff`` run of commit c32b227
(slice run 18 and top run 12, record in ``runs/release_1.rst``), unless a
row says otherwise. The open items are listed at the end.

Clocks
------

Both clocks come from the chip and enter on the north edge. The block
generates no clock of its own and has no clock divider or mux, only clock
gates (``rmr_clock_gate``) and the trees' buffers.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Relation
     - Drives
   * - ``clk``
     - 888.9 ps (1.125 GHz)
     - 10 ns (100 MHz)
     - main clock
     - datapath, tables, table control, the four slices
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - asynchronous to ``clk`` in both modes
     - APB slave and register file

Uncertainty is 25 ps for setup and 8 ps for hold on both clocks. The tree
inside the block is built and balanced here (``clk`` runs down the spine to
the four slice clock pins and the top's registers, ``pclk`` has a small tree
in the north strip), so the chip only delivers each clock to its pin. The two
clocks meet only in the APB table handshake and the status synchronizers.
Those crossings are bounded at 888.9 ps by ``set_max_delay
-ignore_clock_latency`` with hold cut, so the chip needs no clock group or
false path between ``clk`` and ``pclk``.

Insertion delay of the slice, as its timing views give it (``clk``,
rising and falling, from slice run 18 of release 1.0). The latest path is
the slice's latest registers; the earliest is the SRAM clock pins, which
are clocked ahead of their registers (see *Implementation flow*, Clock tree in the slice).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``max_clock_tree_path`` rise, fall (ps)
     - ``min_clock_tree_path`` rise, fall (ps)
   * - SS
     - 408.6, 446.4
     - 163.1, 184.5
   * - TT
     - 338.1, 368.1
     - 129.9, 139.9
   * - FF
     - 299.9, 327.3
     - 110.5, 115.8

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Assertion, release
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer (40 ns in ``func``), with ``clk`` running
     - asynchronous at the port, asserted and released through a two-stage synchronizer and one register
   * - ``presetn``
     - ``pclk``
     - 7 ``pclk`` cycles (70 ns), with ``pclk`` running
     - asynchronous at the port, asserted and released through a two-stage synchronizer

The interface sets no order between the two resets, and each can be
asserted alone, in mid-traffic. Packets keep flowing through a ``presetn``,
and APB stays served through a ``rst_n``, with table commands ending in
PSLVERR while the ``clk`` domain is in reset. The queue manager and the
four egress parsers must be reset with ``rst_n``. ``qm_ready`` rises by the
sixth ``clk`` edge after ``rst_n`` rises, and the first replica can reach a
parser at the 15th edge, so each parser must have left its own reset by the
14th. The outcome of a table command met by either reset is in *Embroidery-RMR
interface*, section Resets. During shift both resets are held inactive (high).

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``rst_n``, ``presetn``
     - Clocks
     - Port delays at the top
   * - ``func``
     - held at 0
     - free
     - ``clk`` 888.9 ps, ``pclk`` 10 ns
     - the specification's budgets (450 ps on ``qm_*`` and ``rel_*``, 360 ps on ``repN_*``, 4 ns on APB)
   * - ``shift``
     - held at 1
     - held at 1
     - both 10 ns
     - 3 ns in and out on every port

``scan_en`` is a static test input. Each mode holds it by case analysis, so
no path from it is timed in either, and the tester must let it settle before
the next clock edge after each change. Clock gates take ``scan_en`` as their
test enable, so every gated register shifts.

There are 20 chains. Chains 0 to 15 pass straight through the slices
(chain ``i`` is chain ``i % 4`` of slice ``i / 4``), and the top adds chains
16 to 18 on ``clk`` and chain 19 on ``pclk``. Synchronizer stages are on no
chain. Lengths are counted from the chain plans that the stitch wrote
(``scan_chains.txt`` of slice run 18 and of top run 12, release 1.0):

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Through
     - Clock
     - Flops each
   * - 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``u_slice0``, its chains 0 to 3
     - ``clk``
     - 1,509
   * - 4 to 7
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - ``u_slice1``
     - ``clk``
     - 1,509
   * - 8 to 11
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - ``u_slice2``
     - ``clk``
     - 1,509
   * - 12 to 15
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - ``u_slice3``
     - ``clk``
     - 1,509
   * - 16, 17, 18
     - ``scan_in[18:16]``, ``scan_out[18:16]``
     - top
     - ``clk``
     - 576, 576, 577
   * - 19
     - ``scan_in[19]``, ``scan_out[19]``
     - top
     - ``pclk``
     - 230

The longest chain is 1,509 flops, 15.1 us of shift at 100 MHz (the slice
registers its spine inputs at its pins, 99 flops a chain more than before).
The scan shift simulation (``tests/scan/run.sh``) passes through all 20 chains
of the final netlists of slice run 18 and top run 12.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its pins are
the M9 straps of the top's mesh (2 um wide, one VDD and one VSS strap every
6.25 um, M8 below them the same; release 1.0 has 1.6 um straps at a 25 um
pitch). The mesh feeds M7 and M6 straps, which join the slices' own M5
grid. The chip feeds each rail at its bumps, one feed point per bump on a
50 um grid, and the VSS grid is offset from the VDD grid by about half a
pitch. Sign-off feeds the block at 40 VDD and 35 VSS bumps, whose positions
are listed in ``signoff/rmr_top.layout.toml``.

.. list-table::
   :header-rows: 1

   * - Rail
     - First bump (um)
     - Pitch (um)
     - Bumps
   * - VDD
     - 5.08, 30.08
     - 50 in x and y
     - 8 x 5
   * - VSS
     - 28.08, 3.08
     - 50 in x and y
     - 7 x 5

The static IR limit of 3% per rail is shared between the levels, since their
drops add: 1% inside a slice and 2% at the top. At the typical corner's
0.7 V that is 7 mV and 14 mV.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD drop
     - VSS drop
     - Power at the workload
     - Run
   * - slice
     - 1%
     - 2.16%
     - 1.34%
     - 39.6 mW (SRAMs 33.5 mW, clock 3.4 mW, leakage 0.9 mW)
     - sign-off of slice run 18 (release 1.0)
   * - top
     - 2%
     - 2.23%
     - 2.40%
     - 160.5 mW for the block: the four slices 158.3 mW, the top's own cells 2.2 mW
     - sign-off of top run 12 (release 1.0)

Sign-off takes the power at 0.7 V from the activity of the testbench's
workload run, and the slice's limits fix the SRAMs at 1.5 mW per 256x32,
2 mW per 256x64 and 3.5 mW per 256x128. The top's sign-off counts each
slice at its own run's power, so the top's drop carries the slices' current
through its mesh. Both levels miss their share, and the sums (4.39% on VDD
and 3.74% on VSS, taken as if the worst points coincided) miss the 3% too. Inside the
slice the cause is the cell grid's 1 um SRAM halo, which leaves the rows
along the SRAM shelf's foot without vias to M5; a narrower halo is
committed after release 1.0 and not yet routed (``runs/slice_16.rst``).

Keep-out
--------

The north-east corner of the die, 40 x 40 um (x 327.47 to 367.47 um, y
222.44 to 262.44 um), is left for the chip's thermal and process monitor. The
block has no cell, pin or wire there on M1 to M7, and its rows stop 1.08 um
short of it. The M8 and M9 mesh crosses it. North-edge pins keep 2 um clear
of it, and the north-east slice stands 2 um below it. The floorplan check
found no instance or wire in it on the final top of top run 6.

Corners and derates
-------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty name
     - Voltage, temperature
     - Checked
   * - SS
     - ``slow``
     - 0.63 V, 100 C
     - setup and hold
   * - TT
     - ``typical``
     - 0.7 V, 25 C
     - clock pin slew, power and IR drop
   * - FF
     - ``fast``
     - 0.77 V, 0 C
     - hold

Cells and nets take 5% derates, early and late, at every corner. The SRAMs
(``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_256x32``) take 10%,
because the kit gives them a typical view only (0.7 V, 25 C), which is read
at every corner. Every figure that depends on SRAM timing is therefore an
estimate: the slice's setup and hold, the slice's Liberty views and with
them the top's timing through the slices, and flat timing. The SRAMs are
also abstracts in the kit, so their cells in both GDS files are empty.

Hand-off views
--------------

``make handoff`` writes every view from the final databases of both levels
into ``build/handoff/``. It never starts place and route. A missing
database stops it with the name of the file and the target that builds it
(``make slice-final``, ``make top-final`` or ``make signoff``).
``build/handoff/MANIFEST.txt`` lists every file with its size, its SHA-256,
its target and the databases it was made from, and it is written only when
every view is there and the top's GDS holds the same slice layout as the
slice's GDS. For release 1.0 the views were made so by the last step of
the ``make signoff`` run of c32b227, from the databases of slice run 18
(its ECO) and top run 12.

.. list-table::
   :header-rows: 1

   * - View
     - Files (``rmr_top/``, ``rmr_slice/``)
     - Made by
     - From
   * - layout
     - ``LEVEL.gds``
     - copy
     - ``6_final.gds``. The top's merges the slice's GDS at its GDS step.
   * - netlist
     - ``LEVEL.v``
     - copy
     - ``6_final.v``, without physical-only cells
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef`` (``flow/write_views.tcl``)
     - ``6_final.odb``
   * - timing abstract
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` (``flow/write_views.tcl``), one session per corner
     - ``6_final.odb`` and ``6_final.spef``, in ``func`` with propagated clocks
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - copy
     - ``6_final.spef``
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` (``flow/handoff_sdc.tcl``)
     - ``constraints/LEVEL.sdc`` as read on ``6_final.odb`` and ``6_final.spef`` at SS
   * - manifest
     - ``MANIFEST.txt``
     - ``scripts/handoff_manifest.py``
     -

``make handoff-slice`` and ``make handoff-top`` make one level's folder,
and the top's needs the slice's. The whole run took 5 to 6 minutes on 2
threads.

Timing abstract
~~~~~~~~~~~~~~~

The Liberty views describe the ``func`` mode only. They are written without
the SDC's driving cells, since ``write_timing_model`` would otherwise count
a BUFx2 into every input arc and the chip would count its own drivers a
second time. The top's view rests on the slice's hand-off Liberty. Shift is
timed on the netlists with the shift SDC.

Parasitics
~~~~~~~~~~

ASAP7 in this kit has one RC extraction set. ``6_final.spef`` is OpenRCX's
extraction with the platform's rules (``rcx_patterns.rules``, one process
corner), so the three SPEF files of a level are the same extraction under
each corner's name, with the same SHA-256 in the manifest. Sign-off's own
extraction of slice run 18 gives 48.58 pF of wire capacitance at SS, TT and
FF alike. The top's SPEF covers the top's nets only. To time the block flat,
read both netlists, the top's SPEF, and the slice's SPEF once for each copy
(``read_spef -path u_sliceN``), as ``scripts/flat_timing.sh`` does.

Constraints
~~~~~~~~~~~

Our SDC files select the mode by ``RMR_MODE`` and source the sign-off's
helper for the mean clock arrival, so they only read inside this project.
The hand-off SDC is each mode as the timer read it, in plain SDC: clocks,
uncertainty, exceptions, case analysis, derates, driving cells, loads, and
every port delay with its ``-reference_pin``, the clock pin of the register
nearest the mean arrival at SS on the routed level. Times are in ps and
capacitance in fF, the units of the ASAP7 Liberty, and the file sets no
units. The written reason of every exception is beside it in
``constraints/rmr_top.sdc`` and ``constraints/rmr_slice.sdc``. Read back in
OpenSTA with only the hand-off files and the kit's libraries, the slice's
``func`` SDC of slice run 8 gave setup -481.5 ps and hold -257.9 ps at SS,
the figures of that run's sign-off; this read-back was not repeated on
release 1.0.

Port delays and loads are the block's own budgets, with a BUFx2 driver and
10 fF on every port. The chip's timing replaces them with the real
neighbours, the queue manager, the parsers and the APB master.

Flat timing against the timing abstract
---------------------------------------

The top's sign-off times each slice on its Liberty view, and the top's own
view is written on top of those. Flat timing reads the same paths on both
netlists with both levels' SPEF, so the two differ by what the view leaves
out and by how each session measures. All figures in this section are from
release 1.0 (slice run 18, top run 12), ``func`` mode, on the worst path of
each interface. We ran the flat sessions of *Slice port budgets from flat
timing* again from c32b227 and got the same figures to the last digit.

How the views are written
~~~~~~~~~~~~~~~~~~~~~~~~~

Each corner's view is written in a session of its own, from an SDC without
driving cells. We wrote the three views of slice run 18 again in OpenSTA from
its netlist and SPEF, one corner per session, and every arc came out equal
to the released ones. With a BUFx2 on every input, as the slice's own SDC
has it, the clock arcs would have been 85 ps later at SS and 29 ps later at
FF. The SPEF that sign-off extracts and the flow's SPEF behind the views
hold the same parasitics (48.58 pF of wire), so extraction is no cause
either, and flat timing reads the slice's SPEF once for each copy with no
loaded net left without parasitics.

The top's views from ``make top-views`` of top run 12 were written from the
top's SDC with its driving cell, which put 29 ps on the top's ``clk`` arcs
at SS (``max_clock_tree_path`` 681.1 ps against 652.1 ps in the hand-off).
The hand-off views of the top were not affected, since ``make handoff``
already read a copy without it. ``make top-views`` now reads such a copy
too; it has not been run since.

Causes
~~~~~~

Every difference over a few picoseconds comes from four things the view
leaves out and from two ways in which the sessions measure differently.

.. list-table::
   :header-rows: 1

   * - Cause
     - What happens
     - Flat against the view
   * - clock slew at ``clk``
     - The view is written for an ideal edge at ``clk``. At the top,
       ``slice_clkbuf_middle`` drives the four slice clock pins over long
       wires, and the edge arrives with 220 to 244 ps of slew at SS (205 to
       232 ps at FF), so the slice's tree runs 37 ps later than the view says
       at SS and 18 ps at FF (28 ps and 12 ps on the gated registers of the
       skid entries and the input buffers).
     - input setup better, input hold worse, output setup worse, output hold better
   * - slew at an input pin
     - Setup and hold arcs are single numbers for an ideal input edge. The top
       delivers 6 to 868 ps of slew at the pins. The largest are on
       ``tbl_index`` and ``tbl_wdata`` of ``u_slice1`` and ``u_slice3``
       (up to 868 ps at SS), which the table control drives over long
       unbuffered wires. The hold buffer right behind such a pin then takes
       148 ps, where the buffers after it take 21 to 37 ps.
     - input setup worse, input hold better
   * - derate
     - ``write_timing_model`` sets the SDC's derates aside, and the top's 5%
       on cells and nets never reaches a setup or hold arc. So the slice's
       own capture clock and the data path behind an input pin go without
       derate. On outputs the top derates the whole clock-to-output arc, as
       flat timing derates its parts, and nothing is lost.
     - input setup and hold worse
   * - latest output arcs
     - For each output the view keeps the latest of the slice's
       clock-to-output delays. Hold at the top's registers is timed on it,
       while flat timing takes the earliest, which is 11 to 22 ps earlier
       without derate.
     - output hold worse
   * - reference register (flat session)
     - The top's port budgets count from the register nearest the mean
       clock arrival. In the flat session that mean takes in the slices'
       registers (582.6 ps at SS, 396.8 ps at FF), with the views only the
       top's (625.5 ps and 360.9 ps), as in the top's hand-off SDC. Paths
       from and to the top's ports (``repN_*``, ``scan_in``, ``scan_out``)
       therefore see budgets 47 ps (late) and 39 ps (early) sooner at SS
       and 37 ps and 35 ps later at FF.
     - nothing in the chip
   * - pin slack (budget tables)
     - The budget tables take the timer's slack at the pin behind each port,
       and that pin slack does not always follow the worst path through the
       pin. Behind ``rst`` it is 60 to 73 ps above the worst hold path at SS.
       The earliest arrival at such a register comes from another path (at
       ``u_in/front_valid`` of ``u_slice1`` at FF, 431 ps against 567 ps
       through ``rst``), and we did not trace the timer's reason further.
       On the worst paths, hold on ``rst`` is 35 to 38 ps worse flat, like
       every other input, not 23 to 38 ps better. The same happens to
       ``err_*`` setup of ``u_slice1`` at FF on the view's side (-56 ps in
       the table, -20 ps on the paths).
     - nothing in the chip

The split of each worst path follows. For the slews we wrote the view of
each copy again with the slews that the top delivers at that copy's pins
and timed the top on it. The derate share is read from the flat path, and
the latest-arc share from the slice timed alone without derate. What is left
stays within 5 ps and was not split further. Slacks and their split are in
ps, the split as flat less the view, negative where the view is optimistic.

.. list-table::
   :header-rows: 1

   * - Interface, copy
     - Check
     - Flat
     - View
     - Difference
     - Clock slew
     - Input slew
     - Derate
     - Latest arcs
     - Reference
     - Rest
   * - ``pkt_*``, u_slice0
     - hold SS
     - 155.2
     - 208.0
     - -52.8
     - -36.7
     - +7.6
     - -21.0
     -
     -
     - -2.7
   * - ``pkt_*``, u_slice0
     - setup SS
     - 269.0
     - 272.9
     - -3.9
     - +36.8
     - -9.2
     - -26.6
     -
     -
     - -4.9
   * - ``tbl_*``, u_slice1
     - setup SS
     - 20.1
     - 153.2
     - -133.1
     - +34.7
     - -131.4
     - -31.8
     -
     -
     - -4.6
   * - ``tbl_*``, u_slice0
     - hold SS
     - 175.0
     - 232.3
     - -57.3
     - -36.7
     - +5.6
     - -26.3
     -
     -
     - +0.1
   * - ``rst``, u_slice0
     - setup SS
     - 31.7
     - 79.1
     - -47.4
     - +36.9
     - -38.1
     - -41.4
     -
     -
     - -4.8
   * - ``rst``, u_slice0
     - hold SS
     - 221.7
     - 256.7
     - -35.0
     - -36.7
     - +29.2
     - -27.8
     -
     -
     - +0.3
   * - ``rep_credit``, u_slice0
     - hold SS
     - 166.1
     - 270.6
     - -104.5
     - -36.7
     - +4.0
     - -33.0
     -
     - -39.2
     - +0.4
   * - ``scan_in``, u_slice3
     - setup SS
     - -51.2
     - -34.3
     - -16.9
     - +28.1
     - -49.7
     - -37.4
     -
     - +46.6
     - -4.5
   * - ``err_*``, u_slice0
     - setup SS
     - 560.0
     - 598.6
     - -38.6
     - -38.5
     -
     -
     -
     -
     - -0.1
   * - ``err_*``, u_slice0
     - hold SS
     - 56.6
     - 43.4
     - +13.2
     - +34.8
     -
     -
     - -18.0
     -
     - -3.6
   * - ``rep_data``, u_slice0
     - setup SS
     - 61.0
     - 137.7
     - -76.7
     - -29.8
     -
     -
     -
     - -46.6
     - -0.3
   * - ``scan_out``, u_slice0
     - hold SS
     - 285.6
     - 242.5
     - +43.1
     - +27.1
     -
     -
     - -20.9
     - +39.2
     - -2.3
   * - ``pkt_*``, u_slice2
     - hold FF
     - 4.6
     - 35.8
     - -31.2
     - -17.9
     - +3.0
     - -16.3
     -
     -
     - +0.0
   * - ``tbl_*``, u_slice1
     - setup FF
     - 366.2
     - 449.5
     - -83.3
     - +17.5
     - -77.9
     - -19.6
     -
     -
     - -3.3
   * - ``rst``, u_slice2
     - hold FF
     - 5.3
     - 30.0
     - -24.7
     - -17.9
     - +10.4
     - -17.4
     -
     -
     - +0.2
   * - ``scan_in``, u_slice3
     - setup FF
     - 226.7
     - 309.5
     - -82.8
     - +12.6
     - -38.0
     - -17.0
     -
     - -36.8
     - -3.6
   * - ``err_*``, u_slice1
     - setup FF
     - 639.5
     - 659.0
     - -19.5
     - -18.2
     -
     -
     -
     -
     - -1.3
   * - ``rep_data``, u_slice0
     - hold FF
     - 73.5
     - 109.0
     - -35.5
     - +11.7
     -
     -
     - -10.4
     - -34.8
     - -1.9

The setup of ``scan_in[14]`` into ``u_slice3`` is the top's worst setup
path in release 1.0 (-51.2 ps flat, -35.3 ps in the top's sign-off). The
hold miss on ``scan_in[17]`` inside the top (-55.6 ps flat, -16.5 ps with the
views, -15.6 ps in sign-off) is the reference register alone, since the
budget counts from 541.9 ps flat and from 581.0 ps with the views.

How far the view can be trusted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives, for each interface, the worst of the four copies on the
worst paths, flat less the view, with the flat session's reference register
taken out. A negative figure is a slack that the view overstates. The margin
is that shortfall plus 5 ps for the part we did not split, rounded up to
5 ps. It applies to the top's own timing on the slice views, and, through
the top's view, to the block's ports ``repN_*``, ``scan_in`` and
``scan_out``, the only slice interfaces that the chip sees.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Margin setup, SS and FF
     - Margin hold, SS and FF
   * - ``pkt_*``
     - -6 to +1
     - -53 to -31
     - -8 to -1
     - -31 to -17
     - 15, 15
     - 60, 40
   * - ``tbl_*``, ``live_mask``
     - -123 to -57
     - -56 to -37
     - -83 to -23
     - -31 to -21
     - 130, 90
     - 65, 40
   * - ``rst``
     - -47 to -35
     - -38 to -35
     - -28 to -22
     - -25 to -22
     - 55, 35
     - 45, 30
   * - ``rep_credit``
     - -8 to -6
     - -65 to -63
     - -8 to -7
     - -36 to -35
     - 15, 15
     - 75, 45
   * - ``scan_in``
     - -64 to -45
     - -18 to -4
     - -46 to -28
     - -19 to -4
     - 70, 55
     - 25, 25
   * - ``pkt_credit``, ``tbl_done``, ``tbl_rdata``, ``err_*``, ``rel_*``
     - -39 to -30
     - +3 to +14
     - -21 to -14
     - -2 to +5
     - 45, 30
     - 5, 10
   * - ``rep_valid``, ``rep_data``
     - -30 to -28
     - +3 to +5
     - -13
     - -1
     - 40, 20
     - 5, 10
   * - ``scan_out``
     - -30 to -29
     - -2 to +12
     - -14 to -13
     - -6 to 0
     - 40, 20
     - 10, 15

The -123 ps on ``tbl_*`` setup is ``u_slice1`` and ``u_slice3``, whose
``tbl_index`` and ``tbl_wdata`` pins see up to 868 ps of slew. On
``u_slice0`` and ``u_slice2`` (at most 398 ps) the figure is -58 ps at SS and
-23 ps at FF, and 65 ps and 30 ps of margin will do.

The top's own view is written by the same command, one corner per session
without driving cells, so its setup and hold arcs at the block's inputs also
go without derate and its output arcs keep only the latest delay. We have
not measured that part at the block's ports.

Most of the clock term can be written into the view. A view of slice run 18
written with 244 ps of slew at ``clk`` (``u_slice0`` at SS) matched flat
setup on every output to the top's registers within 1.2 ps. The released
views are written with an ideal edge.

Since release 1.0
~~~~~~~~~~~~~~~~~

Each slice clock pin now has a buffer of its own beside it (since top run
13) on a trunk of short stages (since top run 15), and the edge at the
slice pins is 25.7 ps at SS and 17.1 ps at FF at sign-off (``u_slice3``),
so the clock slew cause above is gone. On slice run 22e with top run 15
(``runs/top_15.rst``), flat timing against the top's own sign-off, which
ran on run 22d's first-pass views (they differ from run 22e's by that
pass's 140 cells; on run 22e's views the top read setup +6.9 ps and the
same hold at SS):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flat (ps)
     - View (ps)
     - Flat less view
     - Cause
   * - func SS setup
     - -36.4
     - +5.6
     - -42.0
     - into ``u_slice1/spine_tbl_index[6]``: the slew at an input pin.
       The top's ``place3223`` drives the pin over a long wire with 363.8
       ps of slew at SS (one of the top's slew misses), and the hold
       buffer behind the pin takes 486.4 ps with that wire, which the
       view's ideal input edge leaves out
   * - func SS hold
     - -27.7
     - -3.9
     - -23.8
     - inside the top, on ``scan_in[17]``: the reference register. The flat
       mean clock arrival is 613.4 ps, the top's own 639.3 ps, so the top's
       input budgets start 25.9 ps earlier in the flat session; nothing in
       the chip
   * - func FF hold
     - -6.6
     - -2.1
     - -4.5
     - into ``u_slice0/spine_pkt_valid``: within the derate and latest-arc
       terms above
   * - func TT setup, hold
     - +99.0, +8.6
     - +88.5, +1.2
     - +10.5, +7.4
     - the reference register, the other way at TT

On slice run 22e with top run 16 (``runs/top_16.rst``, built and signed
off on run 22e's views, with the top's wider repair margins), the same
comparison reads:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flat (ps)
     - View (ps)
     - Flat less view
     - Cause
   * - func SS setup
     - -42.6
     - -21.6 (+4.2 on this path)
     - -46.8 on ``scan_in[5]`` into ``u_slice1``
     - the slew at an input pin: the top delivers 264 ps at
       ``u_slice1/scan_in[1]``, and the slice's hold buffers behind the
       pin (``hold7350``, ``hold7351``) slow down with it, which the
       view's timing of the pin from a sharp edge leaves out. The top's
       own worst path (-21.6 ps, inside the top) reads the same flat
   * - func SS hold
     - -4.0
     - +19.0
     - -23.0
     - inside the top, on ``scan_in[17]``: the reference register, as
       above
   * - func SS hold, slice to top
     - -2.2
     - passes
     - 
     - ``u_slice3/u_tables/tbl_rdata[37]`` into the table controller
   * - func FF hold
     - +8.1
     - +4.8
     - +3.3
     - 

These figures are development runs, not the closing run's.

Derates on the slice views at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two of the causes above, the derate and the latest output arcs, come from
how ``write_timing_model`` builds the views, and both make hold at the
slice pins look better than it is. Since top run 19 the top's SDC derates
the views' arcs early to take them in (its on-chip variation section):
clock-to-output arcs by 0.90 in place of 0.95, and the hold checks at the
slice's inputs by 1.09. Flat timing reads no view and keeps the 5%. The
factors come from slice run 29 after its ECO, timed alone
in its views' SDC at SS and FF, every pin and both edges:

.. list-table::
   :header-rows: 1

   * - Pins
     - Measure
     - SS
     - FF
   * - outputs (``tbl_rdata``, ``tbl_done``, ``pkt_credit``, ``err_*``,
       ``rel_*``, ``rep_*``, ``scan_out``)
     - early arrival with the 5% derate, over 0.95 times the latest
       arrival without derate (the view's arc as the top derates it)
     - 0.954 (``tbl_rdata``) to 0.970
     - 0.960 to 0.972
   * - spine and table inputs (``pkt_*``, ``tbl_*``, ``live_mask``, ``rst``)
     - hold requirement with the derates (late clock, early data), over
       the view's hold check
     - 1.078 to 1.113 (23 to 27 ps)
     - 1.071 to 1.090 (15 to 17 ps)
   * - ``scan_in``, ``rep_credit``
     - as above
     - 1.20, 1.30 (29, 31 ps)
     - 1.18, 1.19 (19 ps)

So an output's arc takes 0.95 x 0.954 = 0.906 at the worst, and the 0.90
leaves about 3 ps at SS. The 1.09 covers the spine and table inputs at FF,
where hold into the slices binds; at SS it leaves them up to 2% of the
check (about 5 ps) optimistic, where flat timing of top run 18 gives them
over 100 ps. ``scan_in`` and ``rep_credit`` stay up to 21 ps optimistic,
with over 60 ps of hold to spare at either corner in that flat timing. Top run 19 was built with 1.12 on the checks,
which covers SS too: its repair at the tree put 3,810 hold buffers into the
top, against 2,331 on top run 18, and top run 19b takes 1.09. Setup is left
as the views give it, which reads setup into the slices up to 41 ps better
than flat (the table above), so the top's ECO keeps 40 ps of setup on the
views at any pin where it adds hold delay (Implementation flow, Routing
and finish at the top).

On top run 18 with slice run 29's views after its ECO, the derates move the
top's own hold from -1.5 ps to -25.6 ps at SS (``u_slice2`` table read
data into the table controller; flat timing -23.5 ps) and into the slices
from +5.6 ps to -14.0 ps at FF (``u_slice2/pkt_valid``; flat -6.1 ps;
-20.6 ps with 1.12 on the checks). Top run 19c, built and repaired on the
derated views, reads hold +4.6 ps at SS and -9.8 ps at FF in its own
sign-off before any ECO, and flat timing with slice run 29 passes hold in
every mode and corner (+8.3 ps at SS, +3.0 ps at FF; ``runs/top_19.rst``).

Release 1.0 figures
-------------------

From the ``make signoff`` run of c32b227 (slice run 18, top run 12).
Figures on the SRAMs' typical view and the top's timing through the
slices' Liberty views are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Flat
   * - setup WNS at SS, ``func``
     - -30.1 ps, 15 endpoints, the override table's read data into the skid
     - -35.3 ps, 2 endpoints, ``scan_in[14]`` into a slice's scan input
     - -51.2 ps, a path from the top into a slice
   * - hold WNS
     - +8.6 ps (FF)
     - -15.6 ps (SS), 1 endpoint, ``scan_in[17]``
     - -55.6 ps at SS (``scan_in[17]``, inside the top), -0.3 ps at FF (top into a slice)
   * - sign-off verdict
     - SIGNOFF OPEN (ir, slack, clocks, electrical, record)
     - SIGNOFF FAIL (ir, clocks; drc and lvs marked failed by stale pending rows, 0 DRC violations and LVS clean; slack, electrical, levels, record open)
     -
   * - DRC, LVS
     - 0 violations, LVS clean
     - 0 violations, LVS clean, the slice's GDS merged
     -
   * - utilization, routed
     - 56.3%
     - 78.6%, slices as macros
     -
   * - cells
     - 27,749 placed
     - 12,659 placed of its own, 123,655 in the block
     -
   * - SLVT share
     - 17.0%
     - 6.5% of the top's own cells, 15.9% of the block
     -

Open items
----------

Every failing sign-off item stands in ``signoff/pending`` with its figure.
For integration the following matter:

- Neither level is signed off (see the table above and the README's
  release section).
- The static drop misses at both levels (slice 2.16%, top 2.40%), so the
  chip's supply plan should not count on the 3% split until a slice with
  the narrower SRAM halo in its cell grid is signed off.
- The top's clock pins on the spine registers reach 125.6 ps of slew at TT
  (5 pins), and the slice's port registers on the skid's first entry lie
  up to 60.4 ps from the mean; the slices' Liberty views carry that spread.
- Two scan inputs miss at the top in ``func`` (setup -35.3 ps on
  ``scan_in[14]``, hold -15.6 ps on ``scan_in[17]``); in ``shift`` at
  100 MHz the same hold miss stands.
- The slice's port budgets have not been changed from flat timing; the
  tables in ``doc/budgets.rst`` give the flat arrivals against them.
- The top's Liberty of release 1.0 gives ``clk`` a ``min_clock_tree_path``
  of 174.6 ps and a ``max_clock_tree_path`` of 652.1 ps (rising, SS): the
  slice clock pins and the top's registers behind the delay chain. (Top
  run 6's hand-off had the two the wrong way round; that no longer shows.)
- The slices' Liberty views overstate slack against flat timing, by up to
  123 ps on setup of ``tbl_*`` into ``u_slice1`` and ``u_slice3`` and by
  38 to 65 ps on hold of ``pkt_*``, ``tbl_*``, ``rst`` and ``rep_credit``
  at SS. Section Flat timing against the timing abstract gives the causes
  and the margin to keep per interface.
- In ``shift``, an OpenSTA session on the hand-off files of slice run 8 left
  5,067 endpoints of the slice unconstrained, mostly the scan inputs of
  gated datapath registers; sign-off's own ``shift`` session constrains
  every endpoint. This was not looked at again on release 1.0, so the
  ``shift`` figures are sign-off's.
- ``make top-eco`` has not been run on the top since top run 6; release
  1.0's top has no ECO.
