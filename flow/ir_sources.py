#!/usr/bin/env python3
import argparse
import re
import sys


def read_straps(def_path, layer):
    """Return the database units per micron, the die box and {net: [(x, y0, y1, width)]} in microns."""
    units = None
    die = None
    straps = {}
    net = None
    in_special = False
    stripe = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                for match in stripe.finditer(line):
                    if match.group(1) != layer:
                        continue
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    if x0 != x1:
                        continue
                    width = int(match.group(2)) / units
                    straps.setdefault(net, []).append((x0 / units, min(y0, y1) / units, max(y0, y1) / units, width))
    if units is None or die is None:
        sys.exit(f"FAIL: {def_path} has no UNITS or DIEAREA")
    return units, [value / units for value in die], straps


def bump_sites(die, pitch, offset_x, offset_y):
    """Centres of a square bump grid over the die, the grid centred and then moved by the offsets."""
    x_low, y_low, x_high, y_high = die
    sites = []
    for axis_low, axis_high, shift in ((x_low, x_high, offset_x), (y_low, y_high, offset_y)):
        span = axis_high - axis_low
        count = int(span // pitch) + 1
        first = axis_low + (span - (count - 1) * pitch) / 2 + shift
        positions = [first + index * pitch for index in range(-1, count + 1)]
        sites.append([value for value in positions if axis_low < value < axis_high])
    return [(x, y) for y in sites[1] for x in sites[0]]


# A bump's pad covers every strap of its net that passes under it, over the pad's whole height,
# so the bump feeds each such strap at evenly spaced points along that overlap, at least one and
# less than two strap widths apart, so that the square feed areas do not overlap. Where no strap
# of its net passes under the pad, it feeds the nearest one at the bump's height.
def feed_points(sites, straps, pad):
    points = []
    for x, y in sites:
        under = [strap for strap in straps if abs(strap[0] - x) <= pad / 2 and strap[1] <= y + pad / 2 and y - pad / 2 <= strap[2]]
        if not under:
            strap_x, strap_y0, strap_y1, _ = min(straps, key=lambda strap: abs(strap[0] - x))
            points.append((round(strap_x, 3), round(min(max(y, strap_y0), strap_y1), 3)))
            continue
        for strap_x, strap_y0, strap_y1, width in under:
            low = max(y - pad / 2, strap_y0) + width / 2
            high = min(y + pad / 2, strap_y1) - width / 2
            if high <= low:
                points.append((round(strap_x, 3), round((low + high) / 2, 3)))
                continue
            count = int((high - low) // width) + 1
            step = (high - low) / max(count - 1, 1)
            for index in range(count):
                points.append((round(strap_x, 3), round(low + index * step, 3)))
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each supply, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--shift", type=float, nargs=2, default=(0.0, 0.0), metavar=("X", "Y"),
                        help="move both bump grids by this much, um, for another alignment")
    parser.add_argument("--points", action="store_true", help="print x y width lines instead")
    parser.add_argument("--toml", help="write a [power] table to this file, titled with the alignment")
    arguments = parser.parse_args()

    units, die, straps = read_straps(arguments.def_file, arguments.layer)

    # Each supply's bumps lie on a square grid of one pitch. The two grids stand a quarter pitch
    # either side of the die's centre in both directions, so they are staggered by half a pitch
    # and each keeps the same number of bumps on the die. The chip places the bumps, so other
    # alignments move both grids together.
    lines = []
    for net, offset in ((arguments.power, -arguments.pitch / 4), (arguments.ground, arguments.pitch / 4)):
        if not straps.get(net):
            sys.exit(f"FAIL: no {arguments.layer} strap of {net} in {arguments.def_file}")
        shift_x, shift_y = arguments.shift
        sites = bump_sites(die, arguments.pitch, offset + shift_x, offset + shift_y)
        points = feed_points(sites, straps[net], arguments.pad)
        if arguments.points:
            width = {round(strap[0], 3): strap[3] for strap in straps[net]}
            lines.extend(f"{net} {x:.3f} {y:.3f} {width[x]}" for x, y in points)
            continue
        body = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
    if not arguments.toml:
        print("\n".join(lines))
        return
    shift_x, shift_y = arguments.shift
    with open(arguments.toml, "w") as handle:
        if shift_x or shift_y:
            handle.write(f"# Feed points with both bump grids {shift_x:g} um east and {shift_y:g} um north of the centred pattern\n")
        else:
            handle.write("# Feed points of the centred bump pattern\n")
        handle.write("# Written by make ir-sources (flow/ir_sources.py) from the final DEF\n")
        handle.write("[power]\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
