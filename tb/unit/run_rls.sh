#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/rls}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# taps lambda_m delta_exp blocks pilot_period samples [abort_cycle restart_cycle
# [level]]; the first case uses the committed files. LAMBDA_M 4 with four
# blocks starts from d_min = 30 with any DELTA_EXP up to 30. Level 50 halves
# the channel, so the weights pass 4 during training and the copy saturates.
cases=(
  "12 6 10 3 160 7000"
  "12 6 10 2 160 8000 7000 7500"
  "12 1 0 1 140 2000"
  "12 15 31 4 400 7000"
  "12 9 4 2 140 7000"
  "12 6 14 4 160 7000"
  "12 4 10 4 160 7000"
  "13 6 10 3 160 7000"
  "13 4 10 4 160 7000"
  "24 6 10 3 160 7000"
  "24 6 10 2 160 12000 20000 20500"
  "24 4 10 4 160 11000"
  "26 6 10 3 160 7000"
  "26 4 0 4 160 12500"
  "12 6 10 3 160 7000 0 0 50"
  "26 4 0 4 160 12500 0 0 50"
)

# update interval and turnaround of the specification, in cycles, and the
# macro of every P bank; RLS_RUN_ARGS goes to every run ahead of these
declare -A interval=([12]=74 [13]=83 [24]=218 [26]=252)
turnaround=26
declare -A bank_macro=([12]=64x64 [13]=64x64 [24]=256x48 [26]=256x48)
run_args=${RLS_RUN_ARGS:-}
if [ $# -gt 0 ]; then
  cases=("$@")
fi

status=0
mkdir -p "$build"

models=(
  "$here/cells/sg13g2_slgcp_1.v"
  "$root"/rtl/clock_gate.sv "$root"/rtl/sram_256x32.sv "$root"/rtl/sram_64x64.sv "$root"/rtl/sram_256x48.sv
  "$root"/rtl/pilot_capture.sv "$root"/rtl/pmatrix_bank.sv "$root"/rtl/rls_*.sv
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# LINT
for taps in 12 13 24 26; do
  for top in rls_engine pilot_capture; do
    if ! verilator --lint-only -Wall -DFUNCTIONAL -GTAPS="$taps" --top-module "$top" \
        "$here/rls_lint.vlt" "${models[@]}" > "$build/lint_${top}_$taps.log" 2>&1; then
      grep -E "%(Warning|Error)" "$build/lint_${top}_$taps.log" | head -10
      echo "lint of $top at TAPS=$taps failed"
      status=1
    fi
  done
done

for spec in "${cases[@]}"; do
  read -r taps lambda delta blocks period samples abort restart level <<< "$spec"
  abort=${abort:-0}
  restart=${restart:-0}
  level=${level:-100}
  start=60
  if [ "$abort" -gt 0 ]; then
    start=$restart
  fi
  if [ -z "${interval[$taps]:-}" ] || [ -z "${bank_macro[$taps]:-}" ]; then
    echo "no update interval or bank macro given for $taps taps"
    status=1
    continue
  fi
  name=t${taps}_m${lambda}_d${delta}_b${blocks}_p${period}_a${abort}
  if [ "$level" -ne 100 ]; then
    name=${name}_l$level
  fi
  work=$build/$name
  mkdir -p "$work"
  echo "== $name"

  python3 "$here/rls_ref.py" --taps "$taps" --lambda-m "$lambda" --delta-exp "$delta" \
    --blocks "$blocks" --period "$period" --samples "$samples" --start-cycle "$start" --level "$level" \
    --samples-out "$work/samples.hex" --expect-out "$work/expect.hex"
  samples_file=$work/samples.hex
  expect_file=$work/expect.hex
  if [ "$spec" = "${cases[0]}" ] && [ $# -eq 0 ]; then
    if ! cmp -s "$work/samples.hex" "$here/rls_samples_t12.hex" || ! cmp -s "$work/expect.hex" "$here/rls_expect_t12.hex"; then
      echo "committed reference files differ from rls_ref.py output"
      status=1
      continue
    fi
    samples_file=$here/rls_samples_t12.hex
    expect_file=$here/rls_expect_t12.hex
  fi

  rm -rf "$work/obj"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR -DFUNCTIONAL \
      --top-module rls_unit_tb -GTAPS="$taps" -GLAMBDA_M="$lambda" -GDELTA_EXP="$delta" \
      -GBLOCKS="$blocks" -GSAMPLES="$samples" -GABORT_AT="$abort" -GRESTART="$restart" \
      -GINTERVAL="${interval[$taps]}" -GTURNAROUND="$turnaround" \
      -GSAMPLES_FILE="\"$samples_file\"" -GEXPECT_FILE="\"$expect_file\"" \
      --Mdir "$work/obj" -o rls_unit_tb \
      "$here/macro_probe.sv" "$here/bank_probe.sv" "$here/rls_unit_tb.sv" "${models[@]}" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "$name: build failed"
    status=1
    continue
  fi

  if ! "$work/obj/rls_unit_tb" $run_args +bank_macro="${bank_macro[$taps]}" > "$work/run.log" 2>&1; then
    status=1
  fi
  grep -E "FAIL|FIGURE|passed|%Error|^BANK" "$work/run.log" | head -20
  if ! grep -q "^RLS UNIT PASS" "$work/run.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
