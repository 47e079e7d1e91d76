Equivalence of the placed netlist
=================================

``make equivalence`` compares the netlist of global placement (run place-2, L = 12,
scan flops swapped in) with the RTL. The job went through three forms before a
proof came out.

===================================== ================ ======= ===========================================
job                                   verdict          time    reason
===================================== ================ ======= ===========================================
registers free, no reset named        inconclusive (2) 9.7 min no relation between the registers found
registers paired, reset named         inconclusive (2) 21 s    ``u_replay.eighth1_q[1:0]`` has no partner
registers free, reset named, clock    equivalent (0)   8 s     proved, certificate accepted
gates as enables
===================================== ================ ======= ===========================================

The first run had no reset, so the checker could not relate the registers::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was
  found; name the reset, which may be core_rst_n=0, host_rst_n=0

With registers paired by name, two golden bits had no partner. At L = 12 the chip
window is indexed by ``(eighth1_q + 4 k) >> 3``, which never reads bits 1:0, and
synthesis drops them. At L = 8 all three bits are read. Pairing also crossed the
clock gates of replay and wipe-off, which share one enable. With registers free,
both resets named and each library clock gate taken as the enable of its flops,
the check passed::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
  replace, with registers free (not paired one to one), assuming inputs held at
  constants: scan_en=0; the run starts from a reset ... control_rule: off;
  clock_gates: as_enables; boxes, compared at their pins alone: 8

Scan shift is not compared (``scan_en`` is held at 0), and glitches on clocks and
resets are not looked for, because the design has two clocks.

A bad input
-----------

In a copy of the netlist one ``sg13g2_and2_1`` was made an ``sg13g2_or2_1``. The
same job then ended without a proof, which fails the target::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used
  up its share at 1315 s; no-proof no relation between the registers was found

It took 22 minutes of the 30-minute budget, so a broken netlist costs CI that
long before it fails.
