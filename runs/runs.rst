Runs
====

Each run that decided something has a record in this folder. Slacks are at the
slow corner with 5% derates, the locked uncertainties and ideal clocks, from
``make timing`` (worst of func, shift and capture). Overflow is from a global
route of the placed design (``make congestion``). No run is routed yet, so no
DRC count exists.

================== ===================== ========= ========= ========= ========== ===== ==============
run                stage reached         WNS (ns)  TNS (ns)  hold (ns) overflow   DRC   area (um2)
================== ===================== ========= ========= ========= ========== ===== ==============
stub, pdn-grid     power grid, stopped   --        --        --        --         --    --
synth-lanes L=8    synthesis             +0.26 e   --        --        --         --    1,417,938
synth-lanes L=12   synthesis             +0.20 e   --        --        --         --    1,439,354
place-1, first try floorplan             --        --        --        --         --    --
place-1            detailed placement    +0.509    0.000     -0.478    0          --    1,546,560
place-2            detailed placement    +0.510    0.000     -0.499    0          --    1,544,966
place-3, chains    detailed placement    +0.510    0.000     -0.482    5 edges    --    1,545,195
================== ===================== ========= ========= ========= ========== ===== ==============

Slacks marked e are synthesis estimates of the layout. Areas include the eight
SRAMs (956,869 um2).

Records:

* ``synth-lanes.rst``: lane count from the first synthesis (L = 12).
* ``pdn-grid.rst``: a grid that left rails unconnected, and the Metal4 straps that fixed it.
* ``scan-exceptions.rst``: the scan swap dropped the crossing constraints.
* ``place-1.rst``: the first full-size placement, its worst paths, congestion and picture.
* ``crossing-hold.rst``: crossing waivers that reached inside one clock.
* ``floorplan-check.rst``: the floorplan check failing on a turned memory.
* ``eqcheck.rst``: the equivalence job, and a bad netlist failing it.
* ``flow-check.rst``: the flow check failing on a constraint that names nothing.
* ``place-3.rst``: placement with the scan chains stitched, the chain check and the picture.
