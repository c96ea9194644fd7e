#!/bin/sh
# The kit's antenna deck with diodes that only a higher metal joins not counted, on a GDS.
# The deck is rewritten at run time into the run folder and fails on any marker.
set -e
gds=$1
top=$2
dir=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$dir"
dir=$(cd "$dir" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$dir/antenna.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$dir/strict.drc"
if cmp -s "$deck_dir/antenna.drc" "$dir/strict.drc"; then
    echo "error: the kit's antenna deck did not take the stricter diode rule" >&2
    exit 1
fi
klayout -b -r "$dir/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$dir/antenna.lyrdb" > "$dir/antenna.log" 2>&1
if [ ! -s "$dir/antenna.lyrdb" ]; then
    echo "error: no antenna report in $dir" >&2
    exit 1
fi
markers=$(grep -c "<item>" "$dir/antenna.lyrdb" || true)
grep -o "<category>'[^<]*'</category>" "$dir/antenna.lyrdb" | sort | uniq -c || true
echo "strict antenna check of $top: $markers markers"
[ "$markers" -eq 0 ]
