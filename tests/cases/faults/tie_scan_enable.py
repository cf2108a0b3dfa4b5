#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tie_scan_enable.py   One scan flop cut from its chain in a netlist
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# Flop 500 of chain 3 gets its scan enable tied low, so it captures its data
# input on every shift and the chain is broken there. The trace of the chains
# sees nothing, because it follows only the scan inputs.
CHAIN = 3
POSITION = 500


def flop_of(chains_path):
    chain = None
    flops = []
    for line in open(chains_path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            chain = int(fields[1])
        elif chain == CHAIN:
            flops.append(re.sub(r"\\(.)", r"\1", fields[0]))
    if len(flops) <= POSITION:
        sys.exit(f"chain {CHAIN} of {chains_path} has {len(flops)} flops")
    return flops[POSITION]


def main():
    parser = argparse.ArgumentParser(description="Tie one scan flop's enable low, in place.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    args = parser.parse_args()

    flop = flop_of(args.chains)
    text = open(args.netlist).read()
    name = re.escape("\\" + flop + " ") if not re.fullmatch(r"[A-Za-z_]\w*", flop) else re.escape(flop) + r"\s"
    pattern = re.compile(r"^(\s*SDF\w+\s+%s\s*\(.*?\.SE\()([^()]*)(\))" % name, re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan flop {flop} not found in {args.netlist}")
    damaged = text[:match.start(2)] + "1'b0" + text[match.end(2):]

    # Written beside and renamed, so that a linked or shared file is never
    # overwritten.
    temporary = args.netlist + ".damaged"
    with open(temporary, "w") as out:
        out.write(damaged)
    os.replace(temporary, args.netlist)
    print(f"chain {CHAIN}: scan enable of {flop} (was {match.group(2).strip()}) tied low in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
