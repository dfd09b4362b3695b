#!/usr/bin/env bash
# ==============================================================================
# eq_release.sh : release 1.2 RTL against the gated RTL, gates open
# ==============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."
source tools/eq_common.sh

release=7c2cc84
netlist=build/flow/synth/ldpc_dec.v
stages=build/flow/synth/stages
work=$(realpath build)/eq_release
wall=1500
threads=4
judge_only=0

while [[ $# -gt 0 ]]; do
    case $1 in
        --wall)    wall=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --work)    work=$2; shift 2 ;;
        --judge)   judge_only=1; shift ;;
        *)         fail "(unknown option $1; usage: tools/eq_release.sh [--wall SECONDS] [--threads N] [--work DIR] [--judge])" ;;
    esac
done

require_tools gatesyn eqcheck git tclsh python3 timeout
[[ $wall =~ ^[0-9]+$ && $threads =~ ^[0-9]+$ && $threads -ge 2 ]] \
    || fail "(--wall takes whole seconds and --threads a whole number of 2 or more)"

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the jobs run in the real folder with their inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")

# ------------------------------------------------------------------------------
# Points allowed to differ
# ------------------------------------------------------------------------------

# Chip enables of the soft-input and posterior macros, cut in the third job
cut_instances=(
    u_llr_in.u_soft_ram_0.u_macro
    u_llr_in.u_soft_ram_1.u_macro
    u_llr_in.u_soft_ram_2.u_macro
    u_llr_in.u_soft_ram_3.u_macro
    u_post_bank_0.u_ram_lo.u_macro
    u_post_bank_0.u_ram_hi.u_macro
    u_post_bank_1.u_ram_lo.u_macro
    u_post_bank_1.u_ram_hi.u_macro
    u_post_bank_2.u_ram_lo.u_macro
    u_post_bank_2.u_ram_hi.u_macro
    u_post_bank_3.u_ram_lo.u_macro
    u_post_bank_3.u_ram_hi.u_macro
)
cut_pin=ce_in

# ------------------------------------------------------------------------------
# Design, libraries and inputs
# ------------------------------------------------------------------------------

read_inputs

run_job() {
    local name=$1 status=0
    (cd "$work" && timeout --kill-after=30 $((wall + 180)) \
        eqcheck --config "$name.yaml") > "$work/$name.out" 2>&1 || status=$?
    echo "$status" > "$work/$name.status"
}

if [[ $judge_only -eq 0 ]]; then
    require_files "${rtl_files[@]}" "${libraries[@]}"
    [[ -s $netlist && -s $stages/hints.lec && -s $(dirname "$netlist")/run.json ]] \
        || fail "(missing synthesis of the RTL in $(dirname "$netlist"): run make synth)"

    # The netlist stands in for the gated RTL, so it has to be of this RTL.
    python3 - "$(dirname "$netlist")/run.json" "${rtl_files[@]}" <<'EOF' \
        || fail "(the netlist $netlist is not of the RTL in the tree: run make synth)"
import hashlib
import json
import sys

record = json.load(open(sys.argv[1]))
read = {entry["path"]: entry["sha256"] for entry in record["inputs"] if entry["role"] == "rtl"}
stale = [path for path in sys.argv[2:]
         if read.get(path) != hashlib.sha256(open(path, "rb").read()).hexdigest()]
for path in stale:
    print("not the synthesized text:", path)
sys.exit(1 if stale or record.get("end") != "pass" else 0)
EOF

    rm -rf "$work"
    mkdir -p "$work/inputs" "$work/release"
    echo "eq_release.sh: release $release against the RTL in the tree, in $work"

    # ------------------------------------------------------------------------------
    # References
    # ------------------------------------------------------------------------------

    git archive "$release" design.json rtl | tar -x -C "$work/release" \
        || fail "(release $release could not be read from git)"
    mapfile -t release_files < <(read_design "$work/release/design.json" files)

    library_options=()
    for file in "${libraries[@]}"; do
        library_options+=(--lib "$(realpath "$file")")
    done

    # Both references keep scan_out, which the RTL and the netlist tie low.
    (cd "$work/release" && gatesyn ref --top "$top" "${library_options[@]}" \
        --threads "$threads" --findings "$work/inputs/release.findings" \
        -o "$work/inputs/release_raw.v" "${release_files[@]}") > "$work/release_ref.log" 2>&1 \
        || fail "(the release reference was not written, see $work/release_ref.log)"
    gatesyn ref --top "$top" "${library_options[@]}" \
        --threads "$threads" --findings "$work/inputs/gated.findings" \
        -o "$work/inputs/gated.v" "${rtl_files[@]}" > "$work/gated_ref.log" 2>&1 \
        || fail "(the reference of the RTL was not written, see $work/gated_ref.log)"
    for reference in release_raw gated; do
        [[ -s $work/inputs/$reference.v && -f $work/inputs/$reference.v.boxes ]] \
            || fail "(the reference $reference is incomplete)"
    done

    # ------------------------------------------------------------------------------
    # Renamed delay stages, netlist and cut copies
    # ------------------------------------------------------------------------------

    # The release names the delay-line registers stage[i] and the gated RTL
    # g_stage[i].data. Only the net names change here, so the pairing by
    # name finds them.
    python3 - "$work/inputs/release_raw.v" "$work/inputs/release.v" <<'EOF' \
        || fail "(the delay stages of the release could not be renamed)"
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"\.g_stages\.stage\[(\d+)\] ", r".g_stages.g_stage[\1].data ", text)
if count == 0 or ".g_stages.stage[" in text:
    sys.exit("no delay stage renamed, or some left")
open(sys.argv[2], "w").write(text)
print(f"release reference: {count} names of delay stages changed")
EOF
    cp "$work/inputs/release_raw.v.boxes" "$work/inputs/release.v.boxes"
    cp "$work/inputs/release_raw.v.boxes" "$work/inputs/release_cut.v.boxes"

    cp "$netlist" "$work/inputs/netlist.v"
    cp -r "$stages" "$work/inputs/stages"

    # The chip-enable pins of the listed macros are tied high in copies of the
    # release reference and of the netlist, so that they are no compare point.
    for design in release netlist; do
        python3 - "$work/inputs/$design.v" "$work/inputs/${design}_cut.v" "$cut_pin" \
            "${cut_instances[@]}" <<'EOF' || fail "(the chip enables could not be cut in $design)"
import re
import sys

source, target, pin = sys.argv[1:4]
instances = sys.argv[4:]
text = open(source).read()
for instance in instances:
    head = re.search(r"\s\\" + re.escape(instance) + r"\s+\(", text)
    if head is None:
        sys.exit(f"instance {instance} not found")
    end = text.index(");", head.end())
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", "." + pin + "(1'b1)", text[head.end():end])
    if count != 1:
        sys.exit(f"{instance}: {count} {pin} connections")
    text = text[:head.end()] + block + text[end:]
open(target, "w").write(text)
print(f"{target}: {pin} tied high on {len(instances)} macros")
EOF
    done

    # ------------------------------------------------------------------------------
    # Jobs
    # ------------------------------------------------------------------------------

    # Every job holds scan_en at 1, which opens each clock gate. The reset
    # holds scan_mode low so that the reset pins pass the synchronizers, and
    # 16 cycles let every register that a reset reaches take it. Several
    # clocks need control_rule off, and the RTL's reads past the end of a
    # table are x, which golden_x: dont_care lets take any value.
    write_job() {
        local name=$1 golden=$2 candidate=$3 job_threads=$4
        cat > "$work/$name.yaml" <<EOF
input_paths:
  - ['inputs/$golden.v', 'inputs/$golden.v.boxes']
  - ['inputs/$candidate.v', 'inputs/$golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote_list "${libraries[@]}")
mode: reset
reset: {rst_core_n: 0, rst_cfg_n: 0, scan_mode: 0}
reset_cycles: 16
golden_x: dont_care
coarse_cells: true
clock: $(quote_list "${clocks[@]}")
constants: {$scan_enable: 1}
control_rule: off
hints: ['inputs/stages']
threads: $job_threads
budget_wall_s: $wall
max_reported_differences: 64
report_json: '$name.json'
log_file: '$name.log'
trace_vcd: '$name.vcd'
EOF
    }

    write_job link gated netlist "$threads"
    write_job release release netlist $((threads / 2))
    write_job cut release_cut netlist_cut $((threads / 2))

    # ------------------------------------------------------------------------------
    # Proofs
    # ------------------------------------------------------------------------------

    # The netlist is proved against the gated RTL first, since it stands in
    # for it. The two release jobs then share the threads.
    start=$SECONDS
    run_job link
    run_job release &
    release_pid=$!
    run_job cut &
    cut_pid=$!
    wait "$release_pid" "$cut_pid" || true
    elapsed=$((SECONDS - start))
    echo "$elapsed" > "$work/elapsed"
fi

# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

for name in link release cut; do
    [[ -s $work/$name.status ]] || fail "(job $name did not run, see $work)"
    grep -h 'Verdict:' "$work/$name.out" | sed "s/^.*Verdict: /$name: /" | cut -c1-400 || true
done
elapsed=$(cat "$work/elapsed" 2> /dev/null || echo "?")

# Expected: the netlist equals the gated RTL, the release differs from it at
# listed chip enables alone, and with those cut the two are equal. A pass
# also needs the reports to assume nothing beyond the job.
summary=""
summary=$(python3 - "$work" "$scan_enable" "$cut_pin" "${cut_instances[@]}" <<'EOF'
import json
import os
import sys

work, scan_enable, pin = sys.argv[1:4]
allowed = {f"{instance}.{pin}" for instance in sys.argv[4:]}
expected_assumptions = {
    f"inputs held at constants: {scan_enable}=1",
    "the run starts from a reset, no tick of any clock counted: rst_core_n=0, rst_cfg_n=0, scan_mode=0, all at once",
    "golden_x: dont_care (an x in the golden may be any value)",
    "control_rule: off (glitches on clocks and resets are not looked for)",
}
problems = []


def load(name):
    status = int(open(os.path.join(work, name + ".status")).read().strip() or -1)
    path = os.path.join(work, name + ".json")
    if not os.path.exists(path):
        problems.append(f"{name}: no report (exit {status})")
        return status, None
    return status, json.load(open(path))


def assumptions(name, report):
    boxes = [item for item in report.get("assumes", []) if item.startswith("boxes, compared at their pins alone:")]
    others = set(report.get("assumes", [])) - expected_assumptions - set(boxes)
    if others:
        problems.append(f"{name}: unexpected assumptions: " + "; ".join(sorted(others)))
    if len(boxes) != 1:
        problems.append(f"{name}: the macros are not compared at their pins")


def equal(name):
    status, report = load(name)
    if report is None:
        return
    comparison = report.get("comparison", {})
    if status != 0 or report.get("verdict") != "EQUIVALENT" or report.get("end") != "pass":
        problems.append(f"{name}: {report.get('verdict')} (exit {status}) {report.get('why', '')[:200]}")
    elif comparison.get("compare_points_compared", 0) == 0 or comparison.get("differences_found") != 0:
        problems.append(f"{name}: nothing compared, or differences listed")
    assumptions(name, report)


equal("link")
equal("cut")

status, report = load("release")
points = []
if report is not None:
    comparison = report.get("comparison", {})
    points = [difference.get("golden", "?") for difference in comparison.get("differences", [])]
    if status != 1 or report.get("verdict") != "NOT-EQUIVALENT":
        problems.append(f"release: {report.get('verdict')} (exit {status}), a difference was expected")
    elif not points:
        problems.append("release: no differing point listed")
    strays = [point for point in points if point not in allowed]
    if strays:
        problems.append("release: differs beyond the chip enables at " + ", ".join(strays[:8]))
    assumptions("release", report)

for problem in problems:
    print("judgement:", problem, file=sys.stderr)
verdicts = []
for name in ("link", "release", "cut"):
    path = os.path.join(work, name + ".json")
    verdicts.append(f"{name} " + (json.load(open(path)).get("verdict", "?") if os.path.exists(path) else "none"))
print("; ".join(verdicts) + "; release differs at " + (", ".join(points) if points else "no listed point"))
sys.exit(1 if problems else 0)
EOF
) || fail "($summary; not the expected result after ${elapsed} s, see $work)"

verdict_line="eq_release.sh: AS EXPECTED ($summary; equal elsewhere with the chip enables cut, ${elapsed} s)"
