#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"compare_pins: {error}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        lines = [" ".join(line.split()) for line in body.splitlines() if line.strip()]
        pins[name] = lines
    if not pins:
        sys.exit(f"compare_pins: {path} has no PIN")
    return pins


def supply_view(lines, layers):
    """The lines of a supply pin with only the shapes on the given layers, and the other layers' shapes apart."""
    kept, other = [], []
    layer = None
    for line in lines:
        if line.startswith("LAYER"):
            layer = line.split()[1]
            (kept if layer in layers else other).append(line)
        elif line.startswith(("RECT", "POLYGON")):
            (kept if layer in layers else other).append(line)
        else:
            kept.append(line)
    return kept, other


def is_supply(lines):
    return any(line in ("USE POWER ;", "USE GROUND ;") for line in lines)


def read_size(path):
    with open(path) as handle:
        found = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
    if not found:
        sys.exit(f"compare_pins: {path} has no SIZE")
    return float(found.group(1)), float(found.group(2))


def placement(lines, size):
    """The edge of a signal pin's first shape and its place along that edge."""
    for line in lines:
        if line.startswith("RECT"):
            x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            edges = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
            edge = min(edges, key=edges.get)
            return edge, (y if edge in ("west", "east") else x)
    return None, None


def without_shapes(lines):
    return [line for line in lines if not line.startswith(("RECT", "POLYGON"))]


def compare_order(args, base, other):
    """Every pin of the base with the same direction, use and layers, on the same edge in the same order."""
    sizes = read_size(args.base), read_size(args.other)
    faults = []
    for name in sorted(base.keys() - other.keys()):
        faults.append(f"pin {name} is missing")
    for name in sorted(other.keys() - base.keys()):
        faults.append(f"pin {name} is new")
    edges = ({}, {})
    for name in sorted(base.keys() & other.keys()):
        if without_shapes(base[name]) != without_shapes(other[name]):
            faults.append(f"pin {name} differs in direction, use or layer")
        if is_supply(base[name]):
            continue
        for side, (pins, size) in enumerate(((base, sizes[0]), (other, sizes[1]))):
            edge, along = placement(pins[name], size)
            edges[side].setdefault(edge, []).append((along, name))
    for edge in sorted(set(edges[0]) | set(edges[1]), key=str):
        wanted = [name for _, name in sorted(edges[0].get(edge, []))]
        found = [name for _, name in sorted(edges[1].get(edge, []))]
        if wanted != found:
            first = next((i for i, (a, b) in enumerate(zip(wanted, found)) if a != b), min(len(wanted), len(found)))
            faults.append(f"{edge} edge: {len(found)} pins, {len(wanted)} in the base; first difference at position {first}")
    print(f"{args.base}: {len(base)} pins, {sizes[0][0]:g} by {sizes[0][1]:g} um")
    print(f"{args.other}: {len(other)} pins, {sizes[1][0]:g} by {sizes[1][1]:g} um")
    for edge in sorted(edges[1], key=str):
        print(f"{edge} edge: {len(edges[1][edge])} signal pins")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("PASS: every pin has the same name, direction, use and layers, and every signal pin the same edge and order")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the LEF abstract of the base release")
    parser.add_argument("other", help="the LEF abstract to compare")
    parser.add_argument("--supply-layers", nargs="+",
                        help="compare the supply pins' shapes on these layers only, and list other changes as notes")
    parser.add_argument("--same-order", action="store_true",
                        help="positions may differ: compare each signal pin's edge and its order along the edge")
    args = parser.parse_args()

    base = read_pins(args.base)
    other = read_pins(args.other)
    if args.same_order:
        compare_order(args, base, other)
        return
    notes = []
    if args.supply_layers:
        for name in sorted(base.keys() & other.keys()):
            if is_supply(base[name]) and is_supply(other[name]):
                base[name], base_rest = supply_view(base[name], args.supply_layers)
                other[name], other_rest = supply_view(other[name], args.supply_layers)
                if base_rest != other_rest:
                    notes.append(f"pin {name} differs on layers other than {' '.join(args.supply_layers)}: "
                                 f"{sum(1 for line in base_rest if line.startswith(('RECT', 'POLYGON')))} shapes, "
                                 f"now {sum(1 for line in other_rest if line.startswith(('RECT', 'POLYGON')))}")
    faults = []
    for name in sorted(base.keys() - other.keys()):
        faults.append(f"pin {name} is missing")
    for name in sorted(other.keys() - base.keys()):
        faults.append(f"pin {name} is new")
    for name in sorted(base.keys() & other.keys()):
        if base[name] != other[name]:
            faults.append(f"pin {name} differs in direction, use, layer or shape")
    shapes = sum(sum(1 for line in lines if line.startswith("RECT") or line.startswith("POLYGON")) for lines in base.values())
    print(f"{args.base}: {len(base)} pins, {shapes} shapes")
    print(f"{args.other}: {len(other)} pins")
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    scope = f", supply pins on {' '.join(args.supply_layers)}" if args.supply_layers else ""
    print(f"PASS: every pin has the same name, direction, use, layers and shapes{scope}")


if __name__ == "__main__":
    main()
