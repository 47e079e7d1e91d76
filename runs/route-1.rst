First routing
=============

Run route-1 took the tree of run cts-1, on the first outline, through global routing with repair,
antenna repair, detailed routing, fill and the GDS merge (``make grt route
finish``). Global routing with its repairs took about 10 seconds on 8 cores,
detailed routing 11 and the merge 10.

Global route
------------

The floorplan stores the routing resources, so the global-route step reads
``flow/fastroute.tcl`` again before it routes (``PRE_GLOBAL_ROUTE_TCL``). The
first change to that file had no effect until then. Each row below is one
global route of the same placement:

================================== ============================= ==========================
adjustments (Metal1 to TopMetal1)  overflow after 30 rounds      overflowing edges, where
================================== ============================= ==========================
0.80 0.65 0.50 0.15 0.15 0.15      5 edges, 1 after repair       TopMetal1 at y = 1,140
0.80 0.65 0.50 0.15 0.15 0         1 edge                        Metal1 at (936, 1,152)
0.70 0.65 0.50 0.15 0.15 0         1 edge                        Metal1 at (936, 1,152)
0.80 0.65 0.45 0.15 0.15 0         1 edge                        Metal1 at (936, 1,152)
0.60 0.65 0.45 0.15 0.15 0         1 edge                        Metal5 at (972, 1,152)
0.80 0.65 0.45 0.15 0.05 0         none, none after repair       --
================================== ============================= ==========================

TopMetal1 keeps three tracks in a gcell of 7.2 um. With the straps and a cut of
15% one was left, and the read data that rises off the pin edge of
``u_sample_ram2`` overflowed it. The last edge lay just above the pin edge of
``u_sample_ram3``, where the read data of both lower sample memories runs
east along the channel. Metal5 there is free of straps but was cut by 15%.

The tightest spot of the router's own map lay below ``u_code_ram1``, at 113% of
what detailed routing can fill over 0.1% of the die. The pictures of run
route-2 show the same layout on the frozen outline.

Detailed route
--------------

Detailed routing ended with no violation. Global routing found 17 antenna
violations and put in 4 diodes, and none was left after detailed routing.
Signal wire is 1.79 m with 239,334 vias, and nothing lies on TopMetal2::

  Total wire length on LAYER Metal2 = 449611 um.
  Total wire length on LAYER Metal3 = 805108 um.
  Total wire length on LAYER TopMetal1 = 23701 um.
  Total wire length on LAYER TopMetal2 = 0 um.

Fill uses ``sg13g2_fill_8`` down to ``sg13g2_fill_1`` without decap cells
(96,651 cells).

The chain check failed on the routed design at first, with four chains cut,
because repair had put inverter pairs between flops of a chain and the check
followed buffers alone. It now follows buffers, delay cells and inverters and
counts the inverters. On a copy in which one flop's scan input was moved ahead
of the second inverter of a pair, it fails::

  FAIL  chain 0 from scan_in[0] to scan_out[0], 64 flops: an odd number of inverters after u_surface.u_fft.u_multiplier3.digits_re\[12\]$_DFF_P_
  FAIL  every scan flop on a chain (673 left out)
  chain check: 2 failed
