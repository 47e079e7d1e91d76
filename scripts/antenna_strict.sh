#!/bin/bash
# Stricter antenna check of a GDS with the kit's antenna rule deck.
#
# The kit's deck counts a gate as protected when any diode joins its net,
# even one that only a higher metal joins. This copy of the deck, derived at
# run time and never committed, drops the diode flag and counts, for each
# metal level, the metal area of the net as far as it is joined up to that
# level unless a diode is already joined there.
#
# usage: antenna_strict.sh GDS TOPCELL OUTDIR [THREADS]
# writes OUTDIR/strict.drc, OUTDIR/antenna.lyrdb and OUTDIR/antenna.log;
# exits 0 with no marker, 1 with markers, 2 when the check could not run.
set -u
gds=$1; top=$2; out=$3; thr=${4:-8}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || { echo "antenna_strict: no GDS $gds"; exit 2; }
[ -f "$deck/antenna.drc" ] || { echo "antenna_strict: no deck in $deck"; exit 2; }
mkdir -p "$out"
# Hand the deck absolute paths, since it takes a relative report path from the
# GDS's folder
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck'|" \
    "$deck/antenna.drc" > "$out/strict.drc"
# each substitution must have taken, or the deck is not the stricter one
for pat in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck'"; do
  grep -qF "$pat" "$out/strict.drc" || { echo "antenna_strict: deck edit missing: $pat"; exit 2; }
done
grep -qF 'area(d) > 0.16 ? 1 : 0' "$out/strict.drc" && { echo "antenna_strict: diode flag still set"; exit 2; }
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$thr" > "$out/antenna.log" 2>&1
rc=$?
[ $rc -eq 0 ] || { echo "antenna_strict: klayout exited $rc (see $out/antenna.log)"; exit 2; }
[ -s "$out/antenna.lyrdb" ] || { echo "antenna_strict: no report written"; exit 2; }
n=$(grep -c '<item>' "$out/antenna.lyrdb")
echo "antenna_strict: $n marker(s) in $out/antenna.lyrdb"
if [ "$n" -gt 0 ]; then
  grep -o '<category>[^<]*</category>' "$out/antenna.lyrdb" | sort | uniq -c
  exit 1
fi
exit 0
