#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

PIXEL_UM = 1.0
SCALE = 2


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_log(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(Supply voltage|Worstcase voltage|Average IR drop|Worstcase IR drop|Percentage drop)\s*:\s*(\S+)", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    missing = {"Supply voltage", "Worstcase IR drop", "Percentage drop"} - figures.keys()
    if missing:
        sys.exit(f"FAIL: {path} has no {', '.join(sorted(missing))}")
    return figures


# Each instance's drop is its distance from the rail's ideal voltage: below the supply on VDD,
# above ground on VSS.
def read_drops(path, supply):
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if supply > 0 else volts
            drops.append((drop, row["Instance"], float(row["X location"]), float(row["Y location"])))
    if not drops:
        sys.exit(f"FAIL: {path} holds no instance")
    return drops


def colour(fraction):
    """Dark blue through green and yellow to red."""
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 160)), (0.6, (120, 200, 60)), (0.8, (250, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low) if high > low else 0
            return bytes(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])


def read_macros(def_path, lef_paths):
    """{instance: (x0, y0, x1, y1) in um} of the macros, whose one supply point stands for their outline."""
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    macros = {}
    for name, master, x, y, orient in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section, re.M):
        if master in sizes:
            width, height = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
            macros[name.replace("\\", "")] = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    return macros


def draw_map(drops, die, top, path, macros):
    """A PPM of the worst drop in each square micron, on a scale from 0 to top."""
    columns = int(die[0] / PIXEL_UM) + 1
    rows = int(die[1] / PIXEL_UM) + 1
    worst = [[-1.0] * columns for _ in range(rows)]
    for drop, name, x, y in drops:
        x0, y0, x1, y1 = macros.get(name, (x, y, x, y))
        for row in range(max(int(y0 / PIXEL_UM), 0), min(int(y1 / PIXEL_UM), rows - 1) + 1):
            for column in range(max(int(x0 / PIXEL_UM), 0), min(int(x1 / PIXEL_UM), columns - 1) + 1):
                if drop > worst[row][column]:
                    worst[row][column] = drop
    pixels = bytearray()
    for row in reversed(worst):
        for value in row:
            pixels += b"\xff\xff\xff" if value < 0 else colour(min(max(value / top, 0.0), 1.0))
    with open(path, "wb") as handle:
        handle.write(f"P6 {columns} {rows} 255\n".encode() + bytes(pixels))


def font():
    try:
        found = subprocess.run(["fc-match", "-f", "%{file}", "sans"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return None
    return found if os.path.isfile(found) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off command's output folder of the design")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the views come from")
    parser.add_argument("--config", required=True, help="the sign-off feed points, a file with a [power] table of sources")
    parser.add_argument("--macro-lefs", nargs="*", default=[], help="LEFs that give the macros' outlines for the map")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True, help="the hand-off folder")
    args = parser.parse_args()

    # SAME LAYOUT
    # The drop belongs to the views only if the sign-off run read this very DEF. A run can read more
    # than one DEF (a frozen table reads the base release's as its reference), so the DEF is looked up
    # by its path in the run's inputs and its content compared.
    report_path = os.path.join(args.signoff, "report.json")
    ir_dir = os.path.join(args.signoff, "ir")
    if not os.path.isfile(report_path) or not os.path.isdir(ir_dir):
        print(f"ir_report: no sign-off run in {args.signoff}; the hand-off has no IR report")
        return
    with open(report_path) as handle:
        report = json.load(handle)
    read_hash = report.get("inputs", {}).get(os.path.relpath(args.def_file))
    if read_hash != sha256(args.def_file):
        print(f"ir_report: the sign-off run in {args.signoff} did not read this DEF; the hand-off has no IR report")
        return
    check = report.get("checks", {}).get("ir")
    if not check:
        sys.exit(f"FAIL: {report_path} has no ir check")

    # FEED POINTS
    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    with open(os.path.join(args.out, "ir_feed_points.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "layer", "x_um", "y_um"])
        for net in args.rails:
            if not sources.get(net):
                sys.exit(f"FAIL: {args.config} gives no [power] sources for {net}")
            for layer, x, y in sources[net]:
                writer.writerow([net, layer, f"{x:.3f}", f"{y:.3f}"])

    # DROP BY RAIL
    lines = [f"Static IR drop of {os.path.basename(args.def_file)} (sha256 {read_hash[:12]}), from the sign-off run in {args.signoff}",
             f"sign-off check ir: {check.get('status')}"]
    lines += [f"  {item['status']} {item['name']}: {item['text']}" for item in check.get("items", [])]
    lines += [f"  note: {note}" for note in check.get("notes", [])]
    lines.append("")
    lines.append(f"{'rail':5} {'supply V':>9} {'worst mV':>9} {'worst %':>8} {'mean mV':>8} {'feeds':>6}  worst instance (x, y um)")
    rails = {}
    for net in args.rails:
        log = read_log(os.path.join(ir_dir, f"{net}.log"))
        supply = log["Supply voltage"]
        drops = read_drops(os.path.join(ir_dir, f"{net}.voltage.csv"), supply)
        worst = max(drops)
        if abs(worst[0] - log["Worstcase IR drop"]) > 1e-4:
            sys.exit(f"FAIL: {net}: worst instance drop {worst[0]:.6f} V against the log's {log['Worstcase IR drop']:.6f} V")
        rails[net] = drops
        lines.append(f"{net:5} {supply:9.3f} {1000 * worst[0]:9.2f} {log['Percentage drop']:8.2f} "
                     f"{1000 * log.get('Average IR drop', 0):8.2f} {len(sources[net]):6d}  {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f})")
        for suffix in ("log", "voltage.csv"):
            shutil.copyfile(os.path.join(ir_dir, f"{net}.{suffix}"), os.path.join(args.out, f"ir_{net}.{suffix}"))
    lines.append("")
    lines.append("Feed points: ir_feed_points.csv, the [power] sources of the sign-off configuration.")
    with open(os.path.join(args.out, "ir_drop.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # DROP MAP
    # Both rails on one scale, from 0 to the larger worst drop; white where no instance sits. A
    # macro is fed at one point in the solver, so its drop is drawn over its whole outline.
    die_text = open(args.def_file).read(1 << 16)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", die_text, re.M).group(1))
    die = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"^DIEAREA(.*?);", die_text, re.M).group(1))]
    top = max(max(rails[net])[0] for net in args.rails)
    work = os.path.join(args.out, ".drop_map")
    os.makedirs(work, exist_ok=True)
    panels = []
    label_font = font()
    macros = read_macros(args.def_file, args.macro_lefs)
    for net in args.rails:
        raw = os.path.join(work, f"{net}.ppm")
        draw_map(rails[net], (die[2] - die[0], die[3] - die[1]), top, raw, macros)
        panel = os.path.join(work, f"{net}.png")
        command = ["convert", raw, "-scale", f"{100 * SCALE}%", "-bordercolor", "white", "-border", "10"]
        if label_font:
            command += ["-gravity", "north", "-splice", "0x24", "-font", label_font, "-pointsize", "16",
                        "-annotate", "+0+4", f"{net}: worst {1000 * max(rails[net])[0]:.1f} mV"]
        subprocess.run(command + [panel], check=True)
        panels.append(panel)
    bar = os.path.join(work, "bar.ppm")
    steps = 400
    with open(bar, "wb") as handle:
        handle.write(f"P6 {steps} 16 255\n".encode() + b"".join(colour(index / (steps - 1)) for index in range(steps)) * 16)
    bar_panel = os.path.join(work, "bar.png")
    command = ["convert", bar, "-bordercolor", "white", "-border", "10"]
    if label_font:
        command += ["-gravity", "south", "-splice", "0x22", "-font", label_font, "-pointsize", "14",
                    "-annotate", "+0+2", f"drop 0 to {1000 * top:.1f} mV"]
    subprocess.run(command + [bar_panel], check=True)
    picture = os.path.join(args.out, "ir_drop_map.png")
    subprocess.run(["convert", "(", *panels, "+append", ")", bar_panel, "-gravity", "center", "-background", "white",
                    "-append", "-colors", "64", f"PNG8:{picture}"], check=True)
    shutil.rmtree(work)
    print(f"ir_report: {picture}")


if __name__ == "__main__":
    main()
