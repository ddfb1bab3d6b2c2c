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

The routed top (run top 6): four slices with the spine channel between the
west and east pairs, the top's logic in the north strip, the replica port
buffers in the side strips, and the keep-out at the north-east corner. The
placed slice of run slice 8 is in `runs/slice_place.png`: the SRAM columns
in orange, the cell-free channels over them in pink.

**Status: not signed off.** RTL freeze: commit a17a179 (see the
specification, RTL freeze). This is the first full pass: both levels have
been taken through scan stitching, clock trees, routing and GDS, and
`signoff` has been run on them, so that every remaining fault is known. The
open items are listed below and in `signoff/pending`.

## Targets and results

Figures are from the runs named in the last column (table and records in
`runs/`). Figures that rest on the SRAMs' typical-only timing view, on
placement or global-route parasitics, or on the slice's interim timing
views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, WNS >= 0 | slice -481.5 ps; top +25.8 ps at sign-off on interim slice views; flat -480.8 ps (inside the slice) | sign-off of slice 8 (RTL a17a179); top 4 (RTL 8457e53, same top netlist); flat timing on slice 8 and top 6 |
| hold at SS and FF | >= 0 | slice -257.9 ps; top -24.3 ps at FF; flat -336.2 ps | slice 8; top 4 |
| replica rate | 1000 per mille | 1000 | bench workload, commit 529bf7b (RTL a17a179) |
| first replica | <= 11 cycles | 9 | bench workload, commit 529bf7b |
| slice utilization | 52% | 52.0% placed, 54.7% routed (168.48 x 108.0 um) | slice 8 |
| channels between slices | <= 12 um | 12.00, 12.00, 2.78 um | top 6 (final database) |
| SLVT share of cells | <= 28% | slice 17.1%, top 7.6%, whole block 16.2% of 110,575 cells | slice 8, top 6 (final databases) |
| slice size, planned 22,000 cells | cells = 44,000 (limit) | 22,931 synthesized | slice synthesis, RTL a17a179 |
| top's own size, planned 15,000 cells | cells = 30,000 (limit) | 6,943 synthesized, 12,155 routed | top synthesis (a17a179), top 4 |
| routing layers | slice M1-M5, top M1-M7 | slice on M2-M5 with 359 markers left (1,457 global-route overflows); top on M2-M7 with 0 markers | slice 8, top 6 |
| static IR drop | 1% slice, 2% top | slice 0.70% (VDD), 0.73% (VSS) at 38.7 mW; top 0.67% and 0.64% from 40 VDD and 35 VSS bumps | sign-off of slice 8 and top 6 |
| coverage | 90% lines and branches | top 100% (607 lines, 270 branches), slice 100% (358, 158) | CI, commit 69b1729 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20, no survivor | `signoff run --only mutants`, commit 529bf7b |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF FAIL at the slice (routing, drc, lvs, slack, clocks, electrical, record); the top's run on top 6 did not finish in this pass (every check it finished passes, among them bench, gatesim, mutants, coverage, equiv, rtl, crossings, routing, clocks, power and IR; slack, electrical, LVS and DRC were still running) | slice 8, top 6 |

## Own checks

| Check | Command | Last result |
|---|---|---|
| four-state reset, in mid-traffic too (R9) | `make fourstate` | passes on the RTL of a17a179 (CI, commit 69b1729) |
| scan shift through every chain | `tests/scan/run.sh rmr_slice`, `tests/scan/run.sh rmr_top` | passes on both final netlists: 4 chains of 1,410 flops in the slice, 20 chains at the top through four slice netlists (slice 8, top 6) |
| floorplan, scan and layer targets | `scripts/check_floorplan.py` | 0 failed on both final databases with `--routed --require-chains` (slice 8, top 6) |
| flat timing across both levels | `scripts/flat_timing.sh` | fails: setup -480.8 ps and hold -336.2 ps at SS, inside the slice (slice 8, top 6) |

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
| `make handoff` | each level's GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff/` |
| `make bench` | the testbench through `signoff` at the top |
| `make model` | both Murphi models (outside CI, about 1.5 minutes) |
| `make fourstate` | Icarus four-state reset check of the RTL |
| `make slice-final`, `make top-final` | each level from RTL to GDS (`slice-place`, `-cts`, `-grt`, `-route` stop earlier) |
| `make slice-views`, `make top-views` | a level's LEF and one Liberty view per corner, each corner in its own session |

`build/` holds every result; it may be a link to a cache folder. Every result
is rebuilt from the committed files.

## Open

The first full pass leaves these open. Each failing sign-off item stands in
`signoff/pending` with its figure and cause.

- The slice does not route clean at 52% utilization on M2 to M5. Every
  east-west bus crosses the SRAM columns in the channels above and below
  them, and global route ended with 1,457 overflows (run slice 8), so the
  detailed router, capped at 3 passes, left 359 markers, 4 shorts and 14
  DRC errors. On
  global-route parasitics the slice misses setup by 634 ps and hold by
  222 ps, mostly on paths that detour around the congestion and on the SRAM
  clock branch. The next pass needs a floorplan with fewer crossings (for
  example the node banks side by side) or less density, and the repair at
  global route back.
- The top was routed and signed off only on interim slice views (top run
  4, and top run 6 on the 168.48 um slice's views after its tree). Its GDS
  needs the routed slice's GDS for LVS, DRC, power and IR, and `levels`
  needs the slice's own passing run.
- Flat timing (`scripts/flat_timing.sh`) has not run on final data of both
  levels, so the slice's port budgets have not been rebudgeted from it.
  Development runs showed the top taking up to 554 ps of the 888.9 ps
  period at the slice's `pkt_*` inputs against their 300 ps budget.
- The ECO stage on the routed database (`make top-eco`) repairs, but its
  detailed route of the changed nets does not converge yet.
- The tbl_done bound of 12 cycles is checked at APB, exact only to one
  `pclk` period.
- The slice CI flow takes about 9 minutes; the whole CI took 17 minutes on
  commit 69b1729.
