Top run 14: the top on slice run 22b's views, with a clock buffer at each slice
==============================================================================

Run 14 builds the top from synthesis at 6 threads on commit 7199690 (RTL
ab5970e), with the buffer beside each slice clock pin (commits dbce26b and
5eee67b) in a full run for the first time, on the views of slice run 22b
(its ECO result with the marked nets routed again by hand), written one
corner a session. It has no ECO: the first ECO pass on top run 13's
database was tried with the fresh global route at the same time (below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - tree
     - 12 delay buffers; the tree step read the slice pins at 208.4 ps and
       the top's registers at 616.7 ps at SS (hold into the slices -18.9 ps,
       out of them -5.3 ps on its estimates)
   * - global route
     - 0 overflows; after repair setup -113.5 ps at SS (``u_slice1``'s
       ``scan_out`` to the top's ``scan_out[5]``) and hold -60.5 ps at FF
       (into ``u_slice3/live_mask[0]``), 469 hold buffers
   * - detailed route
     - 0 violations, 84.6 minutes at 6 threads
   * - cells
     - 13,016, utilization 78.5% with the slices as macros, SLVT 6.5%

Sign-off (``signoff run signoff/rmr_top.toml`` with this run's slice views,
beside slice run 22b's sign-off report):

.. list-table::
   :header-rows: 1

   * - Check
     - Top run 13
     - Top run 14
   * - clocks
     - open: clock pin slew 129.5 ps on 6 pins
     - pass: clock pin slew and port registers within their limits; the
       pending row ``rmr_top:clocks:*`` has nothing under it and goes
   * - setup
     - -35.6 ps at SS, ``scan_in[14]`` into a slice
     - -65.3 ps at SS, ``rst_q`` into ``u_slice1/rst`` (2 endpoints);
       output setup -114.5 ps at SS from ``u_slice3``'s ``scan_out[3]`` to
       ``scan_out[15]`` (5 endpoints)
   * - hold
     - -15.2 ps at SS, ``scan_in[17]``
     - -57.2 ps at FF, into ``u_slice3/live_mask[0]`` (48 endpoints);
       -9.7 ps at SS on ``scan_in[17]``
   * - slew
     - 30 pins at SS
     - 44 pins at SS, worst 576 ps at the output of hold buffers
   * - IR, LVS, routing, bench, coverage, gatesim, power, sdc
     - pass
     - pass

Hold into the slices at FF
--------------------------

The clock reaches the slice pins through three BUFx24 on long wires:
``slice_clkbuf_head`` to ``slice_clkbuf_middle`` takes 142.2 ps at SS and
113.0 ps at FF, and the middle buffer to each slice's buffer 152.4 ps at SS
and 124.6 ps at FF. Those stages are wire-bound and hardly change between
the corners. The top's registers are clocked through 12 BUFx2 delay
buffers (9.4 ps each at FF) and the register tree, which are cell-bound.
The tree step chose the 12 buffers on its own estimate of the slice pins,
208.4 ps at SS; sign-off reads them at 350.7 ps at SS and 267.7 ps at FF.
At FF the top's launching register (``u_table_ctrl/live_word[3][0]``,
316.1 ps) is then clocked only 48 ps after the slice pin, while the slice's
view asks for 199.2 ps of hold at ``live_mask[0]`` from that pin. The same
pattern, the top's registers late at SS and early at FF against the
slices, showed in release 1.0's flat timing.

The next step is at the cause: repeaters on the slice clock wires, so that
both sides are cell-bound and scale alike between the corners, and the
tree step's balance read on global routes of those nets rather than on the
straight-line estimate.

The output setup miss from ``u_slice3``'s ``scan_out[3]`` comes from slice
run 22b's chain end on the in-flight line's gated branch, which slice runs
22c and 22d move (``runs/slice_22c.rst``).

ECO with a fresh global route (on top run 13)
---------------------------------------------

The top's ECO now routes globally afresh in a second session
(``flow/eco_groute.tcl``). Its first pass on top run 13's database gave, in
order:

- the late-subtree step, then still on at the top, fed ``clk``'s whole
  register tree from two levels up, since the mean of all clock pins there
  mixes ``clk`` with ``pclk``; the step is now the slice's only;
- a buffer of the top's delay chain left without loads stopped the
  detailed router (``DRT-0222``): delay buffers are now never skipped, and a
  buffer left without loads is removed;
- ``global_route`` alone routed only the 1,105 nets without wires, so every
  wire is now removed before it;
- with every net, the global route ended with 6 overflows after its 30
  iterations (one on M4, five on M6) and stopped with ``GRT-0116``; it now
  leaves them to the detailed router. It took 27.5 minutes beside two other
  runs.

The pass's detailed route was stopped unfinished to give its threads to
slice run 22d: a full detailed route of the top takes about 85 minutes at 6
threads, so two ECO passes that reroute every net cost about three hours.
Routing only the changed nets, with the other wires kept, is the next
thing to try at the top.

Flat timing
-----------

``scripts/flat_timing.sh`` on top run 14's and slice run 22b's sign-off
outputs (both netlists, each level's extracted parasitics, every mode and
corner): FLAT TIMING FAIL.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst kind
   * - func SS
     - -135.8
     - +24.8
     - setup from the top into a slice: ``rst_q`` to
       ``u_slice1/u_expander/count[0][3]``; from a slice to the top -52.1
       (``u_slice3``'s ``flight_line[128]`` to ``scan_out[15]``)
   * - func TT
     - +38.0
     - -17.0
     - hold inside the top
   * - func FF
     - +92.5
     - -55.7
     - hold from the top into a slice: ``u_table_ctrl/live_word[3][0]`` to
       ``u_slice3/spine_live_mask[0]``
   * - shift SS, TT, FF
     - +579.7, +682.2, +729.3
     - +24.8, -14.8, -55.7
     - as in func

Against the top's own timing on the slice's views, the FF hold into the
slices agrees within 1.5 ps (-55.7 flat, -57.2 on the views), where
release 1.0 differed by tens of picoseconds at the slice clock pin; the
buffer at each slice pin removed the clock-slew cause named in
``doc/integration.rst``. Flat SS setup reads 21.3 ps worse than the top's
own (the reset path). Against the slice's budgets, the top delivers
``rep_credit`` 160.8 ps after the 400 ps budget at SS, and ``table_in``
84.0 ps before the 40 ps minimum at FF: the rebudget has not been done.
