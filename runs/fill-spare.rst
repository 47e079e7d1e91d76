Metal fill and density on release 3.2
=====================================

Release 3.2 has two layouts, the spare-cell base and ECO 1 on it. Runs
fill-spare and fill-spare-metal1 ran ``scripts/fill_density.sh`` with 4
threads on a copy of each final GDS as rebuilt at commit 75bf4e3 (base GDS
md5 6a88d91b, ECO GDS md5 cc25ef4d), one after the other, as runs fill-2 to
fill-fast-lp did on the earlier releases (``FILL_ACTIV`` unset, so the kit's
filler ran with ``-rd no_activ``)::

  make fill-check FLOW_VARIANT=spare FILL_OUT=build/fill-spare CPUS=11-14
  make fill-check FLOW_VARIANT=spare_metal1 FILL_OUT=build/fill-spare-metal1 CPUS=11-14

The committed scripts were not edited while they ran (md5 eed3004d for
``scripts/fill_density.sh`` and 9b9e9e80 for ``scripts/fill_density.py``). Both
ended with exit 1 on the same nine rules as 3.1::

  fill_density: FAIL after fill: AFil.g M1.j M2.j M2Fil.h M3.j M3Fil.h M4.j M5.j M5Fil.h

They took 23 and 22 minutes, with a peak of 4.5 GB.

Densities
---------

Macro densities are the deck's own ``Density %`` lines; the 3.1 figures are
those of run fill-fast-lp. ECO 1 differs from the base only on Metal2, by
0.01 point before and after fill, so one column serves both.

========= ========== ============== ========= =============
layer     3.1 before 3.2 before     3.1 after 3.2 after
========= ========== ============== ========= =============
Activ     32.90%     33.00%         32.90%    33.00%
Metal1    31.76%     32.01%         32.49%    32.75%
Metal2    20.88%     20.92% (20.93) 24.44%    24.30% (24.31)
Metal3    24.91%     25.10%         27.25%    27.25%
Metal4    25.24%     25.26%         31.59%    31.48%
Metal5    13.72%     13.75%         27.76%    27.80%
TopMetal1 8.91%      9.13%          29.52%    29.13%
TopMetal2 0.00%      0.00%          0.00%     0.00%
========= ========== ============== ========= =============

Figures in brackets are ECO 1's where they differ from the base's. The base,
with its 981 spare cells, holds 0.1 point more Activ and 0.25 point more
Metal1 than 3.1 before fill. Every layer stays under the
35% global minimum, as in every release.

Markers after fill (count, and the lowest ratio that the deck attached), the
same on both 3.2 layouts but for Metal2's global figure:

======= ================== ====================== ========================
rule    3.1 (fill-fast-lp) 3.2 (fill-spare)       limit
======= ================== ====================== ========================
AFil.g  1, 32.898%         1, 32.997%             Activ at least 35%
M1.j    1, 32.491%         1, 32.752%             at least 35%
M2.j    1, 24.437%         1, 24.305% (24.306%)   at least 35%
M2Fil.h 11, 19.255%        11, 19.221%            each window at least 25%
M3.j    1, 27.249%         1, 27.246%             at least 35%
M3Fil.h 4, 21.893%         4, 21.931%             each window at least 25%
M4.j    1, 31.587%         1, 31.481%             at least 35%
M5.j    1, 27.764%         1, 27.800%             at least 35%
M5Fil.h 2, 24.546%         2, 24.521%             each window at least 25%
TM2.c   1, 0.000%          1, 0.000%              at least 25%, the chip's
======= ================== ====================== ========================

The window measure after fill gives Metal2 19.22% at worst (window at 400, 0),
Metal3 21.93% (0, 0) and Metal5 24.52% (958.24, 0) on both layouts. The filler
put 309,979 um2 on Metal5 and 441,300 um2 on TopMetal1, of which 149,367 and
170,236 um2 lie inside the memories, which take fill on those two layers
only.

Not checked: the filler's Activ and GatPoly step (left out as in every
release), the fill's coupling to the longest nets (estimated for 1.0 only),
the kit's fill rules themselves and the full DRC and LVS of the filled copy.

ECO 2
-----

Run fill-spare-metal2 ran the same script on a copy of ECO 2's final GDS as
rebuilt at commit cf08cc0 (GDS md5 55302319, scripts unchanged, md5 eed3004d
and 9b9e9e80) in 23 minutes::

  make fill-check FLOW_VARIANT=spare_metal2 FILL_OUT=build/fill-spare-metal2 CPUS=11-14

It failed on the same nine rules as ECO 1, with the same worst windows
(Metal2 19.22%, Metal3 21.93%, Metal5 24.52%) and macro densities within
0.01 point of ECO 1's (Metal2 20.93% before and 24.31% after fill)::

  fill_density: FAIL after fill: AFil.g M1.j M2.j M2Fil.h M3.j M3Fil.h M4.j M5.j M5Fil.h

