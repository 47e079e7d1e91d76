Compact derivative, sign-off
============================

The layout of release 2.0 is run compact-2 (``make compact-synth compact`` at
commit e161c9a and later, DEF md5 e23a7f87), whose floorplan trials are in the
run record of the compact floorplan. Its sign-off, ``make compact-signoff-run
COMPACT_SIGNOFF_ARGS=--record`` with the kit's extra DRC rules (run
compact-signoff-2), gave::

  PASS  drc          3 of 3 items passed, 3008 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS cubeb_trk_compact: 30 passed; not applicable: frozen, levels, faults, record

with the die goal of 2,206,700 um2 met at 2,206,521 um2. Equivalence and the
RTL check compare the layout's netlist with the patched RTL of release 1.1, and
the bench, coverage and mutants run on that copy. The record wrote the
figures of the configuration ``cubeb_trk_compact`` into ``runs/signoff.csv``.
The layout before it, compact-1, passed the same sign-off (run
compact-signoff-1) and was replaced for the reset pins below. The stricter
antenna deck and the fill trial on the compact GDS have records of their own
(runs antenna-compact and fill-compact).

Before and after
----------------

============================== ================== ================== ==================
figure                         release 1.1        compact-1          compact-2, 2.0
============================== ================== ================== ==================
die                            2,942,267 um2      2,206,521 um2      2,206,521 um2
utilisation (cells, macros)    55.2%              73.9%              73.9%
placed density                 35.8%              59.9%              60.0%
Metal2 / Metal3 use, route     27.4% / 25.6%      39.6% / 40.2%      39.7% / 40.2%
overflow after the tree        0                  1 track            0
worst setup                    +0.727 ns          +0.737 ns          +0.727 ns
worst setup, shift             +2.356 ns          +2.788 ns          +3.345 ns
worst hold                     +0.076 ns          +0.077 ns          +0.078 ns
setup with crosstalk           +0.220 ns          +0.158 ns          +0.192 ns
hold with crosstalk            +0.074 ns          +0.074 ns          +0.074 ns
squarers with crosstalk        +0.251 ns          +0.254 ns          +0.265 ns
power (estimate)               21.16 mW           20.50 mW           20.49 mW
static drop VDD / VSS          0.128% / 0.097%    0.124% / 0.126%    0.127% / 0.126%
wire length (sign-off)         1,859,886 um       1,802,409 um       1,796,982 um
cells placed (synthesized)     35,676 (28,900)    35,663 (28,900)    35,586 (28,900)
clock insertion, core, slow    1.659 ns           1.737 ns           1.725 ns
clock skew                     0.192 ns           0.170 ns           0.189 ns
core reset in scan mode needs  0.955 ns           1.060 ns           0.646 ns
============================== ================== ================== ==================

The 1.1 column is run eco1-signoff-1, its crosstalk runs crosstalk-4 and
crosstalk-5 and its reset run reset-width-eco1; the use of the lower layers is
the global route of release 1.0, which the ECO kept. Crosstalk figures are the
worst of func and capture mode (setup, squarers) and of every mode (hold). The static
drop assumes the chip's TopMetal2 straps 300 um apart on each rail, which give
the compact macro 92 feed points per rail against 130 on VDD and 108 on VSS.
Power and drop rest on the memories' Liberty views and are estimates.

Crosstalk
---------

``make compact-crosstalk`` times the layout on its sign-off parasitics with
and without the router's crosstalk terms. Compact-1, whose read registers had
already been doubled, kept +0.158 ns of setup (capture) and the squarers
+0.254 ns (run crosstalk-compact-1). Compact-2 keeps +0.192 ns, at
``u_registers.cack_rdata[24]``, which loses 1.15 ns to crosstalk in capture
mode, and +0.274 ns in func mode at the squarers (run crosstalk-compact-2)::

  XTALK func slow setup without 0.7268 delta -0.4527 with 0.2741 negative 0
  XTALK capture slow setup without 0.7268 delta -0.5346 with 0.1922 negative 0
  XTALK func fast hold without 0.0775 delta -0.0033 with 0.0742 negative 0

The target now fails on any slack below zero with crosstalk. It was seen to
fail on the database that the routed repair of compact-t7a left unmet, timed
on that repair's own extraction, at -0.047 ns (func) and -0.053 ns (capture),
run crosstalk-t7a.

The reads of every 512x64 memory, at the slow corner in func mode (setup) and
the fast corner (hold), without and with crosstalk, from the READ lines of the
same target (run crosstalk-5 repeats crosstalk-4 on the 1.1 layout with them):

================ ============= ========================= =========================
memory           path          1.1, without / with (ns)  2.0, without / with (ns)
================ ============= ========================= =========================
u_sample_ram0    into register 0.838 / 0.811             0.771 / 0.738
u_sample_ram0    from register 5.490 / 4.065             5.786 / 4.728
u_sample_ram1    into register 0.835 / 0.812             0.756 / 0.733
u_sample_ram1    from register 5.860 / 5.127             5.682 / 5.288
u_sample_ram2    into register 0.726 / 0.698             0.772 / 0.731
u_sample_ram2    from register 5.487 / 4.474             4.096 / 2.487
u_sample_ram3    into register 0.746 / 0.728             0.770 / 0.740
u_sample_ram3    from register 4.782 / 3.935             5.292 / 4.499
u_surface_ram0   into register 0.846 / 0.820             0.727 / 0.705
u_surface_ram0   from register 1.315 / 0.252             1.534 / 0.274
u_surface_ram1   into register 0.730 / 0.711             0.765 / 0.747
u_surface_ram1   from register 1.915 / 1.091             1.776 / 0.771
hold, worst      from register 0.136 / 0.114             0.182 / 0.125
================ ============= ========================= =========================

The path into the read register is the memory's clock-to-output, the worst
setup path of both layouts at about +0.73 ns, and loses less than 0.05 ns to
crosstalk. The surface memories' registers feed the squarers, whose margin is
the one that review item C2 named. The double-drive read registers keep it at
+0.27 ns on the denser layout, a little above 1.1's.

Reset pins
----------

``make reset-width`` on compact-1 found that a core reset in scan mode needed
1.060 ns at the pin (``u_interp.axis[0]``, at a 0.55 ns transition from a
single-drive buffer), over the 1 ns that the interface guide asks of the tester
(run reset-width-compact-1)::

  FAIL core reset in scan mode: 904 reset pins, reached 1.096 to 4.713 ns after the pin, needs 1.060 ns at u_interp.axis[0], stated 1.000 ns

The 4x buffers come from a switch of the tree stage (``flow/cts.tcl``), which
the compact settings set and those of release 1.0 leave unset. A rebuild of
release 1.0 from synthesis to GDS at commit e161c9a, in a flow variant of its
own, gave the DEF of release-1 byte for byte (md5 a1ad5480, run
rebuild-check). With the reset trees on 4x buffers, compact-2 needs 0.646 ns, and every other
figure passes (run reset-width-compact-2): 0.283 ns at ``core_rst_n`` and
0.322 ns at ``host_rst_n`` outside scan mode, against 0.342 ns and 0.339 ns in
1.1, and transitions up to 0.372 ns in the core tree.

Project checks
--------------

``make compact-checks`` on compact-2 passed: the floorplan check with the
compact layout and the pin order of release 1.0's DEF (53 passed), the chain
check at 741 flops on chains 0 to 5, 740 on chain 6 and 144 on chain 7, the
four-state reset run on the layout's netlist and the patched RTL (11 passed),
and the scan shift through all eight chains (10 passed). The update overhead
is 567 cycles, as in 1.1.

Views
-----

``make compact-views`` wrote ``views-compact/`` (abstract and six models),
which the sign-off's rebuilt check compares. Read into a chip top, the models
pass the views check in every mode and corner, and their port timing lies
within 0.103 ns of the flat block on its sign-off parasitics (1,400 port
checks, none over 2% of the period; run views-compact). Against the models of
1.1 (``views_compare.py --reference``), 73 of the 1,400 port checks move by
more than 2% of the period, because every path to a pin is routed anew:

============================== ================ ======================== =========
ports                          check            1.1 value to 2.0 value   checks
                                                of the check that moved  over 2%
                                                most, slow corner (ns)
============================== ================ ======================== =========
``smp_strobe``                 setup, hold      -0.227 to -0.759,        6
                                                +0.687 to +1.141
``smp_data``, ``smp_epoch``    setup, hold      -0.748 to -1.086,        36
                                                +1.087 to +1.391
``smp_armed``                  output           +2.885 to +3.241         4
``irq_done``, ``irq_status``   output           +3.034 to +2.742         6
``scan_out``                   output           +2.820 to +3.478         20
``scan_en``                    setup (shift)    +2.025 to +2.906         1
============================== ================ ======================== =========

The third column gives, for the port check that moved most, its value in 1.1
and its value in 2.0; the change is their difference (for ``smp_armed``
+3.241 - 2.885 = 0.36 ns, the figure of the integration notes).
The sample inputs may arrive up to 0.53 ns later before the clock edge but
must be held up to 0.45 ns longer after it, and ``scan_out[2]`` comes 0.66 ns
later.
No ``reg_`` port check moves by 2%.

Not checked
-----------

* The crosstalk figures leave out noise glitches, the clock trees and the
  chip's wires above the macro, as in 1.1.
* The comparison with 1.1's models is reported, not judged: the chip must
  time its interfaces with the 2.0 models.
