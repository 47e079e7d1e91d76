Repair on the routed design
===========================

Run eco-1 tried the repair stage ``flow/eco.tcl`` (``make eco``) on a copy of
the layout of run route-2, the flow variant ``outline``, which was built from
the same RTL and settings. The stage extracts the routed wires, repairs slew,
load, setup and hold at both corners with the flow's margins, places and
routes again only what changed, repairs antennas, fills and writes
``5_route.odb`` over the old one (kept as ``5_route_before_eco.odb``).
``make finish`` then writes the final views and the GDS again. It took 10
seconds on 8 cores.

No limit and no setup path was missed. Hold met with the locked margin
everywhere, and only one memory input was short of the memories' extra 0.1 ns::

  0 |  0 |  0 | 0 | +0.0% | 0.025 | 0.000 | u_code_ram1.u_macro/A_DIN[6]
  final |  0 | 41 | 0 | +0.0% | 0.075 | 0.000 | u_surface_ram1.rdata\[51\]$_DFFE_PP_/SCD

============================ ============== ==============
extracted wires, layout      before         after
constraints, both corners
============================ ============== ==============
setup WNS (ns)               +0.73          +0.73
hold WNS (ns)                +0.03          +0.07
hold buffers added           --             41
router markers               0              0
antenna violations           0              0
============================ ============== ==============

The first detailed route of the touched nets left 3 markers, which its later
rounds cleared. Because run signoff-2 passed timing and every electrical limit
on the layout without this stage, the main flow and ``make signoff`` do not run
it. It is kept for the next change to the routed design.
