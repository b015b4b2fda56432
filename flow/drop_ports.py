#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", action="append", required=True, help="an output of the top to take off")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    module = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")

    ports = [port.strip() for port in module.group(1).split(",")]
    kept = [port for port in ports if port not in args.port]
    if len(kept) != len(ports) - len(args.port):
        sys.exit(f"drop_ports: {args.top} lacks one of {args.port}")
    header = f"module {args.top} (" + ",\n    ".join(kept) + ");"
    text = text[:module.start()] + header + text[module.end():]

    # The port becomes an internal wire, so the cells and nets that drive it stay as they are.
    for port in args.port:
        text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
