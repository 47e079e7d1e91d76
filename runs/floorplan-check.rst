Floorplan check on a bad input
==============================

``make floorplan-check`` holds a layout and ``flow/config.mk`` to the floorplan:
core size and aspect, routing layers, each memory's master, orientation, row
and edge, the sample channel, the gaps between memories of a row and their soft
blockages, the 10 um keep-out around every memory, utilisation between 46% and
60%, every signal pin on its interface's edge and the supply pins on TopMetal1
with nothing on TopMetal2.

On the placed design of run place-1 all 43 items passed, with a utilisation of
54.4% (cells 589,691 um2, memories 956,869 um2).

To see it fail, ``u_code_ram1`` was turned by 90 degrees in a copy of that DEF
(orientation ``W`` in place of ``FS``)::

  FAIL  u_code_ram1.u_macro orientation W, expected FS
  42 passed, 1 failed
  make: *** [Makefile:90: floorplan-check] Error 1

========================= ========= ========
input                     passed    failed
========================= ========= ========
placed design, place-1    43        0
one memory turned         42        1
========================= ========= ========

Compact derivative
------------------

The compact derivative of release 2.0 has its own outline and floorplan, and
``--layout compact`` holds a layout to its targets. Pass it together with the
derivative's settings::

  python3 scripts/floorplan_check.py DEF --layout compact --config flow/compact.mk \
    --pin-order flow/pin_order.txt --lef ...

Without ``--layout`` the check holds the layout to release 1.0 as before. The
routing layers, the sample channel of 90 to 110 um, the keep-out, the pin edges
and the supply pins are judged the same way in both. The targets that differ
are these:

=================== ================================ ==================================
item                release 1.0                      compact
=================== ================================ ==================================
core setting        2,001.60 x 1,432.62 um           1,738.08 x 1,232.28 um
outline             core aspect 1.4                  die at most 2,206,700 um2 in the
                                                     settings and the layout, die
                                                     aspect 1.4
flush east          both code memories               ``u_sample_ram3`` and both code
                                                     memories
north, south rows   abutted, or open by at least     a halo apart, gap 10 to 11 um
                    60 um with a soft blockage
second row          as north row                     one gap of at least 120 um with
                                                     a soft blockage
code memories       ends of north and second rows    in the logic region,
                                                     ``u_code_ram0`` above
                                                     ``u_code_ram1``
east pockets        none                             at least 100 um east of
                                                     ``u_sample_ram1`` and
                                                     ``u_surface_ram1``
utilisation         46% to 60%                       65% to 78%
pin windows         none                             west pins beside the sample
                                                     channel, east pins in the logic
                                                     region clear of the code
                                                     memories, scan pins east of
                                                     ``u_surface_ram1``
=================== ================================ ==================================

The logic region lies between the top of the surface row and the bottom of the
second row. A soft blockage counts for a gap only if it spans the gap between
the halos and lies in that gap's row, because the second row's blockage of the
compact floorplan spans the x range of the north row's halo gap as well.

``--pin-order`` takes ``flow/pin_order.txt`` or a DEF, whose pins are then read
as ``scripts/pin_order.py`` reads them. Along every edge (south to north, west
to east) the layout must hold the same pins in the same sequence. A failure
names the first place at which the two orders part, or the pins that one edge
lacks or has in excess. The option works with either layout.

Runs
~~~~

The trial layouts t7a and t7c of the compact floorplan passed on their placed
designs and, with ``--global-placement``, on their globally placed designs::

  pass  gap u_sample_ram2 to u_sample_ram3 169.1 um with a soft blockage
  pass  east pocket beside u_sample_ram1 158.7 um
  pass  utilisation 72.3% (cells 592414 um2, macros 956869 um2, core 2141801 um2)
  pass  91 east pins in the logic region, 202.68 to 760.22 um, clear of the code memories
  pass  east pin order as in flow/pin_order.txt (91 pins)
  53 passed, 0 failed

The final DEF of release 1.0 gave the same 43 lines as before the compact
targets were added. With either pin order reference the three lines of the
order check were added, and all of them passed.

To see the compact check fail, three copies of the placed DEF of t7a were
changed. In the first, ``host_clk`` and ``host_rst_n`` swapped places on the
east edge::

  FAIL  east pin order differs from flow/pin_order.txt at place 39: host_rst_n, expected host_clk

In the second, ``u_code_ram1`` was flipped to ``N``, and in the third
``u_sample_ram1`` was moved 20 um east, which also brings a cell inside its
halo::

  FAIL  u_code_ram1.u_macro orientation N, expected FS
  FAIL  gap u_sample_ram0 to u_sample_ram1 30.4 um
  FAIL  no cell within 10 um of a memory (1 inside, such as u_sample_ram1.u_macro_374)

=============================================== ======= ====== ========
input                                           layout  passed failed
=============================================== ======= ====== ========
release 1.0 final                               release 43     0
release 1.0 final, order of flow/pin_order.txt  release 46     0
release 1.0 final, order of its own DEF         release 46     0
t7a placed                                      compact 53     0
t7c placed                                      compact 53     0
t7a globally placed, 819 cells in halos         compact 52     0
t7c globally placed, 866 cells in halos         compact 52     0
t7a, two east pins swapped                      compact 52     1
t7a, ``u_code_ram1`` flipped                    compact 52     1
t7a, ``u_sample_ram1`` moved 20 um east         compact 51     2
=============================================== ======= ====== ========

The final DEFs of t7a and t7c had not been written, so the compact targets
have not been checked on a routed layout. Partial blockages and any blockage
over the north-east pocket are not judged, and the pin windows are taken from
the memory edges, not from the narrower windows of the pin script.
