#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_pin_east.py   Moves flit_valid to the east edge of the LEF view
# -----------------------------------------------------------------------------

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/views/kohala_lzd.lef"
text = open(path).read()
width = float(re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M).group(1))
pin = re.search(r"^\s*PIN flit_valid\s*$.*?^\s*END flit_valid\s*$", text, re.M | re.S)
if not pin:
    sys.exit(f"{path}: no pin flit_valid")


def mirror(match):
    left, bottom, right, top = (float(value) for value in match.group(1).split())
    return f"RECT  {width - right:g} {bottom:g} {width - left:g} {top:g} ;"


moved = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", mirror, pin.group(0))
open(path, "w").write(text[:pin.start()] + moved + text[pin.end():])
print(f"flit_valid moved to the east edge of {path}")
