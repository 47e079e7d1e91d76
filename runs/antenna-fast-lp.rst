Stricter antenna deck on the low-power speed grade
==================================================

Release 3.1 is the layout of trial fast-lp-3 (DEF md5 ee0a9588, GDS md5
9cc24f43). Run antenna-fast-lp ran the kit's antenna deck in its stricter form,
which counts a diode only on the levels where it is already joined, on the
final GDS of that layout, with 3 threads on three cores::

  taskset -c 8-10 scripts/antenna_strict.sh \
    build/flow/results/ihp-sg13g2/cubeb_trk/fast_lp/6_final.gds \
    cubeb_trk build/antenna-fast-lp 3

The script in the tree was not edited while the run lasted (md5 of
``scripts/antenna_strict.sh``: 20c12faf). The GDS is the flow's merged stream
and holds its vias (the deck read 4,348,663 Via1 and 4,002 TopVia1 polygons).

Result
------

The deck found no marker, and every rule category ran (Ant.a to Ant.i, for
every metal and via level)::

  Total no. of polygons in the design is 57023516
  Executing rules Ant.b and Ant.e
  Executing rules Ant.d and Ant.f
  antenna_strict: 0 marker(s) in /work/main/build/antenna-fast-lp/antenna.lyrdb

The script exited 0 after 13 minutes 32 seconds; the deck's own log gives a
peak of 1.91 GB. The sign-off's antenna check passed on the same DEF in run
fast-lp-signoff-1.

========================= =================== ===================
check                     3.0 (fast-1)        3.1 (fast-lp-3)
========================= =================== ===================
polygons read by the deck 56,988,450          57,023,516
stricter deck markers     0 (antenna-fast)    0 (antenna-fast-lp)
threads                   3                   3
wall time                 14:13               13:32
peak memory               1.94 GB             1.91 GB
========================= =================== ===================

Not checked: the antenna rules inside the memories, and the chip's own wires to
the macro's pins, as for the earlier releases. The script was called directly
and not through ``make antenna-strict``, which reads the 1.0 layout's GDS unless
``ANTENNA_GDS`` is given.
