#!/usr/bin/env python3
"""Count the leaf cells of a hierarchical Yosys netlist under each unit."""

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam"}
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\($")


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = words[1].split("(")[0]
                modules[current] = []
            elif words[0] == "endmodule":
                current = None
            elif current and words[0] not in KEYWORDS:
                match = INSTANCE.match(line)
                if match:
                    modules[current].append((match.group(1), match.group(2)))
    return modules


def leaf_counts(modules, name, cache):
    if name in cache:
        return cache[name]
    counts = collections.Counter()
    for cell, _ in modules[name]:
        if cell in modules:
            counts.update(leaf_counts(modules, cell, cache))
        else:
            counts[cell] += 1
    cache[name] = counts
    return counts


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
    return match.group(1) if match else "macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module; default: the one no other module instantiates")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if not modules:
        sys.exit(f"cell_report: no module in {args.netlist}")
    used = {cell for instances in modules.values() for cell, _ in instances}
    top = args.top or next(name for name in modules if name not in used)
    cache = {}

    rows = []
    own = collections.Counter()
    for cell, instance in modules[top]:
        if cell in modules:
            counts = leaf_counts(modules, cell, cache)
            rows.append((instance.lstrip("\\"), cell.lstrip("\\").split("$")[0], sum(counts.values()), counts))
        else:
            own[cell] += 1
    if own:
        rows.append(("(own cells)", top, sum(own.values()), own))
    total = leaf_counts(modules, top, cache)

    lines = [f"{'instance':<28} {'module':<24} {'cells':>7} {'flops':>6} {'macros':>6}"]
    for instance, module, count, counts in rows:
        flops = sum(n for cell, n in counts.items() if re.match(r"(DFF|SDF)", cell))
        macros = sum(n for cell, n in counts.items() if vt_of(cell) == "macro")
        lines.append(f"{instance:<28} {module:<24} {count:>7} {flops:>6} {macros:>6}")
    flops = sum(n for cell, n in total.items() if re.match(r"(DFF|SDF)", cell))
    macros = sum(n for cell, n in total.items() if vt_of(cell) == "macro")
    lines.append(f"{'total':<28} {top:<24} {sum(total.values()):>7} {flops:>6} {macros:>6}")
    by_vt = collections.Counter()
    for cell, n in total.items():
        by_vt[vt_of(cell)] += n
    standard = sum(n for vt, n in by_vt.items() if vt != "macro")
    shares = ", ".join(f"{vt} {100.0 * n / standard:.1f}%" for vt, n in sorted(by_vt.items()) if vt != "macro")
    lines.append(f"threshold voltage of standard cells: {shares}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as report:
            report.write(text)


if __name__ == "__main__":
    main()
