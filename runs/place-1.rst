First placement at full size
============================

Run place-1 took the L = 12 netlist (28,715 cells, 5,304 flops, working tree
before commit 26bd2d8) through the floorplan and detailed placement with the
settings of ``flow/config.mk``: the memories in their rows, pins by interface,
every flop swapped for its scan flop, the power grid, timing- and
routability-driven global placement at a density of 0.60, repair and detailed
placement. The stock flow took about a minute on 8 cores.

The layout of this run looked as that of run place-3 (see ``place-3.rst``).

Timing
------

Slow corner, 5% derates, the locked uncertainties, ideal clocks and placement
parasitics (``make timing``):

========= ============== ============== ==============
mode      setup WNS (ns) setup TNS (ns) hold WNS (ns)
========= ============== ============== ==============
func      +0.509         0.000          -0.478
shift     +1.738         0.000          +0.317
capture   +0.509         0.000          +0.317
========= ============== ============== ==============

The worst setup paths of the core clock are the 512x64 reads into their read
registers (6.77 ns derated clock-to-output, +0.51 ns). The worst paths through
logic are:

================================================ ========= =======================================
endpoint                                         slack     path
================================================ ========= =======================================
``u_peak.square_im[22]``                         +0.72 ns  ``u_surface.data_ram`` selects the read
                                                           word (1.8 ns with its fan-out), then the
                                                           12 x 12 square in one stage (5.0 ns)
``smp_armed`` (output, 5.3 ns outside)           +0.75 ns  port budget
``u_wipeoff.next_freq_q[47]``                    +0.98 ns  ``u_sequencer.rate_s`` through a 48-bit
                                                           sum in one cycle
================================================ ========= =======================================

Registering the selected surface word before the squares would take 1.8 ns off
the first path. The hold misses in func are the SRAM data inputs, whose library
hold time is 0.90 ns at the slow corner::

  u_capture.wr_data[55] -> u_sample_ram0.u_macro/A_DIN[55]   library hold time 0.901   slack -0.478

They are left to the clock tree, which clocks the SRAMs early, and to hold repair.

Congestion
----------

A global route of the placed design (``make congestion``), without timing, ended
with no overflow after five extra rounds. Usage is 27.5% on Metal2, 28.0% on
Metal3 and 13.4% over all layers. The tightest spot is below ``u_code_ram1``
(1,829 to 1,858 um, 1,022 to 1,051 um), at 96% of what the detailed router can
fill. Before the clock tree one gated clock net has 1,791 sinks.

Open
----

The clock tree, hold repair, routing and the scan chains are not run yet. The
grid's IR drop is not analysed.
