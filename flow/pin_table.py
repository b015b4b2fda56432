#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(lef_path):
    """Return the die size and {pin: (direction, layer, x, y)} with the centre of each pin's first shape."""
    try:
        with open(lef_path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"pin_table: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"pin_table: {lef_path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        layer = re.search(r"LAYER\s+(\S+)\s*;", body)
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if not (direction and layer and rect):
            sys.exit(f"pin_table: pin {name} has no direction, layer or shape")
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        pins[name] = (direction.group(1).lower(), layer.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        sys.exit(f"pin_table: no signal pin in {lef_path}")
    return float(size.group(1)), float(size.group(2)), pins


def read_def_pins(def_path):
    """The same from a placed DEF, whose pins may stand before the abstract is written."""
    try:
        with open(def_path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"pin_table: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"pin_table: {def_path} has no units, die area or pins")
    scale = float(units.group(1))
    pins = {}
    for statement in re.split(r";\s*\n", section.group(1)):
        name = re.search(r"-\s+(\S+)", statement)
        if not name or re.search(r"USE\s+(POWER|GROUND)|\+\s+SPECIAL", statement):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", statement)
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
        place = re.search(r"(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
        if not (direction and layer and place):
            sys.exit(f"pin_table: pin {name.group(1)} has no direction, layer or place")
        x0, y0, x1, y1 = (float(value) for value in layer.groups()[1:])
        x = (float(place.group(1)) + (x0 + x1) / 2) / scale
        y = (float(place.group(2)) + (y0 + y1) / 2) / scale
        pins[name.group(1).replace("\\", "")] = (direction.group(1).lower(), layer.group(1), x, y)
    if not pins:
        sys.exit(f"pin_table: no signal pin in {def_path}")
    width = (float(die.group(3)) - float(die.group(1))) / scale
    height = (float(die.group(4)) - float(die.group(2))) / scale
    return width, height, pins


def edge_of(width, height, x, y):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        sys.exit(f"pin_table: a pin at ({x:.3f}, {y:.3f}) is on no edge")
    return edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the block's abstract, or a placed DEF")
    arguments = parser.parse_args()
    reader = read_def_pins if arguments.lef.endswith(".def") else read_pins
    width, height, pins = reader(arguments.lef)

    # GROUP BY BUS
    # Bits of one bus share direction, layer and edge, so a bus is one row with the span of its
    # bits along the edge.
    buses = {}
    for name, (direction, layer, x, y) in pins.items():
        match = re.match(r"(.+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        edge = edge_of(width, height, x, y)
        along = y if edge in ("west", "east") else x
        key = (base, direction, layer, edge)
        buses.setdefault(key, []).append((bit, along))
    names = {key[0] for key in buses}
    if len(names) != len(buses):
        sys.exit("pin_table: a bus has bits on more than one edge or layer")

    rows = []
    for (base, direction, layer, edge), bits in buses.items():
        positions = sorted(along for _, along in bits)
        label = base if bits[0][0] is None else f"{base}[{max(bit for bit, _ in bits)}:{min(bit for bit, _ in bits)}]"
        span = f"{positions[0]:.3f}" if len(positions) == 1 else f"{positions[0]:.3f} to {positions[-1]:.3f}"
        rows.append((edge, positions[0], label, direction, layer, span))
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))

    header = ("edge", "pins", "direction", "layer", "position along the edge (um)")
    table = [header] + [(edge, label, direction, layer, span) for edge, _, label, direction, layer, span in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
    lines.append(rule)
    print("\n".join(lines))
    print(f"\n{len(pins)} signal pins; positions are pin centres, from the south-west corner of the "
          f"{width:g} by {height:g} um block (y on the west and east edges, x on the north edge).")


if __name__ == "__main__":
    main()
