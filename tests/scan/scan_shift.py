#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist against its chain plan."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CELL_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
CELL_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLDS = ("R", "L", "SL")
SRAM_MODELS = os.path.join(ROOT, "tb", "models")

SLICE_CHAINS = 4
TOP_CHAINS = 20
SLICE_INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
CLOCKS = {"clk": 0.0, "pclk": 2.5}
ACTIVE_LOW_RESETS = {"rst_n", "presetn"}
PERIOD_NS = 10.0
DRIVE_NS = 6.0
SAMPLE_NS = 9.0
EXTRA_CYCLES = 200
# Hold repair strings up to a dozen buffers onto a scan path (12 from
# u_spine's pkt_hdr[33] to pkt_epoch on top run 20).
TRACE_DEPTH = 64
SEED = 20260

PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELLS = re.compile(r"^(INV|CKINV)")
SCAN_CELLS = re.compile(r"^SDF")


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.count += 1


def plain(name):
    return name.replace("\\", "")


# netlist reader

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        if kind == "other":
            raise ValueError(f"unexpected character {match.group()!r}")
        value = match.group()
        yield value[1:] if kind == "escaped" else value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def parse_netlist(path):
    with open(path) as netlist:
        stream = list(tokens(netlist.read()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ValueError(f"{path}: unexpected end of file")
        value = stream[position]
        if expected is not None and value != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {value!r} near token {position}")
        position += 1
        return value

    def peek():
        return stream[position] if position < len(stream) else None

    def bit_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    # one connection expression as a list of bits, most significant first
    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        value = take()
        if re.match(r"^\d+'", value):
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        if value in module.ranges:
            high, low = module.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    while position < len(stream):
        take("module")
        module = Module(take())
        modules[module.name] = module
        take("(")
        while peek() != ")":
            name = take()
            if name != ",":
                module.ports.append(name)
        take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                span = bit_range() if peek() == "[" else None
                while True:
                    name = take()
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise ValueError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.aliases += zip(left, right)
            else:
                instance = Instance(keyword, take())
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    instance.pins[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance.name] = instance
        take("endmodule")
    return modules


def port_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


class Connectivity:
    """Loads of every net of one module, with assign aliases merged."""

    def __init__(self, module, submodules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.pins = {}
        for instance in module.instances.values():
            submodule = submodules.get(instance.cell)
            for pin, bits in instance.pins.items():
                for index, net in enumerate(bits):
                    if submodule is not None:
                        width = len(port_bits(submodule, pin))
                        key = (instance.name, pin, width - 1 - index if pin in submodule.ranges else None)
                    else:
                        key = (instance.name, pin, None)
                    self.pins[key] = self.find(net)
                    self.loads.setdefault(self.find(net), []).append(key)
        self.outputs = {}
        for name, direction in module.directions.items():
            if direction == "output":
                for bit in port_bits(module, name):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net(self, instance, pin, index=None):
        return self.pins.get((instance, pin, index))


def scan_endpoints(netlist, net, submodules):
    """Scan inputs, chain ports and submodule scan inputs reached from net through buffers and inverters."""
    found = []
    seen = set()
    frontier = [(net, 0)]
    for _ in range(TRACE_DEPTH):
        following = []
        for current, inversions in frontier:
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            for port in netlist.outputs.get(current, []):
                if port.startswith("scan_out"):
                    found.append(("port", port, inversions))
            for instance_name, pin, index in netlist.loads.get(current, []):
                instance = netlist.module.instances[instance_name]
                if instance.cell in submodules and pin == "scan_in":
                    found.append(("submodule", (instance_name, index), inversions))
                elif SCAN_CELLS.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance_name, inversions))
                elif PASS_CELLS.match(instance.cell) and pin == "A":
                    output = netlist.net(instance_name, "Y")
                    if output is not None:
                        step = 1 if INVERTING_CELLS.match(instance.cell) else 0
                        following.append((output, inversions + step))
        frontier = following
        if not frontier:
            break
    return found


def trace_chain(netlist, in_port, out_port, submodules):
    """Returns (steps, inversions, error): steps are flop names or (instance, chain) pairs."""
    steps = []
    visited = set()
    inversions = 0
    net = netlist.find(in_port)
    if net not in netlist.loads and net not in netlist.outputs:
        return steps, inversions, f"{in_port} drives nothing"
    while True:
        found = scan_endpoints(netlist, net, submodules)
        if len(found) != 1:
            names = ", ".join(f"{kind} {plain(str(target))}" for kind, target, _ in found[:4])
            return steps, inversions, (f"after {len(steps)} steps, net {plain(net)} reaches "
                                       f"{len(found)} scan inputs" + (f" ({names})" if names else ""))
        kind, target, extra = found[0]
        inversions += extra
        if kind == "port":
            if target != out_port:
                return steps, inversions, f"ends at {target}, not {out_port}"
            return steps, inversions, None
        if target in visited:
            return steps, inversions, f"loops back to {plain(str(target))}"
        visited.add(target)
        steps.append(target)
        if kind == "flop":
            inversions += 1
            net = netlist.net(target, "QN")
            if net is None:
                return steps, inversions, f"{plain(target)} has no QN connection"
        else:
            instance, index = target
            net = netlist.net(instance, "scan_out", index)
            if net is None:
                return steps, inversions, f"{instance} scan_out[{index}] is not connected"


# chain plan

def read_plan(path):
    chains = {}
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected '<scan_in port> <scan_out port> <flop>'")
            in_port, out_port, flop = fields
            chain = chains.setdefault(in_port, (out_port, []))
            if chain[0] != out_port:
                raise ValueError(f"{path}:{number}: {in_port} planned to both {chain[0]} and {out_port}")
            chain[1].append(plain(flop))
    return chains


def chain_index(port):
    match = re.match(r"^scan_(in|out)\[(\d+)\]$", port)
    return int(match.group(2)) if match else None


# testbench

def write_testbench(path, level, module, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    connections = []
    for name in module.ports:
        direction = module.directions[name]
        span = module.ranges.get(name)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "output":
            lines.append(f"  wire {width}{name};")
        elif name in CLOCKS:
            lines.append(f"  reg {name} = 1'b0;")
        elif name == "scan_en":
            lines.append(f"  reg {name} = 1'b1;")
        elif name == "scan_in":
            lines.append(f"  reg {width}{name} = 'x;")
        elif name in ACTIVE_LOW_RESETS:
            lines.append(f"  reg {width}{name} = '1;")
        else:
            lines.append(f"  reg {width}{name} = '0;")
        connections.append(f".{name}({name})")
    lines.append("")

    # clocks
    # pclk rises a quarter period after clk, so a chain that mixes the two
    # domains moves a bit two stages in one cycle and fails the check.
    for name, phase in CLOCKS.items():
        if name in module.directions:
            lines.append(f"  initial begin #{phase}; forever begin {name} = 1'b1; #{PERIOD_NS / 2}; "
                         f"{name} = 1'b0; #{PERIOD_NS / 2}; end end")
    lines.append("")

    width = len(port_bits(module, "scan_in"))
    lines += [
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer log;",
        "",
        f"  {level} dut ({', '.join(connections)});",
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    log = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{DRIVE_NS};",
        "      scan_in = pattern[cycle];",
        f"      #{SAMPLE_NS - DRIVE_NS};",
        '      $fwrite(log, "%b\\n", scan_out);',
        f"      #{PERIOD_NS - SAMPLE_NS};",
        "    end",
        "    $fclose(log);",
        f'    $display("scan shift: {cycles} cycles done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def cell_models(out_dir, cells):
    """The kit's RVT models, renamed for each threshold voltage; returns the files and any cell left without one."""
    files = []
    defined = set()
    for threshold in THRESHOLDS:
        target = os.path.join(out_dir, f"cells_{threshold}.v")
        with open(target, "w") as models:
            for name in CELL_MODEL_FILES:
                with open(os.path.join(CELL_MODELS, name)) as source:
                    text = source.read()
                if threshold != "R":
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
                defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
                models.write(text + "\n")
        files.append(target)
    for name in sorted(os.listdir(SRAM_MODELS)):
        if name.endswith(".v"):
            path = os.path.join(SRAM_MODELS, name)
            files.append(path)
            with open(path) as source:
                defined.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.MULTILINE))
    return files, sorted(cells - defined)


def simulate(out_dir, level, netlist_files, module, lengths, cells, failures):
    longest = max(length for _, length in lengths.values())
    cycles = longest + EXTRA_CYCLES
    width = len(port_bits(module, "scan_in"))
    generator = random.Random(SEED)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(out_dir, "pattern.mem"), "w") as memory:
        for row in pattern:
            memory.write("".join(str(row[width - 1 - bit]) for bit in range(width)) + "\n")
    write_testbench(os.path.join(out_dir, "scan_shift_tb.v"), level, module, cycles)

    models, missing = cell_models(out_dir, cells)
    failures.check("cell models", not missing,
                   f"{len(cells)} cell types, every one has a model" if not missing
                   else f"no model for {', '.join(missing[:8])}")
    if missing:
        return

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            failures.check("simulator", False, f"{tool} not found")
            return
    compile_log = os.path.join(out_dir, "compile.log")
    command = ["iverilog", "-g2012", "-o", os.path.join(out_dir, "sim"), "-s", "scan_shift_tb",
               os.path.join(out_dir, "scan_shift_tb.v")] + netlist_files + models
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(compile_log) as log:
            print(log.read()[-3000:])
        failures.check("compile", False, f"iverilog returned {result.returncode}, see {compile_log}")
        return
    output = os.path.join(out_dir, "scan_out.txt")
    if os.path.exists(output):
        os.remove(output)
    with open(os.path.join(out_dir, "sim.log"), "w") as log:
        result = subprocess.run(["vvp", "-n", "sim"], cwd=out_dir, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(out_dir, "sim.log")) as log:
        finished = f"scan shift: {cycles} cycles done" in log.read()
    if result.returncode != 0 or not finished or not os.path.exists(output):
        failures.check("simulation", False, f"vvp returned {result.returncode}, see {out_dir}/sim.log")
        return
    with open(output) as samples_file:
        samples = [line.strip() for line in samples_file if line.strip()]
    if len(samples) != cycles or any(len(line) != width for line in samples):
        failures.check("simulation", False, f"{len(samples)} samples of {cycles} in {output}")
        return

    # Every flop starts unknown, so a chain of N stages shows its first known
    # bit in cycle N. Sample k must be pattern bit k - N, inverted when N is odd.
    for in_port, (out_port, length) in sorted(lengths.items(), key=lambda item: chain_index(item[0])):
        chain_in = chain_index(in_port)
        chain_out = chain_index(out_port)
        parity = length % 2
        column = [line[width - 1 - chain_out] for line in samples]
        first_known = next((cycle for cycle, value in enumerate(column) if value in "01"), None)
        wrong = [cycle for cycle in range(length, cycles)
                 if column[cycle] != str(pattern[cycle - length][chain_in] ^ parity)]
        early = [cycle for cycle in range(min(length, cycles)) if column[cycle] in "01"]
        detail = (f"{length} planned, first known bit at cycle {first_known}, "
                  f"{'inverted' if parity else 'true'}, {cycles - length - len(wrong)} of {cycles - length} "
                  f"bits match" + (f", first miss at cycle {wrong[0]}" if wrong else "")
                  + (f", {len(early)} known bits before cycle {length}" if early else ""))
        failures.check(f"shift {in_port} -> {out_port}", not wrong and not early and first_known == length, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rmr_slice", "rmr_top"])
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--plan", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--slice-netlist", help="the slice's final netlist (top only)")
    parser.add_argument("--slice-plan", help="the slice's scan_chains.txt (top only)")
    parser.add_argument("--out", default=None, help="work folder")
    args = parser.parse_args()

    failures = Failures()
    inputs = [args.netlist, args.plan]
    if args.level == "rmr_top":
        if not args.slice_netlist or not args.slice_plan:
            parser.error("the top needs --slice-netlist and --slice-plan")
        inputs += [args.slice_netlist, args.slice_plan]
    missing = [path for path in inputs if not os.path.isfile(path)]
    failures.check("inputs", not missing, "all present" if not missing else f"missing {', '.join(missing)}")
    if missing:
        print(f"scan_shift: {failures.count} failed")
        return 1

    out_dir = os.path.abspath(args.out or os.path.join(ROOT, "build", "scan", args.level))
    os.makedirs(out_dir, exist_ok=True)
    try:
        run(args, out_dir, failures)
    except (ValueError, KeyError, OSError) as error:
        failures.check("scan shift", False, f"stopped: {error}")
    print(f"scan_shift: {failures.count} failed")
    return 1 if failures.count else 0


def run(args, out_dir, failures):
    modules = parse_netlist(args.netlist)
    netlist_files = [os.path.abspath(args.netlist)]
    if args.level not in modules:
        raise ValueError(f"{args.netlist} has no module {args.level}")
    top = modules[args.level]
    plan = read_plan(args.plan)
    submodules = {}
    slice_plan = {}
    slice_inversions = {}
    if args.level == "rmr_top":
        slice_modules = parse_netlist(args.slice_netlist)
        if "rmr_slice" not in slice_modules:
            raise ValueError(f"{args.slice_netlist} has no module rmr_slice")
        submodules["rmr_slice"] = slice_modules["rmr_slice"]
        netlist_files.append(os.path.abspath(args.slice_netlist))
        slice_plan = read_plan(args.slice_plan)
        slice_netlist = Connectivity(slice_modules["rmr_slice"], {})
        failures.check("slice plan", len(slice_plan) == SLICE_CHAINS,
                       f"{len(slice_plan)} chains, {SLICE_CHAINS} planned")
        for in_port, (out_port, flops) in slice_plan.items():
            steps, inversions, error = trace_chain(slice_netlist, in_port, out_port, {})
            slice_inversions[chain_index(in_port)] = inversions
            failures.check(f"slice trace {in_port}", error is None and steps == flops,
                           error or f"{len(steps)} flops in plan order" if steps == flops
                           else error or f"{len(steps)} flops traced, {len(flops)} planned, order differs")

    # trace each chain and hold it to the plan
    netlist = Connectivity(top, submodules)
    expected_chains = TOP_CHAINS if args.level == "rmr_top" else SLICE_CHAINS
    ports = sorted(port_bits(top, "scan_in"), key=chain_index)
    failures.check("chain ports", len(ports) == expected_chains,
                   f"{len(ports)} scan_in ports, {expected_chains} chains planned")
    unknown = sorted(set(plan) - set(ports))
    failures.check("plan ports", not unknown, "every planned chain has its port" if not unknown
                   else f"no port for {', '.join(unknown)}")
    lengths = {}
    for in_port in ports:
        index = chain_index(in_port)
        out_port = f"scan_out[{index}]"
        planned_out, planned = plan.get(in_port, (out_port, []))
        steps, inversions, error = trace_chain(netlist, in_port, out_port, submodules)
        if planned_out != out_port:
            error = error or f"planned to end at {planned_out}"
        flops = [step for step in steps if isinstance(step, str)]
        through = [step for step in steps if not isinstance(step, str)]
        length = len(planned)
        if args.level == "rmr_top" and index < 16:
            instance = SLICE_INSTANCES[index // SLICE_CHAINS]
            if through != [(instance, index % SLICE_CHAINS)]:
                error = error or f"passes through {through}, planned {instance} scan_in[{index % SLICE_CHAINS}]"
            inner = slice_plan.get(f"scan_in[{index % SLICE_CHAINS}]", (None, []))[1]
            length += len(inner)
            inversions += slice_inversions.get(index % SLICE_CHAINS, 0)
        elif through:
            error = error or f"passes through {through}"
        lengths[in_port] = (out_port, length)
        same = flops == planned
        if error:
            detail = error
        elif not same:
            detail = f"{len(flops)} flops traced, {len(planned)} planned, order differs"
        elif through:
            detail = (f"{len(flops)} top flops, then {through[0][0]} chain {through[0][1]}, "
                      f"{length} stages in all")
        else:
            detail = f"{len(flops)} flops in plan order"
        if inversions % 2 != length % 2:
            detail += f", {inversions} inversions on a chain of {length} stages"
        failures.check(f"trace {in_port} -> {out_port}",
                       error is None and same and length > 0 and inversions % 2 == length % 2, detail)

    # shift through every chain for the planned lengths
    cells = {instance.cell for module in [top] + list(submodules.values())
             for instance in module.instances.values() if instance.cell not in submodules}
    if any(length == 0 for _, length in lengths.values()):
        failures.check("shift", False, "a chain has no planned flop")
        return
    simulate(out_dir, args.level, netlist_files, top, lengths, cells, failures)


if __name__ == "__main__":
    sys.exit(main())
