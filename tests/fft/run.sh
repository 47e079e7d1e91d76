#!/bin/sh
# Cubeb-TRK FFT unit test
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/fft
mkdir -p "$build"
passed=0
failed=0

# make the vectors from the reference model
python3 "$root/tests/fft/gen_vectors.py" --out "$build/vectors"
python3 "$root/tests/fft/gen_vectors.py" --out "$build/corrupt" --corrupt

# Build the testbench with the simulator. Registers start from random
# values, so that no result may depend on a register that nothing set.
echo "fft: building the testbench"
verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
  --top-module cubeb_fft_tb -Mdir "$build/sim" \
  "$root/tests/fft/cubeb_fft_tb.sv" "$root/rtl/cubeb_fft.sv" "$root/rtl/cubeb_fft_cmul.sv" \
  > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; echo "fft: 0 passed, 1 failed"; exit 1; }

# compare every bin of the back-to-back frames
echo "fft: back-to-back frames against the model"
if "$build/sim/Vcubeb_fft_tb" +verilator+rand+reset+2 +vectors="$build/vectors"; then
  passed=$((passed + 1))
else
  echo "fft: FAIL frames differ from the model"
  failed=$((failed + 1))
fi

# The same run with one expected bin changed must report exactly one bad frame.
echo "fft: one corrupted expected bin, which the testbench must catch"
if "$build/sim/Vcubeb_fft_tb" +verilator+rand+reset+2 +vectors="$build/corrupt" > "$build/corrupt.log" 2>&1; then
  echo "fft: FAIL the corrupted bin passed unnoticed"
  failed=$((failed + 1))
elif grep -qx "[0-9]* passed, 1 failed" "$build/corrupt.log"; then
  grep "^mismatch" "$build/corrupt.log"
  echo "fft: the corrupted bin was caught"
  passed=$((passed + 1))
else
  tail -n 5 "$build/corrupt.log"
  echo "fft: FAIL the corrupted run did not report exactly one bad frame"
  failed=$((failed + 1))
fi

echo "fft: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
