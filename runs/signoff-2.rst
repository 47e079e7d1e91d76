Sign-off of the frozen outline
==============================

Run signoff-2 was the whole sign-off of run route-2, the layout of the frozen
RTL on the outline of run outline-1, with ``--record``. It took 50 minutes on 8
cores. Between runs signoff-1 and signoff-2 the second memory row moved against
M1.e, the port buffers were kept through repair, and design.json came to list
the testbench's package, so that the bench, coverage, mutants, gate-level
simulation, power, IR drop and goals ran for the first time::

  figures: bench_update_cycles=2.6271e+05 bench_update_passes=32 synth_cells=28642
  die_area_um2=2.9423e+06 core_area_um2=2.8675e+06 cell_area_um2=6.1603e+05
  wire_length_um=1.8064e+06 power_mw=20.935 period_ns=8.146 setup_slack_ns=0.72571
  hold_slack_ns=0.050331 ... update_overhead_cycles=567
  SIGNOFF FAIL cubeb_trk (not signed off): 28 passed; failed: crossings; not applicable:
  frozen, rebuilt, levels, faults, record

========= ============================ ============================
mode      slow 1.08 V 125 C            fast 1.32 V -40 C
          setup / hold (ns)            setup / hold (ns)
========= ============================ ============================
func      +0.726 / +0.222              +2.164 / +0.050
shift     +3.176 / +0.222              +6.227 / +0.050
capture   +0.726 / +0.222              +2.164 / +0.050
========= ============================ ============================

No path missed, so every TNS is 0. The worst hold is 50 ps at the fast corner,
beyond the locked 50 ps of uncertainty.

===================================== ============== ==============
figure                                signoff-1      signoff-2
===================================== ============== ==============
design rule markers                   3 (M1.e)       0
ports without a buffer                3              0
router markers, antenna violations    0, 0           0, 0
clock skew, latency (ns)              0.146, 1.547   0.188, 1.657
clock slew at a register (ps)         68             56
port registers from the mean (ns)     0.088          0.107
cell area (um2)                       613,592        616,025
utilisation                           55.2%          54.9%
signal wire (m), vias                 1.79, 239,334  1.81, 242,292
power (mW), IR drop                   not run        20.9, 0.12%
update overhead (cycles, 1,500 max)   not run        567
===================================== ============== ==============

The one failure left was the crossing check, which found 89 crossings in func
and 1,056 in shift and capture without a ``[[crossing]]`` entry: the register
port's synchronisers, the held request and answer words, and the resets, which
bypass their synchronisers in test mode. The sign-off configuration listed
them after this run started. A run of the crossing check alone then passed, and
the rows written into ``signoff/pending`` for them were removed, since nothing
failed under them.

The record check wrote the run's figures to ``runs/signoff.csv`` and compared
nothing. The density rules and the inside of the memories were not checked,
and the IR drop was taken with the block's own TopMetal1 pins as ideal supplies.
