#!/bin/bash
# Metal fill and density on a copy
set -u
[ $# -ge 2 ] || { echo "usage: fill_density.sh GDS OUTDIR [THREADS]"; exit 2; }
gds=$1
out=$2
threads=${3:-4}

# Leave out the kit's Activ and GatPoly step unless asked for, since on this
# layout it took 33 minutes and 18 GB and still left Activ under its minimum
fill_activ=${FILL_ACTIV:-0}
fill_limit=${FILL_LIMIT:-2700}
here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
export PDK=ihp-sg13g2 KLAYOUT_PATH=$kit

# Stop with exit 2 when a step cannot run, so that it never reads as a pass
fail() { echo "fill_density: $*"; exit 2; }

# Run one step, logging its time and peak memory
step() {
  local name=$1; shift
  echo "fill_density: $name"
  /usr/bin/time -v "$@" > "$out/$name.log" 2>&1
  local status=$?
  local wall memory
  wall=$(sed -n 's/.*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' "$out/$name.log")
  memory=$(sed -n 's/.*Maximum resident set size (kbytes): //p' "$out/$name.log")
  echo "fill_density: $name took $wall, peak ${memory:-?} kB, exit $status"
  return $status
}

# Check the inputs
[ -f "$gds" ] || fail "no GDS $gds"
for file in "$kit/tech/scripts/filler.py" "$kit/tech/drc/run_drc.py" "$kit/tech/drc/rule_decks/density.drc"; do
  [ -f "$file" ] || fail "missing $file"
done
command -v klayout > /dev/null || fail "klayout not on PATH"
[ -x /usr/bin/time ] || fail "no /usr/bin/time"
mkdir -p "$out"
out=$(cd "$out" && pwd)
case $out in
  */build/signoff/full*|*/build/flow*) fail "refusing to write into $out";;
esac

# Work on a copy
cp "$gds" "$out/final.gds" || fail "cannot copy $gds"

# Density before fill
rm -rf "$out/before"
step density_before "$python" "$kit/tech/drc/run_drc.py" --path "$out/final.gds" \
  --topcell cubeb_trk --density_only --density_thr "$threads" --run_dir "$out/before"

# Draw a seal ring frame, since the kit's filler fills only inside one, and
# no-fill markers over the memories. The frame is a bare EdgeSeal marker, so
# no metal of a real seal ring is added.
step frame "$python" "$here/fill_density.py" frame "$out/final.gds" "$out/framed.gds" \
  || fail "frame step failed"

# Fill with the kit's filler
options=()
[ "$fill_activ" = 1 ] || options+=(-rd no_activ)
step filler timeout "$fill_limit" klayout -n sg13g2 -zz -r "$kit/tech/scripts/filler.py" \
  -rd output_file="$out/kit_filled.gds" "${options[@]}" "$out/framed.gds" \
  || fail "kit filler failed or ran past $fill_limit s (see $out/filler.log)"

# Drop the frame and the TopMetal2 fill, which belongs to the chip
step strip "$python" "$here/fill_density.py" strip "$out/kit_filled.gds" "$out/filled.gds" \
  || fail "strip step failed"

# Density after fill
rm -rf "$out/after"
step density_after "$python" "$kit/tech/drc/run_drc.py" --path "$out/filled.gds" \
  --topcell cubeb_trk --density_only --density_thr "$threads" --run_dir "$out/after"

# Read the deck's density table and markers
for stage in before after; do
  log=$(ls "$out/$stage"/*_density.log 2>/dev/null | head -1)
  report=$(ls "$out/$stage"/*_density.lyrdb 2>/dev/null | head -1)
  [ -n "$log" ] && [ -n "$report" ] || fail "no density log or report in $out/$stage"
  grep -q "completed in" "$log" || fail "density run $stage did not complete (see $log)"
  : > "$out/deck_$stage.tsv"
  for layer in Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2; do
    percent=$(sed -n "s/.*: $layer *Density % = *\([0-9.]*\)%.*/\1/p" "$log")
    [ -n "$percent" ] || fail "no $layer density line in $log"
    printf '%s\t%s\n' "$layer" "$percent" >> "$out/deck_$stage.tsv"
  done
  "$python" "$here/fill_density.py" markers "$report" > "$out/markers_$stage.tsv" \
    || fail "cannot read $report"
done

# Measure every window, since the deck reports only the failing ones
step windows_before "$python" "$here/fill_density.py" density "$out/final.gds" \
  "$out/windows_before.tsv" || fail "window densities before fill failed"
step windows_after "$python" "$here/fill_density.py" density "$out/filled.gds" \
  "$out/windows_after.tsv" || fail "window densities after fill failed"
step memories "$python" "$here/fill_density.py" memories "$out/filled.gds" \
  || fail "fill inside the memories not measured"

# Check that both measures agree on the whole macro
for stage in before after; do
  paste "$out/deck_$stage.tsv" <(tail -n +2 "$out/windows_$stage.tsv" | cut -f1,2) | awk -F'\t' '
    $1 != $3 || ($2 - $4) > 0.011 || ($4 - $2) > 0.011 { print "  differs: " $0; bad = 1 }
    END { exit bad }' || fail "deck and window densities differ $stage fill"
done

# Report
echo "fill_density: layer, macro % before and after, worst windows % before and after"
paste "$out/deck_before.tsv" "$out/deck_after.tsv" \
  <(tail -n +2 "$out/windows_before.tsv") <(tail -n +2 "$out/windows_after.tsv") |
  awk -F'\t' '{ printf "  %-9s %6.2f %6.2f   %6.2f-%-6.2f %6.2f-%-6.2f\n", $1, $2, $4, $7, $9, $13, $15 }'
for stage in before after; do
  echo "fill_density: deck markers $stage fill (rule, count, lowest and highest ratio %)"
  sed 's/^/  /' "$out/markers_$stage.tsv"
done
echo "fill_density: inside the memories (layer, drawn %, fill um2 inside, fill um2 in all)"
grep -E '^(Activ|GatPoly|Metal|TopMetal)' "$out/memories.log" | sed 's/^/  /'

# Judge the filled copy, leaving TopMetal2 to the chip
failing=$(cut -f1 "$out/markers_after.tsv" | grep -v '^TM2\.' | tr '\n' ' ')
if [ -n "$failing" ]; then
  echo "fill_density: FAIL after fill: $failing"
  exit 1
fi
echo "fill_density: PASS after fill, TopMetal2 left to the chip"
exit 0
