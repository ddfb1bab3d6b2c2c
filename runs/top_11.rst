Top runs 11 and 11b: on the routed slice's views, and the delay chain
=====================================================================

Both runs lay the top out from its floorplan on the views of slice run 14c
(routed, after its ECO; ``make slice-views`` on that database, one corner a
session), with the top's RTL of d4f47bc, at 4 threads (run 11) and 2 to 3
threads (run 11b, which starts from run 11's placement). They differ only in
the length of the delay chain that ``flow/rmr_top/cts_post.tcl`` puts
between the clock port and the top's register tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 11 (chain aimed at the slices' insertion)
     - Top run 11b (chain balancing hold across the levels)
   * - delay chain
     - 17 buffers; slice pins 254.4 ps, top registers 710.6 ps at SS, 456.2 ps apart for 438.7
     - 14 buffers; slice pins 254.4 ps, top registers 651.8 ps at SS, 397.4 ps apart
   * - worst hold before repair, into and out of the slices
     - not read
     - -53.0 ps and -37.9 ps (worse of SS and FF)
   * - hold buffers at the tree
     - 2,971 (1,148 endpoints, worst -105.5 ps)
     - 2,758 (1,253 endpoints)
   * - setup after the tree, SS
     - -64.4 ps
     - -5.6 ps
   * - global route
     - 0 overflows after 20 extra rounds
     - 0 overflows after 17 extra rounds
   * - setup after repair on the global route, SS
     - not reached
     - +0.2 ps (4 endpoints before repair, worst -22.4 ps)
   * - hold repair on the global route
     - stopped at -191.5 ps on ``u_slice0/pkt_excl`` (run ended by hand after 590 rounds)
     - +6.0 ps, 445 buffers (793 endpoints, worst -90.8 ps before repair)

Run 11's chain made the top's registers as much later than the slice pins as
the slices' insertion delay (the mean of the rising and falling
``max_clock_tree_path`` of the slow view). On the routed slice that figure
is 438.7 ps, against 378.6 ps on the tree-stage views that top run 10 used,
and it is the time of the slices' latest registers rather than of their port
registers. A chain of BUFx2 also shrinks with the corner far more than the
slices' tree of wide buffers and wires does. In a separate timing session on
run 11's tree (placement parasitics, M5 resistance on clock wires), at FF,
the top's registers stood 161 ps after the slice pins (456 ps at SS), and
the two sides of the interface gave these hold figures after repair::

    slice -> top  u_slice2/tbl_rdata[49] -> u_table_ctrl/g_rdata[2].rdata[49]
                  slice pin clock 166.0, clock to output 254.0, arrival 420.0 (481.1 with hold buffers)
                  capture clock 406.6 (behind a clock gate)                      slack +62.0
    top -> slice  u_table_ctrl/live_word[2][13] -> u_slice2/live_mask[13]
                  launch clock 347.7, arrival 404.6
                  slice pin clock 186.3, library hold 200.5, required 394.9       slack +9.7

with 474 ps (into the slices) and 604 ps (out of them) of setup slack at SS
on the same interfaces. So the window for the top's interface registers at
FF is about 338 to 407 ps, while hold is what binds. Run 11b's chain is
therefore as long as balances the worst hold slack of the two directions
(each the worse of SS and FF) before any hold buffer: 14 buffers, where the
15th would have made the worse side -56.4 ps. Both directions stay negative
at that length, since the slices' port registers lie up to 69.1 ps from
their mean (slice run 14c) and the top's registers on the two sides of the
interface differ by about 60 ps at FF (ungated and behind a clock gate), so
the hold buffers at the tree stay many (2,758). The hold repair on the
global route, which had stopped at -191.5 ps with run 11's chain, now ends
at +6.0 ps.

Open from these runs: the top's interface registers need one balanced
branch (the tree builder balances gated against ungated branches only
coarsely), and the slices' port registers their 44.4 ps; together they
would give the hold window back and take most of the 2,758 buffers out.

Run 11b was then routed (``make top-final``, 4 threads): detailed routing
ended with 0 violations after 1 hour 42 minutes, and the flow's own drop
analysis read 1.22% and 1.25% (the slices count at 0 W there). It was not
signed off; the closing run (top run 12) lays the top out again on the
closing slice's views.
