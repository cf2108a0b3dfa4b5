#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py   Hand-off views read back against the layout
# -----------------------------------------------------------------------------

import argparse
import filecmp
import fnmatch
import functools
import itertools
import json
import os
import re
import sys

import pin_plan

TOP = "kohala_lzd"
MODES = {"func": ["core_clk", "cfg_clk"], "shift": ["scan_clk"]}
CORNERS = {"slow": 0.63, "fast": 0.77}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ["M8", "M9"]
OBSTRUCTION_LAYERS = [f"M{level}" for level in range(1, 8)]
# Outline frozen at RTL freeze, in um
OUTLINE = (205.200, 164.160)
LEF_TOLERANCE = 0.001
GDS_TOLERANCE = 0.005
# The routed report gives four significant digits, which is 1 ps on the 2 ns
# budgets of cfg_clk and scan_clk, and the model times each path again at its
# own table points. The four models came within 0.9 ps.
ARC_TOLERANCE = 2.0
# Port arcs compared, by edge: input setup arcs, then output delay arcs
PORT_ARCS = {"west": (["flit_data[0]", "retry_ack_valid"], ["credit_return"]),
             "east": (["out_ready"], ["out_data[0]"]),
             "south": (["reg_addr[0]", "scan_in[0]"], ["reg_rdata[0]", "scan_out[0]"])}
VIEW_FILES = {"lef": f"{TOP}.lef", "netlist": f"{TOP}.v", "spef": f"{TOP}_nominal_rc.spef", "gds": f"{TOP}.gds",
              **{f"{mode}_sdc": f"{TOP}_{mode}.sdc" for mode in MODES},
              **{f"{mode}_{corner}_lib": f"{TOP}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS}}
INTERNAL_FILES = {**{f"{mode}_view_sdc": f"view_{mode}.sdc" for mode in MODES},
                  **{f"{mode}_{corner}_ports": f"port_timing_{mode}_{corner}.txt"
                     for mode in MODES for corner in CORNERS}}


class CheckError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckError(message)


def compare_pins(name, expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(pin for pin in set(expected) & set(found) if expected[pin] != found[pin])
    require(not (missing or extra or turned), f"{name}: {len(missing)} missing {missing[:3]}, "
            f"{len(extra)} extra {extra[:3]}, {len(turned)} of other direction {turned[:3]}")


# =============================================================================
# Layout and netlist
# =============================================================================

@functools.cache
def read_die(path):
    units = points = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [float(word) for word in words[1:] if word not in ("(", ")", ";")]
        else:
            raise CheckError(f"{path}: no COMPONENTS section")
    require(units and points and len(points) % 2 == 0, f"{path}: no UNITS or DIEAREA ahead of COMPONENTS")
    xs, ys = points[0::2], points[1::2]
    return min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units


@functools.cache
def read_ports(path):
    text = open(path).read()
    module = re.search(rf"^module\s+{TOP}\s*\(([^;]*)\);(.*?)^endmodule", text, re.M | re.S)
    require(module, f"{path}: no module {TOP}")
    listed = {name.strip() for name in module.group(1).split(",")}
    ports, declared = {}, set()
    pattern = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, left, right, names in re.findall(pattern, module.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            declared.add(name)
            bits = range(min(int(left), int(right)), max(int(left), int(right)) + 1) if left else [None]
            for bit in bits:
                ports[name if bit is None else f"{name}[{bit}]"] = direction
    require(declared == listed, f"{path}: port list and declarations differ in {sorted(listed ^ declared)[:4]}")
    return ports


# =============================================================================
# LEF
# =============================================================================

LEF_LINE = re.compile(r"(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE|FOREIGN|CLASS|SIZE|ORIGIN|SYMMETRY|SITE|"
                      r"DIRECTION|USE|SHAPE|ANTENNA[A-Z]*|LAYER|RECT|POLYGON|VIA|WIDTH)\b[^;]*;"
                      r"|UNITS|PORT|OBS|END|(MACRO|PIN|END)\s+\S+")


def lef_blocks(kind, text):
    return re.findall(rf"^\s*{kind}\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)


def lef_shapes(block):
    shapes, layer = {}, None
    for words in (line.split() for line in block.splitlines()):
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            numbers = [float(word) for word in words[1:] if word not in (";", "MASK")][-4:]
            shapes.setdefault(layer, []).append(tuple(numbers))
        elif words[:1] == ["POLYGON"] and layer:
            numbers = [float(word) for word in words[1:] if word != ";"]
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
    return shapes


@functools.cache
def read_lef(path):
    text = open(path).read()
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        require(not line or LEF_LINE.fullmatch(line), f"{path}:{number}: unparsed {line!r}")
    macros = lef_blocks("MACRO", text)
    require([name for name, _ in macros] == [TOP], f"{path}: macros {[name for name, _ in macros]}")
    body = macros[0][1]
    head = re.split(r"^\s*PIN\s", body, maxsplit=1, flags=re.M)[0]
    statements = dict(re.findall(r"^\s*(CLASS|SIZE)\s+([^;]*?)\s*;", head, re.M))
    pins = {name: dict(re.findall(r"^\s*(DIRECTION|USE)\s+(\S+)\s*;", pin, re.M), shapes=lef_shapes(pin))
            for name, pin in lef_blocks("PIN", body)}
    signals = {name: pin.get("DIRECTION", "?").lower() for name, pin in pins.items()
               if pin.get("USE", "SIGNAL") == "SIGNAL"}
    obstructions = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    statements["OBS"] = lef_shapes("".join(obstructions))
    return statements, pins, signals


# Pin plan: edge and port patterns from the floorplan, layers from the settings
@functools.cache
def read_pin_plan(floorplan, settings):
    text = re.sub(r"\\\n\s*", " ", open(floorplan).read())
    plan = re.findall(r"^\s*set_io_pin_constraint\s+-region\s+(left|right|bottom|top):[^\n]*?\s"
                      r"-pin_names\s+\[get_ports\s+\{([^}]*)\}\]", text, re.M)
    require(plan, f"{floorplan}: no set_io_pin_constraint with a region")
    layers = dict(re.findall(r"^\s*set\s+pin_layer_(horizontal|vertical)\s+(\S+)", open(settings).read(), re.M))
    require(set(layers) == {"horizontal", "vertical"}, f"{settings}: pin layers {layers}")
    edges = {"left": "west", "right": "east", "bottom": "south", "top": "north"}
    return [(edges[side], layers["horizontal" if side in ("left", "right") else "vertical"], patterns.split())
            for side, patterns in plan]


def pin_edge(box, width, height):
    left, bottom, right, top = box
    touches = {"west": left <= LEF_TOLERANCE, "east": right >= width - LEF_TOLERANCE,
               "south": bottom <= LEF_TOLERANCE, "north": top >= height - LEF_TOLERANCE}
    return [edge for edge, touching in touches.items() if touching]


# =============================================================================
# Liberty
# =============================================================================

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"\n]*"|[^\s(){}:;,"\\]+|[(){}:;,]|(.)', re.S)


def liberty_group(path, text, tokens, index):
    group = {"attributes": {}, "groups": []}
    while tokens[index][0] != "}":
        (name, position), (mark, _) = tokens[index], tokens[index + 1]
        if mark == ":" and tokens[index + 3][0] == ";":
            group["attributes"][name] = tokens[index + 2][0].strip('"')
            index += 4
            continue
        end = index + 2
        while mark == "(" and tokens[end][0] not in tuple("(){};:"):
            end += 1
        if mark != "(" or tokens[end][0] != ")" or tokens[end + 1][0] not in ("{", ";"):
            raise CheckError(f"{path}:{text.count(chr(10), 0, position) + 1}: unparsed {name!r}")
        arguments = [word.strip('"') for word, _ in tokens[index + 2:end] if word != ","]
        if tokens[end + 1][0] == ";":
            group["attributes"][name] = arguments
            index = end + 2
            continue
        child, index = liberty_group(path, text, tokens, end + 2)
        child.update(kind=name, arguments=arguments)
        group["groups"].append(child)
    return group, index + 1


def table(group, templates):
    template = templates.get(group["arguments"][0] if group["arguments"] else "", {})
    axes = [group["attributes"].get(key, template.get(key)) for key in ("index_1", "index_2")]
    axes = [[round(float(value), 6) for value in axis[0].split(",")] for axis in axes if axis]
    values = [float(value) for row in group["attributes"]["values"] for value in row.split(",")]
    points = list(itertools.product(*axes))
    require(len(points) == len(values), f"{len(values)} values on axes of {[len(axis) for axis in axes]}")
    return dict(zip(points, values))


@functools.cache
def read_liberty(path):
    text = open(path).read()
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1) is not None:
            raise CheckError(f"{path}:{text.count(chr(10), 0, match.start()) + 1}: unparsed {match.group(1)!r}")
        if not match.group(0)[0].isspace() and match.group(0)[:2] not in ("/*", "\\\n"):
            tokens.append((match.group(0), match.start()))
    try:
        top, index = liberty_group(path, text, tokens + [("}", len(text))], 0)
    except IndexError:
        raise CheckError(f"{path}: ends inside a group")
    require(index == len(tokens) + 1 and [group["kind"] for group in top["groups"]] == ["library"],
            f"{path}: not one library group")
    library = top["groups"][0]["groups"]
    kinds = {kind: {group["arguments"][0]: group for group in library if group["kind"] == kind}
             for kind in ("lu_table_template", "type", "cell")}
    templates = {name: group["attributes"] for name, group in kinds["lu_table_template"].items()}
    require(TOP in kinds["cell"], f"{path}: no cell {TOP}")

    # Pins, clock-to-output, setup arcs and minimum periods
    pins, arcs, setups, periods = {}, {}, {}, {}
    for group in kinds["cell"][TOP]["groups"]:
        members = [group] if group["kind"] == "pin" else []
        if group["kind"] == "bus":
            bus = kinds["type"][group["attributes"]["bus_type"]]["attributes"]
            low, high = sorted((int(bus["bit_from"]), int(bus["bit_to"])))
            pins.update({f"{group['arguments'][0]}[{bit}]": group["attributes"] for bit in range(low, high + 1)})
            members = [member for member in group["groups"] if member["kind"] == "pin"]
        for pin, name in ((pin, name) for pin in members for name in pin["arguments"]):
            require(group["kind"] == "pin" or name in pins, f"{path}: pin {name} outside its bus")
            pins[name] = dict(pins.get(name, {}), **pin["attributes"])
            for timing in pin["groups"]:
                attributes = timing["attributes"]
                kind = attributes.get("timing_type")
                if timing["kind"] == "timing" and kind == "minimum_period":
                    key = (name, attributes.get("related_pin"))
                    require(key not in periods, f"{path}: minimum_period {key} twice")
                    periods[key] = {value["kind"]: minimum_period(path, name, value, templates)
                                    for value in timing["groups"]}
                if timing["kind"] != "timing" or kind not in ("rising_edge", "setup_rising"):
                    continue
                # Early tables stand in the groups with an sdf_cond, so it names the arc too.
                key = (name, attributes.get("related_pin"), attributes.get("sdf_cond", ""))
                found = arcs if kind == "rising_edge" else setups
                require(key not in found, f"{path}: {kind} arc {key} twice")
                found[key] = {value["kind"]: table(value, templates) for value in timing["groups"]
                              if value["kind"] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")}
    library = dict(top["groups"][0]["attributes"], name=top["groups"][0]["arguments"][0])
    return pins, arcs, setups, library, periods


def minimum_period(path, pin, group, templates):
    try:
        values = table(group, templates)
    except (ValueError, KeyError, IndexError, CheckError) as error:
        raise CheckError(f"{path}: minimum_period of {pin}: unparsed {group['kind']} ({error})")
    require(list(values) == [()], f"{path}: minimum_period of {pin}: {group['kind']} is not one value")
    return values[()]


def interpolate(values, point):
    # Bilinear between the two breakpoints around each coordinate, or beyond the outer two
    axes = [sorted({key[axis] for key in values}) for axis in range(len(point))]
    spans = []
    for axis, coordinate in zip(axes, point):
        upper = min(max(1, sum(value <= coordinate for value in axis)), len(axis) - 1) if len(axis) > 1 else 0
        low, high = axis[max(upper - 1, 0)], axis[upper]
        weight = (coordinate - low) / (high - low) if high != low else 0.0
        spans.append(((low, 1 - weight), (high, weight)) if high != low else ((low, 1.0),))
    return sum(values[tuple(corner for corner, _ in combination)] *
               functools.reduce(lambda product, pair: product * pair[1], combination, 1.0)
               for combination in itertools.product(*spans))


# =============================================================================
# Routed port timing
# =============================================================================

@functools.cache
def read_port_timing(path):
    text = open(path).read()
    parts = re.split(r"^arc (setup|delay) (\S+) (rise|fall) (\S+)\n", text, flags=re.M)
    require(len(parts) > 1, f"{path}: no arc records")
    records = {}
    for kind, port, edge, load, body in zip(*[iter(parts[1:])] * 5):
        try:
            paths = json.loads(body)["checks"]
        except (ValueError, KeyError) as error:
            raise CheckError(f"{path}: {kind} {port} {edge}: unparsed report ({error})")
        records[kind, port, edge, float(load)] = paths[0] if paths else None
    return records


def routed_figure(kind, path):
    # Times in ps; a setup arc counts from the capture clock at the block's clock pin.
    source, clock = path["source_path"], path["source_clock_path"]
    if kind == "delay":
        return (path["data_arrival_time"] - clock[0]["arrival"]) * 1e12, clock[0]["slew"] * 1e12
    capture = path["target_clock_path"]
    latency = capture[-1]["arrival"] - capture[0]["arrival"]
    setup = path["data_arrival_time"] - source[0]["arrival"] + path["margin"] - latency
    return setup * 1e12, capture[0]["slew"] * 1e12, source[0]["slew"] * 1e12


# =============================================================================
# Checks
# =============================================================================

def check_files(args):
    views = [getattr(args, option) for option in VIEW_FILES]
    internal = [getattr(args, option) for option in INTERNAL_FILES]
    empty = [path for path in views + internal if not os.path.isfile(path) or os.path.getsize(path) == 0]
    require(not empty, f"missing or empty: {' '.join(empty)}")

    # The SDC copies without drivers are made from the constraints alone, so their age is not judged.
    routed = os.path.getmtime(args.route_db)
    stale = [path for path in views if os.path.getmtime(path) < routed]
    require(not stale, f"older than {args.route_db}: {' '.join(stale)}")
    return f"{len(views)} views present and newer than {args.route_db}"


def check_lef(args):
    macro, pins, signals = read_lef(args.lef)
    width, height = (float(value) for value in macro["SIZE"].split()[0::2])
    left, bottom, right, top = read_die(args.def_file)
    require(macro.get("CLASS") == "BLOCK", f"CLASS {macro.get('CLASS')}")
    require(max(abs(width - right + left), abs(height - top + bottom)) <= LEF_TOLERANCE,
            f"SIZE {width} x {height} um, die {right - left:.3f} x {top - bottom:.3f} um")
    require(max(abs(width - OUTLINE[0]), abs(height - OUTLINE[1])) <= LEF_TOLERANCE,
            f"SIZE {width} x {height} um, frozen outline {OUTLINE[0]:.3f} x {OUTLINE[1]:.3f} um")
    compare_pins("LEF pins against netlist ports", read_ports(args.netlist), signals)

    # Every signal pin on the edge and layer of the pin plan
    plan = read_pin_plan(args.floorplan, args.settings)
    misplaced, edges = [], {}
    for name in sorted(signals):
        planned = [(edge, layer) for edge, layer, patterns in plan
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        shapes = [(layer, box) for layer, boxes in pins[name]["shapes"].items() for box in boxes]
        found = {(edge, layer) for layer, box in shapes for edge in pin_edge(box, width, height)}
        if len(planned) != 1 or not shapes or found != set(planned):
            misplaced.append(f"{name} planned {planned} found {sorted(found)}")
        else:
            edges.setdefault(planned[0][0], []).append(name)
    require(not misplaced, f"{len(misplaced)} pins off the plan: {'; '.join(misplaced[:3])}")

    # South: the register port and cfg_clk west of the scan pins
    south = {name: min(box[0] for boxes in pins[name]["shapes"].values() for box in boxes)
             for name in edges.get("south", [])}
    scan = [x for name, x in south.items() if name.startswith("scan_")]
    other = [x for name, x in south.items() if not name.startswith("scan_")]
    require(scan and other and max(other) < min(scan),
            f"south pins: register port up to x {max(other, default=0):.3f}, scan from x {min(scan, default=0):.3f}")

    for name, use in SUPPLY_PINS.items():
        pin = pins.get(name, {})
        missing = [layer for layer in SUPPLY_LAYERS if not pin.get("shapes", {}).get(layer)]
        require(pin.get("USE") == use and not missing,
                f"supply pin {name}: USE {pin.get('USE')}, no shapes on {' '.join(missing)}")
    missing = [layer for layer in OBSTRUCTION_LAYERS if not macro["OBS"].get(layer)]
    require(not missing, f"no obstruction on {' '.join(missing)}")
    other = sorted(layer for layer, shapes in macro["OBS"].items()
                   if shapes and layer not in OBSTRUCTION_LAYERS)
    require(not other, f"obstructions beyond M1 to M7, on {' '.join(other)}")
    counts = " ".join(f"{edge} {len(names)}" for edge, names in sorted(edges.items()))
    supplies = " and ".join(f"{name} {sum(len(pins[name]['shapes'][layer]) for layer in SUPPLY_LAYERS)}"
                            for name in SUPPLY_PINS)
    return (f"SIZE {width} x {height} um, {len(signals)} signal pins on plan ({counts}), "
            f"supply shapes on {'/'.join(SUPPLY_LAYERS)}: {supplies}, OBS on M1 to M7 only")


def lef_nm(values):
    return tuple(round(value * pin_plan.PLAN_UNITS) for value in values)


def shape_text(shapes):
    return "; ".join(f"{layer} {' '.join(map(pin_plan.um, rect))}" for layer, rect in shapes)


def read_plan(path):
    try:
        return pin_plan.read_plan(path)
    except pin_plan.PlanError as error:
        raise CheckError(str(error))


def check_lef_plan(args):
    macro, pins, _ = read_lef(args.lef)
    plan = read_plan(args.pin_plan)
    um = pin_plan.um
    llx, lly, urx, ury = plan["die"]
    size = lef_nm(float(value) for value in macro["SIZE"].split()[0::2])
    require(size == (urx - llx, ury - lly),
            f"SIZE {macro['SIZE']}, plan {um(urx - llx)} x {um(ury - lly)} um")

    # LEF coordinates count from the die's lower-left corner.
    faults = [f"{name} missing" for name in sorted(set(plan["pins"]) - set(pins))]
    faults += [f"{name} not in the plan" for name in sorted(set(pins) - set(plan["pins"]))]
    shapes = 0
    for name in sorted(set(plan["pins"]) & set(pins)):
        planned = plan["pins"][name]
        expected = sorted((layer, (rect[0] - llx, rect[1] - lly, rect[2] - llx, rect[3] - lly))
                          for layer, rect in map(pin_plan.absolute, planned["shapes"]))
        found = sorted((layer, lef_nm(box)) for layer, boxes in pins[name]["shapes"].items() for box in boxes)
        shapes += len(found)
        kind = (pins[name].get("DIRECTION", "?"), pins[name].get("USE", "SIGNAL"))
        if kind != (planned["direction"], planned["use"]):
            faults.append(f"{name} is {' '.join(kind)}, plan {planned['direction']} {planned['use']}")
        if found != expected and len(expected) == 1:
            faults.append(f"{name} at {shape_text(found)}, plan {shape_text(expected)}")
        elif found != expected:
            faults.append(f"{name} has {len(set(expected) - set(found))} planned shapes missing, "
                          f"{len(set(found) - set(expected))} not planned")
    require(not faults, f"{len(faults)} pins off the plan: {'; '.join(faults[:3])}")
    return f"SIZE {um(size[0])} x {um(size[1])} um and {len(pins)} pins with {shapes} shapes as planned"


def check_lef_straps(args):
    _, pins, _ = read_lef(args.lef)
    plan = read_plan(args.pin_plan)
    llx, lly = plan["die"][:2]
    faults, counts = [], []
    for name, straps in sorted(pin_plan.straps(plan).items()):
        expected = sorted((layer, (rect[0] - llx, rect[1] - lly, rect[2] - llx, rect[3] - lly))
                          for layer, rect in straps)
        shapes = pins.get(name, {}).get("shapes", {})
        found = sorted((layer, lef_nm(box)) for layer in SUPPLY_LAYERS for box in shapes.get(layer, []))
        for layer, rect in sorted(set(expected) - set(found)):
            faults.append(f"{name} {layer} strap {' '.join(map(pin_plan.um, rect))} missing")
        for layer, rect in sorted(set(found) - set(expected)):
            faults.append(f"{name} {layer} strap {' '.join(map(pin_plan.um, rect))} not in the plan")
        if set(found) == set(expected) and len(found) != len(expected):
            faults.append(f"{name} has {len(found)} straps, plan {len(expected)}")
        counts.append(f"{name} {len(found)}")
    require(counts and not faults, f"{len(faults)} straps off the plan: {'; '.join(faults[:3])}")
    return f"{'/'.join(SUPPLY_LAYERS)} supply shapes as planned: {', '.join(counts)}"


def check_liberty(mode, corner, args):
    path = getattr(args, f"{mode}_{corner}_lib")
    pins, arcs, setups, library, _ = read_liberty(path)
    name = f"{TOP}_{mode}_{corner}"
    require(library["name"] == name, f"library {library['name']}, expected {name}")
    require(abs(float(library.get("nom_voltage", 0)) - CORNERS[corner]) < 1e-6,
            f"nom_voltage {library.get('nom_voltage')}, {corner} corner is {CORNERS[corner]} V")
    compare_pins("Liberty pins against LEF", read_lef(args.lef)[2],
                 {pin: attributes.get("direction", "?") for pin, attributes in pins.items()})
    unmarked = [clock for clock in MODES[mode] if pins.get(clock, {}).get("clock") != "true"]
    require(not unmarked, f"{len(pins)} pins, clock not marked on {' '.join(unmarked)}")

    # Each chosen port arc against the routed path of the same session
    records = read_port_timing(getattr(args, f"{mode}_{corner}_ports"))
    compared, extra, faults, edges, worst = 0, 0, [], set(), 0.0
    for edge, (inputs, outputs) in PORT_ARCS.items():
        for kind, ports in (("setup", inputs), ("delay", outputs)):
            for (record_kind, port, transition, load), path_found in records.items():
                if record_kind != kind or port not in ports:
                    continue
                clock = path_found and path_found["source_clock" if kind == "delay" else "target_clock"]
                found = arcs if kind == "delay" else setups
                tables = found.get((port, clock, ""), {}) if clock else {}
                arc = f"{kind} {port} {transition}" + (f" at {load:g} fF" if kind == "delay" else "")
                # The model drops exceptions given with -to, so an arc that the constraints cut
                # (the func scan outputs) stays in it; such arcs are counted, not failed.
                if path_found is None:
                    extra += any(key[0] == port and key[2] == "" for key in found)
                    continue
                table_name = f"cell_{transition}" if kind == "delay" else f"{transition}_constraint"
                if table_name not in tables:
                    faults.append(f"{arc}: routed path on {clock}, no {table_name} in the model")
                    continue
                routed, *slews = routed_figure(kind, path_found)
                # The load axis counts the pin's own capacitance, which holds the routed port net.
                own = float(pins[port].get(f"{transition}_capacitance", pins[port].get("capacitance", 0)))
                point = (slews[0], load + own) if kind == "delay" else tuple(slews)
                model = interpolate(tables[table_name], point)
                compared += 1
                worst = max(worst, abs(model - routed))
                edges.add((edge, kind))
                if abs(model - routed) > ARC_TOLERANCE:
                    faults.append(f"{arc}: model {model:.2f} ps, routed {routed:.2f} ps")
    require(compared and not faults, f"{compared} arcs within {ARC_TOLERANCE} ps, {len(faults)} not: "
            f"{'; '.join(faults[:3])}")
    return (f"{name}, {len(pins)} pins, clocks {' '.join(MODES[mode])}, {compared} port arcs within "
            f"{worst:.2f} ps of the routed paths on {', '.join(sorted({edge for edge, _ in edges}))}"
            f"{f', {extra} cut by the constraints but kept in the model' if extra else ''}")


def check_corners(mode, args):
    slow = read_liberty(getattr(args, f"{mode}_slow_lib"))[1]
    fast = read_liberty(getattr(args, f"{mode}_fast_lib"))[1]
    common = sorted(set(slow) & set(fast))
    unshared, points = 0, []
    # Every breakpoint that both views tabulate must give a smaller delay at the fast corner.
    for key, kind in ((key, kind) for key in common for kind in sorted(set(slow[key]) & set(fast[key]))):
        shared = sorted(set(slow[key][kind]) & set(fast[key][kind]))
        unshared += not shared
        for point in shared:
            slow_delay, fast_delay = slow[key][kind][point], fast[key][kind][point]
            ratio = fast_delay / slow_delay if slow_delay > 0 else float("inf")
            points.append((ratio, fast_delay >= slow_delay, key[0], kind, point))
    faults = sum(point[1] for point in points)
    worst = max(points, default=(0, False, "none", "", ()))
    figure = (f"{len(common)} arcs compared, {len(set(slow) ^ set(fast))} in one view only, {len(points)} "
              f"breakpoints, fast/slow at most {worst[0]:.2f} ({worst[2]} {worst[3]} at {worst[4]})")
    require(common and not unshared and not faults,
            f"{figure}, {unshared} tables without a shared breakpoint, {faults} breakpoints not faster")
    return figure


def clock_periods(path):
    periods = {}
    for line in (line.split("#", 1)[0] for line in open(path)):
        if re.match(r"\s*create_clock\b", line):
            period = re.search(r"-period\s+(\S+)", line)
            port = re.search(r"get_ports\s+\{?\s*(\w+)", line)
            require(period and port and re.fullmatch(r"\d+(\.\d*)?", period.group(1)),
                    f"{path}: unparsed create_clock: {line.strip()}")
            periods[port.group(1)] = float(period.group(1))
    return periods


def check_period(mode, corner, args):
    path = getattr(args, f"{mode}_{corner}_lib")
    found = read_liberty(path)[4]
    constraints = getattr(args, f"{mode}_constraints")
    periods = clock_periods(constraints)
    missing = [clock for clock in MODES[mode] if clock not in periods]
    require(not missing, f"{constraints}: no create_clock period for {' '.join(missing)}")

    # Every clock pin needs a minimum period within its signed-off clock period.
    faults, figures = [], []
    for clock in MODES[mode]:
        if not any(pin == clock for pin, _ in found):
            faults.append(f"no minimum_period on {clock}")
    for (pin, related), tables in sorted(found.items()):
        if pin not in MODES[mode] or related != pin:
            faults.append(f"minimum_period on {pin} related to {related}, not a clock pin of {mode}")
            continue
        for table_name in ("rise_constraint", "fall_constraint"):
            if table_name not in tables:
                faults.append(f"{pin}: minimum_period without {table_name}")
            elif tables[table_name] > periods[pin]:
                faults.append(f"{pin} {table_name} {tables[table_name]:.2f} ps above the {periods[pin]:g} ps period")
        figures.append(f"{pin} {max(tables.values(), default=0):.2f} ps within {periods[pin]:g} ps")
    require(not faults, "; ".join(faults))
    return f"minimum period {', '.join(figures)}"


def sdc_clocks(lines):
    clocks = set()
    for line in lines:
        if re.search(r"\bcreate_clock\b", line):
            port = re.search(r"get_ports\s+\{?\s*(\w+)", line)
            require(port, f"create_clock on no port: {line.strip()}")
            clocks.add(port.group(1))
    return clocks


def check_sdc(mode, args):
    path = getattr(args, f"{mode}_sdc")
    lines = [line.split("#", 1)[0] for line in open(path)]
    missing = [clock for clock in MODES[mode] if clock not in sdc_clocks(lines)]
    # Braces hold names, whose $ is literal (u_x.flag$_DFF_P_), so only text outside them is searched.
    bare = [re.sub(r"\{[^{}]*\}", "{}", line) for line in lines]
    sourced = [number for number, line in enumerate(bare, 1) if re.search(r"(^|[\s\[;])source\b", line)]
    variables = [number for number, line in enumerate(bare, 1) if re.search(r"\$\{?\w", line)]
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    paths = [number for number, line in enumerate(lines, 1)
             if repository in line or re.search(r"(^|[\s{\"])(/|\.\./|\./)[\w.-]+/", line)]
    delays = {command: sum(bool(re.match(rf"\s*{command}\b", line)) for line in lines)
              for command in ("set_input_delay", "set_output_delay")}
    require(not (missing or sourced or variables or paths) and all(delays.values()),
            f"clocks missing {missing}, source on lines {sourced[:3]}, $ on lines {variables[:3]}, "
            f"paths on lines {paths[:3]}, port delays {delays}")
    return (f"clocks {' '.join(MODES[mode])}, {delays['set_input_delay']} input and "
            f"{delays['set_output_delay']} output delays, no source, variable or path")


def check_view_sdc(mode, args):
    path = getattr(args, f"{mode}_view_sdc")
    lines = [line.split("#", 1)[0] for line in open(path)]
    driving = [number for number, line in enumerate(lines, 1) if re.search(r"\bset_driving_cell\b", line)]
    missing = [clock for clock in MODES[mode] if clock not in sdc_clocks(lines)]
    require(not driving and not missing, f"set_driving_cell on lines {driving}, clocks missing {missing}")
    return f"no set_driving_cell, clocks {' '.join(MODES[mode])}"


def check_spef(args):
    header, names, ports, section, nets = {}, {}, set(), None, 0
    with open(args.spef, "rb") as stream:
        for number, line in enumerate(stream, 1):
            words = line.decode().split()
            if words[:1] == ["*D_NET"]:
                nets = 1
                break
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS"):
                section = words[0]
            elif section is None and re.fullmatch(r"\*[A-Z_]+", words[0]):
                header[words[0]] = words[1:]
            elif section == "*NAME_MAP" and len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                names[words[0]] = words[1].replace("\\", "")
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
            elif section not in ("*POWER_NETS", "*GROUND_NETS") or len(words) != 1:
                raise CheckError(f"{args.spef}:{number}: unparsed {line.decode().strip()!r}")

        # Nets counted in blocks, the last bytes carried over for a name cut in two
        carry = b"\n"
        while chunk := stream.read(1 << 24):
            nets += (carry + chunk).count(b"\n*D_NET ")
            carry = (carry + chunk)[-7:]
    require(header.get("*DESIGN") == [f'"{TOP}"'] and nets, f"*DESIGN {header.get('*DESIGN')}, {nets} *D_NET")
    missing = sorted(set(read_ports(args.netlist)) - ports)
    require(not missing, f"{len(missing)} top ports not in *PORTS: {missing[:4]}")
    return f"*DESIGN {TOP}, {len(ports)} ports, {nets} *D_NET"


def check_netlist(args):
    # Both netlists are written from the routed database, so they must match byte for byte.
    ports = read_ports(args.netlist)
    require(filecmp.cmp(args.netlist, args.pnr_netlist, shallow=False), f"differs from {args.pnr_netlist}")
    return f"module {TOP} with {len(ports)} port bits, equal to {args.pnr_netlist}"


def check_gds(args):
    # The view is the file that sign-off DRC and LVS read, so it must be that file byte for byte.
    require(filecmp.cmp(args.gds, args.pnr_gds, shallow=False), f"differs from {args.pnr_gds}")
    try:
        import klayout.db
    except ImportError as error:
        raise CheckError(f"no klayout module in {sys.executable}: {error}")
    layout = klayout.db.Layout()
    layout.read(args.gds)
    names = [cell.name for cell in layout.top_cells()]
    require(names == [TOP], f"top cells {names[:4]} ({len(names)}), expected {TOP} alone")
    box = layout.top_cells()[0].dbbox()
    found, die = (box.left, box.bottom, box.right, box.top), read_die(args.def_file)
    corners = " ".join(f"{value:.3f}" for value in found)
    require(max(abs(edge - limit) for edge, limit in zip(found, die)) <= GDS_TOLERANCE,
            f"box {corners} um, die {' '.join(f'{value:.3f}' for value in die)} um")
    return f"equal to {args.pnr_gds}, one top cell {TOP}, box {corners} um on the die"


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the routed layout")
    parser.add_argument("--view-dir", default="build/views")
    for option, name in {**VIEW_FILES, **INTERNAL_FILES}.items():
        parser.add_argument("--" + option.replace("_", "-"), help=f"default VIEW_DIR/{name}")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--pnr-netlist", default="build/pnr/final.v")
    parser.add_argument("--pnr-gds", default="build/pnr/final.gds")
    parser.add_argument("--route-db", default="build/pnr/route.odb")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pin-plan", default="flow/pin_plan.csv")
    for mode in MODES:
        parser.add_argument(f"--{mode}-constraints", default=f"constraints/{TOP}_{mode}.sdc")
    args = parser.parse_args()
    for option, name in {**VIEW_FILES, **INTERNAL_FILES}.items():
        setattr(args, option, getattr(args, option) or os.path.join(args.view_dir, name))

    checks = [("files", check_files), ("lef", check_lef), ("lef plan", check_lef_plan),
              ("lef straps", check_lef_straps)]
    for mode in MODES:
        checks += [(f"{mode} {corner} lib", functools.partial(check_liberty, mode, corner)) for corner in CORNERS]
        checks += [(f"{mode} {corner} period", functools.partial(check_period, mode, corner)) for corner in CORNERS]
        checks += [(f"{mode} corners", functools.partial(check_corners, mode)),
                   (f"{mode} sdc", functools.partial(check_sdc, mode)),
                   (f"{mode} view sdc", functools.partial(check_view_sdc, mode))]
    checks += [("spef", check_spef), ("netlist", check_netlist), ("gds", check_gds)]
    failed = []
    for name, check in checks:
        try:
            print(f"PASS {name:16} {check(args)}", flush=True)
        except Exception as error:
            failed.append(name)
            reason = error if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"
            print(f"FAIL {name:16} {reason}", flush=True)
    print(f"VIEWS CHECK FAIL {len(failed)} of {len(checks)}: {', '.join(failed)}" if failed else "VIEWS CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
