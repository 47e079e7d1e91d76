Metal fill and density on the ECO layout
========================================

Release 1.1 adds 304 cells to the layout of 1.0 in the same outline (run
eco1-5, DEF md5 640e69c1). Run fill-eco1 ran ``scripts/fill_density.sh`` with
4 threads on a copy of the final GDS of that layout, in the same way as runs
fill-1 and fill-2 on 1.0 (``FILL_ACTIV`` unset, so the kit's filler ran with
``-rd no_activ``)::

  taskset -c 8-11 scripts/fill_density.sh \
    build/flow/results/ihp-sg13g2/cubeb_trk/eco1/6_final.gds build/fill-eco1 4

The script runs the kit's density deck, draws the EdgeSeal frame and the
no-fill markers over the memories into the copy, fills it with the kit's
filler, strips the frame and the TopMetal2 fill, and runs the deck again. The
GDS of 1.1 has the same checksum before and after the run (md5 f195b550). The
deck's whole-macro values agreed with the script's window measure within
0.011 points, which the script requires before it reports.

The script ended as it did on 1.0 in run fill-1, with exit 1::

  fill_density: FAIL after fill: AFil.g M1.j M1Fil.h M2.j M2Fil.h M3.j M3Fil.h M4.j M5.j

Densities
---------

Macro densities are the deck's own ``Density %`` lines. The 1.0 figures are
those of run fill-2, on the released layout that the ECO starts from.

========== ============ ============ ============ ============
layer      1.0 before   1.1 before   1.0 after    1.1 after
========== ============ ============ ============ ============
Activ      31.92%       31.94%       31.92%       31.94%
GatPoly    24.08%       24.05%       24.08%       24.05%
Metal1     26.61%       26.65%       27.25%       27.29%
Metal2     15.74%       15.78%       27.04%       27.06%
Metal3     18.70%       18.75%       27.22%       27.26%
Metal4     20.04%       20.17%       32.19%       32.14%
Metal5     11.90%       11.98%       30.50%       30.33%
TopMetal1  7.09%        7.10%        30.44%       30.44%
TopMetal2  0.00%        0.00%        0.00%        0.00%
========== ============ ============ ============ ============

The ECO's cells and wires raise Metal1 to Metal5 by 0.04 to 0.13 points
before fill. After fill Metal4 and Metal5 end 0.05 and 0.17 points lower than
in 1.0, because the filler placed less there (352,071 um2 of Metal4 and
539,759 um2 of Metal5, against 358,346 um2 and 547,473 um2 in run fill-1).
The filler keeps 0.42 um from every drawn shape and places squares only where
they fit, so a new wire can take more fill away than its own area. Every layer
stays under the 35% global minimum, as in 1.0.

The range over the deck's 15 windows of 800 um (stepped by 400 um) after fill,
from the script's window measure:

========== ================ ================
layer      1.0 after (%)    1.1 after (%)
========== ================ ================
Activ      31.23 to 34.10   31.23 to 34.10
GatPoly    22.45 to 26.44   22.45 to 26.29
Metal1     24.66 to 29.76   24.77 to 29.76
Metal2     18.67 to 31.45   18.67 to 31.45
Metal3     20.23 to 32.14   20.23 to 32.14
Metal4     25.73 to 37.42   25.54 to 37.42
Metal5     26.74 to 32.67   26.41 to 32.67
TopMetal1  29.48 to 31.40   29.46 to 31.43
========== ================ ================

Markers
-------

Before fill the deck marks the same 13 rules as on 1.0, with the same counts
(15 windows on M2Fil.h, M3Fil.h and M5Fil.h, 14 on M4Fil.h, 3 on M1Fil.h).
After fill (count, and the lowest ratio that the deck attached):

============== ================= ================= =========================
rule           1.0 (fill-2)      1.1 (fill-eco1)   limit
============== ================= ================= =========================
AFil.g         1, 31.923%        1, 31.943%        Activ at least 35%
M1.j           1, 27.246%        1, 27.290%        at least 35%
M1Fil.h        3, 24.657%        2, 24.772%        each window at least 25%
M2.j           1, 27.039%        1, 27.060%        at least 35%
M2Fil.h        8, 18.668%        8, 18.668%        each window at least 25%
M3.j           1, 27.222%        1, 27.264%        at least 35%
M3Fil.h        8, 20.231%        8, 20.231%        each window at least 25%
M4.j           1, 32.195%        1, 32.141%        at least 35%
M5.j           1, 30.503%        1, 30.329%        at least 35%
TM2.c          1, 0.000%         1, 0.000%         at least 25%, the chip's
============== ================= ================= =========================

The failing windows after fill, by lower-left corner in um, with the deck's
ratio in percent:

============== ======= ======= ======= ======= ======= =======
window         M1Fil.h         M2Fil.h         M3Fil.h
-------------- --------------- --------------- ---------------
corner         1.0     1.1     1.0     1.1     1.0     1.1
============== ======= ======= ======= ======= ======= =======
0, 400         24.772  24.772  pass    pass    pass    pass
400, 0         pass    pass    18.668  18.668  20.231  20.231
400, 400       pass    pass    20.924  20.924  21.847  21.847
800, 0         pass    pass    19.973  20.014  20.409  20.521
800, 400       pass    pass    21.075  21.117  21.410  21.497
1200, 0        24.928  pass    24.192  24.292  22.843  23.039
1200, 400      pass    pass    22.099  22.200  21.466  21.637
1221.76, 0     24.657  24.860  24.783  24.883  23.042  23.238
1221.76, 400   pass    pass    22.517  22.618  21.529  21.701
============== ======= ======= ======= ======= ======= =======

The same windows fail on Metal2 and Metal3. The windows that lie west of
x = 1,200 um are unchanged, the worst of each layer among them, and those that
reach further east, where the ECO placed its cells, gain up to 0.20 points. On
Metal1 the window at (1200, 0) rises above 25% and passes, so 1.1 fails in 2
windows where 1.0 failed in 3.

Fill inside the memories
------------------------

With the markers, fill enters the memory outlines only on Metal5 (156,753 um2)
and TopMetal1 (217,938 um2), against 156,753 um2 and 217,923 um2 in run
fill-1. The memories step of run fill-2 did not finish (its log ends after the
Activ line), so fill-1 is the 1.0 figure here.

Run times
---------

The deck ran with 4 threads, and the filler and the window measure on one core.

======================================= ============ ============
step                                    wall time    peak memory
======================================= ============ ============
whole script                            58:06        4.5 GB
density deck before fill                15:48        1.7 GB
filler, Metal and TopMetal steps        6:20         3.2 GB
density deck after fill                 10:35        1.5 GB
window measure, each copy               9:04, 8:02   4.1 GB
fill inside the memories                8:07         4.5 GB
======================================= ============ ============

Not checked: the filler's Activ and GatPoly step (left out as in 1.0), the
coupling estimate of the fill on the longest nets (made for 1.0 only), the kit's
fill rules themselves on the filled copy, and the full DRC and LVS of the filled
copy.
