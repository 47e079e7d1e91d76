Spare-cell base
===============

The base ``cubeb_trk_spare`` is release 3.1's function with the revision
field, laid out again with 53 spare-cell clusters (trial spare-3,
runs/spare-trials.rst). ``make spare-synth spare`` rebuilt it on this machine
from commit a8cd01c's inputs with the same result as spare-3: routed repair
from -1.260 to +0.105 ns, hold +0.053 ns.

Sign-off
--------

Run spare-signoff-2 (``make spare-signoff-run SPARE_SIGNOFF_ARGS=--record``
on the layout of commit d3d27fc, every check with the kit's deck of 862
rules)::

  PASS  rebuilt      7 of 7 items passed
  PASS  power        4 of 4 items passed, 592 s
  PASS  drc          3 of 3 items passed, 1289 s
  PASS  mutants      2 of 2 items passed, 1525 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS cubeb_trk_spare: 30 passed; not applicable: frozen, levels, faults, record

================================= ================= =================
figure                            3.1 (fast-lp-3)   base (spare-signoff-2)
================================= ================= =================
setup, worst                      +0.359 ns         +0.355 ns
hold, worst                       +0.070 ns         +0.069 ns
power of the workload             10.874 mW         10.977 mW (at most 11.5)
static drop, VDD and VSS          0.073%, 0.069%    0.072%, 0.065%
cells synthesized                 29,637            29,528 (+ 16 revision ties)
placed design cells               36,949            36,911, and 981 spares
update overhead                   567 cycles        567 cycles
================================= ================= =================

The project's checks (``make spare-checks``) pass: floorplan and pins against
1.0's DEF (53 passed), the spare check on the final DEF (53 clusters, cells by
type, ties, bands, every design cell within 150 um of a cluster, 10 passed),
the revision check on the netlist and every stage's DEF, kept cells and nets,
chains at their stated lengths, the four-state reset run (11 passed), the scan
shift through every chain (10 passed) and the reset widths at 7.636 ns
(8 passed).

With crosstalk (``make spare-metal1-crosstalk``, on spare-signoff-2's
parasitics) the base keeps +0.204 ns of setup (capture mode; func +0.207 ns) and +0.058 ns of
hold, above the floor of zero. The path from ``running`` through the STATUS
pin ``_25874_/B1`` has +2.630 ns of setup and +0.531 ns of hold with
crosstalk, the starting point of ECO 1's timing (review row M7).

Views
-----

``views-spare/`` holds the LEF and six models; they are within 2% of the
period of the flat block at every one of 1,400 port checks. Against release
3.1's committed models (``make spare-views-compare``), 92 of the 1,400 port
checks move by more than 2% of the period, the most at ``smp_armed``'s output
delay in func mode at the slow corner (+0.384 ns), because the layout is new.

Later runs
----------

The stricter antenna deck found no marker on the base's GDS (run
antenna-spare, runs/antenna-spare.rst), and the kit's fill left the same nine
density rules failing as on 3.1 (run fill-spare, runs/fill-spare.rst). The
port registers' spread is the sign-off's own port skew figure: in the release
runs release-7 and release-8 the base's port registers lie within 0.169 ns of
the mean core clock arrival (``u_capture.smp_armed`` at 1.988 ns against a
mean of 1.819 ns, func mode, slow corner), against 0.167 ns in 3.1, with
0.5 ns allowed; the sign-off's clock skew is 0.278 ns (3.1: 0.236 ns).
