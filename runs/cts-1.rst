Clock trees
===========

Run cts-1 built the trees of ``core_clk`` and ``host_clk`` with
``flow/cts.tcl`` (``make cts``), first on the placed design of run place-3 and
then on the frozen outline of run outline-1. It then repaired setup and hold at
the slow and fast corners, with the constraints read again after the tree. Each
try took under 40 seconds on 8 cores.

How the tree is built
---------------------

The script takes the eight memory clock pins off ``core_clk``, builds both trees
with leaves of at most eight sinks, and measures the mean late arrival at the
core registers. Each memory is then clocked by its own ``sg13g2_buf_4`` beside
its clock pin. The buffer's input goes to the free tree net (fewer than eight
loads, no clock gate above it) that brings the pin nearest to 0.3 ns ahead of
that mean. The eight nearest candidates are tried in turn, with the parasitics
estimated each time. Clock gates are balanced against the free branches by the
tree builder, with its skew bounded at 150 ps.

On the first outline, a fixed buffer delay of 0.12 ns left the memories 0.03 to
0.34 ns ahead. Moving a buffer to another net by its measured error made it
worse (-0.27 to +0.34 ns), because the nets with an early arrival near some
memories lie far away. Trying the nets in place gave:

=============================== =============== =========================
memory lead on the mean (slow)  first estimate  eight nets tried, 800 um
=============================== =============== =========================
``u_sample_ram0``               0.18            0.20
``u_sample_ram1``               0.03            0.38
``u_sample_ram2``               0.34            0.35
``u_sample_ram3``               0.23            0.24
``u_code_ram0``                 -0.04           0.16
``u_code_ram1``                 0.25            0.27
``u_surface_ram0``              0.17            0.32
``u_surface_ram1``              0.31            0.32
=============================== =============== =========================

Arrivals
--------

``make skew`` (``scripts/clock_skew.tcl``) times the tree with one corner loaded,
the functional constraints and placement parasitics, derates included. On the
final layout of the frozen outline (run route-2)::

  core_clk slow registers 5158 insertion late min 1.782 mean 1.834 max 1.940 spread 0.158 early min 1.613 ns
  core_clk slow clock gates 48 at 0.775 to 1.403 ns
  core_clk slow port registers 17, farthest +0.057 ns from the mean (0.7% of 8.146 ns)
  host_clk slow registers 144 insertion late min 0.456 mean 0.458 max 0.460 spread 0.004 early min 0.413 ns
  core_clk fast registers 5158 insertion late min 0.828 mean 0.876 max 0.938 spread 0.110 early min 0.749 ns
  core_clk fast port registers 17, farthest +0.042 ns from the mean (0.5% of 8.146 ns)
  host_clk fast registers 144 insertion late min 0.198 mean 0.199 max 0.201 spread 0.003 early min 0.179 ns

============================ ============ ============
memory lead on the mean      slow (ns)    fast (ns)
============================ ============ ============
``u_sample_ram0``            0.38         0.14
``u_sample_ram1``            0.26         0.08
``u_sample_ram2``            0.25         0.08
``u_sample_ram3``            0.32         0.15
``u_code_ram0``              0.45         0.16
``u_code_ram1``              0.25         0.10
``u_surface_ram0``           0.44         0.18
``u_surface_ram1``           0.26         0.10
============================ ============ ============

The leads shrink at the fast corner, where every stage is about twice as fast.
The clock gates arrive 0.4 to 1.1 ns ahead of the registers, since each sits
above its own branch.

Repair after the tree
---------------------

The layout constraints give the memories' clock pins a hold uncertainty of
0.15 ns, so that repair leaves 0.1 ns beyond the locked 0.05 ns at their inputs.
The flow's own hold margin is 0.03 ns elsewhere, and its setup margin 0.05 ns.
Every data input keeps its port buffer under ``set_dont_touch``, because repair
took out those of ``core_rst_n``, ``scan_in[0]`` and ``scan_in[2]`` in the first
try, which sign-off's electrical check failed (run signoff-1).

============================ ============== ============== ===========
layout constraints, both     setup WNS (ns) hold WNS (ns)  hold buffers
corners, placement wires
============================ ============== ============== ===========
ideal clocks (place-3)       +0.510         -0.482         --
tree built, before repair    +0.60          -0.39          --
after repair                 +0.73          +0.04          279
============================ ============== ============== ===========

Setup repair resizes about 1,400 cells and trades about 900 buffers for 450
while it gains slack, and rebuilds some 75 cones of logic.

Open
----

The leads spread from 0.24 to 0.45 ns at the slow corner, because only eight
tree nets near each pin are tried. The tree was timed here on placement
parasitics alone. Sign-off's own clock figures are in run signoff-2.
