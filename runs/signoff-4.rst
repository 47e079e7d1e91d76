Sign-off in the frozen outline
==============================

Run signoff-4 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 64d2155, the first whole run with the locked limits that hold the
outline fixed at RTL freeze (``die_area_um2`` at most 2,942,268 um2) and with
the routed repair that counts crosstalk (run crosstalk-1). It rebuilt the
flow from the RTL, wrote the views, ran the project's own checks and the whole
sign-off, and wrote ``runs/signoff.csv``. It took 56 minutes on 8 cores, 3 of
them for the flow::

  eco before repair: worst setup -0.749 ns, worst hold -0.122 ns
  eco after round 1: worst setup 0.085 ns, worst hold 0.071 ns
  Running make final-checks
  43 passed, 0 failed
  chain check: 0 failed
  Running make fourstate
  11 passed, 0 failed
  Running make scan-shift
  10 passed, 0 failed
  Running make signoff-run
  PASS  rebuilt      7 of 7 items passed, 2 s
  PASS  slack        57 of 57 items passed, 207 s
  PASS  drc          3 of 3 items passed, 3048 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS cubeb_trk: 30 passed; not applicable: frozen, levels, faults, record
  update_overhead_cycles 567.0

The goals item reads ``die_area_um2 2.9423e+06 (at most 2.9423e+06)``: the die
is 2,942,267.3 um2. The eco lines are the router's own timing with crosstalk
counted. The sign-off's timing has none.

================================ ============== ==============
figure                           signoff-3      signoff-4
================================ ============== ==============
setup WNS, every mode (ns)       +0.726         +0.727
setup WNS, shift (ns)            +3.176         +2.556
hold WNS, fast corner (ns)       +0.050         +0.076
cells placed                     34,939         35,372
cell area (um2)                  616,025        620,545
utilisation                      54.9%          55.0%
DRC markers, router markers      0, 0           0, 0
power (mW)                       20.94          20.94
static drop, VDD                 0.13%          0.13%
mutants caught, all, control     27/30, 19/20   28/30, 19/20
================================ ============== ==============

The routed repair added 432 cells, mostly hold buffers, and moved the worst
hold path from the sample inputs (``smp_data``, +0.050 ns) to the register
port's data inputs (+0.076 ns). The mutant figure is that of the bench of run
bench-3.

Worst paths
-----------

The five worst setup paths of each mode at the slow corner and the five worst
hold paths at the fast corner, from the sign-off's ``setup.rpt`` and
``hold.rpt`` of each mode (``scripts/timing_excerpt.py``). Func and capture give
the same paths, since the capture constraints differ from func only in
``scan_mode``::

  func and capture, setup at slow_1p08V_125C
    +0.727 ns  u_sample_ram2.u_macro -> u_sample_ram2.rdata[52]   memory read, 6.766 ns at A_DOUT[52]
    +0.728 ns  u_sample_ram2.u_macro -> u_sample_ram2.rdata[55]   memory read, 6.771 ns at A_DOUT[55]
    +0.730 ns  u_surface_ram1.u_macro -> u_surface_ram1.rdata[1]  memory read, 6.767 ns at A_DOUT[1]
    +0.732 ns  u_sample_ram2.u_macro -> u_sample_ram2.rdata[53]   memory read, 6.768 ns at A_DOUT[53]
    +0.736 ns  u_sample_ram2.u_macro -> u_sample_ram2.rdata[54]   memory read, 6.766 ns at A_DOUT[54]
  shift, setup at slow_1p08V_125C
    +2.556 ns  core_rst_n -> u_surface.u_fft.control[10]          port budget, reset recovery, 26 stages
    +2.557 ns  core_rst_n -> u_surface.u_fft.control[11]          port budget, reset recovery
    +2.557 ns  core_rst_n -> u_surface.u_fft.control[12]          port budget, reset recovery
    +2.557 ns  core_rst_n -> u_surface.u_fft.control[13]          port budget, reset recovery
    +2.559 ns  core_rst_n -> u_surface.u_fft.step[0]              port budget, reset recovery
  every mode, hold at fast_1p32V_m40C
    +0.076 ns  reg_wdata[5] -> u_regport.host_wdata_q[5]          port budget, input delay 0, one buffer
    +0.078 ns  reg_wdata[28] -> u_regport.host_wdata_q[28]        port budget
    +0.078 ns  reg_wdata[6] -> u_regport.host_wdata_q[6]          port budget
    +0.078 ns  reg_wdata[9] -> u_regport.host_wdata_q[9]          port budget
    +0.078 ns  reg_wdata[23] -> u_regport.host_wdata_q[23]        port budget

Every setup path that binds is a memory read. The SRAM's access takes 6.77 ns
of the 8.146 ns period at the slow corner with the 5% derate, and only two
gates follow it into the read register. The memory is clocked 0.18 ns ahead of
its read register, which is what leaves 0.73 ns. In shift mode the reset from
``core_rst_n`` into the FFT's control registers binds, against the 16 ns
budget of the scan clock. The hold paths that bind are the port inputs, whose
budget lets the outside change at the clock edge (a minimum input delay of 0),
so only the input buffer and the clock insertion stand between them and the
register. In the sign-off's own reports the next groups are the lane unload
registers on ``core_clk`` (+0.093 ns, from one lane's accumulator into the next
lane's unload chain) and the reset recovery paths (+0.325 ns). No path is
dominated by a multiplier, the stall fan-out or a crossing. A timing of the
same layout and parasitics in OpenSTA, listing every endpoint, puts the next
setup group at +0.95 ns (the sequencer's rate accumulator ``rate_s``) and the
interpolation's divider at +1.02 ns. The peak unit's squarers, a multiplier
fed from the surface memory's read register, keep +1.07 ns without crosstalk
and +0.25 ns with it, the worst of any path once crosstalk is counted (run
crosstalk-2).

Clock trees
-----------

The sign-off's figures, the mean arrival at the registers in func mode:

========== ============ ============ ==================================
clock      slow         fast         port registers from the mean
========== ============ ============ ==================================
core_clk   1.657 ns     0.691 ns     0.106 ns at worst (all corners)
host_clk   0.438 ns     0.185 ns     0.005 ns
========== ============ ============ ==================================

The sign-off gives a clock skew of 0.188 ns and a clock-pin slew of 56 ps at
the typical corner. ``make skew`` on the final database with the sign-off's
parasitics of each corner (``SKEW_SPEF_DIR``) gives the spread of the late
arrivals over all registers, memories aside::

  core_clk slow registers 5158 insertion late min 1.628 mean 1.740 max 1.826 spread 0.197 early min 1.473 ns
  host_clk slow registers 144 insertion late min 0.456 mean 0.460 max 0.465 spread 0.009 early min 0.413 ns
  core_clk fast registers 5158 insertion late min 0.670 mean 0.726 max 0.759 spread 0.089 early min 0.607 ns
  host_clk fast registers 144 insertion late min 0.191 mean 0.194 max 0.199 spread 0.008 early min 0.173 ns

The script's mean includes the derates of the constraints and counts every
register, so it reads 0.08 ns later than the sign-off's. The memories are
clocked 0.25 to 0.49 ns ahead of that mean at the slow corner (``u_code_ram0``
earliest, ``u_surface_ram1`` latest).

Growing the margin
------------------

The first change would be to clock the two memories that bind,
``u_sample_ram2`` and ``u_surface_ram1``, as early as ``u_code_ram0`` is
already clocked, about 0.2 ns earlier than now, by a shorter branch of the
tree to their clock pins. Their read paths would gain the same 0.2 ns, and the
next setup group, the rate accumulator at +0.95 ns, would then bind, so the
worst setup slack would rise from +0.73 to about +0.93 ns.
The memories' address and data inputs have several nanoseconds to spare, so
they can take the earlier clock. Beyond that, the read register of
``u_surface_ram0`` (a 1x scan flop that drives the squarers over 0.23 pF)
would be copied or sized up, which recovers most of the 0.47 ns that
crosstalk still takes there. For hold, a repair margin of 0.05 ns more on the
port inputs would add one delay cell on each of the 68 data inputs and raise
the worst hold slack by that much, since those inputs have more than 10 ns of
setup slack.

Not changed in this run: the views written by it carried the router's
crosstalk settings in their timing arcs, because the database kept them after
the routed repair (see run views-1, second part). The flow now ends them
before it saves the design (commit 3b941c1). The layout, the sign-off's figures
and this record are unaffected, since the DEF is the same.
