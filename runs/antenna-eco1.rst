Stricter antenna deck on the ECO layout
=======================================

Release 1.1 adds 304 cells to the layout of 1.0 and routes 540 nets again
(run eco1-5, DEF md5 640e69c1). Run antenna-eco1 ran the kit's antenna deck in
its stricter form, which counts a diode only on the levels where it is already
joined, on the final GDS of that layout. ``scripts/antenna_strict.sh`` read the
GDS in place with 4 threads on four cores::

  taskset -c 8-11 scripts/antenna_strict.sh \
    /work/main/build/flow/results/ihp-sg13g2/cubeb_trk/eco1/6_final.gds \
    cubeb_trk /work/main/build/antenna-eco1 4

The GDS has the same checksum before and after the run (md5 f195b550).

Result
------

The deck found no marker, and all 31 rule categories (Ant.a to Ant.i, for
every metal and via level) are in the report::

  Total no. of polygons in the design is 58310698
  Executing rules Ant.b and Ant.e
  Executing rules Ant.d and Ant.f
  antenna_strict: 0 marker(s) in /work/main/build/antenna-eco1/antenna.lyrdb

The script exited 0 after 17 minutes 20 seconds with a peak of 2.04 GB. The
deck writes markers only, so with no marker in either release there is no
worst ratio or net to compare. The sign-off's own antenna check also passed on
this layout in run eco1-signoff-1 (``0 nets break an antenna rule``).

=============================== ================== ==================
check                           1.0 (release-1)    1.1 (eco1-5)
=============================== ================== ==================
polygons read by the deck       58,279,550         58,310,698
stricter deck markers           0 (antenna-2)      0 (antenna-eco1)
rule categories in the report   31                 31
sign-off's antenna check        pass (signoff-4)   pass (eco1-signoff-1)
wall time                       12:46              17:20
=============================== ================== ==================

What failed on the way
----------------------

The first try gave the output folder as a relative path
(``build/antenna-eco1``). KLayout resolves a relative report path against the
folder of the input GDS, so after 12:03 of checking it could not save the
report::

  ERROR: RuntimeError: Unable to open file: /var/cache/cubeb_trk/build/flow/results/ihp-sg13g2/cubeb_trk/eco1//build/antenna-eco1/antenna.lyrdb (errno=2)
  antenna_strict: no report written

The script exited 2, which counts as a failure and not as a pass. The run was
repeated with absolute paths and gave the result above. The log of the first
try is kept as ``build/antenna-eco1/antenna-relative-path.log``.

The same happens on the bad input of the 1.0 check (a single inverter whose
input carries 400 um of Metal1 and no diode). With a relative output folder the
script exits 2, and with an absolute one it exits 1 with 14 markers.
``make antenna-strict`` passes the relative folder ``build/antenna``, so it can
be expected to fail in the same way until the script makes the folder absolute
before it calls KLayout. The make target itself was not run.

Not checked: the antenna rules inside the memories, and the chip's own wires to
the macro's pins, as for 1.0. The stricter deck was not run again on the 1.0
GDS, whose figures come from run antenna-2.
