Metal fill and density on the compact layout
============================================

Release 2.0 places the function of release 1.1 and the same eight memories in
a die of 1,758.24 x 1,254.96 um (2,206,521 um2, 75.0% of 1.0's), so the
memories take 43.4% of the die against 32.6% in 1.0 (run compact-2, DEF md5
e23a7f87). Run fill-compact ran ``scripts/fill_density.sh`` with 3 threads on
a copy of the final GDS of that layout, in the same way as runs fill-1 and
fill-2 on 1.0 (``FILL_ACTIV`` unset, so the kit's filler ran with ``-rd
no_activ``)::

  taskset -c 12-14 scripts/fill_density.sh \
    build/flow/results/ihp-sg13g2/cubeb_trk/compact/6_final.gds build/fill-compact 3

The script runs the kit's density deck, draws the EdgeSeal frame (1.5 um wide
inside the die outline) and the no-fill markers over the eight memories into
the copy, fills it with the kit's filler, strips the frame and the TopMetal2
fill, and runs the deck again. The GDS of 2.0 has the same checksum before and
after the run (md5 c90ee67e). The deck's whole-macro values agreed with the
script's window measure within 0.011 points, which the script requires before
it reports. The script that ran was a copy with the same checksum as the
committed one (md5 eed3004d, and 9b9e9e80 for ``scripts/fill_density.py``), so
that an edit of the files in the tree could not change the run.

The script ended with exit 1::

  fill_density: FAIL after fill: AFil.g M1.j M2.j M2Fil.h M3.j M3Fil.h M4.j M5.j

Eight rules fail after fill, against nine on 1.0. M1Fil.h passes in every
window, and the other eight are the same rules as on 1.0.

Densities
---------

Macro densities are the deck's own ``Density %`` lines. The 1.0 figures are
those of run fill-2, on the layout of release-1.

========== ============ ============ ============ ============
layer      1.0 before   2.0 before   1.0 after    2.0 after
========== ============ ============ ============ ============
Activ      31.92%       32.87%       31.92%       32.87%
GatPoly    24.08%       19.88%       24.08%       19.88%
Metal1     26.61%       31.54%       27.25%       32.29%
Metal2     15.74%       20.76%       27.04%       24.49%
Metal3     18.70%       25.40%       27.22%       27.76%
Metal4     20.04%       24.98%       32.19%       32.22%
Metal5     11.90%       13.27%       30.50%       29.13%
TopMetal1  7.09%        8.34%        30.44%       29.83%
TopMetal2  0.00%        0.00%        0.00%        0.00%
========== ============ ============ ============ ============

Before fill every layer that the macro draws, except GatPoly, is denser than in
1.0, because the same cells and memories cover a smaller die. GatPoly falls
because the rows hold fewer filler cells, which carry Activ and GatPoly of
their own (5.33 um2 and 5.23 um2 in ``sg13g2_fill_8``). The DEF of compact-2
has 23,789 of that cell against 75,108 in release-1, and its filler cells hold
270,900 um2 less GatPoly, while the macro's GatPoly outside the memories is
269,800 um2 less.

The kit's filler placed much less metal than in 1.0 (fill area from the
script's ``memories`` step, 1.0 from run fill-1):

========== ============== ============== ==============
layer      1.0 fill (um2) 2.0 fill (um2) 2.0 added
========== ============== ============== ==============
Metal1     18,752         16,554         0.75 points
Metal2     333,676        82,234         3.73 points
Metal3     251,150        52,111         2.36 points
Metal4     358,346        159,673        7.24 points
Metal5     547,473        349,948        15.86 points
TopMetal1  687,000        474,150        21.49 points
========== ============== ============== ==============

Outside the memory outlines, where fill below Metal5 can go, the filler
covered 6.6% of the area on Metal2 and 4.2% on Metal3, against 16.8% and 12.7%
in 1.0. The router uses 39.7% of the Metal2 and 40.2% of the Metal3 tracks in
compact-2, against 27.4% and 25.6% in the layout of release 1.1, which keeps
the routing of 1.0 but for 540 nets. The filler's smallest square needs a
clear space of 1.84 um (1 um with 0.42 um on each side), so wires spread over
more tracks leave fewer places for it. That is the likely cause, and it was
not measured further. Metal2 ends 2.55 points under its 1.0 value although it
started 5.02 points above it. Every layer stays under the 35% global minimum,
as in 1.0.

The deck's window grid on this die has 12 windows of 800 um stepped by 400 um,
with origins at x = 0, 400, 800 and 958.24 um and y = 0, 400 and 454.96 um.
The last column and row are placed flush with the far edges, so the windows at
y = 400 and y = 454.96 overlap over 745 of their 800 um. The range over the
windows after fill, from the script's window measure:

========== ================ ================
layer      1.0 after (%)    2.0 after (%)
========== ================ ================
Activ      31.23 to 34.10   31.59 to 34.60
GatPoly    22.45 to 26.44   18.82 to 21.23
Metal1     24.66 to 29.76   31.80 to 32.76
Metal2     18.67 to 31.45   19.35 to 26.11
Metal3     20.23 to 32.14   22.25 to 29.09
Metal4     25.73 to 37.42   27.15 to 34.33
Metal5     26.74 to 32.67   26.20 to 30.69
TopMetal1  29.48 to 31.40   28.50 to 30.49
========== ================ ================

Markers
-------

Before fill the deck marks 12 rules: the global minima (AFil.g, M1.j to M5.j,
TM1.c, TM2.c) and the window minima M2Fil.h (12 windows), M3Fil.h (6),
M4Fil.h (9) and M5Fil.h (12). M1Fil.h, which failed in 3 windows of 1.0,
passes. After fill (count, and the lowest ratio that the deck attached):

============== ================= ================== =========================
rule           1.0 (fill-2)      2.0 (fill-compact) limit
============== ================= ================== =========================
AFil.g         1, 31.923%        1, 32.869%         Activ at least 35%
M1.j           1, 27.246%        1, 32.292%         at least 35%
M1Fil.h        3, 24.657%        pass               each window at least 25%
M2.j           1, 27.039%        1, 24.491%         at least 35%
M2Fil.h        8, 18.668%        11, 19.347%        each window at least 25%
M3.j           1, 27.222%        1, 27.761%         at least 35%
M3Fil.h        8, 20.231%        4, 22.251%         each window at least 25%
M4.j           1, 32.195%        1, 32.217%         at least 35%
M5.j           1, 30.503%        1, 29.134%         at least 35%
TM2.c          1, 0.000%         1, 0.000%          at least 25%, the chip's
============== ================= ================== =========================

The failing windows after fill, by lower-left corner in um, with the deck's
ratio in percent:

============== ======== ========
corner         M2Fil.h  M3Fil.h
============== ======== ========
0, 0           19.972   22.481
0, 400         22.958   pass
0, 454.96      24.566   pass
400, 0         19.347   22.251
400, 400       21.945   pass
400, 454.96    23.601   pass
800, 0         20.471   24.412
800, 400       22.685   pass
800, 454.96    24.386   pass
958.24, 0      21.457   24.801
958.24, 400    24.412   pass
958.24, 454.96 pass     pass
============== ======== ========

Only the north-east window passes on Metal2 (26.11% by the window measure).
On Metal3 the four windows along the south edge fail. The worst window of both
layers is the one at (400, 0), as in 1.0.

Fill inside the memories
------------------------

With the markers, fill enters the memory outlines only on Metal5 (148,572 um2)
and TopMetal1 (186,051 um2), against 156,753 um2 and 217,923 um2 in run
fill-1.

Run times
---------

The 1.0 figures are those of run fill-1. The deck ran with 3 threads in this
run and 4 in fill-1, and the filler and the window measure run on one core.

================================ ========== ========== ========== ==========
step                             1.0 wall   1.0 memory 2.0 wall   2.0 memory
================================ ========== ========== ========== ==========
whole script                     56:15      4.1 GB     1:01:28    4.5 GB
density deck before fill         15:53      1.7 GB     14:52      1.6 GB
filler, Metal and TopMetal steps 5:32       3.2 GB     7:47       3.2 GB
density deck after fill          11:14      1.5 GB     14:22      1.6 GB
window measure, each copy        6:40, 8:19 4.1 GB     7:54, 8:18 4.0 GB
fill inside the memories         --         --         8:05       4.5 GB
================================ ========== ========== ========== ==========

Not checked: the filler's Activ and GatPoly step (left out as in 1.0), the
coupling estimate of the fill on the longest nets (made for 1.0 only), the kit's
fill rules themselves on the filled copy, and the full DRC and LVS of the filled
copy. The check was called directly and not through ``make fill-check``.
