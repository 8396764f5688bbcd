#!/usr/bin/env bash
# Equivalence of the newest netlist against the RTL
set -euo pipefail

netlist=${1:-}
results=${EQUIV_RESULTS:-build/lsu}
synth=${EQUIV_SYNTH:-$results/1_synth.v}
stages=${EQUIV_STAGES:-$results/synth/stages}
design=${DESIGN_JSON:-design.json}
data_banks=${DATA_BANKS:-16}
threads=${EQUIV_THREADS:-8}
wall=${EQUIV_WALL_S:-3600}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM

[ -f "$synth" ] || { echo "equiv: FAIL, no synthesized netlist at $synth"; exit 1; }

# Work in the resolved folder, with every input one folder below it
mkdir -p "${EQUIV_WORK:-build/equiv}"
work=$(readlink -f "${EQUIV_WORK:-build/equiv}")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.log "$work"/*.json
mkdir -p "$work/in"

# Take the newest layout database when no netlist is named
if [ -z "$netlist" ]; then
  layout=$(ls -t "$results"/{3_place,4_cts,5_route,6_final}.odb 2>/dev/null | head -n 1 || true)
  if [ -n "$layout" ]; then
    echo "equiv: writing the netlist of $layout"
    printf 'read_db %s\nwrite_verilog %s\n' "$(readlink -f "$layout")" "$work/in/layout_raw.v" > "$work/write_netlist.tcl"
    "${PNR:-laypnr}" -no_splash -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || { tail -20 "$work/write_netlist.log"; echo "equiv: FAIL, no netlist from $layout"; exit 1; }
    netlist=$work/in/layout_raw.v
  fi
fi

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
lib_list=""
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
  lib_list+="${lib_list:+, }'$lib'"
done

# Write the reference from the RTL in design.json, without the scan outputs
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
echo "equiv: reference from ${#rtl[@]} RTL files, DATA_BANKS=$data_banks"
"${SYNTH:-gatesyn}" ref --top mahimahi_lsu "${lib_args[@]}" -G "DATA_BANKS=$data_banks" \
  --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equiv: FAIL, no reference"; exit 1; }

# Copy a netlist with scan_out made an inner wire, since stitched chains drive it
strip_scan_out() {
  python3 - "$1" "$2" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput(\s+(?:wire\s+)?\[15:0\]\s+scan_out\s*;)", r"wire\1", body, count=1)
open(sys.argv[2], "w").write(head + sep + body)
EOF
}
strip_scan_out "$synth" "$work/in/synth.v"

# Run one job in the work folder; only exit 0 is a pass
run_job() {
  local name=$1
  local status=0
  echo "equiv: proving $name"
  (cd "$work" && "${EQUIV:-eqcheck}" --config "$name.yaml") > "$work/$name.log" 2>&1 || status=$?
  grep -E "Verdict|diagnosis" "$work/$name.log" | cut -c1-400 | tail -8
  return "$status"
}

# Prove the synthesized netlist against the RTL, with the synthesis stages as hints
cp -r "$stages" "$work/in/stages"
cat > "$work/rtl_to_synth.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: 'mahimahi_lsu'
verilog_design2_top: 'mahimahi_lsu'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
report_json: 'rtl_to_synth.json'
threads: $threads
budget_wall_s: $wall
EOF
failed=0
run_job rtl_to_synth || failed=1

# Prove the layout netlist against the synthesized one, register by register
if [ -n "$netlist" ]; then
  echo "equiv: layout netlist $netlist"
  if [ -n "${layout:-}" ] && [ "$synth" -nt "$layout" ]; then
    echo "equiv: note: $layout is older than $synth, so the layout may not be of this netlist"
  fi
  strip_scan_out "$netlist" "$work/in/layout.v"
  cat > "$work/synth_to_layout.yaml" <<EOF
input_paths: ['in/synth.v', 'in/layout.v']
verilog_design1_top: 'mahimahi_lsu'
verilog_design2_top: 'mahimahi_lsu'
liberty_files: [$lib_list]
registers: paired
cloned_gates: allow
${EQUIV_CLOCK_GATES:+clock_gates: $EQUIV_CLOCK_GATES}
clock: ['clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
report_json: 'synth_to_layout.json'
threads: $threads
budget_wall_s: $wall
EOF
  run_job synth_to_layout || failed=1
fi

if [ "$failed" -eq 0 ]; then
  echo "equiv: PASS"
else
  echo "equiv: FAIL"
fi
exit "$failed"
