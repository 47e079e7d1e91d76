Antenna rule at the memories and across the block
=================================================

Run antenna-1 checked what the router's antenna repair and the sign-off's
antenna check read at the memory pins, and ran the kit's antenna deck in its
stricter form on the final GDS of the frozen outline (the layout of
signoff-3). Run antenna-2 ran the stricter deck again on the final GDS of run
signoff-4, after the routed repair with crosstalk counted had added buffers,
jumpers and a diode.

Memory pins
-----------

Earlier records said that the memories' abstracts state no antenna data. That
was wrong. The kit's LEF of each memory gives every signal input an oxide model
with ``ANTENNAGATEAREA`` and ``ANTENNAMAXAREACAR`` and an
``ANTENNAPARTIALMETALAREA`` on Metal2, and every output an ``ANTENNADIFFAREA``
(address bit 0 of the 512 x 64 memory: gate area 0.20085 um2, partial metal
8.9011 um2). The flow reads these LEFs unchanged.

Both databases were queried pin by pin. In the router's final database and in
the sign-off's (read from the final DEF), every signal input of both memories
carries its gate-area model: 282 and 88 inputs in the router's, 284 and 90 in
the sign-off's, which also counts two clock-type pins. The per-net reports of
OpenROAD's ``check_antennas -verbose`` on the net into
``u_sample_ram0.u_macro/A_ADDR[0]`` show that both read the gate area, and that
they differ in the memory's own metal::

  router, final database
    Pin:   u_sample_ram0.u_macro/A_ADDR[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      Layer: Metal2
        Partial area ratio:   47.72
        Cumulative area ratio:   48.63
        Required ratio:  200.00 (Cumulative area)

  sign-off's check, its database
    Pin:   u_sample_ram0.u_macro/A_ADDR[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      Layer: Metal2
        Partial area ratio:    3.07
        Cumulative area ratio:    3.07
        Required ratio:  200.00 (Cumulative area)

The router adds the memory's partial metal (8.9011 / 0.20085 = 44.3) to the
wire's own ratio. The sign-off's check counts the wire alone. The router is
therefore the stricter of the two at the memory pins, and its repair after
global routing judged every memory input with the memory's metal included::

  [INFO GRT-0012] Found 12 antenna violations.
  [INFO GRT-0015] Inserted 3 diodes.
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

The sign-off's check then found no violation on the routed layout (0 net and
0 pin violations, run signoff-3).

Stricter deck
-------------

The kit's antenna deck counts a gate as protected when any diode joins its net,
even one that only a higher metal joins. ``scripts/antenna_strict.sh`` derives
the stricter copy of the deck at run time (the diode counts only on the levels
at which it is already joined) and runs it with KLayout on a GDS. It was run
once on a copy of the final GDS, whose checksum equals the signed-off one, on
4 threads::

  Total no. of polygons in the design is 58253700
  Executing rules Ant.b and Ant.e
  Executing rules Ant.d and Ant.f
  antenna_strict: 0 marker(s) in /var/cache/cubeb_trk/antenna-1/antenna.lyrdb

It took 14 minutes 16 seconds and 1.97 GB. Run antenna-2, the same script
(as ``make antenna-strict`` runs it) on a copy of the GDS of run signoff-4, took 12 minutes
46 seconds and ended the same way::

  antenna_strict: 0 marker(s) in /var/cache/cubeb_trk/antenna-2/antenna.lyrdb

In both runs all 31 rule categories of the deck
(Ant.a to Ant.i, for every metal and via level) are in the report, with no
marker. Seen on a bad input, a single inverter whose input carries 400 um of
1 um wide Metal1 and no diode, the script exits 1 with markers in Ant.b on
every level from Metal1 up.

================================== ============== ==============
check                              before         after
================================== ============== ==============
router's repair at global route    12 nets        0 nets, 3 diodes
sign-off's check (signoff-3)       --             0 nets, 0 pins
stricter deck, signoff-3 GDS       not run        0 markers
stricter deck, signoff-4 GDS       --             0 markers
================================== ============== ==============

Since the stricter deck finds nothing that the sign-off's check misses, no
ratio over 200 stands and no row is listed in signoff/pending. The stricter
run is not part of ``make signoff`` because of its run time; run
``make antenna-strict`` after any change to the routing.

Not checked: the antenna rules inside the memories, which their GDS holds and
their LEFs summarise. The chip's own wires to the macro's pins are checked at
the chip level with the abstract's antenna figures (integration notes).
