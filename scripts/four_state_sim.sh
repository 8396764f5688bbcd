#!/usr/bin/env bash
# Four-state reset run on one or more netlists
set -u -o pipefail
cd "$(dirname "$0")/.."

case_file=""
if [ "${1:-}" = "--case" ]; then
  case_file=$2
  shift 2
fi
if [ $# -lt 1 ]; then
  echo "usage: scripts/four_state_sim.sh [--case FILE] NETLIST ..." >&2
  exit 2
fi
kit_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

# Exit 2 when a run cannot be made, so that a broken set-up never passes for
# the failure that a bad case expects (exit 1)
worst=0
rows=()
for netlist in "$@"; do
  name=$(basename "$netlist" .v)
  run_dir=build/four_state/${case_file:+case_$(basename "$case_file" .txt)_}$name
  log=$run_dir/sim.log
  echo "=== four state: $netlist${case_file:+, case $case_file}"

  # Check the inputs
  problem=""
  if [ ! -f "$netlist" ]; then
    problem="no netlist $netlist"
  elif [ -n "$case_file" ] && [ ! -f "$case_file" ]; then
    problem="no case file $case_file"
  elif [ -z "${FLOW_HOME:-}" ]; then
    problem="FLOW_HOME is not set"
  elif ! compgen -G "$kit_dir/asap7sc7p5t_*.v" > /dev/null; then
    problem="no cell models in $kit_dir"
  fi
  mkdir -p "$run_dir"

  # Edit a copy of the netlist for a test case
  simulated=$netlist
  if [ -z "$problem" ] && [ -n "$case_file" ]; then
    simulated=$run_dir/$name.v
    python3 scripts/four_state_sim.py "$case_file" "$netlist" "$simulated" || problem="the case edit failed"
  fi

  # Map the netlist cells
  if [ -z "$problem" ]; then
    python3 scripts/scan_shift_sim.py cells --kit "$kit_dir" --own tb/cells/ICGx1_ASAP7_75t_L.sv \
      --netlist "$simulated" "$run_dir/cells.v" || problem="cell wrappers failed"
  fi
  if [ -n "$problem" ]; then
    echo "four state: $problem"
    echo "FOUR STATE FAIL: the run could not be made"
    rows+=("$(printf '%-40s %-6s %7s  %s' "$netlist" FAIL - "$problem")")
    worst=2
    continue
  fi

  # Compile and run in the simulator
  echo "=== simulate, log in $log"
  begin=$(date +%s.%N)
  timeout "${GATESIM_TIMEOUT:-3600}" make --no-print-directory -f tools/gatesim.mk gatesim-run \
    GATESIM_DIR="$run_dir" \
    GATESIM_LIBRARY="$(echo "$kit_dir"/asap7sc7p5t_*.v)" \
    GATESIM_FILES="$run_dir/cells.v tb/cells/ICGx1_ASAP7_75t_L.sv $(echo models/*.sv) $simulated tb/four_state_tb.sv" \
    GATESIM_TOP=four_state_tb 2>&1 | tee "$log" | grep --line-buffered -e '^four state'
  status=${PIPESTATUS[0]}
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $begin" | bc)")

  # Judge by the testbench's own summary
  result=$(grep -e '^FOUR STATE PASS' -e '^FOUR STATE FAIL' "$log" | tail -1)
  if [ -z "$result" ]; then
    grep -i -m 5 -e 'error' "$log"
    result="FOUR STATE FAIL: no summary from the testbench (exit $status)"
    worst=2
  elif [[ $result == "FOUR STATE PASS"* ]] && [ "$status" -eq 0 ]; then
    :
  elif [ $worst -lt 1 ]; then
    worst=1
  fi
  echo "$result in $seconds s"
  verdict=FAIL
  [[ $result == "FOUR STATE PASS"* ]] && [ "$status" -eq 0 ] && verdict=PASS
  rows+=("$(printf '%-40s %-6s %7s  %s' "$netlist" $verdict "$seconds" "${result#*: }")")
done

echo
echo "=== summary"
printf '%-40s %-6s %7s  %s\n' netlist result seconds detail
printf '%s\n' "${rows[@]}"
if [ $worst -eq 0 ]; then
  echo "FOUR STATE PASS: $# of $# netlists"
else
  echo "FOUR STATE FAIL"
fi
exit $worst
