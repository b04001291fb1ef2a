#!/usr/bin/env python3
"""Holds a placed cps_tile and its flow settings to the floorplan and scan targets."""

import argparse
import pathlib
import re
import sys
import tomllib

# targets of the tile
UTILIZATION_PCT = 60.0
UTILIZATION_TOLERANCE_PCT = 3.0
PIN_LAYERS = {"M3", "M5"}
PIN_SIDES = {
    "bc_*": "north",
    "tr_*": "south",
    "clk": "north",
    "rst_n": "north",
    "scan_*": "north",
    "test_mode": "north",
}
MIDDLE_PINS = ["clk", "rst_n", "scan_*", "test_mode", "bc_wake", "bc_sel"]
MIDDLE_SHARE = 0.2
SUPPLY_STRAP_LAYER = "M5"
ROW_HEIGHT = 0.27
SCAN_ENABLE = "scan_en"
BUFFER_MASTERS = re.compile(r"^(BUF|HB)")
INVERTER_MASTERS = re.compile(r"^INV")
FLOP_MASTERS = re.compile(r"^(DFF|SDF)")
SCAN_MASTERS = re.compile(r"^SDF")

CELL_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1

    def note(self, text):
        print("note  " + text)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(section):
    return [part.strip() for part in re.split(r"^\s*- ", section, flags=re.M) if part.strip()]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    row = r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+"
    rows = [tuple(map(int, match)) for match in re.findall(row, text, re.M)]
    layout = {"die": die, "rows": rows, "units": units}
    parts = sections(text)

    components = {}
    for statement in statements(parts.get("COMPONENTS", "")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        components[words[0]] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }
    layout["components"] = components

    pins = {}
    for statement in statements(parts.get("PINS", "")):
        name = statement.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
        pins[name] = {
            "net": re.search(r"\+ NET (\S+)", statement).group(1),
            "direction": re.search(r"\+ DIRECTION (\S+)", statement).group(1),
            "use": (re.search(r"\+ USE (\S+)", statement) or [None, "SIGNAL"])[1],
            "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
            "origin": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        }
    layout["pins"] = pins

    nets = {}
    wire_layers = set()
    for statement in statements(parts.get("NETS", "")):
        name = statement.split()[0]
        head = statement.split("+")[0]
        nets[name] = [pair for pair in re.findall(r"\( (\S+) (\S+) \)", head)]
        wire_layers |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    layout["nets"] = nets
    layout["wire_layers"] = wire_layers

    straps = []
    for statement in statements(parts.get("SPECIALNETS", "")):
        net = statement.split()[0]
        segment = (r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? "
                   r"\( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)")
        for layer, width, x1, y1, x2, y2 in re.findall(segment, statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2 / units
            xs = sorted([int(x1) / units, int(x2) / units])
            ys = sorted([int(y1) / units, int(y2) / units])
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            straps.append((net, layer, box))
    layout["straps"] = straps
    return layout


def listed(names):
    return f", not: {' '.join(names[:5])}" if names else ""


def matches(name, pattern):
    base = name.split("[")[0]
    if pattern.endswith("*"):
        return base.startswith(pattern[:-1])
    return base == pattern


def side_of(origin, die):
    x, y = origin
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def layer_number(layer):
    return int(layer.lstrip("M"))


def read_flow(flow_dir):
    text = "\n".join(path.read_text() for path in sorted(pathlib.Path(flow_dir).glob("*.tcl")))
    settings = {}
    match = re.search(r"^set utilization (\S+)", text, re.M)
    settings["utilization"] = float(match.group(1)) * 100 if match else None
    match = re.search(r"set_routing_layers -signal (M\d+)-(M\d+)", text)
    settings["signal_layers"] = match.groups() if match else None
    match = re.search(r"define_pdn_grid .*-pins (M\d+)", text)
    settings["supply_pin_layer"] = match.group(1) if match else None
    match = re.search(r"place_pins .*-ver_layers \{([^}]*)\}", text)
    settings["pin_layers"] = set(match.group(1).split()) if match else None
    return settings


def check_flow(report, settings, limits):
    routing = limits.get("routing", {})
    report.check(settings["utilization"] == UTILIZATION_PCT,
                 f"flow utilization setting {settings['utilization']}%, target {UTILIZATION_PCT}%")
    top = routing.get("top_layer")
    layers = settings["signal_layers"]
    report.check(layers is not None and top is not None and layer_number(layers[1]) <= layer_number(top),
                 f"flow signal layers {layers}, top layer {top}")
    supply = routing.get("top_supply_layer")
    report.check(settings["supply_pin_layer"] == supply,
                 f"flow supply pin layer {settings['supply_pin_layer']}, top supply layer {supply}")
    report.check(settings["pin_layers"] == PIN_LAYERS,
                 f"flow pin layers {sorted(settings['pin_layers'] or [])}, target {sorted(PIN_LAYERS)}")


def core_box(layout):
    units = layout["units"]
    rows = layout["rows"]
    low_x = min(row[0] for row in rows) / units
    low_y = min(row[1] for row in rows) / units
    high_x = max(row[0] + row[2] * row[3] for row in rows) / units
    high_y = max(row[1] for row in rows) / units + ROW_HEIGHT
    return low_x, low_y, high_x, high_y


def check_utilization(report, layout, masters):
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    unplaced = 0
    for component in layout["components"].values():
        master = masters[component["master"]]
        if component["status"] == "UNPLACED":
            unplaced += 1
        if re.match(r"^(FILLER|DECAP)", component["master"]):
            continue
        width, height = master["size"]
        cell_area += width * height
    utilization = 100 * cell_area / core_area
    report.check(unplaced == 0, f"{unplaced} unplaced cells")
    report.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"utilization {utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
                 f"target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE_PCT:.0f}%")
    return core


def check_pins(report, layout, limits):
    die = layout["die"]
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    for pattern, side in PIN_SIDES.items():
        group = {name: pin for name, pin in signal_pins.items() if matches(name, pattern)}
        wrong = [name for name, pin in group.items() if pin["origin"] is None or side_of(pin["origin"], die) != side]
        report.check(group and not wrong, f"{len(group)} pins {pattern} on the {side} edge" + listed(wrong))

    middle = (die[0] + die[2]) / 2
    reach = MIDDLE_SHARE * (die[2] - die[0]) / 2
    group = [name for name in signal_pins if any(matches(name, pattern) for pattern in MIDDLE_PINS)]
    far = [name for name in group if abs(signal_pins[name]["origin"][0] - middle) > reach]
    report.check(not far, f"{len(group)} clock, reset, scan, wake and select pins within {reach:.1f} um of the middle"
                 + listed(far))

    for pattern in ("bc_*", "tr_*"):
        group = [pin for name, pin in signal_pins.items() if matches(name, pattern)]
        used = set().union(*(pin["layers"] for pin in group)) if group else set()
        report.check(used <= PIN_LAYERS, f"pins {pattern} on {sorted(used)}, allowed {sorted(PIN_LAYERS)}")
    broadcast = [pin for name, pin in signal_pins.items() if matches(name, "bc_*")]
    counts = {layer: sum(layer in pin["layers"] for pin in broadcast) for layer in sorted(PIN_LAYERS)}
    report.check(all(counts.values()), f"pins bc_* use every pin layer: {counts}")

    top = limits.get("routing", {}).get("top_layer")
    high = [name for name, pin in signal_pins.items()
            if any(layer_number(layer) > layer_number(top) for layer in pin["layers"])]
    report.check(not high, f"no signal pin above {top}" + listed(high))
    supply = limits.get("routing", {}).get("top_supply_layer")
    supply_pins = [pin for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    supply_layers = set().union(*(pin["layers"] for pin in supply_pins))
    report.check(supply_layers == {supply}, f"supply pins on {sorted(supply_layers)}, target {supply}")


def check_keepouts(report, layout, core, masters):
    die = layout["die"]
    tolerance = 0.05
    bands = {"north": (core[3] + tolerance, die[3]), "south": (die[1], core[1] - tolerance)}
    for side, (low, high) in bands.items():
        inside = [box for _, layer, box in layout["straps"]
                  if layer == SUPPLY_STRAP_LAYER and box[3] > low and box[1] < high]
        report.check(not inside, f"no {SUPPLY_STRAP_LAYER} strap in the {side} pin band ({high - low:.2f} um deep)"
                     + (f", {len(inside)} found" if inside else ""))

    outside = []
    for name, component in layout["components"].items():
        if component["origin"] is None:
            continue
        x, y = component["origin"]
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if (x < core[0] - tolerance or y < core[1] - tolerance
                or x + width > core[2] + tolerance or y + height > core[3] + tolerance):
            outside.append(name)
    report.check(not outside, "every cell inside the core" + listed(outside))


def check_macros(report, layout, masters, orientations):
    macros = {name: component for name, component in layout["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    if not macros:
        report.note("no macros")
        return
    wrong = [name for name, macro in macros.items()
             if macro["status"] != "FIXED" or macro["orient"] not in orientations]
    report.check(not wrong, f"{len(macros)} macros fixed in {sorted(orientations)}" + listed(wrong))


def check_routing(report, layout, limits):
    routing = limits.get("routing", {})
    top = routing.get("top_layer")
    if not layout["wire_layers"]:
        report.note("no signal wires yet")
    else:
        high = sorted(layer for layer in layout["wire_layers"] if layer_number(layer) > layer_number(top))
        report.check(not high, f"signal wires on {sorted(layout['wire_layers'])}, top layer {top}")
    supply = routing.get("top_supply_layer")
    used = {layer for _, layer, _ in layout["straps"]}
    high = sorted(layer for layer in used if layer.startswith("M") and layer_number(layer) > layer_number(supply))
    report.check(not high, f"supply wires on {sorted(used)}, top supply layer {supply}")


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, pairs in layout["nets"].items():
            for owner, pin in pairs:
                self.net_of[(owner, pin)] = net
                if owner == "PIN":
                    if layout["pins"][pin]["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                direction = masters[layout["components"][owner]["master"]]["pins"].get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads.setdefault(net, []).append((owner, pin))

    def master(self, instance):
        return self.layout["components"][instance]["master"]

    def source(self, net):
        inverted = False
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            owner, pin = self.driver[net]
            if owner == "PIN":
                return pin, inverted
            master = self.master(owner)
            if BUFFER_MASTERS.match(master):
                net = self.net_of.get((owner, "A"))
            elif INVERTER_MASTERS.match(master):
                net = self.net_of.get((owner, "A"))
                inverted = not inverted
            else:
                return owner, inverted
        return None, inverted

    def ends(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads.get(current, []):
                # Repair may put buffers and inverters into a chain link; the chain's polarity does not matter here.
                if owner != "PIN" and (BUFFER_MASTERS.match(self.master(owner))
                                       or INVERTER_MASTERS.match(self.master(owner))):
                    pending.append(self.net_of.get((owner, "Y")))
                else:
                    found.append((owner, pin))
        return found


def check_scan(report, layout, masters, chains, non_scan):
    netlist = Netlist(layout, masters)
    flops = [name for name, component in layout["components"].items() if FLOP_MASTERS.match(component["master"])]
    scan = [name for name in flops if SCAN_MASTERS.match(netlist.master(name))]
    plain = [name for name in flops
             if name not in scan and not (non_scan and re.match(non_scan, netlist.master(name)))]
    report.check(scan and not plain, f"{len(scan)} scan flops, {len(plain)} flops without scan" + listed(plain))

    wrong = []
    for name in scan:
        origin, inverted = netlist.source(netlist.net_of.get((name, "SE")))
        if origin != SCAN_ENABLE or inverted:
            wrong.append(name)
    report.check(not wrong, f"every scan enable from {SCAN_ENABLE}" + listed(wrong))

    own = [name for name in scan if netlist.source(netlist.net_of.get((name, "SI")))[0] == name]
    if len(own) == len(scan):
        if chains:
            report.check(False, f"chains not stitched, {chains} expected")
        else:
            report.note("chains not stitched yet")
        return

    found = []
    covered = set()
    for port, pin in sorted(layout["pins"].items()):
        if not matches(port, "scan_in") or pin["direction"] != "INPUT":
            continue
        length = 0
        net = pin["net"]
        end = None
        while True:
            ends = netlist.ends(net)
            inputs = [owner for owner, pin_name in ends if pin_name == "SI" and owner != "PIN"]
            outputs = [pin_name for owner, pin_name in ends if owner == "PIN" and matches(pin_name, "scan_out")]
            if outputs and not inputs:
                end = outputs[0]
                break
            if len(inputs) != 1 or inputs[0] in covered:
                break
            covered.add(inputs[0])
            length += 1
            net = netlist.net_of.get((inputs[0], "QN"))
        found.append((port, end, length))
    whole = [chain for chain in found if chain[1] is not None and chain[2] > 0]
    lengths = [chain[2] for chain in whole]
    report.check(len(whole) == chains and len(covered) == len(scan),
                 f"{len(whole)} chains of {lengths} flops cover {len(covered)} of {len(scan)} scan flops, "
                 f"{chains} expected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as macros")
    parser.add_argument("--flow", required=True, help="the level's flow scripts")
    parser.add_argument("--limits", required=True, help="the level's limits")
    parser.add_argument("--chains", type=int, default=0, help="scan chains once stitched")
    parser.add_argument("--non-scan", default="", help="flops left without scan, as a pattern of cell names")
    parser.add_argument("--macro-orientations", default="N FN", help="allowed macro orientations in DEF terms")
    arguments = parser.parse_args()

    masters = read_lef([pathlib.Path(arguments.platform) / lef for lef in CELL_LEFS] + arguments.lef)
    layout = read_def(arguments.def_file)
    limits = tomllib.loads(pathlib.Path(arguments.limits).read_text())
    report = Report()

    check_flow(report, read_flow(arguments.flow), limits)
    core = check_utilization(report, layout, masters)
    check_pins(report, layout, limits)
    check_keepouts(report, layout, core, masters)
    check_macros(report, layout, masters, set(arguments.macro_orientations.split()))
    check_routing(report, layout, limits)
    check_scan(report, layout, masters, arguments.chains, arguments.non_scan)

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
