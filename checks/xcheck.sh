#!/bin/bash
# -----------------------------------------------------------------------------
# xcheck.sh   Four-state reset check of kohala_lzd
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

top=kohala_lzd_xcheck_tb
seed="${XCHECK_SEED:-1}"
work="${XCHECK_WORK:-build/checks/xcheck}"
design="${XCHECK_DESIGN:-design.json}"
tb_dir="${XCHECK_TB_DIR:-tb}"
cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"

# =============================================================================
# Simulator
# =============================================================================
# The four-state simulator command comes from the tool include, through make.
FOURSTATE_SIM="${FOURSTATE_SIM:-}"
[ -n "${FOURSTATE_SIM// /}" ] || fail "no simulator command"
command -v "${FOURSTATE_SIM%% *}" > /dev/null || fail "simulator not found: ${FOURSTATE_SIM%% *}"

# =============================================================================
# Sources
# =============================================================================
mkdir -p "$work" || fail "cannot create $work"
list="$work/files.f"

python3 - "$list" "$cells" "$top" "$design" "$tb_dir" <<'PY' || fail "cannot build the file list"
import json, os, sys

list_path, cells, top, design_path, tb_dir = sys.argv[1:6]
design = json.load(open(design_path))
lines = []

for name in sorted(os.listdir(cells)):
    if name.startswith("asap7sc7p5t_") and name.endswith(".v"):
        lines.append("-v " + os.path.join(cells, name))

lines += [path for path in design["bench"]["files"] if "/models/" in path]
lines += design["files"]
lines.append(os.path.join(tb_dir, top + ".sv"))

missing = [line for line in lines if not os.path.isfile(line.split()[-1])]
if missing:
    sys.exit("missing: " + " ".join(missing))
if not any(line.startswith("-v ") for line in lines):
    sys.exit("no cell models in " + cells)
open(list_path, "w").write("\n".join(lines) + "\n")
PY

# =============================================================================
# Run
# =============================================================================
log="$work/xcheck.log"
timeout 600 $FOURSTATE_SIM -f "$list" --top "$top" --seed "$seed" > "$log" 2>&1
status=$?

[ "$status" -ne 124 ] || fail "time-out, see $log"
last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)

if [ "$status" -ne 0 ]; then
  tail -n 20 "$log"
  fail "simulator exit status $status, see $log"
fi

case "$last" in
  "XCHECK PASS")
    echo "XCHECK PASS (seed $seed)"
    ;;
  "XCHECK FAIL"*)
    echo "$last"
    exit 1
    ;;
  *)
    tail -n 20 "$log"
    fail "no verdict in $log"
    ;;
esac
