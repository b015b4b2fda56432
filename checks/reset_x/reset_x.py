#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH = Path(__file__).resolve().parent / "reset_x_tb.sv"
SUMMARY = re.compile(r"reset_x: (\d+) clk edges, (\d+) pclk edges checked, (\d+) unknown values")
START = re.compile(r"reset_x: unknown at start (\d)")
ACTIVITY = re.compile(r"reset_x: (\d+) clk edges with a chip enable, (\d+) APB completions, (\d+) with PSLVERR")


def fail(message):
    print(f"RESET-X FAIL: {message}")
    sys.exit(1)


def source_files(root, source_root, kit_cells):
    sequential = sorted(kit_cells.glob("asap7sc7p5t_SEQ_RVT_*.v"))
    if not sequential:
        fail(f"no sequential cell models in {kit_cells}")
    design = json.loads((root / "design.json").read_text())
    # The design file names the RTL in a copy under build/; the same files lie in rtl/ of source_root.
    files = [source_root / "rtl" / Path(name).name for name in design["files"]]
    files += [root / "tb" / "models" / f"{macro}.sv" for macro in design["macros"]]
    files += [sequential[0], BENCH]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"missing input {missing[0]}")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=Path.cwd(), help="repository root")
    parser.add_argument("--source-root", type=Path, help="the folder whose rtl/ holds the RTL files (default: root)")
    parser.add_argument("--kit-cells", type=Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulate", default=os.environ.get("SIM_FOUR_STATE", ""),
                        help="four-state simulator command, with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    if "{files}" not in args.simulate or "{top}" not in args.simulate:
        fail("no four-state simulator command with {files} and {top} (SIM_FOUR_STATE)")

    root = args.root.resolve()
    source_root = (args.source_root or root).resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in source_files(root, source_root, args.kit_cells)))

    command = [word.format(files=file_list, top="reset_x_tb") for word in shlex.split(args.simulate)]
    log_path = work / "reset_x.log"
    print(f"reset_x: {shlex.join(command)}")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"simulation still running after {args.timeout} s ({log_path})")
        except OSError as error:
            fail(f"the simulator did not start: {error}")
    seconds = time.monotonic() - start

    log_text = log_path.read_text(errors="replace")
    for line in log_text.splitlines():
        if line.startswith("UNKNOWN") or line.startswith("reset_x:"):
            print(line)
    summary = SUMMARY.search(log_text)
    if summary is None:
        fail(f"the simulation ended without its summary, exit {result.returncode} ({log_path})")
    clk_edges, pclk_edges, unknown = (int(value) for value in summary.groups())
    if unknown:
        fail(f"{unknown} unknown control values after reset ({log_path})")
    if result.returncode != 0:
        fail(f"the simulator exited with {result.returncode} ({log_path})")
    start_line = START.search(log_text)
    if start_line is None or start_line.group(1) != "1":
        fail("the outputs were not unknown before reset, so the start was not all X")

    # The window must hold memory accesses and APB completions, or it proves little.
    activity = ACTIVITY.search(log_text)
    if activity is None:
        fail(f"the simulation printed no activity line ({log_path})")
    enables, completions, errors = (int(value) for value in activity.groups())
    if enables == 0 or completions < 4 or errors == 0:
        fail("the window held no memory access, fewer than four APB accesses or no refused one")
    print(f"RESET-X PASS: {clk_edges} clk and {pclk_edges} pclk edges without an unknown control output "
          f"({seconds:.0f} s)")


if __name__ == "__main__":
    main()
