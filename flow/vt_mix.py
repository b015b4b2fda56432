#!/usr/bin/env python3
import argparse
import re
import sys

VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
BARRED = ("SLVT", "SRAM")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
CELL = re.compile(r"_ASAP7_75t_(SL|SRAM|R|L)$")
PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER)")


def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("vt_mix: the DEF has no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_from_verilog(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M | re.S)
    return [name for name in found if name not in KEYWORDS]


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
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"vt_mix: {error}")
    is_def = args.design.endswith(".def") or re.search(r"^DESIGN\s", text, re.M)
    masters = masters_from_def(text) if is_def else masters_from_verilog(text)
    if not masters:
        sys.exit(f"vt_mix: no instances found in {args.design}")

    # COUNT BY VT
    # Logic cells and physical cells (taps, decaps, fillers) are counted apart, so that the share
    # of LVT speaks of the cells that time.
    sizes = read_sizes(args.lef) if args.lef else None
    counts = {}
    areas = {}
    for master in masters:
        kind = classify(master)
        group = "physical" if PHYSICAL.match(master) else "logic"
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
    for group in ("logic", "physical"):
        group_cells = sum(counts.get((group, vt), 0) for vt in VT_TAGS.values())
        group_area = sum(areas.get((group, vt), 0.0) for vt in VT_TAGS.values())
        for kind in ("RVT", "LVT", "SLVT", "SRAM", "macro", "other"):
            count = counts.get((group, kind), 0)
            if group == "physical" and kind in ("macro", "other") and not count:
                continue
            is_cell = kind in VT_TAGS.values()
            line = f"{group:9} {kind:6} {count:10d}"
            line += f" {100.0 * count / group_cells:7.2f}%" if is_cell and group_cells else "        -"
            if sizes is not None:
                area = areas.get((group, kind), 0.0)
                line += f" {area:12.1f}"
                line += f" {100.0 * area / group_area:7.2f}%" if is_cell and group_area else "        -"
            lines.append(line)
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
