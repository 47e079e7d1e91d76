Release 3.0
===========

Run release-5 is ``make signoff SIGNOFF_ARGS=--release
ECO1_SIGNOFF_ARGS=--release COMPACT_SIGNOFF_ARGS=--release
FAST_SIGNOFF_ARGS=--release`` in a clean clone of commit 7db8adb, the commit of
release 3.0. It rebuilt the 1.0 layout from the RTL, applied the ECO of 1.1 to
it, laid out the compact derivative and the speed grade from the patched copy,
wrote the views of all four, ran the project's own checks on the four layouts
and the whole sign-off on the four configurations with the release bars, under
which nothing may stand open, and timed the compact and fast layouts with
crosstalk. It took 103 minutes 37 seconds on 8 cores and ended with exit 0.

From its log::

  Running make final-checks
  43 passed, 0 failed
  chain check: 0 failed
  Running make fourstate
  11 passed, 0 failed
  Running make scan-shift
  10 passed, 0 failed
  Running make signoff-run
  PASS  rebuilt      7 of 7 items passed, 4 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cubeb_trk: 31 passed; not applicable: frozen, levels, faults
  Running make eco1-checks
  43 passed, 0 failed
  chain check: 0 failed
  11 passed, 0 failed
  10 passed, 0 failed
  Running make eco1-signoff-run
  PASS  frozen       5 of 5 items passed, 344 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cubeb_trk-eco1: 32 passed; not applicable: levels, faults
  Running make compact-checks
  53 passed, 0 failed
  chain check: 0 failed
  11 passed, 0 failed
  10 passed, 0 failed
  Running make compact-signoff-run
  PASS  drc          3 of 3 items passed, 1228 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cubeb_trk_compact: 31 passed; not applicable: frozen, levels, faults
  Running make compact-crosstalk
  XTALK func slow setup without 0.7268 delta -0.4527 with 0.2741 negative 0
  XTALK capture slow setup without 0.7268 delta -0.5346 with 0.1922 negative 0
  XTALK capture fast hold without 0.0775 delta -0.0033 with 0.0742 negative 0
  Running make fast-signoff-run
  PASS  rebuilt      7 of 7 items passed, 4 s
  PASS  drc          3 of 3 items passed, 1050 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cubeb_trk_fast: 31 passed; not applicable: frozen, levels, faults
  Running make fast-checks
  53 passed, 0 failed
  chain check: 0 failed
  11 passed, 0 failed
  10 passed, 0 failed
  PASS core reset: needs 0.313 ns at the pin, stated 0.500 ns
  PASS core reset in scan mode: 904 reset pins, reached 0.828 to 3.833 ns after the pin, needs 0.389 ns at u_sequencer.carr_freq[4], stated 1.000 ns
  8 passed, 0 failed
  Running make fast-crosstalk
  XTALK func slow setup without 0.2636 delta -0.0513 with 0.2123 negative 0
  XTALK capture slow setup without 0.2636 delta -0.0380 with 0.2256 negative 0
  XTALK capture fast hold without 0.0628 delta -0.0029 with 0.0599 negative 0
  update_overhead_cycles 567.0
  update_overhead_cycles 567.0
  update_overhead_cycles 567.0
  update_overhead_cycles 567.0

The four DEFs are byte for byte those recorded: 1.0 that of release-1 (md5
a1ad5480), the ECO that of eco1-5 (640e69c1), the compact derivative that of
compact-2 (e23a7f87) and the speed grade that of fast-1 (9d5caf7b). So the
switches that the shared scripts gained for the speed grade (``SDC_DIR``, the
routed repair's crosstalk plan hook, the options of the views comparison and
the reset width check) leave releases 1.0 to 2.0 unchanged. The views built
equal the committed ones in ``views/``, ``views-eco1/``, ``views-compact/`` and
``views-fast/``, the record check passed on each configuration, and the
figures that each run printed equal, at the printed precision, those of runs
signoff-4, eco1-signoff-1, compact-signoff-2 and fast-signoff-2. The die goal of the
compact and fast configurations is met at 2,206,521 um2 against 2,206,700 um2.
The floorplan check of 3.0 ran with the pin order of release 1.0's DEF, built
in the same run. (The fourstate lines ``3 passed, 2 failed`` in the log belong
to its negative case, which must fail on the RTL with ``irq_done``'s reset
removed, and did; the scan shift's ``fails chain 3`` lines belong to its cut
case, which must fail, and did.)

The sign-off command leaves the kit's extra DRC rules out of a release of this
size. Runs signoff-4, eco1-signoff-1, compact-signoff-2 and fast-signoff-2 ran
them on the same four layouts and passed. Density is not checked by the
sign-off for a block; the project's row ``fill_density`` in
``signoff/pending``, which the command does not judge, gives each release's
figures (runs fill-2, fill-eco1, fill-compact and fill-fast).
