#!/bin/bash
# Scaler shadow runs of the top-level bench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out_dir=$root/build/scaler-shadow
reference=dc0e5e3
defines=""
tests=""

while [ $# -gt 0 ]; do
    case $1 in
        --out) out_dir=$2; shift 2 ;;
        --reference) reference=$2; shift 2 ;;
        --injection) defines="+define+FDE_FAULT_INJECTION"; tests="+test=fault +seed=1"; shift ;;
        *) echo "usage: tests/scaler/run.sh [--out DIR] [--reference COMMIT] [--injection]"; echo "scaler: FAIL"; exit 2 ;;
    esac
done

fail() {
    echo "scaler: $1"
    echo "scaler: FAIL"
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
probes="tests/scaler/gate_duty.sv tests/scaler/scaler_shadow.sv"
for file in tb/fde_tb.sv $sources $models $probes; do
    [ -f "$file" ] || fail "missing $file"
done

# Take the reference scaler from its commit under a name of its own
mkdir -p "$out_dir" || fail "cannot make $out_dir"
git show "$reference:rtl/fde_scaler.v" > "$out_dir/fde_scaler_reference.v" || fail "no rtl/fde_scaler.v at $reference"
sed -i 's/^module fde_scaler (/module fde_scaler_reference (/' "$out_dir/fde_scaler_reference.v"
grep -q "^module fde_scaler_reference (" "$out_dir/fde_scaler_reference.v" || fail "cannot rename the reference module"

# Build the bench with the shadow and the duty probe bound in
echo "scaler: building the bench with the release copy from $reference${defines:+ and $defines}"
verilator --binary --timing -j 4 -O1 -DFUNCTIONAL --x-initial unique --timescale 1ns/1ps -Wno-fatal -Wno-lint \
    -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module fde_tb -Mdir "$out_dir/obj" -o bench $defines \
    tb/fde_tb.sv $sources $models "$out_dir/fde_scaler_reference.v" $probes > "$out_dir/build.log" 2>&1 \
    || fail "build failed, see $out_dir/build.log"

# Run every entry of the bench, or the fault run alone
if [ -z "$tests" ]; then
    mapfile -t entries < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
    entries=("$tests")
fi
[ ${#entries[@]} -gt 0 ] || fail "no bench entries"

failed=0
for entry in "${entries[@]}"; do
    name=$(echo "$entry" | sed 's/+verilator[^ ]*//g; s/^ *+//; s/ *$//; s/ +/,/g')
    log="$out_dir/$name.log"
    # shellcheck disable=SC2086
    timeout 300 "$out_dir/obj/bench" $entry +period_ns=8.474 > "$log" 2>&1
    status=$?
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
    shadow=$(grep -E "^SHADOW [0-9]+ cycles compared" "$log" | tail -n 1)
    compared=$(echo "$shadow" | awk '{print $2}')
    mismatches=$(echo "$shadow" | awk '{print $5}')
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -n "$shadow" ] && [ "${compared:-0}" -gt 0 ] \
            && [ "$mismatches" = "0" ]; then
        echo "scaler: $name PASS, $shadow"
    else
        echo "scaler: $name FAIL, exit $status, ${verdict:-no verdict}, ${shadow:-no shadow count}"
        grep -E "^SHADOW MISMATCH" "$log" | head -5
        failed=$((failed + 1))
    fi
done

# Print the duty of the scaler's gates on the first run
first=$(echo "${entries[0]}" | sed 's/+verilator[^ ]*//g; s/^ *+//; s/ *$//; s/ +/,/g')
echo "scaler: gate duty on $first"
grep -E "^DUTY .*u_scaler\." "$out_dir/$first.log" | sed 's/^DUTY fde_tb\.dut\./  /; s/\.u_duty / /'

[ $failed -eq 0 ] || fail "$failed of ${#entries[@]} runs failed"
echo "scaler: PASS"
