#!/usr/bin/env python3
"""DEF helpers for the held-wire ECO route (flow/eco_held_route.tcl).

    eco_splice.py changed BASE.def ECO.def OUT.txt
        names every signal net that touches a component that the ECO added,
        resized or moved (against the routed level's DEF), one a line
    eco_splice.py splice LEVEL.def ROUTE.def NETS.txt OUT.def
        writes LEVEL.def with the NETS entries of the named nets taken from
        ROUTE.def (the held route's result); everything else is unchanged

Fill cells are left out of the comparison, since the ECO removes them and
puts them back. Any name that is missing, doubled or unrouted stops the
script with an error.
"""

import re
import sys

FILL = re.compile(r"^(FILLER|FILLERCELL|TAP|PHY_EDGE)")


def section(lines, name):
    """(start, end) line indexes of the section's entries, header excluded."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index + 1
        elif start is not None and line.startswith(f"END {name}"):
            end = index
            break
    if start is None or end is None:
        sys.exit(f"eco_splice: no {name} section")
    return start, end


def entries(lines, start, end):
    """name -> (first, last) line indexes of each '- name ... ;' entry."""
    found = {}
    index = start
    while index < end:
        line = lines[index]
        match = re.match(r"^\s*- (\S+)", line)
        if not match:
            if line.strip():
                sys.exit(f"eco_splice: unread line {index + 1}: {line.strip()[:80]}")
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"eco_splice: entry {match.group(1)} runs past its section")
        if match.group(1) in found:
            sys.exit(f"eco_splice: {match.group(1)} twice")
        found[match.group(1)] = (first, index)
        index += 1
    return found


def read(path):
    with open(path) as stream:
        return stream.read().split("\n")


def components(path):
    lines = read(path)
    start, end = section(lines, "COMPONENTS")
    placed = {}
    for name, (first, last) in entries(lines, start, end).items():
        text = " ".join(lines[first:last + 1])
        master = text.split()[2]
        if FILL.match(name) or master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        where = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        placed[name] = (master, where.groups()[1:] if where else None)
    return placed


def nets_of(path, wanted):
    lines = read(path)
    start, end = section(lines, "NETS")
    touched = set()
    for name, (first, last) in entries(lines, start, end).items():
        text = " ".join(lines[first:last + 1])
        if "+ USE POWER" in text or "+ USE GROUND" in text:
            continue
        for component in re.findall(r"\( (\S+) \S+ \)", text):
            if component in wanted:
                touched.add(name)
    return touched


def changed(base, eco, out):
    before = components(base)
    after = components(eco)
    wanted = set()
    for name, (master, where) in after.items():
        if name not in before:
            wanted.add(name)
            print(f"added {name} {master}")
        elif before[name] != (master, where):
            wanted.add(name)
            print(f"changed {name} {before[name][0]} -> {master}")
    for name in before:
        if name not in after:
            sys.exit(f"eco_splice: {name} was removed; the held route cannot take that")
    if not wanted:
        sys.exit("eco_splice: no component changed")
    touched = sorted(nets_of(eco, wanted))
    with open(out, "w") as stream:
        stream.write("".join(f"{name}\n" for name in touched))
    print(f"{len(wanted)} components changed, {len(touched)} nets to route")


def splice(level, route, names_path, out):
    with open(names_path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        sys.exit("eco_splice: no net named")
    level_lines = read(level)
    route_lines = read(route)
    level_start, level_end = section(level_lines, "NETS")
    route_start, route_end = section(route_lines, "NETS")
    level_nets = entries(level_lines, level_start, level_end)
    route_nets = entries(route_lines, route_start, route_end)
    replace = {}
    for name in names:
        if name not in level_nets:
            sys.exit(f"eco_splice: {name} is not in {level}")
        if name not in route_nets:
            sys.exit(f"eco_splice: {name} is not a regular net in {route}")
        first, last = route_nets[name]
        text = route_lines[first:last + 1]
        if not any("ROUTED" in line for line in text):
            sys.exit(f"eco_splice: {name} has no wiring in {route}")
        replace[level_nets[name][0]] = (level_nets[name][1], text)
    result = []
    index = 0
    while index < len(level_lines):
        if index in replace:
            last, text = replace[index]
            result.extend(text)
            index = last + 1
        else:
            result.append(level_lines[index])
            index += 1
    with open(out, "w") as stream:
        stream.write("\n".join(result))
    print(f"spliced {len(replace)} nets into {out}")


def main(argv):
    if len(argv) == 5 and argv[1] == "changed":
        changed(*argv[2:])
    elif len(argv) == 6 and argv[1] == "splice":
        splice(*argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
