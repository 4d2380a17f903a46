#!/usr/bin/env bash
set -euo pipefail
if [ $# -ne 4 ]; then
    echo "usage: scripts/antenna_strict.sh GDS TOPCELL FOLDER THREADS" >&2
    exit 2
fi
# KLayout takes a relative report path from the input's folder
gds=$(realpath -m "$1")
topcell=$2
folder=$(realpath -m "$3")
threads=$4
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -s "$gds" || { echo "antenna: no GDS at $gds"; exit 1; }
mkdir -p "$folder"
rm -f "$folder/antenna.lyrdb"

# The kit's deck sets a net's diode flag with every layer joined, so a diffusion that only a
# higher metal reaches protects the lower layers too. The run-time copy zeroes a layer's ratio
# only where a diode joins the gate through that layer and those below it.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$folder/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    if [ "$(grep -cF "$edit" "$folder/strict.drc")" != 1 ]; then
        echo "antenna: the kit's deck no longer takes the edit that gives $edit"
        exit 1
    fi
done

klayout -b -r "$folder/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
    -rd report="$folder/antenna.lyrdb" -rd threads="$threads"
python3 scripts/antenna_report.py "$folder/antenna.lyrdb"
