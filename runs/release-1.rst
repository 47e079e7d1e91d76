Release 1.0
===========

Run release-1 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of
commit 0200168, the commit of release 1.0. It rebuilt the flow from the RTL,
with the routed repair that counts crosstalk, wrote the views, ran the
project's own checks and the whole sign-off with its release bars, under which
nothing may stand open. It took 25 minutes on 8 cores::

  Running make final-checks
  43 passed, 0 failed
  chain check: 0 failed
  Running make fourstate
  11 passed, 0 failed
  Running make scan-shift
  10 passed, 0 failed
  Running make signoff-run
  PASS  rebuilt      7 of 7 items passed, 2 s
  PASS  drc          3 of 3 items passed, 1162 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cubeb_trk: 31 passed; not applicable: frozen, levels, faults
  update_overhead_cycles 567.0

The final DEF is byte for byte that of run signoff-4, and every figure of the
record equals that run's (setup +0.727 ns, hold +0.076 ns, 20.944 mW, 567
cycles of update overhead). The views it built equal the committed ones.

The sign-off command leaves the kit's extra DRC rules out of a release of this
size. Run signoff-4 ran them on the same layout and passed (3 of 3 items in
3,048 s). Density is not checked by the sign-off for a block; the kit's fill
and density rules on a copy are in run fill-1 and stand open. They are listed in
``signoff/pending`` under the project's own key ``fill_density``, added after
this run; the sign-off command judges no row of the project's own, so the
verdict is unaffected.
