Routing on the frozen outline
=============================

Run route-2 is the whole flow on the outline of run outline-1, from synthesis
of the frozen RTL to the merged GDS (``make synth floorplan place cts grt route
finish``), in about 4 minutes on 8 cores. It carries two changes made after
sign-off run signoff-1.

Memory row against the rows
---------------------------

Sign-off's design rule check found three Metal1 spacing faults (M1.e, 0.20 um
against 0.22 um) along the top edge of the second memory row, at y = 1,145.16
over ``u_sample_ram3`` and ``u_code_ram1``::

  fail rule/M1.e: 3 of '5.16. M1.e Min. space of Metal1 lines ...' at (1671.12, 1145.16),
  (1771.40, 1145.16), (1942.56, 1145.16)

That edge lay 0.26 um below a row boundary, so the supply rail of the fill
cells in the row above came within 0.20 um of the memories' own Metal1.
``flow/floorplan.tcl`` now puts the row's top edge 1 um below a row boundary
(y = 1,151.90), which widens the sample channel to 100.7 um. Its bottom edge
then lies 0.44 um above a boundary, and the edges of the other rows lie 1.4 to
1.7 um from one.

Global route
------------

The memory row moved the placement, and one gcell edge on Metal1 overflowed
again, now in the sample channel at (972, 1,202). Metal1 at 0.70 in place of
0.80 removed it, and no overflow was left after any of the repairs:

========================= ========================== ===================
Metal1 adjustment         after 30 rounds             after repairs
========================= ========================== ===================
0.80                      1 edge, Metal1              1 edge
0.75                      1 edge                      1 edge
0.70                      none                        none
========================= ========================== ===================

========= ========= ========= =========
layer     resource  demand    usage
========= ========= ========= =========
Metal1    63,536    5,714     9.0%
Metal2    177,484   48,577    27.4%
Metal3    329,733   84,342    25.6%
Metal4    414,760   40,121    9.7%
Metal5    773,471   67,362    8.7%
TopMetal1 86,504    3,066     3.5%
========= ========= ========= =========

The tightest spot lies below ``u_code_ram1`` at (1,829, 1,037), at 107% of what
detailed routing can fill. The congestion picture (``make congestion-picture``)
is drawn by the viewer, which routes the same placement again with the same
resources:

.. image:: congestion.png

The sample channel and the surface channel carry the most wire, and the lane
array's east end below the code memories the most within the logic.

Detailed route
--------------

Detailed routing ended with no violation. Global routing found 12 antenna
violations and put in 3 diodes, and none was left after detailed routing.
Signal wire is 1.81 m with 242,292 vias, and nothing lies on TopMetal2::

  Total wire length on LAYER Metal1 = 62426 um.
  Total wire length on LAYER Metal3 = 747137 um.
  Total wire length on LAYER TopMetal1 = 24937 um.
  Total wire length on LAYER TopMetal2 = 0 um.

Fill is 97,738 cells of ``sg13g2_fill_8`` down to ``sg13g2_fill_1``. The
floorplan check passes all 43 items on the final design (utilisation 54.9%,
fill aside), and the chain check passes all eight chains.

.. image:: routed.png
