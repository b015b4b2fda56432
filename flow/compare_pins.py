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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the LEF abstract of the base release")
    parser.add_argument("other", help="the LEF abstract to compare")
    args = parser.parse_args()

    base = read_pins(args.base)
    other = read_pins(args.other)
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
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("PASS: every pin has the same name, direction, use, layers and shapes")


if __name__ == "__main__":
    main()
