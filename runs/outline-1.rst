Outline at RTL freeze
=====================

Run outline-1 sized the die from the synthesis of the frozen RTL (commit
d95dad3, whose netlist equals that of the working tree before it, since the
commit adds comments alone). ``make outline`` (``scripts/outline.py``) counts
each flop at the area of its scan twin, adds the memories and sizes a core
1.4 times as wide as high for 53% utilisation, rounded up to whole sites
(0.48 um) and rows (3.78 um)::

  cells 28642 (5302 scan flops), area 559,424.9 um2
  macros 8, area 956,868.6 um2
  core area needed at 53%: 2,860,931 um2
  core 2001.60 x 1432.62 um, 2,867,532 um2, aspect 1.397, utilisation 52.88%
  die 2021.76 x 1455.30 um, 2,942,267 um2

========= =========== =========== ============
outline   width (um)  height (um) area (um2)
========= =========== =========== ============
die       2,021.76    1,455.30    2,942,267
core      2,001.60    1,432.62    2,867,532
========= =========== =========== ============

The core lies 10.08 um from the die's west and east edges and 11.34 um from
its south and north edges (21 sites and 3 rows), as in the first estimate. The
outline grew by 6.2 um in width and 7.5 um in height over that estimate of
1,995.36 x 1,425.08 um. The sample pins now follow the channel, which
``flow/pins.tcl`` finds from the core's top edge and the memory's height.

The whole flow ran on the new outline beside the main one, as the flow
variant ``outline`` (``FLOW_VARIANT=outline``), in 2 minutes 17 seconds from
synthesis to GDS. Global routing ended with no overflow and detailed routing
with no violation. The floorplan check passed all 43 items on the placed and
on the final design, with a final utilisation of 54.9% (fill cells aside).
