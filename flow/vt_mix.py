#!/usr/bin/env python3
import argparse
import re
import sys

VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
BARRED = ("SLVT", "SRAM")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
CELL = re.compile(r"_ASAP7_75t_(SL|SRAM|R|L)$")
PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER)")
SPARE = "spare_"


def instances_from_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("vt_mix: the DEF has no COMPONENTS section")
    return [(master, name) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)]


def instances_from_verilog(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M | re.S)
    return [(master, name.lstrip("\\")) for master, name in found if master not in KEYWORDS]


def read_sizes(lef_paths):
    """Return {master: area in um2} from the SIZE lines of the LEF macros."""
    sizes = {}
    for path in lef_paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            sys.exit(f"vt_mix: {error}")
        for name, width, height in re.findall(r"^MACRO\s+(\S+)(?:(?!^END\s).)*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S | re.M):
            sizes[name] = float(width) * float(height)
    if not sizes:
        sys.exit("vt_mix: no MACRO SIZE found in the LEF files")
    return sizes


def read_leakage(liberty_paths):
    """Return {cell: leakage in pW}: the groups without a state condition, else the mean over states."""
    leakage = {}
    for path in liberty_paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            sys.exit(f"vt_mix: {error}")
        unit = re.search(r'leakage_power_unit\s*:\s*"1pW"', text)
        if not unit:
            sys.exit(f"vt_mix: {path} does not give leakage in pW")
        cells = re.split(r"^\s*cell\s*\(", text, flags=re.M)[1:]
        for body in cells:
            name = body.split(")", 1)[0].strip().strip('"')
            groups = re.findall(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S)
            plain = [float(re.search(r"value\s*:\s*([-\d.eE+]+)", group).group(1))
                     for group in groups if "when" not in group]
            stated = [float(re.search(r"value\s*:\s*([-\d.eE+]+)", group).group(1))
                      for group in groups if "when" in group]
            if plain:
                leakage[name] = sum(plain)
            elif stated:
                leakage[name] = sum(stated) / len(stated)
    if not leakage:
        sys.exit("vt_mix: no leakage found in the Liberty files")
    return leakage


def read_instances(path):
    """Return [(master, instance name)] of a DEF or a gate netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"vt_mix: {error}")
    is_def = path.endswith(".def") or re.search(r"^DESIGN\s", text, re.M)
    instances = instances_from_def(text) if is_def else instances_from_verilog(text)
    if not instances:
        sys.exit(f"vt_mix: no instances found in {path}")
    return instances


def read_masters(path):
    return [master for master, _ in read_instances(path)]


def leakage_by_class(masters, leakage):
    """Return {class: leakage in uW} over the logic cells; a cell without a figure stops the report."""
    totals = {}
    for master in masters:
        kind = classify(master)
        if kind not in VT_TAGS.values() or PHYSICAL.match(master):
            continue
        if master not in leakage:
            sys.exit(f"vt_mix: {master} has no leakage in the Liberty files")
        totals[kind] = totals.get(kind, 0.0) + leakage[master] * 1e-6
    return totals


def classify(master):
    match = CELL.search(master)
    if match:
        return VT_TAGS[match.group(1)]
    return "macro" if master.startswith("fakeram") else "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a gate netlist (.v) or a DEF")
    parser.add_argument("--out", help="also write the table here")
    parser.add_argument("--lef", nargs="*", help="cell LEF files, for the area of each class")
    parser.add_argument("--liberty", nargs="*", help="Liberty files of one corner, for the cells' leakage")
    parser.add_argument("--against", help="another design, whose leakage is given beside this one's")
    args = parser.parse_args()
    if args.against and not args.liberty:
        sys.exit("vt_mix: --against needs --liberty")

    instances = read_instances(args.design)
    masters = [master for master, _ in instances]

    # COUNT BY VT
    # Logic cells, spare cells and physical cells (taps, decaps, fillers) are counted apart, so
    # that the share of LVT speaks of the cells that time. The spare rows appear only in a
    # design that has spare cells.
    sizes = read_sizes(args.lef) if args.lef else None
    counts = {}
    areas = {}
    for master, name in instances:
        kind = classify(master)
        if PHYSICAL.match(master):
            group = "physical"
        elif name.startswith(SPARE):
            group = "spare"
        else:
            group = "logic"
        counts[(group, kind)] = counts.get((group, kind), 0) + 1
        if sizes is not None:
            if master not in sizes:
                sys.exit(f"vt_mix: {master} has no SIZE in the LEF files")
            areas[(group, kind)] = areas.get((group, kind), 0.0) + sizes[master]

    lines = [f"Vt mix of {args.design}", ""]
    header = f"{'cells':9} {'class':6} {'instances':>10} {'share':>8}"
    if sizes is not None:
        header += f" {'area um2':>12} {'share':>8}"
    lines.append(header)
    has_spares = any(group == "spare" for group, _ in counts)
    for group in ("logic", "spare", "physical") if has_spares else ("logic", "physical"):
        group_cells = sum(counts.get((group, vt), 0) for vt in VT_TAGS.values())
        group_area = sum(areas.get((group, vt), 0.0) for vt in VT_TAGS.values())
        for kind in ("RVT", "LVT", "SLVT", "SRAM", "macro", "other"):
            count = counts.get((group, kind), 0)
            if group != "logic" and kind in ("macro", "other") and not count:
                continue
            is_cell = kind in VT_TAGS.values()
            line = f"{group:9} {kind:6} {count:10d}"
            line += f" {100.0 * count / group_cells:7.2f}%" if is_cell and group_cells else "        -"
            if sizes is not None:
                area = areas.get((group, kind), 0.0)
                line += f" {area:12.1f}"
                line += f" {100.0 * area / group_area:7.2f}%" if is_cell and group_area else "        -"
            lines.append(line)
    # LEAKAGE
    # Liberty leakage of the logic cells. Taps, fillers and decaps have no Liberty view, and the
    # macros are left out.
    if args.liberty:
        leakage = read_leakage(args.liberty)
        designs = [(args.design, leakage_by_class(masters, leakage))]
        if args.against:
            designs.append((args.against, leakage_by_class(read_masters(args.against), leakage)))
        lines.append("")
        lines.append(f"{'leakage uW':10} {'RVT':>10} {'LVT':>10} {'total':>10}  design")
        for name, totals in designs:
            total = sum(totals.values())
            lines.append(f"{'':10} {totals.get('RVT', 0.0):10.2f} {totals.get('LVT', 0.0):10.2f} {total:10.2f}  {name}")
        if args.against:
            ratio = sum(designs[0][1].values()) / sum(designs[1][1].values())
            lines.append(f"ratio to {args.against}: {ratio:.3f}")

    barred = sum(count for (group, kind), count in counts.items() if kind in BARRED)
    lines.append("")
    lines.append("FAIL: cells outside the RVT and LVT set" if barred else "PASS: no SLVT or SRAM-Vt cell")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)
    sys.exit(1 if barred else 0)


if __name__ == "__main__":
    main()
