Equivalence of the placed netlist
=================================

``make equivalence`` compares the netlist of global placement with the RTL, and
``make ci`` runs it after the flow. The first job, on the netlist of run place-2
(L = 12, scan flops swapped in), went through three forms before a proof came
out.

=============================================== ============= ======= ==========================================
job                                             verdict       time    reason
=============================================== ============= ======= ==========================================
registers by behaviour, no reset                no answer (2) 9.7 min no relation between the registers found
registers by name, resets named                 no answer (2) 21 s    ``u_replay.eighth1_q[1:0]`` has no partner
registers by behaviour, resets named, clock     equivalent    8 s     proved, certificate accepted
 gates as enables
=============================================== ============= ======= ==========================================

Without a reset the checker could not relate the registers, and it asked for
both resets to be named. With registers paired by name, two golden bits had no
partner. At L = 12 the chip window is indexed by ``(eighth1_q + 4 k) >> 3``,
which never reads bits 1:0, so synthesis drops them. At L = 8 all three bits are
read. Pairing also crossed the clock gates of replay and wipe-off, which share
one enable. With registers matched by behaviour, both resets named and each
library clock gate taken as the enable of its flops, the check passed. Scan
shift is not compared (``scan_en`` is held at 0), and glitches on clocks and
resets are not looked for, because the design has two clocks. The checker's own
lines are kept in Log excerpts, section Equivalence.

A bad input
-----------

In a copy of the netlist one ``sg13g2_and2_1`` was made an ``sg13g2_or2_1``. The
same job then ended with no answer (exit 2), which fails the target. It took 22
minutes of the 30-minute budget, past CI's aim of 20 minutes for the whole job.

Bounded proof (run eq-2)
------------------------

A wrong netlist gives the checker no quick counterexample here. It searches for
a relation between the registers until its budget runs out, so the budget sets
what a bad netlist costs CI. The budget is now 240 s of wall time on 4 threads,
and an outer ``timeout`` stops the checker at 300 s in case it does not end by
itself. A good netlist is proved in 10 to 17 s, so the budget leaves a margin of
14 times or more. Every status but 0 fails the target with a line that gives the
reason, and a time-out (124) fails as well. The work folder is now a make
variable (``EQUIV_DIR``), whose default is the one used before.

The runs used the global placement of the rebuild in run signoff-3 and a bad
copy of it made the same way as before (instance ``_25219_``), each in its own
folder under ``/var/cache/cubeb_trk/eq-2``, pinned to cores 8 to 11. The lines
below are from the committed make include. A first good and a first bad run,
made before its messages were reworded, gave the same verdicts::

  make equivalence EQUIV_DIR=/var/cache/cubeb_trk/eq-2/good CPUS=8-11
  equivalence: PASS, proved in 17 s

  make equivalence EQUIV_ODB=.../3_3_place_gp_bad.odb EQUIV_DIR=.../bad/run2 CPUS=8-11
  equivalence: FAIL, no answer after 231 s of 240 s, and an undecided proof fails
  make: *** [tools/equivalence.mk:22: equivalence] Error 2

  make equivalence EQUIV_ODB=.../3_3_place_gp_bad.odb EQUIV_DIR=.../bad/stop EQUIV_TIMEOUT=20 CPUS=8-11
  equivalence: FAIL, stopped after 20 s without a verdict
  make: *** [tools/equivalence.mk:22: equivalence] Error 124

============================== ======================= ===============================
netlist                        before (1,800 s, 8       after (240 s, stopped at 300 s,
                               threads)                 4 threads)
============================== ======================= ===============================
placed netlist                 equivalent, 8 s          equivalent, 11.5 s and 18.0 s
one AND gate made an OR gate   no answer, 1,316 s       no answer, 232.3 s and 232.2 s
same, stopped at 20 s          --                       stopped, 21.5 s and 21.5 s
============================== ======================= ===============================

The after column gives the wall time of the whole target as ``time`` measured
it, of which writing the netlist and the reference takes about 1.5 s. The
checker's own reports give 9.8 and 16.2 s for the proof and 230.6 s for each
bad run. The earlier figures are the checker's alone, on earlier placements.
The checker's diagnosis still names ``_25219_`` as the suspect, though it finds
no trace.

What stays open
---------------

A wall budget depends on the machine's load, so it does not repeat exactly. The
good proof took 10 s in one run and 17 s in the next on the shared machine. A
good netlist that needs more than 240 s on a slow or busy machine will fail as
no answer, which is a false failure and never a false pass. The fault is caught
only because no proof is found, so the target cannot tell a wrong netlist from
one that is merely hard to prove. The other steps of ``make ci`` were not timed
here, so the whole job was not measured against the 20 minutes. The kill that
follows 10 s after the stop signal was not exercised, because the checker ended
on the first signal.
