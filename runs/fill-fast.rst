Metal fill and density on the speed grade
=========================================

Release 3.0 lays out the netlist synthesised for 7.636 ns in the compact
outline of release 2.0 (run fast-1, DEF md5 9d5caf7b, GDS md5 a2a5a973). Run
fill-fast ran ``scripts/fill_density.sh`` with 3 threads on a copy of the final
GDS, as runs fill-2, fill-eco1 and fill-compact did on the earlier releases
(``FILL_ACTIV`` unset, so the kit's filler ran with ``-rd no_activ``)::

  taskset -c 3-5 scripts/fill_density.sh \
    build/flow/results/ihp-sg13g2/cubeb_trk/fast/6_final.gds build/fill-fast 3

The script runs the kit's density deck, draws the EdgeSeal frame and the
no-fill markers over the eight memories into the copy, fills it with the kit's
filler, strips the frame and the TopMetal2 fill, and runs the deck again. The
GDS of 3.0 has the same checksum before and after the run. The committed script
was not edited while it ran (md5 eed3004d, and 9b9e9e80 for
``scripts/fill_density.py``, before and after).

The script ended with exit 1::

  fill_density: FAIL after fill: AFil.g M1.j M2.j M2Fil.h M3.j M3Fil.h M4.j M5.j M5Fil.h

Nine rules fail after fill, against eight on 2.0: the eight of 2.0, and
M5Fil.h in one window. It took 61 minutes with a peak of 4.5 GB.

Densities
---------

Macro densities are the deck's own ``Density %`` lines; the 2.0 figures are
those of run fill-compact.

========= ========== ========== ========= =========
layer     2.0 before 3.0 before 2.0 after 3.0 after
========= ========== ========== ========= =========
Activ     32.87%     32.87%     32.87%    32.87%
GatPoly   19.88%     19.83%     19.88%    19.83%
Metal1    31.54%     31.68%     32.29%    32.40%
Metal2    20.76%     20.80%     24.49%    24.64%
Metal3    25.40%     24.90%     27.76%    27.31%
Metal4    24.98%     25.11%     32.22%    31.93%
Metal5    13.27%     13.69%     29.13%    27.97%
TopMetal1 8.34%      8.73%      29.83%    29.20%
TopMetal2 0.00%      0.00%      0.00%     0.00%
========= ========== ========== ========= =========

Before fill the two layouts draw nearly the same densities, since they hold
the same memories and cells in the same outline. After fill 3.0 ends within
0.5 points of 2.0 on every layer but Metal5, which the filler raised by
14.3 points against 15.9 on 2.0 (315,133 um2 of fill against 349,948 um2),
and TopMetal1 (451,800 um2 against 474,150 um2). Every layer stays under the
35% global minimum, as in every release.

Markers after fill (count, and the lowest ratio that the deck attached):

======= ================== =============== ========================
rule    2.0 (fill-compact) 3.0 (fill-fast) limit
======= ================== =============== ========================
AFil.g  1, 32.869%         1, 32.867%      Activ at least 35%
M1.j    1, 32.292%         1, 32.403%      at least 35%
M2.j    1, 24.491%         1, 24.636%      at least 35%
M2Fil.h 11, 19.347%        11, 19.604%     each window at least 25%
M3.j    1, 27.761%         1, 27.306%      at least 35%
M3Fil.h 4, 22.251%         4, 22.055%      each window at least 25%
M4.j    1, 32.217%         1, 31.928%      at least 35%
M5.j    1, 29.134%         1, 27.970%      at least 35%
M5Fil.h pass               1, 24.732%      each window at least 25%
TM2.c   1, 0.000%          1, 0.000%       at least 25%, the chip's
======= ================== =============== ========================

The window measure after fill gives Metal2 19.60% at worst (window at 400, 0),
Metal3 22.05% (0, 0) and Metal5 24.73% (800, 0), where 2.0 had 19.35%, 22.25%
and 26.20%. The Metal5 window that fails lies along the south edge, above the
surface memories, whose outlines take fill on Metal5 only (148,433 um2 of fill
inside the memories on Metal5 and 174,439 um2 on TopMetal1, against 148,572 and
186,051 um2 on 2.0).

Not checked: the filler's Activ and GatPoly step (left out as in every
release), the fill's coupling to the longest nets (estimated for 1.0 only),
the kit's fill rules themselves and the full DRC and LVS of the filled copy.
The check was called directly and not through ``make fill-check``, which reads
the 1.0 layout's GDS.
