#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_cells.py   Hold buffer area, SLVT share and starting utilization
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

from open_items import OpenItems

# =============================================================================
# Targets
# =============================================================================

HOLD_AREA_LIMIT = 7.0
SLVT_SHARE_LIMIT = 35.0
UTILIZATION_RANGE = (59.5, 60.5)

# Figures by their rule name in the open-items list
OPEN_ITEM_RULES = {"starting utilization": "utilization"}

# The hold repair names each buffer it inserts hold<N>.
HOLD_NAME = re.compile(r"hold\d+$")
SLVT_MASTER = re.compile(r".*_SL$")
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL")
SETTINGS = ["tech_lef", "cell_lefs", "macro_lefs", "scan_flop_map"]


class CheckError(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================

def read_settings(path):
    script = (
        "source {%s}\n"
        "foreach name {%s} { puts \"$name\\t[join [set $name] \\x1f]\" }\n"
        % (path, " ".join(SETTINGS)))
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True,
                                text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cannot run tclsh on {path}: {error}")
    if result.returncode != 0:
        raise CheckError(f"cannot read {path}: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines())
    lefs = [lef for name in SETTINGS[:3] for lef in settings[name].split("\x1f") if lef]
    pairs = settings["scan_flop_map"].split("\x1f")
    plain_twin = dict(zip(pairs[1::2], pairs[0::2]))
    return lefs, plain_twin


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b",
                                           text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CheckError(f"{kind} {name} in {path} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            found = re.search(r"\bCLASS\s+([^;]+);", body)
            masters[name] = {"area": width * height,
                             "class": found.group(1).split() if found else []}
    if not masters:
        raise CheckError("no cells in the LEFs " + " ".join(paths))
    return masters, sites


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section or not re.search(r"^END DESIGN\s*$", text[-200:], re.M):
        raise CheckError(f"{path} lacks its UNITS, COMPONENTS or END DESIGN")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components, "
                         f"{len(components)} parsed")
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    return int(units.group(1)), components, rows


def classify(components, masters, path):
    cells = {"logic": [], "macro": []}
    for name, master in components:
        if master not in masters:
            raise CheckError(f"{path}: {name} is a {master}, which no LEF holds")
        lef_class = masters[master]["class"]
        if not lef_class or lef_class[0] not in ("CORE", "BLOCK"):
            raise CheckError(f"{path}: {master} has LEF class {' '.join(lef_class) or 'none'}")
        if lef_class[0] == "BLOCK":
            cells["macro"].append((name, master))
        elif len(lef_class) == 1 or lef_class[1] not in PHYSICAL_CLASSES:
            cells["logic"].append((name, master))
    return cells


# =============================================================================
# Figures
# =============================================================================

def area(cells, masters):
    return sum(masters[master]["area"] for _, master in cells)


def hold_area(path, cells, masters):
    hold = [cell for cell in cells if HOLD_NAME.match(cell[0])]
    total = area(cells, masters)
    print(f"{path}: {len(hold)} hold buffers, {area(hold, masters):.1f} um2 of "
          f"{total:.1f} um2 standard-cell area")
    return 100.0 * area(hold, masters) / total


def slvt_share(path, cells):
    slvt = [cell for cell in cells if SLVT_MASTER.match(cell[1])]
    print(f"{path}: {len(slvt)} SLVT cells of {len(cells)} standard cells "
          f"(fillers, taps and decaps left out)")
    return 100.0 * len(slvt) / len(cells)


def utilization(path, masters, sites, plain_twin):
    units, components, rows = read_def(path)
    if not rows:
        raise CheckError(f"{path} has no rows")
    cells = classify(components, masters, path)
    corners = []
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"{path}: site {site} is in no LEF")
        width, height = sites[site]
        x0, y0 = int(x) / units, int(y) / units
        corners.append((x0, y0, x0 + (int(columns) - 1) * int(step_x) / units + width,
                        y0 + (int(lines) - 1) * int(step_y) / units + height))
    core_width = max(box[2] for box in corners) - min(box[0] for box in corners)
    core_height = max(box[3] for box in corners) - min(box[1] for box in corners)
    core = core_width * core_height

    # The floorplan stage ends with the scan flop swap. The outline was sized
    # on the synthesized cells, so each scan flop counts as its plain twin.
    synthesized = []
    for name, master in cells["logic"]:
        base, _, flavor = master.partition("_")
        if base.startswith("SDF"):
            if base not in plain_twin:
                raise CheckError(f"{path}: scan flop {master} has no plain twin in scan_flop_map")
            master = f"{plain_twin[base]}_{flavor}"
        synthesized.append((name, master))
    logic, macros = area(synthesized, masters), area(cells["macro"], masters)
    swapped = area(cells["logic"], masters)
    print(f"{path}: core {core_width:.3f} x {core_height:.3f} um, {len(cells['macro'])} macros "
          f"{macros:.1f} um2, cells {logic:.1f} um2 as synthesized, {swapped:.1f} um2 with "
          f"scan flops ({100.0 * (swapped + macros) / core:.2f} %)")
    return 100.0 * (logic + macros) / core


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Cell targets of the layout")
    parser.add_argument("--def", dest="final_def", required=True, help="routed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--figures", default="hold,slvt,utilization",
                        help="figures to judge, of hold, slvt and utilization")
    args = parser.parse_args()
    figures = set(args.figures.split(","))
    if not figures or not figures <= {"hold", "slvt", "utilization"}:
        print(f"CELL CHECK FAIL unknown figures {args.figures}")
        return 1

    results = []
    try:
        lefs, plain_twin = read_settings(args.settings)
        masters, sites = read_lefs(lefs)
        _, components, _ = read_def(args.final_def)
        cells = classify(components, masters, args.final_def)["logic"]
        if not cells:
            raise CheckError(f"{args.final_def} holds no standard cells")
        if "hold" in figures:
            results.append(("hold buffer area", hold_area(args.final_def, cells, masters),
                            f"< {HOLD_AREA_LIMIT:.1f} %", lambda value: value < HOLD_AREA_LIMIT,
                            args.final_def))
        if "slvt" in figures:
            results.append(("SLVT share", slvt_share(args.final_def, cells),
                            f"<= {SLVT_SHARE_LIMIT:.1f} %", lambda value: value <= SLVT_SHARE_LIMIT,
                            args.final_def))
        if "utilization" in figures:
            low, high = UTILIZATION_RANGE
            results.append(("starting utilization", utilization(args.floorplan_def, masters, sites, plain_twin),
                            f"{low:.1f} to {high:.1f} %", lambda value: low <= value <= high,
                            args.floorplan_def))
    except CheckError as error:
        print(f"CELL CHECK FAIL {error}")
        return 1

    failed = 0
    items = OpenItems()
    print()
    print(f"{'figure':22} {'value':>10}  {'limit':14} {'verdict':8} input")
    for name, value, limit, passes, source in results:
        verdict = "PASS" if passes(value) else "FAIL"
        reason = items.listed(OPEN_ITEM_RULES.get(name, name), verdict == "FAIL")
        if reason:
            verdict = "OPEN"
        failed += verdict == "FAIL"
        print(f"{name:22} {value:8.2f} %  {limit:14} {verdict:8} {source}")
        if reason:
            print(f"{'':22} listed as open: {reason}")
    for name, value, limit, passes, source in results:
        if not passes(value) and not items.listed(OPEN_ITEM_RULES.get(name, name), True):
            print(f"CELL CHECK FAIL {name}")
    for rule in items.stale():
        failed += 1
        print(f"CELL CHECK FAIL {rule} is met, but the open-items list still holds it")
    print("CELL CHECK " + ("PASS" if not failed else f"FAIL {failed} of {len(results)} figures"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
