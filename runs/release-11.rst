Release 1.1
===========

Runs release-2 and release-3 are ``make signoff SIGNOFF_ARGS=--release
ECO1_SIGNOFF_ARGS=--release`` in clean clones, release-2 of commit 7095078 and
release-3 of commit 857f73e, the commit of release 1.1. The second adds only the
bench change of run reset-pulse (``eco/04-short-reset-bench.patch``), the
records and the integration notes to the first. Each run rebuilt the 1.0 layout
from the RTL, applied the ECO to it, wrote the views of both, ran the project's
own checks on both layouts and the whole sign-off on both configurations with
the release bars, under which nothing may stand open. Each took about an hour on
8 cores.

Release-3, from its log::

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
  PASS  rebuilt      7 of 7 items passed, 2 s
  PASS  bench        14 of 14 items passed, 55 s
  PASS  equiv        6 of 6 items passed, 220 s
  PASS  frozen       5 of 5 items passed, 344 s
  PASS  gatesim      20 of 20 items passed, 632 s
  PASS  mutants      2 of 2 items passed, 1059 s
  PASS  drc          3 of 3 items passed, 1187 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cubeb_trk-eco1: 32 passed; not applicable: levels, faults
  update_overhead_cycles 567.0

In both runs the 1.0 layout is byte for byte the DEF of release-1 (md5
a1ad5480) and the ECO's layout that of run eco1-5 (md5 640e69c1), and the views
they built equal the committed ones in ``views/`` and ``views-eco1/``. The
figures of the record equal those of run eco1-signoff-1 for the ECO and of
signoff-4 for 1.0.

The sign-off command leaves the kit's extra DRC rules out of a release of this
size. Run eco1-signoff-1 ran them on the same ECO layout and passed, as
signoff-4 did on 1.0. Density is not checked by the sign-off for a block, and
the project's row ``fill_density`` in ``signoff/pending``, which the command
does not judge, stands for 1.1 as for 1.0.

Release-2, the run before the short-reset bench change, gave the same verdicts::

  SIGNOFF PASS cubeb_trk: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS cubeb_trk-eco1: 32 passed; not applicable: levels, faults
