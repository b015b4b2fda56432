import argparse
import re
import sys

REGISTER_CELL = re.compile(r"^(DFF|SDF|DHLx|DLLx)")
SCAN_TWIN = re.compile(r"^DFF([HL])QNx([123])_ASAP7_75t_(R|L)$")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")


def fail(message):
    sys.exit("eco_cones: " + message)


def base_name(instance):
    return instance.split("$", 1)[0]


# LIBERTY PIN DIRECTIONS
def read_directions(paths):
    directions = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as source:
            for line in source:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
    return directions


# NETLIST
# A flat gate netlist: instances with named connections, bus pins as concatenations.
def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        body = text[1:-1]
        parts = re.findall(r"\\\S+|[^,\s]+", body)
        return [part.strip() for part in parts]
    return [text]


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail("no module in %s" % path)
    body = module.group(3)
    ports = {}
    widths = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            ports[name] = direction
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                widths[name] = (high, low)
    if re.search(r"^\s*assign\b", body, re.M):
        fail("%s has assign statements, which this script does not read" % path)
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in statement.findall(body):
        if cell in ("input", "output", "wire", "module"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s)|[^()]*?)\s*\)", connections, re.S):
            bits = split_bits(net)
            if len(bits) == 1:
                pins[pin] = bits[0].strip().lstrip("\\")
            else:
                count = len(bits)
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, count - 1 - index)] = bit.strip().lstrip("\\")
        instances[name] = (cell, pins)
    return ports, widths, instances


def port_bits(ports, widths):
    bits = {}
    for name, direction in ports.items():
        if name in widths:
            high, low = widths[name]
            for index in range(min(high, low), max(high, low) + 1):
                bits["%s[%d]" % (name, index)] = direction
        else:
            bits[name] = direction
    return bits


def read_sources(path):
    fates = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            fates[fields[0]] = fields[1]
    return fates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the new synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--differing", required=True, help="registers that the equivalence check found to differ")
    parser.add_argument("--base-sources", required=True, help="register table of the start database's synthesis")
    parser.add_argument("--new-sources", required=True, help="register table of the new synthesis")
    parser.add_argument("--registers-out", required=True)
    parser.add_argument("--prefix", default="eco11")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    ports, widths, instances = read_netlist(args.netlist)
    bits = port_bits(ports, widths)

    def is_output(cell, pin):
        if cell not in directions:
            fail("cell %s is in no Liberty file" % cell)
        return directions[cell].get(pin.split("[")[0]) == "output"

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                drivers[net] = (name, pin)

    registers = {}
    for name, (cell, pins) in instances.items():
        if REGISTER_CELL.match(cell):
            registers.setdefault(base_name(name), []).append(name)
    for base, names in registers.items():
        if len(names) > 1:
            fail("register %s has %d instances" % (base, len(names)))

    # CHANGED AND NEW REGISTERS
    # New: in the new RTL and not in the old, by the synthesis register tables. Changed: found to
    # differ by the equivalence check, or fed by a new register.
    base_sources = read_sources(args.base_sources)
    new_sources = read_sources(args.new_sources)
    base_registers = {name for name, fate in base_sources.items() if fate == "kept"}
    new_registers = sorted(name for name, fate in new_sources.items() if fate == "kept" and name not in base_sources)
    with open(args.differing) as source:
        differing = [line.split()[0] for line in source if line.strip() and not line.startswith("#")]
    for name in differing + new_registers:
        if name not in registers:
            fail("register %s is not in the new synthesis" % name)
    for name in differing:
        if name not in base_registers:
            fail("differing register %s is not in the start database" % name)
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not is_output(cell, pin):
                loads.setdefault(net, []).append(name)
    fed = set()
    pending = [instances[registers[name][0]][1]["QN"] for name in new_registers]
    passed = set()
    while pending:
        net = pending.pop()
        for name in loads.get(net, []):
            cell, pins = instances[name]
            if REGISTER_CELL.match(cell):
                fed.add(base_name(name))
            elif name not in passed:
                passed.add(name)
                pending.extend(n for p, n in pins.items() if is_output(cell, p))
    changed_registers = sorted((set(differing) | fed) - set(new_registers))
    targets = changed_registers + new_registers
    with open(args.registers_out, "w") as out:
        for name in changed_registers:
            out.write("%s\t%s\n" % (name, "differs" if name in differing else "fed by a new register"))
        for name in new_registers:
            out.write("%s\tnew\n" % name)

    # CLOCK ROOTS
    # A register's clock, traced through buffers and inverters to a port or a clock gate.
    def clock_root(net):
        for _ in range(64):
            if net in bits:
                return "port:" + net
            if net not in drivers:
                fail("clock net %s has no driver" % net)
            name, _pin = drivers[net]
            cell, pins = instances[name]
            if not CLOCK_PASS.match(cell):
                return "gate:" + name
            net = pins.get("A")
        fail("clock trace too deep")

    # CONES
    # Each target's D is traced back to registers, ports and macro outputs. The gates passed on the
    # way are copied under new names.
    cone = {}
    cone_gates = set()
    stop_symbols = {}
    order = []

    def symbol_of(net):
        if net in stop_symbols:
            return stop_symbols[net]
        if net not in drivers:
            if bits.get(net) != "input":
                fail("net %s has no driver" % net)
            return "port:" + net
        name, pin = drivers[net]
        cell, _ = instances[name]
        if REGISTER_CELL.match(cell):
            if pin != "QN":
                fail("register %s drives through %s" % (name, pin))
            return "reg:" + base_name(name)
        if cell.startswith("fakeram7"):
            return "macro:%s/%s" % (name, pin)
        return None

    def visit(net):
        if net in stop_symbols or net in cone:
            return
        symbol = symbol_of(net)
        if symbol is not None:
            stop_symbols[net] = symbol
            return
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if name in cone_gates:
            return
        cone[net] = name
        cone_gates.add(name)
        for pin, source in pins.items():
            if not is_output(cell, pin):
                visit(source)
        order.append(name)

    sys.setrecursionlimit(100000)
    for target in targets:
        cell, pins = instances[registers[target][0]]
        visit(pins["D"])

    gate_names = {}
    for index, name in enumerate(order):
        gate_names[name] = "%s_gate_%d" % (args.prefix, index)
    net_names = {}

    def net_ref(net):
        if net in stop_symbols:
            return stop_symbols[net]
        if net not in net_names:
            net_names[net] = "net:%s_net_%d" % (args.prefix, len(net_names))
        return net_names[net]

    lines = ["# ECO EDIT LIST", "# generated by flow/eco_cones.py from %s" % args.netlist, ""]
    lines.append("set eco_gates {")
    for name in order:
        cell, pins = instances[name]
        connections = " ".join("{%s %s}" % (pin, net_ref(net)) for pin, net in sorted(pins.items()))
        lines.append("    {%s %s {%s} {%s}}" % (gate_names[name], cell, name, connections))
    lines.append("}")
    # Peers: registers of the start database on the same clock in the new synthesis, those with
    # the longest common name first.
    roots = {}
    for base, (name,) in registers.items():
        if base in base_registers:
            roots.setdefault(clock_root(instances[name][1]["CLK"]), []).append(base)

    def common_length(first, second):
        length = 0
        for a, b in zip(first, second):
            if a != b:
                break
            length += 1
        return length

    lines.append("set eco_new_registers {")
    for target in new_registers:
        name = registers[target][0]
        cell, pins = instances[name]
        twin = SCAN_TWIN.match(cell)
        if not twin:
            fail("new register %s is a %s, which has no scan twin" % (name, cell))
        scan_cell = "SDF%sx%s_ASAP7_75t_%s" % twin.groups()
        root = clock_root(pins["CLK"])
        peers = sorted(roots.get(root, []), key=lambda peer: (-common_length(peer, target), peer))[:16]
        if not peers:
            fail("new register %s has no peer on its clock %s" % (target, root))
        lines.append("    {%s {%s} %s %s %s {%s}}" % (target, name, scan_cell, net_ref(pins["D"]), root,
                                                  " ".join("{%s}" % peer for peer in peers)))
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for target in changed_registers:
        name = registers[target][0]
        _cell, pins = instances[name]
        lines.append("    {%s %s %s}" % (target, net_ref(pins["D"]), clock_root(pins["CLK"])))
    lines.append("}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(args.summary, "w") as out:
        out.write("changed registers %d\n" % len(changed_registers))
        out.write("new registers %d\n" % len(new_registers))
        out.write("cone gates %d\n" % len(order))
        out.write("cone nets %d\n" % len(net_names))
        out.write("cone inputs %d\n" % len(set(stop_symbols.values())))
        for symbol in sorted(set(stop_symbols.values())):
            out.write("input %s\n" % symbol)
    print("eco_cones: %d changed and %d new registers, %d gates to copy" % (
        len(changed_registers), len(new_registers), len(order)))


if __name__ == "__main__":
    main()
