#!/usr/bin/env bash
# Judge of make reset-assertion on a planted SRAM hold miss
#
# Copies the tables of a finished run (default build/own/reset_assertion), judges the copy again unchanged, then
# lowers the fast-corner hold slack of the SRAM address, data or mask end with the least slack to -0.010 ns and
# judges it again. The first must pass, the second must fail on that class; this script fails otherwise, and when
# the tables hold no such end.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
tables=${1:-$root/build/own/reset_assertion}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
fast=fast_1p32V_m40C.tsv
for corner in slow_1p08V_125C.tsv $fast; do
    [ -f "$tables/$corner" ] || { echo "sram_hold: FAIL no table $tables/$corner"; exit 1; }
done
mkdir "$work/clean" "$work/planted"
cp "$tables"/*.tsv "$work/clean/"
cp "$tables"/*.tsv "$work/planted/"

# The SRAM end other than a control with the least hold slack
target=$(awk -F'\t' '$1 == "end" && $4 == "hold" && $5 == "sram" && $6 !~ /^A_(MEN|WEN|REN)$/ {print $9 "\t" $8}' \
    "$work/clean/$fast" | sort -g | head -n 1 | cut -f 2)
[ -n "$target" ] || { echo "sram_hold: FAIL the fast table holds no SRAM address, data or mask end"; exit 1; }
awk -F'\t' -v OFS='\t' -v pin="$target" '$1 == "end" && $4 == "hold" && $8 == pin {$9 = "-0.010"} {print}' \
    "$work/clean/$fast" > "$work/planted/$fast"
cmp -s "$work/clean/$fast" "$work/planted/$fast" && { echo "sram_hold: FAIL nothing was planted at $target"; exit 1; }
echo "sram_hold: planted -0.010 ns of hold slack at $target"

python3 "$root/scripts/reset_assertion.py" --tables "$work/clean" > "$work/clean.log" 2>&1 || true
python3 "$root/scripts/reset_assertion.py" --tables "$work/planted" > "$work/planted.log" 2>&1 || true
if ! grep -q '^reset_assertion: PASS' "$work/clean.log"; then
    echo "sram_hold: FAIL the unchanged tables do not pass:"; tail -n 5 "$work/clean.log"; exit 1
fi
if ! grep -qF "reset_assertion: FAIL hold/u_reset_core/SRAM address, data and mask/fast_1p32V_m40C: -0.010 ns at $target" \
        "$work/planted.log"; then
    echo "sram_hold: FAIL the planted miss was not found:"; tail -n 5 "$work/planted.log"; exit 1
fi
grep "^reset_assertion: FAIL" "$work/planted.log"
echo "sram_hold: PASS"
