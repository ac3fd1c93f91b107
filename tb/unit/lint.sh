#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
            tb/unit/cells/sg13g2_slgcp_1.v; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done

verilator --lint-only -Wall -DFUNCTIONAL --top-module stowage_eq \
  tb/unit/lint.vlt \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  tb/unit/cells/sg13g2_slgcp_1.v \
  rtl/*.sv
status=$?

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
