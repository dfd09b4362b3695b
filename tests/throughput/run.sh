#!/usr/bin/env bash
# ==============================================================================
# run.sh : output frame spacing at MAX_ITER 1, 2 and 3
# ==============================================================================
#
# tests/throughput/run.sh [-n] [-c CASES]
#
#   -n     reuse the last build
#   -c     take the cases from CASES/iterN instead of generating them
#
# BUILD names the build folder (build/spacing by default) and JOBS the
# compile jobs (2). Exits 1 when a run fails, 2 when the build fails.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

max_iters=(1 2 3)
period_ns=0.833333
build=${BUILD:-build/spacing}
jobs=${JOBS:-2}
rebuild=1
cases=

while getopts "nc:" option; do
  case $option in
    n) rebuild=0 ;;
    c) cases=$OPTARG ;;
    *) sed -n '6,12p' "$0"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 0 ] || { sed -n '6,12p' "$0"; exit 2; }

start=$(date +%s)
mkdir -p "$build"

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

if [ -z "$cases" ]; then
  cases=$build/cases
  rm -rf "$cases"
  if ! python3 tests/throughput/spacing_cases.py "$cases" > "$build/cases.log" 2>&1; then
    cat "$build/cases.log"
    echo "the cases could not be generated"
    exit 1
  fi
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

packages=(rtl/ldpc_pkg.sv rtl/ldpc_code_pkg.sv rtl/ldpc_sched_pkg.sv)
sources=("${packages[@]}")
for file in rtl/*.sv; do
  case " ${packages[*]} " in
    *" $file "*) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(tb/models/*.v tb/ldpc_dec_tb.sv tb/throughput/spacing_probe.sv)

if [ "$rebuild" = 1 ] || [ ! -x "$build/obj/Vspacing_probe" ]; then
  echo "building the probe into $build"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique \
         --top-module spacing_probe -Mdir "$build/obj" -j "$jobs" --build-jobs "$jobs" \
         "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 2
  fi
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run passes when the testbench ends in BENCH PASS, every frame of the
# case leaves with dec_ready never low under dec_valid, and every probe
# line parses.
failed=0
printf "%-8s %6s %11s %11s  %-10s %s\n" max_iter frames spacing_min spacing_max dec_status result
for max_iter in "${max_iters[@]}"; do
  case_dir=$cases/iter$max_iter
  log=$build/iter$max_iter.log
  problem=

  status=0
  "$build/obj/Vspacing_probe" +test=limit "+cases=$case_dir" +ready_high "+period_ns=$period_ns" \
    > "$log" 2>&1 || status=$?

  # frames expected, word 2 of info.hex
  expected=$(sed -n '4s/^\([0-9a-f]\{8\}\)$/\1/p' "$case_dir/limit/info.hex" 2> /dev/null || true)
  if [ -n "$expected" ]; then
    expected=$((16#$expected))
  else
    problem="no frame count in $case_dir/limit/info.hex"
  fi

  frames=0
  cycles=()
  statuses=()
  while read -r line; do
    if [[ $line =~ ^SPACING\ frame\ ([0-9]+)\ cycle\ ([0-9]+)\ status\ ([0-9a-f]{2})$ ]]; then
      frames=$((frames + 1))
      cycles+=("${BASH_REMATCH[2]}")
      statuses+=("${BASH_REMATCH[3]}")
    elif [[ $line =~ ^SPACING\ stalls\ ([0-9]+)$ ]]; then
      stalls=${BASH_REMATCH[1]}
    else
      problem=${problem:-"unparsed line: $line"}
    fi
  done < <(grep '^SPACING' "$log")

  if [ "$status" != 0 ] || ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    problem="no BENCH PASS (exit $status)"
  elif [ -z "${stalls:-}" ]; then
    problem=${problem:-"no stall count"}
  elif [ "$stalls" != 0 ]; then
    problem="dec_ready low under dec_valid in $stalls cycles"
  elif [ -n "$expected" ] && [ "$frames" -lt "$expected" ]; then
    problem="$frames of $expected frames"
  elif [ "$frames" -lt 2 ]; then
    problem=${problem:-"fewer than 2 frames"}
  fi
  unset stalls

  low=-
  high=-
  for ((k = 1; k < ${#cycles[@]}; k++)); do
    spacing=$((cycles[k] - cycles[k - 1]))
    if [ "$low" = - ] || [ "$spacing" -lt "$low" ]; then low=$spacing; fi
    if [ "$high" = - ] || [ "$spacing" -gt "$high" ]; then high=$spacing; fi
  done
  status_list=$(printf "%s\n" "${statuses[@]}" | sort -u | paste -sd, -)

  if [ -z "$problem" ]; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf "%-8s %6s %11s %11s  %-10s %s\n" "$max_iter" "$frames" "$low" "$high" "${status_list:--}" "$result"
  if [ -n "$problem" ]; then
    echo "    $problem, see $log"
    grep -m 3 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log" | sed 's/^/    /' || true
  fi
done
echo "run time $(($(date +%s) - start)) s"

exit "$failed"
