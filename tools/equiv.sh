#!/usr/bin/env bash
# Equivalence of a netlist against the RTL
set -euo pipefail

netlist=${1:-build/lsu/1_synth.v}
stages=${2:-build/lsu/synth/stages}
data_banks=${DATA_BANKS:-16}
threads=${EQUIV_THREADS:-8}
wall=${EQUIV_WALL_S:-3600}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM

echo "equiv: netlist $netlist"
[ -f "$netlist" ] || { echo "equiv: FAIL, no netlist at $netlist"; exit 1; }

# Work in the resolved folder, with every input one folder below it
mkdir -p build/equiv
work=$(readlink -f build/equiv)
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# Collect the libraries, LVT first as in synthesis
libs=()
for vt in LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram7_64x256 fakeram_256x64 fakeregfile_64x64; do
  libs+=("$lib_dir/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# Write the reference from the RTL in design.json, without the scan outputs
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
echo "equiv: reference from ${#rtl[@]} RTL files, DATA_BANKS=$data_banks"
"${SYNTH:-gatesyn}" ref --top mahimahi_lsu "${lib_args[@]}" -G "DATA_BANKS=$data_banks" \
  --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equiv: FAIL, no reference"; exit 1; }

# Copy the netlist with scan_out made an inner wire, since stitched chains drive it
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput(\s+(?:wire\s+)?\[15:0\]\s+scan_out\s*;)", r"wire\1", body, count=1)
open(sys.argv[2], "w").write(head + sep + body)
EOF

# Take the synthesis stages as hints
hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
  echo "equiv: hints from $stages"
fi

# Write the job: scan held off, both clocks listed
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'mahimahi_lsu'"
  echo "verilog_design2_top: 'mahimahi_lsu'"
  printf "liberty_files: ["
  sep=""
  for lib in "${libs[@]}"; do printf "%s'%s'" "$sep" "$lib"; sep=", "; done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'scan_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  [ -z "$hints" ] || echo "$hints"
} > "$work/job.yaml"

# Run the proof; only exit 0 is a pass
echo "equiv: proving in $work"
status=0
(cd "$work" && "${EQUIV:-eqcheck}" --config job.yaml) > "$work/run.log" 2>&1 || status=$?
tail -15 "$work/run.log"
if [ "$status" -eq 0 ]; then
  echo "equiv: PASS"
else
  echo "equiv: FAIL (exit $status)"
fi
exit "$status"
