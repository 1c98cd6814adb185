#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_fabric/mbist
mkdir -p "$out"
cd "$root"

bist_sources="tests/unit/mbist_tb.sv rtl/spinet_mbist.sv rtl/spinet_clock_gate.sv model/cells/ICGx1_ASAP7_75t_R.v model/fakeram7_2048x39.sv"
gate_sources="tests/unit/mbist_clock_gate_tb.sv rtl/spinet_clock_gate.sv model/cells/ICGx1_ASAP7_75t_R.v"

build() {
  local top=$1
  shift
  verilator --binary --timing -j 4 --threads 1 --timescale 1ps/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$out/obj_$top" -o "$top" "$@" \
    > "$out/build_$top.log" 2>&1 || { tail -40 "$out/build_$top.log"; exit 1; }
}

# BUILD
build mbist_tb $bist_sources
build mbist_clock_gate_tb $gate_sources
# The cell model also runs in a four-state simulator
iverilog -g2012 -s mbist_clock_gate_tb -o "$out/mbist_clock_gate_tb.vvp" $gate_sources \
  > "$out/build_icarus.log" 2>&1 || { tail -40 "$out/build_icarus.log"; exit 1; }

status=0
judge() {
  local name=$1 log=$2
  local summary
  summary=$(grep -E '^[0-9]+ passed' "$log" || echo "no summary")
  if grep -qx "UNIT PASS" "$log" && ! grep -q "UNIT FAIL" "$log"; then
    echo "$name: $summary"
  else
    echo "$name: $summary, FAILED (see $log)"
    status=1
  fi
}

# RUNS
# name, expected fail bits, fault
cases=(
  "pass 000 -"
  "bank5_stuck1 020 bank5:1234:17:1"
  "infl1_stuck0 200 infl1:0:38:0"
  "bank0_stuck0 001 bank0:2047:0:0"
)
for entry in "${cases[@]}"; do
  read -r name expect fault <<< "$entry"
  args="+expect_fail=$expect"
  [ "$fault" = "-" ] || args="$args +sram_fault=$fault"
  log=$out/bist_$name.log
  "$out/obj_mbist_tb/mbist_tb" $args +verilator+error+limit+1000 +verilator+quiet > "$log" 2>&1 || true
  judge "bist $name" "$log"
done

log=$out/clock_gate_verilator.log
"$out/obj_mbist_clock_gate_tb/mbist_clock_gate_tb" +verilator+error+limit+1000 +verilator+quiet > "$log" 2>&1 || true
judge "clock gate, Verilator" "$log"
log=$out/clock_gate_icarus.log
vvp -n "$out/mbist_clock_gate_tb.vvp" > "$log" 2>&1 || true
judge "clock gate, Icarus" "$log"

exit $status
