Stricter antenna deck on the compact layout
===========================================

Release 2.0 lays out the function of release 1.1 again in a die of 1,758.24 x
1,254.96 um (run compact-2, DEF md5 e23a7f87). Run antenna-compact ran the
kit's antenna deck in its stricter form, which counts a diode only on the
levels where it is already joined, on the final GDS of that layout.
``scripts/antenna_strict.sh`` read the GDS in place with 3 threads on three
cores::

  taskset -c 12-14 scripts/antenna_strict.sh \
    build/flow/results/ihp-sg13g2/cubeb_trk/compact/6_final.gds \
    cubeb_trk build/antenna-compact 3

The script makes both paths absolute before it calls KLayout, so the relative
output folder is safe. The GDS is the flow's merged stream and holds its vias
(the deck read 4,346,062 Via1 and 3,802 TopVia1 polygons). It has the same
checksum before and after the run (md5 c90ee67e).

Result
------

The deck found no marker, and all 31 rule categories (Ant.a to Ant.i, for
every metal and via level) are in the report::

  Total no. of polygons in the design is 56943387
  Executing rules Ant.b and Ant.e
  Executing rules Ant.d and Ant.f
  antenna_strict: 0 marker(s) in /work/main/build/antenna-compact/antenna.lyrdb

The script exited 0 after 16 minutes 18 seconds with a peak of 1.85 GB. The
deck writes markers only, so with no marker in either release there is no
worst ratio or net to compare. The sign-off's own antenna check passed on the
same DEF in run compact-signoff-2 (``0 nets break an antenna rule``).

=============================== ================== ==================
check                           1.0 (release-1)    2.0 (compact-2)
=============================== ================== ==================
polygons read by the deck       58,279,550         56,943,387
stricter deck markers           0 (antenna-2)      0 (antenna-compact)
rule categories in the report   31                 31
sign-off's antenna check        pass (signoff-4)   pass (compact-signoff-2)
threads                         4                  3
wall time                       12:46              16:18
peak memory                     2.11 GB            1.85 GB
=============================== ================== ==================

The peak memory of run antenna-2 is the highest value in the deck's own log,
since that run was not timed with ``/usr/bin/time``.

What failed on the way
----------------------

The first try was started with the script as it stood before it made its paths
absolute, and the file was replaced by the current version while KLayout ran.
Bash reads a script as it executes it, so after the first KLayout pass ended
(about 17 minutes in) it went on at its old byte offset in the new file,
printed ``line 32: -f: command not found`` and started KLayout a second time
with the relative paths. That pass was stopped. No report of the first pass
was found on the disk, and the second pass had overwritten its log, so its
error message is lost. The relative report path is the likely cause, as in the
first try on release 1.1. The try counts as a failure and not as a pass.

The run above used a copy of the script with the same checksum as the
committed one (md5 20c12faf), so that an edit of the file in the tree could
not change a run in progress.

Not checked: the antenna rules inside the memories, and the chip's own wires to
the macro's pins, as for 1.0. The script was called directly and not through
``make antenna-strict``. The stricter deck was not run again on the 1.0 GDS,
whose figures come from run antenna-2.
