Run views-1: hand-off views at sign-off's corners
=================================================

Run views-1 rebuilt the hand-off views of the signed-off layout (run signoff-3)
with ``make views``, read them into a chip top with ``make views-check``, and
timed the models' ports against the flat block on sign-off's own parasitics.

Cause
-----

The views did not match what sign-off had signed. Both corners were extracted
with the platform's nominal rules, while sign-off extracts once with the kit's
IHP rules and its own via resistances, then scales the capacitance by 1.12 at
the slow corner and 0.88 at the fast one. Only the functional constraints were
handed off, and the models were written with ``scan_en`` and ``scan_mode`` held
at 0, so the scan ports had no arcs. The abstract was written with grown
shapes, which left openings on Metal2 to Metal5 (2,000 to 5,200 rectangles a
layer) that a chip router could have used. Nothing was committed, so a change
of the views went unseen.

Fix
---

``flow/views.tcl`` now extracts each corner in a session of its own with
``IHP_rcx_patterns.rules`` from the kit, sets the cut resistances (Cont 22,
Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm a cut) and writes the corner's
scale into the SPEF header, as sign-off does. ``flow/views_model.tcl`` writes
one model for each mode and corner, each in its own session from that corner's
SPEF and from the mode's constraints without port drivers, and writes each
mode's constraints as read, drivers included, into a standalone SDC. The
abstract now blocks Metal1 to TopMetal1 over the whole macro, and
``flow/lef_antenna.tcl`` writes the gate and diffusion area of every port from
the routed database. The LEF and the six models are committed in ``views/``
and compared with every build by sign-off's ``rebuilt`` check.

The layout tool's abstract already carried antenna figures, equal to the sums
from the database on every port, but stated each on the highest layer of the
port's net. The script states a gate on the pin's own layer and a diffusion on
that highest layer, because the abstract can't tell where inside each one
joins, and both choices err towards a violation at the chip.

=================================== ====================================== =============================================
item                                before                                 after (run views-1)
=================================== ====================================== =============================================
extraction, slow                    platform's nominal rules               IHP rules, sign-off's cuts, C_UNIT 1.12 PF
extraction, fast                    platform's nominal rules               IHP rules, sign-off's cuts, C_UNIT 0.88 PF
constraints handed off              func                                   func, shift, capture, each standalone
timing models                       2, func only, no scan arcs             6, one per mode and corner
obstructions, Metal1 to TopMetal1   grown shapes with openings             one rectangle over the macro on each layer
antenna figures                     on the highest layer of the net        gate on the pin's layer, diffusion on the net's highest
committed views                     none                                   LEF and 6 models, rebuilt check passes
=================================== ====================================== =============================================

Models and modes
----------------

``scan_en`` has arcs only in the shift models, since func and capture hold it
at 0. ``scan_in`` and ``scan_out`` have arcs in every model. ``scan_mode`` has
none in any model, because every mode holds it static. The clock insertion
delay that the models give, for a rising clock edge of 0 ns slew, is:

========== ======== ============ ============
clock      corner   earliest     latest
========== ======== ============ ============
core_clk   slow     1.155 ns     1.708 ns
core_clk   fast     0.488 ns     0.712 ns
host_clk   slow     0.226 ns     0.235 ns
host_clk   fast     0.106 ns     0.113 ns
========== ======== ============ ============

Port timing
-----------

``scripts/views_compare.tcl`` times every port in sta twice for each mode and
corner: flat, from the final netlist with sign-off's SPEF of that corner and
the mode's constraints, and by model, in a chip top with the mode's clocks,
derates, drivers and loads. Uncertainty is set to 0 on both sides. Setup and
hold count from the clock's edge at its port, and so does the output's arrival.
The worst difference of each check is the same in every mode (ns):

======== ============ ============= ======== ======== ======== ========
corner   check        port          flat     model    diff     limit
======== ============ ============= ======== ======== ======== ========
slow     setup        smp_data[3]   -0.961   -1.013   -0.052   0.163
slow     hold         smp_data[3]    1.271    1.330   +0.059   0.163
slow     output max   scan_out[2]    2.691    2.806   +0.115   0.163
slow     output min   scan_out[2]    2.378    2.477   +0.099   0.163
fast     setup        smp_data[3]   -0.424   -0.444   -0.020   0.163
fast     hold         smp_data[3]    0.547    0.569   +0.022   0.163
fast     output max   scan_out[2]    1.071    1.112   +0.041   0.163
fast     output min   scan_out[2]    0.948    0.983   +0.035   0.163
======== ============ ============= ======== ======== ======== ========

The limit is 2% of the core period (0.4 ns for ``host_clk``, 0.8 ns in shift).
From ``build/views-check/compare.txt``::

    views compare: 1400 port checks, 0 over 2% of the period, 12 on one side only, 0 of them unexplained

No difference is above 2% of the period. The outputs come out up to 0.115 ns
later in the models, since the router's extraction gives 274.3 pF of wire on
the whole block against sign-off's 264.9 pF with the same rules (3.5% more).

The models' delays are nominal. A chip must apply its own derates to the
macro's arcs, as the comparison does. Without the derates the minimum
clock-to-output came out up to 0.240 ns later than flat (``scan_out[0]``), and
the comparison failed on 12 outputs::

    OVER  func slow scan_out[0] core_clk output_min: flat 3.108, model 3.347, difference +0.240 ns, limit 0.163
    views compare: 232 port checks, 12 over 2% of the period, 2 on one side only, 0 of them unexplained

Chip read
---------

``scripts/views_check.tcl`` reads the technology LEF, the cell LEF, the macro
LEF, the cell Liberty of the corner and one model into the router, writes a chip
top that brings every port out, links it, and checks pins, obstructions and
arcs. All six sessions passed. From the shift model at the fast corner::

    Linked cubeb_chip: 1 instance, 0 unconnected pins
    Matched 122 model pins with 122 abstract pins
    Found 122 pin shapes on their planned edges and layers
    Obstructions cover the whole macro on TopMetal1
    TopMetal2 is free
    Checked the arcs of 119 ports that switch in shift
    views check: pass, shift at fast

The check failed, as it should, on a copy of the LEF with ``core_clk`` moved to
the east edge and an obstruction on TopMetal2::

    FAIL  pin core_clk is on the east edge on Metal3, not on the west edge on Metal3
    FAIL  the abstract has obstructions or pins on TopMetal2
    views check: FAIL, 2 problems in func at slow

and on the abstract with grown shapes::

    FAIL  obstructions on Metal1 leave the macro open at (0.000, 0.000)

Antenna figures
---------------

============================================ ======= ============= ==============
ports                                         count   gate (um2)    diff (um2)
============================================ ======= ============= ==============
inputs on one ``buf_1``                       60      0.1807        --
inputs on one ``buf_2``                       6       0.2132        --
``scan_in[0]``, ``scan_in[4]``, with diode    2       0.2132        2.0154
``smp_epoch``, with diode                     1       0.1807        2.0154
``core_clk``, ``core_rst_n``, ``scan_en``     3       0.7254        --
``host_clk``                                  1       4.3524        --
``scan_mode``, six gates and two diodes       1       1.8577        4.0308
outputs driven by ``buf_1``                   40      --            0.7086
outputs driven by ``buf_2``                   8       --            0.7068
============================================ ======= ============= ==============

Repeat and rebuilt
------------------

A second ``make views`` gave a byte-identical LEF, six models, three SDC files
and netlist (SPEF was not compared). ``make views`` takes 54 s. Sign-off's
``rebuilt`` check, run alone into its own folder, passed on the committed
views::

    PASS  rebuilt      7 of 7 items passed, 1 s

Open points
-----------

* The resets are not compared. In the block they are a path delay from the pin
  (a crossing constraint), which the model carries as plain setup arcs.
* Writing each model warned that path exceptions with ``-through`` or ``-to``
  are left out. These are the crossing constraints inside the block, which
  reach no port.
* The SDC files choose their reference pins near the mean arrival at the slow
  corner on the router's extraction, so they name other registers than
  sign-off's own constraints do. Both lie near the mean arrival.
* A chip route to the pins under the full obstructions was not tried.
* The comparison uses the flat parasitics of the last whole sign-off, so it
  must be run again after the next one.

Views of the repaired layout (run views-2)
------------------------------------------

Run views-2 is ``make views-check`` on the layout of run signoff-4, after the
routed repair with crosstalk counted joined the flow. The first try failed::

    OVER  func slow scan_out[0] core_clk output_max: flat 3.619, model 4.972, difference +1.354 ns, limit 0.163
    views compare: 1400 port checks, 58 over 2% of the period, 12 on one side only, 0 of them unexplained

The routed repair had left the router's crosstalk settings in the database,
which keeps them, so the models were timed with crosstalk and the flat side,
on the sign-off's parasitics, without. The repair now ends those settings
before it saves the design (commit 3b941c1). The layout is the same DEF for
DEF, and the abstract is unchanged. With the models written again::

    views check: pass, func at slow
    views compare: 1400 port checks, 0 over 2% of the period, 12 on one side only, 0 of them unexplained

The worst differences are those of run views-1 within 1 ps (``scan_out[2]``,
+0.115 ns at the slow corner), and so are the clock insertion delays of the
models. The committed models are those of this run.
