RTL freeze
==========

The RTL was frozen at commit d95dad3, the last commit that touches rtl/. At
that point the testbench, coverage, the unit tests and the top-level smoke test
passed on every generated case, and placed slow-corner timing met in all three
modes (runs place-1 to place-3). The outline was then sized from this RTL's
synthesis with scan flops (``make outline``): 559,425 um2 of standard cells and
956,869 um2 of memories at 53% need a core of 2,860,931 um2, which at 1.4:1 is
the core of 2,001.60 x 1,432.62 um in flow/config.mk.

A later change to rtl/ needs a reason from a report, a review or a failing test,
named in its commit message.
