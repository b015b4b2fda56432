#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

TARGET_UTILISATION = 52.0
UTILISATION_MARGIN = 5.0
ASPECT = (1.4, 1.6)
HALO = 1.0
PAIR_CHANNEL = (6.0, 10.0)
BANK = "fakeram7_2048x39"
TAGS = "fakeram7_256x32"
PINS_EAST = "FN"                                # MY in DEF terms
PINS_WEST = "N"                                 # R0
UPRIGHT = {"N", "FN"}
# Instance, and the orientation that turns its pin edge to its pair partner, west to east.
BANK_ORDER = [("u_bank0", PINS_EAST), ("u_bank1", PINS_WEST), ("u_bank2", PINS_EAST), ("u_bank3", PINS_WEST),
              ("u_bank4", PINS_EAST), ("u_bank5", PINS_WEST), ("u_bank6", PINS_EAST), ("u_bank7", PINS_WEST),
              ("u_coef", PINS_EAST)]
PAIRS = [("u_bank0", "u_bank1"), ("u_bank2", "u_bank3"), ("u_bank4", "u_bank5"), ("u_bank6", "u_bank7")]
EDGES = [("chg_", "west"), ("pot_", "east"), ("apb_", "north"), ("scan_", "north"),
         ("clk", "north"), ("pclk", "north"), ("rst_n", "north"), ("presetn", "north")]
CHAINS = 8
PCLK_CHAIN = 7
SIGNAL_LAYERS = {f"M{i}" for i in range(1, 8)}
SUPPLY_WIRE_LAYERS = {"M1", "M2", "M8", "M9"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[RL]$")
PLAIN_FLOP = re.compile(r"^DFF")
NOT_SCANNED = re.compile(r"^DFFASRHQN")
FILL = re.compile(r"^(FILLER|DECAP)")
SPARE_PREFIX = "spare_"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


# READERS
def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            macros[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE", "pins": pins}
    return macros


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)", text, re.M):
        x, y, count, step = match.groups()
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", match.group(3))
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None}

    pins = {}
    for statement in statements(section(text, "PINS")):
        name = unescape(re.match(r"-\s+(\S+)", statement).group(1))
        if re.search(r"\+\s+SPECIAL", statement) or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "direction": direction.group(1) if direction else None,
                      "x": float(place.group(2)) / units if place else None,
                      "y": float(place.group(3)) / units if place else None,
                      "net": unescape(net.group(1)) if net else None}

    nets = {}
    signal_layers = set()
    for statement in statements(section(text, "NETS")):
        name = unescape(re.match(r"-\s+(\S+)", statement).group(1))
        head, _, routing = statement.partition("+")
        nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+\(", routing))

    supply = {}
    for statement in statements(section(text, "SPECIALNETS")):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        # Via landing pads come as short DRCFILL patches; only straps and rails are wires here.
        wires = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+(?!DRCFILL)\S+\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
        supply[name] = {"layers": {wire[0] for wire in wires if int(wire[1]) > 0}, "wires": wires}

    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "signal_layers": signal_layers, "supply": supply}


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# CHECKS
def box_of(component, lef):
    master = lef[component["master"]]
    return (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])


def check_outline(design, lef, report, target, limits):
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + lef_site_height(design)
    width, height = x1 - x0, y1 - y0
    report.check(ASPECT[0] <= width / height <= ASPECT[1] and width > height,
                 "outline about 3:2, long side west to east", f"core {width:.2f} x {height:.2f} um, {width / height:.3f}")

    die = design["die"]
    figures = {"die_width_um": die[2] - die[0], "die_height_um": die[3] - die[1],
               "die_area_um2": (die[2] - die[0]) * (die[3] - die[1]), "core_width_um": width, "core_height_um": height}
    for goal in limits.get("goal", []):
        figure = goal.get("figure")
        if figure not in figures:
            continue
        low, high = goal.get("min", float("-inf")), goal.get("max", float("inf"))
        report.check(low <= figures[figure] <= high, f"{figure} within the slot",
                     f"{figures[figure]:.2f}, limit {goal.get('min', '')} to {goal.get('max', '')}")

    used = 0.0
    spares = 0.0
    for name, component in design["components"].items():
        if FILL.match(component["master"]):
            continue
        master = lef.get(component["master"])
        if master is None:
            report.check(False, "every master has a LEF view", component["master"])
            return (x0, y0, x1, y1)
        if name.startswith(SPARE_PREFIX):
            spares += master["width"] * master["height"]
        else:
            used += master["width"] * master["height"]
    utilisation = 100.0 * used / (width * height)
    with_spares = f", {100.0 * (used + spares) / (width * height):.1f}% with the spare cells" if spares else ""
    report.check(abs(utilisation - target) <= UTILISATION_MARGIN,
                 f"utilisation near {target:.0f}%", f"{utilisation:.1f}% (cells, taps and macros over the core){with_spares}")
    return (x0, y0, x1, y1)


def lef_site_height(design):
    ys = sorted({row[1] for row in design["rows"]})
    return min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0.27


def macro_by_prefix(design, prefix, master):
    found = [name for name, component in design["components"].items()
             if component["master"] == master and (name == prefix or name.startswith(prefix + "."))]
    return found[0] if len(found) == 1 else None


def check_macros(design, lef, core, report, pair_channel):
    components = design["components"]
    macros = {name: c for name, c in components.items() if lef.get(c["master"], {}).get("class") == "BLOCK"}
    report.check(len(macros) == 10, "ten macros", f"{len(macros)} found")

    placed = {}
    for prefix, orient in BANK_ORDER:
        name = macro_by_prefix(design, prefix, BANK)
        if name is None:
            report.check(False, f"{prefix} found by master {BANK} and instance name")
            continue
        component = components[name]
        placed[prefix] = box_of(component, lef)
        report.check(component["status"] in ("FIXED", "FIRM") and component["orient"] == orient,
                     f"{prefix} fixed, upright, pin edge to its partner", f"{component['status']} {component['orient']}")
    tags = macro_by_prefix(design, "u_tags", TAGS)
    if tags is None:
        report.check(False, f"u_tags found by master {TAGS} and instance name")
    else:
        placed["u_tags"] = box_of(components[tags], lef)
        report.check(components[tags]["orient"] in UPRIGHT, "u_tags upright", components[tags]["orient"])

    for name, component in macros.items():
        report.check(component["orient"] in UPRIGHT, f"{name} upright (R0 or MY)", component["orient"])

    if len(placed) < len(BANK_ORDER) + 1:
        return placed
    order = [placed[prefix][0] for prefix, _ in BANK_ORDER]
    report.check(order == sorted(order), "banks west to east as B0 to B7, then the coefficient macro")
    for west, east in PAIRS:
        channel = placed[east][0] - placed[west][2]
        report.check(pair_channel[0] <= channel <= pair_channel[1], f"{west} and {east} face to face",
                     f"pin channel {channel:.2f} um")
    report.check(placed["u_bank3"][2] < placed["u_tags"][0] and placed["u_tags"][2] < placed["u_bank4"][0],
                 "u_tags in the centre, between the bank groups")
    centre_y = (core[1] + core[3]) / 2
    for prefix, _ in BANK_ORDER:
        box = placed[prefix]
        offset = (box[1] + box[3]) / 2 - centre_y
        report.check(abs(offset) <= 2.2, f"{prefix} centred in y", f"{offset:+.2f} um")
    boxes = list(placed.items())
    overlaps = [(a, b) for i, (a, p) in enumerate(boxes) for b, q in boxes[i + 1:]
                if p[0] < q[2] - 1e-6 and q[0] < p[2] - 1e-6 and p[1] < q[3] - 1e-6 and q[1] < p[3] - 1e-6]
    report.check(not overlaps, "macros overlap nothing", str(overlaps) if overlaps else "")
    inside = all(core[0] <= b[0] and b[2] <= core[2] and core[1] <= b[1] and b[3] <= core[3] for b in placed.values())
    report.check(inside, "macros inside the core")
    return placed


def check_keepouts(design, lef, report):
    blocks = [box_of(c, lef) for c in design["components"].values() if lef.get(c["master"], {}).get("class") == "BLOCK"]
    intruders = []
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["x"] is None:
            continue
        box = box_of(component, lef)
        for block in blocks:
            if (box[0] < block[2] + HALO - 1e-6 and block[0] - HALO + 1e-6 < box[2]
                    and box[1] < block[3] + HALO - 1e-6 and block[1] - HALO + 1e-6 < box[3]):
                intruders.append(name)
                break
    report.check(not intruders, f"no cell within the {HALO} um keep-out of a macro",
                 f"{len(intruders)}, such as {intruders[:3]}" if intruders else "")
    rows_in = [row for row in design["rows"] for block in blocks
               if row[0] < block[2] + HALO - 1e-6 and block[0] - HALO + 1e-6 < row[2]
               and block[1] - HALO - 1e-6 < row[1] < block[3] + HALO - 1e-6]
    report.check(not rows_in, "no row inside a macro's keep-out", f"{len(rows_in)} rows" if rows_in else "")


def side_of(pin, die):
    distances = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
                 "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
    side, distance = min(distances.items(), key=lambda item: item[1])
    return side if distance < 1.0 else "inside"


def check_pins(design, report):
    die = design["die"]
    unplaced = [name for name, pin in design["pins"].items() if pin["x"] is None]
    report.check(not unplaced, "every port has a placed pin", str(unplaced[:5]) if unplaced else "")
    wrong = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            continue
        wanted = next((edge for prefix, edge in EDGES if name == prefix or name.startswith(prefix)), None)
        if wanted is None:
            wrong.append(f"{name} (no side planned)")
        elif side_of(pin, die) != wanted:
            wrong.append(f"{name} on {side_of(pin, die)}, planned {wanted}")
    report.check(not wrong, "pins on their planned edges", "; ".join(wrong[:5]) if wrong else "")

    buses = {}
    for name, pin in design["pins"].items():
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match and pin["x"] is not None:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), pin))
    disordered = []
    for bus, bits in buses.items():
        bits.sort()
        along = [pin["y"] if side_of(pin, die) in ("west", "east") else pin["x"] for _, pin in bits]
        if along != sorted(along):
            disordered.append(bus)
    report.check(not disordered, "buses in bit order along their edge", ", ".join(disordered))


def check_pins_like(design, reference, report):
    """Every port of the reference on the same edge, in the same order along it."""
    edges = {}
    for label, source in (("reference", reference), ("layout", design)):
        for name, pin in source["pins"].items():
            if pin["x"] is None:
                continue
            side = side_of(pin, source["die"])
            along = pin["y"] if side in ("west", "east") else pin["x"]
            edges.setdefault(label, {}).setdefault(side, []).append((along, name))
    reference_sides = {name: side for side, pins in edges.get("reference", {}).items() for _, name in pins}
    layout_sides = {name: side for side, pins in edges.get("layout", {}).items() for _, name in pins}
    missing = sorted(set(reference_sides) - set(layout_sides))
    moved = [f"{name} {reference_sides[name]} to {layout_sides[name]}" for name in sorted(reference_sides)
             if name in layout_sides and layout_sides[name] != reference_sides[name]]
    report.check(bool(reference_sides) and not missing and not moved, "every pin on its release 1.0 edge",
                 "; ".join(missing[:3] + moved[:3]) or f"{len(reference_sides)} pins")
    for side, pins in sorted(edges.get("reference", {}).items()):
        wanted = [name for _, name in sorted(pins)]
        found = [name for _, name in sorted(edges.get("layout", {}).get(side, []))]
        first = next((i for i, (a, b) in enumerate(zip(wanted, found)) if a != b), None)
        report.check(wanted == found, f"{side} pins in release 1.0's order",
                     f"{len(found)} pins" if wanted == found else
                     f"first difference at position {first}: {wanted[first] if first is not None else ''}")


def check_layers(design, settings, limits, report, placed, macro_strap_layers):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    routing = limits.get("routing", {})
    report.check(low == "M2" and high == "M7" and routing.get("top_layer") == "M7",
                 "signal routing on M1 to M7", f"flow {low} to {high}, limit {routing.get('top_layer')}")
    report.check(routing.get("top_supply_layer") == "M9", "supply grid up to M9", str(routing.get("top_supply_layer")))
    stray = design["signal_layers"] - SIGNAL_LAYERS
    report.check(not stray, "no signal wire above M7", ", ".join(sorted(stray)))
    extra = set(macro_strap_layers)
    over_macros = f", and {', '.join(sorted(extra))} over the macros" if extra else ""
    for net in ("VDD", "VSS"):
        layers = design["supply"].get(net, {}).get("layers", set())
        report.check({"M8", "M9"} <= layers and layers <= SUPPLY_WIRE_LAYERS | extra,
                     f"{net} wires only as rails (M1, M2) and grid (M8, M9){over_macros}", ", ".join(sorted(layers)))
        if not extra:
            continue
        # A macro strap runs over one macro from end to end of its wire.
        units = design["units"]
        stray = []
        for layer, width, x0, y0, x1, y1 in design["supply"].get(net, {}).get("wires", []):
            if layer not in extra:
                continue
            ends = [(float(x0) / units, float(y0) / units), (float(x1) / units, float(y1) / units)]
            if not any(all(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in ends) for box in placed.values()):
                stray.append(f"{layer} ({ends[0][0]:.2f}, {ends[0][1]:.2f})")
        report.check(not stray, f"{net} {', '.join(sorted(extra))} wires only over the macros",
                     f"{len(stray)} outside, such as {', '.join(stray[:3])}" if stray else "")


def check_straps(design, lef, placed, core, report):
    if not placed:
        return
    edges = sorted([(b[0], b[2]) for b in placed.values()])
    gaps = []
    free = core[0]
    for west, east in edges:
        if west - free > 3.0:
            gaps.append((free, west))
        free = max(free, east)
    if core[2] - free > 3.0:
        gaps.append((free, core[2]))
    for net in ("VDD", "VSS"):
        xs = []
        for layer, width, x0, y0, x1, y1 in design["supply"].get(net, {}).get("wires", []):
            if layer == "M9":
                xs.append(float(x0) / design["units"])
        bare = [f"{a:.1f}-{b:.1f}" for a, b in gaps if not any(a <= x <= b for x in xs)]
        report.check(not bare, f"an M9 {net} strap over every channel and band", ", ".join(bare))


def is_repeater(master):
    return master.startswith("BUF") or master.startswith("INV")


def check_scan(design, lef, report):
    components = design["components"]
    pin_net = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            else:
                master = lef.get(components.get(inst, {}).get("master", ""), {})
                if master.get("pins", {}).get(pin) == "OUTPUT":
                    drivers[net] = (inst, pin)

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = components[driver[0]]["master"]
            for source in ("CLK", "A"):
                if (driver[0], source) in pin_net and not master.startswith("SDF"):
                    net = pin_net[(driver[0], source)]
                    break
            else:
                return None
        return None

    # The source of a net through buffers and inverter pairs, with the number of inversions.
    def source_of(net):
        inversions = 0
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN" or not is_repeater(components[driver[0]]["master"]):
                return driver, inversions
            inversions += components[driver[0]]["master"].startswith("INV")
            net = pin_net.get((driver[0], "A"))
        return None, inversions

    spare_flops = sorted(name for name, c in components.items()
                         if name.startswith(SPARE_PREFIX) and (SCAN_FLOP.match(c["master"]) or PLAIN_FLOP.match(c["master"])))
    components = {name: c for name, c in components.items() if not name.startswith(SPARE_PREFIX)}
    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    plain = [name for name, c in components.items() if PLAIN_FLOP.match(c["master"]) and not NOT_SCANNED.match(c["master"])]
    report.check(not plain, "every flop but the reset synchronisers' first stages is a scan flop",
                 f"{len(plain)}, such as {plain[:3]}" if plain else "")

    scan_enable = pin_net.get(("PIN", "scan_en"))
    off_enable = []
    for name in flops:
        driver, inversions = source_of(pin_net.get((name, "SE")))
        if driver != ("PIN", "scan_en") or inversions % 2:
            off_enable.append(name)
    report.check(scan_enable is not None and not off_enable, "every scan flop's SE comes from scan_en",
                 f"{len(off_enable)} do not, such as {off_enable[:3]}" if off_enable else "")

    loads_si = {}
    for (inst, pin), net in pin_net.items():
        if pin == "SI" and inst in flops:
            loads_si.setdefault(net, []).append(inst)

    def next_in_chain(net):
        found = list(loads_si.get(net, []))
        for inst, pin in design["nets"].get(net, []):
            if pin == "A" and inst in components and is_repeater(components[inst]["master"]):
                found += next_in_chain(pin_net.get((inst, "Y"), ""))
        return found

    def reaches_port(net, port):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" and pin == port:
                return True
            if pin == "A" and inst in components and is_repeater(components[inst]["master"]):
                if reaches_port(pin_net.get((inst, "Y"), ""), port):
                    return True
        return False

    seen = set()
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        broken = ""
        while True:
            following = next_in_chain(net) if net else []
            if len(following) != 1:
                if not reaches_port(net or "", f"scan_out[{chain}]"):
                    broken = f"{len(following)} scan inputs after {order[-1] if order else 'scan_in'}"
                break
            flop = following[0]
            if flop in seen or flop in order:
                broken = f"{flop} twice"
                break
            order.append(flop)
            net = pin_net.get((flop, "QN"))
            if reaches_port(net, f"scan_out[{chain}]"):
                break
        seen.update(order)
        roots = {clock_root(flop) for flop in order}
        wanted = "pclk" if chain == PCLK_CHAIN else "clk"
        report.check(bool(order) and not broken and roots == {wanted},
                     f"chain {chain} from scan_in[{chain}] to scan_out[{chain}] on {wanted} alone",
                     broken or f"{len(order)} flops, clocks {sorted(str(r) for r in roots)}")
    missing = flops - seen
    report.check(not missing, "every scan flop on a chain", f"{len(missing)} not, such as {sorted(missing)[:3]}" if missing else "")
    if spare_flops:
        chained = [name for name in spare_flops if name in seen]
        report.check(not chained, "spare flops on no chain", f"{len(spare_flops)} spare flops, {len(chained)} chained")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--no-scan", action="store_true", help="the chains are not stitched yet")
    parser.add_argument("--utilisation", type=float, default=TARGET_UTILISATION,
                        help="starting utilisation in percent, without spare cells")
    parser.add_argument("--pair-channel", type=float, nargs=2, default=PAIR_CHANNEL, metavar=("MIN", "MAX"))
    parser.add_argument("--pins-like", help="a DEF whose pins give every port's edge and order")
    parser.add_argument("--macro-strap-layers", nargs="*", default=[],
                        help="layers on which the grid may also run over the macros, and only there")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
        settings = read_config(args.config)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        reference = read_def(args.pins_like) if args.pins_like else None
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL  inputs could not be read: {error}")
        sys.exit(1)

    report = Report()
    core = check_outline(design, lef, report, args.utilisation, limits)
    placed = check_macros(design, lef, core, report, args.pair_channel)
    check_keepouts(design, lef, report)
    check_pins(design, report)
    if reference is not None:
        check_pins_like(design, reference, report)
    check_layers(design, settings, limits, report, placed or {}, args.macro_strap_layers)
    check_straps(design, lef, placed, core, report)
    if not args.no_scan:
        check_scan(design, lef, report)
    print(f"\n{report.failures} failed" if report.failures else "\nfloorplan and scan targets met")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
