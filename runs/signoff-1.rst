First whole sign-off
====================

Run signoff-1 was the first whole ``signoff run signoff/cubeb_trk.toml`` on a
routed layout: that of run route-1, on the first outline (1,995.36 x
1,425.06 um core), with all three modes at the slow, typical and fast corners.
It took 45 minutes on 8 cores, most of it in the design rule check, whose
extra rules run on one core each.

::

  SIGNOFF FAIL cubeb_trk (not signed off): 19 passed; failed: bench, coverage, mutants,
  gatesim, crossings, power, ir, drc, electrical, goals, record; not applicable: frozen,
  rebuilt, levels, faults

Timing passed in every mode and corner, and so did the clock, routing, antenna,
grid, equivalence and LVS checks:

========= ============================ ============================ ============================
mode      slow 1.08 V 125 C            typical 1.20 V 25 C          fast 1.32 V -40 C
          setup / hold (ns)            setup / hold (ns)            setup / hold (ns)
========= ============================ ============================ ============================
func      +0.761 / +0.205              +1.774 / +0.119              +2.074 / +0.060
shift     +2.802 / +0.205              +4.859 / +0.119              +6.052 / +0.060
capture   +0.761 / +0.205              +1.774 / +0.119              +2.074 / +0.060
========= ============================ ============================ ============================

No path missed, so the TNS is 0 everywhere. Clock skew was 0.146 ns, latency
1.547 ns, the largest clock slew at a register 68 ps, and the registers on port
paths lay within 0.088 ns of the mean.

Failures and plan
-----------------

============ ================================================================ ==========================================
check        report                                                           plan
============ ================================================================ ==========================================
drc          ``fail rule/M1.e: 3 ... at (1671.12, 1145.16) in cubeb_trk,``    move the second memory row 1 um below a row
             ``(1771.40, 1145.16), (1942.56, 1145.16)``                       boundary (run route-2)
electrical   ``fail port_buffers: 3 ports meet logic with no buffer or pad``  keep each input's buffer through the
             ``between: core_rst_n, scan_in[0], scan_in[2]``                  repairs (run cts-1)
crossings    ``fail unlisted/func: 89 crossings with no [[crossing]]``        list the register port's synchronisers and
             ``entry``, 1,056 in shift and capture                            the reset chains as ``[[crossing]]`` entries
                                                                              in the sign-off configuration
bench,       ``error run: the bench does not build: ... Import package``      list the testbench's package among
coverage,    ``not found: 'cubeb_trk_bench_pkg'``                             design.json's bench files, as they were by
mutants,                                                                      run signoff-2
gatesim,
power, ir,
goals
record       ``error run: runs/signoff.csv has no row for cubeb_trk``         run the next whole sign-off with
                                                                              ``--record``
============ ================================================================ ==========================================

The three M1.e markers lay where the top edge of ``u_sample_ram3`` and
``u_code_ram1`` (y = 1,145.08) came 0.26 um below a row boundary. The rail of the
fill cells in that row then ran 0.20 um from the memories' Metal1. The router's
own check does not see the memories' drawn Metal1, so detailed routing had
reported no violation.

The port buffers of ``core_rst_n``, ``scan_in[0]`` and ``scan_in[2]`` were put in
at placement and taken out by the repair after the clock tree, which removes
buffers that gain no time.

Power and IR drop were not judged, because the bench that gives the activity did
not build. The density rules were not checked.
