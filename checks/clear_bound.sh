#!/bin/bash
# -----------------------------------------------------------------------------
# clear_bound.sh   Insertion-delay condition of the STATUS clear, at each corner
# -----------------------------------------------------------------------------
# Usage: clear_bound.sh DATABASE WORK_DIR. PNR names the timing session's
# command; CLEAR_SPEF, CLEAR_SDC and CLEAR_BOUND are passed on to
# check_clear_bound.tcl.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "CLEAR BOUND FAIL $*"
  exit 1
}

database="${1:-build/pnr/route.odb}"
work="${2:-build/checks/clear_bound}"
limit="${CLEAR_TIMEOUT:-1800}"

PNR="${PNR:-}"
[ -n "${PNR// /}" ] || fail "no place-and-route command"
command -v "${PNR%% *}" > /dev/null || fail "place-and-route tool not found: ${PNR%% *}"
[ -s "$database" ] || fail "no database $database"
mkdir -p "$work" || fail "cannot create $work"

log="$work/clear_bound.log"
CLEAR_DB="$database" CLEAR_WORK="$work" timeout "$limit" $PNR -exit checks/check_clear_bound.tcl > "$log" 2>&1
status=$?
[ "$status" -ne 124 ] || fail "time-out after $limit s, see $log"
verdict=$(grep -E '^CLEAR BOUND (PASS|FAIL)' "$log" | tail -n 1)
sed -n '/^corner /,/^source: /p' "$log"
[ -n "$verdict" ] || { tail -n 20 "$log"; fail "exit status $status without a verdict, see $log"; }
echo "$verdict"
[ "$status" -eq 0 ] && [ "$verdict" = "CLEAR BOUND PASS" ] || exit 1
