Slice runs 10 to 14: spine inputs registered at the pins
========================================================

Flat timing of top run 7 on slice run 9f (``scripts/flat_timing.sh``, after
the fix that reads sign-off's SPEF with its ``|`` divider, commit 9653f06)
failed setup by 103.8 ps at SS on the spine, from ``u_spine/pkt_hdr[41]``
into a parity bit of the south-east slice's input buffer, and hold by 7.2 ps
at FF. Measured from the slices' mean register clock, the spine's data
reached the slice pins between -22 ps (FF) and 432 ps (SS), a window of 454
ps. The slice asked for its data by 300 ps, with the input buffer's parity
trees behind the pins, and no earlier than its own hold margin. The top can
move its data later or earlier but not narrow the window much, so the slice
now registers every spine input but ``rst`` at its pins (commit 919a80f).
The first replica takes 10 cycles (limit 11), the bench passes, and the
spine inputs take 600 ps with a minimum of 40 ps.

The same commits copy ``p_first`` into the merge for the header store's high
half, whose line select crossed the macro column on slice run 9f's worst path
(-87.9 ps).

Runs 10 to 14 took the new RTL to global routing at 10 to 12 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers at the tree
     - Global route
   * - 9d
     - first pass of the floorplan, spine inputs unregistered, minimum 0
     - 1,403
     - 0 overflows after 20 extra rounds
   * - 10
     - pin registers, pin plan of run 9 (clean checkout of d4f47bc)
     - 2,449
     - failed, 173 overflows (M2 103, M3 31, M4 14, M5 25)
   * - 11
     - registered inputs below the shelf, outputs, ``rst`` and scan above it
     - 1,882
     - diverged (3,398 overflowed tiles after 5 rounds, 2,792 after 25), stopped
   * - 12
     - fallback: no pin registers, minimum 40 ps, pin plan of run 9 (RTL 5baef65)
     - 952
     - 0 overflows after 11 extra rounds
   * - 13
     - pin registers, every spine data pin below the shelf
     - 1,131
     - failed, 10 overflows, all at the walker pocket's mouth
   * - 14a
     - as 13, walker pocket 18.16 um wide in place of 16
     - 1,278
     - 0 overflows after 11 extra rounds; setup -149.0 ps after repair, 815 endpoints
   * - 14b
     - as 14a, clock gates fed from across the column moved to a gate beside them
     - 1,521
     - 0 overflows after 10 extra rounds; setup -71.3 ps after repair, 10 endpoints

Run 10 overflowed at the foot of the SRAM shelf, where only the walker
pocket's 16 um mouth and the 19 um strip east of the group head lead in. 88
of its 173 overflows came from one net of the range table that the router
took over node bank 1 and the group head, where no horizontal track is
free::

    violation type: Horizontal congestion
        srcs: net:net3649
        comment: capacity:0 usage:1 overflow:1
        bbox = (129.9600, 98.6100) - (130.5300, 99.1800)

Run 11 moved the registered inputs below the shelf but put the table read
data and the release lane above it. That pulled the table and expander
logic towards the strip, and overflow spread around the whole shelf. Run 13
keeps only ``rst``, the error flags and scan above the shelf. Its ten
remaining overflows all lie on the walker pocket's mouth at y = 64.41 um,
each one track over (table write data, range table, override read data)::

    V 119.1300 64.4100 capacity:21 usage:22 overflow:1 net:w_replid\[3\] ...
    V 110.5800 64.4100 capacity:21 usage:22 overflow:1 net:ovr_rdata\[52\] ...

Run 14a widens the pocket by 2.16 um, taken from the east strip, which now
carries only 12 pins' nets, and global routing ends without overflow. Its
timing on the global route was far off from the tree's: setup -149.0 ps
after repair with 815 failing endpoints, and hold -135.4 ps, all in the
skid. The tree builder had fed the clock gates of the skid's fourth entry
and of the merge's in-flight line from a leaf buffer at x = 101.2 um, 75 um
east of the gates and beyond the header store column, since it clusters
sinks by straight-line distance. Routed around the column, those clocks
came late. The tree step now moves a gate whose clock driver stands more
than 25 um away onto the clock net of the nearest gate fed from close by::

    [INFO FLW-0946] u_skid/g_entry\[3\].u_gate/u_icg clocked from
        clknet_leaf_7_clk, beside u_skid/g_entry\[2\].u_gate/u_icg,
        in place of clknet_leaf_0_clk

With that (run 14b), setup after the global route's repair is -71.3 ps on
10 endpoints, all parity bits of the skid's entries.

Run 14b, routed
---------------

Detailed routing ended with 0 violations. The sign-off of the routed
database, before the ECO, gave SIGNOFF FAIL with 24 checks passing (LVS,
DRC, routing, equivalence, crossings, power, gate-level simulation, bench
and coverage among them)::

    OPEN  slack        setup/func/SS: -0.12121 ns, u_override/u_ram/rd_out[57] to
                       u_skid/g_entry[1].data[303]; 504 of 12622 endpoints miss
                       hold/func/FF: -0.006024 ns, 16 skid endpoints
    OPEN  clocks       port_skew/func/SS/clk: 0.070952 ns (at most 0.044445),
                       u_skid/g_entry[0].data[254]; 28 of 997 port registers over
                       slew/func/TT: 105.13 ps (at most 60), one skid flop
    OPEN  electrical   slew/func/SS: 51 pins over, worst u_merge/_4155_/A2 0.4517 ns
    FAIL  ir           drop/VDD: 2.126 % (at most 1) at clkbuf_3_7__f_clk_regs
                       (143.91, 63.99); drop/VSS: 1.281 %

The setup misses are the skid entries' parity bits again, now from the
override's read data; the line select no longer leads the list. The IR drop
is more than twice run 9f's (0.84%), at the shelf's foot under the group
head, which the wider walker pocket moved 2.16 um east, and where the cells
crowd. ``scripts/check_floorplan.py`` on the routed database fails only on
utilization (56.2% against 52 +- 3) and traces the four chains of 1,509
flops.

Run 14c, the ECO of 14b
-----------------------

``make slice-eco`` on run 14b (40 ps setup margin, clock gates of late
skid branches swapped to ICGx4) routed again to 0 violations. A sign-off of
its timing alone (``--only parasitics,slack,clocks,electrical``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - 14b
     - 14c (ECO)
   * - setup WNS at SS (ps)
     - -121.2, 504 endpoints
     - -102.1, 225 endpoints
   * - hold WNS at FF (ps)
     - -6.0, 16 endpoints
     - passes
   * - port registers from the mean (ps)
     - 71.0 (SS)
     - 69.1 (SS), 71.5 (TT), 71.9 (FF)
   * - pins over the slew limit at SS
     - 51
     - 28

The worst path is still ``u_override/u_ram/rd_out[57]`` into the skid's
parity bit ``g_entry[1].data[303]``. The skid's first entry sits about 70 ps
after the port registers' mean at every corner.

Run 15, placement density 0.45
------------------------------

Run 15 repeated run 14b with ``PLACE_DENSITY = 0.45`` in place of 0.60, to
spread the cells into the empty south fifth of the slice. Global routing
ended without overflow, but the tree took 1,949 hold buffers (1,521) and
setup on the global route after repair was -357.4 ps on 991 endpoints, all
in the skid, against -71.3 ps. Spreading lengthened the skid's paths across
the west region, so the run was stopped there and the density stays 0.60.
