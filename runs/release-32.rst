Release 3.2
===========

Run release-8 is ``make signoff SIGNOFF_ARGS=--release
ECO1_SIGNOFF_ARGS=--release COMPACT_SIGNOFF_ARGS=--release
FAST_SIGNOFF_ARGS=--release LP_SIGNOFF_ARGS=--release
SPARE_SIGNOFF_ARGS=--release SPARE_METAL1_SIGNOFF_ARGS=--release`` in a clean
clone of commit 8dccc39, the commit of release 3.2, with an empty home folder
and no other environment than ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``. It rebuilt the 1.0 layout from the RTL, applied the ECO of 1.1
to it, laid out the compact derivative, the speed grade, the low-power speed
grade and the spare-cell base, applied 3.2's ECO 1 to the base's routed
database, proved the low-power grade's gated copy against the speed grade's
netlist, wrote the views of all seven and the spare map, ran the project's own
checks on the seven layouts and the whole sign-off on the seven
configurations with the release bars, under which nothing may stand open,
timed the layouts from 2.0 on with crosstalk, and ran the bench tests that
must fail and the proofs behind the surviving mutants. It took 84 minutes 44 seconds on 8
cores and ended with exit 0, no target failing.

From its log::

  Running make signoff-run
  SIGNOFF PASS cubeb_trk: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS cubeb_trk-eco1: 32 passed; not applicable: levels, faults
  SIGNOFF PASS cubeb_trk_compact: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS cubeb_trk_fast: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS cubeb_trk_fast_lp: 31 passed; not applicable: frozen, levels, faults
  Running make spare-signoff-run
  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  mutants      2 of 2 items passed, 581 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: ... synth_cells=29528 ... power_mw=10.977 period_ns=7.636 ...
  SIGNOFF PASS cubeb_trk_spare: 31 passed; not applicable: frozen, levels, faults
  Running make spare-checks
  53 passed, 0 failed
  spare check: 10 passed, 0 failed
  chain check: 0 failed
  11 passed, 0 failed
  10 passed, 0 failed
  8 passed, 0 failed
  Running make spare-views-check
  views compare: 1400 port checks, 0 over 2% of the period, 12 on one side only, 0 of them unexplained
  Running make spare-metal1-signoff-run
  PASS  frozen       10 of 10 items passed, 160 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS cubeb_trk_spare-metal1: 32 passed; not applicable: levels, faults
  Running make spare-metal1-checks
  53 passed, 0 failed
  spare check: 10 passed, 0 failed
  revision check: 8 bits passed
  masks: 7 layers differ, 0 of them outside Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4 (13 s)
  Running make spare-metal1-views-check
  views compare: 1400 port checks, 0 over 2% of the period, 12 on one side only, 0 of them unexplained
  Running make spare-metal1-crosstalk
  THROUGH func slow setup _25874_/B1 without 3.5788 with 2.6304 (from u_sequencer.running$_DFF_PP0_/Q)
  XTALK capture slow setup without 0.3543 delta -0.1501 with 0.2042 negative 0
  XTALK capture fast hold without 0.0694 delta -0.0119 with 0.0575 negative 0
  THROUGH capture slow setup spare_30_or2/X without 3.9701 with 3.1213 (from u_sequencer.done$_DFF_PP0_/Q)
  THROUGH func fast hold spare_30_or2/X without 0.5865 with 0.4212 (from u_sequencer.running$_DFF_PP0_/Q)
  Running make spare-metal1-bench-on-base
  ... taken in the cycle of the done pulse: RUNNING and DONE both clear ...
  Running make fast-lp-p1-bench
  PASS the bench fails by a mismatch on the copy with tests/lp/p1-free-clock-gate.patch:
  Running make spare-code-hold-bench
  PASS only the stall run on bank 1 fails, by a mismatch, on the copy with tests/spare/code-hold-bank1.patch:
    BENCH FAIL: RESULT_SUM of bank1 with stalls: read 0x00003b18, expected 0x00003b0d (...)
  Running make mutant-proofs
  16 of 16 properties proved
  build/signoff/spare/report.json: PASS
  power_mw 10.976906691927715
  build/signoff/spare-metal1/report.json: PASS
  power_mw 10.977351854854327

The first crosstalk lines are the base's, the last three the ECO's; both
layouts have the same floor, +0.204 ns of setup and +0.058 ns of hold. The
lines ``FAIL core outputs known ...`` of the four-state run, which the excerpt
leaves out, belong to its negative case, which must fail on the RTL with
``irq_done``'s reset removed, and did; the scan shift's cut case must fail,
and did.

The seven DEFs are byte for byte those recorded: 1.0 that of release-1 (md5
a1ad5480), the ECO of 1.1 that of eco1-5 (640e69c1), the compact derivative
that of compact-2 (e23a7f87), the speed grade that of fast-1 (9d5caf7b), the
low-power speed grade that of fast-lp-3 (ee0a9588), and the base and ECO 1
those of release-7 and of a rebuild in the work tree at commit 75bf4e3
(9fe5ee42 and 97c3ef4c). The views built equal the committed ones in all seven
``views*/`` folders (the sign-off's rebuilt check), the spare map equals the
committed ``doc/spare_map.csv``, and the record check passed on each
configuration against ``runs/signoff.csv``. The GDS streams carry the time of
their writing, so their checksums differ from one build to the next; the
antenna and fill runs of 3.2 name the GDS that they read.

The sign-off command leaves the kit's extra DRC rules out of a release of this
size. Runs spare-signoff-2 and spare-metal1-signoff-1 ran them on the two 3.2
layouts and passed, as the earlier runs did on releases 1.0 to 3.1.

The first run
-------------

Run release-7 was the same command in a clean clone of commit 75bf4e3. It
took 84 minutes 56 seconds and gave SIGNOFF PASS on all seven configurations,
with every project check passing, but ended with exit 2 on its last step::

  FAIL  the spare map differs from the committed one

The map's content was the same; only its header differed, since
``scripts/spare_check.py`` named the DEF by its resolved path, and that path
leaves the build folder when ``build`` links to a folder of another name::

  -# generated by scripts/spare_check.py from build/flow/results/ihp-sg13g2/cubeb_trk/spare/6_final.def; do not edit
  +# generated by scripts/spare_check.py from ../../var/cache/cubeb_trk/rel32/flow/results/ihp-sg13g2/cubeb_trk/spare/6_final.def; do not edit

Commit 290f0a1 names the DEF as make gives it, through the link. Between the
two runs the base's bench also gained its stall run on code bank 1 (patch 08),
and ``make signoff`` and CI gained ``make spare-code-hold-bench`` and ``make
mutant-proofs`` (design review, the paragraph after row M8); neither changes a
layout.

Against release 3.1
-------------------

The 3.1 column is run fast-lp-signoff-1 and its crosstalk run, whose figures
release-8 reproduced; the 3.2 columns are release-8's.

============================= ================= ===================== =====================
figure                        3.1 (fast-lp-3)   3.2 base              3.2 ECO 1
============================= ================= ===================== =====================
``ID``                        0xCB7B0C01        0xCB7B0C01            0xCB7B0C02
setup, func and capture       +0.359 ns         +0.355 ns             +0.355 ns
setup, shift                  +3.144 ns         +3.608 ns             +3.608 ns
hold, fast corner             +0.070 ns         +0.069 ns             +0.069 ns
setup with crosstalk          +0.312 ns         +0.204 ns             +0.204 ns
hold with crosstalk           +0.068 ns         +0.058 ns             +0.058 ns
power of the workload         10.874 mW         10.977 mW             10.977 mW
static drop                   0.073%            0.072%                0.072%
cells synthesized             29,637            29,528                29,719 (its copy)
placed cells                  36,949            37,892, 981 spares    37,892, 981 spares
utilisation                   74.4%             75.1%                 75.1%
wire length                   1,852,117 um      1,890,722 um          1,890,984 um
clock skew (sign-off)         0.236 ns          0.278 ns              0.278 ns
port registers from the mean  0.167 ns          0.169 ns              0.169 ns
coverage, lines and branches  99.4%, 95.1%      99.4%, 95.1%          99.4%, 95.1%
mutants, all and control      27/30, 17/20      27/30, 17/20          27/30, 17/20
update overhead               567 cycles        567 cycles            567 cycles
masks changed against base    --                --                    7 (Metal1 to Metal4,
                                                                      Via1 to Via3)
============================= ================= ===================== =====================

The base gives up 0.108 ns of setup with crosstalk against 3.1 and keeps
+0.204 ns, above the floor of zero. Its power is 0.103 mW above 3.1's: by the
sign-off's split, 0.075 mW in the clock network (3.683 to 3.758 mW) and
0.038 mW in combinational logic, with the sequential group 0.010 mW lower.
The layout is 0.7 points fuller with the spare cells. ECO 1's copy synthesizes
to 191 cells more than the base's, a netlist that only the sign-off's RTL and
equivalence checks read; its layout has exactly the base's cells (goals
``cells_added`` to ``cells_resized`` at 0).

Not checked in this run, as in the earlier release runs: the kit's extra DRC
rules (run in spare-signoff-2 and spare-metal1-signoff-1), the density rules
after fill (runs fill-spare and fill-spare-metal1, which fail as on 3.1; row
``fill_density``), and the stricter antenna deck (runs antenna-spare and
antenna-spare-metal1, no marker). The base's models against 3.1's are not
part of the run (``make spare-views-compare``, which exits 1 with 92 of 1,400
port checks over 2%; row ``views_release_compare``).
