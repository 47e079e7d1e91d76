#!/usr/bin/env bash
# Mask comparison tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
base=${MASKS_BASE:-$root/build/flow/results/ihp-sg13g2/cubeb_trk/spare/6_final.gds}
build=${BUILD_DIR:-$root/build/spare_metal1/masks-test}
python=${PYTHON:-python3}
allowed=${MASKS_ALLOWED:-Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4}
mkdir -p "$build"

passed=0
failed=0

if [ ! -f "$base" ]; then
  echo "FAIL no base GDS $base"
  echo "0 passed, 1 failed"
  exit 1
fi

# Write copies of the base with one shape moved by 0.1 um: a top-level Metal5
# wire, a GatPoly shape inside one cell and a top-level Metal2 wire
echo "masks test: writing the changed copies under $build"
if ! "$python" - "$base" "$build" > "$build/copies.log" 2>&1 <<'PYTHON'
import sys
import klayout.db as db

base, build = sys.argv[1], sys.argv[2]
step = 0.1


def moved_copy(name, layer, inside_cell):
    layout = db.Layout()
    layout.read(base)
    top = layout.top_cells()[0]
    index = layout.find_layer(*layer)
    if index is None:
        sys.exit(f"no layer {layer} in {base}")
    shift = db.Trans(int(round(step / layout.dbu)), 0)
    cells = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()] if inside_cell else [top]
    for cell in cells:
        found = [shape for shape in cell.shapes(index).each() if not shape.is_text()]
        if found:
            print(f"{name}: moved {found[0]} in {cell.name} by {step} um")
            found[0].transform(shift)
            layout.write(f"{build}/{name}.gds")
            return
    sys.exit(f"no shape on {layer} to move for {name}")


moved_copy("metal5_moved", (67, 0), False)
moved_copy("gatpoly_moved", (5, 0), True)
moved_copy("metal2_moved", (10, 0), False)
PYTHON
then
  echo "FAIL writing the changed copies (see $build/copies.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
cat "$build/copies.log"

# Run one comparison and check its exit code and the line that it must print
compare() {
  local name=$1 final=$2 want_status=$3 want_line=$4
  local log=$build/$name.log
  echo "masks test: $name"
  "$python" "$root/scripts/gds_masks.py" "$base" "$final" --allowed "$allowed" > "$log" 2>&1
  local status=$?
  grep -E '^(FAIL|differs|masks: [0-9])' "$log"
  if [ "$status" -eq "$want_status" ] && grep -qE "$want_line" "$log"; then
    echo "pass  $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status, wanted $want_status and a line matching '$want_line' (see $log)"
    failed=$((failed + 1))
  fi
}

compare same "$base" 0 '^masks: PASS'
compare metal5_moved "$build/metal5_moved.gds" 1 '^FAIL  Metal5\.drawing +67/0'
compare gatpoly_moved "$build/gatpoly_moved.gds" 1 '^FAIL  GatPoly\.drawing +5/0'
compare metal2_moved "$build/metal2_moved.gds" 0 '^differs  Metal2\.drawing +10/0'
compare missing "$build/missing.gds" 1 '^masks: no GDS file'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
