#!/bin/bash
# Rebuilds every stage to the GDS and the views, runs the whole sign-off and then the project's
# own scripts on the same build, and ends with one line: the verdict and the own scripts' count.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${SIGNOFF_THREADS:-8}"
JOBS="${SIGNOFF_JOBS:-4}"
LOG_DIR=build/signoff_run
mkdir -p "$LOG_DIR"

# BUILD
echo "=== build: make route gds views"
if ! make route gds views FLOW_THREADS="$THREADS" > "$LOG_DIR/build.log" 2>&1; then
  tail -25 "$LOG_DIR/build.log"
  echo "make signoff: build failed, sign-off not run; see $LOG_DIR/build.log"
  exit 1
fi

# SIGN-OFF
# The whole run, recorded into runs/signoff.csv. It needs most of the machine's memory, so the own
# scripts wait for it.
echo "=== sign-off: signoff run signoff/kdir.toml -j $JOBS --record"
signoff run signoff/kdir.toml -j "$JOBS" --record > "$LOG_DIR/signoff.log" 2>&1
verdict=$(grep -E "^SIGNOFF " "$LOG_DIR/signoff.log" | tail -1)
[ -n "$verdict" ] || verdict="SIGNOFF verdict missing, see $LOG_DIR/signoff.log"
grep -E "^(PASS|FAIL|N/A|OPEN) " "$LOG_DIR/signoff.log"
echo "$verdict"

# OWN SCRIPTS
passed=0
failed=0
failed_names=""
own() {
  local name="$1"
  shift
  echo "=== $name: $*"
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name"
    tail -15 "$LOG_DIR/$name.log"
    failed=$((failed + 1))
    failed_names="$failed_names $name"
  fi
}
own scan_shift make scan_shift NETLIST=build/flow/6_final.v
own reset_sim make reset_sim NETLIST=build/flow/6_final.v
own clocks make clocks_routed FLOW_THREADS="$THREADS"
own figures make figures
own floorplan make check_floorplan
own route_check python3 scripts/route_check.py build/flow/logs/6_final.log signoff/pending \
  build/flow/logs/5_2_droute.log build/flow/logs/5_4_shift.log build/flow/logs/5_5_eco.log
own offset_table make offset_table
own hold_buffers make hold_buffers
own slack_correlation python3 scripts/slack_correlation.py build/flow/reports/6_final_worst_setup.tsv \
  build/flow/reports/6_final_worst_hold.tsv build/signoff/kdir/timing runs/correlation_gaps.tsv

echo "make signoff: ${verdict}; own scripts: $passed passed, $failed failed${failed_names:+ (${failed_names# })}"
[[ "$verdict" == "SIGNOFF PASS"* ]] && [ "$failed" -eq 0 ]
