ECO 2 on ECO 1: the reset races
===============================

Two races between a reset's asynchronous assertion and a memory or the core
reached release 3.2 ECO 1 and every earlier layout. A core reset whose clear
reached the register file's ``code_addr`` and ``code_wdata`` 0.4 to 0.85 ns
after the edge that commits a ``CODE`` write changed the code SRAM's address
and data while the macro still sampled them (hold 0.85 ns on ``A_ADDR`` and
0.74 ns on ``A_DIN`` at the slow corner, against 0.37 ns on ``A_MEN`` and
``A_WEN``), so another word of the bank could be written. The same happened
through the sequencer's copy of the code bank: cleared before ``running``, it
gave the host's bank to replay for a moment and switched that SRAM's address
to replay's. A host reset whose clear reached ``host_addr_q`` and
``host_wdata_q`` just before the edge at which the hold registers take a
request, and ``forward_q`` just after it, could hand the core a changed
request. A zero-delay simulation shows neither, and the sign-off bounds the
reset assertion only by its maximum delay from the pins.

The mend takes the asynchronous clear off those registers
(``eco/spare-metal2/11-reset-clear-rtl.patch`` on ECO 1's copy): ``code_read``,
``code_write``, ``code_addr`` and ``code_wdata`` of the register file, the
sequencer's ``code_bank``, and ``host_write_q``, ``host_addr_q`` and
``host_wdata_q`` of the register port, 78 registers. The pulses end at the
first clock edge in reset because ``creq`` is then 0, and the proofs
``code_bank_loaded`` and ``code_bank_unread_before_load`` of ``make
mutant-proofs`` show that the code bank is never read before its first load.

Layout
------

ECO 2 (``make spare-metal2``, ``flow/eco_spare_metal2.tcl``) is a layout stage
on ECO 1's routed database. It moves the ``RESET_B`` pin of each of the 78
registers from its reset net to the nearest tie-high net that drives reset
pins alone and has room under 8 loads, trims the 17 reset nets that lost pins
and routes the 17 tie nets with the trimmed nets while every other wire is
held. Run spare-metal2-1 is that stage at commit a69b965, which commit
cf08cc0 runs again to the same DEF (md5 e85b75fc) with the crosstalk pin list
changed; its sign-off is run spare-metal2-signoff-1. From its report::

  reset pins moved      78, to 17 tie nets, 94.0 um from the tie net at most
  route method          held
  trimmed wire kept     net9912
  patched for area      net9912
  nets changed          34
  new wire layers       Metal1 1, Metal2 171, Metal3 95, Via1 80, Via2 123
  held layers changed   0 nets
  cells                 80669 before, 80669 after, 0 moved or resized
  router DRC            0 violations
  antennas              0 violations
  wiring faults         7 (7 in the base, 0 joints where a branch meets an old wire by metal)

The moved pins lie 14.0 um from their tie net at the median. Six reset
buffers lose every load and drive an open output.

=============================================== ===================== ==========================================
method                                          result                cause
=============================================== ===================== ==========================================
incremental route of the changed nets           9 nets outside the    the router moved neighbours' wires to
                                                ECO moved             reach the new pins
held, tie nets and trimmed reset nets routed    0 DRC, Metal4 and     ``net9912`` was laid anew and its Metal4
                                                Via3 changed          wire moved
held, tie nets alone, reset nets trimmed        10 DRC: 9 shorts,     a trimmed reset wire runs over the moved
                                                1 minimum area        pin, so the tie net's access shorted to it
held, trimmed nets routed but ``net9912``,      0 DRC after one       the trim left a Metal3 via landing of
whose trimmed wire is kept (the stage as        Metal3 landing is     ``net9912`` under the minimum area
committed)                                      widened               (0.29 x 0.21 um), widened to 0.69 um
=============================================== ===================== ==========================================

The stage tries the route with every trimmed net first, keeps the trimmed
wire of each net whose held layers the route moved, routes again, and widens
a minimum-area piece that the trim left on such a net along the layer's
direction. ``make spare-metal2-masks`` compares the GDS with ECO 1's::

  differs  Metal1.drawing   8/0: shapes 11267336 -> 11267332 (-4), 7 removed, 3 added
  differs  Metal2.drawing  10/0: shapes 5151433 -> 5151518 (+85), 202 removed, 287 added
  differs  Via1.drawing    19/0: shapes 4350733 -> 4350728 (-5), 7 removed, 2 added
  differs  Via2.drawing    29/0: shapes 2024384 -> 2024445 (+61), 61 removed, 122 added
  differs  Metal3.drawing  30/0: shapes 2020801 -> 2020905 (+104), 113 removed, 217 added
  masks: 5 layers differ, 0 of them outside Metal1,Via1,Metal2,Via2,Metal3

The changed nets and the cells on them are drawn in ``runs/spare-metal2.png``
(``make spare-metal2-picture``).

Sign-off
--------

Run spare-metal2-signoff-1 (``make spare-metal2-signoff-run
SPARE_METAL2_SIGNOFF_ARGS=--record`` on the layout of spare-metal2-1, every
check with the kit's deck of 862 rules)::

  PASS  frozen       12 of 12 items passed, 222 s
  PASS  mutants      2 of 2 items passed, 738 s
  PASS  drc          3 of 3 items passed, 1342 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS cubeb_trk_spare-metal2: 31 passed; not applicable: levels, faults, record

The frozen check holds Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1
against ECO 1's DEF. The goals: 0 cells added, removed, moved or resized, and
34 nets rerouted against at most 37. Setup +0.355 ns, hold +0.069 ns, power
10.978 mW, update overhead 567 cycles, 29,733 synthesized cells, as ECO 1
within 0.001 ns and 0.001 mW. The 12 bench runs pass, coverage is 99.4% of
lines and 95.0% of branches, and mutants 27 of 30 and 17 of 20 are caught.
Five mutants survive, the same as on ECO 1 but the one that
drops ``code_bank``'s reset, which the patch makes the design.

The project's checks (``make spare-metal2-checks``) pass: floorplan and pins
against 1.0's DEF (53 passed), the spare check, the revision check at 0x02,
kept cells, chains, the four-state reset run (11 passed), the scan shift (10
passed), the reset widths at 7.636 ns (8 passed, 873 core and 44 host reset
pins against ECO 1's 902 and 93), the reset clear check on the synthesised and
final netlists, its tests, and the masks. The views in ``views-spare-metal2/``
are within 2% of the period of the flat block at all 1,400 port checks (``make
spare-metal2-views-check``).

From a clean checkout
---------------------

Run spare-metal2-signoff-2 repeated the work from a clean clone of commit
6acfd8c with an empty home folder and no environment but ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``. The build steps of ``make
signoff`` rebuilt all eight layouts with the DEFs of their sign-offs (1.0
a1ad5480, 1.1 640e69c1, 2.0 e23a7f87, 3.0 9d5caf7b, 3.1 ee0a9588, the 3.2
base 9fe5ee42, ECO 1 97c3ef4c, ECO 2 e85b75fc) and ECO 2's views equal to
``views-spare-metal2/``, and 1.0's sign-off passed. The rest of that target
was stopped, because its seven remaining sign-offs with the kit's extra DRC
rules take about half an hour each. In the same clone ``make
spare-metal2-signoff-run spare-metal2-checks spare-metal2-views-check`` and
``make spare-metal2-crosstalk`` (with ECO 1's parasitics from its sign-off's
parasitics check alone) then passed::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cubeb_trk_spare-metal2: 32 passed; not applicable: levels, faults

The record check compares the run's figures with those that
spare-metal2-signoff-1 recorded in ``runs/signoff.csv``.

Reset clear check
-----------------

``scripts/reset_clear_check.py`` reads a netlist, traces the fan-in of both
code SRAMs' enable, address and data pins and of the 49 hold registers' data
pins back to registers, and fails on any register there that a reset clears.
The replay side (its read address and enable, the stall and ``running``, 11
registers) only reads the bank that an update owns, and the load condition of
the hold registers (the request and port state and two synchronisers, 9
registers) is driven to no load by the reset; it names these and lets them
keep their clear. On ECO 2's synthesised and final netlists it passes. On ECO
1's final netlist and the base's synthesised one it fails with 103 problems
(``code_addr``, ``code_wdata``, ``code_write``, ``code_read`` and ``code_bank``
at both SRAMs, ``host_addr_q``, ``host_wdata_q`` and ``host_write_q``).
``make reset-clear-check-bad`` also sees it fail on copies of ECO 2's netlist
with one register's clear put back (``host_addr_q[0]``, ``code_wdata[7]``,
``code_bank``): 5 passed, 0 failed.

Timing through the reset nets
-----------------------------

``make spare-metal2-crosstalk`` times ECO 1 and ECO 2 through the 17 reset
buffers whose nets changed, each on its own sign-off parasitics, with
crosstalk (review row M7). The paths are the recovery and removal checks of
the registers left on those nets.

============================== ===================== =====================
path, with crosstalk           ECO 1                 ECO 2
============================== ===================== =====================
recovery through the buffers   +3.785 ns             +3.828 ns
removal through the buffers    +0.315 ns             +0.391 ns
worst setup, whole layout      +0.204 ns (capture)   +0.204 ns (capture)
worst hold, whole layout       +0.058 ns             +0.058 ns
============================== ===================== =====================

The annotation check that these runs begin with counts a driver whose net has
no load, as six of ECO 2's reset buffers now are, as an open output. ``make
crosstalk-bad`` shows that it still stops on a loaded net without parasitics:
on a copy of ECO 2's slow extraction (from run spare-metal2-par, the sign-off's
parasitics check alone) without ``net9903``, a reset net that ECO 2 trimmed
and that keeps 7 loads, the run exits 1 at the check with "1 drivers without
parasitics and 0 with only some" (run crosstalk-bad-1).

Clock arrivals
--------------

Run skew-spare is ``make skew`` on the final databases of the base, ECO 1 and
ECO 2, each on its own extraction from the sign-off's parasitics check alone
(runs spare-par, spare-metal1-par and spare-metal2-par). The script stopped at
the first unused spare clock gate, whose clock pin carries no clock, until it
learnt to skip such a gate. Late arrivals over all registers, memories aside,
derates included:

=========== ======================================= ===========================
clock       slow: min, mean, max, spread            fast: min, mean, max, spread
=========== ======================================= ===========================
core_clk    1.795, 1.910, 2.088, 0.293 ns           0.743, 0.791, 0.835, 0.092 ns
host_clk    0.553, 0.573, 0.598, 0.045 ns           0.218, 0.230, 0.248, 0.030 ns
=========== ======================================= ===========================

The three layouts agree to 0.001 ns in every figure, since the ECOs touch no
clock net. The 5,194 core registers include the 78 that ECO 2 takes off the
reset. The memories are clocked 0.25 to 0.53 ns ahead of the core mean at the
slow corner (``u_surface_ram0`` earliest), the 71 clock gates at 0.868 to
1.569 ns, and the port registers lie within 0.148 ns of their clock's mean
(``u_capture.strobe_q``, 1.9% of the core period).

In CI and under the release bars
--------------------------------

``make eco-ci``, a step of ``make ci``, lays out the base in full, applies ECO 1
and ECO 2, compares the three final DEFs with 9fe5ee42, 97c3ef4c and e85b75fc
(``make layout-md5``; ``make layout-md5-bad`` sees the comparison fail on a copy
with ECO 2's die 1 nm wider), runs the sign-off's parasitics check alone on
each ECO and then ``make spare-metal1-checks`` and ``make
spare-metal2-checks`` side by side, with release 1.0's pin order from its
committed list. Run eco-ci-1 ran it in a clean clone of commit 3a94f4c on
three cores: every DEF as released, both ECOs' checks passed, 12 min 40 s.
``make mutant-proofs-spare-metal2`` proves the 16 properties behind the
surviving mutants on ECO 2's copy of the RTL (run proofs-spare-metal2-1, 16 of
16 in 52 s); ``make ci`` and ``make signoff`` run it too.

Run release-9 ran ``make signoff`` with the release bars on all eight
configurations from a clean clone of commit 6261850: SIGNOFF PASS on each with
nothing open, ECO 2's figures as above, and every project check passing
(``runs/release-32-eco2.rst``).

Not checked
-----------

* No timed simulation of the routed netlist with a reset inside the window
  was run; the check is structural.
* The hold registers still load under a condition that a host reset clears.
  A reset whose clear of ``host_req_q`` reaches the hold registers' load
  condition within their setup window while ``forward_q`` rises and is
  cleared late can still let some hold bits load and others keep the last
  request. The mend removes the cleared data, not that window.
* ECO 2 keeps revision 0x02, so software reads the same ``ID`` as on ECO 1.

The stricter antenna deck finds no marker on ECO 2's GDS (run
antenna-spare-metal2), and after the kit's fill on a copy the same nine
density rules fail as on ECO 1 (run fill-spare-metal2); both are recorded with
release 3.2's runs.
