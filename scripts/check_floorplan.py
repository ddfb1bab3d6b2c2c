#!/usr/bin/env python3
"""Hold the placed or final slice and top, and the flow's settings, to the floorplan and scan plan.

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
TOP_CHAIN_CLOCKS = {16: "clk", 17: "clk", 18: "clk", 19: "pclk"}
SLVT_MAX_PCT = 28.0
DIE_ASPECT = 1.5
DIE_ASPECT_TOLERANCE = 0.1
SLICE_SUPPLY_LAYERS = ["M1", "M2", "M5"]
SLICE_SUPPLY_PIN_LAYER = "M5"
TOP_SUPPLY_LAYERS = ["M6", "M7", "M8", "M9"]
SLICE_MACROS = {
    "header_lo": "MX",
    "header_hi": "R180",
    "override": "MX",
    "node_bank0": "R180",
    "node_bank1": "MX",
    "group_head": "MY",
}
SLICE_MACRO_ORDER = ["header_lo", "header_hi", "override", "node_bank0", "node_bank1", "group_head"]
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
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
# Hold repair strings up to a dozen buffers onto a scan path (12 from
# u_spine's pkt_hdr[33] to pkt_epoch on top run 20).
TRACE_DEPTH = 64
CLOCK_DEPTH = 40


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


def plain(name):
    return name.replace("\\", "")


def port_index(name):
    match = re.match(r"^scan_(?:in|out)\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def read_plan(path):
    chains = {}
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected '<scan_in port> <scan_out port> <flop>'")
            chain = chains.setdefault(fields[0], (fields[1], []))
            if chain[0] != fields[1]:
                raise ValueError(f"{path}:{number}: {fields[0]} planned to both {chain[0]} and {fields[1]}")
            chain[1].append(plain(fields[2]))
    return chains


def scan_endpoints(net):
    """Scan inputs, scan_out ports and block scan inputs that net reaches through buffers and inverters."""
    found = []
    seen = set()
    frontier = [net]
    for _ in range(TRACE_DEPTH):
        following = []
        for current in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    found.append(("port", bterm.getName()))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if master.isBlock() and pin.startswith("scan_in"):
                    found.append(("block", (inst.getName(), port_index(pin))))
                elif master.getName().startswith("SDF") and pin == "SI":
                    found.append(("flop", inst))
                elif PASS_CELLS.match(master.getName()) and pin == "A":
                    output = inst.findITerm("Y")
                    following.append(output.getNet() if output else None)
        frontier = following
        if not frontier:
            break
    return found


def trace_chain(block, in_port, out_port):
    """Follows one chain from its scan_in port: flops, blocks passed and an error or None."""
    flops = []
    blocks = []
    net = block.findBTerm(in_port).getNet()
    visited = set()
    while True:
        found = scan_endpoints(net)
        if len(found) != 1:
            names = ", ".join(target.getName() if kind == "flop" else str(target) for kind, target in found[:4])
            return flops, blocks, (f"after {len(flops)} flops, {len(found)} scan inputs reached"
                                   + (f" ({plain(names)})" if names else ""))
        kind, target = found[0]
        if kind == "port":
            return flops, blocks, None if target == out_port else f"ends at {target}, not {out_port}"
        key = target.getName() if kind == "flop" else target
        if key in visited:
            return flops, blocks, f"loops back to {plain(str(key))}"
        visited.add(key)
        if kind == "flop":
            flops.append(target)
            output = target.findITerm("QN")
        else:
            blocks.append(target)
            output = block.findInst(target[0]).findITerm(f"scan_out[{target[1]}]")
        net = output.getNet() if output else None
        if net is None:
            return flops, blocks, f"{plain(str(key))} drives no chain"


def source_port(iterm, through):
    """The input port behind a pin, through cells whose master matches through (input pin name by master)."""
    net = iterm.getNet() if iterm else None
    for _ in range(CLOCK_DEPTH):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            return None
        pin = next((pin for pattern, pin in through if re.match(pattern, source.getMaster().getName())), None)
        if pin is None:
            return None
        net = source.findITerm(pin).getNet()
    return None


def clock_root(inst):
    return source_port(inst.findITerm("CLK"), [(r"^ICG", "CLK"), (PASS_CELLS.pattern, "A")])


def check_scan(report, block, level, plan_path, require_chains):
    stages = synchronizer_stages(block)
    plain_flops = []
    scanned_stages = []
    scan_flops = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not is_flop(master):
            continue
        if master.startswith("SDF"):
            scan_flops.append(inst)
            if inst.getName() in stages:
                scanned_stages.append(inst.getName())
        elif inst.getName() not in stages:
            plain_flops.append(inst.getName())
    report.check("scan flops", bool(scan_flops) and not plain_flops,
                 f"{len(scan_flops)} scan flops, {len(stages)} synchronizer stages, {len(plain_flops)} other plain flops"
                 + (f" (first: {', '.join(plain_flops[:5])})" if plain_flops else ""))
    report.check("synchronizer stages", not scanned_stages,
                 f"{len(stages)} stages, all plain" if not scanned_stages
                 else f"{len(scanned_stages)} have scan flops: {', '.join(scanned_stages[:5])}")

    # clock gates pass the clock in shift
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    unscanned = [inst.getName() for inst in gates
                 if source_port(inst.findITerm("SE"), [(PASS_CELLS.pattern, "A")]) != "scan_en"]
    report.check("clock gate test enable", bool(gates) and not unscanned,
                 f"{len(gates)} clock gates, SE on scan_en" if gates and not unscanned
                 else f"{len(unscanned)} of {len(gates)} with SE not on scan_en: {unscanned[:5]}")

    # chains, traced from each scan_in port
    ports = sorted((bterm.getName() for bterm in signal_bterms(block) if port_index(bterm.getName()) is not None
                    and bterm.getName().startswith("scan_in")), key=port_index)
    expected = TOP_CHAINS if level == "rmr_top" else SLICE_CHAINS
    traces = {}
    for in_port in ports:
        traces[in_port] = trace_chain(block, in_port, f"scan_out[{port_index(in_port)}]")
    stitched = [port for port, (flops, blocks, _) in traces.items() if flops or blocks]
    if not stitched and not require_chains:
        print(f"NOT CHECKED scan chains: not stitched yet, {expected} expected once they are")
        return
    report.check("scan chains", len(ports) == expected and all(error is None for _, _, error in traces.values()),
                 f"{sum(error is None for _, _, error in traces.values())} of {len(ports)} traced to their "
                 f"scan_out, {expected} planned")

    # the plan written at stitching
    plan = None
    if not os.path.isfile(plan_path):
        report.check("scan plan", False, f"{plan_path} does not exist")
    else:
        plan = read_plan(plan_path)
        unknown = sorted(set(plan) - set(ports))
        report.check("scan plan ports", not unknown,
                     "every planned chain has its port" if not unknown else f"no port for {unknown}")

    on_chains = {}
    for in_port, (flops, blocks, error) in traces.items():
        index = port_index(in_port)
        problems = [error] if error else []
        if level == "rmr_top" and index < 4 * SLICE_CHAINS:
            planned_block = (f"u_slice{index // SLICE_CHAINS}", index % SLICE_CHAINS)
            if blocks != [planned_block]:
                problems.append(f"passes {blocks}, planned {planned_block}")
        elif blocks:
            problems.append(f"passes {blocks}")
        if not flops and not blocks:
            problems.append("no flop on it")
        clocks = {clock_root(inst) for inst in flops}
        planned_clock = TOP_CHAIN_CLOCKS.get(index, "clk") if level == "rmr_top" else "clk"
        if flops and clocks != {planned_clock}:
            problems.append(f"clocks {sorted(map(str, clocks))}, planned {planned_clock}")
        staged = [inst.getName() for inst in flops if inst.getName() in stages]
        if staged:
            problems.append(f"synchronizer stages on it: {staged[:3]}")
        for inst in flops:
            on_chains[inst.getName()] = on_chains.get(inst.getName(), 0) + 1
        names = [plain(inst.getName()) for inst in flops]
        if plan is not None:
            planned_out, planned = plan.get(in_port, (None, []))
            if planned and planned_out != f"scan_out[{index}]":
                problems.append(f"planned to end at {planned_out}")
            if names != planned:
                extra = sorted(set(names) - set(planned))
                absent = sorted(set(planned) - set(names))
                problems.append(f"netlist differs from the plan ({len(names)} flops, {len(planned)} planned, "
                                f"{len(extra)} not planned, {len(absent)} not on the chain)")
        if blocks and not flops:
            summary = f"through {blocks[0][0]} chain {blocks[0][1]}, no flop of the top"
        else:
            summary = f"{len(flops)} flops on {planned_clock}, ends on {names[-1] if names else 'nothing'}"
        report.check(f"chain {in_port}", not problems, "; ".join(problems) if problems else summary)
    missed = [inst.getName() for inst in scan_flops if on_chains.get(inst.getName(), 0) != 1]
    report.check("every scan flop on one chain", not missed,
                 f"{len(scan_flops)} scan flops" if not missed else f"{len(missed)} on no chain or on two: {missed[:5]}")


def check_cells(report, level, block):
    """Share of SLVT cells among standard cells, fill, decap and taps left out."""
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL_ONLY):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        threshold = match.group(1) if match else "other"
        counts[threshold] = counts.get(threshold, 0) + 1
    cells = sum(counts.values())
    share = 100.0 * counts.get("SL", 0) / cells if cells else float("inf")
    report.check(f"{level} SLVT share", cells > 0 and share <= SLVT_MAX_PCT,
                 f"{counts.get('SL', 0)} of {cells} cells, {share:.1f}%, at most {SLVT_MAX_PCT:.0f}%")
    return counts.get("SL", 0), cells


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

    # supply layers of the power plan
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        supply_layers.add(box.getTechLayer().getName())
    planned = SLICE_SUPPLY_LAYERS if level == "rmr_slice" else TOP_SUPPLY_LAYERS
    absent = [layer for layer in planned if layer not in supply_layers]
    report.check(f"{level} supply layers", not absent,
                 f"supply wires on {', '.join(planned)}" if not absent else f"no supply wire on {absent}")
    if level == "rmr_slice":
        pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                      if bterm.getSigType() in ("POWER", "GROUND")
                      for pin in bterm.getBPins() for box in pin.getBoxes()}
        report.check("slice supply pins", pin_layers == {SLICE_SUPPLY_PIN_LAYER},
                     f"on {sorted(pin_layers)}, planned {SLICE_SUPPLY_PIN_LAYER}")


def plan_beside(path):
    return os.path.join(os.path.dirname(os.path.abspath(path)), "scan_chains.txt")


def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    if via is None:
        return []
    return [via.getBottomLayer().getName(), via.getTopLayer().getName()]


def wire_shapes(block, wire):
    """(layer, box in um) of each segment and via of a routed net."""
    shapes = []
    paths = odb_module().dbWirePathItr()
    path = odb_module().dbWirePath()
    shape = odb_module().dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                names = [via.getBottomLayer().getName(), via.getTopLayer().getName()] if via else []
            else:
                names = [item.getTechLayer().getName()]
            box = tuple(microns(block, value) for value in (item.xMin(), item.yMin(), item.xMax(), item.yMax()))
            shapes += [(name, box) for name in names]
    return shapes


def odb_module():
    import odb

    return odb


def check_routed(report, level, block):
    """The wire checks need a routed database, which sign-off's routing check judges in full."""
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    report.check(f"{level} routed database", routed > 0, f"{routed} nets with wires")


def check_slice(report, path, options):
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
    if options.routed:
        check_routed(report, "rmr_slice", block)
    check_scan(report, block, "rmr_slice", options.slice_plan or plan_beside(path), options.require_chains)
    return check_cells(report, "rmr_slice", block)


def check_top(report, path, options):
    block = load(path)
    die = box_um(block, block.getDieArea())
    print(f"top {path}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check("die aspect", abs(aspect - DIE_ASPECT) <= DIE_ASPECT_TOLERANCE,
                 f"{aspect:.2f} wide to high, about {DIE_ASPECT} (3:2) planned")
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

    # Supply straps on M8 and M9 may cross the keep-out, nothing else may.
    crossing = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = via_layers(box) if box.isVia() else [box.getTechLayer().getName()]
                if any(layer in KEEPOUT_LAYERS for layer in layers) and overlaps(box_um(block, box), keepout):
                    crossing.append(f"{net.getName()} on {'-'.join(layers)}")
    report.check("keep-out supply wires", not crossing,
                 "none on M1 to M7" if not crossing else f"{len(crossing)} shapes, {crossing[:5]}")
    if options.routed:
        crossing = [f"{net.getName()} on {layer}" for net in block.getNets() if net.getWire() is not None
                    for layer, box in wire_shapes(block, net.getWire())
                    if layer in KEEPOUT_LAYERS and overlaps(box, keepout)]
        report.check("keep-out signal wires", not crossing,
                     "none on M1 to M7" if not crossing else f"{len(crossing)} shapes, {crossing[:5]}")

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

        # clk enters at the north edge on the spine
        spine = (max(s0[2], s1[2]), min(s2[0], s3[0]))
        clock = block.findBTerm("clk")
        boxes = [box_um(block, box) for pin in clock.getBPins() for box in pin.getBoxes()] if clock else []
        middle = (boxes[0][0] + boxes[0][2]) / 2.0 if boxes else None
        report.check("top clock pin", middle is not None and pin_edge(block, clock) == "north"
                     and spine[0] <= middle <= spine[1],
                     f"north edge at x {middle:.2f} um, spine {spine[0]:.2f} to {spine[1]:.2f}"
                     if middle is not None else "no clk pin")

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
    if options.routed:
        check_routed(report, "rmr_top", block)
    check_scan(report, block, "rmr_top", options.top_plan or plan_beside(path), options.require_chains)
    return check_cells(report, "rmr_top", block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", help="slice database")
    parser.add_argument("--top", help="top database")
    parser.add_argument("--slice-plan", help="slice chain plan (default: scan_chains.txt beside the database)")
    parser.add_argument("--top-plan", help="top chain plan (default: scan_chains.txt beside the database)")
    parser.add_argument("--require-chains", action="store_true", help="fail when the chains are not stitched")
    parser.add_argument("--routed", action="store_true", help="the databases are routed: check the wires too")
    args = parser.parse_args()
    if not args.slice and not args.top:
        parser.error("give --slice, --top or both")

    if "odb" not in sys.modules and os.environ.get("CHECK_FLOORPLAN_INNER") != "1":
        command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "2",
                   os.path.abspath(__file__)] + sys.argv[1:]
        environment = dict(os.environ, CHECK_FLOORPLAN_INNER="1")
        try:
            result = subprocess.run(command, env=environment, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL check_floorplan: openroad did not run ({error})")
            sys.exit(1)
        sys.exit(result.returncode)

    report = Report()
    counts = {}
    for level, path, check in (("slice", args.slice, check_slice), ("top", args.top, check_top)):
        if not path:
            continue
        if not os.path.exists(path):
            report.check(f"{level} database", False, f"{path} does not exist")
            continue
        try:
            counts[level] = check(report, path, args)
        except Exception as error:  # a crash is a failure, never a pass
            report.check(f"{level} checks", False, f"stopped: {error!r}")

    # the whole block: the top's own cells and four slices
    if "slice" in counts and "top" in counts:
        slvt = counts["top"][0] + len(SLICES) * counts["slice"][0]
        cells = counts["top"][1] + len(SLICES) * counts["slice"][1]
        share = 100.0 * slvt / cells
        report.check("block SLVT share", share <= SLVT_MAX_PCT,
                     f"{slvt} of {cells} cells with four slices, {share:.1f}%, at most {SLVT_MAX_PCT:.0f}%")
    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
