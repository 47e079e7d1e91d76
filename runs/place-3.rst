Placement with scan chains
==========================

Run place-3 took the RTL of commit 10026f6 (L = 12, 28,650 cells, 5,302 flops)
through detailed placement with the scan chains stitched after global placement
(``flow/stitch.tcl``) and Metal5 straps every 50.4 um. The whole flow from
synthesis took 47 seconds on 8 cores.

.. image:: placed.png

The picture (``make picture``, run place-3) shows the memories in their rows,
the sample channel filled with the capture and read registers, and the replay
logic below the code memories. The lane array forms the columns in the lower
middle, about 600 um from the broadcast register at the east end, which is more
than the 500 um that the plan allows for. The hatched gaps between memories
carry soft blockages.

Scan chains
-----------

``make chain-check`` walked every chain from its scan input to its scan output::

  pass  chain 0 from scan_in[0] to scan_out[0], 737 flops
  pass  chain 7 from scan_in[7] to scan_out[7], 144 flops
  pass  every scan flop on a chain (0 left out)
  chain check: 0 failed

Chains 0 to 6 hold 736 or 737 core flops each and chain 7 the 144 host flops.
No chain ends on a synchroniser's first stage. The netlist of global placement is
still equal to the RTL with ``scan_en`` held at 0 (``make equivalence``, 8 s).

To see the check fail, one link of chain 7 was cut in a copy of the database::

  FAIL  chain 7 from scan_in[7] to scan_out[7], 29 flops: 0 scan loads after u_regport.host_wait_count\[3\]$_DFFE_PP0P_
  FAIL  every scan flop on a chain (115 left out)
  chain check: 2 failed

Timing
------

========= ============== ============== ============== ==============
mode      setup WNS (ns) setup TNS (ns) hold WNS (ns)  before stitching
========= ============== ============== ============== ==============
func      +0.510         0.000          -0.482         +0.510, -0.495
shift     +1.267         0.000          +0.317         +1.266, +0.319
capture   +0.510         0.000          +0.317         +0.510, +0.319
========= ============== ============== ============== ==============

The target of -0.41 ns is met in every mode, before the clock tree. The worst
paths are those of run place-1. In shift and capture the worst setup path is
the reset from ``core_rst_n`` through the synchroniser's bypass to every flop,
6.5 ns against the 8.146 ns bound. Repair built its net as a string of ten
``sg13g2_buf_1`` with eight loads each rather than a tree::

  rebuffer10294/X (sg13g2_buf_1)  ... rebuffer10351/X (sg13g2_buf_1)
  u_registers.code_write[0]$_DFF_PP0_/RESET_B   6.549   slack 1.267

Congestion
----------

After 30 rounds the global route kept 5 overflowing gcell edges (four on
TopMetal1, one on Metal1), with 14.5% of all resources used, 28.4% of Metal2
and 31.0% of Metal3. The tightest spot is still below ``u_code_ram1``, at 95%.
Global-route wire is 2.38 m, against 2.23 m in run place-1 before the chains.

Open
----

The clock tree, hold repair (func hold misses are the SRAM data inputs),
routing and the grid's IR drop are not run yet. The reset string and the
distance from the broadcast register to the lanes are left for the next run.
