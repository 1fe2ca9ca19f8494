#!/bin/bash
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 NETLIST STAGES WORK_DIR TXN_DEPTH RTL_FILES..." >&2
  exit 2
fi

netlist=$1
stages=$2
work=$3
txn_depth=$4
shift 4
rtl_files=("$@")

threads=${EQUIV_THREADS:-6}
budget=${EQUIV_BUDGET_S:-660}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
macros="fakeram_256x128 fakeram_256x64 fakeregfile_128x64"

# WORKING FOLDER
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the resolved folder with every input one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/eqcheck.work.* "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -rl "$(realpath "$stages")" "$work/in/stages"

# REFERENCE
# Synthesis libraries only: the RTL instantiates clock gates, the clock muxes' AO22 and the macros.
ref_libs=()
for flavor in LVT RVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    ref_libs+=(--lib "$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*)")
  done
done
for macro in $macros; do ref_libs+=(--lib "$lib_dir/$macro.lib"); done

gatesyn ref --top kdir -G "TXN_DEPTH=$txn_depth" "${ref_libs[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl_files[@]}"

# NETLIST
# The scan chains end on scan_out, which the RTL ties low, so the copy under test loses that port.
python3 "$(dirname "$0")/equiv_ports.py" "$netlist" "$work/in/kdir.v" scan_out

# JOB
# An x of the reference (out-of-range reads the findings name) may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then golden_x=dont_care; fi

liberty=()
for flavor in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    liberty+=("'$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*)'")
  done
done
for macro in $macros; do liberty+=("'$lib_dir/$macro.lib'"); done

cat > "$work/in/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/kdir.v', 'in/ref.v.boxes']
verilog_design1_top: 'kdir'
verilog_design2_top: 'kdir'
liberty_files: [$(IFS=,; echo "${liberty[*]}")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'host_clk', 'fab_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# PROOF
# Only exit 0 is a proof. A budget that runs out ends with 2, no answer, and fails like a difference.
cd "$work"
status=0
timeout $((budget + 120)) eqcheck --config in/job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "equivalence not proved (exit $status), see $work/eqcheck.log" >&2
  exit 1
fi
echo "equivalence proved: $netlist"
