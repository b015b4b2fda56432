#!/usr/bin/env python3
import argparse
import re
import sys

VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
BARRED = ("SLVT", "SRAM")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
CELL = re.compile(r"_ASAP7_75t_(SL|SRAM|R|L)$")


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


def classify(master):
    match = CELL.search(master)
    if match:
        return VT_TAGS[match.group(1)]
    return "macro" if master.startswith("fakeram") else "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a gate netlist (.v) or a DEF")
    parser.add_argument("--out", help="also write the table here")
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
    counts = {}
    for master in masters:
        kind = classify(master)
        counts[kind] = counts.get(kind, 0) + 1
    cells = sum(counts.get(vt, 0) for vt in VT_TAGS.values())

    lines = [f"Vt mix of {args.design}", "", f"{'class':8} {'instances':>10} {'share':>8}"]
    for kind in ("RVT", "LVT", "SLVT", "SRAM", "macro", "other"):
        count = counts.get(kind, 0)
        share = f"{100.0 * count / cells:7.2f}%" if kind in VT_TAGS.values() and cells else "       -"
        lines.append(f"{kind:8} {count:10d} {share}")
    barred = sum(counts.get(kind, 0) for kind in BARRED)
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
