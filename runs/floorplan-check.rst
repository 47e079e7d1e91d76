Floorplan check on a bad input
==============================

``make floorplan-check`` holds a layout and ``flow/config.mk`` to the floorplan:
core size and aspect, routing layers, each memory's master, orientation, row
and edge, the sample channel, the gaps between memories of a row and their soft
blockages, the 10 um keep-out around every memory, utilisation between 46% and
60%, every signal pin on its interface's edge and the supply pins on TopMetal1
with nothing on TopMetal2.

On the placed design of run place-1 all 43 items passed, with a utilisation of
54.4% (cells 589,691 um2, memories 956,869 um2).

To see it fail, ``u_code_ram1`` was turned by 90 degrees in a copy of that DEF
(orientation ``W`` in place of ``FS``)::

  FAIL  u_code_ram1.u_macro orientation W, expected FS
  42 passed, 1 failed
  make: *** [Makefile:90: floorplan-check] Error 1

========================= ========= ========
input                     passed    failed
========================= ========= ========
placed design, place-1    43        0
one memory turned         42        1
========================= ========= ========
