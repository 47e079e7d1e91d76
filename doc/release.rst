Releases
========

ECO 2 on release 3.2 ECO 1
--------------------------

ECO 2, ``cubeb_trk_spare-metal2``, is a metal-only change of 3.2's ECO 1 that
takes 78 registers off the resets: the register file's code SRAM enables,
address and data, the sequencer's copy of the code bank, and the register
port's pin registers of write flag, address and data. A core reset can then
no longer change a code SRAM's address or data inside its hold window after a
write, and a host reset can no longer change a request in the edge at which
the port takes it. Every earlier layout, 1.0 to 3.2 ECO 1, carries both races.
The function is otherwise ECO 1's, and ``ID`` reads 0xCB7B0C02 as on ECO 1.

ECO 2 is a stage on ECO 1's routed database (``make spare-metal2``) with the
patch of ``eco/spare-metal2/``. It adds, removes, moves and resizes no cell,
reroutes 34 nets and changes Metal1 to Metal3 with Via1 and Via2 alone. Run
spare-metal2-signoff-1 gave SIGNOFF PASS with the spare-cell base's limits,
with setup +0.355 ns, hold +0.069 ns and 10.98 mW as ECO 1
(``runs/spare-metal2.rst``). Run release-9, ``make signoff`` with the release
bars on all eight configurations from a clean checkout of commit 6261850, gave
SIGNOFF PASS with nothing open on each, ECO 2 among them, and rebuilt all eight
layouts byte for byte (``runs/release-32-eco2.rst``). ECO 2 is not tagged as a
release. Its views are in ``views-spare-metal2/``.

Release 3.2
-----------

Release 3.2 holds two layouts of the low-power speed grade. The base
``cubeb_trk_spare`` lays out 3.1's function again with 53 spare-cell clusters
(981 cells) and a revision field in ``ID`` bits 7:0, each bit from its own
pair of tie cells, and reads ``ID`` 0xCB7B0C01. It keeps 3.1's constraints,
compact outline, pins on the same edges in the same order, floorplan and clock
gates, and its limits are 3.1's with ``power_mw`` at most 11.5. ECO 1,
``cubeb_trk_spare-metal1``, is a metal-only change of that base: a spare OR
gate makes ``STATUS.RUNNING`` read as ``running | done``, so that a read in the
cycle of the done pulse no longer sees both bits clear, and the revision reads
0x02. It adds, removes, moves and resizes no cell and reroutes 9 nets.

The base is the speed grade's flow with ``flow/spare.mk`` on the copy with the
patches of ``eco/spare/`` (the revision field, and a stall run on code bank 1
in the bench). The clusters are placed as fixed instances at the end of the
floorplan stage, so that every placement sees them. ECO 1 is a stage on the
base's routed database with a database of its own (``make spare-metal1``),
with the patches of ``eco/spare-metal1/``. Release 3.2 is commit 8dccc39. The
release run release-8, ``make signoff`` with ``--release`` on all seven
configurations from a clean checkout of that commit, rebuilt 1.0 to 3.1 byte
for byte, laid out the base, applied ECO 1, and gave SIGNOFF PASS with nothing
open on all seven, with the project's own checks, the reset widths and the
crosstalk floor passing (``runs/release-32.rst``). The records are
``runs/spare-trials.rst``, ``runs/spare.rst``, ``runs/spare-metal1.rst``,
``runs/antenna-spare.rst`` and ``runs/fill-spare.rst``.

============================== =====================================================
view of release 3.2            where
============================== =====================================================
abstracts with antenna figures ``views-spare/cubeb_trk.lef`` (base) and
                               ``views-spare-metal1/cubeb_trk.lef`` (ECO 1), committed
timing models, 3 modes x 2     ``views-spare/`` and ``views-spare-metal1/``,
corners, each layout           ``cubeb_trk_MODE_CORNER.lib``, committed
spare map                      ``doc/spare_map.csv``, committed
layout, netlist, parasitics,   ``build/views-spare/`` and ``build/views-spare-metal1/``
constraints by mode            from ``make spare-views spare-metal1-views``, not committed
============================== =====================================================

===================== ===================================================
figure of release 3.2 value (runs spare-signoff-2, spare-metal1-signoff-1)
===================== ===================================================
core clock            7.636 ns (130.96 MHz)
power                 10.98 mW on the workload (3.1: 10.87 mW), estimate
worst setup slack     +0.355 ns (func, capture), +3.608 ns (shift)
worst hold slack      +0.069 ns, fast corner
with crosstalk        +0.204 ns setup, +0.058 ns hold (``make spare-metal1-crosstalk``)
die                   1,758.24 x 1,254.96 um, 2,206,521 um2
utilisation           75.1%
cells                 29,528 synthesized, 36,911 placed design cells and 981
                      spare cells
static drop           0.072% on VDD, 0.065% on VSS, estimate
update overhead       567 cycles over P x 8,192 (at most 1,500)
coverage, mutants     99.4% lines, 95.1% branches; 27/30, 17/20
ECO 1                 0 cells added, removed, moved or resized, 9 nets
                      rerouted; masks Metal1 to Metal4, Via1 to Via3
===================== ===================================================

The open items of 3.1 stand for 3.2, with these changes. ECO 1 changes seven
masks, not the five it aimed at, because one net's Metal4 drop moves
(``signoff/pending`` row ``eco_masks``). The base's models differ from 3.1's
by more than 2% of the period on 92 of 1,400 port checks (at most +0.384 ns,
``smp_armed``), so a chip that moves from 3.1 to 3.2 times its paths to the
macro again (row ``views_release_compare``). The fill and the stricter antenna
deck ran on both GDS files (runs fill-spare and antenna-spare). The six
mutants that survive have the properties behind their arguments proved, with
one step of the pass pipeline assumed.

Release 3.1
-----------

Release 3.1 is the low-power speed grade: release 3.0 with the power of the
sign-off's workload cut from 22.17 mW to 10.87 mW, exactly the function of
release 1.1, in the compact outline with the same pins on the same edges in
the same order, at the 7.636 ns core clock with 3.0's port budgets. Its level
is ``cubeb_trk_fast_lp``, configured in ``signoff/cubeb_trk_fast_lp.toml``
with its own locked limits (3.0's with ``power_mw`` at most 16.6). The module
stays ``cubeb_trk``; ``ID`` reads as in 1.1 to 3.0.

The change is in a copy of the patched 1.1 RTL, by two patches in ``eco/lp/``
with the record of the power split as their reason: 16 clock gates in front of
the groups of registers that share an enable (1,135 registers, the stalled
groups with their region's ``~stall`` in the gate's enable), and read
registers of the 512x64 and code memories that load only in the first cycle
without hold after a read (416 registers behind 8 gates). The gated copy alone
is proved against the 1.1 RTL through 3.0's synthesised netlist (``make
fast-lp-gated-proof``), and the layout against the patched copy by the
sign-off's equivalence and RTL checks; the locked bench passes on the copy,
with its stall runs and ``RESULT_SUM``. The layout is the speed grade's flow
with ``flow/fast_lp.mk``: the same floorplan, pin script, grid and feed
points, the gates' enables held 0.7 ns early before the tree, and wires over
600 um buffered at the tree. Clustering the tree's leaves for capacitance and
sizing recovery after the routed repair were tried and gave nothing
(runs/fast-lp-trials.rst). Shared scripts gained only switches that releases
1.0 to 3.0 leave unset, and ``make signoff`` rebuilds their DEFs byte for byte.

Run fast-lp-signoff-1, ``make fast-lp-signoff-run LP_SIGNOFF_ARGS=--record``
on the layout of fast-lp-3 with the kit's extra DRC rules, gave SIGNOFF PASS
with the power and die goals met, and the project's own checks, the reset
widths and the crosstalk floor pass on that layout. Release 3.1 is commit
1745445. The release run release-6, ``make signoff SIGNOFF_ARGS=--release
ECO1_SIGNOFF_ARGS=--release COMPACT_SIGNOFF_ARGS=--release
FAST_SIGNOFF_ARGS=--release LP_SIGNOFF_ARGS=--release`` from a clean checkout
of that commit, rebuilt 1.0, 1.1, 2.0 and 3.0 byte for byte, laid out the
low-power speed grade with the DEF of fast-lp-3, proved its gated copy, and
gave SIGNOFF PASS with nothing open on all five configurations, with the
project's own checks, the reset widths and the crosstalk floor passing
(``runs/release-31.rst``). The records are
``runs/power-split.rst``, ``runs/fast-lp-trials.rst``, ``runs/fast-lp.rst``,
``runs/antenna-fast-lp.rst`` and ``runs/fill-fast-lp.rst``.

============================== =====================================================
view of release 3.1            where
============================== =====================================================
abstract with antenna figures  ``views-fast-lp/cubeb_trk.lef``, committed
timing models, 3 modes x 2     ``views-fast-lp/cubeb_trk_MODE_CORNER.lib``, committed
corners
layout, netlist, parasitics,   ``build/views-fast-lp/`` from ``make fast-lp-views``,
constraints by mode            not committed
============================== =====================================================

===================== ===================================================
figure of release 3.1 value (run fast-lp-signoff-1)
===================== ===================================================
core clock            7.636 ns (130.96 MHz)
power                 10.87 mW on the workload (3.0: 22.17 mW), estimate
worst setup slack     +0.359 ns (func, capture), +3.144 ns (shift)
worst hold slack      +0.070 ns, fast corner
with crosstalk        +0.312 ns setup, +0.068 ns hold (crosstalk-fast-lp-1)
die                   1,758.24 x 1,254.96 um, 2,206,521 um2
utilisation           74.4%
cells                 29,637 synthesized, 36,949 placed, 72 clock gates
static drop           0.073% on VDD, 0.069% on VSS, estimate
update overhead       567 cycles over P x 8,192 (at most 1,500)
coverage, mutants     99.4% lines, 95.1% branches; 27/30, 17/20
===================== ===================================================

The open items of 3.0 stand for 3.1, with these changes: the fill and the
stricter antenna deck ran on its GDS (runs fill-fast-lp and antenna-fast-lp);
its timing models differ from those of 3.0 on 85 of 1,400 port checks by more
than 2% of the period (scan ports, three sample inputs and ``irq_status[3]``),
so a chip that moves from 3.0 to 3.1 times its paths to the macro again
(integration notes, Release 3.1); five mutants survive on the patched copy,
two of which change only power, and the bench is locked for this release; and
the power figure holds for a workload like the sign-off's.

Release 3.0
-----------

Release 3.0 is the speed grade of release 2.0: exactly the function of release
1.1 (the patched copy, unchanged), in the compact outline with the same pins on
the same edges in the same order, with the core clock at 7.636 ns
(130.96 MHz, for chips that clock the macro at 64 times the 2.046 MHz sample
rate). Every port budget that the requirements give as a share of the core
period scales with it (``smp_`` 4.964 ns, ``irq_`` 3.437 ns, ``scan_`` 3.055 ns
outside, setup uncertainty 0.230 ns); the host clock, shift, hold uncertainty,
OCV, drop, layers, update overhead and die goal stay as locked. The level is
``cubeb_trk_fast``, configured in ``signoff/cubeb_trk_fast.toml`` with its own
locked limits, and its constraints are ``constraints/fast/``. The module stays
``cubeb_trk``; the patched copy is synthesised again for 7.636 ns, and
equivalence and the RTL check prove that netlist and the layout against the 1.1
RTL. ``ID`` reads as in 1.1 and 2.0. No RTL changed.

The layout is the compact flow of 2.0 with the new constraints
(``flow/fast.mk``): same floorplan, pin script, grid and feed points. The
crosstalk plan of review item G1 (net rules for Metal4/Metal5 and double
spacing on the nets that the estimate names) was tried and is off in the
released flow, because its global routes overflowed; the routed repair, which
counts crosstalk, closed both named paths (runs/fast-trials.rst). Shared
scripts gained only switches that releases 1.0 to 2.0 leave unset, and ``make
signoff`` rebuilds their DEFs byte for byte.

Run fast-signoff-2, ``make fast-signoff-run FAST_SIGNOFF_ARGS=--record`` on
the layout of fast-1 with the kit's extra DRC rules, gave SIGNOFF PASS with the
die goal met, and the project's own checks, the reset widths and the crosstalk
floor pass on that layout. Release 3.0 is commit 7db8adb. The release run release-5,
``make signoff SIGNOFF_ARGS=--release ECO1_SIGNOFF_ARGS=--release
COMPACT_SIGNOFF_ARGS=--release FAST_SIGNOFF_ARGS=--release`` from a clean
checkout of that commit, rebuilt 1.0, 1.1 and 2.0 byte for byte, laid out the
speed grade with the DEF of fast-1, and gave SIGNOFF PASS with nothing open on
all four configurations, with the project's own checks, the reset widths and
the crosstalk floor passing (``runs/release-30.rst``). The records are
``runs/crosstalk-estimate.rst``, ``runs/fast-trials.rst``, ``runs/fast.rst``,
``runs/antenna-fast.rst`` and ``runs/fill-fast.rst``.

============================== =====================================================
view of release 3.0            where
============================== =====================================================
abstract with antenna figures  ``views-fast/cubeb_trk.lef``, committed
timing models, 3 modes x 2     ``views-fast/cubeb_trk_MODE_CORNER.lib``, committed
corners
layout, netlist, parasitics,   ``build/views-fast/`` from ``make fast-views``,
constraints by mode            not committed
============================== =====================================================

===================== ===================================================
figure of release 3.0 value (run fast-signoff-2)
===================== ===================================================
core clock            7.636 ns (130.96 MHz)
worst setup slack     +0.264 ns (func, capture), +2.983 ns (shift)
worst hold slack      +0.063 ns, fast corner
with crosstalk        +0.212 ns setup, +0.060 ns hold (crosstalk-fast-1b)
die                   1,758.24 x 1,254.96 um, 2,206,521 um2
utilisation           74.1%
cells                 28,877 synthesized, 36,409 placed
power                 22.2 mW, estimate
static drop           0.113% on VDD, 0.124% on VSS, estimate
update overhead       567 cycles over P x 8,192 (at most 1,500)
coverage, mutants     99.5% lines, 98.0% branches; 28/30, 19/20
===================== ===================================================

The open items of 2.0 stand for 3.0, with these changes: the fill and the
stricter antenna deck ran on its GDS (runs fill-fast and antenna-fast), and its
timing models differ from those of 2.0 on 30 of 1,400 port checks by more than
2% of the period, all on scan ports and ``irq_status[3]``, so a chip that moves
from 2.0 to 3.0 times its paths to the macro again (integration notes, Release
3.0).

Release 2.0
-----------

Release 2.0 is the compact derivative of release 1.1: exactly its function,
clocks, modes, ports, port budgets and limits, in a die of 1,758.24 x
1,254.96 um (2,206,521 um2), three quarters of the die of 1.0 and 1.1, with
every pin on its edge of 1.0 and in its order. The level is
``cubeb_trk_compact``, configured in ``signoff/cubeb_trk_compact.toml`` with
its own locked limits, whose one difference from those of ``cubeb_trk`` is the
die goal of 2,206,700 um2. The module stays ``cubeb_trk``, and its RTL, model
and testbench are the patched copy of 1.1, so equivalence and the RTL check
prove the layout against the 1.1 RTL. ``ID`` reads as in 1.1, and nothing on
the port tells 1.1 and 2.0 apart.

The layout has its own floorplan and pin scripts (``flow/compact_*.tcl``,
settings in ``flow/compact.mk``): one gap in the second memory row, the north
and surface rows a halo apart with pockets at the east end, the code memories
in the logic region, and pins spread over windows of the new floorplan in the
order that ``flow/pin_order.txt`` takes from release 1.0's DEF. The read
registers of the 512x64 memories take the double-drive scan flop and the reset
trees 4x buffers, which keeps the netlist equivalent to the RTL. The scripts of
1.0 gained only switches that 1.0 leaves unset, and ``make signoff`` still
rebuilds the DEFs of release-1 and eco1-5.

Release 2.0 is commit 3d8755e. The release run release-4, ``make signoff
SIGNOFF_ARGS=--release ECO1_SIGNOFF_ARGS=--release
COMPACT_SIGNOFF_ARGS=--release`` from a clean checkout of that commit, rebuilt
1.0 and 1.1 byte for byte, laid out the derivative with the DEF of compact-2,
and gave SIGNOFF PASS with nothing open on all three configurations, the die
goal met, and the project's own checks and the crosstalk floor pass on all
three layouts. Run compact-signoff-2 ran the kit's extra DRC rules on the same
layout and passed. The records are ``runs/compact-floorplan.rst``,
``runs/compact.rst`` and ``runs/release-20.rst``.

============================== =====================================================
view of release 2.0            where
============================== =====================================================
abstract with antenna figures  ``views-compact/cubeb_trk.lef``, committed
timing models, 3 modes x 2     ``views-compact/cubeb_trk_MODE_CORNER.lib``, committed
corners
layout, netlist, parasitics,   ``build/views-compact/`` from ``make compact-views``,
constraints by mode            not committed
============================== =====================================================

============================== ===========================================
figure of release 2.0          value (run compact-signoff-2)
============================== ===========================================
worst setup slack              +0.727 ns (func, capture), +3.345 ns (shift)
worst hold slack               +0.078 ns, fast corner
with crosstalk                 +0.192 ns setup, +0.074 ns hold
die                            1,758.24 x 1,254.96 um, 2,206,521 um2
utilisation, placed density    73.9%, 60.0%
cells                          28,900 synthesized, 35,586 placed
power                          20.5 mW, estimate
static drop                    0.127% on VDD, 0.126% on VSS, estimate
update overhead                567 cycles over P x 8,192 (at most 1,500)
coverage, mutants              99.5% lines, 98.0% branches; 28/30, 19/20
============================== ===========================================

The open items of 1.1 below stand for 2.0, with these changes: the fill and
the stricter antenna deck ran on its GDS (runs fill-compact and
antenna-compact), and its timing models differ from those of 1.1 on 73 of
1,400 port checks by more than 2% of the period, so a chip that moves from 1.1
to 2.0 times its paths to the macro again (integration notes, Release 2.0).

Release 1.1
-----------

Release 1.1 of Cubeb-TRK adds one result to release 1.0: ``RESULT_SUM`` at
register address 0x0015, the sum of the powers of every bin that the peak
search scans in an update (specification, sections Powers and Sizes; interface
guide, Registers). With ``RESULT_POWER`` it gives the update's peak-to-mean
ratio. No port, pin or clock changes, and the register map of 1.0 is unchanged
otherwise. A host can tell the releases apart only by this address, which 1.0
answers with ``reg_err``, because ``ID`` stays the same.

The change is a functional ECO on the layout of 1.0. The RTL, model, tests and
testbench of 1.0 stay as they are, and ``eco/`` holds the patches of release
1.1 and the ECO's own logic. ``make signoff`` rebuilds the 1.0 layout, applies
the ECO to it (``make eco1``, ``flow/eco1.tcl``) and signs off both, the ECO
with ``signoff/cubeb_trk_eco1.toml``, which includes the same locked limits,
freezes ports, pins, pin order, outline and placement against the released
DEF, and sets goals on the cells and nets that the ECO may change.

Release 1.1 is commit 857f73e. The release run release-3, ``make signoff
SIGNOFF_ARGS=--release ECO1_SIGNOFF_ARGS=--release`` from a clean checkout of
that commit, rebuilt the 1.0 layout byte for byte, applied the ECO, and gave
SIGNOFF PASS with nothing open on both configurations, and the project's own
checks in that target pass on both layouts. It leaves out the kit's extra DRC
rules, as the sign-off command does for a release of over 10,000 cells, and run
eco1-signoff-1 ran them on the same ECO layout and passed. The record of the ECO
is ``runs/eco1.rst`` and that of the release run ``runs/release-11.rst``.

============================== =====================================================
view of release 1.1            where
============================== =====================================================
abstract with antenna figures  ``views-eco1/cubeb_trk.lef``, committed, equal to 1.0's
timing models, 3 modes x 2     ``views-eco1/cubeb_trk_MODE_CORNER.lib``, committed
corners
layout, netlist, parasitics,   ``build/views-eco1/`` from ``make eco1-views``, not
constraints by mode            committed
============================== =====================================================

============================== ===========================================
figure of release 1.1          value (run eco1-signoff-1)
============================== ===========================================
worst setup slack              +0.727 ns (func, capture), +2.356 ns (shift)
worst hold slack               +0.076 ns, fast corner
die                            2,021.76 x 1,455.30 um, 2,942,267 um2, as 1.0
cells                          28,900 synthesized, 35,676 placed
ECO                            304 cells added, 0 moved, removed or resized,
                               540 nets rerouted
power                          21.2 mW, estimate
static drop                    0.128% on VDD, 0.096% on VSS, estimate
update overhead                567 cycles over P x 8,192 (at most 1,500)
coverage, mutants              99.5% lines, 98.0% branches; 28/30, 19/20
============================== ===========================================

The open items of 1.0 below stand for 1.1 too, with these changes and
additions: the fill and the stricter antenna deck ran on the ECO's GDS later
(runs fill-eco1 and antenna-eco1, with 1.0's results); the sum's width rests on a bound with rounding (211,810,806 under
2^28), and whether a block can exceed the 204,472,320 of the case ``bound``
is not settled; the router moved 155 nets that the ECO did not change, 10
of them clock leaf nets; with crosstalk the ECO's own adder keeps +0.220 ns
in capture mode (run crosstalk-4).

Release 1.0
-----------

Release 1.0 of Cubeb-TRK is commit 0200168. Its layout is the one that
``make signoff`` rebuilds from that commit, and it is the same DEF as the
layout of run signoff-4 (commit 64d2155): the later commits change only the
timing models written from it, records and documents. The README,
records and notes after that commit describe it and change no file that
``make signoff`` reads. The release run
release-1, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
that commit, gives SIGNOFF PASS with nothing open, and the project's own checks
in that target pass. It leaves out the kit's extra DRC rules, as the sign-off
command does for a release of over 10,000 cells, and run signoff-4 ran them on
the same layout and passed.

Contents
~~~~~~~~

The release holds the specification and interface guide, the reference model,
the RTL (frozen at commit d95dad3), the testbench and unit tests, the
constraints of the three modes, the synthesis, scan, floorplan, grid,
placement, clock tree, routing and routed-repair scripts, the sign-off
configuration with the locked limits, and the records of every run that
decided something. The hand-off views are:

============================== =====================================================
view                           where
============================== =====================================================
abstract with antenna figures  ``views/cubeb_trk.lef``, committed
timing models, 3 modes x 2     ``views/cubeb_trk_MODE_CORNER.lib``, committed
corners
layout, netlist, parasitics,   ``build/views/`` from ``make views``, not committed
constraints by mode
============================== =====================================================

The integration notes say which view serves which mode and corner, and what
the chip must provide around the macro.

Figures
~~~~~~~

============================== ===========================================
figure                         value (run signoff-4)
============================== ===========================================
worst setup slack              +0.727 ns (func, capture), +2.556 ns (shift)
worst hold slack               +0.076 ns, fast corner
die                            2,021.76 x 1,455.30 um, 2,942,267 um2
cells                          28,642 synthesized, 35,372 placed
power                          20.9 mW, estimate
static drop                    0.13% on VDD, 0.09% on VSS, estimate
update overhead                567 cycles over P x 8,192 (at most 1,500)
coverage, mutants              99.5% lines, 98.0% branches; 28/30, 19/20
============================== ===========================================

Open items
~~~~~~~~~~

These stand open in the release and are listed in the README. The first is
the one row of ``signoff/pending``, under the project's own key
``fill_density``:

* Density. After the kit's filler on a copy, Activ and Metal1 to Metal5 stay
  under the kit's 35% global minimum over the macro (runs fill-1, fill-2). The chip's
  fill and density check must account for the macro.
* Crosstalk is outside the sign-off's timing. The router's analysis leaves
  +0.25 ns of setup and +0.074 ns of hold with crosstalk (run crosstalk-2).
  Noise glitches, crosstalk on the clock trees and coupling to the chip's
  wires above the macro were not analysed.
* Power and static drop rest on the memories' Liberty views, which give them
  little internal power, and the inside of the memories is not checked.
* Three mutants of the draw survive, none reachable from the ports (run
  bench-3).
