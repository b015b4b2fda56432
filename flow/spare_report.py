#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter

PITCH = 40.0
# Bins of at most 40 um put every cell within 28.3 um of its bin's centre, where the group sits
# unless a macro covers it. The rest of the limit is for the column of rows that a group takes and
# for the moves of the detailed placement.
LIMIT = 30.0
SPARE = "spare_"
GROUP = re.compile(r"^spare_g(\d+)_")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")
NOT_USED = re.compile(r"^(FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(SL|SRAM|R|L)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SUPPLY = {"POWER", "GROUND"}


class InputError(Exception):
    pass


# READERS
def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(str(error))


def read_lef(paths):
    masters = {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", read_text(path), re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size:
                raise InputError(f"{match.group(1)} has no SIZE in {path}")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                       "class": kind.group(1) if kind else "CORE", "pins": pins}
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise InputError(f"the DEF has no {name} section")
    return found.group(1)


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise InputError(f"{path} has no UNITS DISTANCE")
    units = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)", text, re.M):
        x, y, count, step = match.groups()
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", match.group(3))
        if not place:
            raise InputError(f"{match.group(1)} is not placed")
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2), "x": float(place.group(2)) / units, "y": float(place.group(3)) / units,
            "orient": place.group(4)}

    nets = {}
    for statement in statements(section(text, "NETS")):
        name = re.match(r"-\s+(\S+)", statement).group(1).replace("\\", "")
        head = statement.split("+", 1)[0]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return rows, components, nets


# GEOMETRY
def centre(component, masters):
    master = masters[component["master"]]
    return component["x"] + master["width"] / 2, component["y"] + master["height"] / 2


def vt_of(master):
    match = VT.search(master)
    return VT_NAMES[match.group(1)] if match else "other"


def nearest(points, buckets, size, x, y):
    column, row = int(x // size), int(y // size)
    best = None
    ring = 0
    while best is None or best[0] > (ring - 1) * size:
        for i in range(column - ring, column + ring + 1):
            for j in range(row - ring, row + ring + 1):
                if max(abs(i - column), abs(j - row)) != ring:
                    continue
                for index in buckets.get((i, j), ()):
                    px, py, name = points[index]
                    distance = math.hypot(px - x, py - y)
                    if best is None or distance < best[0]:
                        best = (distance, name)
        ring += 1
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--core", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="core box in um, else the box of the rows")
    parser.add_argument("--pitch", type=float, default=PITCH, help=f"grid pitch in um (default {PITCH})")
    parser.add_argument("--limit", type=float, default=LIMIT,
                        help=f"largest distance from a logic cell to a group in um (default {LIMIT})")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        rows, components, nets = read_def(args.def_file)
        unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
        if unknown:
            raise InputError(f"masters without LEF: {', '.join(unknown[:5])}")
        if args.core:
            core = args.core
        else:
            heights = sorted({row[1] for row in rows})
            if len(heights) < 2:
                raise InputError("the DEF has too few rows for the core, and no --core was given")
            row_height = min(b - a for a, b in zip(heights, heights[1:]))
            core = (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + row_height)
    except (InputError, AttributeError, ValueError) as error:
        print(f"FAIL  inputs could not be read: {error}")
        sys.exit(1)

    failures = []

    def check(passed, what):
        if not passed:
            failures.append(what)

    # CLASSES
    macros = {n: c for n, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    cells = {n: c for n, c in components.items() if n not in macros and not NOT_USED.match(c["master"])}
    spares = {n: c for n, c in cells.items() if n.startswith(SPARE)}
    ties = {n: c for n, c in spares.items() if c["master"].startswith("TIE")}
    gates = {n: c for n, c in spares.items() if n not in ties}
    logic = {n: c for n, c in cells.items() if n not in spares and not NOT_LOGIC.match(c["master"])}

    def area(group):
        return sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in group.values())

    print(f"Spare cells of {args.def_file}")
    print()
    if not gates or not logic:
        print(f"FAIL  no {'spare' if not gates else 'logic'} cells")
        sys.exit(1)

    # COUNT, AREA AND VT
    vt = Counter(vt_of(c["master"]) for c in spares.values())
    print(f"spare cells         {len(gates)}, and {len(ties)} ties")
    print(f"spare area          {area(spares):.1f} um2 ({area(gates):.1f} in cells, {area(ties):.1f} in ties)")
    print(f"spare Vt            RVT {vt['RVT']}, LVT {vt['LVT']}" + "".join(
        f", {kind} {count}" for kind, count in sorted(vt.items()) if kind not in ("RVT", "LVT")))
    print(f"share of logic      {100.0 * len(gates) / len(logic):.2f}% of {len(logic)} logic cells")
    check(vt["RVT"] == len(spares), f"{len(spares) - vt['RVT']} spare cells are not RVT")

    # GROUPS AND MIX
    groups = {}
    for name, component in spares.items():
        match = GROUP.match(name)
        check(match is not None, f"{name} belongs to no group")
        if match:
            groups.setdefault(int(match.group(1)), Counter())[component["master"]] += 1
    mixes = Counter(tuple(sorted(mix.items())) for mix in groups.values())
    common = mixes.most_common(1)[0][0] if mixes else ()
    print(f"groups              {len(groups)}, {sum(count for _, count in common)} cells each with the tie")
    print(f"mix                 {', '.join(f'{count} {master}' for master, count in common)}")
    check(len(mixes) == 1, f"{len(groups) - mixes[common]} groups differ from the common mix")

    # TIES AND OPEN OUTPUTS
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    tied = set()
    for net, connections in nets.items():
        drivers = [(inst, pin) for inst, pin in connections
                   if inst in components and components[inst]["master"].startswith("TIELO")
                   and masters[components[inst]["master"]]["pins"].get(pin, ("", ""))[0] == "OUTPUT"]
        if len(drivers) == 1 and len(connections) > 1:
            tied.add(net)
    loose = []
    driven = []
    for name, component in gates.items():
        for pin, (direction, use) in masters[component["master"]]["pins"].items():
            if use in SUPPLY:
                continue
            net = pin_net.get((name, pin))
            if direction == "OUTPUT" and net is not None:
                driven.append(f"{name}/{pin}")
            elif direction == "INPUT" and net not in tied:
                loose.append(f"{name}/{pin}")
    check(not loose, f"{len(loose)} spare inputs not tied to a TIELO, such as {', '.join(loose[:3])}")
    check(not driven, f"{len(driven)} spare outputs connected, such as {', '.join(driven[:3])}")

    # DISTANCE
    size = 10.0
    points = [(*centre(c, masters), n) for n, c in gates.items()]
    buckets = {}
    for index, (x, y, _) in enumerate(points):
        buckets.setdefault((int(x // size), int(y // size)), []).append(index)
    worst = (0.0, "", "")
    for name, component in logic.items():
        x, y = centre(component, masters)
        distance, spare = nearest(points, buckets, size, x, y)
        if distance > worst[0]:
            worst = (distance, name, spare)
    print(f"largest distance    {worst[0]:.1f} um, from {worst[1]} to {worst[2]} (limit {args.limit:.1f} um)")
    check(worst[0] <= args.limit, f"{worst[1]} is {worst[0]:.1f} um from the nearest group")

    # GRID
    x0, y0, x1, y1 = core
    columns = math.ceil((x1 - x0) / args.pitch - 1e-9)
    rows_count = math.ceil((y1 - y0) / args.pitch - 1e-9)
    width, height = (x1 - x0) / columns, (y1 - y0) / rows_count

    def bin_of(x, y):
        return (max(0, min(columns - 1, int((x - x0) / width))), max(0, min(rows_count - 1, int((y - y0) / height))))

    busy = {bin_of(*centre(c, masters)) for c in logic.values()}
    served = {bin_of(*centre(c, masters)) for c in gates.values()}
    bare = sorted(busy - served)
    print(f"grid                {columns} by {rows_count} bins of {width:.1f} by {height:.1f} um, "
          f"{len(busy)} with logic cells")
    check(not bare, f"{len(bare)} bins with logic cells and no group, such as (column, row) "
          f"{', '.join(str(b) for b in bare[:4])}")

    # UTILISATION
    core_area = (x1 - x0) * (y1 - y0)
    used = area(cells) + area(macros)
    print(f"core utilisation    {100.0 * used / core_area:.2f}% with the spares, "
          f"{100.0 * (used - area(spares)) / core_area:.2f}% without ({core_area:.0f} um2 of core)")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print("PASS  spare cells tied, open, RVT and within reach of every logic cell")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
