# Embroidery-RMR

Embroidery-RMR is the multicast replica metadata regenerator in the egress of
a 64-port switch. The queue manager hands it one packet per cycle (a 64-bit
descriptor and a 240-bit restored header), and the block sends one 304-bit
replica per cycle to each of four egress pipes, one for every live port of
the packet's multicast group, with per-port header overrides merged in. It is
built in ASAP7 at 1.125 GHz as a top level (`rmr_top`) that holds four copies
of a hardened slice partition (`rmr_slice`, two of them mirrored), 24 SRAM
macros in all.

![Routed top level, top run 20 after its ECO](runs/top_route.png)

The routed top of top run 20 after its ECO (drawn by `flow/picture.py`):
four slices (orange) with the spine channel between the west and east
pairs, the top's registers (green) in the north strip and along the spine,
filler and the rest of the cells in blue, and the keep-out at the
north-east corner (pink). `runs/slice_route.png` shows the routed slice of
slice run 29 after its ECO: the SRAMs in orange, the header store column's
channels and the cell-free strips beside its north corners in pink, the
registers in green.

**Status: both levels give SIGNOFF PASS on development runs; the block is
not signed off until one `make signoff` run passes.** The figures below
come from runs made in one checkout at commits 4b837ff to ab8fe31
(`runs/top_20.rst`), not from one `make signoff` run.

- RTL: both resets now cross plain two-stage synchronizers on their own
  clocks (commit 67c886f, design review R18), so no reset reaches
  synchronous logic between clock edges. The internal resets assert two
  edges later than before, and `presetn` must be low for 7 `pclk` cycles
  (*Embroidery-RMR interface*, section Resets). The top is laid out again
  from this RTL; the slice's RTL is unchanged.
- Slice: rebuilt from a clean build folder with `make slice-eco` and
  `make slice-views` on 7 threads in 79 minutes, it gives slice run 29's
  result, and its sign-off gives SIGNOFF PASS (28 passed): setup +37.4 ps
  at SS, hold +8.2 ps at FF, port skew 31.8 ps, clock pin slew 25.9 ps, 0
  routing and DRC markers, IR drop 0.80%. Its row in `runs/signoff.csv`
  was recorded again, since the bench's longer power-up resets moved its
  workload times and `head_wait_cycles` (11 to 12).
- Top: top run 20, from synthesis on that slice's views in 45 minutes on 8
  threads, then `make top-eco` (3 drivers sized, a repeater on one clock
  net, 36 hold buffers, routed among the kept wires on 7 threads to 0
  markers). Its sign-off (commit ab8fe31) gives SIGNOFF PASS, 29 passed,
  with `--record`: setup +31.5 ps at SS, hold +1.0 ps at FF, port skew
  23.5 ps, clock pin slew 27.6 ps, 0 routing and DRC markers, IR drop
  1.46% (VDD) and 1.57% (VSS) at 165.8 mW for the whole block, and
  `levels` on the slice's own passing run of the same GDS and RTL.
- Flat timing of top run 20 after its ECO with the slice passes in every
  mode and corner (func SS setup +8.5 ps, FF hold +6.0 ps).
- Own checks: scan shift passes on both levels, the four-state check and
  the reset edge check pass, and the floorplan check fails only on slice
  utilization (56.6% against 52 +- 3).
- Local CI (empty HOME, clean clone) passes on commit 1359c42: `ci: 7
  passed, 0 failed`.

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

- Both resets cross plain two-stage synchronizers (R18, commit 67c886f),
  with `presetn`'s minimum length 7 `pclk` cycles; the bench has a
  `reset_edges` run and `make reset-edge` checks the reset terms' edges.
- The top's local ECO sizes up slow buffers on paths under 20 ps of setup
  (`flow/eco_setup.tcl`), gives a clock net's pins over the slew limit a
  repeater, repairs hold under 5 ps, and routes the changed nets among the
  kept wires on 7 threads (`runs/top_20.rst`). `make signoff` reuses a
  level's layout while its inputs' content stamp is unchanged.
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

Slice figures are from the slice rebuilt in the checkout of top run 20,
which equals slice run 29 after its two ECO passes (RTL ab5970e), and its
full sign-off (SIGNOFF PASS). Top figures are from top run 20 after its
ECO (RTL 67c886f, commit 043123a's flow) and its full sign-off (SIGNOFF
PASS, `runs/top_20.rst`). Neither is a `make signoff` run;
the release run's figures are in the release section above and in
`runs/release_1.rst`. Figures that rest on the SRAMs' typical-only timing
view or on the slice's timing views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, WNS >= 0 | slice +37.4 ps; top +31.5 ps; flat +8.5 ps | sign-off of the slice and of top 20 after its ECO; flat timing of the two |
| hold at SS and FF | >= 0 | slice +8.2 ps (FF); top +1.0 ps (FF); flat +6.0 ps (FF) | as above |
| clock pin slew at TT | <= 60 ps | slice 25.9 ps; top 27.6 ps | as above |
| port registers from the mean arrival | <= 44.4 ps (5%) | slice 31.8 ps; top 23.5 ps | as above |
| slew at SS, TT, FF | <= 320 ps | none over at either level | as above |
| routing | 0 markers | 0 at both levels (router and sign-off) | as above |
| replica rate | 1000 per mille | 1000 | bench workload in both sign-offs |
| first replica | <= 11 cycles | 11 | bench workload in both sign-offs |
| slice utilization | 52% | 56.6% routed | floorplan check on the slice with top 20 |
| slice die area | <= 18,200 um2 | 18,196 um2 | sign-off of the slice |
| channels between slices | <= 12 um | 12.00, 12.00, 2.78 um | floorplan check on the slice with top 20 |
| SLVT share of cells | <= 28% | slice 15.7% of 27,293 cells; top 6.2% of 13,253; block 14.7% | floorplan check on the slice with top 20 |
| routing layers | slice M1-M5, top M1-M7 | slice on M2-M5; top on M2-M7 | floorplan check |
| static IR drop | 1% slice, 2% top | slice 0.80% at 40.9 mW; top 1.46% (VDD) and 1.57% (VSS) at 165.8 mW for the whole block | both sign-offs |
| coverage | 90% lines and branches | slice 100% and 100%; top 100% and 100% | both sign-offs |
| mutants | 85% of 30, 70% of 20 in control | slice 100%; top 100% | both sign-offs |
| sign-off | SIGNOFF PASS at both levels | slice PASS (29 passed, `record` compared); top PASS (29 passed, recorded with `--record`) | both sign-offs |

## Own checks

| Check | Command | Last result |
|---|---|---|
| four-state reset, in mid-traffic too (R9) | `make fourstate` | passes (in the CI run of commit 1359c42) |
| reset terms move only at clock edges (R18) | `make reset-edge` | passes (CI run of commit 1359c42); on the RTL before the synchronizers (commit 8f8688e) it fails, 27 of 63 `rst_next` and 18 of 42 APB reset events off the edge |
| scan shift through every chain | `tests/scan/run.sh rmr_slice`, `tests/scan/run.sh rmr_top` | passes on both levels: slice 4 chains of 1,548 flops, 200 of 200 bits each; top 16 chains through the slices and 4 of the top (576, 576, 577 on `clk`, 230 on `pclk`), top run 20 after its ECO |
| floorplan, scan and layer targets | `scripts/check_floorplan.py` | 1 failed: slice utilization 56.6% against 52 +- 3; 74 passed, among them channels, keep-out, pin sides, layers, 20 of 20 chains traced and SLVT (the slice with top run 20 after its ECO) |
| flat timing across both levels | `scripts/flat_timing.sh` | passes on the slice with top run 20 after its ECO: func SS setup +8.5 ps, FF hold +6.0 ps, every mode and corner met |
| layout stamps | `scripts/layout_stamp.sh` | changes on an edit of the slice's RTL or of `flow/eco.tcl`, stays on an edit of `flow/eco_hold.tcl` for the slice |

## Build and test

Required tools: the `signoff` command (the project's sign-off, required for
the test command and every sign-off claim), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with its built-in slang front end, Verilator, Icarus
Verilog, Python 3 with pytest, and rumur for `make model`.

The test command is `make ci` (run by `.ci/run`). It runs the model tests,
the four-state reset check, the reset edge check, `signoff run --only
lock,design,bench,coverage,mutants` at the top and `--only
lock,design,bench,coverage` at the slice, the slice flow through global
placement with its checks and `signoff run --early`, and the top's
synthesis with `signoff run --early` on its netlist. It ends on a line
`ci: N passed, N failed`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make signoff` | both levels from RTL to GDS, `signoff` on each, and the own checks; fails unless every level gives SIGNOFF PASS and every own check passes. A level's layout is reused while the content stamp of its inputs is unchanged (`doc/flow.rst`) |
| `make handoff` | each level's GDS, LEF, Liberty and SPEF per corner, netlist and each mode's SDC in `build/handoff/`, with a manifest (see `doc/integration.rst`) |
| `make bench` | the testbench through `signoff` at the top |
| `make model` | both Murphi models (outside CI, about 1.5 minutes) |
| `make fourstate`, `make reset-edge` | Icarus four-state reset check, and the check that the reset terms of synchronous logic move only at clock edges |
| `make slice-final`, `make top-final` | each level from RTL to GDS (`slice-place`, `-cts`, `-grt`, `-route` stop earlier) |
| `make slice-eco`, `make top-eco` | the ECO stage on a level's routed database; the level's views, sign-off and hand-off take its result |
| `make pin-plan` | `doc/pin_plan.rst` from both final databases |
| `make slice-views`, `make top-views` | a level's LEF and one Liberty view per corner, each corner in its own session |

`build/` holds every result; it may be a link to a cache folder. Every result
is rebuilt from the committed files. No ECO patch or metal-change script
stands outside the flow: the top's ECO is the scripted `make top-eco` stage.

## Open

Neither the block nor the top is signed off, and no `make signoff` run has
been made since release 1.0. Each failing or open item stands in
`signoff/pending` or below with its figure and cause.

- Both levels pass sign-off on development runs, but the block is signed
  off only by one `make signoff` run, which has not been made since
  release 1.0.
- Slice utilization 56.6% against 52 +- 3 (floorplan check). The gate
  delay chains, the tree timed on global routes and the ECO without clock
  edits each moved it by under a point. What remains is the register file
  (6,192 flops, 2,265 um2), 537 BUFx24 clock buffers (235 um2), 3,755
  repair and port buffers (318 um2) and about 2,000 hold buffers (124
  um2) in a die at its area limit; smaller leaf buffers are the next
  measure to try.
- Slice ECO: a detailed route attempt that follows another in the same
  session starts from the router's state of the first (`runs/slice_29.rst`);
  with every attempt in a session of its own the second pass stopped in
  `repair_design` (`RSZ-0074`), whose cause is not found, so the option is
  off.
- The top's ECO routes the changed nets among the kept wires on 7 threads
  (30 minutes on top run 20). The held route, kept as `TOP_ECO_HELD = 1`,
  leaves markers where new cells' pins stand on held wiring (27 on top run
  20, 12 on top run 16). The ECO's setup step found nothing to do on top
  run 20, so it has run only on the slice's placement as a trial.
- The scan ports stay open as budgets: the top cannot give them less than
  300 ps in the functional mode (sign-off's SDC check), and flat timing of
  top run 20 shows its wires taking up to 567.7 ps on `scan_out` at SS
  against the slice's 440 ps. Flat timing still passes, with 8.5 ps on
  `u_slice3`'s scan output to `scan_out[14]`. The budget tables
  (`doc/budgets.rst`) still show release 1.0's flat arrivals.
- The release's M8 and M9 straps stood 0.4 um apart, under the kit's 1 um
  spacing for wide metal (M8.S.8, M9.S.8); sign-off does not judge that
  rule. The new mesh keeps 1 um.
- No `make signoff` run has been made since release 1.0. On this machine
  the slice took 79 minutes to its views and 14 minutes to sign off, the
  top 45 minutes to its final report, 30 minutes of ECO and 19 minutes of
  sign-off, and flat timing 12 minutes. `make signoff` now reuses a
  level's layout while the content stamp of its inputs is unchanged.
- The tbl_done bound of 13 cycles is checked at APB, exact only to one
  `pclk` period. The port-level bench cannot tell a table write done once
  from one done twice, and zero-delay simulation cannot show a reset race
  itself; the reset edge check reads the reset terms' edges instead.
