#!/usr/bin/env bash
# ==============================================================================
# eco_confirm.sh : a patched netlist against the release RTL in eqcheck
# ==============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."
source tools/eq_common.sh

netlist=""
work=""
stages=""
wall=1800
threads=4

usage="usage: tools/eco_confirm.sh --work DIR --stages DIR [--wall SECONDS] [--threads N] NETLIST"
read_options "$usage" "work stages wall threads" "$@"

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

require_tools gatesyn eqcheck tclsh python3 timeout
[[ -n $netlist && -n $work && -n $stages ]] || fail "($usage)"
check_inputs

read_inputs
mapfile -t macros < <(read_design design.json macros)
require_files "${rtl_files[@]}" "${libraries[@]}"

# ------------------------------------------------------------------------------
# Work folder and inputs
# ------------------------------------------------------------------------------

mkdir -p "$work"
work=$(realpath "$work")
clear_work

prepare_inputs
cp -r "$stages_path" "$work/inputs/stages"
count_macros

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

write_job 64
run_proof
echo "$elapsed" > "$work/elapsed"
judge_proof

verdict_line="$script: PASS $netlist equals the RTL (${elapsed} s)"
