# ==============================================================================
# eq_common.sh : shared steps of the eqcheck scripts
# ==============================================================================

# Sourced from the top of the repository after set -euo pipefail. The
# verdict must stay the last line printed, since the ECO patch script
# reads it from there.

script=${0##*/}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict_line=""

finish() {
    local status=$?
    if [[ -z $verdict_line ]]; then
        verdict_line="$script: FAIL (the script stopped early, status $status)"
        [[ $status -eq 0 ]] && status=1
    fi
    echo "$verdict_line"
    exit "$status"
}
trap finish EXIT

fail() {
    verdict_line="$script: FAIL $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Options and inputs
# ------------------------------------------------------------------------------

# An option --name VALUE sets the variable name, which must be listed in
# names. A bare word is the netlist.
read_options() {
    local usage=$1 names=" $2 "
    shift 2
    while [[ $# -gt 0 ]]; do
        case $1 in
            -*) [[ $names == *" ${1#--} "* ]] || fail "(unknown option $1; $usage)"
                printf -v "${1#--}" '%s' "$2"
                shift 2 ;;
            *)  netlist=$1; shift ;;
        esac
    done
}

require_tools() {
    local tool
    for tool in "$@"; do
        command -v "$tool" > /dev/null || fail "(missing tool $tool)"
    done
}

require_files() {
    local file
    for file in "$@"; do
        [[ -s $file ]] || fail "(missing input $file)"
    done
}

# $1: advice added to the message of missing stages
check_inputs() {
    [[ $wall =~ ^[0-9]+$ && $threads =~ ^[0-9]+$ ]] || fail "(--wall and --threads take whole numbers)"
    [[ -s $netlist ]] || fail "(missing netlist $netlist)"
    [[ -s $stages/hints.lec ]] || fail "(missing synthesis stages $stages${1:-})"
    [[ -n ${FLOW_HOME:-} ]] || fail "(FLOW_HOME is not set, so the libraries are unknown)"
}

# ------------------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------------------

read_design() {
    python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
key = sys.argv[2]
value = design[key]
if key == "clocks":
    value = [clock["port"] for clock in value]
print("\n".join(value) if isinstance(value, list) else value)' "$1" "$2"
}

read_inputs() {
    top=$(read_design design.json top)
    mapfile -t rtl_files < <(read_design design.json files)
    mapfile -t clocks < <(read_design design.json clocks)
    mapfile -t libraries < <(tclsh <<'EOF'
source flow/settings.tcl
puts [join [concat [layout_libraries slow] $macro_libraries] \n]
EOF
)
    scan_enable=$(tclsh <<< 'source flow/settings.tcl; puts $scan_en_port')

    [[ ${#rtl_files[@]} -gt 0 && ${#clocks[@]} -gt 0 && ${#libraries[@]} -gt 0 ]] \
        || fail "(no RTL files, clocks or libraries found)"
}

quote_list() {
    local items=() item
    for item in "$@"; do
        items+=("'$item'")
    done
    (IFS=','; echo "[${items[*]}]")
}

# ------------------------------------------------------------------------------
# Netlist against the RTL
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
clear_work() {
    netlist_path=$(realpath "$netlist")
    stages_path=$(realpath "$stages")
    [[ $netlist_path != "$work"/* && $stages_path != "$work"/* ]] \
        || fail "(inputs may not lie in the work folder $work, which is cleared)"
    rm -rf "$work"
    mkdir -p "$work/inputs"
    echo "$script: $netlist against the RTL in $work"
}

prepare_inputs() {
    local scan_outputs=scan_out file library_options=()

    # Reference
    for file in "${libraries[@]}"; do
        library_options+=(--lib "$file")
    done
    gatesyn ref --top "$top" "${library_options[@]}" --remove-port "$scan_outputs" \
        --threads "$threads" --findings "$work/inputs/reference.findings" \
        -o "$work/inputs/reference.v" "${rtl_files[@]}" > "$work/reference.log" 2>&1 \
        || fail "(the reference was not written, see $work/reference.log)"
    [[ -s $work/inputs/reference.v && -f $work/inputs/reference.v.boxes ]] \
        || fail "(the reference is incomplete, see $work/reference.log)"

    # The scan outputs become internal wires, since the RTL ties them off, and
    # cells without connections (fill, decap, taps) have no Liberty view.
    python3 - "$netlist_path" "$work/inputs/netlist.v" "$scan_outputs" <<'EOF' \
        || fail "(the netlist copy could not be made)"
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");") + 2
header, body = text[:header_end], text[header_end:]
header, in_list = re.subn(r",\s*" + port + r"(?=[\s,)])", "", header, count=1)
if in_list == 0:
    header, in_list = re.subn(r"(?<=[(\s])" + port + r"\s*,\s*", "", header, count=1)
body, declared = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + port + r"\s*;",
                         r"wire\1 " + port + ";", body, count=1)
body, unconnected = re.subn(r"^\s*[A-Za-z_]\w*\s+\\?\S+\s*\(\s*\)\s*;[ \t]*\n", "", body, flags=re.M)
if in_list != 1 or declared != 1:
    sys.exit(f"port {port} not found in the module header and declarations")
open(target, "w").write(header + body)
print(f"netlist copy: {port} made internal, {unconnected} cells without connections left out")
EOF
}

count_macros() {
    local macro_pattern
    macro_pattern=$(IFS='|'; echo "${macros[*]}")
    macro_count=$(grep -cE "^\s*($macro_pattern)\s" "$work/inputs/netlist.v" || true)
    [[ $macro_count -gt 0 ]] || fail "(no macro instances found in $netlist)"
}

# Several clocks need control_rule off, so glitches on clocks and resets and
# the clock domain crossings are not checked here. The RTL's reads past the
# end of a table are x, which golden_x: dont_care lets take any value.
# $1: how many differences the report may list (eqcheck's default if empty)
write_job() {
    local limit_line=""
    [[ -z ${1:-} ]] || limit_line="max_reported_differences: $1"$'\n'
    cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote_list "${libraries[@]}")
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(quote_list "${clocks[@]}")
constants: {$scan_enable: 0}
control_rule: off
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $wall
${limit_line}report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
}

run_proof() {
    local start=$SECONDS
    proof_status=0
    (cd "$work" && timeout --kill-after=30 $((wall + 120)) eqcheck --config job.yaml) \
        > "$work/eqcheck.out" 2>&1 || proof_status=$?
    elapsed=$((SECONDS - start))
}

# A pass counts only if the report agrees and assumes nothing beyond the job.
judge_proof() {
    grep -h 'Verdict:' "$work/eqcheck.out" | sed 's/^.*Verdict: /eqcheck: /' | cut -c1-400 || true

    case $proof_status in
        0)   ;;
        1)   fail "$netlist differs from the RTL (exit 1, ${elapsed} s, see $work/eqcheck.out)" ;;
        2)   if grep -q 'budget-exhausted' "$work/eqcheck.out"; then
                 fail "$netlist ran out of its ${wall} s budget (exit 2, see $work/eqcheck.out)"
             fi
             fail "$netlist is undecided (exit 2, ${elapsed} s, see $work/eqcheck.out)" ;;
        124|137) fail "$netlist timed out after ${elapsed} s" ;;
        *)   fail "eqcheck could not check $netlist (exit $proof_status, ${elapsed} s, see $work/eqcheck.out)" ;;
    esac

    python3 - "$work/report.json" "$scan_enable" "$macro_count" <<'EOF' \
        || fail "$netlist: the report does not confirm the proof (see $work/report.json)"
import json
import sys

report_path, scan_enable, macro_count = sys.argv[1:4]
report = json.load(open(report_path))
expected = {
    f"inputs held at constants: {scan_enable}=0",
    "the golden powers up in whatever state serves",
    "golden_x: dont_care (an x in the golden may be any value)",
    "control_rule: off (glitches on clocks and resets are not looked for)",
    f"boxes, compared at their pins alone: {macro_count}",
}
problems = []
if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0 or report.get("end") != "pass":
    problems.append(f"verdict {report.get('verdict')}, end {report.get('end')}")
unexpected = set(report.get("assumes", [])) - expected
if unexpected:
    problems.append("unexpected assumptions: " + "; ".join(sorted(unexpected)))
if f"boxes, compared at their pins alone: {macro_count}" not in report.get("assumes", []):
    problems.append(f"the boxes compared are not the {macro_count} macros")
comparison = report.get("comparison", {})
if comparison.get("compare_points_compared", 0) == 0:
    problems.append("no compare points were compared")
if comparison.get("differences_found") != 0:
    problems.append(f"{comparison.get('differences_found')} differences listed")
for problem in problems:
    print("report:", problem)
sys.exit(1 if problems else 0)
EOF
}
