Power recovery, trials
======================

The trials of release 3.1, the low-power speed grade ``cubeb_trk_fast_lp``:
release 3.0 with the clock gates of ``eco/lp/05-clock-gates-rtl.patch`` and the
read-register loads of ``eco/lp/06-read-registers-rtl.patch`` on the patched
copy of 1.1, laid out by the speed grade's flow (compact outline, pin script,
grid and feed points of 2.0, constraints of 3.0) with the settings of
``flow/fast_lp.mk``. Each was judged at placement, after the tree and at global
route before any detailed route; every figure below names the trial that made
it. All ran with 8 threads.

Netlist
-------

``make fast-lp-synth`` synthesises the patched copy for 7.636 ns: 29,645 cells
and 5,338 registers against 28,885 and 5,330 for 3.0 (fast-1), with 72 clock
gates against 48 (16 of lever 1, 8 in front of the read registers). Before any
layout work the sign-off's equivalence and RTL checks passed on it (``signoff
run ... --only equiv,rtl``, run fast-lp-synth-equiv: equiv 6 of 6, rtl passed
with 24 of 17,938 compare points on 20,000 random cycles, the squarers as on
3.0), and so did the bench, coverage and mutants of the patched copy (run
fast-lp-bench: 14 of 14 runs, the stall densities 30, 128, 240 and 250 with
``RESULT_SUM`` among them; mutants 90% and 85%).

The gates are ``cubeb_clock_gate`` instances in the RTL copy. Synthesis's own
clock-gating inference was not tried: the synthesis keeps every register with
its enable, the register policy that the sign-off's RTL check needs, under
which its documentation says inference gates nothing, and it offers no way to
put ``scan_en`` on the inferred gates' test enable.

The gated copy alone (patch 05, no lever-4 change) was proved against the
unchanged 1.1 RTL by ``make fast-lp-gated-proof``: its netlist against the speed
grade's synthesised netlist, which the sign-off of 3.0 proves equal to the 1.1
RTL and ``make signoff`` rebuilds. It passed in 7 s (equivalent, certificate
accepted, clock gates read as enables, ``scan_en`` held at 0). With the bad
gate of review item P1 added (``tests/lp/p1-free-clock-gate.patch``: the pass
steps' gate without ``~stall_pass``) the same proof failed, with no relation
between the registers found in its budget (exit 2, an undecided proof fails).
The first attempt, the gated netlist against the 1.1 RTL with the hints of the
gated synthesis, gave no answer within 240 s on the multipliers of the
wipe-off, whose hints came from the other source. The sign-off's equivalence
and RTL checks passed before the first placement started; the proof in its
netlist form passed two minutes after trial fast-lp-1's placement had begun.

Gate placement. On fast-lp-3 each of the 24 new gates stands within 27 um of
the centre of the registers that it clocks (1.3 um for the second code read
gate, 26.5 um for the read gate of ``u_sample_ram2``, whose 64 registers
spread 767 um along the memory's pins), with the tree under it built from its
output; the placer put them there by their wires alone.

Trials
------

======= =============================================== =================== =================== ===================== =====================
trial   change from the one before                      after the tree      global route        estimate at global    routed
                                                        (setup, hold, ns)                       route (mW)
======= =============================================== =================== =================== ===================== =====================
fast-1  release 3.0, for comparison                     +0.24, +0.03        no overflow         20.80                 sign-off 22.171 mW
lp-1    patches 05 and 06; 0.7 ns more setup            -0.47, +0.05        not run             not run               not routed
        uncertainty at the gates' clock pins before
        the tree
lp-2    the gated clock pins take their clock's own     +0.33, +0.03        no overflow         10.87                 repair stopped at
        uncertainty again                                                                                             -0.044 ns
lp-3    wires over 600 um buffered at the tree          +0.33, +0.03        no overflow         10.87 (calibration)   +0.051, +0.066 ns;
        (``CTS_MAX_WIRE_LENGTH``)                                                                                     sign-off 10.874 mW
lp-4    leaves of 16 sinks within 100 um (lever 2)      +0.28, +0.03        2 edges over the    10.93                 not routed
                                                                            adjusted capacity
lp-5    lp-3's route, then power recovery by sizing     (lp-3's)            (lp-3's)            (lp-3's)              recovery taken back,
        after the routed repair (lever 3)                                                                             +0.051, +0.066 ns
======= =============================================== =================== =================== ===================== =====================

lp-1. The flow's constraints (``constraints/fast_lp/flow.sdc``) gave the 72
gates' clock pins 0.93 ns of setup uncertainty before the tree (review item
P2). An uncertainty on a pin holds for the clock from there on, so the 448
registers behind the new read gates got it too: after the tree's repair the
512x64 reads into their read registers stood at -0.47 ns (113 ns of total
negative slack), where 3.0 had +0.24 ns. Fix in lp-2: the gates' output pins
take their clock's own uncertainty again, so that only the gates' own enable
checks carry the 0.7 ns; re-synthesised and placed again from it.

lp-2. Timing after the tree +0.33 ns, hold +0.03 ns, global route without
overflow. The routed repair started at -1.891 ns with crosstalk and stopped at
-0.044 ns after four rounds on one end: the port register of ``smp_armed``
stood 1.27 mm from its pin on the west edge and drove that wire without a
buffer (0.232 pF, 0.70 ns transition), since its path had +0.77 ns of slack at
the tree on placement wires; routed, it lost 1.9 ns, and the routed repair does
not cut a routed net for its length. 3.0's tree repair had buffered the same
wire, by chance of its slack. Fix in lp-3: the tree step buffers every wire over
600 um (290 buffers in 277 nets).

lp-3. The routed repair started at -2.180 ns and met after two rounds (+0.051 ns
setup, +0.066 ns hold). Its sign-off power (run fast-lp-power) is 10.874 mW.
This trial is release 3.1.

lp-4 (lever 2). Leaves of 16 sinks within 100 um, against 8 within 60 um, cut
the tree from 1,536 to 1,032 buffers, but the estimate's clock group rose from
3.957 to 4.024 mW: larger leaves drive longer wires at the same rate. Timing
after the tree +0.28 ns, and global route ended with two edges over their
adjusted capacity (free tracks left). Not routed; the leaves stay at 8 within
60 um.

lp-5 (lever 3). ``repair_timing -recover_power 100`` after lp-3's routed repair
(``ROUTE_RECOVER_POWER``, a switch that the released layouts leave off) found
0.2% of area to give back, but at a cost of 0.054 ns on the worst end, and took
the change back in full; the layout is lp-3's with its nets routed once more
(DEF md5 a6afd489). The flow's own power recovery at global route
(``RECOVER_POWER``) stopped on a power report that named no corner in the
two-corner session. Lever 3 gives nothing here.

Power estimate
--------------

``make power-estimate`` (``scripts/power_estimate.tcl``) reads a trial's DEF at
placement (ideal clocks, no tree), after the tree or at global route (clocks
propagated), takes the activity of the register outputs, the memories' pins
and the ports from the workload's record of the sign-off's power check on
fast-1, and lets the logic and the clocks follow the trial's own netlist, gates
and tree. The logic's activity is propagated, not simulated, and comes out
about twice the sign-off's; the engine also differs from the sign-off's in the
registers' clock pins. It was calibrated once, group by group, against the
sign-off's figures of lp-3 (the first routed trial) over its own estimate at
global route: sequential 5.796 / 6.824 = 0.849, clock 3.683 / 3.957 = 0.931,
combinational 1.307 / 3.041 = 0.430 (macros as computed). With these factors
the estimate of fast-1's global route is 20.80 mW against its sign-off's
22.171 mW, 6% low: the factors were taken on a design with most registers
gated.

============ ====================== ====================== ======================
trial        placement (no tree)    after the tree         global route
============ ====================== ====================== ======================
fast-1       14.65                  20.80                  20.80
lp-2                                                       10.87
lp-3         7.82                   10.87                  10.87
lp-4                                10.93                  10.93
============ ====================== ====================== ======================

All in mW with the calibration's factors; the logs are
``*_power_estimate.log`` beside each DEF.

Gating checks
-------------

``scripts/gating_checks.tcl`` times every gate's enable at the slow corner: on
lp-3's placement with the layout constraints (ideal clocks, the gates' 0.7 ns
of review item P2), after the tree with the functional constraints, and on the
routed layout with the sign-off's extraction. The worst of the 72 gates is an
RTL code-word gate of ``u_replay`` in all three (+1.215, +1.183 and +1.464 ns);
the 24 new gates:

============================== ======== ======== ========
gate                           placed   tree     routed
============================== ======== ======== ========
``u_registers.u_config_gate``    +5.572   +5.379   +5.361
``u_registers.u_request_gate``   +6.029   +5.942   +5.928
``u_sequencer.u_copy_gate``      +4.123   +3.726   +3.595
``u_sequencer.u_step_gate``      +5.095   +4.572   +4.547
``u_peak.u_maximum_gate``        +3.501   +3.253   +3.167
``u_peak.u_cross_gate``          +5.455   +4.882   +5.125
``u_peak.u_peak_gate``           +5.343   +5.352   +5.384
``u_interp.u_divide_gate``       +4.501   +4.264   +4.336
``u_interp.u_result_gate``       +5.315   +5.161   +5.142
``u_surface.u_store_gate``       +5.255   +4.870   +4.838
``u_capture.u_count_gate``       +5.973   +6.004   +5.887
``u_capture.u_word_gate``        +3.351   +2.766   +2.724
``u_capture.u_address_gate``     +3.165   +3.462   +2.887
``u_regport.u_hold_gate``       +16.287  +16.371  +16.416
``u_regport.u_take_gate``        +4.579   +4.652   +4.599
``u_regport.u_answer_gate``      +5.518   +5.648   +5.658
``u_sample_ram0.u_read_gate``    +3.084   +3.345   +3.723
``u_sample_ram1.u_read_gate``    +3.349   +3.677   +3.859
``u_sample_ram2.u_read_gate``    +2.475   +2.754   +2.957
``u_sample_ram3.u_read_gate``    +3.290   +3.598   +3.537
``u_surface_ram0.u_read_gate``   +3.344   +2.715   +2.841
``u_surface_ram1.u_read_gate``   +4.525   +4.197   +3.691
``u_code_ram0.u_read_gate``      +3.053   +2.798   +2.983
``u_code_ram1.u_read_gate``      +3.776   +3.902   +3.932
============================== ======== ======== ========

From placement to the routed layout the new gates' enables lose at most
0.83 ns (``u_surface_ram1.u_read_gate``) and keep at least +2.72 ns: every
enable of lever 1 and 4 starts at a register a few gates away, so none came
near the margin that P2 guards.
