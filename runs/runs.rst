Runs
====

Every run is at SS in the functional mode, with placement parasitics and
ideal clocks, from ``make slice-place`` or ``make top-place``, unless its
stage says otherwise. Hold is the worst hold slack at the fast corner before
the clock tree, so it only shows that nothing is far off. Overflow comes from
a separate global route of the placement where one was made. A routed run
gives sign-off's slack on extracted parasitics, and its DRC count is the
router's. Utilization is cells, taps and macros over the core. Slack that
rests on the SRAMs' typical-only view or on the slice's timing views is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - SLVT
     - Record
   * - slice 0
     - stand-in
     - placement
     - +227.2
     - 0
     - -33.8
     - not routed
     - not routed
     - 401
     - 33%
     - 3.8%
     - bring-up of the flow on a stand-in with the slice's ports and SRAMs
   * - slice 1
     - dd29369
     - placement
     - -64.3
     - -374.1
     - -10.8
     - 4,385
     - not routed
     - 3,490
     - 51.4%
     - 17.7%
     - ``slice_1.rst``
   * - slice 2
     - uncommitted
     - placement
     - -8.5
     - -18.4
     - -11.7
     - not routed
     - not routed
     - 4,009
     - 55%
     - 20.4%
     - ``slice_2.rst``
   * - slice 3
     - 1a67ccc
     - placement
     - -5.4
     - -5.4
     - -3.8
     - not routed
     - not routed
     - 3,837
     - 52.2%
     - 18.5%
     - ``slice_3.rst``
   * - slice 4
     - 6bd62c6
     - placement
     - +1.7
     - 0
     - -3.5
     - not routed
     - not routed
     - 3,851
     - 52%
     - 17.2%
     - ``slice_4.rst``
   * - slice 5
     - a17a179
     - clock tree
     - 0.0
     - 0
     - +6.0
     - about 12,000
     - not routed
     - 3,889 (placed)
     - 51.8%
     - 17.8%
     - ``slice_5.rst`` (179.01 x 102.06 um; hold buffers ran out until the SRAM clocks and chains changed)
   * - slice 6
     - a17a179
     - global route
     - not read
     - not read
     - not read
     - 12,167 at round 20
     - not routed
     - 3,889 (placed)
     - 51.8%
     - 17.8%
     - ``slice_6.rst`` (stopped: no convergence over the SRAM columns)
   * - slice 7
     - a17a179
     - global route
     - -0.8 (tree)
     - -0.8 (tree)
     - +5.8 (tree)
     - 34
     - not routed
     - 3,889 (placed)
     - 48.9%
     - 17.7%
     - ``slice_6.rst`` (179.01 x 108.0 um, channels cell-free; stopped in the repair's incremental route)
   * - slice 8
     - a17a179
     - routed, GDS, sign-off
     - -481.5
     - see record
     - -257.9
     - 1,457
     - 359 (sign-off checker)
     - 4,243
     - 54.7%
     - 17.1%
     - ``slice_8.rst`` (168.48 x 108.0 um)
   * - slice 9a
     - a17a179
     - placement, global route after the tree
     - -27.2 (global route, after repair)
     - -241.4 (global route)
     - -102 (global route, before hold repair)
     - 0
     - not routed
     - 3,893 (placed)
     - 52.0%
     - 17.8%
     - ``slice_9.rst`` (header store as one column, north shelf; routability on)
   * - slice 9b
     - a17a179
     - placement, global route after the tree
     - -54.6 (global route, after repair)
     - -451.0 (global route)
     - not judged
     - 0
     - not routed
     - 3,894 (placed)
     - 52.0%
     - 17.7%
     - ``slice_9.rst`` (as 9a, routability off)
   * - slice 9d
     - a17a179
     - routed, GDS, sign-off
     - -18.9
     - -231.3
     - -16.7
     - 0
     - 0 (sign-off checker)
     - 4,414
     - 55.5%
     - 16.6%
     - ``slice_9.rst`` (9a with the new tree, trunk rule off)
   * - slice 9e
     - a17a179
     - ECO on 9d, GDS, sign-off
     - -61.7
     - see record
     - +8.1
     - 0
     - 0 (sign-off checker)
     - 4,458
     - 55.7%
     - 16.3%
     - ``slice_9.rst`` (ECO with a 5 ps setup margin)
   * - slice 9f
     - a17a179
     - ECO on 9d, GDS, sign-off
     - -87.9
     - see record
     - +7.4
     - 0
     - 0 (sign-off checker)
     - 4,462
     - 55.7%
     - 17.1%
     - ``slice_9.rst`` (ECO with a 40 ps setup margin and stronger skid clock gates)
   * - slice 10
     - 919a80f
     - global route (clean checkout of d4f47bc)
     - not read
     - not read
     - not read
     - 173 (failed)
     - not routed
     - not read
     - 53.0%
     - 18.4%
     - ``slice_10.rst`` (spine inputs registered at the pins, run 9's pin plan)
   * - slice 11
     - 919a80f
     - global route
     - +3.9 (placement)
     - 0
     - -2.5 (FF, placement)
     - diverged, stopped
     - not routed
     - 4,057
     - 53.0%
     - 18.4%
     - ``slice_10.rst`` (registered inputs below the shelf, outputs above)
   * - slice 12
     - 5baef65
     - global route
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
     - not read
     - not read
     - ``slice_10.rst`` (fallback without pin registers)
   * - slice 13
     - 919a80f
     - global route
     - not read
     - not read
     - not read
     - 10 (failed)
     - not routed
     - not read
     - not read
     - not read
     - ``slice_10.rst`` (every spine data pin below the shelf)
   * - slice 14a
     - 919a80f
     - global route
     - -149.0 (after repair)
     - see record
     - -135.4 (before repair)
     - 0
     - not routed
     - 4,059
     - 53.0%
     - 18.5%
     - ``slice_10.rst`` (walker pocket 18.16 um)
   * - slice 14b
     - 919a80f
     - routed, GDS, sign-off before the ECO
     - -121.2
     - -6,276
     - -6.0 (FF)
     - 0
     - 0 (router)
     - not read
     - 53.0% placed
     - 18.5%
     - ``slice_10.rst`` (clock gates fed from across the column moved)
   * - slice 14c
     - 919a80f
     - ECO on 14b, GDS, timing sign-off
     - -102.1
     - -2,107
     - passes
     - 0
     - 0 (router)
     - not read
     - not read
     - not read
     - ``slice_10.rst`` (ECO with a 40 ps setup margin)
   * - slice 15
     - 919a80f
     - global route
     - -357.4 (after repair)
     - see record
     - not read
     - 0
     - not routed
     - not read
     - not read
     - 18.8% placed
     - ``slice_10.rst`` (placement density 0.45, stopped)
   * - slice 16
     - 919a80f
     - global route
     - +0.1 (after repair)
     - 0
     - +6.1 (after repair)
     - 0
     - not routed
     - not read
     - not read
     - not read
     - ``slice_16.rst`` (SRAM leads of 150 and 90 ps)
   * - slice 17
     - 919a80f
     - global route, stopped in detailed routing
     - -25.0 (after repair)
     - see record
     - -25.9 (after repair)
     - 0
     - not routed
     - not read
     - not read
     - not read
     - ``slice_16.rst`` (cell grid with a 0.2 um SRAM halo)
   * - slice 18
     - 919a80f
     - routed, ECO, GDS, sign-off (release 1.0)
     - -30.1
     - -289.3
     - +8.6 (FF)
     - 0
     - 0
     - 4,567
     - 56.3% routed
     - 17.0%
     - ``release_1.rst`` (make signoff of c32b227)
   * - slice 20
     - 919a80f
     - routed, ECO, GDS, sign-off
     - -121.5
     - -2,711
     - +8.3
     - 0
     - 0
     - 4,545
     - 56.2% routed
     - 19.7%
     - ``slice_20.rst`` (the 0.2 um halo routed: drop 0.66% and 0.78%; delay cells for hold repair, dropped; second ECO pass -114.0 ps, 20 slew pins)
   * - slice 21
     - 9ac8349
     - global route (stopped in detailed routing)
     - +2.0
     - 0
     - -30.6 (FF, global route)
     - 0
     - not routed
     - not measured
     - 52.7% placed
     - 20.4% placed
     - ``slice_21.rst`` (merge register; the undecoded entry missed by 109.1 ps before repair, and the SRAM lead left hold at -30.6 ps after repair)
   * - slice 22
     - ab5970e
     - routed, two ECO passes, GDS, sign-off
     - +15.5
     - 0
     - +3.6
     - 0
     - 2
     - 4,598
     - 56.5% routed
     - 15.4%
     - ``slice_22.rst`` (decoded merge register: setup and hold met in both modes; port skew 55.9 to 61.7 ps, 21 slew pins, 2 router markers)
   * - slice 22b
     - ab5970e
     - run 22's ECO result, one net and one scan enable net routed again by hand, GDS, sign-off
     - +15.5
     - 0
     - +3.6
     - 0
     - 0
     - 4,598
     - 56.5% routed
     - 15.4%
     - ``slice_22.rst`` (SIGNOFF OPEN, 26 passed; open: port skew, slew, record)
   * - slice 22c
     - ab5970e
     - run 22's routed database, two ECO passes (chain ends, late subtree, slew margin), GDS, sign-off
     - -237.6
     - -698.6
     - +7.4 (FF)
     - 0
     - 0
     - 4,610
     - 56.6% routed
     - 15.6%
     - ``slice_22c.rst`` (SIGNOFF FAIL: setup from blind wire buffers, 52 slew pins; port skew passes at SS, one chain head over at TT and FF)
   * - slice 22d
     - ab5970e
     - run 22's routed database, one ECO pass (chain heads, edited nets on global-route estimates), GDS, partial sign-off
     - +36.2
     - 0
     - -7.1 (FF)
     - 0
     - 3 (router), 0 (sign-off)
     - 4,631 (own count)
     - 56.7% routed
     - 15.6%
     - ``slice_22c.rst`` (setup and port skew met at every corner; hold -7.1 ps on 14 shift paths and 1 slew pin left for a second pass)
   * - slice 22e
     - ab5970e
     - second ECO pass on run 22d, GDS, sign-off
     - +42.1
     - 0
     - +8.7 (FF)
     - 0
     - 9 (router), 4 (sign-off)
     - 4,643
     - 56.8% routed
     - 15.2%
     - ``slice_22e.rst`` (every check passes but routing: 4 M4 markers at the header store SRAMs' edges)
   * - slice 23
     - ab5970e
     - RTL to detailed route, a V4 keep-out beside the SRAM edges in the floorplan; stopped there
     - not timed
     - not timed
     - not timed
     - 0
     - 2 (router)
     - not read
     - not read
     - not read
     - ``slice_22e.rst`` (the router put a via inside the keep-out; the keep-out is not kept)
   * - slice 24
     - ab5970e
     - RTL to global route with cell-free strips below the column's north corners; stopped in the hold repair after global routing
     - not timed
     - not timed
     - -115.1 (repair, stopped)
     - not read
     - not routed
     - not read
     - not read
     - not read
     - ``slice_25.rst`` (stopped; run 25 taken instead)
   * - slice 25
     - ab5970e
     - RTL to GDS with the strips and the column 2.16 um lower (commit 035870b), sign-off; first ECO pass stopped in its route
     - +17.0
     - 0
     - -12.6 (FF)
     - 0
     - 0 (router and sign-off)
     - 4,649
     - 56.8% routed
     - not read
     - ``slice_25.rst`` (routed without markers; the ECO's route afresh left markers at the north-east corner)
   * - slice 26
     - ab5970e
     - RTL to global route with the first rebudget (output minimum -30 ps); stopped by GRT-0232 after hold repair
     - not read
     - not read
     - -27.9 (FF, repair)
     - GRT-0232
     - not routed
     - not read
     - not read
     - not read
     - ``slice_26.rst`` (1,114 hold endpoints after global routing)
   * - slice 27
     - ab5970e
     - RTL to global route with the rebudget of commit e96df7c; stopped by GRT-0232 after hold repair
     - +0.9 (repair)
     - 0
     - -38.0 (FF, repair)
     - GRT-0232
     - not routed
     - not read
     - not read
     - not read
     - ``slice_26.rst`` (overflow at the south end of the spine edge; clock gates found early by their own depth)
   * - slice 28
     - ab5970e
     - RTL to GDS with clock gate delay chains, late leaves and V4 strips (commit 988edca), partial sign-off before any ECO
     - -7.5
     - -9.2
     - -8.6 (FF)
     - 0
     - 1 (router and sign-off)
     - 4,649 with taps (run 25 by the same count: 4,729)
     - 56.3% routed
     - not read
     - ``slice_26.rst`` (hold buffers after the tree 2,407, was 3,719; port skew 66.2 ps)
   * - slice 28 ECO
     - ab5970e
     - first ECO pass with the routed wires kept (commit b54cbdf), GDS, partial sign-off; second pass not run
     - -54.2
     - -76.8
     - -13.2 (FF)
     - not run
     - 25 (router), 12 (sign-off)
     - not read
     - not read
     - not read
     - ``slice_26.rst`` (clocks and slew pass; V4 vias in the strips and M4 markers at the header store's pin edges)
   * - slice 29
     - ab5970e
     - run 28's placement, tree timed on global routes (commits b03031d, b213c58), RTL to GDS, partial sign-off before any ECO
     - -5.4
     - -5.4
     - +0.5 (FF)
     - 0
     - 0 (router and sign-off)
     - not read
     - 56% routed (report_design_area, 9,890 um2)
     - not read
     - ``slice_29.rst`` (clock spread 12.8 ps standard deviation, was 26.2; port skew passes; 80 slew pins)
   * - slice 29 ECO
     - ab5970e
     - two ECO passes (commit b213c58; the second routed 465 markers to 0), GDS, full sign-off with ``--record``
     - +37.4
     - 0
     - +8.2 (FF)
     - not run
     - 0 (router and sign-off)
     - 4,621.5
     - 56.6% routed
     - not read
     - ``slice_29.rst`` (SIGNOFF PASS)
   * - slice 29b ECO
     - ab5970e
     - the same ECO with each route attempt in a session of its own (commit 15e14ad); first pass routed to 0 markers, second pass stopped in repair_design (RSZ-0074 on 50 nets)
     - not read
     - not read
     - not read
     - not run
     - 0 after the first pass (router)
     - not read
     - not read
     - not read
     - ``slice_29.rst``
   * - slice 30
     - ab5970e
     - run 29's tree with the repair after it on global-route parasitics; stopped in that repair after 35 minutes
     - not read
     - not read
     - -39.6 (FF, repair's own)
     - not run
     - not run
     - not read
     - not read
     - not read
     - ``slice_29.rst``
   * - top 1
     - 42deb61
     - placement
     - +45.0
     - 0
     - +2.2
     - not routed
     - not routed
     - 1,346
     - 79%
     - 10.3%
     - ``top_1.rst`` (second stages of synchronizers scanned)
   * - top 2
     - 42deb61
     - placement
     - -1.9
     - -1.9
     - +2.7
     - not routed
     - not routed
     - 1,337
     - 79%
     - 10.3%
     - ``top_1.rst``
   * - top 3
     - 42deb61
     - placement
     - +37.9
     - 0
     - +1.3
     - not routed
     - not routed
     - 1,320
     - 79%
     - 10.3%
     - ``top_3.rst``
   * - top 4
     - 8457e53
     - routed, GDS, sign-off
     - +25.8
     - 0
     - -24.3
     - 0
     - 0 (router)
     - 1,668
     - 80%
     - 8.9%
     - ``top_4.rst`` (interim slice views from the slice's tree)
   * - top 5
     - a17a179
     - global route
     - -17.4
     - -144.5
     - +6.1
     - 0
     - not routed
     - 1,596
     - 80%
     - 7.8%
     - ``top_5.rst`` (die 262.44 um tall for the 108 um slice)
   * - top 6
     - a17a179
     - routed, GDS
     - -20.9 (global route)
     - -155.0 (global route)
     - -1.1 (global route, SS)
     - 0
     - 0 (router)
     - 1,572
     - 78.2%
     - 7.6%
     - ``top_6.rst`` (367.47 x 262.44 um, slice views after slice 8's tree)
   * - top 7
     - a17a179
     - routed, GDS (global-route figures)
     - -119.5
     - -9,114.6
     - +6.7 (SS), +2.9 (FF)
     - 0
     - 0 (router)
     - 1,712
     - 78.3%
     - 12.7%
     - ``top_7.rst`` (on slice run 9d's views, the top's own tree, spine tree, packed queue manager pins)
   * - top 8a
     - a17a179
     - global route
     - -32.0 (tree)
     - -257.0 (tree)
     - +6.2 (tree, FF)
     - 3 (failed)
     - not routed
     - not read
     - 78.4%
     - 9.4%
     - ``top_8.rst`` (spine trunk repeaters, slice run 9's views)
   * - top 8b
     - a17a179
     - global route
     - not read
     - not read
     - not read
     - 48 after 15 rounds, stopped
     - not routed
     - not read
     - not read
     - not read
     - ``top_8.rst`` (repeaters clear of the west gap)
   * - top 9
     - a17a179
     - global route
     - -22.8 (tree)
     - -42.7 (tree)
     - +2.5 (tree, FF)
     - 1 (failed)
     - not routed
     - not read
     - not read
     - not read
     - ``top_9.rst`` (interim views of slice 14a)
   * - top 10
     - a17a179
     - global route
     - +26.9 (tree)
     - 0 (tree)
     - +2.9 (tree, FF)
     - 1 (failed)
     - not routed
     - 1,736
     - 78.4%
     - not read
     - ``top_9.rst`` (interim views of slice 14b)
   * - top 10b
     - a17a179
     - global route
     - -2.4
     - -2.4
     - -106.9 (FF, repair stopped)
     - 0
     - not routed
     - not read
     - not read
     - not read
     - ``top_9.rst`` (M6 and M7 at 15% reserve)
   * - top 11
     - a17a179
     - global route
     - -64.4 (tree)
     - -119.5 (tree)
     - stopped at -191.5 (global route)
     - 0
     - not routed
     - 1,783
     - 78.4%
     - 6.4%
     - ``top_11.rst`` (slice run 14c's views, ended by hand)
   * - top 11b
     - a17a179
     - global route
     - +0.2
     - 0
     - +6.0
     - 0
     - not routed
     - 1,767 (tree)
     - 78.4%
     - 6.5% (tree)
     - ``top_11.rst`` (delay chain balancing hold across the levels)
   * - top 12
     - a17a179
     - routed, GDS, sign-off (release 1.0)
     - -35.3
     - -39.5
     - -15.6 (SS)
     - 0
     - 0
     - 1,801
     - 78.6%
     - 6.5%
     - ``release_1.rst`` (make signoff of c32b227)
   * - top 13
     - 9ac8349
     - routed, GDS, sign-off; ECO stopped in its global route
     - -35.6
     - -42.6
     - -15.2 (SS)
     - 0
     - 0
     - 1,801
     - 78.4% (global route)
     - 6.5%
     - ``top_13.rst`` (M8 and M9 mesh in a full run: drop 1.42% and 1.52%; 30 slew pins; release slice views)
   * - top 14
     - ab5970e
     - routed, GDS, sign-off (slice run 22b's views, a clock buffer at each slice)
     - -114.5 (output), -65.3 (register)
     - -445.5
     - -57.2 (FF)
     - 0
     - 0
     - 1,837 (global route)
     - 78.5% (global route)
     - 6.5%
     - ``top_14.rst`` (clocks pass; hold into the slices at FF from wire-bound slice clock stages; ECO with a fresh global route tried on top run 13)
   * - top 15
     - ab5970e
     - routed, GDS, sign-off (slice run 22d's first-pass views, slice clock trunk in stages of at most 42 um)
     - +5.6
     - 0
     - -3.9 (SS), -2.1 (FF)
     - 0
     - 0
     - 1,755
     - 78.6%
     - 6.9% (global route)
     - ``top_15.rst`` (setup met, hold into the slices mended; 80 slew pins; ECO stopped in its repair)
   * - top 16
     - ab5970e
     - routed, GDS, sign-off (slice run 22e's views; slew margin 30%, capacitance 20%, hold 15 ps)
     - -21.6
     - -21.6
     - +4.8 (FF)
     - 0
     - 0
     - 1,862
     - 78.7%
     - 6.3%
     - ``top_16.rst`` (hold met; 1 setup endpoint and 11 slew pins on six nets; local ECO)
   * - top 16 ECO
     - ab5970e
     - local ECO on run 16, only the changed nets routed with the other wires held (commit e317178), GDS, partial sign-off
     - +4.0
     - 0
     - +4.8 (FF)
     - not run
     - 0 (router), 12 (sign-off)
     - not read
     - not read
     - not read
     - ``top_16.rst`` (setup, hold, slew and clocks pass; 12 markers between rerouted and held nets)
   * - top 17
     - ab5970e
     - RTL to GDS with commit e96df7c on slice run 22e's views, partial sign-off (no ECO)
     - -6.0
     - -6.0
     - +9.8 (FF)
     - not read
     - 0 (router and sign-off)
     - not read
     - not read
     - not read
     - ``top_17.rst`` (one setup endpoint and one slew pin; clocks pass)
   * - top 18
     - ab5970e
     - RTL to GDS with commit b213c58 on slice run 29's views before its ECO, partial sign-off (no ECO)
     - +10.4
     - 0
     - -3.0 (SS); -1.5 on run 29's views after its ECO
     - not read
     - 0 (router and sign-off)
     - not read
     - not read
     - not read
     - ``top_18.rst`` (6 slew pins; clocks pass)
   * - top 18e
     - ab5970e
     - top run 18's local ECO with the hold step (commit de63c3e), derated views (1.12 on hold checks), on slice run 29's views after its ECO; held route only
     - not read
     - not read
     - +7.3 before routing (2 endpoints under 10 ps of 481 repaired)
     - not read
     - 514 (held route)
     - not read
     - not read
     - not read
     - not read
     - ``top_18.rst`` (681 hold buffers; markers in the spine channel; stopped)
   * - top 19
     - ab5970e
     - RTL to global route with commit 0278e04's constraints (1.12 on hold checks) and setup margin 20, on slice run 29's views after its ECO, 8 threads
     - +25.9 after the tree
     - 0
     - +11.6 (FF) after the tree
     - 0
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``top_19.rst`` (3,810 hold buffers at the tree; repair after global routing stalled, stopped)
   * - top 19b
     - ab5970e
     - top run 19's placement, tree onwards with 1.09 on the views' hold checks
     - -26.0 in the repair's report at global routing (scan enable of the spine's data gate, flow mode)
     - not read
     - +8.0 (repair's report)
     - 0
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``top_19.rst`` (3,668 hold buffers at the tree; last incremental global route stalled, stopped)
   * - top 19c
     - ab5970e
     - top run 19's placement, tree to GDS with commit f4a48c5's flow (hold margin 8 ps), partial sign-off on slice run 29's views after its ECO (no ECO)
     - -27.4
     - -27.4
     - -9.8 (FF); +4.6 (SS)
     - 0
     - 0 (router and sign-off)
     - not read
     - not read
     - not read
     - not read
     - ``top_19.rst`` (3 slew pins; clocks pass)
   * - slice 29 (rebuilt)
     - ab5970e
     - ``make slice-eco`` and ``make slice-views`` on 7 threads from a clean build folder, commit 4b837ff's flow, sign-off with ``--record``
     - +37.4
     - 0
     - +8.2 (FF)
     - 0
     - 0 (router and sign-off)
     - 4,621
     - 56.6%
     - 15.7%
     - ``top_20.rst`` (SIGNOFF PASS, 28 passed; figures equal slice run 29's)
   * - top 20
     - 67c886f
     - GDS from synthesis on the rebuilt slice's views, partial sign-off before any ECO
     - +27.7
     - 0
     - -6.0 (FF, 9 endpoints)
     - 0
     - 0 (router and sign-off)
     - not read
     - not read
     - not read
     - ``top_20.rst`` (6 slew pins at SS; clocks pass)
   * - top 20 ECO
     - 67c886f
     - local ECO (3 resized, 1 clock repeater, 36 hold buffers) routed among the kept wires on 7 threads, full sign-off
     - +31.5
     - 0
     - +1.0 (FF)
     - 0
     - 0 (router and sign-off)
     - 1,866
     - not read
     - 6.2% of the top's cells
     - ``top_20.rst`` (SIGNOFF PASS, 29 passed, with ``--record``)

The top's utilization counts the four slices as macros.
