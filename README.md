# Embroidery-RMR

Embroidery-RMR is the multicast replica metadata regenerator in the egress of
a 64-port switch. The queue manager hands it one packet per cycle (a 64-bit
descriptor and a 240-bit restored header), and the block sends one 304-bit
replica per cycle to each of four egress pipes, one for every live port of
the packet's multicast group, with per-port header overrides merged in. It is
built in ASAP7 at 1.125 GHz as a top level (`rmr_top`) that holds four copies
of a hardened slice partition (`rmr_slice`, two of them mirrored), 24 SRAM
macros in all.

![Routed top level, top run 16](runs/top_route.png)

The routed top of top run 16 (drawn by `flow/picture.py`): four slices
(orange) with the spine channel between the west and east pairs, the top's
registers (green) in the north strip and along the spine, filler and the
rest of the cells in blue, and the keep-out at the north-east corner
(pink). `runs/slice_route.png` shows the routed slice of slice run 29
after its ECO, the signed-off one: the SRAMs in orange, the header store
column's channels and the cell-free strips beside its north corners in
pink, the registers in green.

**Status: not signed off.** Only SIGNOFF PASS is signed off. The slice
has it on a development run (slice run 29, below); the top does not, and
the block is not signed off until both levels and flat timing pass in one
`make signoff` run. Release 1.0 is the design as the `make signoff` run of
commit c32b227 left it (section Release 1.0). Main has moved on since, and
its latest runs, which are development runs and not a `make signoff` run,
stand as follows.

- Slice, RTL ab5970e. Slice run 29 (`runs/slice_29.rst`, commits
  b03031d and b213c58) passes sign-off after its ECO's second pass:
  SIGNOFF PASS with `--record`, setup +37.4 ps at SS, hold +8.2 ps at FF, port skew 31.8 ps, clock pin slew
  25.9 ps at TT, no slew pin, 0 routing and DRC markers, IR drop 0.80%.
  Its tree step now times the clock on global routes and moves the clock
  buffers that stood across the header store column from their loads:
  the registers' clock spread at SS fell from 26.2 to 12.8 ps (standard
  deviation), and port skew and hold passed before the ECO. The own
  floorplan check still fails on utilization (56.6% against 52 +- 3).
  The run is a development run, not a `make signoff` run.
- Top, RTL ab5970e. Top run 18 (`runs/top_18.rst`, on slice run 29's
  views before its ECO) routes with 0 markers; read on the views of slice
  run 29 after its ECO it missed hold by 1.5 ps on 3 endpoints at SS and
  the slew limit on 6 pins. Flat timing read the same hold 20 ps worse.
  The cause is found: the slice's views keep each arc's latest delay
  without derate, so the top read hold at the slice pins too well. The
  top's SDC now derates the views early (0.90 on clock-to-output arcs,
  1.09 on hold checks; Integration notes, Derates on the slice views at
  the top), and top run 18's sign-off (slack only) then reads hold -25.6
  ps at SS against flat -23.5 ps. The local ECO has a hold step now
  (`flow/eco_hold.tcl`). On top run 18 it repaired 481 endpoints, but the
  held route of the changed nets left 514 markers in the spine channel,
  so that run was not signed off. Top runs 19 and 19b (`runs/top_19.rst`)
  rebuild the top on the derated views: the repair after the tree put
  3,810 and 3,668 hold buffers into the top (top run 18: 2,331), and the
  repair after global routing then stalled in the global router's
  incremental maze route (run 19 in `repair_design`, run 19b in the last
  incremental route); both were stopped. Top run 19c, with the top's hold
  margin at 8 ps in place of 15 (commit f4a48c5), put in 2,645, went
  through global routing in 19 minutes and routed with 0 markers. Its
  partial sign-off before any ECO: routing and clocks pass (port skew 27.2
  ps, clock pin slew 34.0 ps); hold +4.6 ps at SS and -9.8 ps at FF on 7
  endpoints (table write data into `u_slice0`); setup -27.4 ps on one
  endpoint, `u_slice3`'s scan output to the port `scan_out[15]`; 3 slew
  pins at SS (worst 353.4 ps). Flat timing of top run 19c with slice run
  29 passes hold in every mode and corner and misses setup at SS by 36.4
  ps on that scan output and by 4.6 ps on the reset into `u_slice3`. Its
  ECO has not run. `levels` waits for a top signed off on the signed-off
  slice.
- Reproduction: a clean clone of commit 7b61edd rebuilt the slice with
  `make slice-eco FLOW_CORES=7 && make slice-views FLOW_CORES=7` in 2 hours
  34 minutes, and its result after the ECO (netlist, DEF, SPEF, scan chain
  plan, LEF and Liberty views) equals slice run 29's but for date lines;
  its GDS differs only in its date fields, and its sign-off from the clone
  gives SIGNOFF PASS (29 passed, `lock` and `record` among them;
  `runs/slice_29.rst`). The slice now builds on 7 threads by default
  (`SLICE_CORES`).

Every miss is listed below and in `signoff/pending`.

## Release 1.0

| Item | Result |
|---|---|
| commit of the run | c32b227, cloned afresh; `make signoff` with `FLOW_CORES=10`, 19:16 to 23:46 UTC on 2026-12-25 |
| `make signoff` | `signoff: 6 passed, 4 failed`: the layout of both levels, both scan shift tests, the four-state check and `make handoff` passed; the two sign-offs, the floorplan check and flat timing failed |
| `rmr_slice` | SIGNOFF OPEN (23 passed; open: ir, slack, clocks, electrical, record). `lock` read not applicable, since the clone had no specification lock beside it while the slice was signed off; the lock was there for the top |
| `rmr_top` | SIGNOFF FAIL (22 passed; failed: ir, drc, lvs, clocks; open: slack, electrical, levels, record). DRC (0 violations) and LVS pass on the layout; they are marked failed because the pending rows `rmr_top:drc` and `rmr_top:lvs`, written before the top was routed on the current slice, had nothing under them. The rows are removed after the release |
| flat timing | fails: setup -51.2 ps at SS (top into a slice), hold -55.6 ps at SS (`scan_in[17]` inside the top) and -0.3 ps at FF (top into a slice). In the run the step also failed because its comparison with the top's abstract could not start: the script looked for the slice's Liberty views in the top's sign-off folder, where sign-off does not write them (the default is corrected after the release). Run again from the same checkout with `--slice-views build/flow/rmr_slice/views`, it gives the same flat figures and the comparison; the slice budget tables in `doc/budgets.rst` come from that run |
| scan shift | slice: 4 chains of 1,509 flops, 200 of 200 bits each; top: passes, 16 chains through the slices (1,509 flops) and 4 of the top (576, 576, 577 on `clk`, 230 on `pclk`) |
| floorplan check | 1 failed: slice utilization 56.3% against 52 +- 3; channels 12.00, 12.00 and 2.78 um, keep-out, pin sides, layers, 20 of 20 chains traced, SLVT 15.9% of the block pass |
| four-state reset | passes |
| `make handoff` | passed as the run's last step (273 s): `build/handoff/` holds both levels' GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF and the SDC of each mode, and `MANIFEST.txt` names commit c32b227 and the databases behind every file |

The run's record, with each step's time and figure, is `runs/release_1.rst`.
The commits after c32b227 up to this release change documents, run
records, the texts of `signoff/pending` and one sentence that the budget
table generator writes; the flow and the checks are those of c32b227. The cell grid with the narrower SRAM halo (`runs/slice_16.rst`)
was committed during the run and is taken back out of this release, since
the run did not build it; it is committed again after the release.

Since release 1.0 (tag `release-1.0`), main also carries the following.
None of it has been through a `make signoff` run yet; the figures come from
the development runs named.

- A merge register in the slice (`doc/spec.rst`, Cycle plan and Merge cycle
  budget): the header store's line and the override entry, checked and with
  its offset decoded, are registered before the merge, and the skid's first
  entry runs on the free clock. The first replica takes 11 cycles, the
  limit. Slice run 22 (commit ab5970e, `runs/slice_22.rst`) meets setup
  (+15.5 ps at SS) and hold (+3.6 ps at FF) in both modes at every corner,
  where release 1.0 missed setup by 30.1 ps and slice run 20 by 114.0 ps.
  Its verdict is SIGNOFF FAIL on two router markers at one SRAM pin, with
  port skew, slew and record open. Slice run 21 (`runs/slice_21.rst`), the
  register without the decode, showed why the decode had to move.
- The slice's cell grid with the 0.2 um SRAM halo: 0.72% on VDD and 0.76%
  on VSS in slice run 22 against 1% (2.16% and 1.34% in release 1.0).
- The top's M8 and M9 mesh at 2 um straps, one VDD and one VSS pair every
  6.25 um (`flow/rmr_top/pdn.tcl`). Top run 13 (`runs/top_13.rst`), a full
  top run with it on release 1.0's slice views, reads 1.42% on VDD and
  1.52% on VSS against 2%, and SIGNOFF OPEN (25 passed; open: slack,
  clocks, electrical, levels, record).
- The top's clock reaches each slice pin through a buffer of its own
  (`flow/rmr_top/cts_post.tcl`), and since top run 15 through a trunk of
  BUFx24 stages no longer than 42 um: the slice pins read 290.4 ps at SS
  and 188.8 ps at FF at sign-off (top run 14, with stages of 144 and 62 um:
  350.7 and 267.7 ps), the tree step's estimate came within 16 ps, and hold
  into the slices at FF went from -57.2 ps to a pass.
- The ECO runs twice on each level (run through `make slice-eco` for the
  first time in slice run 22), gives registers far from any leaf a leaf of
  their own, and buffers nets over 150 um. Since slice run 22 it also
  (`doc/flow.rst`, `runs/slice_22c.rst`): routes the marked nets again
  after a detailed route that leaves markers, and, where the router stops
  with `DRT-1231` on a pin left without access, that pin's net too (on run
  22's ECO result this gave 0 markers in one scripted session, as the hand
  fix of run 22b did); at the slice, replaces scan chain heads and ends
  clocked far from the mean, and feeds a late subtree of port registers
  from one level up; repairs slew with a 20% margin; times the nets it
  edits and the nets of its new cells on global-route estimates beside the
  extracted parasitics of the rest; and at the top routes globally afresh
  in a second session, since the incremental global route did not end.
  Since slice run 22e, nets whose global route misses a pin keep their
  extracted parasitics and the repair leaves them alone, each route attempt
  has a bound on its iterations, the clock gate step is the slice's only,
  and the top's first session routes globally before its repair.
- `doc/integration.rst`, section Flat timing against the timing abstract,
  explains every difference over 5 ps between flat timing and the slice's
  timing view on release 1.0, with margins per interface, and `make
  top-views` writes the top's view without a driving cell.
- The slice's port budgets, rebudgeted from flat timing of top run 16 on
  slice run 22e (commits e96df7c, f9b57a1; `doc/flow.rst`, Constraints and
  modes): `rst` 360 ps, `rel_*` 460 ps, scan ports 440 ps, the pipe edge
  440 ps. The scan ports stay open: the top's functional scan budget
  cannot go below 300 ps, and its wires took up to 257 ps.
- The slice's ECO keeps every routed wire but the changed nets' and reads
  its parasitics from a SPEF extracted in another session
  (`flow/eco_extract.tcl`), since extraction in the ECO's own session
  stripped the router's patches (commit b54cbdf).
- The slice's tree gives each clock gate whose registers arrive early a
  chain of delay buffers, and feeds late leaves from one level up (commit
  988edca): the tree builder balances the register tree against the gates'
  clock pins, not their registers.
- `scripts/flat_timing.sh` takes the slice's views from
  `build/flow/rmr_slice/views` by default, as the release's flat timing
  needed by hand.
- The top's SDC derates the slices' views early (0.90 on clock-to-output
  arcs, 1.09 on hold checks), measured on every pin of slice run 29 after
  its ECO (Integration notes, Derates on the slice views at the top),
  repairs setup with 20 ps for flat timing's earlier port reference, and
  in the flow mode no longer times `scan_en`'s setup into `clk`'s
  registers, as the slice's flow mode already did. The top's local ECO has
  a hold step (`flow/eco_hold.tcl`), and the top's sign-off reads the
  slice's own sign-off run from `slice_signoff`. A top built on another
  copy of the slice's views no longer builds a slice to placement first
  (`flow/flow.mk`).

## Targets and results

Slice figures are from slice run 29 after its two ECO passes (commit
b213c58's scripts, RTL ab5970e), whose full sign-off with `--record`
passes (`runs/slice_29.rst`). Top figures are from top run 16 (commit
be6d821, on slice run 22e's views) with a full sign-off before its ECO and
a partial one after its held-route ECO (variant `ecoh4`), the last top
with a full sign-off; top run 18 (`runs/top_18.rst`, on slice run 29's
views, no ECO) has a partial one, and so has top run 19c
(`runs/top_19.rst`, commit f4a48c5's flow on run 19's placement, on slice
run 29's views after its ECO with the derated constraints, no ECO). None
is a `make signoff` run; the
release run's figures are in the release section above and in
`runs/release_1.rst`. Figures that rest on the SRAMs' typical-only timing
view or on the slice's timing views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, WNS >= 0 | slice +37.4 ps; top +4.0 ps after its ECO (run 16), +10.4 ps before any ECO (run 18), -27.4 ps on one scan output before any ECO (run 19c) | sign-off of slice 29, top 16 and its ECO, top 18, top 19c (partial) |
| hold at SS and FF | >= 0 | slice +8.2 ps (FF); top +4.8 ps (run 16), -1.5 ps at SS on 3 endpoints (run 18 on slice 29's views, no ECO), -25.6 ps at SS on the derated views (run 18; flat -23.5 ps), +4.6 ps at SS and -9.8 ps at FF on 7 endpoints (run 19c, no ECO) | sign-off of slice 29, top 16, top 18; sign-off of top 18 on the derated views, slack only (`runs/top_18.rst`) |
| clock pin slew at TT | <= 60 ps | slice 25.9 ps; top 43.8 ps (run 16), 44.0 ps (run 18), 34.0 ps (run 19c) | sign-off of slice 29, top 16, top 18, top 19c (partial) |
| port registers from the mean arrival | <= 44.4 ps (5%) | slice 31.8 ps; top 35.6 ps after its ECO (run 16), 22.4 ps (run 18), 27.2 ps (run 19c) | sign-off of slice 29, top 16's ECO, top 18, top 19c (partial) |
| slew at SS, TT, FF | <= 320 ps | slice none over; top none over after its ECO (run 16), 6 pins at SS before any ECO (run 18, worst 442.2 ps), 3 (run 19c, worst 353.4 ps) | sign-off of slice 29, top 16's ECO, top 18, top 19c (partial) |
| routing | 0 markers | slice 0 (router and sign-off); top 0 on runs 18 and 19c before any ECO, 12 after run 16's held-route ECO | sign-off of slice 29, top 16's ECO, top 18, top 19c (partial) |
| replica rate | 1000 per mille | 1000 | bench workload in both sign-offs |
| first replica | <= 11 cycles | 11 | bench workload in both sign-offs |
| slice utilization | 52% | 56.6% routed | floorplan check on slice 29 with top 18 |
| slice die area | <= 18,200 um2 | 18,196 um2 | sign-off of slice 29 |
| channels between slices | <= 12 um | 12.00, 12.00, 2.78 um | floorplan check on slice 29 with top 18 |
| SLVT share of cells | <= 28% | slice 15.7% of 27,293 cells | floorplan check on slice 29 with top 18 |
| routing layers | slice M1-M5, top M1-M7 | slice on M2-M5; top on M2-M7 | slice 29, top 16 |
| static IR drop | 1% slice, 2% top | slice 0.80% at 40.9 mW (29); top 1.42% (VDD) and 1.52% (VSS) at 160.5 mW for the whole block (top 13). Top runs 15 and 16 counted the slices at 0 W in their sign-off, since `levels` found no passing run of the slice's own on its GDS, so their drop says nothing about the block | sign-off of slice 29, top 13 |
| coverage | 90% lines and branches | slice 100% and 100%; top 100% and 100% | sign-off of slice 29, top 16 |
| mutants | 85% of 30, 70% of 20 in control | slice 100%; top 100% | sign-off of slice 29, top 16 |
| sign-off | SIGNOFF PASS at both levels | slice PASS (run 29 after its ECO, with `--record`); top OPEN before its ECO on run 16 (26 passed; open: slack, electrical, levels, record); top run 18 partial: slack (hold) and electrical fail, clocks and routing pass | slice 29, top 16 and 18 |

## Own checks

| Check | Command | Last result |
|---|---|---|
| four-state reset, in mid-traffic too (R9) | `make fourstate` | passes (in the CI run of commit 567b745, and in the release run) |
| scan shift through every chain | `tests/scan/run.sh rmr_slice`, `tests/scan/run.sh rmr_top` | slice: passes, 4 chains of 1,548 flops, 200 of 200 bits each, on slice run 29's netlist and chain plan after its ECO; top: passes, 16 chains through the slices and 4 of the top (576, 576, 577 on `clk`, 230 on `pclk`; top run 16 with slice run 22e's netlist and chain plan) |
| floorplan, scan and layer targets | `scripts/check_floorplan.py` | 1 failed: slice utilization 56.6% against 52 +- 3; channels 12.00, 12.00 and 2.78 um, keep-out, pin sides, layers, 20 of 20 chains traced, SLVT 15.7% of the slice's cells pass (slice run 29 after its ECO with top run 18, 74 passed) |
| flat timing across both levels | `scripts/flat_timing.sh` | fails on slice run 29 after its ECO with top run 19c (no ECO): func SS setup -36.4 ps (`u_slice3`'s scan output to `scan_out[15]`) and -4.6 ps (`rst_q` into `u_slice3`); hold passes in every mode and corner (func SS +8.3 ps, FF +3.0 ps; shift FF +5.6 ps), where top run 18 missed it by 23.5 ps at SS (`runs/top_19.rst`) |

## Open

The slice is signed off on a development run (slice run 29); the top is
not, and no `make signoff` run has been made since release 1.0. Each
failing or open item stands in `signoff/pending` with its figure and cause.

- Slice utilization 56.6% (slice run 29 after its ECO) against 52 +- 3.
  The gate delay chains (run 28), the tree timed on global routes (run 29)
  and the ECO without clock edits (659 new or resized cells, against 1,303
  on run 28) each moved it by under a point. What remains is the register
  file (6,192 flops, 2,265 um2), 537 BUFx24 clock buffers (235 um2), 3,755
  repair and port buffers (318 um2) and about 2,000 hold buffers (124
  um2) in a die at its area limit; smaller leaf buffers are the next
  measure to try.
- Slice ECO: a detailed route attempt that follows another in the same
  session starts from the router's state of the first (302 markers kept at
  the same places, `runs/slice_29.rst`). Slice run 29 passes because its
  second ECO pass, a new session, routed them away; with every attempt in
  a session of its own (`RMR_ECO_ROUTE_SESSIONS = 1`, run 29b) the first
  pass routed clean but the second stopped in `repair_design` on 50 nets
  (`RSZ-0074`), whose cause is not found, so the option is off.
- Top: no top is signed off on the signed-off slice. On the derated views
  (since commit 0278e04) the top's hold repair at its tree needs about
  3,700 hold buffers, against 2,331 on top run 18, and the repair at
  global routing then spends its time in the global router's incremental
  maze route: top run 19 stalled in `repair_design` (over 70 minutes on
  one net, 80 seconds on top run 18), top run 19b in the last incremental
  route (41 minutes, 120 seconds on top run 18; `runs/top_19.rst`). Global
  congestion sits in the spine channel's upper half (x 174 to 199 um, y
  137 to 163 um), where the spine and table buses into the four slices
  run. Top run 19c takes the top's hold margin from 15 to 8 ps, since the
  derated views read hold into the slices at FF about 8 ps worse than flat
  timing (-14.0 ps against -6.1 ps on top run 18), and routes clean; its
  ECO (slew on 3 pins, hold on 7 endpoints at FF, setup on the path to
  `scan_out[15]`, whose BUFx2 `wire7423` takes 133 ps) and full sign-off
  are next.
- Top ECO: its hold step puts the delay on the endpoint's pin; for the
  slices' spine-side pins the held route of the rerouted spine nets left
  514 markers in the spine channel on top run 18. The held-route ECO also
  left 12 markers between rerouted and held nets on top run 16 (corner
  spacing on M2 to M4, end-of-line on M4), since the detailed router does
  not check those rules against the special wiring that holds the other
  nets.
- `levels` at the top waits for a top built and signed off on the
  signed-off slice, and `record` for a passing run of the top.
- Flat timing of top run 19c (no ECO) with slice run 29 after its ECO
  passes hold everywhere (top run 18 missed it by 23.5 ps at SS) and
  misses setup at SS by 36.4 ps on `u_slice3`'s scan output to
  `scan_out[15]` and by 4.6 ps on `rst_q` into `u_slice3`. Flat timing
  counts the top's port budgets from the mean clock arrival over the
  slices' registers too (636.5 ps at SS against the top's own 646.3 ps on
  run 19c, 17.6 ps apart on run 18); the top repairs setup with 20 ps for
  that. The scan ports stay open as
  before: the top cannot give them less than 300 ps in the functional
  mode (sign-off's SDC check), and the slice's scan paths allow 440 ps.
  The budget tables (`doc/budgets.rst`) still show release 1.0's flat
  arrivals.
- The release's M8 and M9 straps stood 0.4 um apart, under the kit's 1 um
  spacing for wide metal (M8.S.8, M9.S.8); sign-off does not judge that
  rule. The new mesh keeps 1 um.
- At the top, sign-off takes the slices' power from a full run of the
  slice's own that judged the same GDS. Where `levels` finds none, it counts
  the slices at 0 W without a failure of its own: top runs 14 to 16 read
  about 2.4 mW and under 0.7% of drop so. Top run 13's 1.42% and 1.52% remain the last drop figures
  of the whole block.
- No `make signoff` run has been made since release 1.0. From a clean
  clone the slice took 2 hours 34 minutes on 7 threads to its views (RTL
  to its second ECO pass) and its sign-off 22 minutes more; the top took
  2 hours 27 minutes from synthesis to its final report on 6 threads (top
  run 18) before its ECO and sign-off, so the whole run takes six to seven
  hours. `make signoff` runs the slice's ECO again whenever it is called,
  so it cannot reuse a slice built by an earlier run.
- The tbl_done bound of 13 cycles is checked at APB, exact only to one
  `pclk` period.
