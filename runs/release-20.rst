Release 2.0
===========

Run release-4 is ``make signoff SIGNOFF_ARGS=--release
ECO1_SIGNOFF_ARGS=--release COMPACT_SIGNOFF_ARGS=--release`` in a clean clone
of commit 3d8755e, the commit of release 2.0. It rebuilt the 1.0 layout from
the RTL, applied the ECO of 1.1 to it, laid out the compact derivative from the
patched copy, wrote the views of all three, ran the project's own checks on the
three layouts and the whole sign-off on the three configurations with the
release bars, under which nothing may stand open, and timed the compact layout
with crosstalk. It took 81 minutes on 8 cores and ended with exit 0.

From its log::

  Running make final-checks
  43 passed, 0 failed
  chain check: 0 failed
  Running make fourstate
  11 passed, 0 failed
  Running make scan-shift
  10 passed, 0 failed
  Running make signoff-run
  PASS  rebuilt      7 of 7 items passed, 2 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cubeb_trk: 31 passed; not applicable: frozen, levels, faults
  Running make eco1-checks
  43 passed, 0 failed
  chain check: 0 failed
  11 passed, 0 failed
  10 passed, 0 failed
  Running make eco1-signoff-run
  PASS  frozen       5 of 5 items passed, 357 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cubeb_trk-eco1: 32 passed; not applicable: levels, faults
  Running make compact-checks
  53 passed, 0 failed
  chain check: 0 failed
  11 passed, 0 failed
  10 passed, 0 failed
  Running make compact-signoff-run
  PASS  drc          3 of 3 items passed, 1091 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cubeb_trk_compact: 31 passed; not applicable: frozen, levels, faults
  Running make compact-crosstalk
  XTALK func slow setup without 0.7268 delta -0.4527 with 0.2741 negative 0
  XTALK capture slow setup without 0.7268 delta -0.5346 with 0.1922 negative 0
  XTALK capture fast hold without 0.0775 delta -0.0033 with 0.0742 negative 0
  update_overhead_cycles 567.0
  update_overhead_cycles 567.0
  update_overhead_cycles 567.0

The 1.0 layout is byte for byte the DEF of release-1 (md5 a1ad5480), the ECO's
that of run eco1-5 (md5 640e69c1), and the compact layout that of run
compact-2 (md5 e23a7f87). The views built equal the committed ones in
``views/``, ``views-eco1/`` and ``views-compact/``, and the figures of each
record equal those of runs signoff-4, eco1-signoff-1 and compact-signoff-2.
The die goal of the compact configuration is met at 2,206,521 um2 against
2,206,700 um2. (The fourstate lines ``3 passed, 2 failed`` in the log belong to
its negative case, which must fail on the RTL with ``irq_done``'s reset
removed, and did.)

The sign-off command leaves the kit's extra DRC rules out of a release of this
size. Runs signoff-4, eco1-signoff-1 and compact-signoff-2 ran them on the same
three layouts and passed. Density is not checked by the sign-off for a block;
the project's row ``fill_density`` in ``signoff/pending``, which the command
does not judge, gives each release's figures (runs fill-2, fill-eco1 and
fill-compact).
