#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/rls_dmin}
rm -rf "$work/obj"
mkdir -p "$work"
cd "$root"

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi

# EXPECTATIONS
if ! python3 tb/unit/dmin_ref.py --out "$work/expect.hex" > "$work/ref.log" 2>&1; then
  cat "$work/ref.log"
  echo "FAIL: expectations"
  exit 1
fi

# LINT
if ! verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module rls_dmin_tb \
    rtl/rls_sequencer.sv tb/unit/rls_dmin_tb.sv > "$work/lint.log" 2>&1; then
  grep -A4 "^%" "$work/lint.log" | head -40
  echo "FAIL: lint"
  exit 1
fi

# SIMULATION
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR \
    --top-module rls_dmin_tb --Mdir "$work/obj" -o rls_dmin_tb \
    rtl/rls_sequencer.sv tb/unit/rls_dmin_tb.sv > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL: build"
  exit 1
fi

timeout 60 "$work/obj/rls_dmin_tb" +expect="$work/expect.hex" > "$work/run.log" 2>&1
rc=$?
grep "^FAIL" "$work/run.log" | head -10
grep "RLS DMIN\|%Error" "$work/run.log"
if [ $rc -eq 0 ] && grep -q "^RLS DMIN PASS" "$work/run.log" && ! grep -q "FAIL\|%Error" "$work/run.log"; then
  echo "PASS"
  exit 0
fi
echo "FAIL (exit $rc)"
exit 1
