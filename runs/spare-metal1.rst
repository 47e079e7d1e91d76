ECO 1 on the spare-cell base
============================

ECO 1 (``make spare-metal1``, ``flow/eco_spare_metal1.tcl``) is a layout stage
on the base's routed database that writes a database of its own. It finds the
pin by which ``running`` reaches bit 0 of the register read data
(``_25874_/B1``, an ``sg13g2_a22oi_1``), joins the nearest free spare OR gate
that routes without a router DRC violation to ``running`` and ``done``, moves
that pin to the gate's output, and moves the read pins of revision bits 0 and 1
to the other cell of their tie pairs, which gives 0x02. Run spare-metal1-1 is
that stage at commit d3d27fc; its sign-off is run spare-metal1-signoff-1.

From its report::

  spare used            spare_30_or2 (sg13g2_or2_1)
  distance to the pin   112.2 um, to _25874_/B1
  spares tried          spare_19_or2 63.3 um held 2 DRC; spare_30_or2 112.2 um held 0 DRC
  revision              0x02, 2 bits moved
  route method          held
  nets changed          9
  new wire layers       Metal1 1, Metal2 39, Metal3 15, Metal4 1, Via1 14, Via2 19, Via3 1
  cells                 80669 before, 80669 after, 0 moved or resized
  router DRC            0 violations
  antennas              0 violations
  wiring faults         7 (6 in the base, 1 joints where a branch meets an old wire by metal)

Attempts
--------

The aim was Metal1 to Metal3 with Via1 and Via2. Four routing methods were
tried, each on the same edits, and each judged by the nets and layers that
it changed:

=================================================== ======================= ===========================================
method                                              result                  cause
=================================================== ======================= ===========================================
incremental route of the 7 changed nets             9 nets outside the ECO  the router moved neighbours' wires to
                                                    moved (spare_19)        reach the new pins
every other wire held, changed nets routed anew     0 DRC (spare_30), but   ``done`` was routed anew and its Metal5
                                                    Metal4, Metal5, Via3    segment split, and the STATUS pin's old
                                                    and Via4 changed        net moved its Via3 drop
held, ``done`` joined by a branch beside its old    4 DRC on spare_30 and   the old net's Metal2 line runs over the
wire, trimmed nets kept as they are                 on spare_31             moved pin, so the new net shorted to it,
                                                                            and a trimmed tie net left a minimum-area
                                                                            piece
held, ``done`` by a branch, trimmed nets routed     0 DRC (spare_30),       the STATUS pin lies under its old net's
again (the stage as committed)                      Metal4 and Via3 change  own Metal2 line, and the router reaches
                                                    on one net              it only after moving that net's Via3
                                                                            drop 7.56 um north
=================================================== ======================= ===========================================

In the stage as committed, the one change above Metal3 is on ``net7685``, the
copy of ``running`` that left the STATUS pin: its Metal4 wire at x 1,314.7 um
now ends at y 510.40 um instead of 502.84 um, with its Via3 moved with it.
The configuration's ``[frozen]`` table therefore holds Metal5, Via4,
TopMetal1 and TopVia1, and the masks of ECO 1 are Metal1 to Metal4 with Via1
to Via3.

Masks
-----

``make spare-metal1-masks`` compares the two GDS files layer by layer::

  differs  Metal1.drawing   8/0: shapes 11267341 -> 11267336 (-5), 17 removed, 12 added
  differs  Metal2.drawing  10/0: shapes 5151400 -> 5151433 (+33), 36 removed, 69 added
  differs  Via1.drawing    19/0: shapes 4350730 -> 4350733 (+3), 9 removed, 12 added
  differs  Via2.drawing    29/0: shapes 2024369 -> 2024384 (+15), 3 removed, 18 added
  differs  Metal3.drawing  30/0: shapes 2020776 -> 2020801 (+25), 9 removed, 34 added
  differs  Via3.drawing    49/0: shapes 1034687 -> 1034687 (+0), 1 removed, 1 added
  differs  Metal4.drawing  50/0: shapes 212127 -> 212127 (+0), 2 removed, 2 added
  masks: 7 layers differ, 0 of them outside Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4

``make spare-metal1-masks-test`` moves one shape by 0.1 um in copies of the
base's GDS: the comparison fails on a moved Metal5 wire and on a moved GatPoly
shape inside a cell, lists a moved Metal2 wire as an allowed change, and fails
on a missing file (5 passed, 0 failed).

Sign-off
--------

Run spare-metal1-signoff-1 (``make spare-metal1-signoff-run
SPARE_METAL1_SIGNOFF_ARGS=--record``, layouts of commit d3d27fc, the bench
patch of commit 2050ab9, every check with the kit's deck of 862 rules)::

  PASS  frozen       10 of 10 items passed, 227 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1362 s
  SIGNOFF PASS cubeb_trk_spare-metal1: 31 passed; not applicable: levels, faults, record

The goals: 0 cells added, removed, moved or resized, and 9 nets rerouted
against at most 12 (nine in the ECO's report, three more for nets that the
sign-off might count by a moved pin access alone). Setup +0.355 ns, hold
+0.069 ns, power 10.977 mW, update overhead 567 cycles, as the base. Bench
15 of 15, coverage 99.4% of lines and 95.1% of branches, mutants 27 of 30 and
17 of 20.

The project's checks (``make spare-metal1-checks``) pass: floorplan and pins
against 1.0's DEF (53 passed), the spare check with the used spare allowed off
its tie net, the revision check at 0x02 on the ECO's netlist, final DEF and
final netlist, kept cells, chains, the four-state reset run (11 passed), the
scan shift (10 passed), the reset widths at 7.636 ns (8 passed) and the masks.
The views of ``views-spare-metal1/`` are within 2% of the period of the flat
block at every port check (1,400 checks, 0 over).

The bench patch's failure on the base (``make spare-metal1-bench-on-base``):
with the bench's ID set back to 0xCB7B0001, the status run on the base fails
with::

  BENCH FAIL: STATUS 0x00000000 in the update of one pass, read aimed at core cycle 0
  from the rise of DONE, taken in the cycle of the done pulse: RUNNING and DONE both clear

and passes with the RTL patch ("5 one-pass updates, 1 reads of STATUS taken in
the cycle of the done pulse, 548 checks passed"). Without that change of the
ID the run stops at the ID check first (``ID reads 0xcb7b0c01``). The status
run reaches core cycles -3, -2, 0 and +1 from the rise of DONE, and no host
edge reaches cycle -1, so that cycle is not read.

Timing through the changed pins
-------------------------------

``make spare-metal1-crosstalk`` times both layouts through the pins that the
ECO moved, each on its own sign-off parasitics (spare-signoff-2 and
spare-metal1-signoff-1), without and with crosstalk (review row M7). The
revision pins sit on tie nets and have no path.

============================== ===================== =====================
path, with crosstalk           base                  ECO 1
============================== ===================== =====================
setup through ``_25874_/B1``   +2.630 ns (func),     +3.190 ns (func),
                               +2.560 ns (capture)   +3.121 ns (capture)
hold through ``_25874_/B1``    +0.531 ns             +0.421 ns
setup from ``done`` through    --                    +3.121 ns (capture)
``spare_30_or2/B``
hold from ``done``             --                    +0.470 ns
worst setup, whole layout      +0.204 ns (capture)   +0.204 ns (capture)
worst hold, whole layout       +0.058 ns             +0.058 ns
============================== ===================== =====================

The crosstalk floor of zero holds on both layouts in every mode.
