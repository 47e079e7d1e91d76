Low-power speed grade, sign-off
===============================

The layout of release 3.1 is trial fast-lp-3 (``make fast-lp-synth fast-lp``
at commit 89d98cf and later, DEF md5 ee0a9588, GDS md5 9cc24f43); its trials
are in the record of the power recovery's trials. Its sign-off,
``make fast-lp-signoff-run LP_SIGNOFF_ARGS=--record`` with the kit's extra
DRC rules (run fast-lp-signoff-1, commit 89d98cf), gave::

  PASS  power        4 of 4 items passed, 679 s
  PASS  ir           2 of 2 items passed, 875 s
  PASS  mutants      2 of 2 items passed, 1197 s
  PASS  drc          3 of 3 items passed, 2690 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=10.874 period_ns=7.636 setup_slack_ns=0.3591 hold_slack_ns=0.069716 ...
  SIGNOFF PASS cubeb_trk_fast_lp: 30 passed; not applicable: frozen, levels, faults, record

with the power goal of at most 16.6 mW met at 10.874 mW and the die goal at
2,206,521 um2. Equivalence and the RTL check compare the layout's netlist with
the patched copy (1.1 with ``eco/lp/05`` and ``06``), and the bench, coverage
and mutants run on that copy at 7.636 ns. The gated copy's proof against the
1.1 RTL is ``make fast-lp-gated-proof`` (record of the trials).

Power, like with like
---------------------

3.0's power was measured again with the same sign-off version (1.6d) on the
same workload (7.79 ms, the bench's locked workload) by the power check alone
on fast-1 (run power-split-1, 22.171 mW, the figure of fast-signoff-2), and
3.1's by the same check on fast-lp-3 (run fast-lp-power, 10.874 mW, the figure
of fast-lp-signoff-1). ``scripts/power_split.py --json`` on each and
``scripts/power_compare.py`` give:

By group
~~~~~~~~

====================================================  =============  ======  =============  ======  =========
group                                                 3.0 instances  3.0 mW  3.1 instances  3.1 mW  change mW
====================================================  =============  ======  =============  ======  =========
registers with an enable, clock in most cycles        1624           8.346   122            0.643   -7.703
registers without an enable, clock in most cycles     944            3.981   952            4.025   +0.044
registers with an enable, clock gated most cycles     159            0.198   1661           0.227   +0.029
registers without an enable, clock gated most cycles  2603           0.906   2603           0.901   -0.005
clock tree buffers under the ports                    383            3.199   100            1.432   -1.767
clock tree buffers under the RTL stall gates          235            2.924   108            0.946   -1.977
clock tree buffers under the other RTL gates          1024           1.063   954            1.079   +0.016
clock tree buffers under the power recovery gates     0              0.000   407            0.030   +0.030
clock gates                                           48             0.148   72             0.196   +0.048
memories                                              8              0.088   8              0.088   +0.000
logic and other cells                                 73299          1.319   74032          1.307   -0.012
total                                                                22.171                 10.874  -11.297
====================================================  =============  ======  =============  ======  =========

Registers by unit
~~~~~~~~~~~~~~~~~

=====================  ======  ======  =========
unit                   3.0 mW  3.1 mW  change mW
=====================  ======  ======  =========
u_peak                 1.948   0.685   -1.263
512x64 read registers  1.899   0.105   -1.794
u_registers            1.758   0.287   -1.470
u_lane_array           1.609   1.608   -0.000
u_sequencer            1.492   0.234   -1.258
u_surface              0.941   0.748   -0.193
u_wipeoff              0.905   0.904   -0.001
u_regport              0.782   0.254   -0.528
u_replay               0.765   0.762   -0.004
u_interp               0.635   0.045   -0.589
u_capture              0.504   0.123   -0.381
code read registers    0.167   0.014   -0.152
u_core_reset_sync      0.011   0.011   +0.000
top                    0.011   0.009   -0.001
u_host_reset_sync      0.004   0.004   +0.000
=====================  ======  ======  =========

The units' figures are their registers' power. The registers with an enable
that clock in most cycles fall from 8.35 to 0.64 mW and the tree's buffers
from 7.19 to 3.49 mW; the registers without an enable (lanes, wipe-off, replay
and the pipeline of ``u_peak``), the FFT behind its own gate and the logic are
where 3.0 had them. The 24 new gates cost 0.05 mW.

The clock tree, by the gate above its buffers:

======================================================= =========== ====== =========== ======
gate above the buffers                                  3.0         3.0 mW 3.1         3.1 mW
                                                        buffers            buffers
======================================================= =========== ====== =========== ======
``core_clk`` (no gate)                                  359         3.096  84          1.321
``u_peak.u_search_gate`` (stall)                        67          1.013  32          0.302
``u_sequencer.u_pass_gate`` (stall)                     61          0.867  6           0.036
``u_interp.u_interp_gate`` (stall)                      28          0.319  4           0.019
``u_surface.u_surface_gate`` (stall)                    15          0.186  6           0.047
the run gates of ``u_replay`` and ``u_wipeoff`` (stall) 58          0.510  57          0.505
the lanes' accumulator and unload gates                 362         0.738  283         0.692
the other RTL gates and the host clock                  692         0.456  690         0.534
the 16 gates of lever 1 (new)                           --          --     289         0.013
the 8 read gates of lever 4 (new)                       --          --     118         0.016
all                                                     1,642       7.185  1,569       3.485
======================================================= =========== ====== =========== ======

The buffers under the port and the stall gates that drove the registers now
behind new gates are quiet: their subtrees moved under gates that pass 0.0%
to 2.8% of the clocks.

Before and after
----------------

============================= ======================= ======================
figure                        release 3.0 (fast-1)    release 3.1 (fast-lp-3)
============================= ======================= ======================
power on the workload         22.171 mW               10.874 mW
clock tree power (sign-off's  7.333 mW                3.683 mW
clock group)
clock gates                   48                      72
cells, synthesized (placed)   28,877 (36,409)         29,637 (36,949)
cell area, placed             630,333 um2             635,764 um2
utilisation (cells, macros)   74.1%                   74.4%
worst setup, func and capture +0.264 ns               +0.359 ns
worst setup, shift            +2.983 ns               +3.144 ns
worst hold (fast corner)      +0.063 ns               +0.070 ns
gating checks, worst enable   (not measured)          +1.464 ns (an RTL code
(routed)                                              gate), +2.724 ns (new)
setup with crosstalk          +0.212 ns               +0.312 ns
hold with crosstalk           +0.060 ns               +0.068 ns
squarers with crosstalk       +0.212 ns               +0.312 ns
register read with crosstalk  +0.576 ns               +0.555 ns
clock insertion, core, slow   1.672 ns (0.691 ns)     1.649 ns (0.685 ns)
(fast)
clock insertion, host, slow   0.429 ns (0.178 ns)     0.588 ns (0.246 ns)
(fast)
clock skew (sign-off)         0.181 ns                0.236 ns
port registers from the mean  0.117 ns                0.167 ns
static drop VDD / VSS         0.113% / 0.124%         0.073% / 0.069%
wire length (sign-off)        1,821,281 um            1,852,117 um
use at global route, Metal1   20.9, 40.2, 39.7,       21.2, 41.4, 40.3,
to Metal5, TopMetal1          15.0, 12.5, 7.8%        16.0, 12.6, 8.4%
overflow after the tree       0                       0
core reset in scan mode needs 0.389 ns                0.546 ns
coverage, lines and branches  99.5%, 98.0%            99.4%, 95.1%
mutants, all and control      28 of 30, 19 of 20      27 of 30, 17 of 20
============================= ======================= ======================

The 3.0 column is run fast-signoff-2 with its crosstalk run crosstalk-fast-1b,
and power-split-1 for the power; the 3.1 column is run fast-lp-signoff-1, its
crosstalk run crosstalk-fast-lp-1 on that run's extraction, and the flow's
global route of fast-lp-3. Power and drop rest on the memories' Liberty views
and are estimates, with the chip's TopMetal2 straps 300 um apart (92 feed
points on each rail, written again from fast-lp-3's DEF by ``make
fast-lp-power-sources``, the same as 3.0's).

The host clock's insertion grew by 0.159 ns: its tree now has a gate in front
of the 49 hold registers. The port registers' spread grew from 0.117 to
0.167 ns (``u_capture.strobe_q`` at 1.816 ns against a mean of 1.649 ns), within
the sign-off's 0.5 ns; the mean fell because the registers behind the new
gates are clocked later and the ungated ones earlier than in 3.0. Branch
coverage fell to 95.1% (limit 90%), since a gated register's own enable is
always true when its gate lets a clock through and the bench can't reach its
false branch.

Crosstalk
---------

``make fast-lp-crosstalk`` times the layout on its sign-off parasitics with
and without the router's crosstalk terms, and fails on any slack below zero.
On fast-lp-3 (run crosstalk-fast-lp-1)::

  XTALK func slow setup without 0.3589 delta -0.0397 with 0.3192 negative 0
  XTALK capture slow setup without 0.3589 delta -0.0469 with 0.3120 negative 0
  XTALK capture fast hold without 0.0697 delta -0.0014 with 0.0683 negative 0
  SQUARERS capture slow setup without 1.2076 with 0.3120
  REGREAD capture slow setup without 1.7447 with 0.5546
    (u_regport.creq_addr[7]$_DFFE_PP_/Q to u_registers.cack_rdata[12]$_DFF_PP0_/D)

============================= ============ ============
path, worst of func and       3.0          3.1
capture, with crosstalk       (fast-1b)    (fast-lp-1)
============================= ============ ============
every endpoint, setup         +0.212       +0.312
squarers                      +0.212       +0.312
register read, cack_rdata     +0.576       +0.555
every endpoint, hold          +0.060       +0.068
512x64 read into its          (listed in   +0.326 to
register (6 memories)         its record)  +0.418
============================= ============ ============

In ns. The worst setup with crosstalk is the squarers fed by the surface read
registers in both; every 512x64 read is in the log of the run, into its read
register and from it.

Checks
------

``make fast-lp-checks`` on fast-lp-3 (with the pin order of
``flow/pin_order.txt``; the release run reads release 1.0's DEF): floorplan 53
passed, chains 742 x 7 and 144 with none ending on a synchroniser's first
stage, four-state reset 11 passed (the RTL with ``irq_done``'s reset removed
failed, as it must), scan shift 10 passed through all eight chains (every scan
flop on a chain, 5,338 of 5,338, and the cut chain failing as it must), and
the reset widths at 7.636 ns 8 passed (run reset-width-fast-lp): 0.334 ns at
the core reset pin and 0.306 ns at the host's, and 0.546 ns at worst in scan
mode (``u_sequencer.rate_base[6]``), within the interface guide's 0.5 ns and
1 ns. The update took 262,711 cycles for 32 passes, 567 over 32 x 8,192.

Views
-----

``make fast-lp-views`` wrote ``views-fast-lp/`` (abstract and six models),
which the sign-off's rebuilt check compares. ``make fast-lp-views-check`` read
the models into a chip top in every mode and corner (views check: pass), and
their port timing lies within 0.077 ns of the flat block on its sign-off
parasitics (1,400 port checks, none over 2% of the 7.636 ns period; run
views-fast-lp). Against the models of 3.0 (``views_compare.py --core-period
7.636 ... --reference``, 3.0's model tables from run views-fast-2, which timed
``views-fast/`` again), 85 of the 1,400 port checks move by more than 2% of
the period (0.153 ns):

================================ =========== ========================= =======
ports                            check       change, 3.0 to 3.1 (ns)   checks
                                                                       over 2%
================================ =========== ========================= =======
``scan_in[0]`` to ``[6]``        setup, hold +0.18 to +1.21 setup,     40
                                             -0.21 to -0.98 hold
``scan_out[0]`` to ``[4]``       output      -0.40 to +0.88            29
``smp_data[2]``, ``smp_strobe``, setup, hold +0.17 to +0.48 setup,     14
``smp_epoch``                                -0.16 to -0.34 hold
``irq_status[3]``                output      +0.158 (max)              2
================================ =========== ========================= =======

No ``reg_`` port check moves by 2%. The sample inputs' changes are within the
block's budget (the sign-off times them against 4.964 ns outside), but a chip
moving from 3.0 times its paths to the macro again with the 3.1 models.

Not checked
-----------

* The crosstalk figures leave out noise glitches, the clock trees and the
  chip's wires above the macro, as in 3.0.
* The comparison with 3.0's models is reported, not judged.
* The four-state reset run keeps its bench's 8.146 ns core clock (zero delay).
* Five mutants survive on the patched copy (27 of 30, 17 of 20, both above the
  sign-off's bars): two change only power (the read registers' load flag
  stuck at a read, and their load in a held cycle, which loads the value that
  the register holds), two take a reset away from a register that nothing
  reads before its first load (``u_sequencer.code_bank``,
  ``u_peak.power_cross``), and two are weaknesses of the locked bench (the
  saturation of ``u_surface.u_fft.bottom4``, and ``start`` stuck at 0 in the
  pass steps' load, which the bench's configurations do not tell apart). The
  bench is locked for this release, so none got a better test.
