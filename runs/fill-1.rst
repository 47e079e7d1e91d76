Metal fill and density on a copy
================================

The macro is delivered without fill, and the sign-off does not run the density
rules for a block. Run fill-1 ran ``scripts/fill_density.sh`` with 4 threads
on a copy of the GDS signed off in run signoff-3 (the flow's ``6_final.gds``
of that build, taken before a later flow run wrote the results again)::

  scripts/fill_density.sh 6_final.gds /var/cache/cubeb_trk/fill-1/run 4

The script runs the kit's density deck (``run_drc.py --density_only``), fills
the copy with the kit's ``filler.py`` and runs the deck again. The signed-off
GDS was not changed.

The kit's filler fills only inside a seal ring (the holes of EdgeSeal), and
the macro has none. The script therefore draws a bare EdgeSeal frame, 1.5 um
wide along the die outline, into the copy only, so that fill stays 1.5 um
inside the outline. It also draws the kit's no-fill markers for Activ,
GatPoly and Metal1 to Metal4 over the eight memory outlines, because the
memories' own layout lies there and their abstracts block Metal1 to Metal4.
Both are removed again after the fill, together with the filler's TopMetal2
fill, since TopMetal2 is left to the chip. The filler ran with ``-rd
no_activ``. A separate try of its Activ and GatPoly step on the framed copy
(without the memory markers) took 32:43 and 17.8 GB and placed only 3,148
squares on each layer (36,391 um2 of Activ and 22,036 um2 of GatPoly, none in
the memories). That raises Activ from 31.91% to about 33.15% of the die,
still under the 35% of AFil.g, so the step was left out of the script. That
figure is the fill area added to the deck's value, not a deck run.

Densities
---------

Macro density is the deck's own table (``Density %`` lines). The deck marks
only failing windows, so the worst windows come from the script's window
measure on the deck's grid of 15 windows of 800 um stepped by 400 um, which
agrees with the deck's whole-macro values within 0.01% and with its failing
windows (for example M2Fil.h at 18.672% after fill).

========== ============ ============ ================== ==================
layer      macro before macro after  windows before (%) windows after (%)
========== ============ ============ ================== ==================
Activ      31.91%       31.91%       31.21 to 34.09     31.21 to 34.09
GatPoly    24.11%       24.11%       22.50 to 26.46     22.50 to 26.46
Metal1     26.55%       27.19%       23.91 to 29.25     24.63 to 29.71
Metal2     15.72%       27.06%       9.60 to 20.00      18.67 to 31.47
Metal3     18.69%       27.22%       12.28 to 23.29     20.21 to 32.15
Metal4     20.04%       32.22%       12.94 to 25.42     25.76 to 37.46
Metal5     11.89%       30.50%       10.43 to 13.45     26.73 to 32.65
TopMetal1  7.09%        30.44%       6.15 to 9.41       29.48 to 31.40
TopMetal2  0.00%        0.00%        0.00 to 0.00       0.00 to 0.00
========== ============ ============ ================== ==================

The deck's markers (count, and the lowest ratio it attached):

============== ================= ================= =========================
rule           before            after             limit
============== ================= ================= =========================
AFil.g         1, 31.906%        1, 31.906%        Activ at least 35%
M1.j           1, 26.550%        1, 27.187%        Metal1 at least 35%
M1Fil.h        3, 23.906%        3, 24.625%        each window at least 25%
M2.j           1, 15.720%        1, 27.061%        at least 35%
M2Fil.h        15, 9.596%        8, 18.672%        each window at least 25%
M3.j           1, 18.686%        1, 27.222%        at least 35%
M3Fil.h        15, 12.281%       8, 20.207%        each window at least 25%
M4.j           1, 20.037%        1, 32.217%        at least 35%
M4Fil.h        14, 12.939%       pass              each window at least 25%
M5.j           1, 11.889%        1, 30.496%        at least 35%
M5Fil.h        15, 10.430%       pass              each window at least 25%
TM1.c          1, 7.087%         pass              at least 25%
TM2.c          1, 0.000%         1, 0.000%         at least 25%, the chip's
============== ================= ================= =========================

Every other rule of the deck passed before and after fill: AFil.g1 to g3,
GFil.g, the maxima M1.k to M5.k, M1Fil.k to M5Fil.k, TM1.d, TM2.d, LBE.i and
the slit rules.
The script ends with ``FAIL after fill: AFil.g M1.j M1Fil.h M2.j M2Fil.h M3.j
M3Fil.h M4.j M5.j`` and exit 1, which stays as the result of this run. The
kit's metal pattern (1 um squares, and 3.5 um or 4 um squares where there is
room, 0.42 um from every drawn shape) raised Metal2 to Metal5 by 8.5 to 18.6
points but left every metal layer under 35%. Metal1 gained only 0.64%, since
the cells' own Metal1 leaves few openings.

Fill inside the memories
------------------------

With the markers, fill enters the memory outlines only on Metal5 (156,753
um2) and TopMetal1 (217,923 um2), where the block routes over the memories.
These figures come from the script's ``memories`` step on the filled copy.
In a first filler pass without the markers, it had also put 7,913 um2 of Metal4 and 18 um2 of
Metal2 into gaps of the memories' own layout.

Coupling from the fill
----------------------

The sign-off extracted the layout without fill. The fill's effect was
estimated for the six longest nets, with their routes from the sign-off's own
DEF, the fill found near each wire in the filled copy and the capacitance per
um of the kit's extraction rules, which the sign-off's extraction also reads::

  $PYTHON_EXE scripts/fill_density.py coupling run/filled.gds --nets 6 \
    --design build/signoff/full/layout/final.def \
    --spef build/signoff/full/parasitics/typ_1p20V_25C.spef \
    --rules $PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

A wire edge with fill of its own layer within 1 um is charged the rules' added
capacitance of a neighbour at 0.42 um, and a wire is charged the added
capacitance of a full plane above or below in proportion to the fill covering
its footprint widened by 1 um. The rules give 0.015 to 0.023 fF/um for a side
and 0.009 to 0.018 fF/um for a plane on Metal1 to Metal5. Floating fill is
taken as grounded, which overstates the load. The extracted capacitance is
that of the typical corner of run signoff-3.

======================== ========== ============== ============ ========
net                      length um  extracted fF   added fF     added
======================== ========== ============== ============ ========
scan_mode                3,264      399.7          22.1         5.5%
_01439_                  1,890      279.6          6.6          2.4%
clknet_0__00435_         1,545      173.3          8.1          4.7%
scan_in[0]               1,544      143.0          15.8         11.0%
clknet_leaf_0_core_clk   1,496      149.7          7.1          4.8%
net10848                 1,447      145.8          6.8          4.7%
======================== ========== ============== ============ ========

Most of these nets run on Metal5 and TopMetal1. The chip's own TopMetal2
over the macro, and the coupling between two signal nets through floating
fill, are not in the estimate, and the effect on slack and clock skew was not
analysed.

Run times
---------

The deck ran with 4 threads. The filler and the window measure run on one
core.

======================================= ========== ==========
step                                    wall time  peak memory
======================================= ========== ==========
whole script                            56:15      4.1 GB
density deck before fill                15:53      1.7 GB
filler, Metal and TopMetal steps        5:32       3.2 GB
density deck after fill                 11:14      1.5 GB
window measure, each copy               6:40, 8:19 4.1 GB
filler with its Activ and GatPoly step  32:43      17.8 GB
======================================= ========== ==========

Not checked: the kit's fill rules themselves (AFil, GFil, MFil, TM1Fil
spacing and size) on the filled copy, and the full DRC and LVS of the filled
copy.

Released layout (run fill-2)
----------------------------

Run fill-2 is ``make fill-check`` on the final GDS of the released layout (the
DEF of runs signoff-4 and release-1), after the routed repair had added about
430 cells. The same rules fail after fill, with the same number of failing
windows, and every layer's density moves by 0.06 points at most:

========== ============ ============
layer      fill-1 after fill-2 after
========== ============ ============
Activ      31.91%       31.92%
GatPoly    24.11%       24.08%
Metal1     27.19%       27.25%
Metal2     27.06%       27.04%
Metal3     27.22%       27.22%
Metal4     32.22%       32.19%
Metal5     30.50%       30.50%
TopMetal1  30.44%       30.44%
TopMetal2  0.00%        0.00%
========== ============ ============

The coupling estimate was not repeated.
