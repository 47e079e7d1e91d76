Sign-off from a rebuild
=======================

Run signoff-3 is ``make signoff``: the whole flow rebuilt from the frozen RTL to
the GDS, the floorplan and chain checks on the final layout, the four-state
reset run, the scan shift simulation, the whole sign-off and the throughput
figure. It took 52 minutes on 8 cores, 4 of them for the rebuild. The rebuild
put in the same hold buffers at each step as run route-2 (6, 273 and 142), and
the sign-off's figures equal those of run signoff-2 within the record check's
2%. The sign-off configuration had listed the crossings since run signoff-2::

  Running make final-checks
  43 passed, 0 failed
  chain check: 0 failed
  Running make fourstate
  11 passed, 0 failed
  Running make scan-shift
  10 passed, 0 failed
  Running make signoff-run
  PASS  crossings    12 of 12 items passed, 168 s
  PASS  drc          3 of 3 items passed, 2996 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cubeb_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
  build/signoff/full/report.json: PASS
  update_overhead_cycles 567.0

Slack, clock and electrical figures are those of run signoff-2: setup +0.726 ns
and hold +0.050 ns at worst, clock skew 0.188 ns, latency 1.657 ns, registers on
port paths within 0.107 ns of the mean, 20.9 mW and 0.13% of static drop. The
update overhead is 567 cycles against the 1,500 allowed. ``signoff/pending`` is
empty, so no row stands open.

Not checked: the density rules and the inside of the memories. An earlier
version of this record also listed the antenna rule at the memories' pins as
unchecked, because their abstracts were taken to state no antenna data. They
do, and both the router's repair and the sign-off's antenna check read them
(run antenna-1).
