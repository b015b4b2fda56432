#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SEGMENT = re.compile(r"(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+(.*?)\s*;?\s*$")


def read_def(path):
    """Units, die box, signal pins, generated vias and the supply nets' special wiring."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA\s+(.*?);", text, re.M).group(1).replace("(", " ").replace(")", " ").split()]

    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for body in re.findall(r"^\s*-\s+(.*?);", section.group(1) if section else "", re.S | re.M):
        name = body.split()[0]
        fields = dict(re.findall(r"\+\s*(\w+)\s+([^+]+)", body))
        if "VIARULE" not in fields or "ORIGIN" in fields or "OFFSET" in fields:
            vias[name] = None
            continue
        bottom, _, top = fields["LAYERS"].split()
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"].split())
        space_x, space_y = (int(value) for value in fields.get("CUTSPACING", "0 0").split())
        rows, columns = (int(value) for value in fields.get("ROWCOL", "1 1").split())
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"].split())
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        vias[name] = {bottom: (half_x + bottom_x, half_y + bottom_y), top: (half_x + top_x, half_y + top_y)}

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL: {path} has no PINS")
    for body in re.findall(r"^\s*-\s+(.*?);", section.group(1), re.S | re.M):
        name = body.split()[0]
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        place = re.search(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", body)
        if not layer or not place or place.group(3) != "N":
            sys.exit(f"FAIL: pin {name} of the DEF has no single shape placed north")
        x, y = int(place.group(1)), int(place.group(2))
        box = (x + int(layer.group(2)), y + int(layer.group(3)), x + int(layer.group(4)), y + int(layer.group(5)))
        pins[name] = (layer.group(1), box, direction.group(1) if direction else None)

    wiring = defaultdict(list)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL: {path} has no SPECIALNETS")
    net = None
    for line in section.group(1).splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
            continue
        segment = SEGMENT.search(line)
        if segment and net:
            wiring[net].append(segment.groups())
    return units, die, pins, vias, wiring


def shapes(segments, vias, layers, via_layers):
    """{layer: set of boxes} of a net's wires and via enclosures on the given layers."""
    found = defaultdict(set)
    for layer, width, rest in segments:
        points = POINT.findall(rest)
        via = rest[rest.rfind(")") + 1:].split()
        if via:
            x, y = int(points[-1][0]), int(points[-1][1])
            if vias.get(via[0]) is None:
                if layer in via_layers:
                    sys.exit(f"FAIL: via {via[0]} on {layer} is not a generated via of the DEF, which this script reads")
                continue
            for via_layer, (half_x, half_y) in vias[via[0]].items():
                if via_layer in layers:
                    found[via_layer].add((round(x - half_x), round(y - half_y), round(x + half_x), round(y + half_y)))
            continue
        if layer not in layers or len(points) < 2:
            continue
        half = int(width) // 2
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous:
                # Special wires end flush with their points.
                if previous[0] == x:
                    box = (x - half, min(y, previous[1]), x + half, max(y, previous[1]))
                else:
                    box = (min(x, previous[0]), y - half, max(x, previous[0]), y + half)
                found[layer].add(box)
            previous = (x, y)
    return found


def drop_covered(boxes, cell=10000):
    """The boxes less those that lie wholly inside another, found through a grid of cells."""
    grid = defaultdict(list)
    for box in boxes:
        for column in range(box[0] // cell, box[2] // cell + 1):
            for row in range(box[1] // cell, box[3] // cell + 1):
                grid[(column, row)].append(box)
    kept = []
    for box in boxes:
        candidates = grid[(box[0] // cell, box[1] // cell)]
        if not any(other != box and other[0] <= box[0] and other[1] <= box[1] and box[2] <= other[2] and box[3] <= other[3]
                   for other in candidates):
            kept.append(box)
    return sorted(kept)


def read_lef_pins(text):
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        layer = re.search(r"LAYER\s+(\S+)\s*;", body)
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        pins[name] = (layer.group(1) if layer else None, tuple(float(value) for value in rect.groups()) if rect else None,
                      direction.group(1) if direction else None, use.group(1) if use else None)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the abstract as the router wrote it")
    parser.add_argument("def_file", metavar="def", help="the routed DEF")
    parser.add_argument("--supply", nargs="+", default=["VDD:POWER", "VSS:GROUND"], help="NET:USE of each supply net")
    parser.add_argument("--pin-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--via-layers", nargs="+", default=["M7", "M8", "M9"], help="layers whose vias reach the pin layers")
    parser.add_argument("--obstruct", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    units, die, def_pins, vias, wiring = read_def(args.def_file)
    text = open(args.lef).read()
    lef_pins = read_lef_pins(text)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size or re.search(r"^\s*ORIGIN\s+(?!0 0)", text, re.M):
        sys.exit(f"FAIL: {args.lef} has no SIZE or an origin other than 0 0")
    width, height = float(size.group(1)), float(size.group(2))
    if abs(width - (die[2] - die[0]) / units) > 1e-3 or abs(height - (die[3] - die[1]) / units) > 1e-3:
        sys.exit(f"FAIL: the abstract is {width} by {height} um, the DEF's die {die}")

    # SIGNAL PINS
    # Each pin of the abstract must be the DEF's, on the same layer and spot, at the die's edge.
    problems = []
    sides = defaultdict(int)
    for name, (layer, box, direction) in sorted(def_pins.items()):
        if name not in lef_pins:
            problems.append(f"{name} is not in the abstract")
            continue
        lef_layer, rect, lef_direction, _ = lef_pins[name]
        expected = tuple((value - origin) / units for value, origin in zip(box, die[:2] * 2))
        if lef_layer != layer or rect is None or any(abs(a - b) > 1.5 / units for a, b in zip(rect, expected)):
            problems.append(f"{name}: abstract {lef_layer} {rect}, DEF {layer} {expected}")
        if direction and lef_direction != direction:
            problems.append(f"{name}: abstract {lef_direction}, DEF {direction}")
        edges = [side for side, touches in (("west", expected[0] <= 0), ("south", expected[1] <= 0),
                                            ("east", expected[2] >= width - 1e-3), ("north", expected[3] >= height - 1e-3)) if touches]
        if len(edges) != 1:
            problems.append(f"{name} does not lie on exactly one edge ({edges or 'none'})")
        else:
            sides[(edges[0], layer)] += 1
    supply_names = [entry.split(":")[0] for entry in args.supply]
    for name in lef_pins:
        if name not in def_pins and name not in supply_names:
            problems.append(f"{name} is in the abstract but not among the DEF's pins")
    if problems:
        sys.exit("FAIL: abstract and DEF disagree:\n  " + "\n  ".join(problems))

    # SUPPLY PINS
    # The router's abstract gives each supply net only the DEF's pin shapes, the M9 straps. Each
    # net's pin is written anew with all its metal on the pin layers: straps, patches and the
    # enclosures of the vias to them.
    blocks = []
    body = text
    for entry in args.supply:
        net, use = entry.split(":")
        found = shapes(wiring.get(net, []), vias, args.pin_layers, args.via_layers)
        pin = re.search(rf"^\s*PIN\s+{net}\s*\n(.*?)^\s*END\s+{net}\s*\n", body, re.S | re.M)
        if pin:
            if f"USE {use} ;" not in pin.group(1):
                sys.exit(f"FAIL: the abstract's {net} is not USE {use}")
            layer = None
            for line in pin.group(1).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    box = tuple(round(float(value) * units) + origin for value, origin in zip(words[1:5], die[:2] * 2))
                    if not any(other[0] <= box[0] and other[1] <= box[1] and box[2] <= other[2] and box[3] <= other[3]
                               for other in found.get(layer, ())):
                        sys.exit(f"FAIL: {net}'s shape {layer} {words[1:5]} in the abstract is not in the DEF's wiring")
            body = body[:pin.start()] + body[pin.end():]
        lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer in args.pin_layers:
            boxes = drop_covered(found.get(layer, set()))
            if not boxes:
                sys.exit(f"FAIL: {net} has no metal on {layer} in the DEF")
            print(f"abstract_supply: {net} on {layer}: {len(boxes)} rectangles")
            lines.append(f"      LAYER {layer} ;")
            for box in boxes:
                x0, y0, x1, y1 = ((value - origin) / units for value, origin in zip(box, die[:2] * 2))
                lines.append(f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
        lines += ["    END", f"  END {net}"]
        blocks.append("\n".join(lines))

    # OBSTRUCTIONS
    # The signal layers are blocked over the whole block. The pin layers carry the grid alone, and
    # other layers' blockages (implants) mean nothing to the chip's router.
    obstruction = ["  OBS"]
    for layer in args.obstruct:
        obstruction += [f"    LAYER {layer} ;", f"     RECT 0 0 {width:g} {height:g} ;"]
    obstruction.append("  END")

    body = re.sub(r"^\s*OBS\s*\n.*?^\s*END\s*\n", "", body, count=1, flags=re.S | re.M)
    macro = re.search(r"^MACRO\s+(\S+)", body, re.M).group(1)
    macro_end = re.search(rf"^END {re.escape(macro)}\s*$", body, re.M)
    if not macro_end:
        sys.exit(f"FAIL: no END {macro} in {args.lef}")
    body = body[:macro_end.start()] + "\n".join(blocks + obstruction) + "\n" + body[macro_end.start():]
    with open(args.out, "w") as handle:
        handle.write(body)
    summary = ", ".join(f"{count} {side} on {layer}" for (side, layer), count in sorted(sides.items()))
    print(f"abstract_supply: {len(def_pins)} signal pins as in the DEF ({summary}); obstructions on {' '.join(args.obstruct)}")


if __name__ == "__main__":
    main()
