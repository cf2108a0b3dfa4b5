#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# move_cell.py   One placed cell moved in a DEF
# -----------------------------------------------------------------------------

import os
import re
import sys

# The cell is moved one placement site (216 DBU) to the east, which no ECO
# may do to a cell of the frozen layout.
path, name = sys.argv[1], sys.argv[2]
text = open(path).read()
pattern = re.compile(r"(- %s \S+ [^;]*?\+ (?:PLACED|FIXED) \( )(\d+)( \d+ \))" % re.escape(name))
found = pattern.search(text)
if not found:
    sys.exit(f"{name} is not placed in {path}")
moved = text[:found.start(2)] + str(int(found.group(2)) + 216) + text[found.end(2):]
with open(path + ".damaged", "w") as out:
    out.write(moved)
os.replace(path + ".damaged", path)
print(f"{name} moved by 216 DBU in {path}")
