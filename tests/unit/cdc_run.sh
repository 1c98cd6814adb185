#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_fabric/cdc
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 4 --threads 1 --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module ahb_cdc_tb --Mdir "$out/obj" -o ahb_cdc_tb \
  tests/unit/ahb_cdc_tb.sv tests/unit/cdc_core_model.sv \
  rtl/spinet_sync.sv rtl/spinet_reset_sync.sv rtl/spinet_cdc.sv rtl/spinet_ahb.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# Phases of the fabric clock against the core clock, in ps
status=0
for phase in ${PHASES:-377 1013 2141 59 1618}; do
  log=$out/run_phase_$phase.log
  "$out/obj/ahb_cdc_tb" +phase_ps=$phase +verilator+error+limit+100000 +verilator+quiet > "$log" 2>&1 || true
  summary=$(grep -E '^[0-9]+ passed' "$log" || echo "no summary")
  if grep -qx "UNIT PASS" "$log" && ! grep -q "UNIT FAIL" "$log"; then
    echo "fabric clock phase $phase ps: $summary"
  else
    echo "fabric clock phase $phase ps: $summary, FAILED (see $log)"
    status=1
  fi
done
exit $status
