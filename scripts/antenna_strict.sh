#!/bin/bash
# Stricter antenna check of a GDS
set -euo pipefail

gds=$1
odb=$2
top=$3
folder=$4
threads=$5
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
root=$(cd "$(dirname "$0")/.." && pwd)

for file in "$gds" "$odb" "$deck/antenna.drc"; do
    if [ ! -f "$file" ]; then
        echo "antenna strict: FAIL: no file $file"
        exit 1
    fi
done
mkdir -p "$folder"
rm -f "$folder/antenna.lyrdb" "$folder/summary.txt"

# Copy the kit's deck with every diode ignored unless the layer's own fragment reaches it
# The kit's deck lets a net with any diffusion pass at every layer, even where only a higher metal joins the
# driver. The copy zeroes a layer's ratio only where the fragment up to that layer holds diffusion.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck'|" "$deck/antenna.drc" > "$folder/strict.drc"
if [ "$(diff "$deck/antenna.drc" "$folder/strict.drc" | grep -c '^>')" != 4 ]; then
    echo "antenna strict: FAIL: the kit's deck no longer takes the edits"
    exit 1
fi

# Run the deck
echo "antenna strict: $gds ($top) on $threads threads"
start=$(date +%s)
klayout -b -r "$folder/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$folder/antenna.lyrdb" \
    -rd threads="$threads" > "$folder/klayout.log" 2>&1 || {
    tail -20 "$folder/klayout.log"
    echo "antenna strict: FAIL: klayout stopped, see $folder/klayout.log"
    exit 1
}
echo "antenna strict: deck took $(( $(date +%s) - start )) s"

# Classify the violations
DUMP_ODB=$odb DUMP_FILE=$folder/cells.dump openroad -no_init -exit "$root/scripts/layout_dump.tcl" \
    > "$folder/dump.log" 2>&1 || {
    tail -20 "$folder/dump.log"
    echo "antenna strict: FAIL: no cell dump from $odb"
    exit 1
}
"${PYTHON_EXE:-python3}" "$root/scripts/antenna_strict.py" --report "$folder/antenna.lyrdb" \
    --dump "$folder/cells.dump" --summary "$folder/summary.txt" \
    --cells "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
