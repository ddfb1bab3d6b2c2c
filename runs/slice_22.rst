Slice run 22: setup met with the decoded merge register
=======================================================

Run 22 builds the slice from synthesis at 8 threads on commit ab5970e: the
merge register of run 21 with the override entry checked and its offset
decoded in the read cycle, and every SRAM's clock lead back at 45 ps. It is
the first run of the two-pass ECO through ``make slice-eco``. Its sign-off
meets setup and hold in both modes at every corner, for the first time on
this slice.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - setup +43.7 ps, hold -4.1 ps at FF, 22,388 cells, 52.7%, SLVT 18.5%
   * - tree
     - SRAM leads 31.2 to 55.0 ps; no setup violation; 1,085 hold
       endpoints, 2,361 hold buffers
   * - global route
     - 0 overflows; 13 setup endpoints before repair (609 in run 21),
       +12.3 ps after it; 701 hold endpoints, -2.5 ps left on one scan
       input of the in-flight line after 2,077 s of repair
   * - detailed route
     - 2,384 s, one marker left
   * - ECO, first pass
     - on the routed database -50.5 ps setup and -29.5 ps hold; 10 setup
       endpoints, 583 hold buffers, 608 new or resized cells, 1,169 nets
       routed again
   * - ECO, second pass
     - on the first pass's routed database -53.5 ps and -0.6 ps; 5 setup
       endpoints, 84 hold buffers, 97 cells, 202 nets; two markers left

Sign-off (``signoff run signoff/rmr_slice.toml`` on the ECO's result):

.. list-table::
   :header-rows: 1

   * - Check
     - Slice run 20 (after two ECO passes)
     - Slice run 22
   * - slack, setup
     - -114.0 ps at SS, 125 endpoints
     - +15.5 ps at SS (``u_merge/flight_line[239]`` to
       ``u_skid/g_entry[0].data[303]``), +125.1 at TT, +155.3 at FF
   * - slack, hold
     - +7.2 ps at FF
     - +3.6 ps at FF (``u_merge/m_class[0]`` to ``u_merge/m_replid[8]``),
       +16.8 at SS
   * - clocks, port skew
     - 54.6 to 60.6 ps
     - 55.9 ps (SS), 60.2 (TT), 61.7 (FF), 161 of 1,000 port registers
   * - electrical, slew
     - 20 pins at SS
     - 21 pins at SS, 10 at TT, 11 at FF, worst 373.4 ps on
       ``u_skid/_4445_/C`` at FF
   * - ir
     - 0.66% VDD, 0.78% VSS
     - 0.72% VDD, 0.76% VSS
   * - routing
     - 0 markers
     - 2 markers, one spot: ``u_tables/read_word[7]`` against
       ``u_node_bank1/u_ram`` on M4 at (126.19, 83.24)
   * - drc, lvs, equiv, gatesim, bench, coverage, mutants
     - pass
     - pass
   * - power
     - 39.6 mW (run 18)
     - 40.9 mW

The verdict is SIGNOFF FAIL (24 passed): routing fails on the two markers,
and slack fails only on the pending row that no longer has anything under
it (``nothing fails under the pending row rmr_slice:slack:*``), which is
removed. Clocks, electrical and record stay open. The scan shift test
passes on the ECO's netlist: four chains of 1,548 flops, 200 of 200 bits.
The floorplan check reads 56.5% utilization (27,445 cells, SLVT 15.4%).

Port skew
---------

With the skid's first entry on the free clock, its 309 registers are no
longer a gated branch, but they still arrive late: a mean of 459.5 ps at
SS against 424.6 ps over all registers, from 403.9 to 479.9 ps. The
skid's gated entries read 447 to 453 ps. The whole skid stands at the pipe
edge, the farthest point from the clock pin on the spine edge, and the
tree's long trunk there is slower on routed wires than the tree builder
estimated. The worst port register is now the end of the in-flight line's
scan chain (``flight_line[128]``, 480.6 ps), which drives ``scan_out[3]``
from its gated branch. An ECO step that moves late port registers to an
earlier leaf, or feeds their leaf buffers from one level up, measured on
the extracted database, is the next step.

Markers
-------

The flow's own detailed route ended with one marker and the ECO's second
pass with two, at the same SRAM pin. Routing the marked net again on the
routed database, in a session of its own, stopped with ``DRT-1231`` on a
scan enable pin of the input buffer (``u_in/row_head[6][1]``) that the
wires around it left without an access point, as a second detailed route
of a routed block can. A retry loop in ``flow/eco.tcl`` was written and
taken out again for that reason: in ``make signoff`` it could stop the
ECO. The nets to route again, and those of pins left without access, must
be found before the router runs, which is the next step.

By hand, with the wires of that scan enable net (``net4456``) removed too,
the fillers taken out and put back, the router ended with 0 markers after
five iterations, and the flow's own final report and GDS steps ran on the
result as variant ``eco_fix`` (run 22b). Its sign-off reads SIGNOFF OPEN,
26 passed, open only on clocks (port skew, as above), electrical (slew, as
above) and record; slack and routing pass, with the same slack figures.
This reroute is not part of the flow, so ``make`` does not rebuild run
22b.
