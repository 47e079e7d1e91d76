Release 3.1
===========

Run release-6 is ``make signoff SIGNOFF_ARGS=--release
ECO1_SIGNOFF_ARGS=--release COMPACT_SIGNOFF_ARGS=--release
FAST_SIGNOFF_ARGS=--release LP_SIGNOFF_ARGS=--release`` in a clean clone of
commit 1745445, the commit of release 3.1. It rebuilt the 1.0 layout from the
RTL, applied the ECO of 1.1 to it, laid out the compact derivative, the speed
grade and the low-power speed grade from the patched copy (the last with the
patches of ``eco/lp/``), proved the low-power grade's gated copy against the
speed grade's netlist, wrote the views of all five, ran the project's own
checks on the five layouts and the whole sign-off on the five configurations
with the release bars, under which nothing may stand open, and timed the
compact, fast and low-power layouts with crosstalk. It took 108 minutes
24 seconds on 8 cores and ended with exit 0, no target failing.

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
  PASS  frozen       5 of 5 items passed, 297 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cubeb_trk-eco1: 32 passed; not applicable: levels, faults
  Running make compact-checks
  53 passed, 0 failed
  chain check: 0 failed
  11 passed, 0 failed
  10 passed, 0 failed
  Running make compact-signoff-run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cubeb_trk_compact: 31 passed; not applicable: frozen, levels, faults
  Running make compact-crosstalk
  XTALK func slow setup without 0.7268 delta -0.4527 with 0.2741 negative 0
  XTALK capture slow setup without 0.7268 delta -0.5346 with 0.1922 negative 0
  XTALK capture fast hold without 0.0775 delta -0.0033 with 0.0742 negative 0
  Running make fast-signoff-run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cubeb_trk_fast: 31 passed; not applicable: frozen, levels, faults
  Running make fast-checks
  53 passed, 0 failed
  chain check: 0 failed
  11 passed, 0 failed
  10 passed, 0 failed
  8 passed, 0 failed
  Running make fast-crosstalk
  XTALK func slow setup without 0.2636 delta -0.0513 with 0.2123 negative 0
  XTALK capture slow setup without 0.2636 delta -0.0380 with 0.2256 negative 0
  XTALK capture fast hold without 0.0628 delta -0.0029 with 0.0599 negative 0
  Running make fast-lp-gated-proof
  netlist equivalence: PASS, proved in 7 s
  Running make fast-lp-signoff-run
  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  drc          3 of 3 items passed, 814 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=10.874 period_ns=7.636 setup_slack_ns=0.3591 hold_slack_ns=0.069716 ...
  SIGNOFF PASS cubeb_trk_fast_lp: 31 passed; not applicable: frozen, levels, faults
  Running make fast-lp-checks
  53 passed, 0 failed
  chain check: 0 failed
  11 passed, 0 failed
  10 passed, 0 failed
  8 passed, 0 failed
  Running make fast-lp-crosstalk
  XTALK func slow setup without 0.3589 delta -0.0397 with 0.3192 negative 0
  XTALK capture slow setup without 0.3589 delta -0.0469 with 0.3120 negative 0
  XTALK capture fast hold without 0.0697 delta -0.0014 with 0.0683 negative 0
  build/signoff/fast-lp/report.json: PASS
  update_overhead_cycles 567.0
  power_mw 10.874018476283037

The five DEFs are byte for byte those recorded: 1.0 that of release-1 (md5
a1ad5480), the ECO that of eco1-5 (640e69c1), the compact derivative that of
compact-2 (e23a7f87), the speed grade that of fast-1 (9d5caf7b) and the
low-power speed grade that of fast-lp-3 (ee0a9588). So the switches that the
shared scripts gained for the power recovery (the tree step's leaf size,
diameter and longest wire, the routed repair's power recovery) leave releases
1.0 to 3.0 unchanged. The views built equal the committed ones in ``views/``,
``views-eco1/``, ``views-compact/``, ``views-fast/`` and ``views-fast-lp/``,
the record check passed on each configuration, and the figures that each run
printed equal, at the printed precision, those of runs signoff-4,
eco1-signoff-1, compact-signoff-2, fast-signoff-2 and fast-lp-signoff-1. The
power goal of 3.1 is met at 10.874 mW against 16.6 mW, and the die goal of the
compact, fast and low-power configurations at 2,206,521 um2 against
2,206,700 um2. The floorplan checks of 2.0, 3.0 and 3.1 ran with the pin order
of release 1.0's DEF, built in the same run. (The fourstate lines ``FAIL core
outputs known ...`` in the log belong to its negative case, which must fail on
the RTL with ``irq_done``'s reset removed, and did; the scan shift's cut case
must fail, and did.) The GDS streams carry the time of their writing, so their
checksums differ from one build to the next; the antenna and fill runs of 3.1
name the GDS that they read (9cc24f43).

The sign-off command leaves the kit's extra DRC rules out of a release of this
size. Runs signoff-4, eco1-signoff-1, compact-signoff-2, fast-signoff-2 and
fast-lp-signoff-1 ran them on the same five layouts and passed. Density is not
checked by the sign-off for a block; the project's row ``fill_density`` in
``signoff/pending``, which the command does not judge, gives each release's
figures (runs fill-2, fill-eco1, fill-compact, fill-fast and fill-fast-lp).
