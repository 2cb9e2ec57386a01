#!/bin/bash
# Lockstep and enable duty of the RTL against release 1.1
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out_dir=$root/build/power
rtl_dir=$root/rtl
self_test=0

# Release 1.1's RTL, with ECO 1 folded into rtl/
reference_commit=dc0e5e3

while [ $# -gt 0 ]; do
    case $1 in
        --out) out_dir=$2; shift 2 ;;
        --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) echo "usage: tests/power/run.sh [--out DIR] [--rtl DIR] [--self-test]"; echo "power: FAIL"; exit 2 ;;
    esac
done

fail() {
    echo "power: $1"
    echo "power: FAIL"
    exit 1
}

cd "$root" || fail "no repository root"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# Plant a weight read that misses a level's first issue, which the locked bench's workload run does not see
if [ $self_test -eq 1 ]; then
    mkdir -p "$out_dir/broken" || fail "cannot make $out_dir/broken"
    cp "$rtl_dir"/*.v "$out_dir/broken/" || fail "cannot copy $rtl_dir"
    sed -i 's/wire score_read = busy & (score_cycle | ahead_valid | level_opening);/wire score_read = busy \& score_cycle;/' \
        "$out_dir/broken/fde_weight_store.v"
    grep -q "wire score_read = busy & score_cycle;" "$out_dir/broken/fde_weight_store.v" || fail "the planted fault did not apply"
    rtl_dir=$out_dir/broken
fi

# Rename release 1.1's modules so that both designs build into one bench
echo "power: writing the reference from $reference_commit"
mkdir -p "$out_dir/reference" || fail "cannot make $out_dir/reference"
design_files=""
reference_files=""
for file in $sources; do
    name=$(basename "$file")
    [ -f "$rtl_dir/$name" ] || fail "missing $rtl_dir/$name"
    git show "$reference_commit:$file" | sed -E 's/\bfde(_[a-z0-9_]+)?\b/reference_&/g' > "$out_dir/reference/$name" ||
        fail "cannot read $file at $reference_commit"
    design_files="$design_files $rtl_dir/$name"
    reference_files="$reference_files $out_dir/reference/$name"
done

# Collect the kit's models
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $cell_dir/sg13g2_udp.v $cell_dir/sg13g2_stdcell.v"
for file in $models; do
    [ -f "$file" ] || fail "missing $file"
done

# Build the locked bench with both probes bound into it
printf 'bind fde_tb power_lockstep u_lockstep();\nbind fde_tb power_duty u_duty();\n' > "$out_dir/bind.sv"
echo "power: building the bench"
verilator --binary --timing -j 4 -O1 -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTITOP --x-initial unique --x-assign unique --top-module fde_tb \
    -Mdir "$out_dir/obj" -o bench tb/fde_tb.sv $design_files $reference_files $models \
    tests/power/lockstep.sv tests/power/duty_probe.sv "$out_dir/bind.sv" > "$out_dir/build.log" 2>&1 ||
    fail "build failed, see $out_dir/build.log"

# Run the entries of the bench, or the two that the self-test needs
if [ $self_test -eq 1 ]; then
    entries="+test=workload
+test=stalls +seed=1"
else
    entries=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') ||
        fail "cannot read the bench entries"
fi

failed=0
while read -r entry; do
    log=$out_dir/run$(echo "$entry" | tr ' +=' '_..').log
    timeout 600 "$out_dir/obj/bench" $entry > "$log" 2>&1
    bench=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
    lockstep=$(grep -E "^LOCKSTEP (PASS|FAIL)" "$log" | tail -n 1)
    duty=$(grep -E "^DUTY (PASS|FAIL)" "$log" | tail -n 1)
    echo "power: $entry: ${bench:-no bench verdict}, ${lockstep:-no lockstep verdict}, ${duty:-no duty verdict}"
    case "$bench $lockstep $duty" in
        "BENCH PASS LOCKSTEP PASS"*"DUTY PASS"*) ;;
        *) failed=$((failed + 1)) ;;
    esac
    if [ "$entry" = "+test=workload" ]; then
        grep -E "^DUTY (cycles|gate|sram)" "$log" | sed 's/^/power: /'
    fi
done <<< "$entries"

# The self-test passes only if both of its runs fail
if [ $self_test -eq 1 ]; then
    [ $failed -eq 2 ] || fail "self-test: $failed of 2 runs failed with the planted fault, expected 2"
    echo "power: self-test: both runs fail with the planted fault"
    echo "power: PASS"
    exit 0
fi
[ $failed -eq 0 ] || fail "$failed runs failed"
echo "power: PASS"
