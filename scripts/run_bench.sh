#!/usr/bin/env bash
# Bench runs with a summary
set -u -o pipefail
cd "$(dirname "$0")/.."

where=${1:-verilator}
case $where in
  verilator | simulator | both) shift || true ;;
  *)
    echo "usage: [DATA_BANKS=8] scripts/run_bench.sh [verilator|simulator|both] [PLUSARGS ...]" >&2
    exit 2
    ;;
esac

# Take the runs of design.json unless some are given
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
fi

# Build each bank count in a folder of its own, as tb/bench.mk does
banks=${DATA_BANKS:-16}
if [ "$banks" = 16 ]; then
  build=${BENCH_BUILD:-build/tb}
else
  build=${BENCH_BUILD:-build/tb_banks$banks}
fi
export DATA_BANKS=$banks BENCH_BUILD=$build
echo "=== $banks data banks, build in $build"

logs=$build/logs
mkdir -p "$logs"
make_bench=(make --no-print-directory -f tb/bench.mk -f tools/sim.mk)
simulators=()
[ "$where" != simulator ] && simulators+=(verilator)
[ "$where" != verilator ] && simulators+=(simulator)

# Build once for Verilator, which runs each plusargs entry on one binary
if [ "$where" != simulator ]; then
  echo "=== build for Verilator"
  if ! "${make_bench[@]}" bench-verilator-build; then
    echo "bench build FAILED"
    exit 1
  fi
fi

rows=()
failed=0
declare -A total
for sim in "${simulators[@]}"; do
  total[$sim]=0
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$logs/${sim}_${name//[^A-Za-z0-9_=,.-]/_}.log"
    target=bench-verilator-run
    [ "$sim" = simulator ] && target=bench-sim-run
    echo "=== $sim: $run"
    begin=$(date +%s.%N)
    "${make_bench[@]}" "$target" RUN="$run" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $begin" | bc)
    total[$sim]=$(echo "${total[$sim]} + $seconds" | bc)

    # The bench's own last line decides; the simulators' closing reports are skipped.
    last=$(grep -v -e '^- ' -e '^make' "$log" | grep -v '^[[:space:]]*$' | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      result=PASS
    else
      result=FAIL
      failed=$((failed + 1))
      grep -e '^ERROR' -e 'BENCH FAIL' "$log" | head -5
    fi
    [ $status -ne 0 ] && [ $result = PASS ] && result="PASS (exit $status)"
    figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ' ' -)
    echo "--- $result in $(printf '%.1f' "$seconds") s ${figures:+($figures)}"
    rows+=("$(printf '%-10s %-28s %-6s %7.1f  %s' "$sim" "$name" "$result" "$seconds" "$figures")")
  done
done

echo
echo "=== summary, $banks data banks"
printf '%-10s %-28s %-6s %7s  %s\n' simulator run result seconds figures
printf '%s\n' "${rows[@]}"
for sim in "${simulators[@]}"; do
  printf 'total %-10s %.1f s\n' "$sim" "${total[$sim]}"
done
echo "logs in $logs"
if [ $failed -gt 0 ]; then
  echo "$failed runs FAILED"
  exit 1
fi
echo "all runs passed"
