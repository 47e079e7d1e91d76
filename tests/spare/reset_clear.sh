#!/usr/bin/env bash
# Reset clear check tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
bad=${RESET_CLEAR_BAD:-$root/build/flow/results/ihp-sg13g2/cubeb_trk/spare_metal1/6_final.v}
good=${RESET_CLEAR_GOOD:-$root/build/flow/results/ihp-sg13g2/cubeb_trk/spare_metal2/6_final.v}
build=${BUILD_DIR:-$root/build/reset-clear-tests}
check="python3 $root/scripts/reset_clear_check.py"
mkdir -p "$build"

passed=0
failed=0

# Run the check on a netlist and compare its exit status with the expected one
expect() {
  local label=$1 want=$2 netlist=$3
  local log="$build/$label.log"
  if [ ! -f "$netlist" ]; then
    echo "FAIL $label: no netlist $netlist"
    failed=$((failed + 1))
    return
  fi
  $check "$netlist" > "$log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -eq 1 ]; }; then
    echo "ok   $label: the check exits $status ($(tail -1 "$log"))"
    passed=$((passed + 1))
  else
    echo "FAIL $label: the check exits $status, expected to $want ($(tail -1 "$log"))"
    failed=$((failed + 1))
  fi
}

# Put one register's clear back in a copy of the mended netlist, on the
# reset net of the request pin register
copy_with_clear() {
  local register=$1 out=$2
  python3 - "$good" "$out" "$register" <<'PYTHON'
import re
import sys

source, out, register = sys.argv[1:]
text = open(source).read()
request = re.search(r"\\u_regport\.host_req_q\$\S*\s*\((.*?)\);", text, re.S)
if not request:
    sys.exit("no request pin register")
reset = re.search(r"\.RESET_B\(([^()]*)\)", request.group(1)).group(1)
target = re.search(r"(\\" + re.escape(register) + r"\$\S*\s*\()(.*?)(\);)", text, re.S)
if not target:
    sys.exit(f"no register {register}")
body = re.sub(r"\.RESET_B\([^()]*\)", f".RESET_B({reset})", target.group(2))
if body == target.group(2):
    sys.exit(f"{register} has no reset pin")
open(out, "w").write(text[:target.start(2)] + body + text[target.end(2):])
print(f"{register} put on {reset.strip()}")
PYTHON
}

echo "reset clear test: the mended netlist passes"
expect mended pass "$good"

echo "reset clear test: the netlist with both races fails"
expect unmended fail "$bad"

for register in 'u_regport.host_addr_q[0]' 'u_registers.code_wdata[7]' 'u_sequencer.code_bank'; do
  label=clear-$(echo "$register" | tr -c 'A-Za-z0-9_\n' '-')
  echo "reset clear test: a copy with $register cleared by the reset fails"
  if copy_with_clear "$register" "$build/$label.v" > "$build/$label-copy.log" 2>&1; then
    expect "$label" fail "$build/$label.v"
  else
    echo "FAIL $label: no copy written ($(tail -1 "$build/$label-copy.log"))"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
