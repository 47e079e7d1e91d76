Integration notes
=================

Cubeb-TRK is delivered as one flat hard macro, ``cubeb_trk``, on IHP SG13G2.
This guide tells you what the chip level gets, how to place and connect the
macro, and what it expects from the chip's clocks, resets, grid and test
controller. Port functions and registers are in the interface guide; the
behaviour is in the specification.

Views
-----

Every view is built from the repository by ``make views`` after the layout
(``make signoff`` rebuilds the layout from the RTL first). None is committed.

================================ ======================= ==========================================
view                             make target             file
================================ ======================= ==========================================
layout                           ``views``               ``build/views/cubeb_trk.gds``
abstract                         ``views``               ``build/views/cubeb_trk.lef``
timing, slow 1.08 V 125 C        ``views``               ``build/views/cubeb_trk_slow.lib``
timing, fast 1.32 V -40 C        ``views``               ``build/views/cubeb_trk_fast.lib``
netlist with scan chains         ``views``               ``build/views/cubeb_trk.v``
parasitics, slow and fast        ``views``               ``build/views/cubeb_trk_slow.spef``, ``_fast.spef``
constraints                      ``views``               ``build/views/cubeb_trk.sdc``
================================ ======================= ==========================================

Each Liberty view is written in a session with one corner loaded, from
constraints without the port driving cells, so that the fast view carries the
fast clock-to-output and the chip level sees hold at the macro as it is.

Outline and pins
----------------

The die is 2,021.76 x 1,455.30 um (2,942,267 um2) and the core 2,001.60 x
1,432.62 um, set at RTL freeze for 53% starting utilisation. The macro must not
be turned by 90 degrees, since its memories are placed in rows along the long
edges.

========= ===================================================================
edge      pins
========= ===================================================================
west      ``core_clk``, ``core_rst_n``, ``smp_data[7:0]``, ``smp_strobe``,
          ``smp_epoch``, ``smp_armed``, near the sample channel
east      ``host_clk``, ``host_rst_n``, ``reg_*``, ``irq_done``, ``irq_status[3:0]``
south     ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
========= ===================================================================

Signals use Metal1 to TopMetal1 inside the macro. TopMetal2 is free for the chip
grid and chip routing over the macro.

Power
-----

The macro's supply pins ``VDD`` and ``VSS`` are its TopMetal1 straps, 2.2 um
wide on a 75.6 um pitch, running across the whole core. Connect the chip's
TopMetal2 straps to them with vias at every crossing. The static drop inside
the macro was measured with the supply fed only where chip straps 300 um apart
for each rail, the two rails 150 um apart, would cross the macro's straps
(signoff/power_sources.toml), so a chip grid at that pitch or finer sees the
measured drop or less. The
requirements allow 3% of the supply for static drop on each rail. That limit
covers the macro and the chip grid together, since their drops add, so the
chip grid must keep its own share of the drop to the macro's pins within what
the macro's measured drop leaves over. The memories' own supplies (``VDD!``,
``VDDARRAY!``, ``VSS!``) are joined to the macro grid inside.

Clocks and resets
-----------------

``core_clk`` (8.146 ns) and ``host_clk`` (20 ns) are asynchronous to each
other. Drive each from the chip's clock tree with the port budgets of the
macro's constraints. The macro's own core tree adds about 1.7 ns of insertion
delay at the slow corner and 0.8 ns at the fast one, and the registers on port
paths are clocked within 0.11 ns of the mean arrival (run signoff-2), so the
port budgets hold against the mean arrival that the views state.

Both resets are active low and asserted asynchronously. Each is released
through a two-stage synchroniser inside the macro, so you can release them at
any time. In ``scan_mode`` the synchronisers are bypassed and the tester drives
the resets directly.

Test
----

Full scan is stitched by location into eight chains: chains 0 to 6 on
``core_clk`` (736 or 737 flops each) and chain 7 on ``host_clk`` (144 flops).
In shift mode, hold ``scan_mode`` at 1, raise ``scan_en`` and clock both clocks
at 25 MHz. In capture mode, ``scan_en`` is 0 and the clocks run at their
functional periods. The memories are idle while ``scan_mode`` is 1, and their
BIST ports are tied off. In functional mode hold ``scan_mode`` and ``scan_en``
at 0.
