Crossing waivers reached inside one clock
=========================================

The first early sign-off run (``make early``) on the design placed in run
place-1 passed, with a note::

  PASS  exceptions   3 of 3 items passed, 68 s
        note: not proved here, and so in need of the project's proof or assertion: the
        multicycle paths, or false paths inside one clock, at constraints/crossings.sdc:28,
        constraints/crossings.sdc:51

Cause
-----

The bound and hold waiver of the held request (host registers read by the core)
and of the answer (core registers read by the host) named only their start
registers. Each of those registers loads through an enable loop in its own
domain, so the waivers also removed the hold check of that loop, and the bound
replaced its own clock's period.

Fix
---

Both now end on the other clock (``-to [get_clocks core_clk]`` and
``-to [get_clocks host_clk]``), so the loops inside each domain keep their
normal checks. The early run on the same layout then passed without the note.

============================== ========= ========
early run                      before    after
============================== ========= ========
false paths inside one clock   2         0
excepted endpoints             5,390     4,406
constrained items passed       26 of 26  26 of 26
============================== ========= ========
