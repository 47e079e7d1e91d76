#!/usr/bin/env bash
# Bench of a patched copy in Poppy
set -u
set -o pipefail

design=${1:?design file of the copy}
out=${2:?folder for the logs}
runs_file=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
seed=${SEED:-1}
run_timeout=${RUN_TIMEOUT:-600}

cd "$root"
rm -rf "$out"
mkdir -p "$out"
: >"$out/passed.txt"
: >"$out/failed.txt"
: >"$out/unrun.txt"

# Refuse to start without the simulator, the kit models or the design file
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
if ! command -v poppy >/dev/null; then
  echo "FAIL poppy is not on PATH"
  exit 2
fi
for file in $models "$design"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 2
  fi
done

# Read the sources, the bench, the core period and the runs from the design file
if ! python3 - "$design" "$out" "$runs_file" <<'PY'
import json
import sys

design_file, out, runs_file = sys.argv[1:4]
design = json.load(open(design_file))
bench = design["bench"]
with open(out + "/sources.f", "w") as handle:
    handle.write("\n".join(design["files"] + bench["files"]) + "\n")
with open(out + "/top", "w") as handle:
    handle.write(bench["top"] + "\n")
with open(out + "/period", "w") as handle:
    handle.write("%g\n" % design["clocks"][0]["period_ns"])
runs = [line.strip() for line in open(runs_file)] if runs_file else bench["plusargs"]
with open(out + "/runs.txt", "w") as handle:
    handle.write("".join(run + "\n" for run in runs if run))
PY
then
  echo "FAIL could not read $design"
  exit 2
fi
{ cat "$out/sources.f"; echo "$models"; } >"$out/files.f"
top=$(cat "$out/top")
period=$(cat "$out/period")

passed=0
failed=0
unrun=0
start=$(date +%s)

# Run each entry of the list and judge it by the bench's own last words
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$out/$name.log
  echo "bench: running $name from $design, core clock $period ns"
  read -r -a words <<<"$plusargs"
  timeout "$run_timeout" poppy sim -f "$out/files.f" -DFUNCTIONAL --timescale 1ns/1ps --top "$top" \
    --seed "$seed" --threads 1 --build-threads 1 "${words[@]}" "+period_ns=$period" </dev/null 2>&1 |
    tee "$log" | grep --line-buffered -E '^\[|^BENCH|^FIGURE' | sed -u 's/^/  /'
  status=${PIPESTATUS[0]}
  reason=$(grep -m1 '^BENCH FAIL' "$log")
  if [ -n "$reason" ]; then
    echo "FAIL $name: ${reason#BENCH FAIL: }"
    echo "$plusargs" >>"$out/failed.txt"
    failed=$((failed + 1))
  elif [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log"; then
    echo "PASS $name"
    echo "$plusargs" >>"$out/passed.txt"
    passed=$((passed + 1))
  else
    echo "NO VERDICT $name: exit $status with no BENCH FAIL line (see $log)"
    tail -5 "$log" | sed 's/^/  /'
    echo "$plusargs" >>"$out/unrun.txt"
    unrun=$((unrun + 1))
  fi
done <"$out/runs.txt"

echo "bench: $passed passed, $failed failed, $unrun without a verdict, in $(( $(date +%s) - start )) s"
if [ $((passed + failed + unrun)) -eq 0 ]; then
  echo "FAIL the design file lists no run"
  exit 2
fi
[ "$unrun" -eq 0 ] || exit 2
[ "$failed" -eq 0 ] || exit 1
