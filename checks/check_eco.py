#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_eco.py   ECO layout against the release layout
# -----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?(?:\s+\+\s+WEIGHT\s+\d+)?"
                       r"\s+\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?"
                       r"(?:\s+\+\s+HALO\s+[-\d\s]+)?\s*;$")
NET = re.compile(r"^-\s+(\S+)")
WIRING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FILLER = re.compile(r"^FILLER")
NET_SHARE = 0.02


class Failure(Exception):
    pass


def statements(lines, path, section):
    """Statements of one DEF section, each joined to one line."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(f"END {section}"):
            if text:
                raise Failure(f"{path}: statement cut off at END {section}: {' '.join(text)[:80]}")
            return
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise Failure(f"{path}: no END {section}")


def read_def(path):
    components, nets = {}, {}
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with stream:
        lines = iter(stream)
        seen = set()
        for line in lines:
            if line.startswith("COMPONENTS "):
                seen.add("COMPONENTS")
                for statement in statements(lines, path, "COMPONENTS"):
                    match = COMPONENT.match(statement)
                    if not match:
                        raise Failure(f"{path}: unparsed component: {statement[:100]}")
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, status, x, y, orient)
            elif line.startswith("NETS "):
                seen.add("NETS")
                for statement in statements(lines, path, "NETS"):
                    match = NET.match(statement)
                    if not match:
                        raise Failure(f"{path}: unparsed net: {statement[:100]}")
                    wiring = WIRING.search(statement)
                    text = statement[wiring.start():] if wiring else ""
                    nets[match.group(1)] = hashlib.sha1(text.encode()).hexdigest() if text else ""
        for section in ("COMPONENTS", "NETS"):
            if section not in seen:
                raise Failure(f"{path}: no {section} section")
    return components, nets


def read_counts(path):
    counts, swept = {}, []
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if line.startswith("# swept:"):
                swept += fields[2:]
            elif line.startswith("#"):
                continue
            elif len(fields) == 2 and re.fullmatch(r"-?\d+(\.\d+)?", fields[1]):
                counts[fields[0]] = float(fields[1])
            else:
                raise Failure(f"{path}: unparsed line: {line.rstrip()}")
    for key in ("synthesis_added", "synthesis_removed"):
        if key not in counts:
            raise Failure(f"{path}: no {key}")
    return counts, swept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--counts", required=True, help="ECO count report")
    args = parser.parse_args()

    try:
        counts, swept = read_counts(args.counts)
        start_cells, start_nets = read_def(args.start)
        eco_cells, eco_nets = read_def(args.eco)
    except Failure as failure:
        print(f"ECO CHECK FAIL {failure}")
        return 1

    # Cells
    moved = [name for name, cell in start_cells.items()
             if name in eco_cells and not FILLER.match(cell[0])
             and (cell[1:] != eco_cells[name][1:])]
    resized = [name for name, cell in start_cells.items()
               if name in eco_cells and not FILLER.match(cell[0]) and cell[0] != eco_cells[name][0]]
    removed = [name for name, cell in start_cells.items()
               if name not in eco_cells and not PHYSICAL.match(cell[0])]
    added = [name for name, cell in eco_cells.items()
             if name not in start_cells and not PHYSICAL.match(cell[0])]
    swept_set = {name.replace("\\", "") for name in swept}
    unnamed = [name for name in removed if name.replace("\\", "") not in swept_set]

    # Nets
    rerouted = [name for name, wiring in eco_nets.items()
                if name not in start_nets or start_nets[name] != wiring]
    rerouted += [name for name in start_nets if name not in eco_nets]
    net_bound = NET_SHARE * len(eco_nets)

    targets = [
        ("base cells moved", len(moved), 0, moved),
        ("base cells resized", len(resized), 0, resized),
        ("base cells removed, not swept", len(unnamed), 0, unnamed),
        ("logic cells added", len(added), 2 * counts["synthesis_added"], []),
        ("logic cells removed", len(removed), 2 * counts["synthesis_removed"], []),
        ("nets rerouted", len(rerouted), net_bound, []),
    ]

    failed = False
    print(f"{'target':32s} {'figure':>8s} {'bound':>10s}  verdict")
    for title, figure, bound, examples in targets:
        verdict = "PASS" if figure <= bound else "FAIL"
        failed |= verdict == "FAIL"
        extra = f"  e.g. {', '.join(examples[:3])}" if verdict == "FAIL" and examples else ""
        print(f"{title:32s} {figure:8d} {bound:10.0f}  {verdict}{extra}")
    print(f"nets in the ECO layout {len(eco_nets)}, rerouted {100.0 * len(rerouted) / max(len(eco_nets), 1):.2f} %")
    print(f"ECO CHECK {'FAIL' if failed else 'PASS'} ({args.eco})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
