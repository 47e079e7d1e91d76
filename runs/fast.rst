Speed grade, sign-off
=====================

The layout of release 3.0 is run fast-1 (``make fast-synth fast`` at commit
e5730ea and later, DEF md5 9d5caf7b), whose trials are in the run record of the
speed grade's trials. A rebuild from synthesis on other cores gave the same DEF
(run fast-r). Its sign-off, ``make fast-signoff-run FAST_SIGNOFF_ARGS=--record``
with the kit's extra DRC rules (run fast-signoff-2), gave::

  PASS  slack        57 of 57 items passed, 231 s
  PASS  drc          3 of 3 items passed, 2490 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS cubeb_trk_fast: 30 passed; not applicable: frozen, levels, faults, record

with the die goal of 2,206,700 um2 met at 2,206,521 um2. Equivalence and the
RTL check compare the layout's netlist with the patched RTL of release 1.1, and
the bench, coverage and mutants run on that copy at the 7.636 ns core clock
that the design file of the speed grade states. The record wrote the figures
of the configuration ``cubeb_trk_fast`` into ``runs/signoff.csv``. A first
sign-off of the same layout without ``--record`` (run fast-signoff-1) passed
every check up to the mutants and was stopped during the extra DRC rules, so
that the recording run could start; it is not counted. The stricter antenna
deck and the fill trial on the GDS have records of their own (runs
antenna-fast and fill-fast).

Before and after
----------------

============================= ======================= ====================
figure                        release 2.0 (compact-2) release 3.0 (fast-1)
============================= ======================= ====================
core clock period             8.146 ns                7.636 ns
worst setup, func and capture +0.727 ns               +0.264 ns
worst setup, shift            +3.345 ns               +2.983 ns
worst hold (fast corner)      +0.078 ns               +0.063 ns
setup with crosstalk          +0.192 ns               +0.212 ns
hold with crosstalk           +0.074 ns               +0.060 ns
squarers with crosstalk       +0.265 ns               +0.212 ns
register read with crosstalk  +0.192 ns               +0.576 ns
cells, synthesized (placed)   28,900 (35,586)         28,877 (36,409)
cell area, placed             626,492 um2             630,333 um2
utilisation (cells, macros)   73.9%                   74.1%
power (estimate)              20.49 mW                22.17 mW
static drop VDD / VSS         0.127% / 0.126%         0.113% / 0.124%
wire length (sign-off)        1,796,982 um            1,821,281 um
use at global route, Metal1   19.0, 39.7, 40.2,       20.9, 40.2, 39.7,
to Metal5, TopMetal1          14.5, 12.4, 6.9%        15.0, 12.5, 7.8%
overflow after the tree       0                       0
clock insertion, core, slow   1.725 ns (0.703 ns)     1.672 ns (0.691 ns)
(fast)
clock insertion, host, slow   0.429 ns (0.181 ns)     0.429 ns (0.178 ns)
(fast)
clock skew (sign-off)         0.189 ns                0.181 ns
port registers from the mean  0.122 ns                0.117 ns
core reset in scan mode needs 0.646 ns                0.389 ns
============================= ======================= ====================

The 2.0 column is run compact-signoff-2 and its crosstalk run
crosstalk-compact-2 (with the register read figures from crosstalk-compact-2b,
the same layout and extraction timed again after the crosstalk target learned
to name them); the 3.0 column is run fast-signoff-2, its crosstalk run
crosstalk-fast-1b on the extraction of run fast-signoff-1 (the same DEF), and
the flow's global route of fast-1. Crosstalk figures are the worst of func and
capture mode (setup) and of every mode (hold). Power and drop rest on the
memories' Liberty views and are estimates, with the chip's TopMetal2 straps
300 um apart (92 feed points on each rail, the same as 2.0's, written again
from fast-1's DEF by ``make fast-power-sources``).

Crosstalk
---------

``make fast-crosstalk`` times the layout on its sign-off parasitics with and
without the router's crosstalk terms, and fails on any slack below zero. On
fast-1 (runs crosstalk-fast-1 and crosstalk-fast-1b)::

  XTALK func slow setup without 0.2636 delta -0.0513 with 0.2123 negative 0
  XTALK capture slow setup without 0.2636 delta -0.0380 with 0.2256 negative 0
  XTALK capture fast hold without 0.0628 delta -0.0029 with 0.0599 negative 0
  REGREAD capture slow setup without 1.4434 (u_regport.creq_addr[15]$_DFFE_PP_/Q
    to u_registers.cack_rdata[19]$_DFF_PP0_/D) with 0.5759 (...)

The worst endpoint with crosstalk is the squarers, +0.212 ns in func mode,
after a 1.02 ns loss on the read-data net ``u_surface_ram0.rdata[27]`` (2.0's
worst lost 1.14 ns on ``u_surface_ram0.rdata[14]``). Review item G1 expected both named paths near
-0.3 ns from 2.0's figures; the routed repair, which counts crosstalk, sized and
buffered them at the new period, and the register read into ``cack_rdata`` now
keeps +0.576 ns in capture mode (+0.192 ns in 2.0).

============================ =========================== ===========================
path                         2.0, without / with (ns)    3.0, without / with (ns)
============================ =========================== ===========================
squarers, func               1.246 / 0.274               1.306 / 0.212
squarers, capture            1.246 / 0.265               1.306 / 0.226
``cack_rdata``, func         1.347 / 0.285               1.443 / 0.659
``cack_rdata``, capture      1.347 / 0.192               1.443 / 0.576
hold, every mode             0.078 / 0.074               0.063 / 0.060
============================ =========================== ===========================

The reads of every 512x64 memory, at the slow corner in func mode (setup) and
the fast corner (hold), without and with crosstalk:

================ ============= ========================= =========================
memory           path          2.0, without / with (ns)  3.0, without / with (ns)
================ ============= ========================= =========================
u_sample_ram0    into register 0.771 / 0.738             0.445 / 0.409
u_sample_ram0    from register 5.786 / 4.728             5.027 / 3.932
u_sample_ram1    into register 0.756 / 0.733             0.265 / 0.237
u_sample_ram1    from register 5.682 / 5.288             5.342 / 4.567
u_sample_ram2    into register 0.772 / 0.731             0.323 / 0.279
u_sample_ram2    from register 4.096 / 2.487             5.041 / 4.091
u_sample_ram3    into register 0.770 / 0.740             0.264 / 0.246
u_sample_ram3    from register 5.292 / 4.499             4.899 / 4.072
u_surface_ram0   into register 0.727 / 0.705             0.340 / 0.311
u_surface_ram0   from register 1.534 / 0.274             1.306 / 0.212
u_surface_ram1   into register 0.765 / 0.747             0.339 / 0.323
u_surface_ram1   from register 1.776 / 0.771             1.364 / 0.276
hold, worst      from register 0.182 / 0.125             0.132 / 0.122
================ ============= ========================= =========================

The path into each read register is the memory's clock-to-output, as in 2.0 the
worst setup path without crosstalk; at 7.636 ns it keeps +0.26 to +0.45 ns,
near the plan's +0.23 ns.

Project checks
--------------

``make fast-checks`` on fast-1 ran the floorplan check, the chain check, the
four-state reset run, the scan shift and the reset widths. All passed but the
floorplan check's pin order, which could not read the released DEF of 1.0 in
that build folder (``build/.../base/6_final.def`` did not exist there, and the
check failed, as it must). With the order that ``flow/pin_order.txt`` takes
from that DEF, the floorplan check passed (53 passed), as it does in CI; ``make
signoff``, which builds 1.0 first, runs it against the DEF itself. The other
results:

* chains: 741 flops on chains 0 to 5, 740 on chain 6 and 144 on chain 7
  (``chain check: 0 failed``);
* four-state reset run on the layout's netlist and the patched RTL: 11
  passed, with the negative case failing on the RTL without ``irq_done``'s
  reset, as it must. The run is a zero-delay simulation whose bench clocks the
  core at 8.146 ns; in a zero-delay run the period changes no outcome;
* scan shift through all eight chains: 10 passed, and the cut chain fails as
  it must;
* reset widths at the 7.636 ns core period (run reset-width-fast): a core or
  host reset needs 0.313 ns at its pin against the interface guide's 0.5 ns;
  in scan mode the widest pulse needed is 0.389 ns (``u_sequencer.carr_freq[4]``)
  and 0.313 ns on the host side, against 1 ns; the trees behind the
  synchronisers release 902 core pins 2.518 to 5.611 ns after the edge, within
  a 7.636 ns cycle with the widest pulse they need (0.349 ns).

The first run of the reset widths judged the core tree against an 8.146 ns
cycle, because the script held release 1.0's period; it now takes the period
as an option, and the speed grade's checks give 7.636 ns.

Views
-----

``make fast-views`` wrote ``views-fast/`` (abstract and six models), which the
sign-off's rebuilt check compares. ``make fast-views-check`` read the models
into a chip top in every mode and corner (views check: pass), and their port
timing lies within 0.088 ns of the flat block on its sign-off parasitics (1,400
port checks, none over 2% of the 7.636 ns period; run views-fast). Against the
models of 2.0 (``views_compare.py --core-period 7.636 ... --reference``, 2.0's
model tables from run views-compact-2b, which timed ``views-compact/`` again),
30 of the 1,400 port checks move by more than 2% of the period (0.153 ns),
all at the slow corner in func and capture mode:

================================ =========== ======================= =======
ports                            check       change, 2.0 to 3.0,     checks
                                             slow corner (ns)        over 2%
================================ =========== ======================= =======
``scan_in[0]``, ``[4]``, ``[5]`` setup, hold +0.220 to +0.414 setup, 12
                                             -0.212 to -0.333 hold
``scan_out[0]``, ``[1]``,        output      -0.514 to +0.400        14
``[2]``, ``[6]``
``irq_status[3]``                output      -0.188 (max), -0.153    4
                                             (min)
================================ =========== ======================= =======

No ``smp_`` or ``reg_`` port check moves by 2%. In shift mode, where 2% of the
40 ns period is 0.8 ns, ``scan_en`` moves most: its setup falls by 0.744 ns and
its hold rises by 0.741 ns.

Not checked
-----------

* The crosstalk figures leave out noise glitches, the clock trees and the
  chip's wires above the macro, as in 2.0.
* The comparison with 2.0's models is reported, not judged: a chip moving
  from 2.0 to 3.0 times its interfaces with the 3.0 models.
* The four-state reset run keeps its bench's 8.146 ns core clock (zero delay).
