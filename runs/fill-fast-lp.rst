Metal fill and density on the low-power speed grade
===================================================

Release 3.1 is the layout of trial fast-lp-3 (DEF md5 ee0a9588, GDS md5
9cc24f43). Run fill-fast-lp ran ``scripts/fill_density.sh`` with 4 threads on
a copy of the final GDS, as runs fill-2 to fill-fast did on the earlier
releases (``FILL_ACTIV`` unset, so the kit's filler ran with
``-rd no_activ``)::

  make fill-check FLOW_VARIANT=fast_lp FILL_OUT=build/fill-fast-lp CPUS=11-14

The script runs the kit's density deck, draws the EdgeSeal frame and the
no-fill markers over the eight memories into the copy, fills it with the kit's
filler, strips the frame and the TopMetal2 fill, and runs the deck again. The
GDS of 3.1 has the same checksum before and after the run, and the committed
scripts were not edited while it ran (md5 eed3004d for
``scripts/fill_density.sh`` and 9b9e9e80 for ``scripts/fill_density.py``).

The script ended with exit 1::

  fill_density: FAIL after fill: AFil.g M1.j M2.j M2Fil.h M3.j M3Fil.h M4.j M5.j M5Fil.h

The same nine rules fail after fill as on 3.0, with M5Fil.h now in two
windows. It took 53 minutes with a peak of 4.5 GB.

Densities
---------

Macro densities are the deck's own ``Density %`` lines; the 3.0 figures are
those of run fill-fast.

========= ========== ========== ========= =========
layer     3.0 before 3.1 before 3.0 after 3.1 after
========= ========== ========== ========= =========
Activ     32.87%     32.90%     32.87%    32.90%
GatPoly   19.83%     19.77%     19.83%    19.77%
Metal1    31.68%     31.76%     32.40%    32.49%
Metal2    20.80%     20.88%     24.64%    24.44%
Metal3    24.90%     24.91%     27.31%    27.25%
Metal4    25.11%     25.24%     31.93%    31.59%
Metal5    13.69%     13.72%     27.97%    27.76%
TopMetal1 8.73%      8.91%      29.20%    29.52%
TopMetal2 0.00%      0.00%      0.00%     0.00%
========= ========== ========== ========= =========

Before and after fill 3.1 lies within 0.4 points of 3.0 on every layer: the
same memories and nearly the same cells (+0.9% of cell area) in the same
outline. The filler put 309,869 um2 on Metal5 (315,133 um2 on 3.0) and
454,800 um2 on TopMetal1 (451,800 um2). Every layer stays under the 35% global
minimum, as in every release.

Markers after fill (count, and the lowest ratio that the deck attached):

======= =============== ================== ========================
rule    3.0 (fill-fast) 3.1 (fill-fast-lp) limit
======= =============== ================== ========================
AFil.g  1, 32.867%      1, 32.898%         Activ at least 35%
M1.j    1, 32.403%      1, 32.491%         at least 35%
M2.j    1, 24.636%      1, 24.437%         at least 35%
M2Fil.h 11, 19.604%     11, 19.255%        each window at least 25%
M3.j    1, 27.306%      1, 27.249%         at least 35%
M3Fil.h 4, 22.055%      4, 21.893%         each window at least 25%
M4.j    1, 31.928%      1, 31.587%         at least 35%
M5.j    1, 27.970%      1, 27.764%         at least 35%
M5Fil.h 1, 24.732%      2, 24.546%         each window at least 25%
TM2.c   1, 0.000%       1, 0.000%          at least 25%, the chip's
======= =============== ================== ========================

The window measure after fill gives Metal2 19.25% at worst (window at 400, 0),
Metal3 21.89% (0, 0) and Metal5 24.55% (800, 0), where 3.0 had 19.60%, 22.05%
and 24.73%. The Metal5 windows that fail lie along the south edge, above the
surface memories, whose outlines take fill on Metal5 only (151,599 um2 of fill
inside the memories on Metal5 and 180,375 um2 on TopMetal1, against 148,433
and 174,439 um2 on 3.0).

Not checked: the filler's Activ and GatPoly step (left out as in every
release), the fill's coupling to the longest nets (estimated for 1.0 only),
the kit's fill rules themselves and the full DRC and LVS of the filled copy.
