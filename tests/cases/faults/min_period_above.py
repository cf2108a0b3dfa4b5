#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# min_period_above.py   Raises core_clk's minimum period in a timing model
# -----------------------------------------------------------------------------

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/views/kohala_lzd_func_slow.lib"
text = open(path).read()
group = re.compile(r'(related_pin : "core_clk";\s*timing_type : minimum_period;.*?)\n\s*\}\s*\n\s*\}', re.S)
found = group.search(text)
if not found:
    sys.exit(f"{path}: no minimum_period on core_clk")

raised = re.sub(r'values\("[^"]*"\)', 'values("685.59076")', found.group(1))
open(path, "w").write(text[:found.start(1)] + raised + text[found.end(1):])
print(f"core_clk minimum period of {path} raised to 685.59076 ps")
