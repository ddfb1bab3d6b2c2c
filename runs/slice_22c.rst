Slice runs 22c and 22d: the ECO reworked on run 22's routed database
====================================================================

Both runs start from slice run 22's routed database (commit ab5970e, the
flow's own detailed route, before any ECO) and run ``make slice-eco``, two
passes, at 8 threads. They try the ECO steps written for run 22's open
items: port skew, the router's markers and the slew limit
(``doc/flow.rst``, section on the ECO). Run 22c is the first full try; run
22d adds what 22c showed to be missing. Neither is a ``make signoff`` run.

Run 22c
-------

The ECO of commit 5bb11c5 without the chain heads and without the global
route's estimates for edited nets (the version of the scripts as run 22c
used them is described here, not committed on its own).

- Scan chain ends: the chain to ``scan_out[1]`` ended on the skid's fourth
  entry (512.4 ps against a mean of 459.0 ps in the session's view) and took
  ``u_in/g_ib[1].line[14]`` (453.5 ps, 96 um away) as its end; the chain to
  ``scan_out[3]`` ended on ``flight_line[128]`` (526.7 ps) and took
  ``flight_line[12]`` (462.9 ps).
- Late subtrees: one, ``clkbuf_3_0_0_clk_regs`` (the skid's first entry,
  504.8 to 515.8 ps), fed from one level up, 34 ps earlier. An earlier try
  without the condition on the share of port registers had moved a skid
  entry with 2 port registers among 309 by 60 ps and needed 2,008 hold
  buffers in its first pass against 583; it was stopped.
- Routing: both passes ended with 0 markers on the first attempt.
- Scan shift on the result with the rewritten chain plan: passes, 4 chains
  of 1,548 flops, 200 of 200 bits each.

Sign-off of run 22c: SIGNOFF FAIL, 25 passed; failed: slack; open: clocks,
electrical, record.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice run 22
     - Slice run 22c
   * - port skew
     - 55.9 ps (SS), 60.2 (TT), 61.7 (FF); 161 of 1,000 over
     - passes at SS; 44.7 ps (TT) and 45.9 ps (FF) against 44.4, 1 of 1,000
       over: ``u_skid/g_entry[3].data[217]``, the first flop of the chain
       from ``scan_in[2]`` (``scan_in`` reaches its SI)
   * - setup
     - +15.5 ps at SS
     - -237.6 ps at SS, 4 endpoints, ``flight_line[239]`` to the skid's
       first entry; -33.4 ps at TT
   * - hold
     - +3.6 ps at FF
     - +7.4 ps at FF
   * - slew
     - 21 pins at SS
     - 52 pins at SS, worst 754.5 ps on the in-flight line's clock gate
       enable and 709.9 ps on ``u_merge/_4801_/A``
   * - routing, DRC, LVS, equiv, gatesim, bench, coverage, mutants, IR
     - pass (routing after run 22b's hand fix)
     - pass; drop 0.78%
   * - power
     - 40.9 mW
     - 40.9 mW

Cause of the setup and slew misses: the repair of the first pass put BUFx2
wire buffers (``u_merge/wire8049``, ``wire8050``) on wires of 33 to 52 fF
in the merge, which the second pass's extraction read at up to 399 ps
through the XOR gate they drive (-273.0 ps before the second pass's
repair). The repair timed the nets of new cells, and the nets edited by the
ECO's own steps, as bare pins, since the session's parasitics were the
extracted ones of the unchanged nets only. The second pass repaired on the
extracted figures to +8.1 ps in its own view, and its own new nets carried
the same blind spot. Run 22c also made the in-flight line to skid path
34 ps tighter by feeding the skid's first entry earlier.

Utilization: 56.6% (routed; 2,169 hold buffers at the top level of the
hierarchy and 1,584 repair buffers, clock tree 267.1 um2).

Run 22d
-------

Run 22d runs the ECO of commit c9b46b7, which adds to 22c:

- chain heads as well as ends, and ends clocked early as well as late;
- global-route estimates for every net after the ECO's own edits, with the
  extracted parasitics read again for every net that was not edited, so
  that the repair sees the edited nets and its new cells' nets;
- ``global_route -end_incremental -allow_congestion``: the first try of run
  22d stopped there with GRT-0116 after its repair had added 917 cells.

Only its first pass counts here: the second was stopped when it began, as
it could not end, with its sign-off, before the session did. The first
pass's result went through the flow's final report and GDS steps as the
variant ``eco1``, and sign-off ran the groups slack, clocks, electrical,
routing, parasitics and corners on it (SIGNOFF PARTIAL in kind; its
verdict line reads FAIL on slack and on the clocks pending row).

- Scan chains: five heads and ends moved, among them the head of the chain
  from ``scan_in[2]`` (the skid's fourth entry, 512.3 ps) and two ends
  clocked 33 ps early. The scan shift test passes on the rewritten plan,
  4 chains of 1,548 flops, 200 of 200 bits each.
- Late subtrees: the skid's first entry, as in 22c.
- Repair: after the edits, on the mixed parasitics, -62.5 ps setup and
  -83.5 ps hold; after repair +42.2 ps and +10.0 ps in the session's view,
  920 new or resized cells, 170 buffers for slew and long wires.
- Routing: the router left 3 markers against the west edge of
  ``u_header_lo/u_ram`` on M4 (nets ``net3932`` and ``net4017``) after each
  of its four attempts, since each attempt routes the marked nets on the
  same guides; sign-off's routing check passes on the result.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice run 22c
     - Slice run 22d (one pass)
   * - setup
     - -237.6 ps at SS
     - +36.2 ps at SS, +118.2 at TT, +151.7 at FF (passes)
   * - hold
     - +7.4 ps at FF
     - -7.1 ps at FF and -5.2 ps at TT, 14 endpoints, all shift paths inside
       the skid's first entry (``data[37]`` to ``data[36]``'s SI); +1.0 ps
       at SS
   * - port skew
     - 44.7 ps (TT), 45.9 ps (FF)
     - 32.8 ps (SS), 31.4 (TT), 31.4 (FF): passes at every corner; the
       pending row for the slice's clocks has nothing under it and goes
   * - clock pin slew at TT
     - 24.3 ps
     - 24.6 ps
   * - slew
     - 52 pins at SS
     - 1 pin at SS (``u_skid/g_entry[1]``'s clock gate enable, 365 ps)
   * - routing (sign-off)
     - pass
     - pass

Utilization: 56.7% (routed; clock tree 267.1 um2, hold buffers at the top
level of the hierarchy 160.5 um2, other repair buffers 145.9 um2).

The hold misses and the slew pin are what a second pass on the extracted
result repairs; that pass, and the full sign-off of its result, are the
next run.
