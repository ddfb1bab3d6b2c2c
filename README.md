# Embroidery-RMR

Embroidery-RMR is the multicast replica metadata regenerator in the egress of
a 64-port switch. The queue manager hands it one packet per cycle (a 64-bit
descriptor and a 240-bit restored header), and the block sends one 304-bit
replica per cycle to each of four egress pipes, one for every live port of
the packet's multicast group, with per-port header overrides merged in. It is
built in ASAP7 at 1.125 GHz as a top level (`rmr_top`) that holds four copies
of a hardened slice partition (`rmr_slice`, two of them mirrored), 24 SRAM
macros in all.

![Placed top level, run top 3](runs/top_place.png)

The placed top (run top 3): four slices, the spine channel down the middle
with the top's logic in the north strip and the spine, and the north-east
keep-out in pink.

**Status: not signed off.** RTL freeze: commit a17a179 (see the
specification, RTL freeze). Both levels are being taken from that RTL to
GDS; until their runs land, the layout figures below are from placement.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`).
Placement slack is at SS with placement parasitics and ideal clocks, and the
SRAMs have a typical-only timing view, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, WNS >= 0 | slice +1.7 ps, top +37.9 ps (placed) | slice 4 (RTL 6bd62c6), top 3 (RTL 42deb61, on slice 3's views) |
| hold at SS and FF | >= 0 | not measured after a clock tree | none |
| replica rate | 1000 per mille | 1000 | bench workload, commit feecbc5 |
| first replica | <= 11 cycles | 9 | bench workload, commit feecbc5 |
| slice utilization | 52% | 52.3% (179.01 x 102.06 um) | slice 4 |
| channels between slices | <= 12 um | 12.00, 11.99, 2.53 um | top 3 |
| SLVT share of cells | <= 28% | slice 17.2%, top 10.3% | slice 4, top 3 |
| slice size, planned 22,000 cells | cells = 44,000 (limit) | 22,293 synthesized | slice synthesis, RTL 8fbd704 |
| top's own size, planned 15,000 cells | cells = 30,000 (limit) | 7,043 synthesized | top synthesis, RTL 42deb61 |
| routing layers | slice M1-M5, top M1-M7 | not routed | none |
| static IR drop | 1% slice, 2% top | not measured | none |
| mutants | 26 of 30, 14 of 20 in control | pass, no survivor | `signoff run --only mutants`, commit 64c2056 |
| sign-off | SIGNOFF PASS at both levels | lock, design and bench pass at both levels; early runs pass | CI steps, commits 49f28d6 and 64c2056 |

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
the four-state reset check, `signoff run --only lock,design,bench,mutants` at
the top and `--only lock,design,bench` at the slice, the slice flow through
global placement with its checks and `signoff run --early`, and the top's
synthesis with `signoff run --early` on its netlist. It ends on a line
`ci: N passed, N failed`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make bench` | the testbench through `signoff` at the top |
| `make model` | both Murphi models (outside CI, about 1.5 minutes) |
| `make fourstate` | Icarus four-state reset check of the RTL |
| `make slice-place`, `make top-place` | each level from RTL through placement, with a timing report |
| `make slice-views` | the placed slice's LEF and one Liberty view per corner, for the top |

`build/` holds every result; it may be a link to a cache folder. Every result
is rebuilt from the committed files.

## Open

- Clock trees, routing, GDS, hand-off views, the full `signoff` run at both
  levels, flat timing, scan stitching and the shift simulation, IR drop and
  coverage in CI are not done.
- The slice flow in CI takes about 12 minutes, over its 10-minute aim.
- A group head table command waits while the slice's input buffer is full.
  Sustained full-rate traffic of packets that send nothing in that pipe (all
  its ports down) can keep the buffer full and stall such a command. Found by
  reasoning, no test yet.
- The slice's port budgets are first estimates, to be rebudgeted from flat
  timing.
