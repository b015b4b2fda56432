#!/usr/bin/env python3
import argparse
import re
import sys

FILL = re.compile(r"^(DECAP|FILLER)")
TIMING_KEYS = [f"{check}_{corner}_{figure}" for corner in ("slow", "fast")
               for check in ("setup", "hold") for figure in ("wns", "tns")]
LIMIT_KEYS = ["max_slew_violations", "max_capacitance_violations", "max_fanout_violations"]
SUMMARY_KEYS = ["router_violations"] + TIMING_KEYS + LIMIT_KEYS
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def fail(message):
    sys.exit(f"eco_report: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


def section(text, name, path):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        fail(f"{path} has no {name} section")
    return found.group(1)


def read_def(path):
    text = read_text(path)

    # CELLS
    cells = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        cells[name] = (master, place.groups()[1:] if place else None)

    # NETS
    # A net's wiring is kept as its sorted segment lines, so that only a change of metal counts.
    nets = {}
    for entry in re.split(r";\s*\n", section(text, "NETS", path)):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.groups()
        at = body.find("+ ROUTED")
        wiring = body[at:] if at >= 0 else ""
        nets[name] = tuple(sorted(line.strip() for line in wiring.splitlines() if line.strip()))
    if not cells or not nets:
        fail(f"{path} holds no cells or no nets")
    return cells, nets


def read_summary(path):
    figures = {}
    for line in read_text(path).splitlines():
        parts = line.split()
        if len(parts) != 2:
            fail(f"{path}: unparsed line '{line}'")
        try:
            figures[parts[0]] = float(parts[1])
        except ValueError:
            fail(f"{path}: unparsed line '{line}'")
    missing = [key for key in SUMMARY_KEYS if key not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--before", required=True, help="summary of the start database")
    parser.add_argument("--after", required=True, help="summary of the ECO database")
    parser.add_argument("--setup-margin", type=float, required=True, help="the repair's setup margin, ps")
    parser.add_argument("--hold-margin", type=float, required=True, help="the repair's hold margin, ps")
    parser.add_argument("--functional", action="store_true",
                        help="a functional change: new paths may lower a worst slack, which must stay positive")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells_before, nets_before = read_def(args.before_def)
    cells_after, nets_after = read_def(args.after_def)
    before = read_summary(args.before)
    after = read_summary(args.after)

    # CHANGED CELLS
    def logic(cells):
        return {name: entry for name, entry in cells.items() if not FILL.match(entry[0])}

    logic_before = logic(cells_before)
    logic_after = logic(cells_after)
    kept = logic_before.keys() & logic_after.keys()
    changes = {
        "cells added": len(logic_after.keys() - logic_before.keys()),
        "cells removed": len(logic_before.keys() - logic_after.keys()),
        "cells resized": sum(logic_before[name][0] != logic_after[name][0] for name in kept),
        "cells moved": sum(logic_before[name][1] != logic_after[name][1] for name in kept),
        "fill cells before": len(cells_before) - len(logic_before),
        "fill cells after": len(cells_after) - len(logic_after),
        "fill cells kept in place": sum(1 for name, entry in cells_after.items()
                                        if FILL.match(entry[0]) and cells_before.get(name) == entry),
        "nets added": len(nets_after.keys() - nets_before.keys()),
        "nets removed": len(nets_before.keys() - nets_after.keys()),
        "nets rerouted": sum(nets_before[name] != nets_after[name]
                             for name in nets_before.keys() & nets_after.keys()),
    }

    lines = [f"ECO of {args.before_def}", f"into {args.after_def}", ""]
    lines += [f"{key:26} {value:8d}" for key, value in changes.items()]

    # TIMING
    lines += ["", "functional mode, extracted parasitics (ps)", "",
              f"{'figure':18} {'before':>9} {'after':>9}"]
    for key in TIMING_KEYS:
        check, corner, figure = key.split("_")
        label = f"{check} {figure.upper()} {CORNER_NAMES[corner]}"
        lines.append(f"{label:18} {before[key]:9.1f} {after[key]:9.1f}")
    lines.append("")
    for key in ["router_violations"] + LIMIT_KEYS:
        lines.append(f"{key.replace('_', ' '):28} {int(before[key]):6d} {int(after[key]):6d}")

    # VERDICT
    # A worst slack may fall only while it stays above the repair's margin, since hold repair
    # spends setup slack by design. Any fall of a total negative slack fails.
    margins = {"setup": args.setup_margin, "hold": args.hold_margin}
    faults = []
    if after["router_violations"] > 0:
        faults.append(f"{int(after['router_violations'])} router violations")
    for key in TIMING_KEYS:
        check, _, figure = key.split("_")
        floor = before[key] if figure == "tns" else min(before[key], margins[check])
        if args.functional and figure == "wns":
            floor = min(before[key], 0.0)
        if after[key] < floor:
            faults.append(f"{key} fell from {before[key]:.1f} to {after[key]:.1f} ps")
    for key in LIMIT_KEYS:
        if after[key] > before[key]:
            faults.append(f"{key} rose from {int(before[key])} to {int(after[key])}")
    lines.append("")
    passed = ("PASS: no router violation, no limit worse than before, no total negative slack worse than before, "
              "no worst slack below zero" if args.functional else
              "PASS: no router violation, no limit worse than before, no slack worse than before "
              "or below the repair margin")
    lines += [f"FAIL: {fault}" for fault in faults] or [passed]

    report = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
