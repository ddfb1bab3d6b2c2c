#!/usr/bin/env python3
"""Slice port budgets against flat timing and against the top's timing on the slice abstract."""

import argparse
import hashlib
import re
import shlex
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "FF", "TT"]
TABLE_CORNERS = ["SS", "FF"]
COPIES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
FLAG_PS = 5.0

# interface, direction, ports as the tables show them
INTERFACES = [
    ("pkt", "input", "``pkt_*``"),
    ("table_in", "input", "``tbl_*``, ``live_mask``"),
    ("rst", "input", "``rst``"),
    ("pkt_credit", "output", "``pkt_credit``"),
    ("table_out", "output", "``tbl_done``, ``tbl_rdata``"),
    ("err", "output", "``err_*``"),
    ("rel", "output", "``rel_*``"),
    ("rep", "output", "``rep_valid``, ``rep_data``"),
    ("rep_credit", "input", "``rep_credit``"),
    ("scan_in", "input", "``scan_in``"),
    ("scan_en", "input", "``scan_en``"),
    ("scan_out", "output", "``scan_out``"),
]
DIRECTIONS = {name: direction for name, direction, _ in INTERFACES}
PIN_COLUMNS = ["late", "early", "required_late", "required_early", "setup", "hold"]


class InputError(Exception):
    pass


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def read_session(folder, view):
    """Facts of one session; anything unexpected or missing is an error."""
    figures = folder / "figures.tsv"
    status = folder / "status"
    if not figures.exists():
        raise InputError(f"{figures} is missing")
    if not status.exists() or status.read_text().strip() != "0":
        state = status.read_text().strip() if status.exists() else "missing"
        raise InputError(f"{folder}: sta exit status {state}")
    facts = {"input": {}, "latency": {}, "slack": {}, "interface": {}, "pins": {}, "done": False}
    for number_, line in enumerate(figures.read_text().splitlines(), 1):
        where = f"{figures}:{number_}"
        row = line.split("\t")
        kind = row[0]
        if kind in ("view", "mode", "corner") and len(row) == 2:
            facts[kind] = row[1]
        elif kind == "input" and len(row) == 3:
            facts["input"][row[1]] = row[2]
        elif kind == "latency" and len(row) in (3, 4):
            facts["latency"][row[1]] = number(row[2], where)
        elif kind == "slack" and len(row) == 4:
            facts["slack"][row[1]] = number(row[2], where)
        elif kind == "pins" and len(row) == 6:
            facts["pins"][(row[1], row[2])] = (row[3], int(row[4]), int(row[5]))
        elif kind == "interface" and len(row) == 5 and row[4] == "none":
            facts["interface"][(row[1], row[2], row[3])] = None
        elif kind == "interface" and len(row) == 9:
            facts["interface"][(row[1], row[2], row[3])] = {
                "slack": number(row[4], where), "pin": row[5],
                "path_slack": number(row[6], where), "start": row[7], "end": row[8]}
        elif kind == "reference" and len(row) == 4:
            facts.setdefault("reference", {})[row[1]] = number(row[2], where)
        elif kind == "error":
            raise InputError(f"{where}: the session stopped: {row[1]}")
        elif kind == "done" and len(row) == 1:
            facts["done"] = True
        elif kind in ("unannotated_loaded_nets", "unannotated", "physical_only", "path"):
            pass
        else:
            raise InputError(f"{where}: can't read '{line}'")
    if not facts["done"]:
        raise InputError(f"{figures}: the session did not finish")
    if facts.get("view") != view:
        raise InputError(f"{figures}: view {facts.get('view')}, expected {view}")
    if view == "slice" and set(facts.get("reference", {})) != {"min", "max"}:
        raise InputError(f"{figures}: no early and late arrival of the budgets' reference register")
    copies = ["slice"] if view == "slice" else COPIES
    for name, _, _ in INTERFACES:
        for copy in copies:
            for check in ("setup", "hold"):
                if (check, name, copy) not in facts["interface"]:
                    raise InputError(f"{figures}: no {check} row for {name} of {copy}")
    return facts


def read_pins(folder):
    """{(copy, interface, port, inner): {column: ps or None}}"""
    path = folder / "pins.tsv"
    if not path.exists():
        raise InputError(f"{path} is missing")
    pins = {}
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number_}"
        row = line.split("\t")
        if len(row) != 11 or row[1] not in DIRECTIONS or DIRECTIONS[row[1]] != row[2]:
            raise InputError(f"{where}: can't read '{line}'")
        copy, interface, _, port, inner = row[:5]
        pins[(copy, interface, port, inner)] = {
            column: number(value, where) for column, value in zip(PIN_COLUMNS, row[5:])}
    if not pins:
        raise InputError(f"{path} is empty")
    return pins


DELAY = re.compile(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay"
                   r"(?: -reference_pin \[get_pins \{[^{}]+\}\])? \[get_ports \{([^{}]+)\}\]")


def read_budgets(folder):
    """{port: {'max': ps, 'min': ps}} from the slice's SDC as the session wrote it back"""
    path = folder / "constraints.sdc"
    if not path.exists():
        raise InputError(f"{path} is missing")
    budgets = {}
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.fullmatch(line.strip())
        if not match:
            raise InputError(f"{path}:{number_}: can't read '{line}'")
        _, value, side, ports = match.groups()
        for port in ports.split():
            budgets.setdefault(port, {})[side] = number(value, f"{path}:{number_}")
    if not budgets:
        raise InputError(f"{path} sets no port delay")
    return budgets


def equivalent(direction, flat, alone, flat_latency, alone_latency, budget):
    """Input or output delay in the slice's SDC that gives the flat timing at this pin, late and early"""
    if direction == "input":
        pairs = [("late", "max"), ("early", "min")]
        return [None if flat[key] is None or alone[key] is None else
                budget[side] + (flat[key] - flat_latency) - (alone[key] - alone_latency)
                for key, side in pairs]
    pairs = [("required_late", "max"), ("required_early", "min")]
    return [None if flat[key] is None or alone[key] is None else
            budget[side] + (alone[key] - alone_latency) - (flat[key] - flat_latency)
            for key, side in pairs]


def compute(out, corners=CORNERS):
    """Rows by (mode, corner, interface, copy), and the sessions' inputs"""
    rows = {}
    inputs = {}
    for mode in MODES:
        for corner in corners:
            flat = read_session(out / f"{mode}_{corner}", "flat")
            alone = read_session(out / f"slice_{mode}_{corner}", "slice")
            abstract = read_session(out / f"abstract_{mode}_{corner}", "abstract")
            for facts in (flat, alone, abstract):
                for name, value in facts["input"].items():
                    inputs.setdefault(name, set()).add(value)
            flat_pins = read_pins(out / f"{mode}_{corner}")
            alone_pins = read_pins(out / f"slice_{mode}_{corner}")
            budgets = read_budgets(out / f"slice_{mode}_{corner}")
            by_interface = {}
            for (pin_copy, interface, port, inner), values in flat_pins.items():
                by_interface.setdefault((pin_copy, interface), []).append((port, inner, values))
            alone_latency = alone["latency"].get("slice")
            if alone_latency is None:
                raise InputError(f"slice_{mode}_{corner}: no slice latency")
            means = {}
            for view, facts in (("flat", flat), ("abstract", abstract)):
                if "session_mean" not in facts["latency"]:
                    raise InputError(f"{view} session of {mode} at {corner}: no mean clock arrival")
                means[view] = facts["latency"]["session_mean"]
            for copy in COPIES:
                flat_latency = flat["latency"].get(copy)
                if flat_latency is None:
                    raise InputError(f"{mode}_{corner}: no latency of {copy}")
                for name, direction, _ in INTERFACES:
                    row = {"latency": flat_latency, "alone_latency": alone_latency,
                           "flat_mean": means["flat"], "abstract_mean": means["abstract"],
                           "reference_early": alone["reference"]["min"], "reference_late": alone["reference"]["max"],
                           "late": None, "early": None, "late_pin": "", "early_pin": "",
                           "outside_setup": None, "outside_hold": None, "budget_max": set(), "budget_min": set()}
                    for port, inner, values in by_interface.get((copy, name), []):
                        twin = alone_pins.get(("slice", name, port, inner))
                        if twin is None:
                            raise InputError(f"{mode}_{corner}: {copy}/{inner} ({port}) has no twin in the slice alone")
                        budget = budgets.get(port)
                        if budget is None or set(budget) != {"max", "min"}:
                            raise InputError(f"slice_{mode}_{corner}: {port} has no -max and -min delay")
                        late, early = equivalent(direction, values, twin, flat_latency, alone_latency, budget)
                        row["budget_max"].add(budget["max"])
                        row["budget_min"].add(budget["min"])
                        if late is not None:
                            if row["late"] is None or late > row["late"]:
                                row["late"], row["late_pin"] = late, f"{copy}/{inner}"
                            margin = budget["max"] - late
                            if row["outside_setup"] is None or margin < row["outside_setup"]:
                                row["outside_setup"] = margin
                        if early is not None:
                            if row["early"] is None or early < row["early"]:
                                row["early"], row["early_pin"] = early, f"{copy}/{inner}"
                            margin = early - budget["min"]
                            if row["outside_hold"] is None or margin < row["outside_hold"]:
                                row["outside_hold"] = margin
                    for check in ("setup", "hold"):
                        row[f"inside_{check}"] = alone["interface"][(check, name, "slice")]
                        row[f"flat_{check}"] = flat["interface"][(check, name, copy)]
                        row[f"abstract_{check}"] = abstract["interface"][(check, name, copy)]
                    pins = flat["pins"].get((name, copy))
                    row["timed"] = f"{pins[1]}/{pins[2]}" if pins else "?"
                    rows[(mode, corner, name, copy)] = row
    return rows, inputs


def ps(value):
    return "" if value is None else f"{value:.0f}"


def slack(entry):
    return None if entry is None else entry["slack"]


def budget_text(values):
    return "/".join(f"{value:.0f}" for value in sorted(values))


def difference(row, check):
    flat, abstract = slack(row[f"flat_{check}"]), slack(row[f"abstract_{check}"])
    return None if flat is None or abstract is None else flat - abstract


def causes(direction, check, row):
    """Short causes of a flagged difference, the measured ones first"""
    found = []
    flat, abstract = row[f"flat_{check}"], row[f"abstract_{check}"]
    if flat["path_slack"] is not None and abstract["path_slack"] is not None:
        above = [entry["slack"] - entry["path_slack"] for entry in (flat, abstract)]
        if abs(above[0] - above[1]) > FLAG_PS:
            found.append(f"pin slack over its path by {above[0]:.0f} ps flat, {above[1]:.0f} ps with the view")
    port = flat["start"] if direction == "input" else flat["end"]
    if "/" not in port:
        found.append(f"reference register (mean {row['flat_mean']:.1f} ps flat, {row['abstract_mean']:.1f} ps with the view)")
    # what the view leaves out, by the kind of arc it replaces
    if direction == "input":
        found.append("clk slew, input slew, derate")
    elif check == "setup":
        found.append("clk slew")
    else:
        found.append("clk slew, latest arcs")
    return "; ".join(found)


def table(header, body, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for cells in [header] + body:
        for index, cell in enumerate(cells):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def path_text(entry):
    if entry is None:
        return "no path"
    return f"``{entry['start']}`` to ``{entry['end']}`` ({ps(entry['path_slack'])})"


def worst(rows, mode, corner, name, key, pick):
    """The copy with the largest or smallest figure, and that figure"""
    found = [(rows[(mode, corner, name, copy)][key], copy) for copy in COPIES
             if rows[(mode, corner, name, copy)][key] is not None]
    return pick(found) if found else (None, "")


def document(rows, inputs, out, label, command):
    lines = [
        f".. Generated by scripts/budget_table.py from the sessions in {out}, do not edit.",
        "",
        "Slice port budgets from flat timing",
        "===================================",
        "",
        "Every slice copy is timed here three ways, at each corner and mode: flat,",
        "with both netlists and both levels' SPEF, as the chip will see it; alone,",
        "on the slice's own SDC and port budgets, as its sign-off sees it; and from",
        "the top, with the slice replaced by its Liberty view. The figures come",
        f"from {label}. No level is signed off, so they are not sign-off figures.",
        "",
        "A slice port is measured at the leaf pins right behind it, that is, at the",
        "cells that an input feeds and at the cell that drives an output, because",
        "the hierarchical pin itself has no timing. For every such pin we take the",
        "input or output delay which, set in the slice's SDC, would give that pin",
        "the flat arrival (for an output, the flat required time), both counted from",
        "the mean clock arrival at the registers of that slice copy. The BUFx2",
        "driver and the 10 fF load that the slice's SDC assumes, and the slice's own",
        "wire to that pin, are thereby taken out, so the late and early figures",
        "compare directly with the SDC's ``-max`` and ``-min``. The mean is taken as",
        "``/opt/signoff/sdc.tcl`` takes it for the port budgets, midway between",
        "early and late latency at every register on ``clk``, SRAMs left out.",
        "",
        "Note that the SDC's ``-reference_pin`` register applies a ``-max`` input",
        "delay from its late clock arrival and a ``-min`` from its early one (the",
        "other way round for outputs). The late and early figures are the numbers",
        "to write in the SDC, so they differ from the plain arrival less the mean",
        "by that register's spread, which each corner's section gives.",
        "",
        "The slack outside is the ``-max`` less the late figure, or the early figure",
        "less the ``-min``. The slack inside is the slice's own worst slack on the",
        "interface against its budgets, from the slice timed alone, so it is the",
        "same for all four copies. Where the worst pins coincide, outside and inside",
        "add up to roughly the flat slack. They differ by what the slice alone",
        "assumes at its pins, mainly the slew of its BUFx2 drivers (the one on",
        "``clk`` too, which shifts the slice's own clock arrivals) and the 10 fF",
        "loads. An empty cell is a pin that no path reaches (``scan_en`` is held",
        "constant in both modes).",
        "",
        "Inputs",
        "------",
        "",
    ]
    lines += table(["File", "MD5"], [[f"``{path}``", digest(path)]
                                     for name in sorted(inputs) for path in sorted(inputs[name])])
    options = {"slice_netlist": "--slice-netlist", "slice_spef": "--slice-spef", "top_netlist": "--top-netlist",
               "top_spef": "--top-spef", "slice_liberty": "--slice-views"}
    words = ["scripts/flat_timing.sh"]
    for name, option in options.items():
        paths = sorted(inputs.get(name, []))
        if not paths:
            raise InputError(f"no session names its {name}")
        words += [option, str(Path(paths[0]).parent) if name == "slice_liberty" else paths[0]]
    words += ["--out", str(out)]
    lines += ["The sessions were run, and the tables written, by::", "",
              f"   {' '.join(shlex.quote(word) for word in words)}", f"   {command}", ""]

    title = "Worst copy, func"
    lines += [title, "-" * len(title), "",
              "The latest figure at SS and the earliest at FF, each from the copy that",
              "sets it, against the budgets (ps).", ""]
    body = []
    for name, direction, ports in INTERFACES:
        late, late_copy = worst(rows, "func", "SS", name, "late", max)
        early, early_copy = worst(rows, "func", "FF", name, "early", min)
        slow = rows[("func", "SS", name, COPIES[0])]
        fast = rows[("func", "FF", name, COPIES[0])]
        flat_setup = min((slack(rows[("func", "SS", name, copy)]["flat_setup"]) for copy in COPIES
                          if rows[("func", "SS", name, copy)]["flat_setup"] is not None), default=None)
        flat_hold = min((slack(rows[("func", "FF", name, copy)]["flat_hold"]) for copy in COPIES
                         if rows[("func", "FF", name, copy)]["flat_hold"] is not None), default=None)
        body.append([ports, direction,
                     budget_text(slow["budget_max"]), ps(late), late_copy, ps(slack(slow["inside_setup"])), ps(flat_setup),
                     budget_text(fast["budget_min"]), ps(early), early_copy, ps(slack(fast["inside_hold"])), ps(flat_hold)])
    lines += table(["Ports", "Dir", "-max", "Late at SS", "Copy", "Inside setup", "Flat setup",
                    "-min", "Early at FF", "Copy", "Inside hold", "Flat hold"], body)

    for mode in ["func"]:
        for corner in TABLE_CORNERS:
            title = f"Budgets, {mode} at {corner}"
            lines += [title, "-" * len(title), ""]
            sample = rows[(mode, corner, "pkt", COPIES[0])]
            lines += ["The mean clock arrival at the slice's registers is "
                      f"{sample['alone_latency']:.1f} ps in the slice alone and "
                      + ", ".join(f"{rows[(mode, corner, 'pkt', copy)]['latency']:.1f} ps in {copy}" for copy in COPIES)
                      + " in the flat run. The slice's SDC counts its budgets from the register nearest"
                      f" the mean, whose clock arrives {sample['alone_latency'] - sample['reference_early']:.1f} ps before"
                      f" the mean at its earliest and {sample['reference_late'] - sample['alone_latency']:.1f} ps after it"
                      " at its latest. Figures in ps.", ""]
            body = []
            for name, direction, ports in INTERFACES:
                for copy in COPIES:
                    row = rows[(mode, corner, name, copy)]
                    body.append([ports if copy == COPIES[0] else "", copy, direction,
                                 budget_text(row["budget_max"]), ps(row["late"]), ps(row["outside_setup"]),
                                 ps(slack(row["inside_setup"])),
                                 budget_text(row["budget_min"]), ps(row["early"]), ps(row["outside_hold"]),
                                 ps(slack(row["inside_hold"]))])
            lines += table(["Ports", "Copy", "Dir", "-max", "Late", "Outside setup", "Inside setup",
                            "-min", "Early", "Outside hold", "Inside hold"], body)

            title = f"Flat against the abstract, {mode} at {corner}"
            lines += [title, "-" * len(title), "",
                      "Worst slack (ps) of the paths through each interface, flat and with the",
                      f"slice's Liberty view. Differences over {FLAG_PS:.0f} ps are flagged, and the",
                      "table after this one gives their paths, each with its own slack, and their",
                      "causes. Two causes lie in the measurement and are found from the sessions:",
                      "a pin slack that stands above the slack of the worst path through the pin",
                      "by more in one session than in the other, and a path from or to a port of",
                      "the top, whose budgets count from the register nearest the session's mean",
                      "clock arrival, a mean that takes in the slices' registers only in the flat",
                      "session. The others are what the view leaves out, by the kind of arc: the",
                      "slew at ``clk`` and at the input pin (it is written for ideal edges), the",
                      "derate on the slice's own cells and wires (for its setup and hold arcs), and",
                      "every clock-to-output delay but the latest. Their size is measured in",
                      "*Integration notes*, section Flat timing against the timing abstract.", ""]
            body = []
            flagged = []
            for name, direction, ports in INTERFACES:
                for copy in COPIES:
                    row = rows[(mode, corner, name, copy)]
                    cells = [ports if copy == COPIES[0] else "", copy]
                    marks = []
                    for check in ("setup", "hold"):
                        change = difference(row, check)
                        cells += [ps(slack(row[f"flat_{check}"])), ps(slack(row[f"abstract_{check}"])),
                                  "" if change is None else f"{change:+.0f}"]
                        if change is not None and abs(change) > FLAG_PS:
                            marks.append(check)
                            flagged.append((ports, direction, copy, check, change, row))
                    cells.append(", ".join(marks))
                    body.append(cells)
            lines += table(["Ports", "Copy", "Setup flat", "Setup abstract", "Flat less abstract",
                            "Hold flat", "Hold abstract", "Flat less abstract", "Flag"], body)
            if flagged:
                body = [[ports, copy, check, f"{change:+.0f}", path_text(row[f"flat_{check}"]),
                         path_text(row[f"abstract_{check}"]), causes(direction, check, row)]
                        for ports, direction, copy, check, change, row in flagged]
                lines += table(["Ports", "Copy", "Check", "Flat less abstract", "Flat path", "Abstract path", "Cause"],
                               body)

    title = "Shift"
    lines += [title, "-" * len(title), "",
              "In shift every slice port has a ``-max`` of 4 ns and a ``-min`` of 0. The",
              "figures (ps) are the worst over the four copies.", ""]
    body = []
    for corner in TABLE_CORNERS:
        for name, direction, ports in INTERFACES:
            copies = [rows[("shift", corner, name, copy)] for copy in COPIES]

            def least(key, values=copies):
                found = [slack(row[key]) for row in values if row[key] is not None]
                return min(found) if found else None
            late = [row["late"] for row in copies if row["late"] is not None]
            early = [row["early"] for row in copies if row["early"] is not None]
            body.append([corner, ports, ps(max(late) if late else None), ps(min(early) if early else None),
                         ps(slack(copies[0]["inside_setup"])), ps(slack(copies[0]["inside_hold"])),
                         ps(least("flat_setup")), ps(least("abstract_setup")),
                         ps(least("flat_hold")), ps(least("abstract_hold"))])
    lines += table(["Corner", "Ports", "Late", "Early", "Inside setup", "Inside hold",
                    "Setup flat", "Setup abstract", "Hold flat", "Hold abstract"], body)
    return "\n".join(lines).rstrip() + "\n"


def digest(path):
    file = Path(path)
    if not file.is_file():
        raise InputError(f"input {path} is gone, so its digest can't be given")
    hash_ = hashlib.md5()
    with file.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hash_.update(block)
    return hash_.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="output folder of scripts/flat_timing.sh")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--label", default="the databases named below", help="which run the databases come from")
    args = parser.parse_args()
    command = "python3 scripts/budget_table.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
    try:
        rows, inputs = compute(Path(args.flat))
        text = document(rows, inputs, args.flat, args.label, command)
    except InputError as error:
        print(f"budget_table: {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text(text)
    print(f"budget_table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
