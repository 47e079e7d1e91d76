#!/usr/bin/env bash
# Register port tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/port}
seeds=${SEEDS:-"1 2 3 4"}
rounds=${ROUNDS:-40}
mkdir -p "$build"

passed=0
failed=0

# Build one variant of the testbench
build_variant() {
  local name=$1 sync=$2
  echo "port: building $name"
  verilator --binary --timing -j 2 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-INITIALDLY -Wno-ZERODLY \
    --top-module tb_port -Mdir "$build/$name" \
    "$root/tests/port/tb_port.sv" "$root/rtl/cubeb_regport.sv" "$root/rtl/cubeb_registers.sv" \
    "$sync" "$root/rtl/cubeb_reset_sync.sv" >"$build/$name.build.log" 2>&1
}

# Lint the two units on their own
echo "port: lint"
if verilator --lint-only -Wall "$root/rtl/cubeb_regport.sv" "$root/rtl/cubeb_sync.sv" \
     >"$build/lint_regport.log" 2>&1 &&
   verilator --lint-only -Wall "$root/rtl/cubeb_registers.sv" >"$build/lint_registers.log" 2>&1; then
  echo "PASS lint"
  passed=$((passed + 1))
else
  echo "FAIL lint (see $build/lint_*.log)"
  failed=$((failed + 1))
fi

# Run both variants over the seeds
for variant in plain jitter; do
  if [ "$variant" = plain ]; then
    sync=$root/rtl/cubeb_sync.sv
  else
    sync=$root/tests/port/sync_jitter.sv
  fi
  if ! build_variant "$variant" "$sync"; then
    echo "FAIL build $variant (see $build/$variant.build.log)"
    failed=$((failed + 1))
    continue
  fi
  for seed in $seeds; do
    log=$build/$variant.seed$seed.log
    echo "port: running $variant seed $seed"
    timeout 600 "$build/$variant/Vtb_port" +verilator+seed+$seed +rounds=$rounds >"$log" 2>&1
    grep -E '^(FAIL|INFO)' "$log" | sed "s/^/  /"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$summary" ]; then
      echo "FAIL $variant seed $seed ended without a summary"
      failed=$((failed + 1))
      continue
    fi
    echo "  $summary"
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
