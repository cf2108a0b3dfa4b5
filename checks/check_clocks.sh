#!/bin/bash
# -----------------------------------------------------------------------------
# check_clocks.sh   Clock tree figures in both modes
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "CLOCK CHECK FAIL $*"
  exit 1
}

database="${1:-build/pnr/route.odb}"
work="${2:-build/checks/clocks}"
limit="${CLOCK_TIMEOUT:-1800}"
modes=("func:${CLOCK_FUNC_SDC:-constraints/kohala_lzd_func.sdc}"
       "shift:${CLOCK_SHIFT_SDC:-constraints/kohala_lzd_shift.sdc}")
wanted=" ${CLOCK_MODES:-func shift} "

# =============================================================================
# Inputs
# =============================================================================
PNR="${PNR:-}"
[ -n "${PNR// /}" ] || fail "no place-and-route command"
command -v "${PNR%% *}" > /dev/null || fail "place-and-route tool not found: ${PNR%% *}"
[ -s "$database" ] || fail "no database $database"
mkdir -p "$work" || fail "cannot create $work"

# =============================================================================
# One run per mode
# =============================================================================
failed=0
logs=()
table="$work/figures.txt"
: > "$table"
for entry in "${modes[@]}"; do
  mode=${entry%%:*}
  sdc=${entry#*:}
  [[ "$wanted" == *" $mode "* ]] || continue
  log="$work/$mode.log"
  logs+=("$log")
  CLOCK_DB="$database" CLOCK_SDC="$sdc" CLOCK_MODE="$mode" CLOCK_WORK="$work" \
    timeout "$limit" $PNR -exit checks/check_clocks.tcl > "$log" 2>&1
  status=$?
  grep '^FIGURE ' "$log" | sed 's/^FIGURE //' >> "$table"
  verdict=$(grep -E '^CLOCK CHECK (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "$mode: time-out after $limit s, see $log"
    failed=1
  elif [ -z "$verdict" ]; then
    tail -n 20 "$log"
    echo "$mode: exit status $status without a verdict, see $log"
    failed=1
  elif [ "$status" -ne 0 ] || [ "${verdict#CLOCK CHECK }" != "PASS ($mode)" ]; then
    failed=1
  fi
done

# =============================================================================
# Verdict
# =============================================================================
[ "${#logs[@]}" -gt 0 ] || fail "no mode of CLOCK_MODES ($wanted) is known"
printf '%-5s %-26s %13s  %-14s %-7s %s\n' mode figure "value (ps)" limit verdict input
cat "$table"
grep -h '^  ' "${logs[@]}"
# Each failing figure by mode and name, without its value, then the verdict
awk '/ FAIL / { name = substr($0, 7, 26); sub(/ +$/, "", name); print "CLOCK CHECK FAIL " $1 " " name }' "$table"
[ "$failed" -eq 0 ] || fail "see $work"
grep -q ' FAIL ' "$table" && fail "see $table"
echo "CLOCK CHECK PASS ($database)"
