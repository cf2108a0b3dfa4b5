#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# replace_file.py   A built file replaced by another built file
# -----------------------------------------------------------------------------
# Usage: replace_file.py SOURCE TARGET. Stands for a stage that left an older
# result in place, such as the ECO's database without the ECO.

import os
import shutil
import sys

# The copy is written beside and renamed, so that a linked or shared file is
# never overwritten in place.
source, target = sys.argv[1], sys.argv[2]
shutil.copyfile(source, target + ".damaged")
os.replace(target + ".damaged", target)
print(f"{target} replaced by a copy of {source}")
