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
(pink). `runs/slice_route.png` shows the routed slice of slice run 25
before its ECO: the SRAMs in orange, the header store column's channels
and the cell-free strips below its north corners in pink, the registers
in green.

**Status: not signed off.** Only SIGNOFF PASS is signed off, and neither
level has it. Release 1.0 is the design as the `make signoff` run of
commit c32b227 left it (section Release 1.0). Main has moved on since, and
its latest runs, which are development runs and not a `make signoff` run,
stand as follows.

- Slice, RTL ab5970e. Run 22e (`runs/slice_22e.rst`, floorplan of commit
  5a77fe2) passes every sign-off check but routing: 4 M4 markers where
  passing nets come off M5 tracks too close to the header store SRAMs'
  edges (SIGNOFF FAIL, 27 passed). Slice run 25 (`runs/slice_25.rst`,
  column 2.16 um lower, cell-free strips below its north corners) routed
  with 0 markers, but its ECO's routes left 4 to 8 markers of that kind.
  Slice run 28 (`runs/slice_26.rst`, commit 988edca: the rebudgeted port
  constraints, a delay chain before each clock gate that the tree builder
  left early, and V4 barred beside the header store's pin edges) took
  2,407 hold buffers after the tree where run 27 took 3,719, routed with
  one marker (a V4 of an SRAM pin's access in the strip, which commit
  3b396a3 now leaves open), and before its ECO misses setup by 7.5 ps,
  hold by 8.6 ps, port skew (66.2 ps) and 41 slew pins. After its first
  ECO pass, which now keeps the routed wires, clocks and slew pass, setup
  misses by 54.2 ps (the enable of a delayed skid clock gate), hold by
  13.2 ps at FF, and routing by 12 markers at the header store's pin
  edges (partial sign-off); the second pass was not run.
  Utilization 56.3% against 52 +- 3.
- Top, top run 16 (`runs/top_16.rst`, on slice run 22e's views): after its
  local ECO (`make top-eco`, held route) setup +4.0 ps, hold +4.8 ps, no
  slew pin, clocks pass; routing fails on 12 markers between rerouted and
  held nets. Top run 17 (`runs/top_17.rst`, rebudgeted constraints, slice
  run 22e's views) routes with 0 markers and before any ECO misses setup
  by 6.0 ps on one endpoint and the slew limit on one pin; clocks pass.
  Levels waits for the slice.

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

## Targets and results

The newest runs, slice run 28 before its ECO and top run 17 before its
ECO, have partial sign-offs only (`runs/slice_26.rst`, `runs/top_17.rst`).
Figures are from the latest fully signed-off runs of each level: slice run 22e (the second
ECO pass on run 22d, scripts of commit 5a77fe2, RTL ab5970e) with a full
sign-off, and top run 16 (commit be6d821 with the top's repair margins,
RTL ab5970e, on slice run 22e's views) with a full sign-off before its
ECO and a partial one (slack, clocks, electrical, parasitics, corners,
routing) after its held-route ECO of commit e317178 (variant `ecoh4`).
Slice run 25's figures are in `runs/slice_25.rst`. None is a `make
signoff` run; the release run's figures are in the release section above
and in `runs/release_1.rst`. Figures that rest on the SRAMs' typical-only
timing view or on the slice's timing views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, WNS >= 0 | slice +42.1 ps; top +4.0 ps after its ECO (-21.6 ps on one endpoint before) | sign-off of slice 22e, top 16 and its ECO |
| hold at SS and FF | >= 0 | slice +8.7 ps (FF); top +4.8 ps (FF), also after its ECO | sign-off of slice 22e, top 16 and its ECO |
| clock pin slew at TT | <= 60 ps | slice 24.2 ps; top 43.8 ps | sign-off of slice 22e, top 16 and its ECO |
| port registers from the mean arrival | <= 44.4 ps (5%) | slice 34.5 ps; top 35.6 ps after its ECO | sign-off of slice 22e, top 16's ECO |
| slew at SS, TT, FF | <= 320 ps | slice none over; top none over after its ECO, worst 307.6 ps at SS (11 pins at SS before) | sign-off of slice 22e, top 16 and its ECO |
| routing | 0 markers | slice 4 on M4 at SRAM edges (router 9) on 22e, 0 on slice run 25 before its ECO; top 12 after its ECO, between rerouted and held nets (0 before) | sign-off of slice 22e and 25, top 16 and its ECO |
| replica rate | 1000 per mille | 1000 | bench workload in both sign-offs |
| first replica | <= 11 cycles | 11 | bench workload in both sign-offs |
| slice utilization | 52% | 56.8% routed | floorplan check on slice 22e |
| slice die area | <= 18,200 um2 | 18,196 um2 | sign-off of slice 22e |
| channels between slices | <= 12 um | 12.00, 12.00, 2.78 um | floorplan check on top 16 |
| SLVT share of cells | <= 28% | slice 15.2% of 27,811 cells; top 6.3% of 13,177; block 14.2% of 124,421 | floorplan check on slice 22e and top 16 |
| routing layers | slice M1-M5, top M1-M7 | slice on M2-M5; top on M2-M7 | slice 22e, top 16 |
| static IR drop | 1% slice, 2% top | slice 0.77% at 40.9 mW (22e); top 1.42% (VDD) and 1.52% (VSS) at 160.5 mW for the whole block (top 13). Top runs 15 and 16 counted the slices at 0 W in their sign-off, since `levels` found no passing run of the slice's own on its GDS, so their drop says nothing about the block | sign-off of slice 22e, top 13 |
| coverage | 90% lines and branches | slice 100% and 100%; top 100% and 100% | sign-off of slice 22e, top 16 |
| mutants | 85% of 30, 70% of 20 in control | slice 100%; top 100% | sign-off of slice 22e, top 16 |
| sign-off | SIGNOFF PASS at both levels | slice FAIL on routing alone (27 passed) on 22e; slice run 25 before its ECO FAIL on hold -12.6 ps, port skew 72.0 ps and 57 slew pins, routing clean (24 passed); top OPEN before its ECO (26 passed; open: slack, electrical, levels, record); after its ECO slack, electrical and clocks pass and routing fails (partial run) | slice 22e and 25, top 16 and its ECO |

## Own checks

| Check | Command | Last result |
|---|---|---|
| four-state reset, in mid-traffic too (R9) | `make fourstate` | passes (in `make ci` on commit 5eee67b, and in the release run) |
| scan shift through every chain | `tests/scan/run.sh rmr_slice`, `tests/scan/run.sh rmr_top` | slice: passes, 4 chains of 1,548 flops, 200 of 200 bits each, on run 22e's netlist and chain plan; top: passes, 16 chains through the slices and 4 of the top (576, 576, 577 on `clk`, 230 on `pclk`; top run 16 with slice run 22e's netlist and chain plan) |
| floorplan, scan and layer targets | `scripts/check_floorplan.py` | 1 failed: slice utilization 56.8% against 52 +- 3; channels 12.00, 12.00 and 2.78 um, keep-out, pin sides, layers, 20 of 20 chains traced, SLVT 14.2% of the block pass (slice run 22e with top run 16, 74 passed); slice run 25's global placement alone: 0 failed (its routed utilization is 56.8% as well) |
| flat timing across both levels | `scripts/flat_timing.sh` | fails on slice run 28 with top run 17, both before their ECOs and the top balanced on slice run 22e's views: setup -66.4 ps at SS (`scan_out[6]`), hold -36.4 ps at SS and -24.1 ps at FF between the levels (`runs/slice_26.rst`). Before: fails: setup -41.6 ps at SS (`scan_in[5]` into `u_slice1`: the slew that the top delivers at the slice pin slows the hold buffers behind it beyond what the slice's view holds); the worst path inside the top +60.2 ps; hold -3.3 ps at SS inside the top (`scan_in[17]`) and -2.3 ps at SS from a slice into the top; FF and TT pass (slice run 22e with top run 16 after its ECO, `runs/top_16.rst`) |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/`, `slice/`, and `common/` (clock gate, synchronizers, SRAM wrappers) |
| `tb/` | self-checking testbench (`rmr_tb`, twelve runs) and behavioural SRAM models |
| `model/` | Python reference model, case generator, and the Murphi protocol models |
| `tests/` | model tests, generated cases, and the four-state reset check |
| `constraints/` | one SDC per level, with the mode (`func`, `shift`) as a variable |
| `flow/` | OpenROAD-flow-scripts configurations and our floorplan, pin, grid and scan scripts |
| `signoff/` | sign-off configurations, with the specification's limits |
| `doc/` | specification, interface, design review, protocol models, flow |
| `runs/` | run table, run records, layout picture |

## Build and test

Required tools: the `signoff` command (the project's sign-off, required for
the test command and every sign-off claim), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with its built-in slang front end, Verilator, Icarus
Verilog, Python 3 with pytest, and rumur for `make model`.

The test command is `make ci` (run by `.ci/run`). It runs the model tests,
the four-state reset check, `signoff run --only
lock,design,bench,coverage,mutants` at the top and `--only
lock,design,bench,coverage` at the slice, the slice flow through global
placement with its checks and `signoff run --early`, and the top's synthesis
with `signoff run --early` on its netlist. It ends on a line `ci: N passed,
N failed`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make signoff` | both levels from RTL to GDS, `signoff` on each, and the own checks; fails unless every level gives SIGNOFF PASS and every own check passes (hours) |
| `make handoff` | each level's GDS, LEF, Liberty and SPEF per corner, netlist and each mode's SDC in `build/handoff/`, with a manifest (see `doc/integration.rst`) |
| `make bench` | the testbench through `signoff` at the top |
| `make model` | both Murphi models (outside CI, about 1.5 minutes) |
| `make fourstate` | Icarus four-state reset check of the RTL |
| `make slice-final`, `make top-final` | each level from RTL to GDS (`slice-place`, `-cts`, `-grt`, `-route` stop earlier) |
| `make slice-eco`, `make top-eco` | the ECO stage on a level's routed database; the level's views, sign-off and hand-off take its result |
| `make pin-plan` | `doc/pin_plan.rst` from both final databases |
| `make slice-views`, `make top-views` | a level's LEF and one Liberty view per corner, each corner in its own session |

`build/` holds every result; it may be a link to a cache folder. Every result
is rebuilt from the committed files.

## Open

Nothing is signed off. Each failing sign-off item stands in
`signoff/pending` with its figure and cause.

- Slice routing: every marker of slice run 22e (4) and of slice run 25's
  ECO routes (4 to 8) was an M4 spacing or end-of-line marker against a
  header store SRAM's obstruction just outside its pin edge, where a net
  comes off an M5 track too close to the edge. Slice run 28 bars V4 in a
  0.2 um strip outside those edges and routed with one marker, a V4 of a
  header store pin's own access cutting into the strip; the strips now
  leave each pin open (commit 3b396a3, not yet routed). Run 28's first
  ECO pass, with the routed wires kept, left 12 markers in sign-off: the
  router put 7 V4 vias into the strips where it ran out of room near the
  column's north corners, and M4 markers against the SRAMs came back
  beside them. The strips do not remove the cause, the crowding
  at those corners once the ECO adds its repair buffers.
- Slice timing (run 28): before the ECO setup -7.5 ps, hold -8.6 ps at
  FF, port skew 66.2 ps (the in-flight line's gate, delayed on placement
  parasitics, arrives 66 ps late routed, since its clock runs round the
  header store column) and 41 slew pins. The first ECO pass mended port
  skew, clock slew and slew, and left setup -54.2 ps at the enable of a
  delayed skid clock gate and hold -13.2 ps at FF in the skid's head
  entry; the second pass, which repairs setup with a 40 ps margin, was not
  run.
- Slice utilization 56.3% (run 28's routed database before its ECO)
  against 52 +- 3. The gate chains cut the hold buffers after the tree from
  3,719 to 2,407; about 3,250 hold buffers (BUFx2), the clock tree of
  BUFx24 and other repair buffers remain. The skid's head entry still
  arrives 30 to 39 ps after the other registers on long leaf wires, and
  its shift paths take most of the rest; the HB delay cells (barred by the
  platform's `*xp*` pattern) and a tighter leaf clustering there are the
  measures to try.
- Top run 17 (rebudgeted constraints, on slice run 22e's views) routes
  clean and misses setup by 6.0 ps on one endpoint and slew on one pin
  before its ECO, which has not run; the top is to be built again on the
  final slice's views.
- Top routing after its ECO: 12 markers (corner spacing on M2 to M4,
  end-of-line on M4), each between one of the 16 nets that the ECO
  reroutes and a held net, since the detailed router does not check those
  rules against the special wiring that holds the other nets. Rerouting
  the 9 held nets in them gave 25, and keeping the nets around the
  changed ones routable made the router too slow (a halo of 2 um: over 9
  minutes into its first pass at 10 GB, stopped); the ECO's timing and
  slew repair hold (setup
  +4.0 ps, hold +4.8 ps, no slew pin). Before its ECO, top run 16 met
  routing and missed setup by 21.6 ps and slew on 11 pins.
- Flat timing on slice run 22e with top run 16 after its ECO fails (see
  Own checks). The slice's budgets are rebudgeted from it (rst, release
  lanes, pipe edge, scan ports) but not yet timed flat again. The scan
  ports stay open: the top cannot give them less than 300 ps in the
  functional mode (sign-off's SDC check), its wires took up to 257 ps, and
  the slice's scan paths allow 440 ps; faster scan wires at the top or
  chain ends nearer the spine edge are the fix to try. The main term of
  the worst miss is the slew at a slice pin: the slice's view times its
  inputs from a sharp edge, while the top delivers about 264 ps at
  `u_slice1`'s `scan_in[1]`. The budget tables (`doc/budgets.rst`) still
  show release 1.0's flat arrivals.
- The release's M8 and M9 straps stood 0.4 um apart, under the kit's 1 um
  spacing for wide metal (M8.S.8, M9.S.8); sign-off does not judge that
  rule. The new mesh keeps 1 um.
- At the top, sign-off takes the slices' power from a full run of the
  slice's own that judged the same GDS. Where `levels` finds none, it counts
  the slices at 0 W without a failure of its own: top runs 14 to 16 read
  about 2.4 mW and under 0.7% of drop so. Top run 13's 1.42% and 1.52% remain the last drop figures
  of the whole block.
- `levels` at the top waits for the slice's pass, and `record` for a
  passing run of each level.
- No `make signoff` run has been made since release 1.0. With two ECO
  passes at the slice, its detailed routes of 40 to 80 minutes each and
  the top after it, the whole run takes longer than one working session.
- The tbl_done bound of 12 cycles is checked at APB, exact only to one
  `pclk` period.
