#!/usr/bin/env bash
# Short reset simulation in Poppy
set -u
set -o pipefail

list=$1
top=$2
log=$3
shift 3

# Refuse to start without the simulator
if ! command -v poppy >/dev/null; then
  echo "FAIL poppy is not on PATH" | tee "$log"
  exit 2
fi

# Time the netlist from the SDF file, or run it without delays
timing=(-nospecify)
if [ -n "${SDF:-}" ]; then
  timing=(-sdf "max:$top.dut=$SDF" -tchk_report "$log.tchk")
fi

timeout "${SIM_TIMEOUT:-1200}" poppy sim -f "$list" -DFUNCTIONAL --timescale 1ns/1ps --top "$top" \
  --seed "${SEED:-1}" --threads 1 --build-threads 1 "${timing[@]}" "$@" >"$log" 2>&1
status=$?

# List the pulse width reports as instance, limit and shortfall in ps
if [ -n "${SDF:-}" ] && [ -f "$log.tchk" ]; then
  awk -F'\t' 'NR > 1 && $4 == "$width" { print $2 "\t" $7 "\t" $8 }' "$log.tchk" >"$log.widths"
fi
exit $status
