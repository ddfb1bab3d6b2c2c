#!/usr/bin/env python3
"""Hold the placed slice and top, and the flow's settings, to the floorplan and scan plan.

Run with plain Python: the script runs itself again under `openroad -python`
to read the databases. It prints one line per check and exits non-zero when
any check fails or cannot be made.
"""

import argparse
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# floorplan and scan targets of the specification
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 3.0
CHANNEL_MAX_UM = 12.0
KEEPOUT_UM = 40.0
KEEPOUT_CLEARANCE_UM = 2.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SLICE_CHAINS = 4
TOP_CHAINS = 20
SLICE_MACROS = {
    "header_lo": "MY",
    "override": "R0",
    "header_hi": "R0",
    "node_bank0": "MY",
    "node_bank1": "R180",
    "group_head": "R0",
}
SLICE_MACRO_ORDER = ["header_lo", "override", "header_hi", "node_bank0", "group_head"]
SLICES = {
    "u_slice0": ("north-west", "R0"),
    "u_slice1": ("south-west", "R0"),
    "u_slice2": ("north-east", "MY"),
    "u_slice3": ("south-east", "MY"),
}
TOP_EDGES = [
    (r"^rep[01]_", "west"),
    (r"^rep[23]_", "east"),
    (r"^(clk|pclk|rst_n|presetn|qm_|rel_|apb_|scan_)", "north"),
]
FIRST_STAGE = re.compile(r"sync/stage1\$")
EDGE_TOLERANCE_UM = 0.5


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def flow_setting(level, name):
    path = os.path.join(ROOT, "flow", level, "config.mk")
    with open(path) as config:
        for line in config:
            match = re.match(rf"^\s*export\s+{name}\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                return match.group(1)
    return None


def limits(level):
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as limits_file:
        return tomllib.load(limits_file)


def layer_number(name):
    match = re.match(r"^M(\d+)$", name or "")
    return int(match.group(1)) if match else None


# database helpers, used under openroad -python

def load(path):
    import odb

    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def pin_edge(block, bterm):
    die = box_um(block, block.getDieArea())
    boxes = [box_um(block, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    x1, y1, x2, y2 = boxes[0]
    if abs(x1 - die[0]) < EDGE_TOLERANCE_UM:
        return "west"
    if abs(x2 - die[2]) < EDGE_TOLERANCE_UM:
        return "east"
    if abs(y1 - die[1]) < EDGE_TOLERANCE_UM:
        return "south"
    if abs(y2 - die[3]) < EDGE_TOLERANCE_UM:
        return "north"
    return "inside"


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def is_flop(master_name):
    return re.match(r"^(DFF|SDF)", master_name) is not None


def driver(net):
    if net is None:
        return None
    return next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def synchronizer_stages(block):
    """First stages by name (stage1 of a u_*sync instance), second stages as the flops they feed
    through at most four buffers or inverters."""
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster().getName())]
    stages = {inst.getName() for inst in flops if FIRST_STAGE.search(inst.getName())}
    for inst in flops:
        data = inst.findITerm("D")
        source = driver(data.getNet()) if data else None
        for _ in range(4):
            if source is None or not re.match(r"^(INV|BUF)", source.getMaster().getName()):
                break
            source = driver(source.findITerm("A").getNet())
        if source is not None and source.getName() in stages:
            stages.add(inst.getName())
    return stages


def check_scan(report, block, chains_expected, require_chains):
    stages = synchronizer_stages(block)
    plain = []
    scanned_stages = []
    scan = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not is_flop(master):
            continue
        if master.startswith("SDF"):
            scan += 1
            if inst.getName() in stages:
                scanned_stages.append(inst.getName())
        elif inst.getName() not in stages:
            plain.append(inst.getName())
    report.check("scan flops", not plain and scan > 0,
                 f"{scan} scan flops, {len(stages)} synchronizer stages, {len(plain)} other plain flops"
                 + (f" (first: {', '.join(plain[:5])})" if plain else ""))
    report.check("synchronizer stages", not scanned_stages,
                 f"{len(stages)} stages, all plain" if not scanned_stages
                 else f"{len(scanned_stages)} have scan flops: {', '.join(scanned_stages[:5])}")

    # A chain starts where a scan_in port's net reaches a scan input.
    chains = 0
    for bterm in signal_bterms(block):
        if not bterm.getName().startswith("scan_in"):
            continue
        net = bterm.getNet()
        if net is None:
            continue
        if any(iterm.getMTerm().getName() == "SI" for iterm in net.getITerms()):
            chains += 1
    if chains == 0 and not require_chains:
        print(f"NOT CHECKED scan chains: not stitched yet, {chains_expected} expected once they are")
    else:
        report.check("scan chains", chains == chains_expected, f"{chains} chains, {chains_expected} planned")


def check_routing_layers(report, level, block):
    limit = limits(level)["routing"]
    top_layer = layer_number(limit["top_layer"])
    setting = flow_setting(level, "MAX_ROUTING_LAYER")
    report.check(f"{level} routing layers", layer_number(setting) == top_layer,
                 f"MAX_ROUTING_LAYER {setting}, limit {limit['top_layer']}")
    high = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                number = layer_number(box.getTechLayer().getName())
                supply = bterm.getSigType() in ("POWER", "GROUND")
                ceiling = layer_number(limit.get("top_supply_layer", limit["top_layer"])) if supply else top_layer
                if number is not None and number > ceiling:
                    high.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
    report.check(f"{level} pin layers", not high,
                 f"no pin above {limit['top_layer']} (supplies {limit.get('top_supply_layer')})"
                 if not high else f"{len(high)} pins too high, {high[:5]}")


def check_slice(report, path, require_chains):
    block = load(path)
    core = box_um(block, block.getCoreArea())
    die = box_um(block, block.getDieArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"slice {path}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # utilization as report_design_area gives it: cells, taps and macros
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * area / core_area
    report.check("slice utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{utilization:.1f}% of the core, target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}")

    # pins: pipe edge west, everything else east, clock at the east middle
    wrong = []
    for bterm in signal_bterms(block):
        expected = "west" if bterm.getName().startswith("rep_") else "east"
        edge = pin_edge(block, bterm)
        if edge != expected:
            wrong.append(f"{bterm.getName()} on {edge}, planned {expected}")
    report.check("slice pin sides", not wrong,
                 "rep_* west, the rest east" if not wrong else f"{len(wrong)} wrong: {wrong[:5]}")
    clock = block.findBTerm("clk")
    if clock is None:
        report.check("slice clock pin", False, "no clk port")
    else:
        boxes = [box_um(block, box) for pin in clock.getBPins() for box in pin.getBoxes()]
        middle = (core[1] + core[3]) / 2.0
        offset = abs((boxes[0][1] + boxes[0][3]) / 2.0 - middle) if boxes else float("inf")
        report.check("slice clock pin", pin_edge(block, clock) == "east" and offset < 1.0,
                     f"east edge, {offset:.2f} um from its middle")

    # macros: orientation and order from west to east
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        role = next((role for role in SLICE_MACROS if role in inst.getName()), None)
        if role is None:
            report.check("slice macro roles", False, f"{inst.getName()} has no role in the plan")
            continue
        found[role] = inst
    for role, orient in SLICE_MACROS.items():
        inst = found.get(role)
        if inst is None:
            report.check(f"macro {role}", False, "missing")
            continue
        report.check(f"macro {role}", inst.getOrient() == orient and inst.isPlaced(),
                     f"{inst.getName()} {inst.getOrient()}, planned {orient}")
    lefts = [microns(block, found[role].getBBox().xMin()) for role in SLICE_MACRO_ORDER if role in found]
    report.check("slice macro order", lefts == sorted(lefts) and len(lefts) == len(SLICE_MACRO_ORDER),
                 "west to east: " + ", ".join(SLICE_MACRO_ORDER))

    check_routing_layers(report, "rmr_slice", block)
    check_scan(report, block, SLICE_CHAINS, require_chains)


def check_top(report, path, require_chains):
    block = load(path)
    die = box_um(block, block.getDieArea())
    print(f"top {path}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    keepout = (die[2] - KEEPOUT_UM, die[3] - KEEPOUT_UM, die[2], die[3])

    def overlaps(box, other):
        return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]

    # keep-out: blocked for placement and on M1 to M7, nothing in it
    def same(box, other):
        return all(abs(a - b) < 0.01 for a, b in zip(box, other))

    placement = any(same(box_um(block, blockage.getBBox()), keepout) for blockage in block.getBlockages())
    report.check("keep-out placement blockage", placement, "40 x 40 um at the north-east corner")
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if same(box_um(block, obstruction.getBBox()), keepout)}
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in blocked]
    report.check("keep-out routing blockage", not missing,
                 "M1 to M7" if not missing else f"missing on {missing}")
    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlaps(box_um(block, inst.getBBox()), keepout)]
    report.check("keep-out clear", not inside, "no instance in it" if not inside else f"{inside[:5]}")

    # slices: places, orientations, clearance and channels
    boxes = {}
    for name, (place, orient) in SLICES.items():
        inst = block.findInst(name)
        if inst is None or not inst.isPlaced():
            report.check(f"slice {name}", False, "missing or not placed")
            continue
        boxes[name] = box_um(block, inst.getBBox())
        report.check(f"slice {name}", inst.getOrient() == orient, f"{place}, {inst.getOrient()}, planned {orient}")
    if len(boxes) == 4:
        s0, s1, s2, s3 = (boxes[name] for name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3"))
        report.check("slice places", s0[1] > s1[1] and s2[1] > s3[1] and s2[0] > s0[0] and s3[0] > s1[0],
                     "north-west, south-west, north-east, south-east")
        clearance = keepout[1] - s2[3]
        report.check("north-east slice clearance",
                     KEEPOUT_CLEARANCE_UM - 1e-6 <= clearance <= KEEPOUT_CLEARANCE_UM + 0.5,
                     f"{clearance:.2f} um below the keep-out, planned {KEEPOUT_CLEARANCE_UM} to {KEEPOUT_CLEARANCE_UM + 0.5}")
        channels = {
            "spine": min(s2[0], s3[0]) - max(s0[2], s1[2]),
            "west": s0[1] - s1[3],
            "east": s2[1] - s3[3],
        }
        for name, width in channels.items():
            report.check(f"{name} channel", 0 < width <= CHANNEL_MAX_UM + 1e-6,
                         f"{width:.2f} um, at most {CHANNEL_MAX_UM}")

    # pins on their edges
    wrong = []
    for bterm in signal_bterms(block):
        expected = next((edge for pattern, edge in TOP_EDGES if re.match(pattern, bterm.getName())), None)
        edge = pin_edge(block, bterm)
        if expected is None or edge != expected:
            wrong.append(f"{bterm.getName()} on {edge}, planned {expected}")
        elif any(overlaps(box_um(block, box), keepout) for pin in bterm.getBPins() for box in pin.getBoxes()):
            wrong.append(f"{bterm.getName()} in the keep-out")
    report.check("top pin sides", not wrong,
                 "north, west and east as planned" if not wrong else f"{len(wrong)} wrong: {wrong[:5]}")

    check_routing_layers(report, "rmr_top", block)
    check_scan(report, block, TOP_CHAINS - 4 * SLICE_CHAINS, require_chains)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", help="placed slice database")
    parser.add_argument("--top", help="placed top database")
    parser.add_argument("--require-chains", action="store_true", help="fail when the chains are not stitched")
    args = parser.parse_args()
    if not args.slice and not args.top:
        parser.error("give --slice, --top or both")

    if "odb" not in sys.modules and os.environ.get("CHECK_FLOORPLAN_INNER") != "1":
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        environment = dict(os.environ, CHECK_FLOORPLAN_INNER="1")
        try:
            result = subprocess.run(command, env=environment, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL check_floorplan: openroad did not run ({error})")
            sys.exit(1)
        sys.exit(result.returncode)

    report = Report()
    for level, path, check in (("slice", args.slice, check_slice), ("top", args.top, check_top)):
        if not path:
            continue
        if not os.path.exists(path):
            report.check(f"{level} database", False, f"{path} does not exist")
            continue
        try:
            check(report, path, args.require_chains)
        except Exception as error:  # a crash is a failure, never a pass
            report.check(f"{level} checks", False, f"stopped: {error!r}")
    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
