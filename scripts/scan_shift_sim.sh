#!/usr/bin/env bash
# Scan shift run on the placed netlist
set -u -o pipefail
cd "$(dirname "$0")/.."

case_file=""
if [ "${1:-}" = "--case" ]; then
  case_file=$2
  shift 2
fi
if [ $# -ne 2 ]; then
  echo "usage: scripts/scan_shift_sim.sh [--case FILE] NETLIST CHAIN_FILE" >&2
  exit 2
fi
netlist=$1
chain_file=$2
run_dir=build/scan_sim/${case_file:+case_$(basename "$case_file" .txt)}
run_dir=${run_dir%/}
kit_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
log=$run_dir/sim.log

# Exit 2 when the run cannot be made, so that a broken set-up never passes for
# the failure that a bad case expects (exit 1)
cannot_run() {
  echo "scan shift: $1"
  echo "SCAN SHIFT FAIL: the run could not be made"
  exit 2
}

# Check the inputs
echo "=== scan shift: $netlist with $chain_file${case_file:+, case $case_file}"
[ -f "$netlist" ] || cannot_run "no netlist $netlist"
[ -f "$chain_file" ] || cannot_run "no chain file $chain_file"
[ -z "$case_file" ] || [ -f "$case_file" ] || cannot_run "no case file $case_file"
[ -n "${FLOW_HOME:-}" ] || cannot_run "FLOW_HOME is not set"
compgen -G "$kit_dir/asap7sc7p5t_*.v" > /dev/null || cannot_run "no cell models in $kit_dir"
mkdir -p "$run_dir"

# Map the netlist cells and write the chain probes
python3 scripts/scan_shift_sim.py cells --kit "$kit_dir" --own tb/cells/ICGx1_ASAP7_75t_L.sv \
  --netlist "$netlist" "$run_dir/cells.v" || cannot_run "cell wrappers failed"
python3 scripts/scan_shift_sim.py chains ${case_file:+--case "$case_file"} --netlist "$netlist" "$chain_file" \
  "$run_dir/chain_probes.svh"
status=$?
if [ $status -eq 1 ]; then
  echo "SCAN SHIFT FAIL: the chain file does not match the netlist"
  exit 1
fi
[ $status -eq 0 ] || cannot_run "chain probes failed"

# Compile and run in the simulator
echo "=== simulate, log in $log"
begin=$(date +%s.%N)
timeout "${GATESIM_TIMEOUT:-3600}" make --no-print-directory -f tools/gatesim.mk gatesim-run \
  GATESIM_DIR="$run_dir" \
  GATESIM_LIBRARY="$(echo "$kit_dir"/asap7sc7p5t_*.v)" \
  GATESIM_INCLUDE="$run_dir" \
  GATESIM_FILES="$run_dir/cells.v tb/cells/ICGx1_ASAP7_75t_L.sv $(echo models/*.sv) $netlist tb/scan_shift_tb.sv" \
  GATESIM_TOP=scan_shift_tb 2>&1 | tee "$log" | grep --line-buffered -e '^scan shift'
status=${PIPESTATUS[0]}
seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $begin" | bc)")

# Judge by the testbench's own summary
result=$(grep -e '^SCAN SHIFT PASS' -e '^SCAN SHIFT FAIL' "$log" | tail -1)
if [ -z "$result" ]; then
  grep -i -m 5 -e 'error' "$log"
  echo "scan shift: no summary from the testbench (exit $status) after $seconds s"
  echo "SCAN SHIFT FAIL: the run could not be made"
  exit 2
fi
sed -n '/^chain  length/,/^SCAN SHIFT/p' "$log" | grep -v '^SCAN SHIFT'
echo "$result in $seconds s"
if [[ $result == "SCAN SHIFT PASS"* ]] && [ "$status" -eq 0 ]; then
  exit 0
fi
exit 1
