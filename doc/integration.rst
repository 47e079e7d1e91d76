Integration notes
=================

Cubeb-TRK is delivered as one flat hard macro, ``cubeb_trk``, on IHP SG13G2.
This guide tells you what the chip level gets, how to place and connect the
macro, and what it expects from the chip's clocks, resets, grid, fill and test
controller. Port functions and registers are in the interface guide, and the
behaviour is in the specification. Figures below come from run signoff-4, the
layout of release 1.0, unless another run is named.

Views
-----

Every view is built from the repository by ``make views`` from the routed
layout, and ``make signoff`` rebuilds the layout from the RTL first. The
abstract and the six timing models of the released layout are committed in
``views/``, and the sign-off's ``rebuilt`` check holds them equal to those of
each build. The layout, netlist, parasitics and constraints are written at each
build and not committed.

============================= =================================== ========================
view                          file                                serves
============================= =================================== ========================
layout                        ``build/views/cubeb_trk.gds``       every mode
abstract with antenna figures ``views/cubeb_trk.lef``             every mode
netlist with scan chains      ``build/views/cubeb_trk.v``         every mode
timing, slow 1.08 V 125 C     ``views/cubeb_trk_MODE_slow.lib``   mode MODE, slow corner
timing, fast 1.32 V -40 C     ``views/cubeb_trk_MODE_fast.lib``   mode MODE, fast corner
parasitics, slow (max RC)     ``build/views/cubeb_trk_slow.spef`` flat timing, slow corner
parasitics, fast (min RC)     ``build/views/cubeb_trk_fast.spef`` flat timing, fast corner
constraints                   ``build/views/cubeb_trk_MODE.sdc``  mode MODE
============================= =================================== ========================

MODE is ``func``, ``shift`` or ``capture``. Time each mode with its own model
and constraints. ``scan_en`` has arcs only in the shift models, because func
and capture hold it at 0. ``scan_in`` and ``scan_out`` have arcs in every
model, and ``scan_mode`` has none, because every mode holds it static. Each
SDC is written from the block's constraints as read, so it sources no other
file.

Each corner is extracted in a session of its own with the kit's
``IHP_rcx_patterns.rules``, via resistances of 22 ohm a contact, 20 ohm a cut
from Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2, and the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as the
sign-off extracts. Each model is written with one corner loaded, from its
mode's constraints without the port driving cells, so that the fast model
carries the fast clock-to-output. The models' delays are nominal, so apply
your derates to the macro's arcs as to any cell. With derates applied, every
port check of the models lies within 0.115 ns of the flat block on the
sign-off's parasitics, under 2% of the period (run views-2).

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

Signals use Metal1 to TopMetal1 inside the macro. The abstract blocks Metal1 to
TopMetal1 over the whole macro, and TopMetal2 is free for the chip grid and
chip routing over the macro.

Clocks and resets
-----------------

``core_clk`` (8.146 ns) and ``host_clk`` (20 ns) are asynchronous to each
other. Drive each from the chip's clock tree. The macro's own trees add this
insertion delay, as the sign-off measures the mean arrival at the registers:

============ =========== =========== ============================
clock        slow corner fast corner port registers from the mean
============ =========== =========== ============================
``core_clk`` 1.657 ns    0.691 ns    within 0.106 ns
``host_clk`` 0.438 ns    0.185 ns    within 0.005 ns
============ =========== =========== ============================

Balance the chip's tree to these arrivals at the macro's clock pins. The models
state the earliest and latest arrival of each clock.

Both resets are active low and asserted asynchronously. Each is released
through a two-stage synchroniser inside the macro, so you can release them at
any time. In ``scan_mode`` the synchronisers are bypassed and the tester drives
the resets directly.

A reset pulse may be shorter than a clock cycle, down to the minimum of the
interface guide. Each pin reaches both stages of its synchroniser through
buffers, and the pulse must arrive there as wide as the flop's reset pin needs,
which the kit's Liberty gives for ``sg13g2_sdfrbpq_1`` against the pin's
transition. On the way the pulse loses the difference between its latest
falling and its earliest rising arrival. At the slow corner, with the derates of
the block's constraints and an ``sg13g2_buf_4`` driving the pin (run
reset-pulse):

============== ================= ========== =========== ======== =========
pin            arrival at the    transition pulse width lost on  needed at
               synchroniser                 of the flop the way  the pin
============== ================= ========== =========== ======== =========
``core_rst_n`` 0.755 to 1.005 ns 0.087 ns   0.268 ns    0.074 ns 0.342 ns
``host_rst_n`` 0.201 to 0.242 ns 0.136 ns   0.336 ns    0.003 ns 0.339 ns
============== ================= ========== =========== ======== =========

The minimum of 0.5 ns leaves about 0.16 ns for a slower edge at the pin than
the constraints assume. A timed simulation of the routed netlist at the slow
corner agrees: a 0.15 ns pulse did not reach the core's first stage, a 0.2 ns
pulse reached all four synchroniser flops narrower than they need, and 0.5 ns
pulses at eight phases of each clock reset both domains.

Behind each synchroniser the reset lasts at least one clock cycle. The core's
tree releases its 874 reset pins 2.402 to 6.306 ns after the clock edge, with
transitions up to 0.473 ns, for which a pin needs at most 0.793 ns. The host's
tree releases 93 pins 1.261 to 2.205 ns after its edge, and a pin needs at most
0.589 ns. In ``scan_mode`` the pins reach every flop directly, 0.755 to 5.034 ns
after the edge at ``core_rst_n``, and the widest pulse needed is 0.933 ns
(``u_capture.count_q[6]``), within the 1 ns that the interface guide asks of
the tester. ``make reset-width`` times these figures again on a new layout.

Port budgets
------------

The budgets count from the clock's mean arrival at the macro's registers, so a
chip that balances its tree to the insertion delays above meets them as
stated. Each input must be valid at the macro's pin no later than the outside
share after the clock edge, and must not change before the edge (a minimum
delay of 0). Each output leaves the macro the period minus the outside share
after the edge, and the chip's receiving register may ask no hold time beyond
the edge.

================================ ================ ================ ==================
interface                        clock            outside share    in shift mode
================================ ================ ================ ==================
``smp_data``, ``smp_strobe``,    ``core_clk``     5.3 ns           16 ns of 40 ns
``smp_epoch``, ``smp_armed``
``reg_*``                        ``host_clk``     8.0 ns           16 ns of 40 ns
``irq_done``, ``irq_status``     ``core_clk``     3.7 ns           16 ns of 40 ns
``scan_*`` (chain 7 on           ``core_clk``     3.3 ns           16 ns of 40 ns
``host_clk``)
================================ ================ ================ ==================

The outside share includes the chip's clock skew to the macro. The inputs see
a ``sg13g2_buf_4`` driver and every port a load of 20 fF in the block's
constraints.

Power and IR drop
-----------------

The macro's supply pins ``VDD`` and ``VSS`` are its TopMetal1 straps, 2.2 um
wide on a 75.6 um pitch, running across the whole core. Connect the chip's
TopMetal2 straps to them with vias at every crossing. The memories' own
supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) are joined to the macro grid
inside.

The static drop inside the macro was measured with the supply fed only where
chip TopMetal2 straps 300 um apart for each rail, the two rails 150 um apart,
would cross the macro's straps (``signoff/power_sources.toml``): 0.13% on VDD
and 0.09% on VSS at 20.9 mW. The chip grid must therefore provide straps over the macro at that
pitch or finer, with a via stack at every crossing. The requirements allow 3%
of the supply for static drop on each rail, for the macro and the chip grid
together, since their drops add, so the chip grid must keep its own drop to the
macro's straps within what the macro's drop leaves over. The memories' Liberty
views give them little internal power, so these figures are estimates.

Fill and density
----------------

The macro is delivered without metal fill, and its timing views and
parasitics were extracted without fill. Your chip's fill may enter the macro's
outline on Metal5 and TopMetal1 everywhere, and on Activ, GatPoly and Metal1 to
Metal4 everywhere except inside the eight memory outlines, where the memories'
own layout lies and their abstracts block Metal1 to Metal4. Keep the kit's fill
spacings to the macro's shapes. TopMetal2 carries no shape of the macro and is
left to the chip's grid, routing and fill.

The kit's filler was run on a copy of each release's final GDS, with fill
kept out of the memory outlines below Metal5 and without the filler's Activ
and GatPoly step. The macro then reaches these densities (run fill-2 for 1.0,
which run fill-1 on the layout before the routed repair matches within 0.06
points, run fill-eco1 for 1.1, run fill-compact for 2.0, run fill-fast for
3.0 and run fill-fast-lp for 3.1):

========= ============ =============== ================== =============== ===================
layer     1.0 (fill-2) 1.1 (fill-eco1) 2.0 (fill-compact) 3.0 (fill-fast) 3.1 (fill-fast-lp)
========= ============ =============== ================== =============== ===================
Activ     31.92%       31.94%          32.87%             32.87%          32.90%
GatPoly   24.08%       24.05%          19.88%             19.83%          19.77%
Metal1    27.25%       27.29%          32.29%             32.40%          32.49%
Metal2    27.04%       27.06%          24.49%             24.64%          24.44%
Metal3    27.22%       27.26%          27.76%             27.31%          27.25%
Metal4    32.19%       32.14%          32.22%             31.93%          31.59%
Metal5    30.50%       30.33%          29.13%             27.97%          27.76%
TopMetal1 30.44%       30.44%          29.83%             29.20%          29.52%
========= ============ =============== ================== =============== ===================

No release meets the kit's global minimum of 35% on Activ and Metal1 to
Metal5. The 25% window minimum fails on Metal1, Metal2 and Metal3 in 3, 8 and
8 of the 15 windows of 1.0 and in 2, 8 and 8 windows of 1.1, at 18.7% at worst
in both. On release 2.0 the filler adds far less Metal2 and Metal3, whose
tracks are busier in the smaller die, so Metal2 reaches only 24.5%. Its 25%
window minimum passes on Metal1 but fails on Metal2 and Metal3 in 11 and 4 of
the 12 windows of its die, at 19.3% at worst. Release 3.0 fails the same
window rules on Metal2 and Metal3 (11 and 4 windows, 19.6% at worst) and one
Metal5 window along the south edge (24.7%), and release 3.1 the same rules
with two Metal5 windows there (24.5% at worst; Metal2 19.3%). Your chip's
density check must therefore account for the macro's
area. Treating the fill as grounded, run fill-1 estimates that it adds 2% to
11% to the capacitance of the longest nets of 1.0. The estimate was not
repeated for 1.1, and the effect on the macro's slack and clock skew was not
analysed.

Antennas
--------

Every signal input of the abstract carries ``ANTENNAGATEAREA`` on the pin's
layer, summed over the gates behind the pin, and every output
``ANTENNADIFFAREA`` of its driver on the highest layer of its net inside the
macro (run views-1). Most inputs drive one buffer (0.1807 um2 for
``sg13g2_buf_1``), the clock inputs more (4.3524 um2 on ``host_clk``), and
three inputs also carry a diode of 2.0154 um2. Use these figures in the chip's
antenna check of the wires to the macro's pins.

Inside the macro the router repaired antennas with diodes and jumpers, and the
sign-off's antenna check passed on both releases (runs signoff-4 and
eco1-signoff-1). The kit's antenna deck, in its stricter form that counts a
diode only on the levels where it is already joined, found no marker on the
final GDS of release 1.0 (run antenna-2), on that of release 1.1 (run
antenna-eco1) or on that of release 2.0 (run antenna-compact), whose own
sign-off antenna check passed too (run compact-signoff-2). The memories' own LEFs give gate areas on every input, which
both the router and the sign-off read.

Crosstalk
---------

The sign-off times the macro without crosstalk. The router's crosstalk
analysis, which shifts edges by the coupling to neighbours whose timing windows
overlap, was run on the final layout of each mode (runs crosstalk-1 and
crosstalk-2). It found setup losses of up to 2 ns on the surface memories'
read-data nets, and the flow now repairs the routed design with crosstalk
counted, which leaves every mode positive with crosstalk: +0.25 ns of setup and
+0.074 ns of hold at worst on the released layout (run crosstalk-2).

Not analysed: noise glitches on quiet nets (the router repaired the nets that
it judged at risk, but no glitch heights were measured), crosstalk on the clock
trees, coupling to the chip's wires and grid on TopMetal2 above the macro, and
the effect of metal fill. The slacks in the views include no crosstalk.

Test
----

Full scan is stitched by location into eight chains: chains 0 to 6 on
``core_clk`` (736 or 737 flops each) and chain 7 on ``host_clk`` (144 flops).
``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends it. In release 1.1 the
28 flops of the power sum join chain 5, which then holds 765 flops, so a shift
of 1.1 takes 765 cycles.

========== ============= =========== ======================
mode       ``scan_mode`` ``scan_en`` clocks
========== ============= =========== ======================
functional 0             0           functional periods
shift      1             1           both at 25 MHz (40 ns)
capture    1             0           functional periods
========== ============= =========== ======================

The memories are idle while ``scan_mode`` is 1, and their BIST ports are tied
off. ``make scan-shift`` simulates a shift through every chain on the final
netlist.

Release 1.1
-----------

Release 1.1 is the layout of 1.0 with a functional ECO that adds the register
``RESULT_SUM``. Its pins, pin order, outline and every cell of 1.0 keep their
places, so the macro fits the chip exactly as 1.0 does. You take its views
from ``views-eco1/`` (abstract and the six timing models, committed) and
``build/views-eco1/`` (``make eco1-views``: GDS, netlist, parasitics and
constraints by mode), in the same roles as the views of 1.0 above.

The abstract of 1.1 equals that of 1.0 byte for byte, antenna figures
included. Its models differ from those of 1.0 by at most 0.033 ns on any port
check, at ``irq_status[0]`` at the slow corner, and lie within 0.117 ns of the
flat block on its sign-off parasitics (run views-3). The clock insertion delay
at the core registers is 1.659 ns at the slow corner against 1.657 ns in 1.0,
and the power estimate is 21.2 mW against 20.9 mW (run eco1-signoff-1). The
port budgets and grid notes above hold for 1.1 as they stand, and the fill and
antenna notes give 1.1's own figures.
The reset pins of 1.1, timed on its sign-off parasitics (``make reset-width``,
run reset-width-eco1), need the same 0.342 ns (core) and 0.339 ns (host) at the
slow corner, since the ECO leaves the branches into both synchronisers as they
were. Its 28 flops add reset pins behind the core synchroniser (902 in all),
and in scan mode the widest pulse needed grows to 0.955 ns, at
``u_peak.power_sum[14]``, still within the 1 ns that the interface guide asks.

Release 2.0, the compact macro
------------------------------

Release 2.0 has the function, clocks, modes, ports, port budgets and pin
order of release 1.1 in a quarter less area. Its views are in
``views-compact/`` (abstract and the six timing models, committed) and
``build/views-compact/`` (``make compact-views``: GDS, netlist, parasitics and
constraints by mode), in the same roles as those of 1.0 above. Figures below
are from run compact-signoff-2 unless another run is named.

The die is 1,758.24 x 1,254.96 um (2,206,521 um2) and the core 1,738.08 x
1,232.28 um, 10.08 um and 11.34 um from the die edge as in 1.0. Each pin stays
on its edge and in its order of release 1.0, on the same layer, but at new
positions:

========= ======================= ========================== ==============
edge      pins                    window (um from the        pitch (um)
                                  die's south-west corner)
========= ======================= ========================== ==============
west      13, Metal3              y 964.74 to 1,039.08,      5.88 to 6.30
                                  beside the sample channel
east      91, Metal3              y 395.64 to 617.40,        2.10 to 2.52
                                  between the code memories
south     18, Metal2              x 1,603.20 to 1,734.24,    7.68 to 8.16
                                  below the surface row's
                                  east pocket
========= ======================= ========================== ==============

The abstract gives each pin's exact shape. The grid has the same layers,
pitches and offsets as 1.0, and its 23 TopMetal1 straps of each rail are the
macro's supply pins. With the chip's TopMetal2 straps 300 um apart, as assumed
for 1.0, the macro is fed at 92 points on VDD and 92 on VSS (130 and 108 in
1.0). The static drop is then 0.127% on VDD and 0.126% on VSS at 20.5 mW,
estimates as in 1.0. ``signoff/compact_power_sources.toml`` lists the points.
If your straps cross the macro elsewhere, give the sign-off your own points.

The clock insertion delay at the core registers is 1.725 ns at the slow corner
and 0.703 ns at the fast one (1.659 ns and 0.692 ns in 1.1), with the port
registers within 0.122 ns of the mean. The host clock's is 0.429 ns and 0.181
ns (0.438 ns and 0.185 ns). Balance your tree to these arrivals.

The models of 2.0 lie within 0.103 ns of the flat block on its sign-off
parasitics (run views-compact). Against the models of 1.1, 73 of the 1,400 port
checks move by more than 2% of the period. At the slow corner the sample
inputs may arrive up to 0.53 ns later but must be held up to 0.45 ns longer
(``smp_strobe`` hold 1.141 ns against 0.687 ns), ``smp_armed`` leaves 0.36 ns
later, ``irq_done`` 0.29 ns earlier and ``scan_out[2]`` 0.66 ns later, and
``scan_en`` needs 0.88 ns more setup in shift mode. No ``reg_`` port moves by
as much. The port budgets of the interface guide still hold, and the sign-off
checks them on 2.0, but time your chip's paths to the macro with the 2.0
models.

A reset pin needs a pulse of 0.283 ns (``core_rst_n``) and 0.322 ns
(``host_rst_n``) at the slow corner, and in scan mode the widest pulse needed
is 0.646 ns, so the interface guide's 0.5 ns and 1 ns hold for 2.0 (run
reset-width-compact-2).

With crosstalk counted by the router, 2.0 keeps +0.192 ns of setup (capture
mode, ``u_registers.cack_rdata[24]``) and +0.074 ns of hold, and the squarers
fed by the surface memories +0.265 ns (run crosstalk-compact-2).

What a chip must do differently from 1.1:

* Reserve the smaller outline and take the new pin and supply positions from
  ``views-compact/cubeb_trk.lef``. The pins keep their edges and order, so a
  chip's routing to them keeps its topology.
* Feed the grid where your TopMetal2 straps cross the macro's 23 straps of
  each rail, and rerun the drop with your own points if they differ from 300 um.
* Time the macro's ports with the 2.0 models, in particular the hold of the
  sample inputs and the scan outputs.
* Leave the chip's routing and fill over the macro as for 1.0. TopMetal2 is
  free, and the fill and antenna figures of 2.0 are given with those of the
  earlier releases above.


Release 3.0, the speed grade
----------------------------

Release 3.0 is release 2.0 for chips that clock the macro at 64 times the
2.046 MHz sample rate: the same function, modes, ports, pins, pin order, outline
and grid, with the core clock at 7.636 ns (130.96 MHz). Its views are in
``views-fast/`` (abstract and the six timing models, committed) and
``build/views-fast/`` (``make fast-views``), in the same roles as those of 1.0
and 2.0. Figures below are from run fast-signoff-2 unless another run is named.

The abstract has the outline, pins and supply straps of 2.0: the die is
1,758.24 x 1,254.96 um, each pin lies on its edge in its order of release 1.0,
and the 23 TopMetal1 straps of each rail give 92 feed points on VDD and on VSS
with the chip's TopMetal2 straps 300 um apart
(``signoff/fast_power_sources.toml``, the same points as 2.0's).

The port budgets are the same shares of the shorter period, counted from the
mean clock arrival at the macro's registers as before:

================================ ================ ================ ==================
interface                        clock            outside share    in shift mode
================================ ================ ================ ==================
``smp_data``, ``smp_strobe``,    ``core_clk``     4.964 ns (65%)   16 ns of 40 ns
``smp_epoch``, ``smp_armed``
``reg_*``                        ``host_clk``     8.0 ns           16 ns of 40 ns
``irq_done``, ``irq_status``     ``core_clk``     3.437 ns (45%)   16 ns of 40 ns
``scan_*`` (chain 7 on           ``core_clk``     3.055 ns (40%)   16 ns of 40 ns
``host_clk``)
================================ ================ ================ ==================

The host clock stays at 20 ns and the shift clocks at 40 ns. Setup
uncertainty on the core clock is 0.230 ns (3%), and hold uncertainty and OCV
are unchanged. Constraints for the chip's own timing of the macro are
``build/views-fast/cubeb_trk_MODE.sdc``.

The clock insertion delay at the core registers is 1.672 ns at the slow corner
and 0.691 ns at the fast one (1.725 ns and 0.703 ns in 2.0), with the port
registers within 0.117 ns of the mean. The host clock's is 0.429 ns and
0.178 ns (0.429 ns and 0.181 ns). Balance your tree to these arrivals.

A chip that runs the macro at 64 times the sample rate sees 64 core cycles
between samples, and the strobe is still accepted in any cycle, back to back or
further apart. Every cycle count of the interface guide holds: a block of
8,192 samples is 524,288 core cycles (4.0035 ms), an update of 32 passes takes
262,711 cycles (2.006 ms, against 2.140 ms at 122.76 MHz), and the register
port answers within the same host and core cycles, so a register access takes
a little less time on the core side.

Power on the workload rises with the clock to 22.2 mW (20.5 mW in 2.0), of
which the clock trees take 7.3 mW. The static drop with that activity and the
92 feed points is 0.113% on VDD and 0.124% on VSS (0.127% and 0.126% in 2.0),
estimates as before, since the memories' Liberty views give them little
internal power.

A reset pin needs a pulse of 0.313 ns (``core_rst_n`` and ``host_rst_n``) at
the slow corner, and in scan mode the widest pulse needed is 0.389 ns, so the
interface guide's 0.5 ns and 1 ns hold for 3.0 (run reset-width-fast).

With crosstalk counted by the router, 3.0 keeps +0.212 ns of setup (func mode,
at the squarers fed by the surface memories), +0.576 ns at the register read
into ``u_registers.cack_rdata`` (capture mode) and +0.060 ns of hold (run
crosstalk-fast-1b). The stricter antenna deck finds no marker on its GDS (run
antenna-fast), and the fill trial is in the fill section above (run
fill-fast).

The models of 3.0 lie within 0.088 ns of the flat block on its sign-off
parasitics (run views-fast). Against the models of 2.0, 30 of the 1,400 port
checks move by more than 2% of the period, all on scan ports and
``irq_status[3]`` at the slow corner: ``scan_out[0]`` leaves up to 0.51 ns
earlier, ``scan_in[0]`` needs up to 0.41 ns more setup and 0.33 ns less hold,
and ``irq_status[3]`` leaves 0.19 ns earlier. No ``smp_`` or ``reg_`` port moves
by as much.

What a chip must do differently from 2.0:

* Clock the core at up to 130.96 MHz, and budget the ``smp_``, ``irq_`` and
  ``scan_`` ports with the outside shares above.
* Time the macro's ports with the 3.0 models, in particular the scan ports.
* Nothing else changes: outline, pins, supply straps, feed points and the fill
  and antenna advice are those of 2.0.

Release 3.1, the low-power speed grade
--------------------------------------

Release 3.1 is release 3.0 with less power: the same function, modes, ports,
pins, pin order, outline, grid, core clock (7.636 ns) and port budgets, with
clock gates in front of 1,135 registers that hold their value in most cycles
and read registers of the memories that load only after a read. Its views
are in ``views-fast-lp/`` (abstract and the six timing models, committed) and
``build/views-fast-lp/`` (``make fast-lp-views``), in the same roles as those
of the earlier releases. Figures below are from run fast-lp-signoff-1 unless
another run is named.

The abstract has the outline, pins and supply straps of 2.0 and 3.0, and the
feed points are the same 92 on each rail
(``signoff/fast_lp_power_sources.toml``). The port budgets are those of 3.0
(the table above), counted from the mean clock arrival at the macro's
registers; constraints for the chip's own timing of the macro are
``build/views-fast-lp/cubeb_trk_MODE.sdc``.

The clock insertion delay at the core registers is 1.649 ns at the slow
corner and 0.685 ns at the fast one (1.672 and 0.691 ns in 3.0), with the port
registers within 0.167 ns of the mean (0.117 ns in 3.0); the host clock's is
0.588 ns and 0.246 ns (0.429 and 0.178 ns in 3.0), since its tree now has a
gate in front of the register port's hold registers. Balance your tree to
these arrivals.

Power on the sign-off's workload is 10.9 mW (22.2 mW in 3.0, measured again
with the same sign-off version and workload), of which the clock trees take
3.7 mW (7.3 mW). The static drop with that activity and the 92 feed points is
0.073% on VDD and 0.069% on VSS (0.113% and 0.124% in 3.0), estimates as
before. Power depends on the workload: the gates save where registers hold
their value, so a chip that keeps the update running all the time, or
requests many stalls, sees less of the saving.

A reset pin needs a pulse of 0.334 ns (``core_rst_n``) and 0.306 ns
(``host_rst_n``) at the slow corner, and in scan mode the widest pulse needed
is 0.546 ns, so the interface guide's 0.5 ns and 1 ns hold for 3.1 (run
reset-width-fast-lp).

With crosstalk counted by the router, 3.1 keeps +0.312 ns of setup (capture
mode, at the squarers fed by the surface memories), +0.555 ns at the register
read into ``u_registers.cack_rdata`` and +0.068 ns of hold (run
crosstalk-fast-lp-1). The stricter antenna deck finds no marker on its GDS
(run antenna-fast-lp), and the fill trial is in the fill section above (run
fill-fast-lp).

Test. Each new gate has ``scan_en`` on its test enable, so every register
shifts in shift mode. The eight read registers' load flags are scan flops
too: chains 0 to 6 hold 742 flops each (741 and 740 in 3.0) and chain 7 144,
so a shift of 3.1 takes 742 cycles. ``make fast-lp-checks`` simulates a shift
through every chain on the final netlist.

The models of 3.1 lie within 0.077 ns of the flat block on its sign-off
parasitics (run views-fast-lp). Against the models of 3.0, 85 of the 1,400
port checks move by more than 2% of the period: the scan ports (``scan_in[3]``
needs up to 1.21 ns more setup, ``scan_out[3]`` leaves up to 0.88 ns later),
``smp_data[2]``, ``smp_strobe`` and ``smp_epoch`` (up to 0.48 ns more setup and
0.34 ns less hold, at the slow corner) and ``irq_status[3]`` (0.16 ns later).
No ``reg_`` port moves by as much.

What a chip must do differently from 3.0:

* Time the macro's ports with the 3.1 models, in particular the scan and
  sample ports, and shift 742 cycles per pattern.
* Budget power with 3.1's figure only for a workload like the sign-off's;
  take 3.0's as the bound for one that keeps every unit busy.
* Nothing else changes: outline, pins, supply straps, feed points, clock,
  port budgets and the fill and antenna advice are those of 3.0.

Release 3.2, the spare-cell base, ECO 1 and ECO 2
-------------------------------------------------

The base (``cubeb_trk_spare``) has the function, clock, outline, pins, pin
order, supply straps and feed points of 3.1, and reads ``ID`` 0xCB7B0C01.
ECO 1 (``cubeb_trk_spare-metal1``) changes only wires and vias of the base:
``STATUS.RUNNING`` reads as 1 until the cycle in which ``DONE`` is set, and
``ID`` reads 0xCB7B0C02. Its masks are Metal1 to Metal4 with Via1 to Via3;
Metal5 and above are those of the base. Both are release 3.2 (commit
8dccc39, run release-8). Use the models in ``views-spare/`` and ``views-spare-metal1/``,
which differ from 3.1's by up to 0.384 ns at a port (``smp_armed``), because
the layout is new.

Spare map. ``doc/spare_map.csv`` lists every spare cell of the base: its
cluster, instance name, cell type, role, lower-left corner and centre in um,
orientation, and whether ECO 1 uses it. You get it again from the base's
routed DEF with ``make spare-map``. Each cluster has 18 cells (a clock gate in
every second one), their inputs tied to the cluster's tie net and their
outputs open. ECO 1 uses ``spare_30_or2``; its map row still reads ``no``,
because the map is written from the base. For a spare flop in a stalled
region, take the region's gated clock or one of the spare clock gates with
the region's ``~stall`` in its enable, or the flop loads in a stalled cycle.
For the next metal fix, start from ECO 2's routed database.

ECO 2 (``cubeb_trk_spare-metal2``) changes only wires and vias of ECO 1, on
Metal1 to Metal3 with Via1 and Via2, and reads the same ``ID``. It takes 78
registers off the resets, so a core reset no longer disturbs a ``CODE`` write
and a host reset no longer changes a request that the port takes. The core
reset tree drives 873 reset pins and the host tree 44, and the reset pulse
widths that the guide states still hold (``make spare-metal2-checks``). Use
the models in ``views-spare-metal2/``, which are within 2% of the period of
the flat block at every port check.
