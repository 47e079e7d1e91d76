#!/usr/bin/env bash
# Top-level smoke test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/port}/top
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cases=${CASES:-"short short_l8 bank1 edge_high edge_low groups noise rate full"}
seeds=${SEEDS:-1}
mkdir -p "$build"

passed=0
failed=0

# Build the top with the kit's SRAM and cell models
design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
           "$root/design.json")
sources="$root/tests/top/tb_top.sv"
for file in $design; do
  sources="$sources $root/$file"
done
sources="$sources $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
sources="$sources $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
sources="$sources $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sources="$sources $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

# Build one lane count
build_lanes() {
  local lanes=$1
  echo "top: building for $lanes lanes"
  verilator --binary --timing -j 2 -CFLAGS -O1 -DFUNCTIONAL -Wno-fatal -Wno-lint \
    -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY --top-module tb_top -GLANES=$lanes \
    -Mdir "$build/sim$lanes" $sources >"$build/build$lanes.log" 2>&1
}

for lanes in 12 8; do
  if ! build_lanes $lanes; then
    echo "FAIL build for $lanes lanes (see $build/build$lanes.log)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Run one case and add up its checks
run_case() {
  local name=$1 path=$2 seed=$3
  shift 3
  local log=$build/$name.seed$seed.log
  local lanes=12
  case $name in *_l8) lanes=8 ;; esac
  echo "top: running $name seed $seed $*"
  timeout 900 "$build/sim$lanes/Vtb_top" +case="$path" +verilator+seed+$seed "$@" >"$log" 2>&1
  grep -E '^(PASS|FAIL|INFO)' "$log" | sed "s/^/  /"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL $name seed $seed ended without a summary"
    return 2
  fi
  echo "  $summary"
  run_passed=$(echo "$summary" | cut -d' ' -f1)
  run_failed=$(echo "$summary" | cut -d' ' -f3)
}

for name in $cases; do
  for seed in $seeds; do
    if run_case "$name" "$root/tests/cases/$name.hex" "$seed"; then
      passed=$((passed + run_passed))
      failed=$((failed + run_failed))
    else
      failed=$((failed + 1))
    fi
  done
done

# Stall the update, which must not change the results
if run_case short_stalled "$root/tests/cases/short.hex" 2 +density=160; then
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
else
  failed=$((failed + 1))
fi

# Run with bad inputs, where each listed check must fail
bad_run() {
  local name=$1 path=$2 expected=$3
  shift 3
  if ! run_case "$name" "$path" 1 "$@"; then
    failed=$((failed + 1))
    return
  fi
  local missed=""
  for check in $expected; do
    grep -q "^FAIL $check" "$build/$name.seed1.log" || missed="$missed $check"
  done
  if [ -z "$missed" ]; then
    echo "PASS $name: every listed check failed"
    passed=$((passed + 1))
  else
    echo "FAIL $name: checks that took the bad input:$missed"
    failed=$((failed + 1))
  fi
}

# Corrupt the case's format tag and expected values
bad=$build/bad_expect.hex
python3 - "$root/tests/cases/short.hex" "$bad" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split("\n")
words = [i for i, line in enumerate(lines) if line and not line.startswith("//")]
for offset in [0] + list(range(10, 16)) + [17 + 2 * p for p in range(8)]:
    index = words[offset]
    lines[index] = "%08X" % (int(lines[index], 16) ^ 0x30)
open(sys.argv[2], "w").write("\n".join(lines))
PYTHON
bad_run bad_expect "$bad" "case_format id result_delay result_doppler result_rate result_power \
  result_peak status_edges surface_probes done_cleared scan_out_low" +break=id,done,scan

# Load the wrong bank and leave capture unarmed
bad_run bad_setup "$root/tests/cases/short.hex" "code_load smp_armed block_complete start running \
  irq_done" +break=code,arm

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
