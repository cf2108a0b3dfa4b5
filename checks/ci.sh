#!/bin/bash
# -----------------------------------------------------------------------------
# ci.sh   Continuous integration steps and their verdict
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# One step: its name, then the command. The log keeps the whole output.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# =============================================================================
# Function, in the background while the layout runs
# =============================================================================
# The testbench, its mutants and the lock are judged by the sign-off command.
( make -s signoff-function > "$logs/function.log" 2>&1; echo $? > "$logs/function.status" ) &
function_job=$!

step model     make -s modeltest
step xcheck    make -s xcheck

# =============================================================================
# Layout at full size
# =============================================================================
step synth     make -s synth
step place     make -s place build/pnr/placed.png
step early     make -s early
step floorplan make -s floorplan-check
step route     make -s route build/pnr/routed.png

# The routed layout against the sign-off command's layout and timing checks:
# legal cells and macros, supplies, unrouted nets, router DRC and slack in both
# modes at every corner. A failure that signoff/pending lists leaves the run
# open and passes.
step routed    make -s routed-checks
step equiv     make -s equiv EQUIV_NETLIST=build/pnr/final.v

wait "$function_job"
if [ "$(cat "$logs/function.status" 2>/dev/null)" = "0" ]; then
  passed=$((passed + 1))
  echo "PASS  function"
else
  failed=$((failed + 1))
  failures+=("function")
  echo "FAIL  function, last lines of $logs/function.log:"
  tail -n 40 "$logs/function.log" | sed 's/^/      /'
fi

# =============================================================================
# Verdict
# =============================================================================
[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
