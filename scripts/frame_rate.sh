#!/bin/bash
# QVGA frame rate on the RTL
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=$root/build/frame_rate
required_fps=30
keep_case=0
python=${PYTHON:-python3}

while [ $# -gt 0 ]; do
    case $1 in
        --out) out_dir=$2; shift 2 ;;
        --fps) required_fps=$2; shift 2 ;;
        --keep-case) keep_case=1; shift ;;
        *) echo "usage: scripts/frame_rate.sh [--out DIR] [--fps N] [--keep-case]"; echo "frame_rate: FAIL"; exit 2 ;;
    esac
done

fail() {
    echo "frame_rate: $1"
    echo "frame_rate: FAIL"
    exit 1
}

started=$(date +%s)
cd "$root" || fail "no repository root"
mkdir -p "$out_dir" || fail "cannot make $out_dir"
out_dir=$(cd "$out_dir" && pwd)
case_dir=$out_dir/case

# Name the RTL measured
commit=$(git rev-parse --short HEAD 2>/dev/null) || commit=unknown
if [ -n "$(git status --porcelain -- rtl design.json 2>/dev/null)" ]; then
    commit="$commit with local changes in rtl/"
fi
echo "frame_rate: RTL of commit $commit, required $required_fps frames a second"

# Write the case from the model, or reuse the one in the folder
if [ $keep_case -eq 1 ] && [ -f "$case_dir/frame_expect.hex" ]; then
    echo "frame_rate: reusing the case in $case_dir"
else
    echo "frame_rate: writing the case (about 30 s)"
    "$python" model/frame_case.py --out "$case_dir" 2>&1 | tee "$out_dir/case.log"
    [ "${PIPESTATUS[0]}" -eq 0 ] || fail "model/frame_case.py failed, see $out_dir/case.log"
fi

# Collect the sources in design.json order, and the kit's SRAM and cell models
sources=$("$python" -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
sram_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $cell_dir/sg13g2_udp.v $cell_dir/sg13g2_stdcell.v"
for file in $sources $models; do
    [ -f "$file" ] || fail "missing source $file"
done

# Build on four jobs; the kit's specify blocks hold only timing, which a cycle count does not need
echo "frame_rate: building with Verilator"
rm -rf "$out_dir/obj"
verilator --binary --timing -j 4 -O3 -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module frame_rate_tb -Mdir "$out_dir/obj" -o frame_rate_sim -CFLAGS -O2 \
    tests/frame_rate/frame_rate_tb.sv $sources $models > "$out_dir/build.log" 2>&1
status=$?
grep "^%Warning" "$out_dir/build.log" | head -20
[ $status -eq 0 ] || fail "Verilator build failed, see $out_dir/build.log"

# Simulate, with a time limit on a hung run
echo "frame_rate: simulating the frame"
timeout 1800 "$out_dir/obj/frame_rate_sim" +case="$case_dir" > "$out_dir/sim.log" 2>&1
status=$?
grep -e "^frame_rate_tb:" -e "^ERROR" -e "^BENCH" "$out_dir/sim.log"
[ $status -eq 0 ] || fail "simulator exited with $status, see $out_dir/sim.log"

# Check the figures and print the table
echo "frame_rate: per-level cycles, split at each level's last decision"
"$python" tests/frame_rate/report.py --case "$case_dir" --log "$out_dir/sim.log" --fps "$required_fps" \
    | tee "$out_dir/report.txt"
status=${PIPESTATUS[0]}
echo "frame_rate: run took $(( $(date +%s) - started )) s"
[ $status -eq 0 ] || fail "see $out_dir/report.txt"
echo "frame_rate: PASS"
