Compact floorplan trials
========================

The compact derivative carries the patched netlist of release 1.1 into a die
of 1,758.24 x 1,254.96 um (2,206,521 um2, 75.0% of 1.0's). Each trial below
was judged at placement and at global routing before any detailed route: the
overflow and per-layer use of ``make congestion`` on the placed design, the
number of nets that cross the second memory row, the slack at placement
(``make timing``, func, slow corner) and, from trial t5a on, the flow's own
global route after the clock tree (stage 5_1), whose overflow is counted
against the reduced capacities of ``flow/fastroute.tcl``. The trials ran from
working copies of ``flow/compact_floorplan.tcl`` and
``flow/compact_geometry.tcl`` with the settings in the table. The committed
scripts hold the settings of compact-1 alone.

All trials share the macro rows of the plan: the north and surface rows a
halo (10.40 um) apart at the west end with 148.96 um pockets at the east end,
one gap of 169.12 um (149.12 um between the halos) in the second row, a sample
channel of 100.72 um, and the two code memories against the east edge of the
logic region, pins towards it.

Trials
------

================ ============================================ ========== ============== ========= =========================
run              change from the trial before                 overflow   Metal2, Metal3 crossing  placed setup (ns)
================ ============================================ ========== ============== ========= =========================
compact-t1       partial blockages of 50% in the channel and  16,073     59.1%, 58.3%   --        -1.123
                 along the pin edges, density 0.60
compact-t2       channel blockage at 90%                      23,717     61.8%, 56.5%   1,002     --
compact-t3       no partial blockages                         266        44.5%, 47.0%   285       --
compact-t4a      lower code memory 50 um clear of the         79         45.8%, 47.0%   --        --
                 surface row
compact-t4b      t4a, north pocket blocked                    74         43.9%, 46.1%   --        --
compact-t4c      t4a, pin-edge blockages at 50%               170        44.5%, 47.5%   --        --
compact-t5a      t4a at density 0.68                          2 (68)     43.0%, 46.2%   173       +0.106
compact-t5b      t4a at density 0.74                          4          40.1%, 43.9%   112       +0.050
compact-t5c      t5a, north pocket soft-blocked               8          42.8%, 45.4%   137       -0.197
compact-t6a      t5a, upper code memory 40 um lower           95 (88)    43.5%, 46.6%   210       -0.569
compact-t6b      t6a, u_sample_ram3 20 um off the east edge   227 (184)  41.9%, 46.3%   187       +0.217
compact-t6c      t6a, blockages of 95% (channel) and 90%      23,698     60.3%, 56.7%   1,077     -6.375
compact-t7a      t5a, north pocket blocked                    (1)        --             137       -0.332
compact-t7b      t5a, north pocket soft-blocked               (12)       --             137       -0.197
compact-t7c      t4a at density 0.72                          (3)        --             118       +0.400
compact-1        t7a with double-drive read registers         (1)        39.6%, 40.2%   --        --
compact-2        compact-1 with 4x buffers in the reset trees (0)        39.7%, 40.2%   --        --
================ ============================================ ========== ============== ========= =========================

Overflow is in tracks at placement, with the stage-5_1 figure after the tree in
brackets. Use is the average over each layer at placement, except for
compact-1 and compact-2, whose figures are from stage 5_1. Crossing counts the nets with pins
both north and south of the second row (release 1.0 has 75).

Partial blockages
-----------------

The plan capped density with partial blockages in the sample channel and along
the memories' pin edges. The placer of this flow takes a partial blockage of
D percent off the bin's capacity, so that a cap below the target density
empties the region: at 50% and a target of 0.60 the channel got no cell at
all (compact-t1). The memories' read registers then sat below the second row,
their 64 read-data nets each crossed the row over the macros or through the
gap, and global routing overflowed by 16,073 tracks. At 90% the channel held
cells at 0.49, as it does with no blockage, but the read registers of all four
sample memories still left it, and 1,002 nets crossed the row (compact-t2).
Blockages of 95% and 90% did the same at density 0.68 (compact-t6c). Pin-edge
blockages alone at 50% doubled the overflow of compact-t4a (compact-t4c). No
partial blockage is used: the channel is left to the placer, which puts the
read and write registers of the sample memories there as in release 1.0.

Passages and pockets
--------------------

Without the blockages, the overflow of compact-t3 lay in one place: the 13.8 um
between the surface row and the lower code memory, the only way from the
logic region into the surface row's pocket, where the placer had put about
1,000 cells. Raising that memory by 50 um opened the pocket and took the
overflow to 79 tracks (compact-t4a). What was left ran up the die edge beside
``u_sample_ram3``, outside the core, where the carrier registers of
``u_registers`` reached the wipe-off cells that the placer had put in the north
pocket. Blocking that pocket moved the same crowding to the west edge, with
FFT nets from cells that the even spread at density 0.60 had put into the
channel (compact-t4b).

At density 0.68 the placer no longer fills the channel to the target, and the
crossing nets fell to 173 (compact-t5a). The global route after the tree still
left 68 tracks on the east edge beside ``u_sample_ram3``. Lowering the upper
code memory (compact-t6a) or moving ``u_sample_ram3`` off the edge to widen that
path (compact-t6b) made it worse, because both pushed more cells into the
north pocket. Blocking the north pocket at density 0.68 (compact-t7a) took
the overflow after the tree to one track. A soft blockage there, which lets
repair buffers in, left 12 (compact-t7b). Density 0.72 with the pocket open
(compact-t7c) left 3 tracks, with a routed repair 0.52 ns short.

Routed repair and the read registers
------------------------------------

Trial compact-t7a routed clean, but its routed repair, which counts the
router's crosstalk, stopped 0.146 ns short after four rounds. Every failing
path started at a read register of ``u_surface_ram0``, a single-drive scan
flop that drove 0.155 pF to the squarers::

  Startpoint: u_surface_ram0.rdata[21]$_DFFE_PP_
  Endpoint: u_peak.square_im[20]$_DFF_P_
     3    0.155    0.980    1.897    3.545 ^ u_surface_ram0.rdata[21]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                                    -0.146   slack (VIOLATED)

This is the margin of review item C2: +0.25 ns with crosstalk in release 1.1,
lost on the denser layout. The read registers of the six 512x64 memories
(384 flops) now take the double-drive scan flop, sg13g2_sdfrbpq_2, right after
the scan swap (``flow/compact_scan.tcl``). The netlist stays equivalent to the
1.1 RTL. With this, run compact-1 met the routed repair in two rounds (setup
+0.051 ns, hold +0.069 ns with crosstalk), and detailed routing ended with no
violation.

Runs compact-1 and compact-2
----------------------------

Global routing of compact-1 after the tree left one gcell edge one track over
the reduced capacity of Metal1, at 972 x 958 um on the channel side of
``u_sample_ram3``, with free tracks on it. The detailed router then routed
every net with no violation, at the first try and after the repair, and the
layout passed sign-off (run compact-signoff-1).

Its reset trees, built of single-drive buffers by the repairs, left
transitions of up to 0.55 ns at the flops' reset pins, and ``make reset-width``
found that a core reset in scan mode needed 1.060 ns at the pin, over the 1 ns
that the interface guide asks of the tester (run reset-width-compact-1). Run
compact-2 gives the 181 buffers of the reset trees the 4x buffer after the
tree's repair and keeps them from later repairs (``RESET_TREE_BUFFER`` in
``flow/compact.mk``, a switch of ``flow/cts.tcl`` that release 1.0 leaves
unset). Its global route after the tree has no overflow, its routed repair met
in one round (setup +0.051 ns, hold +0.066 ns with crosstalk), and detailed
routing ended with no violation. The same run at three threads gave the same
DEF. Compact-2 is the layout of release 2.0.

================================== =============== =============== ===============
figure (stage 5_1, global route)   release 1.1     compact-1       compact-2
================================== =============== =============== ===============
overflow                           0               1 track         0
Metal1 use                         9.0%            19.6%           19.0%
Metal2 use                         27.4%           39.6%           39.7%
Metal3 use                         25.6%           40.2%           40.2%
Metal4 use                         9.7%            14.6%           14.5%
Metal5 use                         8.7%            12.4%           12.4%
TopMetal1 use                      3.5%            7.0%            6.9%
wire length                        2,435,942 um    2,417,371 um    2,419,834 um
placed density                     35.8%           59.9%           60.0%
================================== =============== =============== ===============

The 1.1 column is release 1.0's global route, which the ECO left in place.
Placed density is the area of the placed cells (fill aside) over the core less
the macros, their halos, the gap and the north pocket.

Not checked: the trials were run once each at the flow's seed, so the smaller
differences between them (a few tracks) are within what another seed could
give. The congestion picture of compact-t1 is not kept.
