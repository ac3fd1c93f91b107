#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench/verilator}
cases=${BENCH_CASES:-tests/cases}
# The first clock's period from the design file, as sign-off runs it.
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# RTL FILE LIST
# BENCH_RTL replaces the design's file list, for a stand-in top.
if [[ -n "${BENCH_RTL:-}" ]]; then
  read -r -a rtl <<< "$BENCH_RTL"
elif [[ -f design.json ]]; then
  mapfile -t rtl < <(python3 -c '
import json, os
design = json.load(open("design.json"))
for folder in design.get("inc") or []:
    print("-I" + os.path.expandvars(folder))
for name in design["files"]:
    print(os.path.expandvars(name))
')
else
  rtl=(rtl/*.sv)
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tb/unit/cells/sg13g2_slgcp_1.v
)

# BUILD
mkdir -p "$build"
start=$(date +%s.%N)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL -j 4 --threads 1 \
    --top-module stowage_eq_tb --Mdir "$build" -o stowage_eq_tb \
    "${models[@]}" "${rtl[@]}" tb/stowage_eq_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# RUNS
# The project's cases run as design.json lists them, where one run can play
# several cases, and every case folder must be in a run. Other folders run
# case by case.
runs=()
if [[ "$cases" == tests/cases && -f design.json ]]; then
  listing=$(python3 -c '
import json, os, sys
listed = []
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    names = entry.split("+test=", 1)[1].split()[0]
    listed += names.split(",")
    print(names)
missing = sorted(set(n for n in os.listdir("tests/cases") if os.path.isfile(f"tests/cases/{n}/stim.hex")) - set(listed))
if missing:
    sys.exit("cases in no run of design.json: " + " ".join(missing))
') || { echo "0 passed, 1 failed"; exit 1; }
  mapfile -t runs <<< "$listing"
else
  for folder in "$cases"/*/; do
    [[ -f "$folder/stim.hex" ]] && runs+=("$(basename "$folder")")
  done
fi

rm -rf "$build/logs"
mkdir -p "$build/logs"
passed=0
failed=0
for name in "${runs[@]}"; do
  log=$build/logs/${name//,/+}.log
  args=("+test=$name")
  [[ "$cases" == tests/cases ]] || args+=("+cases=$cases")
  args+=("+period_ns=$period_ns")

  start=$(date +%s.%N)
  status=0
  "$build/stowage_eq_tb" "${args[@]}" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Verilator adds its own lines after $finish, so the verdict is the last line before them.
  verdict_line=$(sed -E '/^- (.*: Verilog \$finish|S i m u l a t i o n)/,$d' "$log" | grep -v '^\s*$' | tail -n 1)
  if [[ $status -eq 0 && "$verdict_line" == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error|%Fatal' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-26s %6.1f s\n' "$verdict" "$name" "$seconds"
  grep -E '^test .*cycles' "$log" | sed 's/^/     /' || true
  if [[ $verdict == FAIL ]]; then
    grep -m 3 -E '^ERROR|%Error|%Fatal' "$log" | sed 's/^/     /' || true
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
