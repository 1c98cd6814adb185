#!/usr/bin/env bash
set -euo pipefail

netlist=$1
stages=$2
out=$3
shift 3
root=$PWD

# eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/ref" "$out/net" "$out/stages" "$out/report.json" "$out/eqcheck.log" "$out/passed"
mkdir -p "$out/ref" "$out/net"
cp -r "$(realpath "$stages")" "$out/stages"

libs=$(tclsh <<'TCL'
set ::env(FLOW_HOME) $::env(FLOW_HOME)
source flow/config.tcl
puts [join $slow_libs " "]
TCL
)
lib_args=()
lib_list=""
for lib in $libs; do
    lib_args+=(--lib "$lib")
    lib_list+="'$lib', "
done

# Scan is compared in functional mode: the scan outputs leave both designs, and the scan enable is held low.
gatesyn ref --top spinet_fft -G LANES=2 "${lib_args[@]}" \
    --remove-port scan_out -o "$out/ref/ref.v" "$@"
python3 - "$netlist" "$out/net/net.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\bscan_out\s*,", "", text, count=1)
text = re.sub(r"\boutput\s+\[16:0\]\s+scan_out\s*;", "wire [16:0] scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY

cat > "$out/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: 'spinet_fft'
verilog_design2_top: 'spinet_fft'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_fabric']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 8
budget_wall_s: 1800
YAML

cd "$out"
eqcheck --config job.yaml
touch passed
