Stricter antenna deck on the speed grade
========================================

Release 3.0 lays out the netlist synthesised for 7.636 ns in the compact
outline (run fast-1, DEF md5 9d5caf7b, GDS md5 a2a5a973). Run antenna-fast ran
the kit's antenna deck in its stricter form, which counts a diode only on the
levels where it is already joined, on the final GDS of that layout, with 3
threads on three cores::

  taskset -c 0-2 scripts/antenna_strict.sh \
    build/flow/results/ihp-sg13g2/cubeb_trk/fast/6_final.gds \
    cubeb_trk build/antenna-fast 3

The script in the tree was not edited while the run lasted (md5 of
``scripts/antenna_strict.sh`` before and after: 20c12faf). The GDS is the
flow's merged stream and holds its vias (the deck read 4,347,721 Via1 and 3,889
TopVia1 polygons), and its checksum was the same after the run.

Result
------

The deck found no marker, and every rule category ran (Ant.a to Ant.i, for
every metal and via level)::

  Total no. of polygons in the design is 56988450
  Executing rules Ant.b and Ant.e
  Executing rules Ant.d and Ant.f
  antenna_strict: 0 marker(s) in /work/main/build/antenna-fast/antenna.lyrdb

The script exited 0 after 14 minutes 13 seconds; the deck's own log gives a
peak of 1.94 GB. The sign-off's antenna check passed on the same DEF in run
fast-signoff-2.

========================= =================== ================
check                     2.0 (compact-2)     3.0 (fast-1)
========================= =================== ================
polygons read by the deck 56,943,387          56,988,450
stricter deck markers     0 (antenna-compact) 0 (antenna-fast)
threads                   3                   3
wall time                 16:18               14:13
peak memory               1.85 GB             1.94 GB
========================= =================== ================

Not checked: the antenna rules inside the memories, and the chip's own wires to
the macro's pins, as for 1.0 and 2.0. The script was called directly and not
through ``make antenna-strict``, which reads the 1.0 layout's GDS unless
``ANTENNA_GDS`` is given.
