#!/bin/bash
# Scaler against its release 1.1 copy, register by register
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out_dir=$root/build/scaler-equiv
reference=dc0e5e3
design=rtl/fde_scaler.v

while [ $# -gt 0 ]; do
    case $1 in
        --out) out_dir=$2; shift 2 ;;
        --reference) reference=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        *) echo "usage: tests/scaler/equiv.sh [--out DIR] [--reference COMMIT] [--design FILE]"; echo "equiv: FAIL"; exit 2 ;;
    esac
done

fail() {
    echo "equiv: $1"
    echo "equiv: FAIL"
    exit 1
}

cd "$root" || fail "no repository root"
[ -f "$design" ] || fail "missing $design"
mkdir -p "$out_dir" || fail "cannot make $out_dir"

# Turn the gates of both copies into enables
git show "$reference:rtl/fde_scaler.v" > "$out_dir/reference_source.v" || fail "no rtl/fde_scaler.v at $reference"
python3 tests/scaler/ungate.py "$out_dir/reference_source.v" "$out_dir/gold.v" fde_scaler_gold || fail "cannot convert the reference"
python3 tests/scaler/ungate.py "$design" "$out_dir/gate.v" fde_scaler_gate || fail "cannot convert $design"

# Hold pix_tready with the domain's reset
# From 2.1 the register behind pix_tready clears through its input, one edge later, and the port is ANDed with the
# synchronized reset, the synchronizer's second stage, which reset_n follows outside test mode. The reference copy
# gets the same change (tests/scaler/port_clear.py), as the gradient's lockstep gives its reference the start
# clear, so that the proof still compares every other register with release 1.1's. The design's port_reset_n is
# taken as reset_n, since the reference has no such port; the lockstep runs compare the ports in every cycle of the
# reset cases.
if grep -q "port_reset_n" "$out_dir/gate.v"; then
    python3 tests/scaler/port_clear.py "$out_dir/gold.v" || fail "cannot give the reference the port clear"
    sed -i -e '/^ *input  *wire  *port_reset_n,$/d' -e 's/\bport_reset_n\b/reset_n/g' "$out_dir/gate.v"
    ! grep -q "port_reset_n" "$out_dir/gate.v" || fail "cannot tie port_reset_n to reset_n in $design"
fi

# Prove every register's next state and every output from matching registers
cat > "$out_dir/equiv.ys" <<SCRIPT
read_verilog $root/tests/scaler/sram_stub.v
read_verilog $out_dir/gold.v $out_dir/gate.v
proc
memory
opt_clean
async2sync
equiv_make fde_scaler_gold fde_scaler_gate equiv
hierarchy -top equiv
equiv_simple
equiv_status
SCRIPT
echo "equiv: proving $design against rtl/fde_scaler.v at $reference"
timeout 900 yosys -q -l "$out_dir/equiv.log" "$out_dir/equiv.ys" > /dev/null 2>&1 || fail "yosys failed, see $out_dir/equiv.log"

# Read the status, and name the registers that are not proved
summary=$(grep -E "^  Of those cells [0-9]+ are proven and [0-9]+ are unproven" "$out_dir/equiv.log" | tail -n 1)
[ -n "$summary" ] || fail "no equiv_status summary in $out_dir/equiv.log"
proven=$(echo "$summary" | awk '{print $4}')
unproven=$(echo "$summary" | awk '{print $8}')
echo "equiv: $proven points proved, $unproven not proved"
if [ "$unproven" != "0" ]; then
    grep -E "Trying to prove \\\$equiv for|failed\." "$out_dir/equiv.log" | grep -B1 "failed\." | \
        sed -n 's/.*\$equiv for \\\([^ []*\).*/\1/p' | sort | uniq -c | sed 's/^/  /'
    fail "$unproven points differ from $reference or cannot be proved"
fi
[ "${proven:-0}" -gt 0 ] || fail "nothing was proved"
echo "equiv: PASS"
