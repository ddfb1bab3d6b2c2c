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
stand as follows. The slice (slice run 22, commit ab5970e) meets setup and
hold in both modes at every corner, the static drop, DRC, LVS, equivalence,
bench, gate simulation, coverage and mutants. It gives SIGNOFF FAIL on two
router markers at one SRAM pin, and SIGNOFF OPEN (26 passed) once that net
is routed again by hand (run 22b, not rebuilt by `make`); it misses port
skew (55.9 to 61.7 ps against 44.4) and the slew limit (21 pins at SS). The top (top run 13,
commit 9ac8349, on release 1.0's slice views) gives SIGNOFF OPEN: it meets
the static drop with its new mesh and passes DRC, LVS and the rest, and
misses setup by 35.6 ps and hold by 15.2 ps on two scan inputs, clock pin
slew (129.5 ps on 6 spine register clock pins against 60 ps) and the slew
limit (30 pins at SS); `levels` stays open while the slice is not signed
off. Every miss is listed below and in `signoff/pending`.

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
  tree, against 220 to 244 ps at sign-off in release 1.0. Only the tree
  step has run with it (top run 13b).
- The ECO runs twice on each level (run through `make slice-eco` for the
  first time in slice run 22), gives registers far from any leaf a leaf of
  their own, and buffers nets over 150 um.
- `doc/integration.rst`, section Flat timing against the timing abstract,
  explains every difference over 5 ps between flat timing and the slice's
  timing view on release 1.0, with margins per interface, and `make
  top-views` writes the top's view without a driving cell.
- `scripts/flat_timing.sh` takes the slice's views from
  `build/flow/rmr_slice/views` by default, as the release's flat timing
  needed by hand.

## Targets and results

Figures are from the latest runs of each level: slice run 22 (commit
ab5970e) and top run 13 (commit 9ac8349, on release 1.0's slice views).
Neither is a `make signoff` run; the release run's figures are in the
release section above and in `runs/release_1.rst`. Figures that rest on the
SRAMs' typical-only timing view or on the slice's timing views are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, WNS >= 0 | slice +15.5 ps (passes); top -35.6 ps, 2 endpoints, `scan_in[14]` into a slice's scan input (func mode) | sign-off of slice 22, top 13 |
| hold at SS and FF | >= 0 | slice +3.6 ps at FF (passes); top -15.2 ps (SS), -4.1 ps (FF), 1 endpoint, `scan_in[17]` into the ingress's first scan flop | sign-off of slice 22, top 13 |
| clock pin slew at TT | <= 60 ps | slice passes; top 129.5 ps on `u_spine/pkt_valid[3]`, 6 of 1,975 pins over | sign-off of slice 22, top 13 |
| port registers from the mean arrival | <= 44.4 ps (5%) | slice 55.9 ps at SS, 60.2 at TT, 61.7 at FF, 161 of 1,000 (the skid and the in-flight line's chain end); top passes | sign-off of slice 22, top 13 |
| slew at SS, TT, FF | <= 320 ps | slice 21, 10 and 11 pins over, worst 373.4 ps in the skid; top 30 pins over at SS, worst 419.5 ps in the table control | sign-off of slice 22, top 13 |
| routing | 0 markers | slice 2 markers at one SRAM pin (0 in run 22b, routed again by hand); top 0 | sign-off of slice 22 and 22b, top 13 |
| replica rate | 1000 per mille | 1000 | bench workload in both sign-offs |
| first replica | <= 11 cycles | 11 | bench workload in both sign-offs |
| slice utilization | 52% | 56.5% routed | floorplan check on slice 22 |
| slice die area | <= 18,200 um2 | 18,196 um2 | sign-off of slice 22 |
| channels between slices | <= 12 um | 12.00, 12.00, 2.78 um | floorplan check on top 13 |
| SLVT share of cells | <= 28% | slice 15.4% of 27,445 cells; top 6.5% of 12,659; block 14.5% of 122,439 | floorplan check on slice 22 and top 13 |
| routing layers | slice M1-M5, top M1-M7 | slice on M2-M5; top on M2-M7 | slice 22, top 13 |
| static IR drop | 1% slice, 2% top | slice 0.72% (VDD) and 0.76% (VSS) at 40.9 mW; top 1.42% and 1.52% at 160.5 mW for the whole block | sign-off of slice 22, top 13 |
| coverage | 90% lines and branches | slice 100% and 100%; top 100% and 100% | sign-off of slice 22, top 13 |
| mutants | 85% of 30, 70% of 20 in control | slice 100%; top 100% | sign-off of slice 22, top 13 |
| sign-off | SIGNOFF PASS at both levels | slice FAIL (routing), OPEN in run 22b (clocks, electrical, record); top OPEN | slice 22 and 22b, top 13 |

## Own checks

| Check | Command | Last result |
|---|---|---|
| four-state reset, in mid-traffic too (R9) | `make fourstate` | passes (in `make ci` on commit 5eee67b, and in the release run) |
| scan shift through every chain | `tests/scan/run.sh rmr_slice`, `tests/scan/run.sh rmr_top` | slice: passes, 4 chains of 1,548 flops, 200 of 200 bits each (slice run 22); top: passes, 16 chains through the slices (1,509 flops) and 4 of the top (576, 576, 577 on `clk`, 230 on `pclk`) (release run; not run on top run 13) |
| floorplan, scan and layer targets | `scripts/check_floorplan.py` | 1 failed: slice utilization 56.5% against 52 +- 3; channels 12.00, 12.00 and 2.78 um, keep-out, pin sides, layers, 20 of 20 chains traced, SLVT 14.5% of the block pass (slice run 22 with top run 13) |
| flat timing across both levels | `scripts/flat_timing.sh` | fails: setup -51.2 ps at SS, hold -55.6 ps at SS and -0.3 ps at FF; the abstract comparison needed the slice's views given by hand (release run, see above; not run on slice run 22, whose views were not written) |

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

- Slice port skew: 55.9 ps (SS) to 61.7 ps (FF) against 44.4 ps on 161 of
  1,000 port registers (slice run 22). The skid's first entry now runs on
  the free clock, but the whole skid, at the pipe edge and farthest from
  the clock pin, arrives about 35 ps after the mean on routed wires, and
  the end of the in-flight line's scan chain drives `scan_out[3]` from its
  gated branch. Next step: an ECO step, on the extracted database, that
  moves late port registers to an earlier leaf or feeds their leaf buffers
  from one level up. Balancing the clock gates at the global route step
  was tried on slice run 21 and dropped: the gated branches are wire-bound
  and the free tree buffer-bound, so a balance at SS came apart at FF
  (`runs/slice_21.rst`).
- Slice routing: two markers between `u_tables/read_word[7]` and an SRAM
  pin on M4 after the ECO (slice run 22). Routing that net again on the
  routed database stopped with `DRT-1231` on a pin that the wires around
  it left without access; with that pin's net routed again as well, the
  slice routes clean and signs off OPEN (run 22b, by hand,
  `runs/slice_22.rst`). The ECO does not do this yet.
- Slice slew: 21 pins over 320 ps at SS, 10 at TT and 11 at FF, worst
  373.4 ps in the skid (slice run 22, after both ECO passes).
- Slice utilization 56.5% against 52 +- 3 (slice run 22). About 2,361 hold
  buffers go in at the tree step on placement parasitics, on which the
  gated branches read early; on global routes they read late at FF, so many
  of those buffers answer a skew that routing reverses. The clock tree is
  built of BUFx24 (263 um2 of 4,598). Hold repair after global routing
  only, and a tree of smaller buffers, are the two measures to try.
- Top clock pin slew: 129.5 ps at TT on 6 of the spine's register clock
  pins against 60 ps (top run 13).
- Top setup and hold on scan inputs: `scan_in[14]` reaches a slice with a
  231 ps slew and misses setup by 35.6 ps in func mode; `scan_in[17]`
  misses hold by 15.2 ps into the ingress's first scan flop (top run 13).
- Top slew: 30 pins over 320 ps at SS, worst 419.5 ps in the table
  control; the M8 straps couple onto the M7 wires below (19 pins without
  the mesh). A mesh with M8 at 12.5 um read 1.53% and 1.65% of drop with
  23 slew pins on top run 12's routing, the fallback if repair cannot
  close them.
- The top's ECO is meant for the last three items. On top run 13 its
  first pass repaired them on placement estimates (two new leaves, nine
  stronger clock gates, 75 buffers for slew and long wires, setup +23.7 ps
  and hold +10.0 ps with 420 hold buffers), but its incremental global
  route ran on one thread for over 110 minutes and was stopped. A fresh
  global route after legalization is the next thing to try, since the ECO
  removes every signal wire anyway. `make signoff` takes the top without
  its ECO.
- The release's M8 and M9 straps stood 0.4 um apart, under the kit's 1 um
  spacing for wide metal (M8.S.8, M9.S.8); sign-off does not judge that
  rule. The new mesh keeps 1 um.
- At the top, sign-off takes the slices' power from the slice's own
  sign-off report in the folder beside its own `--out`. A top run with its
  `--out` elsewhere counts the slices at 0 W and says nothing (0.77% read
  so, against 1.42%). `make signoff` keeps both reports side by side.
- The top's hold across the levels: its delay chain balances the two
  directions, but the slices' port registers and the top's interface
  registers still spread too far for a common window, so 2,512 hold
  buffers go in at the tree (top run 13).
- Flat timing has not been run on the merge register's slice; on release
  1.0 it failed (above). The slice's port budgets have not been changed
  from flat timing; the budget tables (`doc/budgets.rst`) show the flat
  arrivals against them, and `doc/integration.rst` gives the causes of the
  differences between flat timing and the timing view.
- `levels` at the top waits for the slice's pass, and `record` for a
  passing run of each level.
- The tbl_done bound of 12 cycles is checked at APB, exact only to one
  `pclk` period.
