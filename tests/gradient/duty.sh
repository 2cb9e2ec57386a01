#!/bin/bash
# Clock gate duty of the gradient on a run of the top-level bench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out_dir=$root/build/gradient-duty
source_file=rtl/fde_gradient.v
test=workload

while [ $# -gt 0 ]; do
    case $1 in
        --out) out_dir=$2; shift 2 ;;
        --gradient) source_file=$2; shift 2 ;;
        --test) test=$2; shift 2 ;;
        *) echo "usage: tests/gradient/duty.sh [--out DIR] [--gradient FILE] [--test NAME]"; echo "duty: FAIL"; exit 2 ;;
    esac
done

fail() {
    echo "duty: $1"
    echo "duty: FAIL"
    exit 1
}

cd "$root" || fail "no repository root"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
sources=$(echo "$sources" | sed "s#rtl/fde_gradient.v#$source_file#")
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $cell_dir/sg13g2_udp.v $cell_dir/sg13g2_stdcell.v"
for file in tb/fde_tb.sv tests/gradient/gradient_duty.sv $sources $models; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# Bind the counter to every gate enable of the gradient, the queue entries included
gates=$(grep -oE "^ +fde_clock_gate u_gate_[a-z0-9_]+" "$source_file" | awk '{print $2}')
[ -n "$gates" ] || fail "no clock gate in $source_file"
: > "$out_dir/gates.txt"
for gate in $gates; do
    if [ "$gate" = u_gate_entry ]; then
        for entry in $(seq 0 15); do
            echo "queue_entry[$entry].u_gate_entry" >> "$out_dir/gates.txt"
        done
    else
        echo "$gate" >> "$out_dir/gates.txt"
    fi
done
count=$(wc -l < "$out_dir/gates.txt")
enables=$(sed 's/$/.enable/' "$out_dir/gates.txt" | tac | paste -sd, -)
printf 'bind fde_gradient gradient_duty #(.GATES(%d)) u_duty (.clk(clk), .enables({%s}));\n' "$count" "$enables" \
    > "$out_dir/bind.sv"

echo "duty: building the bench with $count gates of $source_file"
verilator --binary --timing -j 4 -O1 -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module fde_tb -Mdir "$out_dir/obj" -o bench \
    tb/fde_tb.sv $sources $models tests/gradient/gradient_duty.sv "$out_dir/bind.sv" > "$out_dir/build.log" 2>&1 \
    || fail "build failed, see $out_dir/build.log"

echo "duty: running +test=$test"
timeout 300 "$out_dir/obj/bench" +test=$test +period_ns=8.474 > "$out_dir/run.log" 2>&1 || fail "the run failed, see $out_dir/run.log"
grep -q "^BENCH PASS" "$out_dir/run.log" || fail "the run did not end in BENCH PASS"

# Print one row a gate
grep "^DUTY " "$out_dir/run.log" | awk -v list="$out_dir/gates.txt" '
    BEGIN { while ((getline name < list) > 0) names[n++] = name }
    { printf "%-32s %8d of %8d cycles  %6.2f%%\n", names[$2], $3, $4, 100.0 * $3 / $4; rows++ }
    END { if (rows != n) { print "duty: " rows " counts for " n " gates"; exit 1 } }' || fail "the counts do not match the gates"
echo "duty: PASS"
