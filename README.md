# Embroidery-RMR

Embroidery-RMR is the multicast replica metadata regenerator in the egress of
a 64-port switch. The queue manager hands it one packet per cycle (a 64-bit
descriptor and a 240-bit restored header), and the block sends one 304-bit
replica per cycle to each of four egress pipes, one for every live port of
the packet's multicast group, with per-port header overrides merged in. It is
built in ASAP7 at 1.125 GHz as a top level (`rmr_top`) that holds four copies
of a hardened slice partition (`rmr_slice`, two of them mirrored), 24 SRAM
macros in all.

![Routed top level, run top 6](runs/top_route.png)

The routed top of the first full pass (run top 6): four slices with the
spine channel between the west and east pairs, the top's logic in the north
strip, the replica port buffers in the side strips, and the keep-out at the
north-east corner. The routed slice of this pass (run slice 14c, drawn by
`flow/picture.py`) is in `runs/slice_route.png`: the header store as the one
full-height column with its cell-free channels in pink, the other SRAMs on a
shelf along the north edge, flops in green and filler in blue. The south
fifth of the slice holds little but filler (see Open).

**Status: not signed off.** No level gives SIGNOFF PASS, and no `make
signoff` run from a clean checkout has completed, so there is no release.
The RTL is the freeze (a17a179) with two timing changes of this pass: the
slice registers every spine input but `rst` at its pins (commit 919a80f,
first replica 10 cycles of 11), and the merge keeps its own copy of the line
select for the header store's high half (5baef65). Flat timing of the second
pass (top run 7 on slice run 9f) had shown that the spine's data reached the
slices over a window of 454 ps, wider than any unregistered input could
hold. With the pin registers, the top after its tree meets setup by 26.9 ps
with 309 hold buffers in place of 2,075 (top run 10), and its global route
ends without overflow (10b). The slice with the pin registers routes to 0
violations and passes LVS, DRC and routing (slice run 14b), but misses setup by
121.2 ps before its ECO and by 102.1 ps after it (runs 14b and 14c), in the
skid's parity bits. The figures below come
from development runs of the flow as committed in this pass (slice runs 14b
and 14c on commit 3f13da5, top run 10b on 800ca19; the records name each
run's changes); the open items are listed below and in `signoff/pending`.

## Targets and results

Figures are from the runs named in the last column (table and records in
`runs/`); they come from development builds of the committed flow, not from
one `make signoff` run. Figures that rest on the SRAMs' typical-only timing
view or on the slice's timing views are estimates. Slice run 14b is the
routed database before its ECO and 14c its ECO, signed off for timing only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, WNS >= 0 | slice -102.1 ps after the ECO (-121.2 ps before it), override read data into the skid's parity bits, 225 endpoints; top +26.9 ps after the tree, -2.4 ps at global route after repair, on interim slice views | sign-off of slice 14c and 14b; top 10 and 10b |
| hold at SS and FF | >= 0 | slice passes after the ECO (-6.0 ps at FF before it); top +2.9 ps after the tree, and at global route its repair stopped at -106.9 ps on a slice's `live_mask` pin, where the slices ask for the top's data 40 ps after their clock | slice 14c, 14b; top 10, 10b |
| clock pin slew at TT | <= 60 ps | slice 105.1 ps on one skid flop, every other pin within | slice 14b |
| port registers from the mean arrival | <= 44.4 ps (5%) | slice 69.1 ps at SS (71.5 TT, 71.9 FF) after the ECO, the skid's first entry, 28 of 997 | slice 14c |
| replica rate | 1000 per mille | 1000 | bench workload, CI of 3f13da5 |
| first replica | <= 11 cycles | 10 | bench workload, CI of 3f13da5 |
| slice utilization | 52% | 53.0% placed, 56.2% routed | slice 14b |
| slice die area | <= 18,200 um2 | 18,195.8 um2 | slice 9e (outline unchanged) |
| channels between slices | <= 12 um | 12.00, 12.00, 2.78 um | top 6 to top 10 (same floorplan) |
| SLVT share of cells | <= 28% | slice 18.7% of 27,265 cells, routed | slice 14b |
| routing layers | slice M1-M5, top M1-M7 | slice on M2-M5, 0 global-route overflows and 0 router markers; top 0 global-route overflows | slice 14b; top 10b |
| static IR drop | 1% slice, 2% top | slice 2.13% (VDD) and 1.28% (VSS), worst at the shelf's foot under the group head; 0.84% at 38.3 mW in run 9f | sign-off of slice 14b and 9f |
| coverage | 90% lines and branches | passes at both levels | CI of 3f13da5 |
| mutants | 85% of 30, 70% of 20 in control | 50 of 51 caught at the top, one equivalent | `signoff run --only mutants` at the top on the RTL of 919a80f |
| sign-off | SIGNOFF PASS at both levels | slice FAIL before its ECO (24 passed; IR fails, slack, clocks, electrical and record open, with LVS, DRC, routing and equivalence passing); after the ECO slack, clocks and electrical stay open (timing-only run); top not routed on the current slice | slice 14b, 14c; top 10b |

## Own checks

| Check | Command | Last result |
|---|---|---|
| four-state reset, in mid-traffic too (R9) | `make fourstate` | passes on the RTL of 919a80f (CI of 3f13da5) |
| scan shift through every chain | `tests/scan/run.sh rmr_slice`, `tests/scan/run.sh rmr_top` | passed on the slice after its ECO in slice run 9e (4 chains of 1,410 flops, 200 of 200 bits each); not rerun on slice run 14b, whose pin registers lengthen the chains, nor on any top since run 6 |
| floorplan, scan and layer targets | `scripts/check_floorplan.py` | routed slice 14b before its ECO: 1 failed, utilization 56.2% against 52 +- 3; every other check passes, with 4 chains of 1,509 flops traced and SLVT at 18.7% of cells; top placement of run 7: 0 failed |
| flat timing across both levels | `scripts/flat_timing.sh` | fails on top run 7 and slice run 9f, with the top's SPEF extracted again under new net names: setup -103.8 ps at SS on the spine into the input buffer's parity, hold -7.2 ps at FF; this led to the pin registers, and it has not been run on a routed top since |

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

This pass leaves these open. Each failing sign-off item stands in
`signoff/pending` with its figure and cause.

- The slice misses setup by 102.1 ps after its ECO (slice run 14c; 121.2 ps
  and 504 endpoints before it), from the override's read data into the skid
  entries' parity bits, on 225 endpoints; the worst path no longer starts at
  the merge's line select as in run 9f. Moving the skid's far-fed clock
  gates next to their registers (run 14b) also took away the late clock
  that these paths had been borrowing.
- The slice's clocks miss port skew at every corner (69.1 to 71.9 ps on the
  skid's first entry, against 44.4, after the ECO), clock pin slew on one
  skid flop (105.1 ps at TT before the ECO), and 28 pins miss the slew limit
  at SS after the ECO (runs 14b, 14c).
- The slice's static IR drop rose to 2.13% on VDD (1% allowed) in run 14b,
  from 0.84% in run 9f. The worst point is a clock buffer at the shelf's
  foot under the group head, which the wider walker pocket moved 2.16 um
  east; the grid there has not yet been checked against the new macro
  position.
- Global placement at a density of 0.60 leaves the south fifth of the slice
  nearly empty (about 300 of 24,000 cells below y = 20 um), so the cells and
  hold buffers crowd the shelf's foot, where global routing is tightest
  (runs 10 to 14). A placement at 0.45 (slice run 15) spread them and
  routed globally without overflow, but setup on the global route fell to
  -357.4 ps in the skid, so the density stays 0.60 and the crowding needs a
  floorplan answer.
- Hold buffers: 1,521 at the tree and 625 more at global route in slice
  run 14b. In slice run 10 most of them sat on the inputs of the spine pin
  registers, on scan shift paths between skewed clock branches and on the
  header store's write data. The routed slice of run 14b fills 56.2% of its
  core against 52 +- 3, the one failure of the floorplan check.
- The top on the current slice was taken only to global routing (top run
  10b, 0 overflows), on interim views from the slice's tree stage. Its hold
  repair stopped at -106.9 ps at FF on a slice's `live_mask` pin: the slices
  ask for spine data 40 ps after their clock, and the top's drivers must be
  delayed to give it. The top's routing, sign-off, flat timing on the new
  slice and the rebudget from it are open.
- No `make signoff` run from a clean checkout has completed. One was started
  on d4f47bc; its slice failed global routing (slice run 10) and the run was
  stopped. There is no release yet.
- `doc/pin_plan.rst` still shows the pin plan of slice run 9f and top run
  7; it is regenerated (`make pin-plan`) from the next final databases of
  both levels.
- The tbl_done bound of 12 cycles is checked at APB, exact only to one
  `pclk` period.
