#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# append_line.py   One comment line added to a built file
# -----------------------------------------------------------------------------

import os
import sys

# The file is written beside and renamed, so that a linked or shared file is
# never overwritten in place.
path = sys.argv[1]
text = open(path).read()
with open(path + ".damaged", "w") as out:
    out.write(text + "// planted change\n")
os.replace(path + ".damaged", path)
print(f"one line appended to {path}")
