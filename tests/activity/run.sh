#!/usr/bin/env bash
# ==============================================================================
# run.sh : SRAM select and clock-gate activity runs
# ==============================================================================
#
# tests/activity/run.sh [-n] [-p gate|select] [RUN ...]
#
#   RUN    one or more of the runs below; the default list when none is given
#   -n     reuse the last build
#   -p     build with a planted fault of the testbench (ACTIVITY_PLANT_GATE
#          or ACTIVITY_PLANT_SELECT) into $BUILD/plant_gate or plant_select
#
# BUILD names the build folder (build/activity by default) and JOBS the
# compile jobs (3). Exits 1 when a run fails, 2 when the build fails.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

default_runs=(workload iterations limit framing reset)
all_runs=("${default_runs[@]}" dump_wait)
period_ns=0.833333
build=${BUILD:-build/activity}
jobs=${JOBS:-3}
rebuild=1
defines=()

while getopts "np:" option; do
  case $option in
    n) rebuild=0 ;;
    p) case $OPTARG in
         gate)   defines=(+define+ACTIVITY_PLANT_GATE) ;;
         select) defines=(+define+ACTIVITY_PLANT_SELECT) ;;
         *)      echo "unknown plant: $OPTARG"; exit 2 ;;
       esac
       build=$build/plant_$OPTARG ;;
    *) sed -n '6,15p' "$0"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("${default_runs[@]}")
fi
for run in "${runs[@]}"; do
  case " ${all_runs[*]} " in
    *" $run "*) ;;
    *) echo "unknown run: $run (runs: ${all_runs[*]})"; exit 2 ;;
  esac
done

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

packages=(rtl/ldpc_pkg.sv rtl/ldpc_code_pkg.sv rtl/ldpc_sched_pkg.sv)
sources=("${packages[@]}")
for file in rtl/*.sv; do
  case " ${packages[*]} " in
    *" $file "*) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(tb/models/*.v tb/activity/activity_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "missing source: $file"; exit 2; }
done

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

mkdir -p "$build"
if [ "$rebuild" = 1 ] || [ ! -x "$build/obj/Vactivity_tb" ]; then
  echo "building the testbench into $build ${defines[*]}"
  build_start=$(date +%s.%N)
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique \
         --top-module activity_tb -Mdir "$build/obj" -j "$jobs" --build-jobs "$jobs" \
         -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "${defines[@]}" \
         "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 2
  fi
  printf "build %.1f s\n" "$(awk "BEGIN { print $(date +%s.%N) - $build_start }")"
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run passes when its last line of its own, past the simulator's closing
# report, is ACTIVITY PASS and nothing reports a failure.
failed=0
total_start=$(date +%s.%N)
printf "%-12s %-6s %8s\n" run result seconds
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  status=0
  "$build/obj/Vactivity_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(awk "BEGIN { print $(date +%s.%N) - $start }")
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" = 0 ] && [ "$last" = "ACTIVITY PASS" ] &&
     ! grep -q -e 'ACTIVITY FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf "%-12s %-6s %8.2f\n" "$run" "$result" "$seconds"
  grep -h '^checked:' "$log" | sed 's/^/    /' || true
  if [ "$result" = FAIL ]; then
    grep -m 5 -e 'ACTIVITY FAIL' -e '%Error' -e '%Fatal' "$log" | sed 's/^/    /' || true
  fi
done
printf "%-12s %-6s %8.2f\n" total "" "$(awk "BEGIN { print $(date +%s.%N) - $total_start }")"

exit "$failed"
