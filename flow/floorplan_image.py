#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

# UNITS
# Instance name patterns after the RTL hierarchy of conv3d.sv. The netlist is flat, so a register
# keeps its hierarchical name but a gate does not, and gates take the unit of their neighbours.
UNITS = [
    ("FFT lane 0", "#4e79a7", r"g_lane\[0\]\."),
    ("FFT lane 1", "#76b7b2", r"g_lane\[1\]\."),
    ("crossbar, hub and address generator", "#f28e2b", r"u_xbar\.|u_addr_gen\."),
    ("exponent unit", "#e15759", r"u_exp_unit\."),
    ("influence multiplier", "#b07aa1", r"u_infl_mul\.|u_coef_port\."),
    ("input packer", "#59a14f", r"u_in_packer\.|beat_"),
    ("output stream", "#edc948", r"u_out_stream\.|pot_"),
    ("APB registers", "#9c755f", r"u_apb_regs\."),
    ("pass control, resets, clock gates", "#ff9da7", r"u_pass_ctrl\.|u_rst_|u_gate_|mode_|ix_late|busy_late"),
]
GREYS = [
    ("clock tree", "#5a5a5a", r"clkbuf_|sram_clock_buffer"),
    ("repair buffers", "#b4b4b4", r"hold\d|rebuffer\d|load_slew\d|input\d|output\d|port_buffer_"),
]
MACROS = [
    ("u_bank0 to u_bank7", r"u_bank[0-7]$", 8, "grid bank"),
    ("u_coef", r"u_coef$", 1, "coefficients"),
    ("u_tags", r"u_tags$", 1, "pencil tags"),
]
PIN_GROUPS = [
    ("chg_ (charge in)", "#006d2c", r"chg_"),
    ("pot_ (potential out)", "#b2182b", r"pot_"),
    ("apb_", "#5e3c99", r"apb_"),
    ("scan_", "#e08214", r"scan_"),
    ("clocks and resets", "#000000", r"clk$|pclk$|rst_n$|presetn$"),
]
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
DIE_FILL = "#f4f4f4"
MACRO_FILL = "#d9dee6"
MACRO_EDGE = "#2b3a4a"
STRAP_COLOUR = "#6b5a2e"
MARK_COLOUR = "#d7191c"
STRAP_ALPHA = 0.15

# Nets with more pins than this (clocks, resets, scan enable) take no part in the unit vote,
# because they join every unit.
HIGH_FANOUT = 64


class PictureError(Exception):
    pass


def hex_rgb(colour):
    return tuple(int(colour[i:i + 2], 16) for i in (1, 3, 5))


def read_lefs(paths):
    """Return {master: (class, width, height)} in microns."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise PictureError(f"LEF {path} not found")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = ["CORE", 0.0, 0.0]
                elif name and words[0] == "CLASS":
                    masters[name][0] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name][1] = float(words[1])
                    masters[name][2] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return {name: tuple(value) for name, value in masters.items()}


def read_def(path):
    if not os.path.isfile(path):
        raise PictureError(f"DEF {path} not found")
    design = {"units": None, "die": None, "components": [], "pins": [], "straps": [], "nets": []}
    section = None
    statement = ""
    net_pins = None
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    stripe = re.compile(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    corners = [(int(x), int(y)) for x, y in pair.findall(line)]
                    xs = [x for x, _ in corners]
                    ys = [y for _, y in corners]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith(("COMPONENTS", "PINS", "SPECIALNETS", "NETS")):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue

            # COMPONENTS AND PINS
            if section in ("COMPONENTS", "PINS"):
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if section == "COMPONENTS":
                    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(words))
                    if place:
                        design["components"].append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
                else:
                    text = " ".join(words)
                    use = re.search(r"\+\s+USE\s+(\S+)", text)
                    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if place and not (use and use.group(1) in ("POWER", "GROUND")):
                        design["pins"].append((words[1], int(place.group(1)), int(place.group(2))))

            # M9 STRAPS
            elif section == "SPECIALNETS":
                for width, x0, y0, x1, y1 in stripe.findall(line):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design["straps"].append((int(width), int(x0), int(y0), int(x1), int(y1)))

            # NET CONNECTIONS
            elif section == "NETS":
                text = line
                if line.lstrip().startswith("- "):
                    net_pins = []
                    text = line.lstrip()[2:].split(None, 1)[1] if len(line.split()) > 2 else ""
                if net_pins is None:
                    continue
                ends = [position for position in (text.find("+"), text.find(";")) if position >= 0]
                cut = min(ends) if ends else len(text)
                net_pins.extend(instance for instance, _ in pair.findall(text[:cut]) if instance != "PIN")
                if ends:
                    design["nets"].append(net_pins)
                    net_pins = None
    if design["units"] is None or design["die"] is None:
        raise PictureError(f"{path} has no UNITS or DIEAREA line")
    if not design["components"]:
        raise PictureError(f"{path} has no placed component")
    return design


def classify(design, masters):
    """Split components into macros and standard cells; give each cell its unit or grey class."""
    macros = []
    cells = []
    missing = sorted({master for _, master, _, _, _ in design["components"] if master not in masters})
    if missing:
        raise PictureError("masters not found in the LEFs: " + ", ".join(missing[:8]))
    unit_patterns = [re.compile(pattern) for _, _, pattern in UNITS]
    grey_patterns = [re.compile(pattern) for _, _, pattern in GREYS]
    for name, master, x, y, orient in design["components"]:
        kind, width, height = masters[master]
        if kind.startswith(SKIPPED_CLASSES):
            continue
        plain = name.replace("\\", "")
        if kind.startswith("BLOCK"):
            macros.append((plain, master, x, y, orient, width, height))
            continue
        unit = next((index for index, pattern in enumerate(unit_patterns) if pattern.match(plain)), None)
        grey = next((index for index, pattern in enumerate(grey_patterns) if pattern.match(plain)), None)
        cells.append([name, x, y, orient, width, height, unit, grey])
    return macros, cells


def assign_units(cells, nets):
    """Give every unnamed gate and buffer the unit most of its neighbours belong to, nearest first."""
    index = {cell[0]: position for position, cell in enumerate(cells)}
    neighbours = collections.defaultdict(list)
    for net in nets:
        members = [index[name] for name in net if name in index]
        if len(members) < 2 or len(members) > HIGH_FANOUT:
            continue
        for member in members:
            neighbours[member].append(members)
    unknown = {position for position, cell in enumerate(cells) if cell[6] is None}
    rounds = 0
    while unknown:
        found = {}
        for position in unknown:
            votes = collections.Counter()
            for members in neighbours[position]:
                for other in members:
                    if other != position and cells[other][6] is not None:
                        votes[cells[other][6]] += 1
            if votes:
                found[position] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not found:
            break
        for position, unit in found.items():
            cells[position][6] = unit
        unknown -= found.keys()
        rounds += 1
    return rounds, len(unknown)


def footprint(x, y, orient, width, height, units):
    width_dbu = width * units
    height_dbu = height * units
    if orient in ("E", "W", "FE", "FW"):
        width_dbu, height_dbu = height_dbu, width_dbu
    return x, y, x + width_dbu, y + height_dbu


class Canvas:
    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.pixels = [list(background) for _ in range(width * height)]

    def blend(self, column, row, colour, alpha):
        if 0 <= column < self.width and 0 <= row < self.height and alpha > 0:
            pixel = self.pixels[row * self.width + column]
            for channel in range(3):
                pixel[channel] += (colour[channel] - pixel[channel]) * min(alpha, 1.0)

    def cover(self, box, visit):
        """Call visit(column, row, fraction) for every pixel that box (in pixels) overlaps."""
        left, top, right, bottom = box
        for row in range(max(int(top), 0), min(int(bottom) + 1, self.height)):
            span_y = min(bottom, row + 1) - max(top, row)
            if span_y <= 0:
                continue
            for column in range(max(int(left), 0), min(int(right) + 1, self.width)):
                span_x = min(right, column + 1) - max(left, column)
                if span_x > 0:
                    visit(column, row, span_x * span_y)

    def write_ppm(self, path):
        with open(path, "wb") as handle:
            handle.write(f"P6\n{self.width} {self.height}\n255\n".encode())
            handle.write(bytes(min(255, max(0, round(value))) for pixel in self.pixels for value in pixel))


def draw(design, macros, cells, out, width, marked=frozenset(), mark_label="cell added by the ECO"):
    units = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    margin = 14
    scale = (width - 2 * margin) / (die_x1 - die_x0)
    die_w = round((die_x1 - die_x0) * scale)
    die_h = round((die_y1 - die_y0) * scale)

    def to_px(x, y):
        return (x - die_x0) * scale, (die_y1 - y) * scale

    def box_px(x0, y0, x1, y1):
        left, top = to_px(x0, y1)
        right, bottom = to_px(x1, y0)
        return left, top, right, bottom

    # CELL DENSITY BY CLASS
    # Each pixel takes the colour of the class with most cell area in it, blended with the die
    # fill by the cell utilisation of the pixel, so that empty channels stay light.
    classes = len(UNITS) + len(GREYS)
    area = [[0.0] * (die_w * die_h) for _ in range(classes)]
    canvas = Canvas(die_w, die_h, hex_rgb(DIE_FILL))
    for name, x, y, orient, cell_w, cell_h, unit, grey in cells:
        slot = len(UNITS) + grey if grey is not None else unit
        if slot is None:
            continue
        layer = area[slot]

        def add(column, row, fraction, layer=layer):
            layer[row * die_w + column] += fraction

        canvas.cover(box_px(*footprint(x, y, orient, cell_w, cell_h, units)), add)
    colours = [hex_rgb(colour) for _, colour, _ in UNITS + GREYS]
    for position in range(die_w * die_h):
        shares = [layer[position] for layer in area]
        total = sum(shares)
        if total > 0:
            slot = max(range(classes), key=shares.__getitem__)
            canvas.blend(position % die_w, position // die_w, colours[slot], 0.25 + 1.5 * total)

    # MACROS AND STRAPS
    macro_boxes = []
    for name, master, x, y, orient, macro_w, macro_h in macros:
        box = box_px(*footprint(x, y, orient, macro_w, macro_h, units))
        macro_boxes.append((name, master, box))
        fill = hex_rgb(MACRO_FILL)
        canvas.cover(box, lambda column, row, fraction: canvas.blend(column, row, fill, fraction))
    strap = hex_rgb(STRAP_COLOUR)
    for strap_w, x0, y0, x1, y1 in design["straps"]:
        half = strap_w / 2
        box = box_px(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        canvas.cover(box, lambda column, row, fraction: canvas.blend(column, row, strap, STRAP_ALPHA * fraction))

    # OVERLAY
    legend_top = margin + die_h + 16
    row_height = 16
    columns = 3
    entries = [(label, colour, "cell") for label, colour, _ in UNITS + GREYS]
    entries += [("SRAM macro", MACRO_FILL, "macro"), ("M9 strap", STRAP_COLOUR, "strap")]
    if marked:
        entries.append((mark_label, MARK_COLOUR, "cell"))
    pin_entries = [(label, colour, "pin") for label, colour, _ in PIN_GROUPS]
    cell_rows = -(-len(entries) // columns)
    height = legend_top + (cell_rows + 2) * row_height + 8
    mvg = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0,0 {width},{height}"]
    with tempfile.TemporaryDirectory() as scratch:
        raster = os.path.join(scratch, "cells.ppm")
        canvas.write_ppm(raster)
        mvg.append(f"image over {margin},{margin} {die_w},{die_h} '{raster}'")
        mvg += ["fill none", "stroke '#333333'", "stroke-width 1",
                f"rectangle {margin - 0.5},{margin - 0.5} {margin + die_w + 0.5},{margin + die_h + 0.5}"]

        # cells of the ECO, at least 4 px so that a single gate shows
        if marked:
            mvg += ["stroke none", f"fill '{MARK_COLOUR}'"]
            for name, x, y, orient, cell_w, cell_h, unit, grey in cells:
                if name.replace("\\", "") not in marked:
                    continue
                left, top, right, bottom = box_px(*footprint(x, y, orient, cell_w, cell_h, units))
                centre_x = margin + (left + right) / 2
                centre_y = margin + (top + bottom) / 2
                mvg.append(f"rectangle {centre_x - 2:.1f},{centre_y - 2:.1f} {centre_x + 2:.1f},{centre_y + 2:.1f}")
            mvg.append("fill none")

        # macro outlines and labels
        mvg += [f"stroke '{MACRO_EDGE}'", "stroke-width 1"]
        for name, master, (left, top, right, bottom) in macro_boxes:
            mvg.append(f"rectangle {margin + left:.1f},{margin + top:.1f} {margin + right:.1f},{margin + bottom:.1f}")
        mvg += ["stroke none", "font 'DejaVu-Sans'", "text-anchor middle", f"fill '{MACRO_EDGE}'"]
        for name, master, (left, top, right, bottom) in macro_boxes:
            instance = name.split(".")[0]
            role = next((text for _, pattern, _, text in MACROS if re.match(pattern, instance)), master)
            across = min(right - left, bottom - top)
            lines = [instance, role] if across >= 26 else [instance]
            centre_x = margin + (left + right) / 2
            centre_y = margin + (top + bottom) / 2
            mvg += ["push graphic-context", f"translate {centre_x:.1f},{centre_y:.1f}"]
            if bottom - top > right - left:
                mvg.append("rotate -90")
            for line_number, text in enumerate(lines):
                offset = (line_number - (len(lines) - 1) / 2) * 12 + 4
                mvg.append(f"font-size {11 if line_number == 0 else 10}")
                mvg.append(f"text 0,{offset:.1f} '{text}'")
            mvg.append("pop graphic-context")

        # pins by edge
        mvg += ["stroke-width 1.2"]
        for name, x, y in design["pins"]:
            group = next((colour for _, colour, pattern in PIN_GROUPS if re.match(pattern, name)), "#888888")
            column, row = to_px(x, y)
            column += margin
            row += margin
            edges = {"west": column - margin, "east": margin + die_w - column, "south": margin + die_h - row, "north": row - margin}
            edge = min(edges, key=edges.get)
            tick = {"west": (margin - 9, row, margin + 1, row), "east": (margin + die_w - 1, row, margin + die_w + 9, row),
                    "south": (column, margin + die_h - 1, column, margin + die_h + 9), "north": (column, margin - 9, column, margin + 1)}[edge]
            mvg.append(f"stroke '{group}'")
            mvg.append("line {:.1f},{:.1f} {:.1f},{:.1f}".format(*tick))

        # legend
        mvg += ["stroke none", "text-anchor start", "font-size 11", "fill '#222222'"]
        column_w = (width - 2 * margin) / columns
        for number, (label, colour, kind) in enumerate(entries + pin_entries):
            if kind == "pin":
                row_index = cell_rows + 1
                slot = number - len(entries)
                left = margin + slot * (width - 2 * margin) / len(pin_entries)
            else:
                row_index = number // columns
                left = margin + (number % columns) * column_w
            top = legend_top + row_index * row_height
            if kind == "pin":
                mvg += [f"stroke '{colour}'", "stroke-width 2", f"line {left + 5},{top} {left + 5},{top + 10}", "stroke none"]
            elif kind == "strap":
                mvg += [f"fill '{colour}'", f"rectangle {left + 3},{top} {left + 7},{top + 10}"]
            else:
                edge = MACRO_EDGE if kind == "macro" else colour
                mvg += [f"fill '{colour}'", f"stroke '{edge}'", f"rectangle {left},{top} {left + 10},{top + 10}", "stroke none"]
            mvg += ["fill '#222222'", f"text {left + 15},{top + 9} '{label}'"]
        pins_top = legend_top + cell_rows * row_height + 4
        mvg += ["fill '#222222'", "font-size 10",
                f"text {margin},{pins_top + 9} 'pins, drawn as ticks on their die edge:'"]

        # scale
        bar = 50 * units * scale
        mvg += ["stroke '#222222'", "stroke-width 1.5",
                f"line {width - margin - bar:.1f},{pins_top + 6} {width - margin},{pins_top + 6}", "stroke none",
                "text-anchor end",
                f"text {width - margin - bar - 6:.1f},{pins_top + 10} '50 um, die {(die_x1 - die_x0) / units:.1f} x {(die_y1 - die_y0) / units:.1f} um'"]

        script = os.path.join(scratch, "picture.mvg")
        with open(script, "w") as handle:
            handle.write("\n".join(mvg) + "\n")
        result = subprocess.run(["convert", f"mvg:{script}", "-strip", "-colors", "128", f"PNG8:{out}"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise PictureError("convert failed: " + result.stderr.strip())
    return width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--mark", help="a file of cell names, one a line, to draw as added by an ECO")
    parser.add_argument("--mark-label", default="cell added by the ECO", help="the legend's entry for the marked cells")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_path)
        macros, cells = classify(design, masters)
        if not macros:
            raise PictureError(f"{args.def_path} places no macro")
        instances = [name.split(".")[0] for name, *_ in macros]
        for label, pattern, count, role in MACROS:
            found = sum(1 for instance in instances if re.match(pattern, instance))
            if found != count:
                raise PictureError(f"{found} of {count} macros {label} ({role}) found in {args.def_path}")
        named = collections.Counter(cell[6] for cell in cells if cell[6] is not None)
        empty = [UNITS[unit][0] for unit in range(len(UNITS)) if named[unit] == 0]
        if empty:
            raise PictureError("no instance matched to unit: " + ", ".join(empty))
        rounds, unassigned = assign_units(cells, design["nets"])
        marked = frozenset()
        if args.mark:
            with open(args.mark) as handle:
                marked = frozenset(line.strip().replace("\\", "") for line in handle if line.strip())
            known = {cell[0].replace("\\", "") for cell in cells}
            if marked - known:
                raise PictureError(f"{len(marked - known)} marked cells are not in {args.def_path}, such as "
                                   f"{sorted(marked - known)[0]}")
        width, height = draw(design, macros, cells, args.out, args.width, marked, args.mark_label)
    except (OSError, PictureError) as error:
        print(f"floorplan_image: {error}", file=sys.stderr)
        return 1

    # SUMMARY
    drawn = collections.Counter(cell[6] for cell in cells)
    print(f"floorplan_image: {len(macros)} macros, {len(cells)} cells, {len(design['pins'])} pins, "
          f"{len(design['straps'])} M9 straps")
    print(f"floorplan_image: {sum(named.values())} cells matched by name, the rest placed by connectivity "
          f"in {rounds} rounds, {unassigned} left without a unit and not drawn")
    for unit, (label, _, _) in enumerate(UNITS):
        print(f"  {label:40s} {named[unit]:7d} named {drawn[unit]:7d} in all")
    for grey, (label, _, _) in enumerate(GREYS):
        print(f"  {label:40s} {sum(1 for cell in cells if cell[7] == grey):7d} drawn grey")
    loose = [name for name, _, _ in design["pins"] if not any(re.match(pattern, name) for *_, pattern in PIN_GROUPS)]
    print(f"floorplan_image: {len(loose)} pins outside the pin groups, drawn grey", *loose[:8])
    print(f"floorplan_image: wrote {args.out} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
