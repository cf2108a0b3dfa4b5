#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# damage_def.py   Planted faults in a copy of a built DEF
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# =============================================================================
# Damages
# =============================================================================

# One north history macro is mirrored, N to FN.
MACRO = r"u_back_end.u_history.g_bank\[5\].u_bank.u_macro"
MACRO_ORIENTS = ("N", "FN")

# The core reset pin is moved from the north edge to the south edge, at y 42
# (DEF units), where its 84-unit shape rests on the die edge as the north
# pins rest on theirs.
PIN = "core_rst_n"


def macro_orient(text):
    pattern = re.compile(r"^(\s*- %s fakeregfile_128x64 \+ FIXED \( -?\d+ -?\d+ \) )(\w+)" % re.escape(MACRO), re.M)
    match = pattern.search(text)
    if not match or match.group(2) != MACRO_ORIENTS[0]:
        sys.exit(f"{MACRO} not found as {MACRO_ORIENTS[0]}")
    return text[:match.start(2)] + MACRO_ORIENTS[1] + text[match.end(2):]


def pin_edge(text):
    pattern = re.compile(r"^(\s*- %s \+ NET %s .*?\+ (?:PLACED|FIXED) \( (-?\d+) )(-?\d+)( \) \w+ ;)" % (PIN, PIN), re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"pin {PIN} not found")
    return text[:match.start(3)] + "42" + text[match.end(3):]


# Hold buffers get the largest buffer, and every regular-Vt cell its SLVT twin.
def hold_masters(text):
    return re.sub(r"^(\s*- hold\d+ )BUFx(?:2|3|4|4f)_ASAP7_75t_(\w+)", r"\1BUFx12f_ASAP7_75t_\2", text, flags=re.M)


def slvt_masters(text):
    return re.sub(r"^(\s*- \S+ \w+_ASAP7_75t_)R\b", r"\1SL", text, flags=re.M)


# The first input on the first spare tie net leaves it for the first logic net
# of two or more cell pins.
def spare_retie(text):
    nets = re.search(r"^NETS \d+ ;\n", text, re.M)
    if not nets:
        sys.exit("no NETS section")
    tie = re.compile(r"^\s*- (spare_\S+_tie_low) [^;]*?(\( (spare_\S+) (\w+) \) )", re.M)
    match = tie.search(text, nets.end())
    if not match or "TIE" in match.group(3):
        sys.exit("no spare input on a spare tie net")
    moved = match.group(2)
    text = text[:match.start(2)] + text[match.end(2):]
    logic = re.compile(r"^\s*- ((?!spare_)\S+) (?=(?:\( (?!PIN )\S+ \S+ \) ){2,})", re.M)
    target = logic.search(text, nets.end())
    if not target:
        sys.exit("no logic net")
    print(f"spare-retie: {match.group(3)} {match.group(4)} moved from {match.group(1)} "
          f"to {target.group(1)}")
    return text[:target.end()] + moved + text[target.end():]


DAMAGES = {"macro-orient": macro_orient, "pin-edge": pin_edge,
           "hold-masters": hold_masters, "slvt-masters": slvt_masters,
           "spare-retie": spare_retie}


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Plant one fault in a DEF, in place.")
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("def_file")
    args = parser.parse_args()

    text = open(args.def_file).read()
    damaged = DAMAGES[args.damage](text)
    if damaged == text:
        sys.exit(f"{args.damage}: nothing changed in {args.def_file}")

    # Written beside and renamed, so that a linked or shared file is never
    # overwritten.
    temporary = args.def_file + ".damaged"
    with open(temporary, "w") as out:
        out.write(damaged)
    os.replace(temporary, args.def_file)
    print(f"{args.damage}: {args.def_file} damaged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
