# Embroidery-RMR

Embroidery-RMR is the multicast replica metadata regenerator in the egress of
a 64-port switch. The queue manager hands it one packet per cycle (a 64-bit
descriptor and a 240-bit restored header), and the block sends one 304-bit
replica per cycle to each of four egress pipes, one for every live port of
the packet's multicast group, with per-port header overrides merged in. It is
built in ASAP7 at 1.125 GHz as a top level (`rmr_top`) that holds four copies
of a hardened slice partition (`rmr_slice`, two of them mirrored), 24 SRAM
macros in all.

![Routed top level, top run 12](runs/top_route.png)

The routed top of release 1.0 (top run 12, drawn by `flow/picture.py`):
four slices (orange) with the spine channel between the west and east
pairs, the top's registers (green) in the north strip and along the spine,
filler and the rest of the cells in blue, and the keep-out at the
north-east corner (pink). `runs/slice_route.png` shows the routed slice
of slice run 22 (its ECO result with the marked net routed again): the
SRAMs in orange, the registers in green, the spine edge on the west and
the pipe edge on the east.

**Status: not signed off.** Only SIGNOFF PASS is signed off, and neither
level has it. Release 1.0 is the design as the `make signoff` run of
commit c32b227 left it (section Release 1.0). Main has moved on since, and
its latest runs, which are development runs and not a `make signoff` run,
stand as follows.

- Slice, commit ab5970e. Run 22 meets setup and hold in both modes at every
  corner, the static drop, DRC, LVS, equivalence, bench, gate simulation,
  coverage and mutants; with two nets routed again by hand (run 22b) it
  gives SIGNOFF OPEN (26 passed), open on port skew (55.9 to 61.7 ps against
  44.4), slew (21 pins at SS) and record. Run 22c, the reworked ECO on run
  22's routed database (`runs/slice_22c.rst`), routes clean by script and
  brings port skew within the limit at SS (44.7 ps at TT and 45.9 ps at FF,
  one chain head over), but its repair, blind to the nets of its own new
  cells, left setup at -237.6 ps and 52 slew pins: SIGNOFF FAIL (25
  passed). Run 22d, with the edited nets on global-route estimates, after
  one ECO pass and a sign-off of the timing and routing groups only: setup
  +36.2 ps at SS, port skew 32.8 ps at most (both met at every corner),
  routing passes; left are hold -7.1 ps at FF on 14 shift paths inside the
  skid and one slew pin, which the second pass that did not run repairs.
- Top, top run 14 (`runs/top_14.rst`, on run 22b's slice views, with a clock
  buffer at each slice pin): DRC, LVS, routing and the clocks check pass;
  hold into the slices misses by 57.2 ps at FF, output setup by 114.5 ps
  at SS on a slice's scan output, and 44 pins exceed the slew limit. Its
  verdict is SIGNOFF FAIL (25 passed) only because its pending row for the
  clocks had nothing left under it; the row is removed.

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
  (`flow/rmr_top/cts_post.tcl`): about 26 ps of slew at the pins after the
  tree, against 220 to 244 ps at sign-off in release 1.0 (top run 13b, the
  tree step alone). In a full run (top run 14, `runs/top_14.rst`, on slice
  run 22b's views) the top's clocks check passes. Its hold into the slices
  at FF misses by 57.2 ps: the slice clock stages are wire-bound while the
  top's delay chain is cell-bound, and the tree step read the slice pins
  142 ps early at SS.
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
- `doc/integration.rst`, section Flat timing against the timing abstract,
  explains every difference over 5 ps between flat timing and the slice's
  timing view on release 1.0, with margins per interface, and `make
  top-views` writes the top's view without a driving cell.
- `scripts/flat_timing.sh` takes the slice's views from
  `build/flow/rmr_slice/views` by default, as the release's flat timing
  needed by hand.

## Targets and results

Figures are from the latest runs of each level: slice runs 22 and 22b
(commit ab5970e, run 22's own ECO), 22c and 22d (the reworked ECO on run
22's routed database; 22d one pass, partial sign-off), and top run 14 (on run 22b's slice views). None is a
`make signoff` run; the release run's figures are in the release section
above and in `runs/release_1.rst`. Figures that rest on the SRAMs'
typical-only timing view or on the slice's timing views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, WNS >= 0 | slice +36.2 ps (22d, one ECO pass; passes), +15.5 ps (22, 22b), -237.6 ps (22c, behind wire buffers its repair placed blind); top -114.5 ps on a slice's scan output to `scan_out[15]`, -65.3 ps from `rst_q` into a slice | sign-off of slice 22, 22c, 22d, top 14 |
| hold at SS and FF | >= 0 | slice -7.1 ps at FF on 14 shift paths (22d, one pass), +3.6 ps (22), +7.4 ps (22c); top -57.2 ps at FF into the slices, 48 endpoints | sign-off of slice 22, 22c, top 14 |
| clock pin slew at TT | <= 60 ps | slice 24.3 ps; top 39.2 ps | sign-off of slice 22c, top 14 |
| port registers from the mean arrival | <= 44.4 ps (5%) | slice 32.8 ps at most, every corner (22d, passes); 55.9 to 61.7 ps, 161 of 1,000 (22); 45.9 ps on one chain head (22c); top 17.5 ps | sign-off of slice 22, 22c, 22d, top 14 |
| slew at SS, TT, FF | <= 320 ps | slice 1 pin at SS, 365 ps (22d), 21 (22), 52 (22c); top 44 pins at SS, worst 576 ps at hold buffers | sign-off of slice 22, 22c, top 14 |
| routing | 0 markers | slice 0 (22b by hand, 22c and 22d by script; in 22d the router itself left 3 markers at an SRAM edge that sign-off does not find); top 0 | sign-off of slice 22b, 22c, 22d, top 14 |
| replica rate | 1000 per mille | 1000 | bench workload in both sign-offs |
| first replica | <= 11 cycles | 11 | bench workload in both sign-offs |
| slice utilization | 52% | 56.6% routed (56.7% in 22d) | floorplan check on slice 22c |
| slice die area | <= 18,200 um2 | 18,196 um2 | sign-off of slice 22c |
| channels between slices | <= 12 um | 12.00, 12.00, 2.78 um | floorplan check on top 14 |
| SLVT share of cells | <= 28% | slice 15.6% of 27,586 cells; top 6.5% of 13,016; block 14.7% of 123,360 | floorplan check on slice 22c and top 14 |
| routing layers | slice M1-M5, top M1-M7 | slice on M2-M5; top on M2-M7 | slice 22c, top 14 |
| static IR drop | 1% slice, 2% top | slice 0.78% at 40.9 mW (22c); top 1.42% (VDD) and 1.52% (VSS) at 160.5 mW for the whole block (top 13). Top run 14's sign-off counted the slices at 0 W (2.4 mW in all), since `levels` found no run of the slice's own on its GDS, so its 0.62% says nothing about the block | sign-off of slice 22c, top 13 |
| coverage | 90% lines and branches | slice 100% and 100%; top 100% and 100% | sign-off of slice 22c, top 14 |
| mutants | 85% of 30, 70% of 20 in control | slice 100%; top 100% | sign-off of slice 22c, top 14 |
| sign-off | SIGNOFF PASS at both levels | slice OPEN (22b), FAIL on setup (22c), hold and one slew pin left after one ECO pass (22d, partial); top FAIL only on its stale clocks row, otherwise OPEN | slice 22b, 22c, top 14 |

## Own checks

| Check | Command | Last result |
|---|---|---|
| four-state reset, in mid-traffic too (R9) | `make fourstate` | passes (in `make ci` on commit 5eee67b, and in the release run) |
| scan shift through every chain | `tests/scan/run.sh rmr_slice`, `tests/scan/run.sh rmr_top` | slice: passes, 4 chains of 1,548 flops, 200 of 200 bits each, with the chain plan that run 22c's ECO wrote again (slice run 22c); top: passes, 16 chains through the slices and 4 of the top (top run 14 with slice run 22b) |
| floorplan, scan and layer targets | `scripts/check_floorplan.py` | 1 failed: slice utilization 56.6% against 52 +- 3; channels 12.00, 12.00 and 2.78 um, keep-out, pin sides, layers, 20 of 20 chains traced, SLVT 14.7% of the block pass (slice run 22c with top run 14) |
| flat timing across both levels | `scripts/flat_timing.sh` | fails: setup -135.8 ps at SS (the top's reset into a slice), hold -55.7 ps at FF (the top into a slice) and -17.0 ps at TT (inside the top); the FF hold agrees with the top's own timing on the slice's views within 1.5 ps (slice run 22b with top run 14, `runs/top_14.rst`) |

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
| `make slice-eco`, `make top-eco` | the ECO stage on a level's routed database; the slice's views, sign-off and hand-off take its result |
| `make pin-plan` | `doc/pin_plan.rst` from both final databases |
| `make slice-views`, `make top-views` | a level's LEF and one Liberty view per corner, each corner in its own session |

`build/` holds every result; it may be a link to a cache folder. Every result
is rebuilt from the committed files.

## Open

Nothing is signed off. Each failing sign-off item stands in
`signoff/pending` with its figure and cause.

- Slice hold and slew after one pass of the reworked ECO (run 22d,
  `runs/slice_22c.rst`): hold -7.1 ps at FF and -5.2 ps at TT on 14 shift
  paths inside the skid's first entry, and one pin at 365 ps, a clock gate
  enable. Setup (+36.2 ps at SS) and port skew (32.8 ps) are met. The second
  pass, which repairs on the first pass's extracted result, and a full
  sign-off are the next run. Before that, run 22c's ECO, whose repair timed
  the nets of its new cells as bare pins, missed setup by 237.6 ps.
- Slice routing: in run 22d the router left 3 markers against the west
  edge of the header store SRAM after all four attempts, since each attempt
  routes the marked nets on the same guides; sign-off's routing check
  passes on that result.
- Slice utilization 56.6% against 52 +- 3 (slice run 22c). Of 9,960 um2 of
  cells and macros in a core of 17,603 um2, hold buffers take about 300 um2
  (4,054 BUFx2 in run 22b, 2,361 of them from the tree step, where placement
  parasitics read the gated branches early), the clock tree 267 um2 and
  the other repair buffers 133 um2. The HB delay cells (barred by the
  platform's `*xp*` pattern) would need half the area a hold fix; they and
  hold repair after global routing only are the measures to try, from the
  tree step.
- Top hold into the slices at FF: -57.2 ps on 48 endpoints (top run 14).
  The slice clock stages are long wires (142 and 152 ps at SS, 113 and 125
  ps at FF) and the top's 12 delay buffers are cells, so the two sides
  scale apart between the corners, and the tree step read the slice pins
  at 208.4 ps where sign-off reads 350.7 ps at SS. Repeaters on the slice
  clock wires and a balance read on global routes are the next step.
- Top setup: -114.5 ps at SS from `u_slice3`'s `scan_out[3]` to
  `scan_out[15]` (slice run 22b's chain end on the in-flight line's gated
  branch, which the slice's ECO now moves) and -65.3 ps from `rst_q` into
  `u_slice1/rst` (top run 14).
- Top slew: 44 pins over 320 ps at SS, worst 576 ps at hold buffers on long
  wires (top run 14, no ECO).
- The top's ECO: its incremental global route did not end (top run 13),
  so it now routes globally afresh in a second session; on top run 13 that
  global route ended with 6 overflows, left to the detailed router, but the
  pass was stopped in its detailed route, which reroutes every net (about
  85 minutes at 6 threads). Routing only the changed nets at the top is
  still to be tried. `make signoff` takes the top without its ECO.
- The release's M8 and M9 straps stood 0.4 um apart, under the kit's 1 um
  spacing for wide metal (M8.S.8, M9.S.8); sign-off does not judge that
  rule. The new mesh keeps 1 um.
- At the top, sign-off takes the slices' power from a run of the slice's
  own that judged the same GDS. Where `levels` finds none, it counts the
  slices at 0 W without a failure of its own: top run 14 read 2.4 mW and
  0.62% of drop so. Top run 13's 1.42% and 1.52% remain the last drop
  figures of the whole block.
- Flat timing and the one rebudget of the slice's ports from it have not
  been done on final data; the budget
  tables (`doc/budgets.rst`) show release 1.0's flat arrivals against the
  budgets, and `doc/integration.rst` gives the causes of the differences
  between flat timing and the timing view.
- `levels` at the top waits for the slice's pass, and `record` for a
  passing run of each level.
- The tbl_done bound of 12 cycles is checked at APB, exact only to one
  `pclk` period.
