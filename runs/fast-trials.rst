Speed grade trials
==================

The speed grade lays out the netlist of the patched 1.1 copy, synthesised
again for the 7.636 ns core clock, in the compact floorplan of release 2.0 with
its pin script, grid and feed points unchanged (``flow/fast.mk`` includes the
compact settings and changes only the constraints). Each trial was judged at
placement and at the flow's global route after the clock tree (stage 5_1):
overflow, each layer's use, and the setup slack of the flow's own timing
without crosstalk. Only a global route without overflow went on to detailed
routing. All trials ran at 8 threads; the layouts are deterministic at a fixed
thread count, and a rebuild of fast-1 from synthesis on other cores gave its
DEF byte for byte (run fast-r, md5 9d5caf7b).

Synthesis
---------

``make fast-synth`` (the synthesis step, slow corner, ideal clocks and wires by fan-out)
against the netlist of release 2.0, which was synthesised for 8.146 ns:

============================ ================== ==================
figure                       release 2.0        speed grade
============================ ================== ==================
cells                        28,908             28,885
registers                    5,330              5,330
standard-cell area           487,340.6 um2      487,659.6 um2
with the eight macros        1,444,209.3 um2    1,444,528.2 um2
worst slack, synthesis       -0.936 ns          -0.901 ns
============================ ================== ==================

The cell area grows by 319 um2 (0.07%), so the placed density of the compact
outline stays where release 2.0 left it. Synthesis's worst slack is a memory
read timed with ideal clocks; the memories' early clock branch and the read
registers at their pins make it up after the tree. Equivalence of the new
netlist with the patched 1.1 RTL is part of the sign-off (``equiv`` and
``rtl``) and of CI (``make fast-ci``).

Twiddle stages
--------------

``make twiddle-timing`` times both stages of each twiddle multiplier at the
slow corner with 5% OCV and the 0.230 ns setup uncertainty, and fails if a
stage needs more than the limit of review item G2, 6.2 ns of logic without
derate (it was seen failing with the limit set to 4.0 ns, on the second
stages at 4.385 and 4.321 ns). On the synthesised netlist (no wires) and on
fast-1's placement (wires estimated, clocks still ideal):

===================================== ===== ================= ==============
stage                                 limit synthesis: logic, placed: logic,
                                      (ns)  slack (ns)        slack (ns)
===================================== ===== ================= ==============
``u_multiplier``, rows to carry-save  6.2   2.871, +3.855     4.442, +1.855
``u_multiplier``, merge and round     6.2   4.385, +2.314     5.363, +0.960
``u_multiplier3``, rows to carry-save 6.2   2.863, +3.846     5.015, +1.340
``u_multiplier3``, merge and round    6.2   4.321, +2.369     5.385, +0.770
===================================== ===== ================= ==============

Logic is the path from the launching register's output to the capturing
register's input, divided by the 1.05 late derate. Both stages fit with at
least 0.8 ns to spare after placement.

Trials
------

==================== =============================================== ========== =================== =========== ==================
run                  change from fast-1                              overflow   Metal2, Metal3,     setup at    outcome
                                                                                Metal4, Metal5      global
                                                                                                    route (ns)
==================== =============================================== ========== =================== =========== ==================
fast-1               none: the compact flow at 7.636 ns              0          40.2, 39.7,         +0.249      routed, met
                                                                                15.0, 12.5
fast-t2a             crosstalk plan on 260 nets: double spacing on   28         41.6, 41.9,         +0.239      not routed
                     every layer, Metal4 and Metal5                             18.1, 15.4
fast-t2b             t2a with double spacing on Metal4 and Metal5    3          41.3, 41.7,         +0.244      not routed
                     alone                                                      17.7, 15.4
fast-t2c             t2b without the layer range                     1          40.9, 41.0,         +0.247      not routed
                                                                                14.6, 11.9
fast-t2d             t2b without the multiplexer nets (145 nets)     7          39.5, 40.8,         +0.238      not routed
                                                                                14.7, 14.9
fast-t2e             t2d with read-data nets over 600 um alone       0          40.5, 40.7,         +0.239      routed, repair
                     (53 nets)                                                  15.6, 13.7                      left -0.523 ns
==================== =============================================== ========== =================== =========== ==================

Overflow is in tracks at the end of stage 5_1's global route; use is each
layer's average in percent. Every trial shares fast-1's placement and clock
tree (the trials restart from its stage 4 database), so the differences are the
net rules' alone. The trials were made with ``make fast FAST_CROSSTALK_PLAN=1``
and the settings ``CROSSTALK_PLAN_LAYERS``, ``CROSSTALK_PLAN_MULTIPLEXER`` and
``CROSSTALK_PLAN_READ_SPAN`` of ``flow/fast_net_rules.tcl``; fast-t2a ran with
an earlier copy of that script whose rule doubled the spacing on every layer.

fast-1
~~~~~~

At placement (``make timing``, ideal clocks) setup is +0.148 ns in func and
capture and +0.323 ns in shift. After the tree and its repair the flow's worst
setup is +0.034 ns (``u_capture.data_q[0]``, a sample input against its 2.44 ns
budget) and hold is met. Global route had no overflow after its extra
iterations, with setup at +0.249 ns (the read of ``u_sample_ram1``) and hold at
+0.064 ns after its repair. The routed repair, which counts crosstalk, began at
-2.033 ns and met in two rounds (-0.540, then +0.054 ns, hold +0.050 ns). On
the sign-off's extraction, ``make fast-crosstalk`` gives +0.212 ns with
crosstalk in func mode and +0.226 ns in capture, at the squarers, and hold
+0.060 ns (run crosstalk-fast-1, in the speed grade's run record).

fast-t2a to fast-t2d
~~~~~~~~~~~~~~~~~~~~

The net rules of the crosstalk plan (the estimate is in the record of the
crosstalk estimate) raised the use of Metal2 and Metal3 instead of lowering
it, and every one of these global routes overflowed. The overflowing gcells of
t2b and t2d lie in the strip just north of the surface memories, around the
read registers at their pins (for example 921.6 to 928.8 um by 230.4 to
237.6 um, with ``u_surface_ram0.rdata[13]``, ``[33]``, ``[39]`` and others among
the nets there): each promoted read-data net climbs from its register's pin to
Metal4 within a few gcells of 384 densely placed read registers, and the nets
that the doubled tracks push off Metal4 and Metal5 come down to Metal2 and
Metal3. t2c, with spacing but free layers, overflowed by one track in the
sample channel (986.4 to 993.6 um by 957.6 to 964.8 um), away from the plan's
nets. None of the four went on to detailed routing.

fast-t2e
~~~~~~~~

Restricting the read-data rule to the 36 nets whose pins spread over more than
600 um (with the 16 address nets and the acknowledge) removed the overflow. The
routed repair then stopped at -0.523 ns after four rounds, on a path from
``u_replay.smp_index[3]`` to ``u_wipeoff.freq_q[47]``: the net after
``_25679_`` (an a22oi_1) was routed 565 um long for pins 245 um apart, a
1.710 ns stage at a 1.224 ns transition, which the repair did not mend. fast-1
had buffered the same net. The trial was not taken further.

Outcome
-------

fast-1, without net rules, is the layout of release 3.0. Its routed repair,
which times with the router's crosstalk model, buffered and sized both paths of
review item G1 without a change to the routes' rules, and its crosstalk slack
stays above zero on the sign-off's extraction. The estimate that called for the
rules took release 2.0's paths as they were at 8.146 ns, before any repair for
the shorter period. The rules stay in the repository for trials
(``FAST_CROSSTALK_PLAN=1``) and are off in the released flow.
