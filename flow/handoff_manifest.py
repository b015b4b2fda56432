#!/usr/bin/env python3
import argparse
import datetime
import fnmatch
import hashlib
import os
import re
import subprocess
import sys

# Where each file of the hand-off comes from; the IR files come only with a sign-off run of the
# same layout.
SOURCES = [
    ("conv3d.gds", True, "merged GDS of the final layout"),
    ("conv3d.odb", True, "routed database (the router's own format)"),
    ("conv3d.def", True, "routed DEF of the final layout"),
    ("conv3d.lef", True, "abstract: write_abstract_lef in the SS session, supply pins with the DEF's M8 and M9 metal and "
                         "obstructions on M1 to M7 by flow/abstract_supply.py"),
    ("conv3d_SS.lib", True, "write_timing_model, session with SS alone, functional constraints without port drivers"),
    ("conv3d_TT.lib", True, "write_timing_model, session with TT alone, functional constraints without port drivers"),
    ("conv3d_FF.lib", True, "write_timing_model, session with FF alone, functional constraints without port drivers"),
    ("conv3d.v", True, "final netlist without tap, decap and fill cells (write_verilog -remove_cells)"),
    ("conv3d_physical.v", True, "final netlist with every cell, tap, decap and fill included (write_verilog)"),
    ("conv3d_SS.spef", True, "extract_parasitics of the routed database in the SS session"),
    ("conv3d_TT.spef", True, "extract_parasitics of the routed database in the TT session"),
    ("conv3d_FF.spef", True, "extract_parasitics of the routed database in the FF session"),
    ("conv3d_func_*.sdc", True, "{func_sdc} as read on the routed database at that corner (write_sdc), "
                                "port delays made plain numbers by flow/plain_sdc.py"),
    ("conv3d_shift_*.sdc", True, "constraints/conv3d_shift.sdc as read on the routed database at that corner (write_sdc), "
                                 "port delays made plain numbers by flow/plain_sdc.py"),
    ("vt_mix.txt", True, "flow/vt_mix.py on conv3d.def"),
    ("ir_drop.txt", False, "flow/ir_report.py: drop by rail and worst instance from the sign-off run's ir folder"),
    ("ir_drop_map.png", False, "flow/ir_report.py: worst drop per square micron from ir_*.voltage.csv"),
    ("ir_feed_points.csv", False, "[power] sources of signoff/conv3d.toml, the feed points that the drop assumes"),
    ("ir_*.log", False, "the sign-off run's ir/NET.log"),
    ("ir_*.voltage.csv", False, "the sign-off run's ir/NET.voltage.csv"),
]
CORNER_FILES = {"conv3d_func_*.sdc": 3, "conv3d_shift_*.sdc": 3}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("--release", required=True, help="the release that the views belong to")
    parser.add_argument("--run", default="", help="the name of the layout run, as the runs table gives it")
    parser.add_argument("--tool-log", required=True, help="a log of the views' sessions, for the router's version")
    parser.add_argument("--func-sdc", default="constraints/conv3d_func.sdc", help="the functional constraints read")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.folder) if name != "MANIFEST.tsv" and not name.startswith("."))
    rows, problems = [], []
    matched = set()
    for pattern, required, source in SOURCES:
        found = [name for name in names if fnmatch.fnmatch(name, pattern)]
        if required and not found:
            problems.append(f"no {pattern}")
        if pattern in CORNER_FILES and len(found) != CORNER_FILES[pattern]:
            problems.append(f"{len(found)} files match {pattern}, not {CORNER_FILES[pattern]}")
        for name in found:
            if name not in matched:
                matched.add(name)
                rows.append((name, source.format(func_sdc=args.func_sdc)))
    strays = [name for name in names if name not in matched]
    if strays:
        problems.append(f"files of no known source: {', '.join(strays)}")
    if problems:
        sys.exit("FAIL: hand-off incomplete: " + "; ".join(problems))

    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line]
    tree = "clean" if not changed else f"modified ({len(changed)} files differ from the commit)"
    with open(args.tool_log) as handle:
        tool = re.search(r"generated-by: (.*)", handle.read())
    layout = os.path.join(args.folder, "conv3d.def")
    header = [
        f"# commit\t{commit}",
        f"# tree\t{tree}",
        f"# release\t{args.release}",
        f"# run\t{args.run or 'not named'}",
        f"# layout\tconv3d.def sha256 {sha256(layout)}",
        f"# router\t{tool.group(1) if tool else 'unknown'}",
        f"# made\t{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC by make handoff",
        "file\tsha256\tbytes\tsource",
    ]
    lines = [f"{name}\t{sha256(os.path.join(args.folder, name))}\t{os.path.getsize(os.path.join(args.folder, name))}\t{source}"
             for name, source in sorted(rows)]
    with open(os.path.join(args.folder, "MANIFEST.tsv"), "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    print(f"handoff_manifest: {len(lines)} files, commit {commit[:12]}, tree {tree}")


if __name__ == "__main__":
    main()
