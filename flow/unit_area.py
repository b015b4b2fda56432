#!/usr/bin/env python3
import argparse
import re
import sys

SECTION = re.compile(r"^=== (.+) ===$")
CELL_LINE = re.compile(r"^\s+(\d+)\s+(\d+\.\d+)\s+(\S+)$")
COUNT_LINE = re.compile(r"^\s+(\d+)\s+- (ports|port bits|submodules)$")
SUBMODULE_LINE = re.compile(r"^\s+(\d+)\s+-\s{3}(\S+)$")
AREA_LINE = re.compile(r"^\s+(Chip area for (top )?module '\\\S+': |of which used for sequential elements: )\d+\.\d+")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
VARIANT = re.compile(r"(__[0-9a-f]+)?(\$\d+)?$")
ROUNDING = 0.0005


def fail(message):
    sys.exit(f"unit_area: {message}")


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = 0
        self.area = 0.0
        self.macros = 0
        self.macro_area = 0.0
        self.listed = None
        self.lines = 0
        self.submodules = {}


def read_report(path):
    """Return {module: Module} from a cell report by module, every line accounted for."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(error)

    modules = {}
    module = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip() or AREA_LINE.match(line):
            continue
        match = SECTION.match(line)
        if match:
            module = Module(match.group(1))
            if module.name in modules:
                fail(f"{where}: module {module.name} reported twice")
            modules[module.name] = module
            continue
        if module is None:
            fail(f"{where}: line before the first module: {line.strip()}")
        match = CELL_LINE.match(line)
        if match:
            count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
            if name == "cells":
                module.listed = (count, area)
                continue
            module.lines += 1
            if STANDARD_CELL.search(name):
                module.cells += count
                module.area += area
            else:
                module.macros += count
                module.macro_area += area
            continue
        match = SUBMODULE_LINE.match(line)
        if match:
            module.submodules[match.group(2)] = int(match.group(1))
            continue
        if COUNT_LINE.match(line):
            continue
        fail(f"{where}: unparsed line: {line.strip()}")

    # Each module's own cells must add up to its total line, within the rounding of its lines.
    for module in modules.values():
        if module.listed is None:
            fail(f"{path}: module {module.name} has no total line")
        count, area = module.listed
        tolerance = ROUNDING * (module.lines + 1)
        if count != module.cells + module.macros or abs(area - module.area - module.macro_area) > tolerance:
            fail(f"{path}: module {module.name} lists {count} cells of {area} um2, its lines add up to "
                 f"{module.cells + module.macros} of {module.area + module.macro_area:.3f}")
    return modules


def rolled_up(modules, name, trail=()):
    """Standard cells, their area, macros and macro area of a module with everything below it."""
    if name not in modules:
        fail(f"module {name} is instantiated but not reported")
    if name in trail:
        fail(f"module {name} contains itself")
    module = modules[name]
    totals = [module.cells, module.area, module.macros, module.macro_area]
    for submodule, count in module.submodules.items():
        below = rolled_up(modules, submodule, trail + (name,))
        totals = [total + count * part for total, part in zip(totals, below)]
    return totals


def top_instances(netlist, top):
    """(module, instance) of each instance in the top module of a netlist."""
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(error)
    body = re.search(rf"^module {re.escape(top)}\(.*?^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{netlist} has no module {top}")
    found = re.findall(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body.group(0), re.M)
    return [(module, instance.lstrip("\\")) for module, instance in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="cell report by module, units kept")
    parser.add_argument("--netlist", required=True, help="netlist of the same run, units kept")
    parser.add_argument("--flat", required=True, help="cell report of the flat synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", nargs="+", required=True, help="modules with a row of their own, in order")
    parser.add_argument("--wrappers", nargs="+", required=True, help="modules counted together as wrappers")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    modules = read_report(args.report)
    if args.top not in modules:
        fail(f"{args.report} has no module {args.top}")
    if "design hierarchy" not in modules:
        fail(f"{args.report} has no design total")
    flat_modules = read_report(args.flat)
    if args.top not in flat_modules:
        fail(f"{args.flat} has no module {args.top}")
    flat = flat_modules[args.top]

    # UNIT OF EACH INSTANCE
    row_of = {name: name for name in args.units}
    row_of.update({name: "wrappers" for name in args.wrappers})
    rows = {name: [] for name in args.units + ["wrappers"]}
    instances = [(module, instance) for module, instance in top_instances(args.netlist, args.top)
                 if not STANDARD_CELL.search(module)]
    for module, instance in instances:
        if module not in modules:
            fail(f"instance {instance} of {module} is not in {args.report}")
    if sorted(module for module, _ in instances) != sorted(
            name for name, count in modules[args.top].submodules.items() for _ in range(count)):
        fail(f"the instances of {args.top} in {args.netlist} differ from its submodules in {args.report}")
    for module, instance in instances:
        base = VARIANT.sub("", module)
        if base not in row_of:
            fail(f"instance {instance} of {module} belongs to no unit")
        rows[row_of[base]].append((instance, module, rolled_up(modules, module)))
    for name in args.units + args.wrappers:
        if not any(VARIANT.sub("", module) == name for module, _ in instances):
            fail(f"module {name} is missing from {args.top}")
    for name, members in rows.items():
        if sum(totals[0] for _, _, totals in members) == 0:
            fail(f"unit {name} has no standard cells")

    # TABLE
    own = modules[args.top]
    lines = [f"Standard cells by unit, from {args.report}", ""]
    lines.append(f"{'unit':12} {'instance':28} {'cells':>8} {'area (um2)':>12}")
    cells_sum = own.cells
    area_sum = own.area
    macros = own.macros
    macro_area = own.macro_area
    for name in args.units:
        for instance, _, totals in rows[name]:
            lines.append(f"{name:12} {instance:28} {totals[0]:8,d} {totals[1]:12,.3f}")
    wrapper_groups = {}
    for _, module, totals in rows["wrappers"]:
        group = wrapper_groups.setdefault(VARIANT.sub("", module), [0, 0, 0.0])
        group[0] += 1
        group[1] += totals[0]
        group[2] += totals[1]
    for module, (count, cells, area) in wrapper_groups.items():
        lines.append(f"{'wrappers':12} {f'{module} (x{count})':28} {cells:8,d} {area:12,.3f}")
    lines.append(f"{'top level':12} {args.top:28} {own.cells:8,d} {own.area:12,.3f}")
    for members in rows.values():
        for _, _, totals in members:
            cells_sum += totals[0]
            area_sum += totals[1]
            macros += totals[2]
            macro_area += totals[3]

    total = modules["design hierarchy"]
    tolerance = ROUNDING * sum(module.lines + 1 for module in modules.values())
    if cells_sum != total.cells or abs(area_sum - total.area) > tolerance:
        fail(f"the units add up to {cells_sum} cells of {area_sum:.3f} um2, the design total is "
             f"{total.cells} of {total.area:.3f}")
    lines.append("")
    lines.append(f"{'sum of units':41} {cells_sum:8,d} {area_sum:12,.3f}")
    lines.append(f"{'flat synthesis':41} {flat.cells:8,d} {flat.area:12,.3f}")
    lines.append(f"{'difference':41} {cells_sum - flat.cells:+8,d} {area_sum - flat.area:+12,.3f}")
    lines.append("")
    lines.append(f"Macros, not counted above: {macros} of {macro_area:,.3f} um2 in this run, "
                 f"{flat.macros} of {flat.macro_area:,.3f} um2 in the flat one.")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)


if __name__ == "__main__":
    main()
