# Bench of a patched copy

# Run the bench of a design file in the simulator: design file, log folder and
# an optional file of runs, one set of plusargs a line
BENCH_COPY_CMD = tools/bench_copy/run.sh
