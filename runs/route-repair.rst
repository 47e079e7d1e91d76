Routed repair in a stage of its own
===================================

Up to release 1.0 the routed repair (then ``make eco``) copied the router's
``5_route.odb`` aside and rewrote it in place, so a second call repaired an
already repaired design and the router's own database was lost. The repair is
now ``make route-repair`` (``flow/route_repair.tcl``). It reads
``5_route.odb`` and writes ``5_4_route_repair.odb`` and its SDC, and
``make finish`` copies these into the places of the flow's fill step
(``6_1_fill.odb``, ``6_1_fill.sdc``, ``6_final.sdc``) before the finishing
stage writes the final database, DEF, netlist and GDS. The name sets it apart
from the functional ECO of release 1.1 (``make eco1``, ``runs/eco1.rst``).

Runs repair-1 and repair-2 took the router's database of the release build
(kept from release 1.0 as ``5_route_before_eco.odb``) as ``5_route.odb`` and
ran ``make route-repair finish`` twice in a row. Both logs read::

  route repair before repair: worst setup -0.749 ns, worst hold -0.122 ns
  route repair after round 1: worst setup 0.085 ns, worst hold 0.071 ns

====================== ================================== ===============
file                   md5                                equal to
====================== ================================== ===============
6_final.def, repair-1  a1ad548033f281a3b855bad371ad4d92   release-1
6_final.def, repair-2  a1ad548033f281a3b855bad371ad4d92   release-1
6_final.v, repair-2    6e0897497b3d9ed1d897a56f462312ea   release-1
====================== ================================== ===============

The GDS of repair-2 has the same 4,842,961 records as release-1's. Only the
library and cell header records differ, which hold the dates of writing, and
every other record is equal byte for byte. The slacks above are the repair's
own, on its extraction with crosstalk counted.
