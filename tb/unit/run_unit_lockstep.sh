#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# A commit in UNIT_LOCKSTEP_REF takes the place of release 1.2's copy in tests/.
reference=${UNIT_LOCKSTEP_REF:-release 1.2}
work=${BUILD_DIR:-$root/build/unit/lockstep}
units="lane weight gain recip recip-sweep shift"
seeds="1 2"
cycles=20000
negative=0

while [ $# -gt 0 ]; do
  case "$1" in
    --units) units=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --negative) negative=1; shift ;;
    *) echo "FAIL: unknown option $1"; exit 2 ;;
  esac
done

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi

unit_files="clock_gate.sv rls_shift_round.sv rls_lane.sv rls_weight_unit.sv rls_gain.sv rls_recip.sv"

# SOURCES
# Release 1.2's units come from its copy in tests/ with every module renamed,
# so that both releases load in one simulation. rls_mult is release 1.2's alone.
sources() {
  local dir=$1
  rm -rf "$dir"
  mkdir -p "$dir/archive" "$dir/ref" "$dir/new" "$dir/logs"
  if [ -n "${UNIT_LOCKSTEP_REF:-}" ]; then
    git archive "$UNIT_LOCKSTEP_REF" rtl | tar -x -C "$dir/archive" || return 1
  else
    mkdir -p "$dir/archive/rtl" && cp tests/release_1_2/rtl/*.sv "$dir/archive/rtl/" || return 1
  fi
  python3 scripts/prefix_modules.py --prefix ref_ "$dir/archive/rtl" "$dir/prefixed" > "$dir/prefix.log" || return 1
  for file in $unit_files rls_mult.sv; do
    cp "$dir/prefixed/$file" "$dir/ref/" || return 1
  done
  for file in $unit_files; do
    cp "rtl/$file" "$dir/new/" || return 1
  done
}

build() {
  local dir=$1
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR --x-assign unique --x-initial unique \
    --timescale 1ns/1ps --top-module unit_lockstep_tb --Mdir "$dir/obj" -o unit_lockstep_tb \
    tb/unit/cells/sg13g2_slgcp_1.v "$dir"/new/*.sv "$dir"/ref/*.sv tb/unit/unit_lockstep_tb.sv \
    > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; return 1; }
}

# One run: sets log, verdict (pass, fail or broken), the failing line and
# seconds. recip-sweep is the reciprocal fed from its sweep of every mantissa.
run() {
  local dir=$1 name=$2 seed=$3 count=$4
  shift 4
  local unit=$name
  local extra=()
  if [ "$name" = recip-sweep ]; then
    unit=recip
    extra=(+sweep_only)
  fi
  log=$dir/logs/${name}_seed$seed$(printf '%s' "$*" | tr -c 'a-z0-9' '_').log
  local start
  start=$(date +%s%N)
  "$dir/obj/unit_lockstep_tb" +unit="$unit" +seed="$seed" +cycles="$count" "${extra[@]}" "$@" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  local rc=$?
  seconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds=$(printf '%d.%d' $((seconds / 1000)) $(((seconds % 1000) / 100)))
  failure=$(grep -m1 '^UNIT LOCKSTEP FAIL' "$log")
  if [ $rc -eq 0 ] && grep -q "^UNIT LOCKSTEP PASS unit $unit seed $seed cycles $count\$" "$log" \
      && ! grep -q '%Error\|%Fatal' "$log"; then
    verdict=pass
  elif [ -n "$failure" ]; then
    verdict=fail
  else
    verdict=broken
    failure="no verdict (exit $rc), see $log"
  fi
}

# LOCKSTEP RUNS
if [ $negative -eq 0 ]; then
  dir=$work/runs
  sources "$dir" || { echo "FAIL: sources of $reference"; exit 1; }
  build "$dir" || { echo "FAIL: build"; exit 1; }

  status=0
  summary=()
  for name in $units; do
    total=0
    elapsed=0
    result=PASS
    for seed in $seeds; do
      run "$dir" "$name" "$seed" "$cycles"
      echo "$name seed $seed: $verdict, $cycles cycles, $seconds s"
      grep -h '^activity\|^rounding\|^q_shift' "$log" | sed 's/^/    /'
      if [ "$verdict" != pass ]; then
        echo "    $failure"
        result=FAIL
        status=1
      fi
      total=$((total + cycles))
      elapsed=$(echo "$elapsed $seconds" | awk '{print $1 + $2}')
    done
    summary+=("$(printf '%-12s %-12s %12d  %-6s %8.1f' "$name" "$seeds" "$total" "$result" "$elapsed")")
  done

  printf '\n%-12s %-12s %12s  %-6s %8s\n' unit seeds cycles result seconds
  printf '%s\n' "${summary[@]}"
  if [ $status -eq 0 ]; then
    echo "PASS"
  else
    echo "FAIL"
  fi
  exit $status
fi

# NEGATIVE TEST
# Each mutant is built from fresh copies, and its units run seed after seed
# until one run reports a mismatch. Products and the change in release 1.2's
# copy must be caught. Survivors are reported. The low bits of part_low never
# reach rm, whatever the mantissa, so that mutant runs over every mantissa and
# is reported. A caught mutant runs again with write data compared only with
# its enable and every shift at least 12 bits right, where a product's last
# bit shows only at a rounding point; that run is reported, not required.
# A flipped last bit of a lone product never moves a right shift of two or
# more bits, because the flip takes an odd value down and an even one up, so
# the gain's products are also changed by adding one.
mutants=${UNIT_LOCKSTEP_MUTANTS:-tb/unit/unit_lockstep_mutants.txt}
negative_seeds=${NEGATIVE_SEEDS:-1 2 3}
negative_cycles=${NEGATIVE_CYCLES:-200000}
sweep_cycles=360000

mapfile -t names < <(grep -v '^#' "$mutants" | cut -d'|' -f2 | awk '!seen[$0]++')
[ ${#names[@]} -gt 0 ] || { echo "FAIL: no mutants in $mutants"; exit 1; }

status=0
report=()
for mutant in "${names[@]}"; do
  dir=$work/negative/$mutant
  echo "== $mutant"
  if ! sources "$dir"; then
    report+=("$mutant: FAIL, sources of $reference")
    status=1
    continue
  fi

  # changes, each of which must change its file
  kind=
  mutant_units=
  changed=1
  while IFS='|' read -r line_kind line_name line_units side file expression; do
    [ "$line_name" = "$mutant" ] || continue
    kind=$line_kind
    mutant_units=$line_units
    if [[ "$file" == *">"* ]]; then
      cp "$dir/$side/${file%%>*}" "$dir/$side/${file##*>}"
      file=${file##*>}
    fi
    cp "$dir/$side/$file" "$dir/$file.orig"
    sed -i "$expression" "$dir/$side/$file"
    if cmp -s "$dir/$side/$file" "$dir/$file.orig"; then
      echo "    $side/$file: $expression changes nothing"
      changed=0
    else
      diff "$dir/$file.orig" "$dir/$side/$file" | grep '^[<>]' | sed 's/^/    /'
    fi
  done < <(grep -v '^#' "$mutants")
  if [ $changed -eq 0 ]; then
    report+=("$mutant: FAIL, a change did not apply")
    status=1
    continue
  fi
  if ! build "$dir"; then
    report+=("$mutant: FAIL, build")
    status=1
    continue
  fi

  for name in $mutant_units; do
    caught=
    if [ "$kind" = unobservable ]; then
      run "$dir" "$name" 1 $sweep_cycles +sweep_only
      [ "$verdict" = fail ] && caught="seed 1: ${failure#UNIT LOCKSTEP FAIL }"
      [ "$verdict" = broken ] && caught=broken
      if [ "$verdict" = pass ] && ! grep -q 'mantissas 32769 of 32769' "$log"; then
        caught=broken
        failure="the sweep missed a mantissa, see $log"
      fi
    else
      for seed in $negative_seeds; do
        run "$dir" "$name" "$seed" "$negative_cycles"
        if [ "$verdict" = fail ]; then
          caught="seed $seed: ${failure#UNIT LOCKSTEP FAIL }"
          narrow=(+qualified)
          [ "$name" = recip ] || narrow+=(+min_shift=12)
          run "$dir" "$name" "$seed" "$negative_cycles" "${narrow[@]}"
          if [ "$verdict" = fail ]; then
            caught="$caught; with ${narrow[*]}: ${failure#UNIT LOCKSTEP FAIL unit $name seed $seed }"
          elif [ "$verdict" = pass ]; then
            caught="$caught; with ${narrow[*]}: not caught"
          else
            caught="$caught; with ${narrow[*]}: run broken, see $log"
          fi
          break
        fi
        if [ "$verdict" = broken ]; then
          caught=broken
          break
        fi
      done
    fi

    case "$kind:$caught" in
      *:broken)
        line="$mutant ($name): FAIL, run broken: $failure"
        status=1 ;;
      unobservable:)
        line="$mutant ($name): not caught over every mantissa ($sweep_cycles cycles), as expected" ;;
      unobservable:*)
        line="$mutant ($name): caught, $caught" ;;
      survivor:)
        line="$mutant ($name): not caught in seeds $negative_seeds of $negative_cycles cycles" ;;
      *:)
        line="$mutant ($name): FAIL, not caught in seeds $negative_seeds of $negative_cycles cycles"
        status=1 ;;
      *)
        line="$mutant ($name): caught, $caught" ;;
    esac
    echo "    $line"
    report+=("$line")
  done
done

echo
printf '%s\n' "${report[@]}"
if [ $status -eq 0 ]; then
  echo "negative test PASS: every product and reference mutant caught"
else
  echo "negative test FAIL"
fi
exit $status
