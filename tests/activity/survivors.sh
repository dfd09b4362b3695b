#!/usr/bin/env bash
# ==============================================================================
# survivors.sh : activity check against the power-only mutant survivors
# ==============================================================================
#
# tests/activity/survivors.sh [MUTANT ...]
#
# Each mutant below changes only SRAM selects or clock-gate edges, which the
# sign-off bench cannot see from the ports. It is applied by hand to a copy
# of the work tree's RTL in $BUILD/MUTANT, and the activity runs must fail on
# it. "none" applies no change and must pass, which shows the copy itself is
# sound, and "blank" adds an empty line, which no check can catch. Exits 1
# when a mutant is not caught or "none" fails.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BUILD:-build/activity/survivors}
jobs=${JOBS:-3}
mutants=("$@")
[ ${#mutants[@]} -gt 0 ] || mutants=(12 15 16 95)

# Mutant changes
apply() {
  case $1 in
    none) ;;
    blank) echo >> rtl/sched.sv ;;
    12)  perl -0pi -e 's/(bank_enable\[b\]  = decode_read\[b\] \| decode_write\[b\] \| )fill_write\[b\]/$1((b == 0) ? 1\x27b1 : fill_write[b])/' rtl/bank_xbar.sv ;;
    16)  perl -0pi -e 's/= dump_request \| ~dump_idle \| dump_banks_free/= 1\x27b1 | dump_banks_free/' rtl/ldpc_dec.sv ;;
    15)  sed -E -e 's/^module post_bank/module post_bank_reset_one/' -e 's/(enable_q +)<= 1.b0;/\1<= 1\x27b1;/' \
           rtl/post_bank.sv > rtl/post_bank_reset_one.sv
         if grep -q "enable_q *<= 1'b1;" rtl/post_bank_reset_one.sv; then
           perl -0pi -e 's/post_bank u_post_bank_1 \(/post_bank_reset_one u_post_bank_1 (/' rtl/ldpc_dec.sv
         else
           rm rtl/post_bank_reset_one.sv
         fi ;;
    95)  perl -0pi -e 's/assign bank_active = state == FILL \|\|/assign bank_active = 1\x27b1 ||/' rtl/sched.sv ;;
    *)   echo "unknown mutant: $1"; exit 2 ;;
  esac
}

missed=0
for mutant in "${mutants[@]}"; do
  copy=$build/$mutant
  rm -rf "$copy"
  mkdir -p "$copy"
  tar -c rtl tb tests/activity tests/cases scripts | tar -x -C "$copy"
  (cd "$copy" && apply "$mutant")

  # A change that matched nothing would pass as a survivor caught by nothing
  if [ "$mutant" != none ] && diff -rq rtl "$copy/rtl" >/dev/null; then
    echo "mutant $mutant: change not applied"
    missed=1
    continue
  fi

  if (cd "$copy" && BUILD=build JOBS=$jobs tests/activity/run.sh) > "$copy.log" 2>&1; then
    verdict=passed
  else
    verdict=failed
  fi
  first=$(grep -m1 "ACTIVITY FAIL" "$copy.log" || true)
  if [ "$mutant" = none ]; then
    [ $verdict = passed ] || missed=1
    echo "none: activity runs $verdict"
  else
    [ $verdict = failed ] || missed=1
    echo "mutant $mutant: activity runs $verdict ${first#    }"
  fi
done
exit $missed
