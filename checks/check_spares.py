#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spares.py   Spare cell groups of a placed or routed DEF
# -----------------------------------------------------------------------------

import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict

# =============================================================================
# Rules not held in the flow settings
# =============================================================================

GROUP_MINIMUM = 95
CLOCK_PORTS = ("core_clk", "cfg_clk")
OFFSET_BUFFER = re.compile(r"clock_offset_\d+$")
# The clock muxes pass the functional clock on A1 of their AND-OR cell.
CLOCK_MUX = re.compile(r"u_(core|cfg)_clock_mux\.u_clock_select$")
CLOCK_MUX_INPUT = "A1"
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL")
SPARE_NAME = re.compile(r"spare_([a-z]+)_(\d+)_(\d+)_([A-Za-z0-9]+)_(\d+)$")

SETTINGS = ["tech_lef", "cell_lefs", "macro_lefs", "macro_master", "macro_halo",
            "channel_width", "spare_flavor", "spare_group", "spare_flop",
            "spare_tie_low", "spare_reach", "spare_channel_reach"]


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
    try:
        group = {}
        for entry in settings["spare_group"]:
            base, count = entry.split()
            group[base] = int(count)
        numbers = {name: float(settings[name][0]) for name in
                   ("macro_halo", "channel_width", "spare_reach", "spare_channel_reach")}
    except (ValueError, IndexError) as error:
        raise CheckError(f"spare settings in {path} not understood: {error}")
    return settings, group, numbers


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            found = re.search(r"\bCLASS\s+([^;]+);", body)
            if not size:
                raise CheckError(f"MACRO {name} in {path} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT",
                             use.group(1) if use else "SIGNAL")
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))),
                             "class": found.group(1).split() if found else [],
                             "pins": pins}
    if not masters:
        raise CheckError("no cells in the LEFs " + " ".join(paths))
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units or not re.search(r"^END DESIGN\s*$", text[-200:], re.M):
        raise CheckError(f"{path} lacks its UNITS or END DESIGN")
    scale = float(units.group(1))

    def section(name):
        match = re.search(r"^%s (\d+) ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise CheckError(f"{path} has no {name} section")
        statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
        if len(statements) != int(match.group(1)):
            raise CheckError(f"{path} declares {match.group(1)} {name}, {len(statements)} parsed")
        return statements

    components = {}
    for statement in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            raise CheckError(f"unparsed component: {statement[:80]}")
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    nets = {}
    for statement in section("NETS"):
        name = re.match(r"- (\S+)", statement)
        if not name:
            raise CheckError(f"unparsed net: {statement[:80]}")
        head = statement.split("+", 1)[0]
        nets[unescape(name.group(1))] = [(unescape(inst), pin) for inst, pin in
                                         re.findall(r"\( (\S+) (\S+) \)", head)]
    return components, nets


# =============================================================================
# Geometry
# =============================================================================

def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def keepouts_and_channels(components, masters, settings, numbers):
    macro = settings["macro_master"][0]
    boxes = [footprint(c, masters) for c in components.values() if c["master"] == macro]
    if not boxes or any(c["x"] is None for c in components.values() if c["master"] == macro):
        raise CheckError(f"no placed {macro} in the DEF")
    halo = numbers["macro_halo"]
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes]
    channels = []
    for west in boxes:
        for east in boxes:
            gap = east[0] - west[2]
            bottom, top = max(west[1], east[1]), min(west[3], east[3])
            if numbers["channel_width"] / 2.0 < gap <= numbers["channel_width"] + 0.01 and top > bottom:
                channels.append((west[2], bottom, east[0], top))
    if len(channels) != len(boxes) // 2:
        raise CheckError(f"{len(channels)} channels found for {len(boxes)} macros")
    return keepouts, channels


# =============================================================================
# Rules
# =============================================================================

class Report:
    def __init__(self):
        self.lines = []

    def rule(self, name, figure, bound, passed, note=""):
        self.lines.append((name, figure, bound, passed, note))

    def print(self):
        print()
        print(f"{'rule':26} {'figure':>14}  {'bound':18} {'verdict':8} note")
        for name, figure, bound, passed, note in self.lines:
            print(f"{name:26} {figure:>14}  {bound:18} {'PASS' if passed else 'FAIL':8} {note}")
        failed = [line[0] for line in self.lines if not line[3]]
        if failed:
            print("SPARE CHECK FAIL " + ", ".join(failed))
        else:
            print("SPARE CHECK PASS")
        return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Spare cell rules of a layout")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    report = Report()
    try:
        settings, plan, numbers = read_settings(args.settings)
        flavor = settings["spare_flavor"][0]
        flop_master = f"{settings['spare_flop'][0]}_ASAP7_75t_{flavor}"
        tie_bases = {base for base in plan if base.startswith("TIE")}
        masters = read_lefs([lef for name in ("tech_lef", "cell_lefs", "macro_lefs")
                             for lef in settings[name]])
        components, nets = read_def(args.def_file)
        for name, component in components.items():
            if component["master"] not in masters:
                raise CheckError(f"{name} is a {component['master']}, which no LEF holds")
        keepouts, channels = keepouts_and_channels(components, masters, settings, numbers)
    except CheckError as error:
        print(f"SPARE CHECK FAIL {error}")
        return 1

    pins_of = defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of[inst][pin] = net

    # Groups by grid, row and column
    groups = defaultdict(dict)
    spares = {}
    misnamed = []
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if not name.startswith("spare_"):
            continue
        if not match or component["x"] is None:
            misnamed.append(name)
            continue
        grid, row, column, base, index = match.groups()
        groups[(grid, int(row), int(column))][(base, int(index))] = name
        spares[name] = (grid, int(row), int(column))
    report.rule("names and placement", str(len(misnamed)), "0 misnamed", not misnamed,
                misnamed[0] if misnamed else "spare_GRID_ROW_COL_CELL_INDEX, all placed")

    complete = []
    for key, members in groups.items():
        planned = {(base, index) for base, count in plan.items() for index in range(count)}
        if all(member in members and components[members[member]]["master"] == f"{member[0]}_ASAP7_75t_{flavor}"
               for member in planned):
            complete.append(key)
    flops = [name for name, component in components.items()
             if name in spares and component["master"] == flop_master]
    spare_area = sum(masters[components[n]["master"]]["size"][0] * masters[components[n]["master"]]["size"][1]
                     for n in spares)
    logic_area = 0.0
    logic_cells = []
    for name, component in components.items():
        lef_class = masters[component["master"]]["class"]
        if name in spares or not lef_class or lef_class[0] != "CORE" or component["x"] is None:
            continue
        if len(lef_class) > 1 and lef_class[1] in PHYSICAL_CLASSES:
            continue
        width, height = masters[component["master"]]["size"]
        logic_area += width * height
        if not component["master"].startswith("TIE"):
            logic_cells.append(centre(footprint(component, masters)))
    print(f"{args.def_file}: {len(groups)} spare groups, {len(complete)} complete, {len(spares)} spare cells "
          f"of which {len(flops)} flops, {spare_area:.1f} um2 "
          f"({100.0 * spare_area / max(logic_area, 1e-9):.2f} % of {logic_area:.1f} um2 of other cells)")
    report.rule("complete groups", str(len(complete)), f">= {GROUP_MINIMUM}", len(complete) >= GROUP_MINIMUM,
                f"of {len(groups)}")

    # Inputs tied within the group, outputs open
    loose_inputs, tied_inputs, driven_outputs = [], 0, []
    for name, key in spares.items():
        master = components[name]["master"]
        is_tie = master.split("_")[0] in tie_bases
        for pin, (direction, use) in masters[master]["pins"].items():
            if use in ("POWER", "GROUND") or (master == flop_master and use == "CLOCK"):
                continue
            net = pins_of[name].get(pin)
            connections = nets.get(net, [])
            if direction == "OUTPUT":
                if is_tie:
                    strangers = [c for c in connections if spares.get(c[0]) != key]
                    if strangers:
                        driven_outputs.append(f"{name}/{pin} reaches {strangers[0][0]}")
                elif len(connections) > 1:
                    driven_outputs.append(f"{name}/{pin} drives {net}")
                continue
            drivers = [inst for inst, _ in connections
                       if inst != "PIN" and components.get(inst, {}).get("master", "").split("_")[0] in tie_bases
                       and spares.get(inst) == key]
            strangers = [inst for inst, _ in connections if spares.get(inst) != key]
            if not drivers or strangers:
                loose_inputs.append(f"{name}/{pin} on {net or 'no net'}")
            else:
                tied_inputs += 1
    report.rule("inputs tied in group", str(len(loose_inputs)), "0 untied", not loose_inputs,
                loose_inputs[0] if loose_inputs else f"{tied_inputs} inputs on their group's tie cell")
    report.rule("outputs open", str(len(driven_outputs)), "0 driven", not driven_outputs,
                driven_outputs[0] if driven_outputs else "")

    # Keep-outs and channels
    trespass = []
    for name in spares:
        box = footprint(components[name], masters)
        if any(overlaps(box, area) for area in keepouts + channels):
            trespass.append(name)
    report.rule("outside keep-outs", str(len(trespass)), "0 spares inside", not trespass,
                trespass[0] if trespass else f"{len(keepouts)} keep-outs, {len(channels)} channels")

    # Reach from every logic cell to the nearest complete group
    group_centres = []
    for key in complete:
        boxes = [footprint(components[name], masters) for name in groups[key].values()]
        group_centres.append(centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                                     max(b[2] for b in boxes), max(b[3] for b in boxes))))
    farthest = {"open": (0.0, None), "channel": (0.0, None)}
    if group_centres and logic_cells:
        for point in logic_cells:
            distance = min(math.hypot(point[0] - x, point[1] - y) for x, y in group_centres)
            region = "channel" if any(inside(point, box) for box in channels) else "open"
            if distance > farthest[region][0]:
                farthest[region] = (distance, point)
    for region, bound in (("open", numbers["spare_reach"]), ("channel", numbers["spare_channel_reach"])):
        distance, point = farthest[region]
        note = f"at {point[0]:.1f} {point[1]:.1f} um" if point else ""
        passed = bool(group_centres and logic_cells) and distance <= bound
        report.rule(f"reach, {'channels' if region == 'channel' else 'outside channels'}",
                    f"{distance:.1f} um", f"<= {bound:.1f} um", passed, note)

    # Clock of every spare flop, back to its port through repeaters and the mux
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin in CLOCK_PORTS:
                    drivers[net] = ("PIN", pin)
            elif masters[components[inst]["master"]]["pins"].get(pin, ("",))[0] == "OUTPUT":
                drivers[net] = (inst, pin)
    bad_clocks = []
    roots = defaultdict(int)
    leaves = set()
    for name in flops:
        net = pins_of[name].get("CLK")
        path = []
        while True:
            driver = drivers.get(net)
            if driver is None:
                bad_clocks.append(f"{name} meets {net or 'no net'} without a driver")
                break
            inst, pin = driver
            if inst == "PIN":
                roots[pin] += 1
                break
            master = components[inst]["master"]
            if not path:
                leaves.add(inst)
            path.append(inst)
            inputs = [p for p, (direction, use) in masters[master]["pins"].items()
                      if direction == "INPUT" and use not in ("POWER", "GROUND")]
            if OFFSET_BUFFER.match(inst):
                bad_clocks.append(f"{name} behind offset buffer {inst}")
                break
            if CLOCK_MUX.search(inst):
                net = pins_of[inst].get(CLOCK_MUX_INPUT)
            elif re.match(r"(BUF|INV|HB)", master) and len(inputs) == 1:
                net = pins_of[inst].get(inputs[0])
            else:
                bad_clocks.append(f"{name} behind {inst} ({master})")
                break
            if len(path) > 64:
                bad_clocks.append(f"{name} clock path loops at {inst}")
                break
    summary = ", ".join(f"{roots[port]} on {port}" for port in CLOCK_PORTS)
    report.rule("spare flop clocks", str(len(bad_clocks)), "0 gated or offset", not bad_clocks and bool(flops),
                bad_clocks[0] if bad_clocks else f"{summary}, {len(leaves)} leaf drivers")

    return report.print()


if __name__ == "__main__":
    sys.exit(main())
