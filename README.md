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
  edges at the column's north corners (SIGNOFF FAIL, 27 passed). The
  floorplan of commit 035870b (slice run 25, `runs/slice_25.rst`) moves
  the column 2.16 um south and keeps a cell-free strip beside the pin
  edges below those corners: its detailed route ended with 0 markers
  (runs 22 and 23: 1 and 2) and its sign-off before any ECO passes
  routing, DRC, LVS, IR and the rest, and fails on what the ECO mends
  (hold -12.6 ps at FF, port skew 72.0 ps, 57 slew pins). The first ECO
  pass's route afresh of every net brought markers back at the north-east
  corner (4, then 8) and was stopped. Utilization stays at 56.8% against
  52 +- 3.
- Top, top run 16 (`runs/top_16.rst`, on slice run 22e's views). Its
  local ECO (`make top-eco`) now routes only the changed nets with every
  other wire held: setup +4.0 ps and hold +4.8 ps in both modes at every
  corner, no slew pin, clocks pass (before the ECO: setup -21.6 ps, 11
  slew pins). Routing fails on 12 markers between rerouted and held nets,
  which the router does not check. Levels waits for the slice. `make
  signoff` takes the top's ECO again.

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
- `scripts/flat_timing.sh` takes the slice's views from
  `build/flow/rmr_slice/views` by default, as the release's flat timing
  needed by hand.

## Targets and results

Figures are from the latest runs of each level: slice run 22e (the second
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
| flat timing across both levels | `scripts/flat_timing.sh` | fails: setup -41.6 ps at SS (`scan_in[5]` into `u_slice1`: the slew that the top delivers at the slice pin slows the hold buffers behind it beyond what the slice's view holds); the worst path inside the top +60.2 ps; hold -3.3 ps at SS inside the top (`scan_in[17]`) and -2.3 ps at SS from a slice into the top; FF and TT pass (slice run 22e with top run 16 after its ECO, `runs/top_16.rst`) |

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

- Slice routing: 4 M4 markers in sign-off at the pin edges of the header
  store SRAMs (slice run 22e), where passing nets come off M5 tracks 0.038
  to 0.086 um from the SRAM's edge and the via's M4 stands inside M4's
  0.072 um wide-metal spacing to the SRAM obstruction, all at the column's
  north corners. Six trials of routing them again, a V4 keep-out (run 23)
  and a route of only the marked nets with every other wire held (7
  markers) did not clear them. The floorplan of slice run 25 (column 2.16
  um lower, cell-free strips below the north corners) routed with 0
  markers and passes routing in sign-off before its ECO, but the first
  ECO pass's route afresh of every net left 4 at the north-east corner,
  two on nets that its slew repair added, and its second attempt stood at
  8 when it was stopped (`runs/slice_25.rst`). Run 25 still needs its ECO
  for hold (-12.6 ps at FF), port skew (72.0 ps) and slew (57 pins); an
  ECO route that keeps the base wiring is the next thing to try.
- Slice utilization 56.8% against 52 +- 3 (slice run 22e). Of about 9,960
  um2 of cells and macros in a core of 17,603 um2, hold buffers take about
  300 um2 (4,054 BUFx2 in run 22b, 2,361 of them from the tree step, where
  placement parasitics read the gated branches early), the clock tree 267
  um2 and the other repair buffers 133 um2. The HB delay cells (barred by
  the platform's `*xp*` pattern) would need half the area a hold fix; they
  and hold repair after global routing only are the measures to try, from
  the tree step.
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
  Own checks), and the one rebudget of the slice's ports from it is not
  done. The main term is the slew at a slice pin: the slice's view times
  its inputs from a sharp edge, while the top delivers about 264 ps at
  `u_slice1`'s `scan_in[1]`, which slows the hold buffers behind the pin.
  A slew target at the slice pins in the top, or views written with the
  slew that the top delivers, is the fix to try. The budget tables
  (`doc/budgets.rst`) still show release 1.0's flat arrivals.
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
