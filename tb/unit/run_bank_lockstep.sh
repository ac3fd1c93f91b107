#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BANK_LOCKSTEP_DIR:-$root/build/bank_lockstep}
jobs=${BANK_LOCKSTEP_JOBS:-2}
build_jobs=${BANK_LOCKSTEP_BUILD_JOBS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mode=${1:-short}

# RUN LISTS
# Words of the bank under test: 12 taps, and 13, the most that the 64x64
# macro holds.
words_list=${WORDS_LIST:-48 57}
short_cycles=${SHORT_CYCLES:-1000000}
long_seeds=${LONG_SEEDS:-1 2 3 4 5 6 7 8}
long_cycles=${LONG_CYCLES:-5000000}
negative_seeds=${NEGATIVE_SEEDS:-1 2 3 4}
negative_cycles=${NEGATIVE_CYCLES:-200000}

# Each change of the negative test, applied to a copy of rtl/ and run at 48
# words: name, file and sed expression. Every one must be caught. A change
# that permutes the addresses of reads and writes alike can't be seen at
# the ports, so the address changes alias two words or touch reads alone.
mutants=(
  "address_bit1_from_bit0|sram_64x64.sv|s/\.A_ADDR      (addr),/.A_ADDR      ({addr[5:2], addr[0], addr[0]}),/"
  "read_address_bit0_inverted|pmatrix_bank.sv|s/: rd_addr\[5:0\]),/: {rd_addr[5:1], ~rd_addr[0]}),/"
  "write_data_bit17_flipped|sram_64x64.sv|s/\.A_DIN       (wdata),/.A_DIN       (wdata ^ 64'h0000_0000_0002_0000),/"
  "read_data_from_bit48|pmatrix_bank.sv|s/assign rdata = rdata_word\[47:0\];/assign rdata = rdata_word[48:1];/"
)
if [ -n "${BANK_EXTRA_MUTANT:-}" ]; then
  mutants+=("$BANK_EXTRA_MUTANT")
fi

models=(
  "$here/cells/sg13g2_slgcp_1.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
bank_files=(clock_gate.sv sram_64x64.sv sram_256x48.sv pmatrix_bank.sv)

mkdir -p "$build"

# REFERENCE SOURCES
# Release 1.4 left the bank and its 256x48 wrapper as release 1.2 had them,
# so the copy kept in tests/ is the reference.
reference_sources() {
  local file
  rm -rf "$build/ref"
  mkdir -p "$build/ref/archive"
  for file in clock_gate.sv sram_256x48.sv pmatrix_bank.sv; do
    cp "$root/tests/release_1_2/rtl/$file" "$build/ref/archive/" || return 1
  done
  python3 "$root/scripts/prefix_modules.py" --prefix ref_ "$build/ref/archive" "$build/ref/rtl" \
    > "$build/ref/prefix.log" || return 1
}

# BUILD
# build NAME WORDS RTL_DIR: both banks and the bench in build/NAME. The
# bank's elaboration check is a user error, which -Wno-fatal alone would
# let through.
build() {
  local name=$1 words=$2 rtl=$3
  local work=$build/$name
  local file sources=()
  for file in "${bank_files[@]}"; do
    sources+=("$rtl/$file")
  done
  rm -rf "$work/obj"
  mkdir -p "$work"
  verilator --binary --timing --timescale 1ns/1ps -j "$build_jobs" -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR \
    -DFUNCTIONAL --x-initial unique --top-module bank_lockstep_tb -GWORDS="$words" --Mdir "$work/obj" -o bank_lockstep_tb \
    "${models[@]}" "$here/macro_probe.sv" "${sources[@]}" "$build"/ref/rtl/*.sv \
    "$here/bank_lockstep_tb.sv" > "$work/build.log" 2>&1
}

# RUN
# run NAME SEED CYCLES: one run from a random start state, its log in
# build/NAME/seed_SEED.log ending with the exit code and seconds.
run() {
  local name=$1 seed=$2 cycles=$3
  local log=$build/$name/seed_$seed.log
  local start status
  start=$(date +%s.%N)
  "$build/$name/obj/bank_lockstep_tb" +seed="$seed" +cycles="$cycles" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  echo "exit $status seconds $(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")" >> "$log"
}

# verdict LOG: PASS, CAUGHT (a mismatch and a failing exit) or BROKEN
verdict() {
  local log=$1
  if grep -q '^BANK LOCKSTEP PASS' "$log" && grep -q '^exit 0 ' "$log" && ! grep -q '%Error\|%Fatal' "$log"; then
    echo PASS
  elif grep -q '^BANK LOCKSTEP FAIL .* mismatches from cycle' "$log" && ! grep -q '^exit 0 ' "$log"; then
    echo CAUGHT
  else
    echo BROKEN
  fi
}

summary_header() {
  printf '%-6s %-5s %-9s %-9s %-9s %-9s %-7s %-9s %-22s %s\n' words seed cycles reads writes compared resets macro \
    result seconds
}

summary_row() {
  local words=$1 seed=$2 log=$3
  local cycles reads writes compared resets macro seconds result
  cycles=$(sed -n 's/^BANK LOCKSTEP [A-Z]* words [0-9]* seed [0-9]* cycles \([0-9]*\).*/\1/p' "$log")
  reads=$(sed -n 's/^activity reads \([0-9]*\) writes.*/\1/p' "$log")
  writes=$(sed -n 's/^activity reads [0-9]* writes \([0-9]*\).*/\1/p' "$log")
  compared=$(sed -n 's/^activity .* compared reads \([0-9]*\).*/\1/p' "$log")
  resets=$(sed -n 's/^activity resets \([0-9]*\) .*/\1/p' "$log")
  macro=$(sed -n 's/^macros rtl\/ \([^,]*\),.*/\1/p' "$log")
  seconds=$(sed -n 's/^exit [0-9]* seconds //p' "$log")
  result=$(verdict "$log")
  [ "$result" = CAUGHT ] && result="FAIL at cycle $(sed -n 's/.*mismatches from cycle \([0-9]*\).*/\1/p' "$log")"
  printf '%-6s %-5s %-9s %-9s %-9s %-9s %-7s %-9s %-22s %s\n' "$words" "$seed" "${cycles:--}" "${reads:--}" \
    "${writes:--}" "${compared:--}" "${resets:--}" "${macro:--}" "$result" "${seconds:--}"
}

# The runs of a list, at most $jobs at a time, each as WORDS:SEED.
run_list() {
  local cycles=$1
  shift
  local item
  for item in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run "w${item%%:*}" "${item##*:}" "$cycles" &
  done
  wait
}

# ELABORATION CHECK
# expect_stop NAME MESSAGE LOG COMMAND...: the command must fail, and LOG
# must hold the bank's own message rather than any other error.
expect_stop() {
  local name=$1 message=$2 log=$3
  shift 3
  if "$@" > "$build/$name.out" 2>&1; then
    echo "$name: built, but the elaboration check must stop it" | tee -a "$summary"
    status=1
  elif grep -q "USERERROR.*$message" "$log"; then
    echo "$name: stopped, $(grep -m 1 -o "USERERROR.*$message.*" "$log")" | tee -a "$summary"
  else
    echo "$name: failed without the expected message, see $log" | tee -a "$summary"
    grep -m 3 '%Error' "$log" | sed 's/^/    /'
    status=1
  fi
}

status=0
reference_sources || { echo "reference sources could not be prepared"; exit 1; }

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
    for words in $words_list; do
      if ! build "w$words" "$words" "$root/rtl"; then
        tail -20 "$build/w$words/build.log"
        echo "w$words: build failed"
        status=1
        continue
      fi
      for seed in $seeds; do
        list+=("$words:$seed")
      done
    done
    total_start=$(date +%s)
    run_list "$cycles" "${list[@]}"
    summary=$build/${mode}_summary.txt
    {
      echo "bank lockstep, release 1.4 against rtl/ ($(git -C "$root" rev-parse --short HEAD)$(git -C "$root" diff --quiet HEAD -- rtl || echo ', modified')), $mode runs"
      summary_header
      for item in "${list[@]}"; do
        summary_row "${item%%:*}" "${item##*:}" "$build/w${item%%:*}/seed_${item##*:}.log"
      done
      echo "wall time $(( $(date +%s) - total_start )) s for the runs, $jobs at a time"
    } > "$summary"
    cat "$summary"
    for item in "${list[@]}"; do
      log=$build/w${item%%:*}/seed_${item##*:}.log
      if [ "$(verdict "$log")" != PASS ]; then
        grep -h '^MISMATCH\|^BANK LOCKSTEP\|%Error\|%Fatal' "$log" | head -5
        status=1
      fi
    done
    ;;

  negative)
    summary=$build/negative_summary.txt
    : > "$summary"

    # CHANGED COPIES
    index=0
    for spec in "${mutants[@]}"; do
      IFS='|' read -r name file expression <<< "$spec"
      index=$((index + 1))
      label="m${index}_$name"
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
      if ! build "$label" 48 "$work/rtl"; then
        tail -20 "$work/build.log"
        echo "$label: build failed" | tee -a "$summary"
        status=1
        continue
      fi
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
      [ -n "$result" ] || result="not caught in seeds $negative_seeds, $negative_cycles cycles each"
      echo "$label ($file): $result" | tee -a "$summary"
      [[ "$result" == caught* ]] || status=1
    done

    # ELABORATION LIMIT
    # 256 words must build and pass, 257 must stop with the bank's message,
    # and so must the engine at 28 taps (262 words), where 26 taps lints.
    if build w256 256 "$root/rtl"; then
      run w256 1 "$negative_cycles"
      echo "w256: builds, seed 1 $(verdict "$build/w256/seed_1.log")" | tee -a "$summary"
      [ "$(verdict "$build/w256/seed_1.log")" = PASS ] || status=1
    else
      echo "w256: build failed, see $build/w256/build.log" | tee -a "$summary"
      status=1
    fi
    expect_stop w257 "257 words" "$build/w257/build.log" build w257 257 "$root/rtl"

    engine=(
      "${models[@]}" "$root/rtl/clock_gate.sv" "$root/rtl/sram_64x64.sv" "$root/rtl/sram_256x48.sv"
      "$root/rtl/pmatrix_bank.sv" "$root"/rtl/rls_*.sv
    )
    engine_lint=(verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR -DFUNCTIONAL --top-module rls_engine)
    if "${engine_lint[@]}" -GTAPS=26 "${engine[@]}" > "$build/engine_t26.log" 2>&1; then
      echo "engine_t26: elaborates" | tee -a "$summary"
    else
      echo "engine_t26: does not elaborate, see $build/engine_t26.log" | tee -a "$summary"
      status=1
    fi
    expect_stop engine_t28 "262 words" "$build/engine_t28.out" "${engine_lint[@]}" -GTAPS=28 "${engine[@]}"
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
