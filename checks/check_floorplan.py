#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py   Placed design against floorplan and scan rules
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict

from open_items import OpenItems

# =============================================================================
# Rules not held in the flow settings
# =============================================================================

PIN_EDGES = [
    ("west",  ["flit_*", "retry_*", "credit_return"]),
    ("east",  ["out_*"]),
    ("south", ["reg_*", "scan_*", "cfg_clk", "cfg_rst_n"]),
    ("north", ["core_clk", "core_rst_n"]),
]
CLOCK_PORTS = ["core_clk", "cfg_clk"]
PLAN_UTILIZATION = 60.0
PLAN_ASPECT = 1.25
PLAN_CHAINS = 16
PLAN_SHARED_CHAIN = 15
PLAN_CHAIN_LIMIT = 985
TOP_SIGNAL_LAYER = "M7"
# The starting utilization is held to the cell check's band, 59.5 to 60.5 %.
UTILIZATION_TOLERANCE = 0.5
ASPECT_TOLERANCE = 0.002
CHAIN_BALANCE = 0.05
PIN_EDGE_REACH = 0.5
NORTH_ORIENTS = ["FN", "N"]
SOUTH_ORIENTS = ["S", "FS"]

SETTINGS = ["tech_lef", "cell_lefs", "macro_lefs", "core_utilization", "die_aspect",
            "core_margin", "macro_master", "macro_halo", "channel_width",
            "scan_chain_count", "scan_chain_clocks", "scan_shared_chain", "scan_chain_limit",
            "scan_lockup_cell", "scan_exclude", "scan_spare_cells", "sync_first_stage",
            "scan_in_port", "scan_out_port", "signal_layers", "clock_layers",
            "supply_pin_layers", "power_net", "ground_net"]


class CheckError(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================

def read_settings(path):
    script = (
        "source {%s}\n"
        "foreach name {%s} {\n"
        "  if {![info exists $name]} { puts stderr \"missing $name\"; exit 2 }\n"
        "  puts \"$name\\t[join [set $name] \\x1f]\"\n"
        "}\n" % (path, " ".join(SETTINGS)))
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True,
                                text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cannot run tclsh on {path}: {error}")
    if result.returncode != 0:
        raise CheckError(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split("\x1f") if value else []
    for name in SETTINGS:
        if name not in settings:
            raise CheckError(f"setting {name} not read from {path}")
    return settings


def one(settings, name, kind=str):
    values = settings[name]
    if len(values) != 1:
        raise CheckError(f"setting {name} is not a single value: {values}")
    try:
        return kind(values[0])
    except ValueError:
        raise CheckError(f"setting {name} is not a {kind.__name__}: {values[0]}")


def read_lef(paths):
    layers = []
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", text, re.M):
            layers.append(match.group(1))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if not size or not kind:
                raise CheckError(f"LEF macro {name} in {path} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            cells[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                           "class": kind.group(1), "pins": pins}
    if not layers or not cells:
        raise CheckError("no routing layers or no cells found in the LEF files")
    return layers, cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError("DEF has no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    def section(name):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise CheckError(f"DEF has no {name} section")
        return match.group(1)

    components = {}
    for statement in section("COMPONENTS").split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            raise CheckError(f"unparsed component: {statement[:80]}")
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    for statement in section("PINS").split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        if not name:
            raise CheckError(f"unparsed pin: {statement[:80]}")
        pins[unescape(name.group(1))] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "layers": layers,
        }
    design["pins"] = pins

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + max(count_x, 1) * max(step_x, 0)) / scale))
    design["rows"] = rows

    nets = {}
    net_layers = defaultdict(set)
    for statement in section("NETS").split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        if not name:
            raise CheckError(f"unparsed net: {statement[:80]}")
        net = unescape(name.group(1))
        head = statement.split("+", 1)[0]
        nets[net] = [(unescape(inst), pin) for inst, pin in
                     re.findall(r"\( (\S+) (\S+) \)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            net_layers[net].add(layer)
    design["nets"] = nets
    design["net_layers"] = net_layers
    return design


def read_netlist_cells(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    modules = re.findall(r"^\s*module\b", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"netlist {path} is not flat ({len(modules)} modules)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    found = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M)
    return [cell for cell in found if cell not in keywords]


# =============================================================================
# Rules
# =============================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.items = OpenItems()

    def rule(self, name, faults, detail):
        reason = self.items.listed(name, bool(faults))
        if reason:
            self.open += 1
            print(f"OPEN {name}: {detail}")
            for fault in faults[:10]:
                print(f"       {fault}")
            print(f"       listed as open: {reason}")
        elif faults:
            self.failed += 1
            print(f"FAIL {name}: {detail}")
            for fault in faults[:10]:
                print(f"       {fault}")
            if len(faults) > 10:
                print(f"       and {len(faults) - 10} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")


def core_box(design, settings):
    margin = one(settings, "core_margin", float)
    llx, lly, urx, ury = design["die"]
    return llx + margin, lly + margin, urx - margin, ury - margin


def placed_box(component, cells):
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_settings(report, settings):
    faults = []
    if one(settings, "core_utilization", float) != PLAN_UTILIZATION:
        faults.append(f"core_utilization is {one(settings, 'core_utilization')}, plan {PLAN_UTILIZATION:.0f}")
    if one(settings, "die_aspect", float) != PLAN_ASPECT:
        faults.append(f"die_aspect is {one(settings, 'die_aspect')}, plan {PLAN_ASPECT}")
    plan = {"scan_chain_count": PLAN_CHAINS, "scan_shared_chain": PLAN_SHARED_CHAIN,
            "scan_chain_limit": PLAN_CHAIN_LIMIT}
    for name, value in plan.items():
        if one(settings, name, int) != value:
            faults.append(f"{name} is {one(settings, name)}, plan {value}")
    if settings["scan_chain_clocks"] != CLOCK_PORTS:
        faults.append(f"scan_chain_clocks is {settings['scan_chain_clocks']}, plan {CLOCK_PORTS}")
    report.rule("settings", faults, "utilization, aspect and chains as planned")


def check_outline(report, design, settings, cells, netlist_cells):
    llx, lly, urx, ury = design["die"]
    aspect = (urx - llx) / (ury - lly)
    target = one(settings, "die_aspect", float)
    faults = [] if abs(aspect - target) <= ASPECT_TOLERANCE else [f"die is {aspect:.4f} times wider than tall"]
    report.rule("outline", faults, f"die {urx - llx:.3f} x {ury - lly:.3f} um, aspect {aspect:.4f}")

    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unknown = sorted({name for name in netlist_cells if name not in cells})
    if unknown:
        raise CheckError(f"netlist cells missing from the LEF files: {unknown[:5]}")
    synthesized = sum(cells[name]["width"] * cells[name]["height"] for name in netlist_cells)
    start = 100.0 * synthesized / core_area
    goal = one(settings, "core_utilization", float)
    faults = [] if abs(start - goal) <= UTILIZATION_TOLERANCE else [
        f"synthesized cells and macros fill {start:.2f} % of the core, not {goal:.0f} %"]

    placed = 0.0
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell is None:
            raise CheckError(f"placed master {component['master']} is not in the LEF files")
        if cell["class"] in ("CORE", "BLOCK"):
            placed += cell["width"] * cell["height"]
    report.rule("utilization", faults,
                f"start {start:.2f} % (settings {goal:.0f} %), placed {100.0 * placed / core_area:.2f} %")



# Coordinates come from DEF units through floating point, so shapes that only
# abut (a row's end cap against a halo) are told apart by a nanometre at most.
EPSILON = 1e-3


def overlaps(a, b):
    return (a[0] < b[2] - EPSILON and a[2] > b[0] + EPSILON
            and a[1] < b[3] - EPSILON and a[3] > b[1] + EPSILON)


def check_macros(report, design, settings, cells):
    master = one(settings, "macro_master")
    channel = one(settings, "channel_width", float)
    halo = one(settings, "macro_halo", float)
    core = core_box(design, settings)
    macros = {name: c for name, c in design["components"].items() if c["master"] == master}
    faults = []
    if len(macros) != 16:
        faults.append(f"{len(macros)} instances of {master}, expected 16")
    height = cells[master]["height"]
    tolerance = 0.05
    north, south = [], []
    for name, macro in sorted(macros.items()):
        if macro["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{name} is not fixed")
            continue
        box = placed_box(macro, cells)
        if abs(box[3] - box[1] - height) > 1e-6:
            faults.append(f"{name} is not upright ({macro['orient']})")
        if abs(box[3] - core[3]) <= tolerance:
            north.append((box[0], name, macro["orient"], box))
        elif abs(box[1] - core[1]) <= tolerance:
            south.append((box[0], name, macro["orient"], box))
        else:
            faults.append(f"{name} lies on neither the north nor the south core edge")
    for band, members, orients in (("north", north, NORTH_ORIENTS), ("south", south, SOUTH_ORIENTS)):
        if len(members) != 8:
            faults.append(f"{band} band holds {len(members)} macros, expected 8")
            continue
        members.sort()
        for index, (_, name, orient, box) in enumerate(members):
            if orient != orients[index % 2]:
                faults.append(f"{name} in the {band} band is {orient}, expected {orients[index % 2]}")
        for pair in range(4):
            west, east = members[2 * pair][3], members[2 * pair + 1][3]
            gap = east[0] - west[2]
            if abs(gap - channel) > 0.01:
                faults.append(f"{band} pair {pair} channel is {gap:.3f} um, settings {channel} um")
    report.rule("macros", faults, f"{len(north)} north, {len(south)} south, channel {channel} um")

    faults = []
    boxes = []
    for name, macro in macros.items():
        if macro["halo"] is None or min(macro["halo"]) < halo - 1e-6:
            faults.append(f"{name} carries halo {macro['halo']}, settings {halo} um")
        box = placed_box(macro, cells)
        boxes.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    cell_count = 0
    for name, component in design["components"].items():
        if component["master"] == master:
            continue
        if component["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        cell_count += 1
        box = placed_box(component, cells)
        for macro, keepout in boxes:
            if overlaps(box, keepout):
                faults.append(f"{name} lies in the keep-out of {macro}")
    for x0, y, x1 in design["rows"]:
        for macro, keepout in boxes:
            if x0 < keepout[2] - EPSILON and x1 > keepout[0] + EPSILON and keepout[1] - EPSILON <= y < keepout[3] - EPSILON:
                faults.append(f"a row at y {y:.3f} enters the keep-out of {macro}")
    report.rule("keep-outs", faults, f"{cell_count} cells outside {len(boxes)} halos of {halo} um")


def edge_of(pin, die):
    if pin["x"] is None:
        return None
    llx, lly, urx, ury = die
    distances = {"west": pin["x"] - llx, "east": urx - pin["x"],
                 "south": pin["y"] - lly, "north": ury - pin["y"]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= PIN_EDGE_REACH else None


def check_pins(report, design, settings, layers):
    top = layers.index(TOP_SIGNAL_LAYER)
    supply_layers = settings["supply_pin_layers"]
    supplies = {one(settings, "power_net"), one(settings, "ground_net")}
    faults = []
    count = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if name not in supplies:
                faults.append(f"supply pin {name} is not a supply net of the settings")
            for layer in pin["layers"]:
                if layer not in supply_layers:
                    faults.append(f"supply pin {name} has a shape on {layer}")
            continue
        count += 1
        expected = [edge for edge, patterns in PIN_EDGES
                    if any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in patterns)]
        if len(expected) != 1:
            faults.append(f"{name} matches no edge rule")
            continue
        edge = edge_of(pin, design["die"])
        if edge != expected[0]:
            faults.append(f"{name} is on the {edge} edge, expected {expected[0]}")
        for layer in pin["layers"]:
            if layer not in layers or layers.index(layer) > top:
                faults.append(f"{name} is on {layer}, above {TOP_SIGNAL_LAYER}")
    report.rule("pin sides", faults, f"{count} signal pins")


def check_layers(report, design, settings, layers):
    top = layers.index(TOP_SIGNAL_LAYER)
    faults = []
    for name in ("signal_layers", "clock_layers"):
        value = one(settings, name)
        match = re.fullmatch(r"(M\d+)-(M\d+)", value)
        if not match or match.group(2) not in layers or layers.index(match.group(2)) > top:
            faults.append(f"{name} is {value}, reaching above {TOP_SIGNAL_LAYER}")
    for layer in settings["supply_pin_layers"]:
        if layer not in layers or layers.index(layer) <= top:
            faults.append(f"supply pin layer {layer} is not above {TOP_SIGNAL_LAYER}")
    wired = 0
    for net, used in design["net_layers"].items():
        wired += 1
        for layer in used:
            if layer in layers and layers.index(layer) > top:
                faults.append(f"net {net} is routed on {layer}")
    report.rule("routing layers", faults,
                f"signals {one(settings, 'signal_layers')}, clocks {one(settings, 'clock_layers')}, "
                f"supply pins {' '.join(settings['supply_pin_layers'])}, {wired} nets wired")


# =============================================================================
# Pin plan
# =============================================================================

def read_plan_inputs(def_path, plan_path):
    # The plan's reader lives beside this script and is shared with the views check.
    import pin_plan
    try:
        return pin_plan, pin_plan.read_def(def_path), pin_plan.read_plan(plan_path)
    except pin_plan.PlanError as error:
        raise CheckError(str(error))


def check_plan_outline(report, plan_module, found, plan):
    um = plan_module.um
    faults = [] if found["die"] == plan["die"] else [
        f"die {' '.join(map(um, found['die']))} um, plan {' '.join(map(um, plan['die']))} um"]
    report.rule("plan outline", faults, f"die against the plan's {' '.join(map(um, plan['die']))} um")


def check_plan_pins(report, plan_module, found, plan):
    um = plan_module.um

    def placed(pin):
        return "; ".join(f"{layer} {' '.join(map(um, rect))} at {um(x)} {um(y)} {orient}"
                         for layer, rect, x, y, orient in sorted(pin["shapes"]))

    faults = [f"{name} missing" for name in sorted(set(plan["pins"]) - set(found["pins"]))]
    faults += [f"{name} not in the plan" for name in sorted(set(found["pins"]) - set(plan["pins"]))]
    shapes = 0
    for name in sorted(set(plan["pins"]) & set(found["pins"])):
        pin, planned = found["pins"][name], plan["pins"][name]
        shapes += len(planned["shapes"])
        if (pin["direction"], pin["use"]) != (planned["direction"], planned["use"]):
            faults.append(f"{name} is {pin['direction']} {pin['use']}, plan {planned['direction']} {planned['use']}")
        if sorted(pin["shapes"]) != sorted(planned["shapes"]):
            if len(planned["shapes"]) == 1:
                faults.append(f"{name} {placed(pin)}, plan {placed(planned)}")
            else:
                lost = set(planned["shapes"]) - set(pin["shapes"])
                added = set(pin["shapes"]) - set(planned["shapes"])
                faults.append(f"{name} has {len(pin['shapes'])} shapes, plan {len(planned['shapes'])}: "
                              f"{len(lost)} planned shapes missing, {len(added)} not planned")
    report.rule("plan pins", faults, f"{len(plan['pins'])} pins with {shapes} shapes against the plan")


def check_plan_order(report, plan_module, found, plan):
    orders = plan_module.edge_orders(found["pins"], found["die"])
    faults = [f"{name} lies on no single die edge" for name in orders.pop(None, [])]
    for edge in plan_module.EDGES:
        names, planned = orders.get(edge, []), plan["orders"].get(edge, [])
        for rank, (name, expected) in enumerate(zip(names, planned), 1):
            if name != expected:
                faults.append(f"{edge} rank {rank} is {name}, plan {expected}")
        if len(names) != len(planned):
            faults.append(f"{edge} holds {len(names)} pins, plan {len(planned)}")
    counts = ", ".join(f"{edge} {len(plan['orders'].get(edge, []))}" for edge in plan_module.EDGES)
    report.rule("plan order", faults, f"pin order along each edge ({counts})")


def check_plan_straps(report, plan_module, found, plan):
    um = plan_module.um
    planned = plan_module.straps(plan)
    faults = []
    for net in sorted(set(planned) | set(found["straps"])):
        wires, shapes = sorted(found["straps"].get(net, [])), planned.get(net, [])
        for layer, rect in sorted(set(shapes) - set(wires)):
            faults.append(f"{net} {layer} strap {' '.join(map(um, rect))} missing")
        for layer, rect in sorted(set(wires) - set(shapes)):
            faults.append(f"{net} {layer} strap {' '.join(map(um, rect))} not in the plan")
        if set(wires) == set(shapes) and len(wires) != len(shapes):
            faults.append(f"{net} has {len(wires)} straps, plan {len(shapes)}")
    counts = ", ".join(f"{net} {len(shapes)}" for net, shapes in sorted(planned.items()))
    report.rule("plan straps", faults, f"{'/'.join(plan_module.STRAP_LAYERS)} special wires against the plan ({counts})")


# =============================================================================
# Scan chains
# =============================================================================

def check_chains(report, design, settings, cells):
    if len(settings["scan_chain_clocks"]) != 2:
        raise CheckError(f"scan_chain_clocks is not two clocks: {settings['scan_chain_clocks']}")
    main_clock, shared_clock = settings["scan_chain_clocks"]
    count = one(settings, "scan_chain_count", int)
    shared = one(settings, "scan_shared_chain", int)
    limit = one(settings, "scan_chain_limit", int)
    lockup_cell = one(settings, "scan_lockup_cell")
    scan_in, scan_out = one(settings, "scan_in_port"), one(settings, "scan_out_port")
    components = design["components"]

    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
            if inst != "PIN":
                direction = cells[components[inst]["master"]]["pins"].get(pin) if inst in components else None
                if direction == "INPUT":
                    loads[net].append((inst, pin))
    drivers = {}
    port_nets = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_nets[pin] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif cells[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def is_repeater(inst):
        directions = list(cells[components[inst]["master"]]["pins"].values())
        return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1

    def output_nets(inst):
        pins = cells[components[inst]["master"]]["pins"]
        return [pins_of[inst][pin] for pin, direction in pins.items()
                if direction == "OUTPUT" and pin in pins_of[inst]]

    def follow(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if is_repeater(inst) and depth < 12:
                for output in output_nets(inst):
                    found += follow(output, depth + 1)
            else:
                found.append((inst, pin))
        return found

    def reaches_port(net, port, depth=0):
        if ("PIN", port) in design["nets"].get(net, []):
            return True
        return depth < 12 and any(reaches_port(output, port, depth + 1)
                                  for inst, _ in loads.get(net, []) if is_repeater(inst)
                                  for output in output_nets(inst))

    def clocks_of(inst):
        reached = set()
        seen = set()
        stack = [(pins_of[inst].get("CLK"), 0)]
        while stack:
            net, depth = stack.pop()
            if net is None or net in seen or depth > 16:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                continue
            if driver[0] == "PIN":
                reached.add(driver[1])
                continue
            source = driver[0]
            master = components[source]["master"]
            inputs = cells[master]["pins"]
            if "CLK" in inputs:
                stack.append((pins_of[source].get("CLK"), depth + 1))
                continue
            for pin, direction in inputs.items():
                if direction == "INPUT" and pin in pins_of[source]:
                    stack.append((pins_of[source][pin], depth + 1))
        return {clock for clock in reached if clock in CLOCK_PORTS}

    def is_spare(inst):
        return any(fnmatch.fnmatchcase(inst, pattern) for pattern in settings["scan_spare_cells"])

    scan_flops = {name for name, c in components.items()
                  if {"SI", "SE"} <= set(cells[c["master"]]["pins"]) and not is_spare(name)}
    spare_flops = {name for name, c in components.items()
                   if {"SI", "SE"} <= set(cells[c["master"]]["pins"]) and is_spare(name)}
    lockups = {name for name, c in components.items() if c["master"] == lockup_cell}

    # Chain tracing
    # A chain runs from each scan input through scan inputs (SI) of flops and
    # data inputs (D) of lockup latches, buffers aside, to its scan output.
    chains = []
    faults = []
    on_chain = set()
    index = 0
    while f"{scan_in}[{index}]" in design["pins"] or f"{scan_out}[{index}]" in design["pins"]:
        port = f"{scan_out}[{index}]"
        net = port_nets.get(f"{scan_in}[{index}]")
        chain = []
        ended = False
        while net is not None:
            reached = follow(net)
            successors = [inst for inst, pin in reached
                          if (pin == "SI" and inst in scan_flops) or (pin == "D" and inst in lockups)]
            if chain and reaches_port(net, port):
                ended = not successors
                break
            if not successors:
                spares = [inst for inst, pin in reached if pin == "SI" and inst in spare_flops]
                if spares:
                    faults.append(f"chain {index} runs through spare cell {spares[0]}")
            if len(successors) != 1:
                break
            inst = successors[0]
            if inst in on_chain:
                faults.append(f"chain {index} loops at {inst}")
                break
            chain.append(inst)
            on_chain.add(inst)
            net = pins_of[inst].get("QN" if inst in scan_flops else "Q")
        if not ended:
            faults.append(f"chain {index} from {scan_in}[{index}] does not reach {port} "
                          f"({len(chain)} cells traced)")
        chains.append(chain)
        index += 1

    # Makeup of each chain
    # The shared chain holds its cfg_clk flops, one lockup latch on cfg_clk and
    # then core_clk flops. Every other chain holds core_clk flops alone.
    excluded = settings["scan_exclude"]
    first_stage = settings["sync_first_stage"]
    lengths = []
    shared_makeup = ""
    for number, chain in enumerate(chains):
        makeup = []
        for inst in chain:
            found = clocks_of(inst)
            if len(found) != 1:
                faults.append(f"{inst} on chain {number} has clocks {sorted(found) or 'none'}")
            kind = "lockup" if inst in lockups else "flop"
            clock = "+".join(sorted(found))
            if makeup and makeup[-1][:2] == [kind, clock]:
                makeup[-1][2] += 1
            else:
                makeup.append([kind, clock, 1])
            if any(fnmatch.fnmatchcase(inst, pattern) for pattern in excluded):
                faults.append(f"{inst} on chain {number} is excluded from scan")
        runs = [(kind, clock) for kind, clock, _ in makeup]
        held = ", ".join(f"{size} {clock or 'unclocked'} {kind}{'s' if size > 1 else ''}"
                         for kind, clock, size in makeup)
        if number == shared:
            plan = [("flop", shared_clock), ("lockup", shared_clock), ("flop", main_clock)]
            shared_makeup = held
        else:
            plan = [("flop", main_clock)]
        lockup_runs = [size for kind, _, size in makeup if kind == "lockup"]
        if chain and (runs != plan or lockup_runs not in ([], [1])):
            faults.append(f"chain {number} holds {held}; planned "
                          + ", ".join(f"{clock} {kind}s" if kind == "flop" else f"one {clock} {kind}"
                                      for kind, clock in plan))
        flops = [inst for inst in chain if inst in scan_flops]
        lengths.append(len(flops))
        if len(flops) > limit:
            faults.append(f"chain {number} holds {len(flops)} flops, above the limit of {limit}")
        if flops and any(fnmatch.fnmatchcase(flops[-1], pattern) for pattern in first_stage):
            faults.append(f"chain {number} ends on synchronizer first stage {flops[-1]}")

    missing = scan_flops - on_chain
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    loose = lockups - on_chain
    if loose:
        faults.append(f"{len(loose)} {lockup_cell} cells on no chain, such as {sorted(loose)[0]}")
    if len(chains) != count:
        faults.append(f"{len(chains)} chains, expected {count}")
    elif lengths:
        mean = sum(lengths) / len(lengths)
        if max(lengths) - min(lengths) > CHAIN_BALANCE * mean:
            faults.append(f"chains range {min(lengths)} to {max(lengths)} flops")
    summary = (f"{len(on_chain - lockups)} flops in {len(chains)} chains of "
               f"{min(lengths, default=0)} to {max(lengths, default=0)} (limit {limit}); "
               f"chain {shared} {shared_makeup or 'empty'}; {len(spare_flops)} spare flops")
    report.rule("scan chains", faults, summary)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the placed design against the floorplan and scan rules.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", default="build/synth/kohala_lzd.v", help="synthesized netlist")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--pin-plan", default="flow/pin_plan.csv", help="committed pin plan")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        layers, cells = read_lef(settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"])
        if TOP_SIGNAL_LAYER not in layers:
            raise CheckError(f"layer {TOP_SIGNAL_LAYER} not in the technology LEF")
        design = read_def(args.def_file)
        netlist_cells = read_netlist_cells(args.netlist)
        check_settings(report, settings)
        check_outline(report, design, settings, cells, netlist_cells)
        check_macros(report, design, settings, cells)
        check_pins(report, design, settings, layers)
        check_layers(report, design, settings, layers)
        plan_module, found, plan = read_plan_inputs(args.def_file, args.pin_plan)
        for check in (check_plan_outline, check_plan_pins, check_plan_order, check_plan_straps):
            check(report, plan_module, found, plan)
        check_chains(report, design, settings, cells)
    except CheckError as error:
        report.failed += 1
        print(f"FAIL input: {error}")
    except Exception as error:
        report.failed += 1
        print(f"FAIL check: {type(error).__name__}: {error}")
    for rule in report.items.stale():
        report.failed += 1
        print(f"FAIL {rule}: met, but the open-items list still holds it")
    print(f"floorplan: {report.passed} passed, {report.failed} failed, {report.open} open")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
