#!/usr/bin/env bash
# ==============================================================================
# bench_poppy.sh : top-level testbench runs in the four-state simulator
# ==============================================================================
#
# tools/bench_poppy.sh [RUN..]     default: every run that design.json lists

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/poppy}
cd "$root"
mkdir -p "$build"

# Sources in design.json's order, then the bench and the macro models
python3 - "$build/files.f" <<'PY'
import json, sys
design = json.load(open("design.json"))
files = design["files"] + ["tb/models/" + name for name in
         ("fakeram_256x128.v", "fakeram_256x64.v", "fakeram7_128x64.v", "ICGx2_ASAP7_75t_R.v", "AO22x1_ASAP7_75t_L.v")]
files += design["bench"]["files"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
PY

if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json; [print(p.split("=", 1)[1]) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
fi

failed=0
for run in "${runs[@]}"; do
    log="$build/$run.log"
    poppy sim -f "$build/files.f" --top ldpc_dec_tb --seed 1 "+test=$run" +period_ns=0.833333 > "$log" 2>&1
    status=$?
    last=$(grep -v '^\s*$' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "$run: pass"
    else
        echo "$run: FAIL (exit $status, see $log)"
        failed=$((failed + 1))
    fi
done

echo "$failed of ${#runs[@]} runs failed"
[ $failed -eq 0 ]
