#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${EQ_UNIT_BUILD:-$root/build/eq_unit}
vectors=$root/tb/unit/vectors
failures=0
mkdir -p "$build"
cd "$root"

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

rtl="rtl/eq_channel.sv rtl/eq_delay_line.sv rtl/eq_fir.sv rtl/eq_weight_file.sv rtl/eq_lms.sv
     rtl/eq_slicer.sv rtl/clock_gate.sv"
cell=tb/unit/cells/sg13g2_slgcp_1.v

# COMMITTED VECTORS
python3 tb/unit/eq_ref.py --taps 12 --out "$build/vectors12" > "$build/ref12.log" 2>&1 \
  || fail "reference model at 12 taps"
diff -r -q "$vectors" "$build/vectors12" > /dev/null \
  || fail "tb/unit/vectors differs from the reference model's output"

# LINT
# The cell model is a behavioural latch, so its own warnings are left out.
for taps in 12 24 26; do
  verilator --lint-only -Wall -Wno-fatal -GTAPS=$taps --top-module eq_channel $rtl $cell \
    > "$build/lint$taps.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep "^%Warning" "$build/lint$taps.log" | grep -v -q "$cell"; then
    grep -A4 "^%" "$build/lint$taps.log" | grep -v "$cell" | head -40
    fail "lint at $taps taps"
  fi
done

# SIMULATION
for taps in 12 24 26; do
  case_vectors=$vectors
  if [ "$taps" != 12 ]; then
    case_vectors=$build/vectors$taps
    python3 tb/unit/eq_ref.py --taps $taps --out "$case_vectors" > "$build/ref$taps.log" 2>&1 \
      || { fail "reference model at $taps taps"; continue; }
  fi
  if ! verilator --binary --timing -j 4 -Wno-LATCH -GTAPS=$taps --top-module eq_unit_tb \
       -Mdir "$build/obj$taps" tb/unit/eq_unit_tb.sv $rtl $cell > "$build/build$taps.log" 2>&1; then
    tail -20 "$build/build$taps.log"
    fail "testbench build at $taps taps"
    continue
  fi
  "$build/obj$taps/Veq_unit_tb" +vectors="$case_vectors" > "$build/sim$taps.log" 2>&1
  status=$?
  grep -E "^(ERROR|TAPS|update pairs)" "$build/sim$taps.log" | head -20
  if [ $status -ne 0 ] || ! grep -q "eq_unit_tb PASS" "$build/sim$taps.log"; then
    fail "simulation at $taps taps (exit $status, log $build/sim$taps.log)"
  fi
done

if [ $failures -eq 0 ]; then
  echo "eq unit: PASS"
  exit 0
fi
echo "eq unit: FAIL ($failures)"
exit 1
