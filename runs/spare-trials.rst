Spare-cell base trials
======================

The base ``cubeb_trk_spare`` is laid out by ``make spare`` from the netlist of
the patched copy with the revision field (``make spare-synth``). Each trial
below ran the flow from the floorplan; they are judged at global route against
release 3.1's layout fast-lp-3, and routed only where global routing had no
overflow and a positive slack.

Trial spare-1
-------------

The first base: 52 clusters, the grid's top row at the second memory row's
edge. Global routing had no overflow and +0.049 ns at its repair. The routed
repair started at -1.262 ns and stopped at -0.382 ns after four rounds, on one
path of the replay's code address:

::

   2    0.084    1.272    1.909    4.649 ^ _25463_/Y (sg13g2_o21ai_1)
                                   -0.382   slack (VIOLATED)

The driver stood in the sample channel (1480.8, 963.9) and its two loads in the
logic region below the second memory row, 500 um of routed wire on the weakest
``o21ai`` that the kit has. Global placement had put it over the memory, and
legalisation moved it to the channel side. The layout settings of the base also
lacked two of 3.1's settings, the tree step's buffering of wires over 600 um
and the reset tree's buffer, because the Makefile reads its own stages'
settings from ``flow/config.mk`` and the level's settings file alone, and the
base's file included 3.1's without restating them.

Trial spare-2
-------------

The grid's top row was moved 30 um below the second memory row, 53 clusters.
Global routing: no overflow, +0.060 ns. The routed repair stopped at -0.095 ns
on the same kind of path (``_25451_``, the same 500 um wire). The replay's
address cone stood across the memory row as before, so the row of clusters was
not its cause.

Trial spare-3
-------------

``flow/spare.mk`` restates ``CTS_MAX_WIRE_LENGTH = 600`` and
``RESET_TREE_BUFFER = sg13g2_buf_4``. Global routing had no overflow, and the
routed repair met after one round (-1.260 ns before it, +0.105 ns after). The
replay's address cone still crosses the memory row (``_25451_`` in the
channel, its load at 737.1 um), so that net remains the one to watch in later
runs.

=================================== ============== ==============
at global route                     fast-lp-3      spare-3
=================================== ============== ==============
overflow after the repair           0              0
Metal1 / Metal2 / Metal3 use        21.2 / 41.4 /  21.0 / 41.6 /
                                    40.3%          41.6%
Metal4 / Metal5 / TopMetal1 use     16.0 / 12.6 /  16.0 / 12.7 /
                                    8.4%           8.8%
worst setup slack at the repair     +0.065 ns      +0.062 ns
power estimate                      10.871 mW      11.165 mW
routed repair, before and after     -2.180 /       -1.260 /
                                    +0.051 ns      +0.105 ns
=================================== ============== ==============

The power estimate (``make power-estimate``, factors from fast-lp-3) puts the
base 0.29 mW above 3.1, 0.14 mW of it in the sequential group, where the
estimate propagates activity into the spare flops that their tied pins don't
have. The sign-off's figure on the routed base is in the base's record.

Spread. On spare-3's final DEF the spare check finds every one of the 36,911
design cells within 150 um of a cluster's nearest edge, the worst 137.5 um
(``_28218_`` at 159.6, 217.4, in the south memory row's pin-access band).
