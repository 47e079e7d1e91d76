Crosstalk on the final layout
=============================

The sign-off times the layout without crosstalk, and the router's crosstalk
repair is off in the flow. Run crosstalk-1 measured what crosstalk costs on the
final layout of run signoff-3 with ``make crosstalk``, which uses the router's
crosstalk analysis, the only one on the machine.

What was run
------------

Each mode (func, shift, capture) was timed at the slow corner for setup and at
the fast corner for hold, one corner per session on 4 threads, on the routed
database and the sign-off's own extraction (its slow and fast SPEF files, with
capacitance scaled by 1.12 and 0.88). Each session timed twice with everything
else the same: once with the router's crosstalk terms off and once with them
on, its other fitted terms off in both. The loss is the difference. The ten
worst endpoints of each timing and every endpoint within 0.2 ns of zero were
listed, with the worst path to each.

With the crosstalk terms off, the router's timer gives the sign-off's figures
within 4 ps: +0.725 ns setup in func and capture (sign-off +0.726), +3.180 ns
in shift (+3.176) and +0.050 ns hold at the fast corner. Its coupling factor at
1 and at 2 gave the same worst slacks as the crosstalk terms off and on. The
six sessions took a minute together.

Results
-------

==================== ========= ========= ========== ============ ========== =========
mode, check          worst     worst     largest    endpoints    negative   negative
                     without   with      loss       listed       without    with
==================== ========= ========= ========== ============ ========== =========
func, setup, slow    +0.725    -0.599    2.130      30           0          14
capture, setup, slow +0.725    -0.600    2.166      32           0          14
shift, setup, slow   +3.180    +2.085    1.095      10           0          0
func, hold, fast     +0.050    -0.029    0.283      5,829        0          4
capture, hold, fast  +0.050    +0.044    0.120      5,403        0          0
shift, hold, fast    +0.050    +0.044    0.120      5,409        0          0
==================== ========= ========= ========== ============ ========== =========

Slacks and losses are in ns. The worst paths with crosstalk are these (slack
without, loss, slack with, in ns):

========================================= ======================================= ======== ======= ========
endpoint                                  start with crosstalk                    without  loss    with
========================================= ======================================= ======== ======= ========
func setup ``u_peak.square_im[20]``       ``u_surface_ram0.rdata[29]``            +0.861   1.460   -0.599
func setup ``u_peak.square_re[20]``       ``u_surface_ram0.rdata[45]``            +0.797   1.306   -0.509
func setup ``u_peak.square_im[19]``       ``u_surface_ram0.rdata[29]``            +1.007   1.464   -0.457
func setup ``u_surface_ram0.rdata[9]``    ``u_sequencer.stall_surface``           +1.057   1.288   -0.231
func setup ``u_registers.cack_rdata[17]`` ``u_surface.data_ram``                  +2.073   2.130   -0.057
func hold ``u_sample_ram1`` ``A_DIN[47]`` ``u_capture.wr_data[47]``               +0.147   0.176   -0.029
func hold ``u_sample_ram1`` ``A_DIN[45]`` ``u_capture.wr_data[45]``               +0.140   0.158   -0.018
func hold ``u_sample_ram3`` ``A_DIN[47]`` ``u_capture.wr_data[47]``               +0.162   0.176   -0.015
func hold ``u_sample_ram3`` ``A_DIN[45]`` ``u_capture.wr_data[45]``               +0.155   0.158   -0.003
========================================= ======================================= ======== ======= ========

The 14 setup endpoints that fail are the same in func and capture: six
``u_peak.square_im`` and three ``u_peak.square_re`` bits, five read-data
registers of surface memory 0 and ``u_registers.cack_rdata[17]``. Most of the
loss sits on one stage. The read-data register ``u_surface_ram0.rdata[29]`` is
a 1x scan flop that drives 0.23 pF, 62% of it coupling, with a 1.47 ns slew at
the slow corner::

  u_surface_ram0.rdata[29]$_DFFE_PP_/Q    loses 1.3899 ns of 3.1542 ns, net u_surface_ram0.rdata[29]
  u_surface_ram0.rdata[45]$_DFFE_PP_/Q    loses 1.0853 ns of 2.9242 ns, net u_surface_ram0.rdata[45]
  rebuffer11423/X                         loses 0.8552 ns of 0.8965 ns, net net11415
  rebuffer10296/Y                         loses 0.4948 ns of 0.7820 ns, net net10288

The last two are on the path to ``cack_rdata[17]`` and on the stall enable of
the read-data registers. The four hold failures are memory data inputs reached
through two or three buffers, where the first buffer's edge comes up to
0.139 ns earlier with crosstalk. The clock network delays of the worst setup
and the worst hold path are the same in both timings, and the required times
of the failing paths moved by 0.035 ns at most, so nearly all of the loss is on
the data side. Shift mode and hold in capture and
shift keep positive slack.

Trial repair
------------

Before the flow was changed, the repair on the routed design was tried with
the router's crosstalk terms and its crosstalk repair on, so that it sizes the
drivers of the long read-data nets, buffers them and fixes hold with crosstalk
counted. A hold margin for crosstalk must then not be added as well, because
the repair would count crosstalk twice. The trial ran on a copy of the final
layout in memory, with the func constraints only and the flow's margins, in
three passes of repair, incremental routing and extraction with the sign-off's
rules and scale. Nothing was written to the build.

================================== ========== ============
func, extracted wires              before     after trial
================================== ========== ============
setup, slow, with crosstalk        -0.599     +0.093
hold, fast, with crosstalk         -0.029     +0.074
setup, slow, without crosstalk     +0.725     +0.737
hold, fast, without crosstalk      +0.050     +0.077
buffers added                      --         8
hold buffers added                 --         292
cells sized up                     --         46
router markers                     0          0
================================== ========== ============

Fix in the flow (run crosstalk-2)
---------------------------------

The repair stage ``flow/eco.tcl`` now runs in the main flow between routing and
the final views (``make signoff``). It extracts as the sign-off does, times
with the router's crosstalk terms and lets its repair cure the nets that
neighbours throw, with the flow's constraints for every mode, and repairs in
rounds until setup and hold meet the flow's margins. It fails the flow if
either stays negative. On the rebuilt layout one round was enough::

  eco before repair: worst setup -0.749 ns, worst hold -0.122 ns
  eco after round 1: worst setup 0.085 ns, worst hold 0.071 ns

The round resized 62 cells for setup and 165 for hold, and added 8 buffers and
424 hold buffers. Antenna repair after it put in 12 jumpers and one diode, and
detailed routing ended with no marker. Run crosstalk-2 is ``make crosstalk`` on
the final layout of run signoff-4 with that run's own parasitics:

==================== ============ ============ ============ ============ ==========
mode, check          without,     with,        without,     with,        negative
                     crosstalk-1  crosstalk-1  crosstalk-2  crosstalk-2  with
==================== ============ ============ ============ ============ ==========
func, setup, slow    +0.725       -0.599       +0.726       +0.252       0
capture, setup, slow +0.725       -0.600       +0.726       +0.251       0
shift, setup, slow   +3.180       +2.085       +2.561       +1.453       0
func, hold, fast     +0.050       -0.029       +0.076       +0.074       0
capture, hold, fast  +0.050       +0.044       +0.076       +0.074       0
shift, hold, fast    +0.050       +0.044       +0.076       +0.074       0
==================== ============ ============ ============ ============ ==========

Slacks are in ns. The largest loss on a listed path is now 1.47 ns of setup
(capture, from ``u_surface_ram0.rdata``) and 0.17 ns of hold, and no path is
negative with crosstalk in any mode. Setup in shift mode without crosstalk
fell from +3.18 to +2.56 ns on its worst path, the reset from ``core_rst_n`` to
the FFT's control registers, and the path keeps 2.56 ns. Run shift-reset
(``shift-reset.rst``) later traced the fall to five buffers that the repair's
cure for nets ahead of set and reset pins put on the branch from
``core_rst_n`` to the reset synchroniser.

What was not analysed
---------------------

The figures are the router's model of delay change with worst alignment of
neighbours whose timing windows overlap. No other tool on the machine checks
them, and the sign-off has no crosstalk analysis. The model does not follow
the couplings in the SPEF file. With the file's couplings halved or removed,
the worst hold loss in func grew from 0.080 to 0.101 and 0.100 ns, so it takes
its neighbours from the routed wires. The clock delays that were compared did
not change, so crosstalk on the clock trees is not covered. Glitches on quiet nets, such as
resets, clock gate enables and memory controls, were not analysed. In the
trial the repair found three nets ahead of set or reset pins or into the
memories that switching neighbours could flip, and repaired them, but no
glitch heights were measured. Coupling to the chip's wires and grid on
TopMetal2 above the macro, and to metal fill, is not in the extraction. Only
the slow corner for setup and the fast corner for hold were listed. Hold at
the slow corner in func, seen while the script was written, went from
+0.221 ns to +0.017 ns.

The script was seen to fail on a bad input. With a SPEF file that lacked one
net, each session stopped with "1 drivers without parasitics" and the target
exited non-zero.
