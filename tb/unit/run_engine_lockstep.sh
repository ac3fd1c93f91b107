#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${ENGINE_LOCKSTEP_DIR:-$root/build/engine_lockstep}
# A commit in ENGINE_REF takes the place of release 1.2's copy in tests/.
reference=${ENGINE_REF:-1.2}
jobs=${ENGINE_LOCKSTEP_JOBS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mode=${1:-short}

# RUN LISTS
# Cycles of a short run, and seeds and cycles of a long run, per tap count.
short_cycles=${SHORT_CYCLES:-300000}
long_seeds=${LONG_SEEDS:-1 2 3 4 5 6 7 8}
long_cycles=${LONG_CYCLES:-20000000}
negative_seeds=${NEGATIVE_SEEDS:-1 2 3 4}
negative_cycles=${NEGATIVE_CYCLES:-400000}

# Each change of the negative test: name, taps, file, sed expression and
# whether the bench must catch it. The last two are sign-off survivors 99
# and 17, which are only reported.
mutants=(
  "lane_product_lsb|12|rls_lane.sv|s/t1       <= op1_a \* op1_b;/t1       <= (op1_a * op1_b) ^ 49'sd1;/|caught"
  "row_sum_lsb|24|rls_row_sum.sv|s/acc_re <= base_re + term_re\[0\] + term_re\[1\] + term_re\[2\];/acc_re <= base_re + term_re[0] + term_re[1] + term_re[2] + 1;/|caught"
  "split_row_tail|26|rls_row_sum.sv|s/assign first\[2\] = ~close\[0\] \& ~close\[1\];/assign first[2] = ~close[0];/|caught"
  "valid_pipe_no_reset|12|rls_engine.sv|/^ *valid_pipe <= '0;\$/d|report"
  "valid_pipe_no_reset|26|rls_engine.sv|/^ *valid_pipe <= '0;\$/d|report"
  "q_shift_bit6|24|rls_recip.sv|s/end else if (q_shift <= -16'sd41) begin/end else if (\$signed({q_shift[15:7], 1'b1, q_shift[5:0]}) <= -16'sd41) begin/|report"
)

# Releases before 1.5 have no 64x64 wrapper.
engine_files=(clock_gate.sv sram_64x64.sv sram_256x48.sv pmatrix_bank.sv)
optional_files=(sram_64x64.sv)
models=(
  "$here/cells/sg13g2_slgcp_1.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

mkdir -p "$build"

# REFERENCE SOURCES
# The reference release keeps the kit's SRAM models and the clock-gate cell
# under their own names, since neither is among its rtl/ files.
reference_sources() {
  rm -rf "$build/ref"
  mkdir -p "$build/ref/archive"
  if [ -n "${ENGINE_REF:-}" ]; then
    git -C "$root" archive "$ENGINE_REF" rtl | tar -x -C "$build/ref/archive" || return 1
  else
    mkdir -p "$build/ref/archive/rtl" && cp "$root"/tests/release_1_2/rtl/*.sv "$build/ref/archive/rtl/" || return 1
  fi
  python3 "$root/scripts/prefix_modules.py" --prefix ref_ "$build/ref/archive/rtl" "$build/ref/rtl" \
    > "$build/ref/prefix.log" || return 1
}

engine_sources() {
  local dir=$1 file
  for file in "${engine_files[@]}"; do
    if [ -f "$dir/$file" ] || [[ " ${optional_files[*]} " != *" $file "* ]]; then
      echo "$dir/$file"
    fi
  done
  ls "$dir"/rls_*.sv
}

# BUILD
# build NAME TAPS RTL_DIR: both engines and the bench in build/NAME.
build() {
  local name=$1 taps=$2 rtl=$3
  local work=$build/$name
  rm -rf "$work/obj"
  mkdir -p "$work"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR -DFUNCTIONAL \
      --x-initial unique \
      --top-module engine_lockstep_tb -GTAPS="$taps" --Mdir "$work/obj" -o engine_lockstep_tb \
      "${models[@]}" $(engine_sources "$rtl") $(engine_sources "$build/ref/rtl") \
      "$here/engine_lockstep_tb.sv" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "$name: build failed"
    return 1
  fi
}

# RUN
# run NAME SEED CYCLES: one run from a random start state, its log in
# build/NAME/seed_SEED.log ending with the exit code and seconds.
run() {
  local name=$1 seed=$2 cycles=$3
  local log=$build/$name/seed_$seed.log
  local start status
  start=$(date +%s.%N)
  "$build/$name/obj/engine_lockstep_tb" +seed="$seed" +cycles="$cycles" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  echo "exit $status seconds $(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")" >> "$log"
}

# verdict LOG: PASS, CAUGHT (a mismatch) or BROKEN (no clean end)
verdict() {
  local log=$1
  if grep -q '^ENGINE LOCKSTEP PASS' "$log" && grep -q '^exit 0 ' "$log" && ! grep -q '%Error\|%Fatal' "$log"; then
    echo PASS
  elif grep -q '^ENGINE LOCKSTEP FAIL .* mismatches from cycle' "$log"; then
    echo CAUGHT
  else
    echo BROKEN
  fi
}

summary_row() {
  local taps=$1 seed=$2 log=$3
  local cycles passes trainings seconds result
  cycles=$(sed -n 's/^ENGINE LOCKSTEP [A-Z]* taps [0-9]* seed [0-9]* cycles \([0-9]*\).*/\1/p' "$log")
  passes=$(sed -n 's/^activity passes \([0-9]*\) .*/\1/p' "$log")
  trainings=$(sed -n 's/^activity trainings \([0-9]*\) done \([0-9]*\) .*/\2 of \1/p' "$log")
  seconds=$(sed -n 's/^exit [0-9]* seconds //p' "$log")
  result=$(verdict "$log")
  [ "$result" = CAUGHT ] && result="FAIL at cycle $(sed -n 's/.*mismatches from cycle \([0-9]*\).*/\1/p' "$log")"
  printf '%-5s %-5s %-9s %-7s %-11s %-22s %s\n' "$taps" "$seed" "${cycles:--}" "${passes:--}" \
    "${trainings:--}" "$result" "${seconds:--}"
}

summary_header() {
  printf '%-5s %-5s %-9s %-7s %-11s %-22s %s\n' taps seed cycles passes trainings result seconds
}

# The runs of a list, at most $jobs at a time, each as TAPS:SEED.
run_list() {
  local cycles=$1
  shift
  local item
  for item in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run "t${item%%:*}" "${item##*:}" "$cycles" &
  done
  wait
}

status=0
reference_sources || { echo "reference sources of $reference could not be prepared"; exit 1; }

case "$mode" in
  short|long)
    if [ "$mode" = short ]; then
      cycles=$short_cycles
      seeds=1
    else
      cycles=$long_cycles
      seeds=$long_seeds
    fi
    list=()
    for taps in 12 24 26; do
      build "t$taps" "$taps" "$root/rtl" || { status=1; continue; }
      for seed in $seeds; do
        list+=("$taps:$seed")
      done
    done
    total_start=$(date +%s)
    run_list "$cycles" "${list[@]}"
    summary=$build/${mode}_summary.txt
    {
      echo "engine lockstep, release $reference against rtl/ ($(git -C "$root" rev-parse --short HEAD)$(git -C "$root" diff --quiet HEAD -- rtl || echo ', modified')), $mode runs"
      summary_header
      for item in "${list[@]}"; do
        summary_row "${item%%:*}" "${item##*:}" "$build/t${item%%:*}/seed_${item##*:}.log"
      done
      echo "wall time $(( $(date +%s) - total_start )) s for the runs, $jobs at a time"
    } > "$summary"
    cat "$summary"
    for item in "${list[@]}"; do
      log=$build/t${item%%:*}/seed_${item##*:}.log
      if [ "$(verdict "$log")" != PASS ]; then
        grep -h '^MISMATCH\|^ENGINE LOCKSTEP' "$log" | head -5
        status=1
      fi
    done
    ;;

  negative)
    summary=$build/negative_summary.txt
    : > "$summary"
    index=0
    for spec in "${mutants[@]}"; do
      IFS='|' read -r name taps file expression expect <<< "$spec"
      index=$((index + 1))
      label="m${index}_${name}_t$taps"
      work=$build/$label
      rm -rf "$work"
      mkdir -p "$work/rtl"
      cp "$root"/rtl/*.sv "$work/rtl/"
      sed -i "$expression" "$work/rtl/$file"
      if cmp -s "$root/rtl/$file" "$work/rtl/$file"; then
        echo "$label: the change leaves $file as it was" | tee -a "$summary"
        status=1
        continue
      fi
      diff "$root/rtl/$file" "$work/rtl/$file" | grep '^[<>]' | sed 's/^/    /'
      build "$label" "$taps" "$work/rtl" || { echo "$label: build failed" >> "$summary"; status=1; continue; }
      result=""
      for seed in $negative_seeds; do
        run "$label" "$seed" "$negative_cycles"
        case $(verdict "$work/seed_$seed.log") in
          CAUGHT)
            result="caught at cycle $(sed -n 's/.*mismatches from cycle \([0-9]*\).*/\1/p' "$work/seed_$seed.log") of seed $seed"
            grep -h '^MISMATCH' "$work/seed_$seed.log" | head -2 | sed 's/^/    /'
            break
            ;;
          BROKEN)
            result="broken run, see $work/seed_$seed.log"
            break
            ;;
        esac
      done
      if [ -z "$result" ]; then
        result="not caught in seeds $negative_seeds, $negative_cycles cycles each"
      fi
      exponent=$(sed -n 's/^activity E from/E from/p' "$work/seed_$seed.log")
      line="$label ($file): $result; last run: $exponent"
      echo "$line" | tee -a "$summary"
      if [ "$expect" = caught ] && [[ "$result" != caught* ]]; then
        status=1
      fi
      if [[ "$result" == broken* ]]; then
        status=1
      fi
    done
    ;;

  *)
    echo "usage: $0 short|long|negative"
    exit 2
    ;;
esac

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
