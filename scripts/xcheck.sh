#!/bin/bash
# Four-state reset check of the RTL in Icarus
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
out_dir=$root/build/xcheck

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
        --out) out_dir=$2; shift 2 ;;
        *) echo "usage: scripts/xcheck.sh [--rtl DIR] [--out DIR]"; echo "xcheck: FAIL"; exit 2 ;;
    esac
done

fail() {
    echo "xcheck: $1"
    echo "xcheck: FAIL"
    exit 1
}

# Collect the sources in design.json order
cd "$root" || fail "no repository root"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
rtl_files=""
for file in $sources; do
    path=$rtl_dir/$(basename "$file")
    [ -f "$path" ] || fail "missing source $path"
    rtl_files="$rtl_files $path"
done

# Take the SRAM and clock gate models from the PDK
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $cell_dir/sg13g2_udp.v $cell_dir/sg13g2_stdcell.v"
for file in $models; do
    [ -f "$file" ] || fail "missing model $file"
done

# Compile
mkdir -p "$out_dir" || fail "cannot make $out_dir"
echo "xcheck: compiling $(echo $rtl_files | wc -w) sources from $rtl_dir"
iverilog -g2012 -DFUNCTIONAL -s fde_xcheck_tb -o "$out_dir/xcheck.vvp" \
    tests/xcheck/fde_xcheck_tb.sv $rtl_files $models > "$out_dir/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "compile failed, see $out_dir/compile.log"

# Icarus skips the edge-sensitive paths of the cell models' specify blocks, which hold only timing.
skipped=$(grep -c "sorry: ifnone with an edge-sensitive path" "$out_dir/compile.log")
echo "xcheck: $skipped timing paths of the cell models skipped"
grep -v -e "sorry: ifnone with an edge-sensitive path" -e "warning" "$out_dir/compile.log" | head -20

# Simulate, with a time limit on a hung run
echo "xcheck: simulating"
timeout 600 vvp -n "$out_dir/xcheck.vvp" > "$out_dir/sim.log" 2>&1
status=$?
grep "^xcheck:" "$out_dir/sim.log" | grep -v -e "PASS$" -e "^xcheck: FAIL"
[ $status -eq 0 ] || fail "simulator exited with $status, see $out_dir/sim.log"

# Judge the closing line
last=$(grep "^xcheck: \(PASS\|FAIL\)" "$out_dir/sim.log" | tail -1)
[ "$last" = "xcheck: PASS" ] || fail "bench reported ${last:-nothing}, see $out_dir/sim.log"
echo "xcheck: PASS"
