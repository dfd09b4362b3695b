#!/usr/bin/env bash
# ==============================================================================
# run_cfg.sh : lint, build and run the register port unit testbench
# ==============================================================================

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
build=${BUILD_DIR:-$root/build/cfg}
seeds=${SEEDS:-"1 2 3 4 5 6"}

rtl=(
  "$root/rtl/sync_2ff.sv"
  "$root/rtl/reset_sync.sv"
  "$root/tb/models/AO22x1_ASAP7_75t_L.v"
  "$root/rtl/cfg_if.sv"
  "$root/rtl/cfg_cdc.sv"
  "$root/rtl/regs.sv"
)

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$build"

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

for top in cfg_if cfg_cdc regs reset_sync; do
  if ! verilator --lint-only -Wall --top-module "$top" "${rtl[@]}" > "$build/lint_$top.log" 2>&1; then
    cat "$build/lint_$top.log"
    echo "lint of $top failed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

if ! verilator --binary --timing -j 2 -Wno-fatal --top-module cfg_tb -Mdir "$build/obj" \
     "$root/tb/units/cfg_tb.sv" "${rtl[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Verilator adds lines starting with "- " after $finish, so the verdict is
# the last line before them.
passed=0
failed=0
for seed in $seeds; do
  log=$build/run_seed$seed.log
  status=0
  timeout 120 "$build/obj/Vcfg_tb" "+verilator+seed+$seed" > "$log" 2>&1 || status=$?
  verdict=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [[ $status -eq 0 && $verdict == "BENCH PASS" ]]; then
    passed=$((passed + 1))
    echo "seed $seed: pass ($(grep '^access time' "$log"))"
  else
    failed=$((failed + 1))
    echo "seed $seed: fail, exit $status, last line: $verdict"
    grep -m 10 'ERROR' "$log" || true
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
