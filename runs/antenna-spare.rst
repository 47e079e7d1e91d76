Stricter antenna deck on release 3.2
====================================

Release 3.2 has two layouts, the spare-cell base ``cubeb_trk_spare`` and ECO 1
on it, ``cubeb_trk_spare-metal1``. Runs antenna-spare and antenna-spare-metal1
ran the kit's antenna deck in its stricter form, which counts a diode only on
the levels where it is already joined, on the final GDS of each layout as
rebuilt at commit 75bf4e3 (base GDS md5 6a88d91b, ECO GDS md5 cc25ef4d), side
by side with 2 threads each::

  taskset -c 11-12 scripts/antenna_strict.sh \
    build/flow/results/ihp-sg13g2/cubeb_trk/spare/6_final.gds \
    cubeb_trk build/antenna-spare 2
  taskset -c 13-14 scripts/antenna_strict.sh \
    build/flow/results/ihp-sg13g2/cubeb_trk/spare_metal1/6_final.gds \
    cubeb_trk build/antenna-spare_metal1 2

The script was not edited while the runs lasted (md5 20c12faf). Both GDS
streams are the flow's merged ones and hold their vias (4,350,730 Via1 and
4,033 TopVia1 polygons in the base).

Result
------

The deck found no marker on either layout, and every rule category ran (Ant.a
to Ant.i, for every metal and via level)::

  antenna_strict: 0 marker(s) in /work/main/build/antenna-spare/antenna.lyrdb
  antenna_strict: 0 marker(s) in /work/main/build/antenna-spare_metal1/antenna.lyrdb

========================= ================== =================== ========================
check                     3.1 (fast-lp-3)    3.2 base            3.2 ECO 1
========================= ================== =================== ========================
polygons read by the deck 57,023,516         57,091,126          57,091,197
stricter deck markers     0                  0                   0
threads                   3                  2                   2
wall time                 13:32              8:14                8:08
peak memory               1.91 GB            1.90 GB             1.92 GB
========================= ================== =================== ========================

The ECO's nine rerouted nets add 71 polygons and no marker. ECO 1 needed none
of its cluster's spare diodes. The wall times are not comparable with 3.1's,
which ran on another machine.

Not checked: the antenna rules inside the memories, and the chip's own wires to
the macro's pins, as for the earlier releases. The script was called directly
and not through ``make antenna-strict``, which reads the 1.0 layout's GDS unless
``ANTENNA_GDS`` is given.

ECO 2
-----

Run antenna-spare-metal2 ran the same script on ECO 2's final GDS as rebuilt
at commit cf08cc0 (GDS md5 55302319, script md5 20c12faf), with 3 threads::

  taskset -c 8-10 scripts/antenna_strict.sh \
    build/flow/results/ihp-sg13g2/cubeb_trk/spare_metal2/6_final.gds \
    cubeb_trk build/antenna-spare_metal2 3

The deck found no marker, with every rule category run (Ant.a to Ant.i), in
5 min 57 s::

  antenna_strict: 0 marker(s) in /work/main/build/antenna-spare_metal2/antenna.lyrdb

