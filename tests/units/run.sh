#!/usr/bin/env bash
# ==============================================================================
# run.sh : builds and runs the check-node unit testbenches
# ==============================================================================
#
# tests/units/run.sh [BENCH..]     BENCH is ecn, post_lane, cn_lane or cnu
#
# Every bench is built with Verilator into $BUILD (build/cnu/units unless
# set) and run from the repository root. The script exits non-zero when a
# bench does not build, does not end with BENCH PASS, or is missing.

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/cnu/units}
JOBS=${JOBS:-3}

cd "$ROOT"
mkdir -p "$BUILD"

PACKAGES="rtl/ldpc_pkg.sv rtl/ldpc_code_pkg.sv"
GATE="rtl/clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.v"
LANE_RTL="rtl/ecn.sv rtl/cn_lane.sv rtl/post_lane.sv rtl/list_insert.sv rtl/delay_line.sv"

sources() {
  case $1 in
    ecn)       echo "$PACKAGES rtl/ecn.sv" ;;
    post_lane) echo "$PACKAGES rtl/post_lane.sv rtl/list_insert.sv $GATE" ;;
    cn_lane)   echo "$PACKAGES rtl/cn_lane.sv rtl/list_insert.sv $GATE" ;;
    cnu)       echo "$PACKAGES $LANE_RTL rtl/cnu.sv $GATE" ;;
    *)         return 1 ;;
  esac
}

if [ $# -gt 0 ]; then
  BENCHES="$*"
else
  BENCHES="ecn post_lane cn_lane cnu"
fi

status=0
for bench in $BENCHES; do
  if ! files=$(sources "$bench"); then
    echo "run.sh: unknown bench $bench"
    status=1
    continue
  fi
  for file in $files tb/units/${bench}_tb.sv; do
    if [ ! -f "$file" ]; then
      echo "run.sh: $bench: missing $file"
      status=1
      continue 2
    fi
  done

  dir="$BUILD/$bench"
  log="$BUILD/$bench.log"
  echo "== $bench"
  if ! verilator --binary --timing --timescale 1ps/1fs -Wall -Wno-fatal -Wno-UNUSEDPARAM \
        -j "$JOBS" --build-jobs "$JOBS" -Mdir "$dir" --top-module "${bench}_tb" \
        $files "tb/units/${bench}_tb.sv" > "$BUILD/$bench.build.log" 2>&1; then
    tail -20 "$BUILD/$bench.build.log"
    echo "run.sh: $bench: build failed"
    status=1
    continue
  fi
  verilator --lint-only --timing --timescale 1ps/1fs -Wall -Wno-fatal -Wno-UNUSEDPARAM \
    --top-module "${bench}_tb" $files "tb/units/${bench}_tb.sv" > "$BUILD/$bench.lint.log" 2>&1
  echo "run.sh: $bench: lint warnings: $(grep -c '^%Warning' "$BUILD/$bench.lint.log")"

  "$dir/V${bench}_tb" +verilator+quiet > "$log" 2>&1
  code=$?
  # Lines that begin with "- " are the simulator's own, after $finish.
  grep -v '^- ' "$log" | tail -2
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "run.sh: $bench: failed (exit $code)"
    status=1
  fi
done

exit $status
