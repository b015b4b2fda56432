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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the LEF abstract of the base release")
    parser.add_argument("other", help="the LEF abstract to compare")
    parser.add_argument("--supply-layers", nargs="+",
                        help="compare the supply pins' shapes on these layers only, and list other changes as notes")
    args = parser.parse_args()

    base = read_pins(args.base)
    other = read_pins(args.other)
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
