#!/usr/bin/env bash
# ==============================================================================
# eqcheck.sh : equivalence of a netlist of ldpc_dec with the RTL
# ==============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."
source tools/eq_common.sh

netlist=build/flow/final/ldpc_dec.v
stages=build/flow/synth/stages
wall=1800
threads=4

usage="usage: tools/eqcheck.sh [--stages DIR] [--wall SECONDS] [--threads N] [NETLIST]"
read_options "$usage" "stages wall threads" "$@"

# Tools and inputs

require_tools gatesyn eqcheck tclsh python3 timeout
check_inputs ": run make synth"

# Design and libraries

read_inputs
mapfile -t macros < <(read_design design.json macros)
require_files "${rtl_files[@]}" "${libraries[@]}"

# Work folder

work=$(realpath build)/eqcheck/$(basename "$(dirname "$(realpath "$netlist")")")
clear_work

# Reference and netlist copy

prepare_inputs
cp -rl "$stages_path" "$work/inputs/stages" 2> /dev/null || cp -r "$stages_path" "$work/inputs/stages"
count_macros

# Job and proof

write_job
run_proof
judge_proof

verdict_line="$script: PASS $netlist equals the RTL (${elapsed} s)"
