#!/bin/bash
# Runs every CI step, even after a failure, and ends with one summary line.
# A step that fails while signoff/pending lists its name (a key without a
# colon) counts as open, not failed. Independent steps run side by side at
# fixed thread counts, within 15 cores.
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_THREADS="${CI_THREADS:-8}"
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
rm -f "$LOG_DIR"/*.status

is_pending() {
  [ -f signoff/pending ] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

step() {
  local name="$1"
  shift
  local log="$LOG_DIR/$name.log"
  local start result
  start=$(date +%s)
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    result=PASS
  elif is_pending "$name"; then
    result=OPEN
  else
    result=FAIL
  fi
  echo "$result" > "$LOG_DIR/$name.status"
  echo "$result  $name ($(( $(date +%s) - start )) s)"
}

# FUNCTION, BESIDE THE FLOW
# Three and four threads, beside the flow's eight.
(
  step function signoff run signoff/kdir.toml -j 3 --only lock,design,bench --out build/signoff/ci_function
  step reset_sim_rtl make reset_sim_rtl GATESIM_THREADS=3
  # Sign-off runs the bench at TXN_DEPTH 16. At 64 run the port fault cases, the fabric reset
  # run, whose last rounds cut a data gather, and the protocol run with the fabric share case.
  step bench_depth64 make bench BENCH_DEPTH=64 BENCH_JOBS=3 \
    BENCH_TESTS="socket_wait reset_phase evict_purge error_src reset_fab protocol"
) &
( step coverage signoff run signoff/kdir.toml -j 4 --only coverage,mutants --out build/signoff/ci_coverage ) &

# LAYOUT AT FULL SIZE
# The early sign-off run needs only the placed DEF, so it starts as soon as placement ends and
# runs beside the rest of the flow.
step place make place FLOW_THREADS="$FLOW_THREADS"
( step early signoff run signoff/kdir.toml -j 2 --early build/flow/3_3_place.def --out build/signoff/ci_early ) &
step flow make route FLOW_THREADS="$FLOW_THREADS"
step route_check python3 scripts/route_check.py build/flow/logs/6_final.log signoff/pending \
  build/flow/logs/5_2_droute.log build/flow/logs/5_4_shift.log build/flow/logs/5_5_eco.log

# LAYOUT AND NETLIST CHECKS
# These read the routed database and netlist and start once the flow has ended.
( step floorplan make check_floorplan; step figures make figures; step offset_table make offset_table \
    OFFSET_TABLE=build/ci/offset_table.rst; step hold_buffers make hold_buffers HOLD_BUFFERS=build/ci/hold_buffers.rst ) &
( step clocks make clocks_routed FLOW_THREADS=2 ) &
( step equivalence make equiv_routed ) &
( step scan_shift make scan_shift NETLIST=build/flow/6_final.v GATESIM_THREADS=2 ) &
( step reset_sim make reset_sim NETLIST=build/flow/6_final.v GATESIM_THREADS=1 \
    GATESIM_BUILD=build/gatesim_reset ) &
( step gatesim_selftest make gatesim_selftest NETLIST=build/flow/6_final.v GATESIM_THREADS=1 \
    GATESIM_BUILD=build/gatesim_selftest ) &
wait

# SUMMARY
passed=0
failed=0
open=0
for status in "$LOG_DIR"/*.status; do
  name=$(basename "$status" .status)
  case "$(cat "$status")" in
    PASS) passed=$((passed + 1)) ;;
    OPEN) open=$((open + 1)); echo "--- $name, open, listed in signoff/pending"; tail -5 "$LOG_DIR/$name.log" ;;
    *) failed=$((failed + 1)); echo "--- $name failed"; tail -25 "$LOG_DIR/$name.log" ;;
  esac
done
echo "open items: $open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
