#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_plan.py   Pin plan of the block written from a DEF
# -----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import os
import re
import sys
from collections import defaultdict

SUPPLY_USES = ("POWER", "GROUND")
STRAP_LAYERS = ("M8", "M9")
# Plan coordinates are whole nanometres, written as um with three decimals.
PLAN_UNITS = 1000
COLUMNS = ["kind", "name", "direction", "use", "layer", "llx", "lly", "urx", "ury",
           "x", "y", "orient", "edge", "rank"]
EDGES = ["west", "east", "south", "north"]

# Point (x, y) of a shape in each orientation, as DEF turns it
ORIENTS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
           "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
           "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
           "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


class PlanError(Exception):
    pass


# =============================================================================
# Geometry
# =============================================================================

def turned(rect, orient):
    if orient not in ORIENTS:
        raise PlanError(f"unknown orientation {orient}")
    corners = [ORIENTS[orient](x, y) for x in (rect[0], rect[2]) for y in (rect[1], rect[3])]
    xs, ys = [x for x, _ in corners], [y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def absolute(shape):
    layer, rect, x, y, orient = shape
    llx, lly, urx, ury = turned(rect, orient)
    return layer, (llx + x, lly + y, urx + x, ury + y)


def edge_of(rect, die):
    touches = [edge for edge, touching in zip(EDGES, (rect[0] <= die[0], rect[2] >= die[2],
                                                      rect[1] <= die[1], rect[3] >= die[3])) if touching]
    return touches[0] if len(touches) == 1 else None


def edge_orders(pins, die):
    # West and east run south to north, south and north run west to east.
    found = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        rects = [rect for _, rect in map(absolute, pin["shapes"])]
        edges = {edge_of(rect, die) for rect in rects}
        edge = edges.pop() if len(edges) == 1 else None
        along = 1 if edge in ("west", "east") else 0
        middle = min(rect[along] + rect[along + 2] for rect in rects) if rects else 0
        found[edge].append((middle, name))
    return {edge: [name for _, name in sorted(members)] for edge, members in found.items()}


def um(value):
    return f"{value / PLAN_UNITS:.3f}"


def nm(text, where):
    try:
        value = round(float(text) * PLAN_UNITS)
    except ValueError:
        raise PlanError(f"{where}: not a number: {text!r}")
    if abs(value - float(text) * PLAN_UNITS) > 1e-6:
        raise PlanError(f"{where}: {text} is off the 1 nm grid")
    return value


# =============================================================================
# DEF
# =============================================================================

PIN_LAYER = re.compile(r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)?"
                       r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
WIRE = re.compile(r"(?:\+ )?(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\S+) (\d+)(.*)")


def read_def(path):
    design = {"units": None, "die": None, "pins": {}, "straps": defaultdict(list)}
    section, statement, net, scale = None, "", None, None
    try:
        stream = open(path)
    except OSError as error:
        raise PlanError(f"cannot read DEF {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if words[1] == "SPECIALNETS" and design["pins"]:
                    break
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                    if PLAN_UNITS % design["units"] and design["units"] % PLAN_UNITS:
                        raise PlanError(f"{path}:{number}: {design['units']} units per um do not fit 1 nm")
                    scale = PLAN_UNITS / design["units"]
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
                    if len(points) != 4 or scale is None:
                        raise PlanError(f"{path}:{number}: DIEAREA is no rectangle after UNITS")
                    design["die"] = tuple(round(value * scale) for value in points)
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                continue

            if section == "PINS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    read_pin(design, statement.strip(), scale, f"{path}:{number}")
                    statement = ""
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    continue
                wire = WIRE.match(line.strip())
                if wire and wire.group(1) in STRAP_LAYERS and int(wire.group(2)) > 0:
                    for rect in segments(wire.group(3), int(wire.group(2)), f"{path}:{number}"):
                        design["straps"][net].append((wire.group(1), tuple(round(v * scale) for v in rect)))
    if design["die"] is None or not design["pins"]:
        raise PlanError(f"{path}: no DIEAREA or no PINS section")
    return design


def read_pin(design, statement, scale, where):
    head = re.match(r"- (\S+)", statement)
    if not head:
        raise PlanError(f"{where}: unparsed pin {statement[:80]}")
    name = head.group(1).replace("\\", "")
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    if re.search(r"\+ (POLYGON|VIA) ", statement):
        raise PlanError(f"{where}: pin {name} has a polygon or via shape, which the plan does not hold")
    shapes = []
    ports = re.split(r"\+ PORT\b", statement)
    for port in ports[1:] if len(ports) > 1 else ports:
        place = PIN_PLACE.search(port)
        layers = PIN_LAYER.findall(port)
        if not place or not layers:
            raise PlanError(f"{where}: pin {name} has a port without shape or placement")
        x, y, orient = round(int(place.group(2)) * scale), round(int(place.group(3)) * scale), place.group(4)
        for layer, *corners in layers:
            rect = tuple(round(int(value) * scale) for value in corners)
            shapes.append((layer, rect, x, y, orient))
    design["pins"][name] = {"direction": direction.group(1) if direction else "INPUT",
                            "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def segments(text, width, where):
    # Special wires end flush with their end points, as the pin shapes of the straps do.
    points, previous = [], None
    for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", text):
        x = previous[0] if match.group(1) == "*" else int(match.group(1))
        y = previous[1] if match.group(2) == "*" else int(match.group(2))
        points.append((x, y))
        previous = (x, y)
    if not points:
        raise PlanError(f"{where}: unparsed special wire {text.strip()[:80]}")
    half = width / 2
    rects = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 == x1:
            rects.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        elif y0 == y1:
            rects.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
        else:
            raise PlanError(f"{where}: diagonal special wire")
    return rects


# =============================================================================
# Plan file
# =============================================================================

def write_plan(design, path, source):
    digest = hashlib.sha256()
    with open(source, "rb") as stream:
        while block := stream.read(1 << 24):
            digest.update(block)
    orders = edge_orders(design["pins"], design["die"])
    if None in orders:
        raise PlanError(f"pins on no single die edge: {' '.join(orders[None][:5])}")
    ranks = {name: (EDGES.index(edge), rank) for edge, names in orders.items()
             for rank, name in enumerate(names, 1)}

    rows = [["die", "", "", "", "", *map(um, design["die"]), "", "", "", "", ""]]
    for name in sorted(design["pins"], key=lambda name: (design["pins"][name]["use"] in SUPPLY_USES,
                                                          *ranks.get(name, (0, 0)), name)):
        pin = design["pins"][name]
        edge, rank = ranks.get(name, (None, ""))
        edge = "" if edge is None else EDGES[edge]
        for layer, rect, x, y, orient in pin["shapes"]:
            rows.append(["pin", name, pin["direction"], pin["use"], layer, *map(um, rect),
                         um(x), um(y), orient, edge, rank])

    temporary = path + ".new"
    with open(temporary, "w", newline="") as stream:
        stream.write(f"# {os.path.basename(path)} written by checks/pin_plan.py from "
                     f"{os.path.basename(source)} (sha256 {digest.hexdigest()})\n"
                     f"# Remake with: make pin-plan PIN_PLAN_DEF=<DEF>\n"
                     f"# Coordinates in um. Shapes are relative to the pin's placement and\n"
                     f"# turned by its orientation. The VDD and VSS shapes are the M8 and M9 straps.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    os.replace(temporary, path)
    return len(rows)


def read_plan(path):
    try:
        lines = [line for line in open(path) if not line.startswith("#")]
    except OSError as error:
        raise PlanError(f"cannot read pin plan {path}: {error}")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        raise PlanError(f"{path}: header is not {','.join(COLUMNS)}")
    plan = {"die": None, "pins": {}, "ranks": {}}
    for number, row in enumerate(rows[1:], 2):
        where = f"{path}: row {number}"
        if len(row) != len(COLUMNS):
            raise PlanError(f"{where}: {len(row)} fields, not {len(COLUMNS)}")
        field = dict(zip(COLUMNS, row))
        rect = tuple(nm(field[key], where) for key in ("llx", "lly", "urx", "ury"))
        if field["kind"] == "die":
            plan["die"] = rect
            continue
        if field["kind"] != "pin":
            raise PlanError(f"{where}: unknown kind {field['kind']!r}")
        pin = plan["pins"].setdefault(field["name"], {"direction": field["direction"], "use": field["use"],
                                                      "shapes": []})
        if (pin["direction"], pin["use"]) != (field["direction"], field["use"]):
            raise PlanError(f"{where}: {field['name']} changes direction or use")
        if field["orient"] not in ORIENTS:
            raise PlanError(f"{where}: unknown orientation {field['orient']!r}")
        pin["shapes"].append((field["layer"], rect, nm(field["x"], where), nm(field["y"], where),
                              field["orient"]))
        if pin["use"] not in SUPPLY_USES:
            if field["edge"] not in EDGES or not field["rank"].isdigit():
                raise PlanError(f"{where}: {field['name']} has edge {field['edge']!r}, rank {field['rank']!r}")
            plan["ranks"][field["name"]] = (field["edge"], int(field["rank"]))
    if plan["die"] is None or not plan["pins"]:
        raise PlanError(f"{path}: no die row or no pins")
    orders = defaultdict(list)
    for name, (edge, rank) in sorted(plan["ranks"].items(), key=lambda item: item[1]):
        orders[edge].append(name)
    plan["orders"] = dict(orders)
    return plan


def straps(plan):
    found = defaultdict(list)
    for name, pin in plan["pins"].items():
        if pin["use"] in SUPPLY_USES:
            found[name] = sorted(absolute(shape) for shape in pin["shapes"] if shape[0] in STRAP_LAYERS)
    return found


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the pin plan from a DEF")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("plan", nargs="?", default="flow/pin_plan.csv")
    args = parser.parse_args()
    try:
        design = read_def(args.def_file)
        rows = write_plan(design, args.plan, args.def_file)
        plan = read_plan(args.plan)
    except PlanError as error:
        print(f"PIN PLAN FAIL {error}")
        return 1
    supplies = {name: len(shapes) for name, shapes in straps(plan).items()}
    edges = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(plan["orders"].items()))
    print(f"PIN PLAN written {args.plan}: {rows} rows, die {' '.join(map(um, plan['die']))} um, "
          f"pins {edges}, straps {supplies}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
