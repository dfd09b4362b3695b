#!/usr/bin/env bash
# ==============================================================================
# run.sh : build the top-level testbench and run its runs
# ==============================================================================
#
# tests/bench/run.sh [-n] [-s SEED] [RUN ...]
#
#   RUN    one or more of the runs below; all of them when none is given
#   -n     reuse the last build
#   -s     add +seed=SEED to every run
#
# Exits 1 when a run fails, 2 when the build fails.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

all_runs=(workload limit framing lists iterations registers reset_core reset_cfg reset_both scan_reset)
period_ns=0.833333
build=build/bench
rebuild=1
seed_arg=()

while getopts "ns:" option; do
  case $option in
    n) rebuild=0 ;;
    s) seed_arg=("+seed=$OPTARG") ;;
    *) sed -n '6,12p' "$0"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("${all_runs[@]}")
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

# The kit's clock-gate cell is read from the flow's platform at build time.
# Its Verilator-ready model in tb/models comes first and takes precedence.
cell_model=${FLOW_HOME:?FLOW_HOME must name the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_model" ] || { echo "missing cell model: $cell_model"; exit 2; }

packages=(rtl/ldpc_pkg.sv rtl/ldpc_code_pkg.sv rtl/ldpc_sched_pkg.sv)
sources=("${packages[@]}")
for file in rtl/*.sv; do
  case " ${packages[*]} " in
    *" $file "*) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(tb/models/*.v "$cell_model" tb/ldpc_dec_tb.sv)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

mkdir -p "$build"
if [ "$rebuild" = 1 ] || [ ! -x "$build/obj/Vldpc_dec_tb" ]; then
  echo "building the testbench"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique \
         --top-module ldpc_dec_tb -Mdir "$build/obj" -j 2 \
         "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 2
  fi
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run passes when its last line of its own, past the simulator's closing
# report, is BENCH PASS and nothing reports a failure.
failed=0
total_start=$(date +%s.%N)
printf "%-12s %-6s %8s\n" run result seconds
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  status=0
  "$build/obj/Vldpc_dec_tb" "+test=$run" "${seed_arg[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(awk "BEGIN { print $(date +%s.%N) - $start }")
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf "%-12s %-6s %8.2f\n" "$run" "$result" "$seconds"
  if [ "$result" = FAIL ]; then
    grep -m 3 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log" | sed 's/^/    /' || true
  fi
done
printf "%-12s %-6s %8.2f\n" total "" "$(awk "BEGIN { print $(date +%s.%N) - $total_start }")"
case " ${runs[*]} " in
  *" workload "*) grep -h '^FIGURE' "$build/workload.log" | sed 's/^/    /' || true ;;
esac

exit "$failed"
