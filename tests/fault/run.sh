#!/bin/bash
# Cascade fault run of the top-level bench on the RTL
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out_dir=$root/build/fault
defines="+define+FDE_FAULT_INJECTION"

while [ $# -gt 0 ]; do
    case $1 in
        --out) out_dir=$2; shift 2 ;;
        --no-injection) defines=""; shift ;;
        *) echo "usage: tests/fault/run.sh [--out DIR] [--no-injection]"; echo "fault: FAIL"; exit 2 ;;
    esac
done

fail() {
    echo "fault: $1"
    echo "fault: FAIL"
    exit 1
}

# Collect the sources and the kit's models
cd "$root" || fail "no repository root"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $cell_dir/sg13g2_udp.v $cell_dir/sg13g2_stdcell.v"
for file in tb/fde_tb.sv $sources $models; do
    [ -f "$file" ] || fail "missing $file"
done

# Build with the state register's force compiled in
mkdir -p "$out_dir" || fail "cannot make $out_dir"
echo "fault: building the bench${defines:+ with $defines}"
verilator --binary --timing -j 4 -O1 -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module fde_tb -Mdir "$out_dir/obj" -o bench $defines \
    tb/fde_tb.sv $sources $models > "$out_dir/build.log" 2>&1 || fail "build failed, see $out_dir/build.log"

# Run the fault test at the core clock's period
echo "fault: running +test=fault"
timeout 300 "$out_dir/obj/bench" +test=fault +seed=1 +period_ns=8.474 > "$out_dir/run.log" 2>&1
status=$?
grep -E "^(NOTE|ERROR|FAIL)|fault " "$out_dir/run.log" | tail -20
[ $status -eq 0 ] || fail "the run exited with $status, see $out_dir/run.log"
# Verilator's own report follows the bench's last line
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out_dir/run.log" | tail -n 1)
[ "$verdict" = "BENCH PASS" ] || fail "the run did not end in BENCH PASS, see $out_dir/run.log"
grep -q "BENCH FAIL" "$out_dir/run.log" && fail "the run printed BENCH FAIL"
echo "fault: PASS"
