#!/usr/bin/env bash
# ==============================================================================
# run.sh : SRAM select and clock-gate activity runs
# ==============================================================================
#
# tests/activity/run.sh [-n] [-p PLANT] [RUN ...]
#
#   RUN    one or more of the runs below; the default list when none is given
#   -n     reuse the last build
#   -p     build with a planted fault of the testbench into $BUILD/plant_PLANT,
#          one of gate, select, network, soft, banks or idle
#
# BUILD names the build folder (build/activity by default) and JOBS the
# compile jobs (3). Exits 1 when a run fails or the clock table is stale,
# 2 when the build fails.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

default_runs=(workload iterations limit framing reset dump_wait)
all_runs=("${default_runs[@]}")
period_ns=0.833333
build=${BUILD:-build/activity}
jobs=${JOBS:-3}
rebuild=1
defines=()

while getopts "np:" option; do
  case $option in
    n) rebuild=0 ;;
    p) case $OPTARG in
         gate|select|network|soft|banks|idle)
           defines=(+define+ACTIVITY_PLANT_${OPTARG^^}) ;;
         *) echo "unknown plant: $OPTARG"; exit 2 ;;
       esac
       build=$build/plant_$OPTARG ;;
    *) sed -n '6,16p' "$0"; exit 2 ;;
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
# Clock table
# ------------------------------------------------------------------------------

# A stale table fails the check but the runs go on, so that the testbench
# reports the clocks that differ.
mkdir -p "$build"
clock_table=tests/cases/activity/clock_bits.txt
table_status=0
python3 scripts/clock_bits.py --check "$clock_table" --work "$build/clock_bits" \
  > "$build/clock_bits.log" 2>&1 || table_status=$?
case $table_status in
  0) table_stale=0 ;;
  1) cat "$build/clock_bits.log"
     echo "clock table FAIL: $clock_table does not match the RTL (scripts/clock_bits.py --out $clock_table)"
     table_stale=1 ;;
  *) cat "$build/clock_bits.log"
     echo "the RTL could not be elaborated for the clock table"
     exit 2 ;;
esac

# The window gates of the check-node unit are probed only where the RTL has them
unit_gates=1
for gate in u_gate_unit u_gate_history u_gate_list u_gate_stream u_gate_message u_gate_update u_gate_group \
            'g_gate_network\[7\].u_gate_network'; do
  grep -q "^g_cnu\[0\]\.u_cnu\.$gate\.gated_clk " "$clock_table" || unit_gates=0
done
[ "$unit_gates" = 1 ] || defines+=(+define+ACTIVITY_NO_WINDOW_GATES)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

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
  "$build/obj/Vactivity_tb" "+test=$run" "+period_ns=$period_ns" "+clocks=$clock_table" > "$log" 2>&1 || status=$?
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
    # first failure of each kind
    grep -e 'ACTIVITY FAIL' -e '%Error' -e '%Fatal' "$log" |
      awk '{ kind = $0; sub(/^ACTIVITY FAIL at core cycle [0-9]+: /, "", kind); gsub(/[0-9]+/, "#", kind)
             if (!(kind in seen)) { seen[kind] = 1; print "    " $0; if (++shown == 12) exit } }' || true
  fi
done
printf "%-12s %-6s %8.2f\n" total "" "$(awk "BEGIN { print $(date +%s.%N) - $total_start }")"

[ "$table_stale" = 0 ] || failed=1
exit "$failed"
