#!/usr/bin/env bash
# ==============================================================================
# run.sh : top-level smoke run in the simulator
# ==============================================================================
# Usage: tests/smoke/run.sh [CASE] [plusargs...], CASE under tests/cases
# (workload by default). Exits non-zero on any mismatch or missing input.

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
case_name=${1:-workload}
case_dir=$root/tests/cases/$case_name
build=${SMOKE_BUILD:-$root/build/smoke}/$case_name

# the clock gate cell comes from the kit unless tb/models holds a model of it
cells=()
if ! grep -qs "^module ICGx2_ASAP7_75t_R" "$root"/tb/models/*.v; then
  cells+=("${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi

for file in "$case_dir/in.hex" "$case_dir/out.hex" "$case_dir/info.hex" "${cells[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

# base package first, then the other packages, then the rest of the RTL
packages=("$root/rtl/ldpc_pkg.sv")
sources=()
for file in "$root"/rtl/*.sv; do
  case $file in
    */ldpc_pkg.sv) ;;
    *_pkg.sv)      packages+=("$file") ;;
    *)             sources+=("$file") ;;
  esac
done

mkdir -p "$build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module ldpc_dec_smoke_tb -Mdir "$build" \
  "${packages[@]}" "${sources[@]}" "$root"/tb/models/*.v "${cells[@]}" \
  "$root/tb/smoke/ldpc_dec_smoke_tb.sv"

"$build/Vldpc_dec_smoke_tb" +case="$case_dir" "${@:2}"
