#!/bin/bash
# Runs every CI step, even after a failure, and ends with one summary line.
# A step that fails while signoff/pending lists its name (a key without a
# colon) counts as open, not failed.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${CI_THREADS:-8}"
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"

passed=0
failed=0
open=0

is_pending() {
  [ -f signoff/pending ] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

step() {
  local name="$1"
  shift
  local log="$LOG_DIR/$name.log"
  local start
  start=$(date +%s)
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  elif is_pending "$name"; then
    echo "OPEN  $name ($(( $(date +%s) - start )) s), listed in signoff/pending"
    tail -5 "$log"
    open=$((open + 1))
  else
    echo "FAIL  $name ($(( $(date +%s) - start )) s)"
    tail -25 "$log"
    failed=$((failed + 1))
  fi
}

# FUNCTION
step function signoff run signoff/kdir.toml -j "$THREADS" --only lock,design,bench --out build/signoff/ci_function
step coverage signoff run signoff/kdir.toml -j "$THREADS" --only coverage,mutants --out build/signoff/ci_coverage
step reset_sim_rtl make reset_sim_rtl

# LAYOUT AT FULL SIZE
step flow make route FLOW_THREADS="$THREADS"
step route_check python3 scripts/route_check.py build/flow/logs/5_2_droute.log build/flow/logs/6_final.log signoff/pending
step early signoff run signoff/kdir.toml -j "$THREADS" --early build/flow/3_3_place.def --out build/signoff/ci_early
step floorplan make check_floorplan
step clocks make clocks_routed FLOW_THREADS="$THREADS"
step figures make figures

# ROUTED NETLIST
step equivalence make equiv_routed
step scan_shift make scan_shift NETLIST=build/flow/6_final.v
step reset_sim make reset_sim NETLIST=build/flow/6_final.v
step gatesim_selftest make gatesim_selftest NETLIST=build/flow/6_final.v

echo "open items: $open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
