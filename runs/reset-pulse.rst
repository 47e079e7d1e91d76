Core resets shorter than a core cycle
=====================================

The testbench guide listed a core reset shorter than one core cycle as not
checked, because such a pulse had left the first stage of the core's reset
synchroniser set in the netlist simulation of the mutant runs. Run reset-pulse
applied such pulses in the middle of an update to the released netlist
(``6_final.v`` of release 1.0), to the RTL and to the two netlist builds that the
sign-off simulates, traced the stage that stayed set, and timed the reset pins
of the routed block for the shortest pulse that it accepts.

Cause
-----

The netlist is not at fault, and the ECO of release 1.1 needs no change for it.
The first stage stays set in one build alone, the sign-off's mutant build under
Verilator 5.046, and only when the pulse falls between two clock edges. That
build is the RTL as Yosys reads it, with a select term for each mutant of the
draw. The first stage's reset carries the term of mutant 18, which is 0 in the
run without mutants::

  assign _1804_ = core_rst_n | _1950_[18];
  always @(posedge core_clk, negedge _1804_)
    if (!_1804_) _0747_ <= 1'h0;
    else _0747_ <= 1'h1;

Verilator assigns ``_1804_`` only in its settle code
(``Vbench___024root__0__Slow.cpp``), so the event ``negedge _1804_`` never
fires. The flop is updated only at ``posedge core_clk``, where its code reads
the pin itself::

  vlSelfRef.__Vdly__reset_pulse_tb__DOT__dut__DOT___0747_
      = (1U & ((IData)(vlSymsp->TOP__reset_pulse_tb__DOT__bus.core_rst_n)
               | (__Vinline__act_sequent__TOP__208___Vtemp_3[0U] >> 0x00000012U)));

The first stage therefore takes a reset only when the pin is low at a clock
edge. Every reset of the testbench spanned an edge, which is why all its runs
passed there. A design of 40 lines shows the same fault in Verilator: a reset
pin written through a virtual interface by a class, ORed with one bit of a
150-bit shift of a variable set from a plusarg, and a pulse between two edges.
With a plain variable in place of the wide term, or with the pin written by a
module's initial block, the pulse clears the flop. A module process that copies
the pin with a blocking assignment is merged with it and does not help, and one
with a nonblocking assignment does. The simulator clears the flop in every form,
and it clears the first stage of the same mutant build at every width below.

The sign-off's gate build is not affected. Its flat netlist triggers both stages
on the pin itself (``assign n_so3 = \core_rst_n [0]``)::

  always @(posedge n_so2 or negedge n_so3 or posedge so_power_on)
    if (~n_so3) _s28354_0 <= 1'b0; ...  // u_core_reset_sync.stage1_q$_DFF_PN0_

In the released netlist the first stage's ``RESET_B`` is driven from
``core_rst_n`` through five buffers (``load_slew10856``, ``12960``, ``12962``,
``12957`` and ``12961``), which the routed repair inserted (run shift-reset),
and the second stage's reset is one buffer further on. The first stage's ``D``
is a tie-high cell, and the scan bypass ``_26203_`` selects the second stage
while ``scan_mode`` is 0. The kit's model of ``sg13g2_sdfrbpq_1`` clears through
the row ``? ? ? 1 ? : ? : 0`` of its table ``ihp_dff_r``, a level on the
inverted reset. One such flop behind three of the same buffer cells was cleared
by a 1 ps pulse in the simulator, with and without the kit's timing blocks.

Results
-------

Each run pulls ``core_rst_n`` low at eight phases after a core edge, each in the
middle of an update on a new block (``make reset-pulse``). It checks both
synchroniser stages and the release at the second edge, then applies the checks
that follow a core reset in the testbench. Eight host resets of the same width
follow during one whole update. The table gives the trials passed of 16.

========== ========= ========= ========= ========= ================ ========= ====================
width (ns) RTL,      RTL,      netlist,  gate      mutant build,    mutant    netlist with slow
           simulator Verilator simulator build,    Verilator        build,    delays, simulator
                                         Verilator                  simulator
========== ========= ========= ========= ========= ================ ========= ====================
0.10       --        --        --        --        --               --        stage 1 not cleared
0.15       --        --        --        --        --               --        stage 1 not cleared
0.20       16        16        16        16        stage 1 not      16        16, width short on
                                                   cleared                    all four flops
0.25       --        --        --        --        --               --        4 of 4, width short
                                                                              on the host's flops
0.30       --        --        --        --        --               --        4 of 4, width short
                                                                              on the host's flops
0.35       --        --        --        --        --               --        4 of 4, clean
0.50       16        16        16        16        stage 1 not      16        16, clean
                                                   cleared
1, 2, 4, 7 16        16        16        16        stage 1 not      16        --
                                                   cleared
========== ========= ========= ========= ========= ================ ========= ====================

The runs with delays take the SDF that OpenSTA wrote from the sign-off's slow
parasitics. Those at 0.2 and 0.5 ns are the script's timed cases, and the others
used two phases. At 0.1 and 0.15 ns the pulse is narrower than the delay of one
of the five buffers (0.12 to 0.17 ns each), which swallows it. At 0.2 ns it
reaches the flops narrower than the kit's Liberty asks::

  PASS timed 200 ps (353 s): failed as it must: u_core_reset_sync.stage1_q$_DFF_PN0_ limit 237 ps,
  short by 21 ps; u_core_reset_sync.stage2_q$_DFF_PN0_ limit 268 ps, short by 47 ps;
  u_host_reset_sync.stage1_q$_DFF_PN0_ limit 336 ps, short by 117 ps; ...
  PASS timed 500 ps (357 s): 8 core and 8 host trials

A copy of the netlist with the first stage's ``RESET_B`` tied to the tie-high
cell fails, as it must::

  PASS cut 500 ps (4 s): failed as it must: core stage 1 not cleared by a 500 ps core reset
  509 ps after a core edge (test pulses, at 168.117 us, core cycle 20638)

Given that copy as its netlist, the script fails with ``1 failed``, and it refuses
a width of 0.2 ns without delays, where every pulse reaches the flops.

Shortest reset
--------------

``make reset-width`` times the reset pins in OpenSTA on the sign-off's
parasitics of the release, with the derates, driving cell and loads of the
block's constraints. It adds the pulse width of ``RESET_B`` from the kit's
Liberty at each pin's transition to what the pulse loses on the way::

  slow core u_core_reset_sync.stage2_q: pulse width 0.268 ns at a 0.087 ns transition,
  0.074 ns lost from the pin, needs 0.342 ns
  PASS core reset: needs 0.342 ns at the pin, stated 0.500 ns
  PASS host reset: needs 0.339 ns at the pin, stated 0.500 ns
  PASS core reset in scan mode: 876 reset pins, reached 0.755 to 5.034 ns after the pin,
  needs 0.933 ns at u_capture.count_q[6], stated 1.000 ns

===================== ========== ==========
needed at the pin     slow       fast
===================== ========== ==========
core reset            0.342 ns   0.143 ns
host reset            0.339 ns   0.141 ns
reset in scan mode    0.933 ns   not timed
===================== ========== ==========

The interface guide now asks for 0.5 ns, and 1 ns in scan mode, and the
integration notes give the derivation. With ``--core 0.3`` the check fails on
the core reset.

Testbench
---------

The ``resets`` run gets two core resets of 0.5 ns, each in the middle of an
update and between two core edges, as a patch to the testbench of release 1.0.
The first is followed by a request in the first host cycle. The second is
released as the ready probes are and followed by a request at the tenth core
edge, which a first stage left set lets through. Both are followed by the ready
bound, the reset values and ``irq_done``. The ``resets`` run takes 1.2 s in
Verilator instead of 0.6 s. The gate build ran from three random starts and
from all ones, as the sign-off runs it.

=============================================== ================ =========================
build                                           testbench 1.0    patched testbench
=============================================== ================ =========================
RTL, Verilator, all ten runs                    pass             pass
RTL, simulator, ``resets``                      pass             pass
released netlist, simulator, ``resets``         pass             pass
gate build, Verilator, ``resets``, 4 starts     --               pass
mutant build, no mutant, ``resets``             pass             fails at the second trial
mutant build, mutant 18, ``resets``             fails at probe 0 fails at ready probe 0
RTL, first stage reset at edges, simulator      pass             fails at the second trial
=============================================== ================ =========================

The last row is a copy of the RTL, made for this run, whose first stage takes
the reset only at a clock edge. The testbench of release 1.0 passes it, and the
new trial is the check that catches it.

The sign-off's own check on a copy of release 1.0 with the patch
(``signoff run ... --only design,bench,mutants``) passes the bench and stops on
the mutants::

  ERROR mutants      0 of 1 items passed, 116 s
        error run: with no mutant on, run test=resets,seed=4 of cubeb_trk_tb does not pass
        on the RTL as Yosys reads it: BENCH FAIL: request raised at the tenth core edge
        after the shortest core reset, trial 1 was not refused

A second patch drives the design's reset pins from variables of the testbench
module, copied from the interface with a nonblocking assignment. With both
patches the same command passes, with the draw of run bench-3::

  PASS  bench        14 of 14 items passed, 96 s
  PASS  mutants      2 of 2 items passed, 654 s

Both catch rates are unchanged, 28 of 30 over all modules and 19 of 20 in the
control logic, with the same three survivors. The coverage and gate simulation
checks then ran on the same copy, with the synthesized and final netlists of
release 1.0::

  PASS  coverage     3 of 3 items passed, 235 s
  PASS  gatesim      20 of 20 items passed, 572 s

Lines are covered at 99.5% and branches at 98.0%, as before.

Not run
-------

The fast corner was not simulated with delays, and the runs with delays at 0.1,
0.15, 0.25, 0.3 and 0.35 ns covered two phases. The runs with delays also report
setup checks in the core cycle in which one pulse was asserted, on registers
that the core's reset tree reaches late, and on the first stages of the port's
synchronisers. These were not analysed further. Timing checks without delays
made the simulation about a hundred times slower. The testbench's ``short`` run
passed in 7 minutes instead of 5 seconds, with no report, and a pulse run at 0.2
ns with failing checks forcing unknowns was stopped after 20 minutes, with 7 of
8 core trials passed. Of the sign-off, the design, bench, coverage, gate
simulation and mutant checks were run with both patches together, and with the
first patch alone only as far as the mutants. The host resets of the ``resets``
run end at random times, the shortest after 0.893 ns with seed 4, and their
delays allow one below 0.5 ns with another seed. A host reset of exactly 0.5 ns
is applied only by ``make reset-pulse``.

On the ECO of release 1.1
-------------------------

Run reset-width-eco1 timed the reset pins of the ECO layout on its sign-off
parasitics (``make reset-width`` with the ECO's netlist and parasitics, 8
passed). The pins need the same 0.342 ns (core) and 0.339 ns (host) at the slow
corner. The core tree now has 902 reset pins, released 2.403 to 6.497 ns after
the clock edge, and in scan mode the widest pulse needed is 0.955 ns, at
``u_peak.power_sum[14]``, against 0.933 ns in 1.0. The bench change of this run
is ``eco/04-short-reset-bench.patch`` in release 1.1, where the patched copy's
design, bench, coverage and mutant checks pass (28 of 30, 19 of 20).
