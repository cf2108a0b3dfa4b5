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

# A step in the background: its name, then the command. collect waits for it
# and counts it like a step.
declare -A jobs starts
background() {
  local name=$1
  shift
  starts[$name]=$(date +%s)
  ( "$@" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.status"; date +%s > "$logs/$name.end" ) &
  jobs[$name]=$!
}

collect() {
  local name=$1
  wait "${jobs[$name]}"
  local took=$(( $(cat "$logs/$name.end" 2>/dev/null || date +%s) - starts[$name] ))
  if [ "$(cat "$logs/$name.status" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($took s, in the background)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name, last lines of $logs/$name.log:"
    tail -n 40 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# =============================================================================
# Function, in the background while the layout runs
# =============================================================================
# The testbench, its mutants and the lock are judged by the sign-off command.
background function make -s signoff-function

step model     make -s modeltest
step xcheck    make -s xcheck

# =============================================================================
# Layout at full size
# =============================================================================
step synth     make -s synth
step place     make -s place build/pnr/placed.png
step floorplan make -s floorplan-check

# The early sign-off reads the placed DEF while the layout goes on to routing.
background early make -s early-placed
step route     make -s route build/pnr/routed.png
step spares    make -s spare-check

# The routed layout against the sign-off command's placement and supply checks,
# beside the equivalence proof: legal cells and macros, and every supply
# connected. Routed slack, macro timing and the routing check take over half an
# hour together (run ci-6), so they are left to the whole sign-off run of
# make signoff. A failure that signoff/pending lists leaves the run open and
# passes.
background routed make -s routed-checks ROUTED_CHECKS=placement,grid
step equiv     make -s equiv EQUIV_NETLIST=build/pnr/final.v

collect routed
collect early
collect function

# =============================================================================
# Verdict
# =============================================================================
[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
