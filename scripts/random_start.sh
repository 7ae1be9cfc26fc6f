#!/usr/bin/env bash
set -euo pipefail

design=${1:?usage: random_start.sh DESIGN_JSON [OUT]}
out=${2:-build/random_start}
# Seeds 1 to 9 happen to start every reset synchronizer harmlessly on release 1.1 (none of its assertions fired in
# 96 runs), and 1 to 3 are the random starts of sign-off's gate-level runs, so the check starts at 10.
seeds=${RANDOM_START_SEEDS:-10 11 12 13 14 15 16 17}
jobs=${RANDOM_START_JOBS:-4}
mkdir -p "$out/runs"
rm -f "$out"/runs/*.log
: > "$out/verdicts.txt"

# sources, defines, runs and core period from the design file
python3 - "$design" "$out" <<'EOF' || { echo "FAIL random_start: cannot read $design"; exit 1; }
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = design["files"] + bench["files"]
missing = [path for path in files if not os.path.isfile(path)]
if missing:
    sys.exit(f"missing {missing[0]}")
folders = sorted({os.path.dirname(path) for path in files} | set(design.get("inc") or []) | set(bench.get("inc") or []))
defines = list(design.get("defines") or []) + list(bench.get("defines") or [])
options = [f"-I{folder}" for folder in folders] + [f"-D{define}" for define in defines]
open(f"{sys.argv[2]}/sources.txt", "w").write("\n".join(options + files) + "\n")
open(f"{sys.argv[2]}/runs.txt", "w").write("\n".join(bench["plusargs"]) + "\n")
open(f"{sys.argv[2]}/bench.txt", "w").write(f"{bench['top']} +period_ns={design['clocks'][0]['period_ns']:g}\n")
EOF
read -r top period < "$out/bench.txt"

# kit cells and SRAM models, functional views
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# build
# --x-initial unique leaves every variable without an initializer to +verilator+rand+reset at run time
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
    --x-initial unique --x-assign unique --top-module "$top" --Mdir "$out/obj" -o bench -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $models $(cat "$out/sources.txt") \
    > "$out/build.log" 2>&1 || { grep -m 10 "%Error" "$out/build.log"; echo "FAIL random_start: the bench does not build"; exit 1; }

# every run from every seed, a random register start each
run_one() {
    local seed=$1 name log status=0
    shift
    name=$(echo "$*" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$out/runs/seed$seed.$name.log"
    timeout 1200 "$out/obj/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" "$period" > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
        echo "PASS seed $seed $name" >> "$out/verdicts.txt"
    else
        echo "FAIL seed $seed $name: $(grep -m 1 -E "%Error|BENCH FAIL|^MISS" "$log" || echo "exit $status, no verdict")" >> "$out/verdicts.txt"
    fi
}
export -f run_one
export out period
for seed in $seeds; do
    grep . "$out/runs.txt" | sed -e "s/^/$seed /"
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one

# verdict
total=$(grep -c . "$out/verdicts.txt" || true)
failed=$(grep -c "^FAIL" "$out/verdicts.txt" || true)
expected=$(( $(echo $seeds | wc -w) * $(grep -c . "$out/runs.txt") ))
grep "^FAIL" "$out/verdicts.txt" || true
if [ "$expected" -eq 0 ] || [ "$total" -ne "$expected" ]; then
    echo "FAIL random_start: $total of $expected runs gave a verdict"
    exit 1
fi
if [ "$failed" -ne 0 ]; then
    echo "FAIL random_start: $failed of $total runs failed from a random register start (seeds $seeds)"
    exit 1
fi
echo "PASS random_start: $total runs passed from a random register start (seeds $seeds)"
