ECO 2 of release 3.2 under the release bars
===========================================

Run release-9 is ``make signoff SIGNOFF_ARGS=--release
ECO1_SIGNOFF_ARGS=--release COMPACT_SIGNOFF_ARGS=--release
FAST_SIGNOFF_ARGS=--release LP_SIGNOFF_ARGS=--release
SPARE_SIGNOFF_ARGS=--release SPARE_METAL1_SIGNOFF_ARGS=--release
SPARE_METAL2_SIGNOFF_ARGS=--release`` in a clean clone of commit 6261850, with
an empty home folder and no other environment than ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE``. Between commit a69b965, whose layout
spare-metal2-signoff-1 signed off, and commit 6261850, the design and the layout
stage are unchanged but for the list of moved pins that ECO 2's stage writes
(the DEF stays e85b75fc); the other changes are the crosstalk timing's
annotation check, the interface guide, the README and the records. The run rebuilt the layouts of 1.0 to 3.2
ECO 1 and ECO 2 on ECO 1's routed database, wrote the views of all eight and
the spare map, ran the project's own checks on the eight layouts and the whole
sign-off on the eight configurations with the release bars, under which
nothing may stand open, timed the layouts from 2.0 on with crosstalk, and ran
the bench tests that must fail and the proofs behind the surviving mutants. It
ended with exit 0, no target failing, after 124 minutes 27 seconds on 8 cores;
for part of that time other runs shared the machine's remaining cores, so the
time is longer than release-8's 85 minutes for seven configurations.

The eight final DEFs equal those of the earlier sign-offs byte for byte:

============================ ========= ===================================
layout                       DEF md5   as in run
============================ ========= ===================================
1.0                          a1ad5480  release-1
1.1                          640e69c1  eco1-5
2.0                          e23a7f87  compact-2
3.0                          9d5caf7b  fast-1
3.1                          ee0a9588  fast-lp-3
3.2 base                     9fe5ee42  release-8
3.2 ECO 1                    97c3ef4c  release-8
ECO 2 on 3.2 ECO 1           e85b75fc  spare-metal2-signoff-1
============================ ========= ===================================

From its log::

  Running make signoff-run
  SIGNOFF PASS cubeb_trk: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS cubeb_trk-eco1: 32 passed; not applicable: levels, faults
  SIGNOFF PASS cubeb_trk_compact: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS cubeb_trk_fast: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS cubeb_trk_fast_lp: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS cubeb_trk_spare: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS cubeb_trk_spare-metal1: 32 passed; not applicable: levels, faults
  Running make spare-metal2-signoff-run
  PASS  frozen       12 of 12 items passed, 336 s
  PASS  drc          3 of 3 items passed, 659 s
  PASS  mutants      2 of 2 items passed, 748 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=29733 ... power_mw=10.978 period_ns=7.636
    setup_slack_ns=0.35459 hold_slack_ns=0.069494 ...
  SIGNOFF PASS cubeb_trk_spare-metal2: 32 passed; not applicable: levels, faults
  Running make spare-metal2-checks
  53 passed, 0 failed
  spare check: 10 passed, 0 failed
  11 passed, 0 failed
  10 passed, 0 failed
  8 passed, 0 failed
  reset clear: PASS
  masks: PASS
  Running make spare-metal2-views-check
  views compare: 1400 port checks, 0 over 2% of the period, 12 on one side only, 0 of them unexplained
  Running make spare-metal2-crosstalk
  XTALK func slow setup without 0.3543 delta -0.1473 with 0.2070 negative 0
  XTALK func fast hold without 0.0694 delta -0.0118 with 0.0576 negative 0
  XTALK capture slow setup without 0.3543 delta -0.1501 with 0.2042 negative 0
  Running make mutant-proofs
  16 of 16 properties proved
  exit 0

ECO 2's figures equal those of spare-metal2-signoff-1 (the record check
compares 18 of them with ``runs/signoff.csv`` within 2%): setup +0.355 ns,
hold +0.069 ns, 10.978 mW, 29,733 synthesized cells, the frozen layers
unchanged against ECO 1, and the goals of 0 cells added, removed, moved or
resized and 34 nets rerouted met. The other seven configurations give the
figures of release-8 and the earlier release runs.

The lines ``3 passed, 2 failed`` of the four-state runs in the log are the
run on a copy of the RTL with ``irq_done``'s reset removed, which must fail;
the bench lines marked ``FAIL`` are the three bench tests that must fail, and
each of them is followed by its ``PASS`` line.

What this run does not cover: the project's checks that ``make signoff`` leaves
out (the stricter antenna deck and the kit's fill, recorded in
``runs/antenna-spare.rst`` and ``runs/fill-spare.rst``), the proofs on ECO 2's
own copy of the RTL (``make mutant-proofs-spare-metal2``, added after commit
6261850 and run on its own as proofs-spare-metal2-1), and the open items of
ECO 2 that ``runs/spare-metal2.rst`` lists. ECO 2 is not tagged as a release.
