import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
MODULE_HEADER = re.compile(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", re.S)
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*([^;]*);")
ANSI_PORT = re.compile(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(?:\[[^\]]*\])?\s*(\w+)")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.name = ""
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.sinks = defaultdict(list)
        self.drivers = defaultdict(list)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


# Pin directions of every module in the model files
def cell_pins(paths):
    pins = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path, errors="replace").read(), flags=re.S)
        for body in re.split(r"\bendmodule\b", text):
            header = MODULE_HEADER.search(body)
            if header is None:
                continue
            directions = {}
            for declaration in PORT_DECLARATION.finditer(body[header.end():]):
                for name in declaration.group(2).split(","):
                    name = name.strip().split("[")[0].strip()
                    if name:
                        directions[name] = declaration.group(1)
            for declaration in ANSI_PORT.finditer(header.group(2)):
                directions[declaration.group(2)] = declaration.group(1)
            pins[strip_escape(header.group(1))] = directions
    return pins


def _net_reference(tokens, position):
    name = strip_escape(tokens[position])
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


# Nets of a connection, most significant first, with None for a constant bit
def _expression(tokens, position):
    if tokens[position] == ")":
        return [], position
    if tokens[position] == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = _expression(tokens, position)
            nets += more
        return nets, position + 1
    if "'" in tokens[position]:
        width = int(tokens[position].split("'")[0])
        return [None] * width, position + 1
    name, position = _net_reference(tokens, position)
    return [name], position


def read(path, pins):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    buses = netlist.widths
    position = tokens.index("module") + 1
    netlist.name = strip_escape(tokens[position])
    position = tokens.index(";", position) + 1

    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            width = None
            names = [token for token in tokens[position + 1:end] if token not in (",",)]
            if len(names) >= 5 and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            if word != "wire":
                for name in names:
                    netlist.ports[strip_escape(name)] = word
                    if width:
                        buses[strip_escape(name)] = width
            position = end + 1
        elif word == "assign":
            left, position = _net_reference(tokens, position + 1)
            right, position = _expression(tokens, position + 1)
            if right[0] is not None:
                netlist.alias[left] = right[0]
            position += 1
        else:
            instance = Instance(word, strip_escape(tokens[position + 1]))
            position += 3
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                nets, position = _expression(tokens, position + 3)
                instance.pins[pin] = nets
                position += 1
            position += 2
            netlist.instances[instance.name] = instance

    # Port buses are named bit by bit, so a whole-bus connection is split here.
    for instance in netlist.instances.values():
        directions = pins.get(instance.cell)
        if directions is None:
            continue
        for pin, nets in instance.pins.items():
            expanded = []
            for net in nets:
                if net in buses:
                    high, low = buses[net]
                    step = -1 if high >= low else 1
                    expanded += [f"{net}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    expanded.append(net)
            instance.pins[pin] = expanded
            for bit, net in enumerate(expanded):
                if net is None:
                    continue
                net = netlist.net(net)
                record = (instance.name, pin, len(expanded) - 1 - bit)
                if directions.get(pin) == "output":
                    netlist.drivers[net].append(record)
                else:
                    netlist.sinks[net].append(record)
    return netlist
