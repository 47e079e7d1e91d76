#!/usr/bin/env bash
# Four-state reset test
set -u
set -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/fourstate}
seed=${SEED:-1}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
netlist=${NETLIST:-$root/build/flow/results/ihp-sg13g2/cubeb_trk/base/1_2_yosys.v}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

passed=0
failed=0
not_run=0
start=$(date +%s)

# Refuse to start without the simulator or the kit models
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
if ! command -v poppy >/dev/null; then
  echo "FAIL poppy is not on PATH"
  echo "0 passed, 1 failed"
  exit 1
fi
for model in $models; do
  if [ ! -f "$model" ]; then
    echo "FAIL missing kit model $model"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Write a file list from an RTL folder or a netlist
write_list() {
  local list=$1 design=$2
  echo "$here/tb_fourstate.sv" >"$list"
  if [ -d "$design" ]; then
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      "${DESIGN_JSON:-$root/design.json}" | sed -E "s|^(.*/)?rtl/|$design/|" >>"$list"
  else
    echo "$design" >>"$list"
  fi
  echo "$models" >>"$list"
}

# Run one case, echo its lines as they come and read its summary
run_case() {
  local name=$1 list=$2
  shift 2
  local log=$build/$name.log
  echo "fourstate: running $name, seed $seed"
  timeout 600 poppy sim -f "$list" -DFUNCTIONAL --timescale 1ns/1ps --top tb --seed "$seed" \
    --threads 1 --build-threads 2 "$@" 2>&1 | tee "$log" | sed -u 's/^/  /'
  case_status=${PIPESTATUS[0]}
  case_summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  case_passed=$(echo "$case_summary" | cut -d' ' -f1)
  case_failed=$(echo "$case_summary" | cut -d' ' -f3)
}

# Add up a case that must pass
count_case() {
  local name=$1
  if [ -z "$case_summary" ]; then
    echo "FAIL $name ended without a summary, exit $case_status (see $build/$name.log)"
    failed=$((failed + 1))
  elif [ "$case_status" -ne 0 ] && [ "$case_failed" -eq 0 ]; then
    echo "FAIL $name exited $case_status after a clean summary (see $build/$name.log)"
    failed=$((failed + 1))
  else
    passed=$((passed + case_passed))
    failed=$((failed + case_failed))
  fi
}

# Check the RTL
write_list "$build/rtl.f" "$rtl"
run_case rtl "$build/rtl.f"
count_case rtl

# Take the reset off irq_done in a copy of the RTL, which the check must refuse
bug=$build/rtl_irq_done_reset
rm -rf "$bug"
cp -r "$rtl" "$bug"
if patch -p1 -s -d "$bug" --no-backup-if-mismatch <"$here/irq_done_reset.patch" \
     >"$build/patch.log" 2>&1; then
  write_list "$build/bug.f" "$bug"
  run_case irq_done_reset "$build/bug.f"
  if [ -n "$case_summary" ] && [ "$case_status" -ne 0 ] && [ "$case_failed" -gt 0 ] &&
     grep -q '^MISS .*core outputs .*irq_done' "$build/irq_done_reset.log"; then
    echo "PASS the check failed, as it must, on the RTL with irq_done's reset removed"
    passed=$((passed + 1))
  else
    echo "FAIL the check did not catch irq_done's missing reset (see $build/irq_done_reset.log)"
    failed=$((failed + 1))
  fi
else
  echo "FAIL the test bug did not apply to $rtl (see $build/patch.log)"
  failed=$((failed + 1))
fi

# Check the synthesized netlist, where synthesis has made one
if [ -f "$netlist" ]; then
  newer=$(find "$rtl" -name '*.sv' -newer "$netlist" | head -1)
  if [ -n "$newer" ]; then
    echo "INFO the netlist is older than $(basename "$newer"), so it may not match the RTL"
  fi
  write_list "$build/netlist.f" "$netlist"
  run_case netlist "$build/netlist.f" -nospecify
  count_case netlist
else
  echo "NOT RUN netlist: there is no synthesized netlist at $netlist"
  not_run=$((not_run + 1))
fi

echo "fourstate: done in $(( $(date +%s) - start )) s, cases not run: $not_run"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
