#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py   Hand-off views read back against the layout
# -----------------------------------------------------------------------------

import argparse
import filecmp
import functools
import itertools
import os
import re
import sys

TOP = "kohala_lzd"
# The views time the functional mode, whose clocks these are; scan_clk
# exists in shift only.
CLOCK_PINS = ["core_clk", "cfg_clk"]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
LEF_TOLERANCE = 0.001
GDS_TOLERANCE = 0.005
VIEW_FILES = {"lef": f"{TOP}.lef", "slow_lib": f"{TOP}_slow.lib", "fast_lib": f"{TOP}_fast.lib",
              "netlist": f"{TOP}.v", "spef": f"{TOP}.spef", "sdc": f"{TOP}.sdc",
              "gds": f"{TOP}.gds", "view_sdc": "view.sdc"}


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
    pins = {name: dict(re.findall(r"^\s*(DIRECTION|USE)\s+(\S+)\s*;", pin, re.M))
            for name, pin in lef_blocks("PIN", body)}
    signals = {name: pin.get("DIRECTION", "?").lower() for name, pin in pins.items()
               if pin.get("USE", "SIGNAL") == "SIGNAL"}
    return statements, pins, signals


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

    # Pins and clock-to-output arcs
    pins, arcs = {}, {}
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
                if timing["kind"] != "timing" or attributes.get("timing_type") != "rising_edge":
                    continue
                # Early tables stand in the groups with an sdf_cond, so it names the arc too.
                key = (name, attributes.get("related_pin"), attributes.get("sdf_cond", ""))
                require(key not in arcs, f"{path}: arc {key} twice")
                arcs[key] = {delay["kind"]: table(delay, templates) for delay in timing["groups"]
                             if delay["kind"] in ("cell_rise", "cell_fall")}
    return pins, arcs


# =============================================================================
# Checks
# =============================================================================

def check_files(args):
    views = [getattr(args, option) for option in VIEW_FILES]
    empty = [path for path in views if not os.path.isfile(path) or os.path.getsize(path) == 0]
    require(not empty, f"missing or empty: {' '.join(empty)}")

    # view.sdc is made from the constraints alone, so its age is not judged.
    routed = os.path.getmtime(args.route_db)
    stale = [path for path in views if path != args.view_sdc and os.path.getmtime(path) < routed]
    require(not stale, f"older than {args.route_db}: {' '.join(stale)}")
    return f"{len(views)} views present, {len(views) - 1} newer than {args.route_db}"


def check_lef(args):
    macro, pins, signals = read_lef(args.lef)
    width, height = (float(value) for value in macro["SIZE"].split()[0::2])
    left, bottom, right, top = read_die(args.def_file)
    require(macro.get("CLASS") == "BLOCK", f"CLASS {macro.get('CLASS')}")
    require(max(abs(width - right + left), abs(height - top + bottom)) <= LEF_TOLERANCE,
            f"SIZE {width} x {height} um, die {right - left:.3f} x {top - bottom:.3f} um")
    compare_pins("LEF pins against netlist ports", read_ports(args.netlist), signals)
    for name, use in SUPPLY_PINS.items():
        require(pins.get(name, {}).get("USE") == use, f"no {use} pin {name}")
    return f"SIZE {width} x {height} um, {len(signals)} signal pins, VDD and VSS"


def check_liberty(path, args):
    pins, arcs = read_liberty(path)
    compare_pins("Liberty pins against LEF", read_lef(args.lef)[2],
                 {name: pin.get("direction", "?") for name, pin in pins.items()})
    unmarked = [name for name in CLOCK_PINS if pins.get(name, {}).get("clock") != "true"]
    require(not unmarked, f"{len(pins)} pins, clock not marked on {' '.join(unmarked)}")
    return f"{len(pins)} pins, {len(arcs)} clock-to-output arcs, clocks {' '.join(CLOCK_PINS)}"


def check_corners(args):
    slow, fast = read_liberty(args.slow_lib)[1], read_liberty(args.fast_lib)[1]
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


def check_view_sdc(args):
    lines = [line.split("#", 1)[0] for line in open(args.view_sdc)]
    driving = [number for number, line in enumerate(lines, 1) if re.search(r"\bset_driving_cell\b", line)]
    clocks = set()
    for line in lines:
        if re.search(r"\bcreate_clock\b", line):
            port = re.search(r"get_ports\s+\{?\s*(\w+)", line)
            require(port, f"create_clock on no port: {line.strip()}")
            clocks.add(port.group(1))
    missing = [name for name in CLOCK_PINS if name not in clocks]
    require(not driving and not missing, f"set_driving_cell on lines {driving}, clocks missing {missing}")
    return f"no set_driving_cell, clocks {' '.join(sorted(clocks))}"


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
    try:
        import klayout.db
    except ImportError as error:
        raise CheckError(f"no klayout module in {sys.executable}: {error}")
    layout = klayout.db.Layout()
    layout.read(args.gds)
    tops = [cell for cell in layout.top_cells() if cell.name == TOP]
    require(tops, f"top cells {[cell.name for cell in layout.top_cells()][:4]}, none {TOP}")
    box = tops[0].dbbox()
    found, die = (box.left, box.bottom, box.right, box.top), read_die(args.def_file)
    corners = " ".join(f"{value:.3f}" for value in found)
    require(max(abs(edge - limit) for edge, limit in zip(found, die)) <= GDS_TOLERANCE,
            f"box {corners} um, die {' '.join(f'{value:.3f}' for value in die)} um")
    return f"top cell {TOP} of {len(layout.top_cells())}, box {corners} um on the die"


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the routed layout")
    parser.add_argument("--view-dir", default="build/views")
    for option, name in VIEW_FILES.items():
        parser.add_argument("--" + option.replace("_", "-"), help=f"default VIEW_DIR/{name}")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--pnr-netlist", default="build/pnr/final.v")
    parser.add_argument("--route-db", default="build/pnr/route.odb")
    args = parser.parse_args()
    for option, name in VIEW_FILES.items():
        setattr(args, option, getattr(args, option) or os.path.join(args.view_dir, name))

    checks = [("files", check_files), ("lef", check_lef),
              ("slow lib", functools.partial(check_liberty, args.slow_lib)),
              ("fast lib", functools.partial(check_liberty, args.fast_lib)),
              ("corners", check_corners), ("view sdc", check_view_sdc), ("spef", check_spef),
              ("netlist", check_netlist), ("gds", check_gds)]
    failed = []
    for name, check in checks:
        try:
            print(f"PASS {name:9} {check(args)}", flush=True)
        except Exception as error:
            failed.append(name)
            reason = error if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"
            print(f"FAIL {name:9} {reason}", flush=True)
    print(f"VIEWS CHECK FAIL {len(failed)} of {len(checks)}: {', '.join(failed)}" if failed else "VIEWS CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
