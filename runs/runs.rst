Runs
====

Each run that decided something has a record in this folder. Up to run place-3,
slacks are at the slow corner with 5% derates, the locked uncertainties and
ideal clocks, from ``make timing`` (worst of func, shift and capture), and
overflow is from a global route of the placed design (``make congestion``).
Run cts-1 gives the flow's own figures after the tree, at both corners on
placement wires with the layout constraints. The sign-off runs give sign-off's
worst setup and hold over all modes and corners on extracted wires, and its
count of design rule markers.

====================== ===================== ========= ========= ========= ========== ===== ==============
run                    stage reached         WNS (ns)  TNS (ns)  hold (ns) overflow   DRC   area (um2)
====================== ===================== ========= ========= ========= ========== ===== ==============
stub, pdn-grid         power grid, stopped   --        --        --        --         --    --
synth-lanes L=8        synthesis             +0.26 e   --        --        --         --    1,417,938
synth-lanes L=12       synthesis             +0.20 e   --        --        --         --    1,439,354
place-1, first try     floorplan             --        --        --        --         --    --
place-1                detailed placement    +0.509    0.000     -0.478    0          --    1,546,560
place-2                detailed placement    +0.510    0.000     -0.499    0          --    1,544,966
place-3, chains        detailed placement    +0.510    0.000     -0.482    5 edges    --    1,545,195
cts-1                  clock trees, repair   +0.73     0.000     +0.04     --         --    1,566,837
route-1                GDS                   --        --        --        0          0 r   1,570,461
signoff-1              sign-off of route-1   +0.761    0.000     +0.060    0          3     1,570,461
outline-1              GDS, frozen outline   --        --        --        0          0 r   --
route-2                GDS, frozen outline   --        --        --        0          0 r   1,572,894
signoff-2              sign-off of route-2   +0.726    0.000     +0.050    0          0     1,572,894
eco-1, variant         repair on routes      +0.73     0.000     +0.07     --         0 r   --
signoff-3              make signoff, PASS    +0.726    0.000     +0.050    0          0     1,572,894
bench-1                bench, mutants        --        --        --        --         --    --
bench-2                bench, mutants        --        --        --        --         --    --
ir-1                   power and IR drop     --        --        --        --         --    --
bench-3                bench, mutants        --        --        --        --         --    --
eq-2                   equivalence, bounded  --        --        --        --         --    --
antenna-1              stricter deck         --        --        --        --         0 a   --
crosstalk-1            crosstalk, signoff-3  -0.599 x  --        -0.029 x  --         --    --
views-1                hand-off views        --        --        --        --         --    --
fill-1                 fill, density         --        --        --        --         9 d   --
signoff-4              make signoff, PASS    +0.727    0.000     +0.076    0          0     1,577,414
antenna-2              stricter deck         --        --        --        --         0 a   --
crosstalk-2            crosstalk, signoff-4  +0.252 x  --        +0.074 x  --         --    --
views-2                hand-off views        --        --        --        --         --    --
fill-2                 fill, density         --        --        --        --         9 d   --
release-1              make signoff, release +0.727    0.000     +0.076    0          0     1,577,414
shift-reset            shift reset traced    --        --        --        --         --    --
repair-1, -2           routed repair twice   +0.085 x  --        +0.071 x  --         --    1,577,414
eco1-1 to -3           ECO, stopped          -0.361 x  --        +0.071 x  --         --    --
eco1-4                 ECO, 542 cells        +0.072 x  --        +0.070 x  --         0 r   --
eco1-5                 ECO, 304 cells, kept  +0.066 x  --        +0.071 x  --         0 r   1,581,790
eco1-try1              sign-off, no decks    +0.727    0.000     +0.076    --         --    1,581,790
eco1-6, -7             ECO, nets held        +0.088 x  --        +0.071 x  --         0 r   --
eco1-8, -9             ECO again, same DEF   +0.066 x  --        +0.071 x  --         0 r   1,581,790
eco1-chain             chain check, fault    --        --        --        --         --    --
crosstalk-3            crosstalk, release-1  +0.252 x  --        +0.074 x  --         --    --
crosstalk-4            crosstalk, eco1-5     +0.220 x  --        +0.074 x  --         --    --
views-3                ECO views             --        --        --        --         --    --
eco1-signoff-1         ECO sign-off, PASS    +0.727    0.000     +0.076    0          0     1,581,790
reset-pulse            short resets          --        --        --        --         --    --
reset-width-eco1       reset pins, ECO       --        --        --        --         --    --
release-2              1.0 and ECO, release  +0.727    0.000     +0.076    0          0     1,581,790
release-3              release 1.1           +0.727    0.000     +0.076    0          0     1,581,790
antenna-eco1           stricter deck, ECO    --        --        --        --         0 a   --
fill-eco1              fill, density, ECO    --        --        --        --         9 d   --
compact-t1             placement, trial      -1.123    -7.882    --        16,073     --    --
compact-t2             placement, trial      --        --        --        23,717     --    --
compact-t3             placement, trial      --        --        --        266        --    --
compact-t4a to c       placement, trials     --        --        --        74 to 170  --    --
compact-t5a            global route          +0.106    0.000     --        2 (68)     --    --
compact-t5b, c         placement, trials     -0.197    -0.557    --        4, 8       --    --
compact-t6a to c       placement, trials     -6.375    -263.098  --        95 to      --    --
                                                                           23,698
compact-t7a            routed repair, stops  -0.146 x  -1.31 x   +0.050 x  \(1)       0 r   --
compact-t7b            global route          -0.197    -0.557    --        \(12)      --    --
compact-t7c            routed repair, stops  -0.521 x  -26.54 x  +0.039 x  \(3)       0 r   --
crosstalk-t7a          crosstalk, fault      -0.053 x  --        +0.063 x  --         --    --
compact-1              GDS                   +0.051 x  --        +0.069 x  \(1)       0 r   1,581,832
compact-signoff-1      sign-off, PASS        +0.737    0.000     +0.077    --         0     1,581,832
crosstalk-compact-1    crosstalk, compact-1  +0.158 x  --        +0.074 x  --         --    --
reset-width-compact-1  reset pins, fails     --        --        --        --         --    --
rebuild-check          1.0 rebuilt, same DEF --        --        --        0          0 r   --
compact-2              GDS, release 2.0      +0.051 x  --        +0.066 x  \(0)       0 r   1,583,361
compact-signoff-2      sign-off, PASS        +0.727    0.000     +0.078    --         0     1,583,361
crosstalk-5            crosstalk, eco1-5     +0.220 x  --        +0.074 x  --         --    --
crosstalk-compact-2    crosstalk, compact-2  +0.192 x  --        +0.074 x  --         --    --
reset-width-compact-2  reset pins            --        --        --        --         --    --
views-compact          compact views         --        --        --        --         --    --
antenna-compact        stricter deck, 2.0    --        --        --        --         0 a   --
fill-compact           fill, density, 2.0    --        --        --        --         8 d   --
release-4              release 2.0, 3 levels +0.727    0.000     +0.076    0          0     1,583,361
fast-1                 GDS, release 3.0      +0.054 x  --        +0.050 x  \(0)       --    1,587,202
fast-r                 rebuilt, same DEF     --        --        --        --         --    --
rel20-rebuild          2.0 rebuilt, same DEF +0.192 x  --        +0.074 x  --         --    --
crosstalk-estimate     estimate for G1       --        --        --        --         --    --
fast-t2a               global route, trial   +0.239 g  --        --        \(28)      --    --
fast-t2b               global route, trial   +0.244 g  --        --        \(3)       --    --
fast-t2c               global route, trial   +0.247 g  --        --        \(1)       --    --
fast-t2d               global route, trial   +0.238 g  --        --        \(7)       --    --
fast-t2e               routed repair, stops  -0.523 x  --        --        \(0)       --    --
fast-signoff-1         sign-off, stopped     --        --        --        --         --    --
crosstalk-fast-1       crosstalk, fast-1     +0.212 x  --        +0.060 x  --         --    --
fast-signoff-2         sign-off, PASS        +0.264    0.000     +0.063    --         0     1,587,202
crosstalk-fast-1b      crosstalk, reads, 3.0 +0.212 x  --        +0.060 x  --         --    --
crosstalk-compact-2b   crosstalk, reads, 2.0 --        --        --        --         --    --
reset-width-fast       reset pins, 3.0       --        --        --        --         --    --
views-fast             fast views            --        --        --        --         --    --
views-compact-2b       2.0 views again       --        --        --        --         --    --
antenna-fast           stricter deck, 3.0    --        --        --        --         0 a   --
fill-fast              fill, density, 3.0    --        --        --        --         9 d   --
release-5              release 3.0, 4 levels +0.264    0.000     +0.063    --         0     1,587,202
power-split-1          power split, 3.0      --        --        --        --         --    --
fast-lp-synth-equiv    equivalence, netlist  --        --        --        --         --    --
fast-lp-bench          bench, mutants        --        --        --        --         --    --
fast-lp-1              clock tree, trial     -0.47 t   -113 t    +0.05 t   --         --    --
fast-lp-2              routed repair, stops  -0.044 x  --        --        \(0)       --    --
fast-lp-3              GDS, release 3.1      +0.051 x  --        +0.066 x  \(0)       --    1,592,633
fast-lp-power          power check, 3.1      --        --        --        --         --    --
fast-lp-4              global route, trial   +0.28 t   --        +0.03 t   (2 edges)  --    --
fast-lp-5              routed power recovery +0.051 x  --        +0.066 x  \(0)       --    --
fast-lp-signoff-1      sign-off, PASS        +0.359    0.000     +0.070    --         0     1,592,633
crosstalk-fast-lp-1    crosstalk, fast-lp-3  +0.312 x  --        +0.068 x  --         --    --
reset-width-fast-lp    reset pins, 3.1       --        --        --        --         --    --
views-fast-lp          fast-lp views         --        --        --        --         --    --
views-fast-2           3.0 views again       --        --        --        --         --    --
antenna-fast-lp        stricter deck, 3.1    --        --        --        --         0 a   --
fill-fast-lp           fill, density, 3.1    --        --        --        --         9 d   --
release-6              release 3.1, 5 levels +0.264    0.000     +0.063    --         0     1,592,633
spare-1                routed repair, stops  -0.382 x  --        --        \(0)       --    --
spare-2                routed repair, stops  -0.095 x  --        --        \(0)       --    --
spare-3                GDS, 3.2 base         +0.105 x  --        +0.053 x  \(0)       --    1,608,110
spare-signoff-2        sign-off, PASS        +0.355    0.000     +0.069    --         0     1,608,110
spare-views            views, base           --        --        --        --         --    --
spare-views-compare    views against 3.1     --        --        --        --         --    --
spare-metal1, try 1    ECO, neighbours moved --        --        --        --         --    --
spare-metal1, try 2    ECO, Metal5 changed   --        --        --        --         0 r   --
spare-metal1, try 3    ECO, new net shorted  --        --        --        --         4 r   --
spare-metal1-1         ECO 1, 9 nets, kept   --        --        --        --         0 r   1,608,110
spare-metal1-signoff-1 ECO sign-off, PASS    +0.355    0.000     +0.069    --         0     1,608,110
spare-metal1-crosstalk crosstalk, base, ECO  +0.204 x  --        +0.058 x  --         --    --
spare-metal1-views     views, ECO 1          --        --        --        --         --    --
antenna-spare          stricter deck, base   --        --        --        --         0 a   --
antenna-spare-metal1   stricter deck, ECO 1  --        --        --        --         0 a   --
fill-spare             fill, density, base   --        --        --        --         9 d   --
fill-spare-metal1      fill, density, ECO 1  --        --        --        --         9 d   --
release-7              3.2, map header fails +0.264    0.000     +0.063    --         0     1,608,110
release-8              release 3.2, 7 levels +0.264    0.000     +0.063    --         0     1,608,110
spare-metal2, try 1    ECO, neighbours moved --        --        --        --         --    --
spare-metal2, try 2    ECO, Metal4 changed   --        --        --        --         0 r   --
spare-metal2, try 3    ECO, tie nets shorted --        --        --        --         10 r  --
spare-metal2-1         ECO 2, 34 nets        --        --        --        --         0 r   1,608,110
spare-metal2-signoff-1 ECO sign-off, PASS    +0.355    0.000     +0.069    --         0     1,608,110
spare-metal2-signoff-2 clean clone, PASS     +0.355    0.000     +0.069    --         0     1,608,110
spare-metal2-crosstalk crosstalk, ECO 1, 2   +0.204 x  --        +0.058 x  --         --    --
spare-metal2-views     views, ECO 2          --        --        --        --         --    --
antenna-spare-metal2   stricter deck, ECO 2  --        --        --        --         0 a   --
fill-spare-metal2      fill, density, ECO 2  --        --        --        --         9 d   --
release-9              ECO 2, release bars   +0.264    0.000     +0.063    --         0     1,608,110
spare-par, -metal1-par parasitics check      --        --        --        --         --    --
spare-metal2-par       parasitics check      --        --        --        --         --    --
skew-spare             clock arrivals, 3     --        --        --        --         --    --
crosstalk-bad-1        net9903 dropped       --        --        --        --         --    --
proofs-spare-metal2-1  16 proofs, ECO 2      --        --        --        --         --    --
eco-ci-1               ECO CI step, clone    --        --        --        --         --    --
====================== ===================== ========= ========= ========= ========== ===== ==============

Slacks marked e are synthesis estimates of the layout, and slacks marked x
are the router's timing with crosstalk counted. Slacks marked t are the flow's
own after the tree and its repair, on placement wires, and slacks marked g are
the flow's own at its global route after the tree. Neither counts crosstalk.
For the compact trials the slack is that of ``make timing`` on the placed
design. An overflow in brackets is that of the flow's global route after the
tree, against the reduced capacities. DRC counts marked r are the router's
own, which does not see the memories' drawn metal, counts marked a are markers
of the stricter antenna deck, and the counts marked d are the number of density
rules still failing after the kit's fill on a copy. Areas include the eight
SRAMs (956,869 um2) and leave fill out, and those of release 3.2's two layouts
include their 981 spare cells. A release run gives the worst slacks over its
configurations and the area of its newest layout. The records of release 3.2
name no run for its crosstalk and views, so those rows carry the make target.
The rows spare-metal1, try 1 to 3 are the routing methods that ECO 1 tried
before the one that was kept.

Records:

* ``synth-lanes.rst``: lane count from the first synthesis (L = 12).
* ``pdn-grid.rst``: a grid that left rails unconnected, and the Metal4 straps that fixed it.
* ``scan-exceptions.rst``: the scan swap dropped the crossing constraints.
* ``place-1.rst``: the first full-size placement, its worst paths, congestion and picture.
* ``crossing-hold.rst``: crossing waivers that reached inside one clock.
* ``floorplan-check.rst``: the floorplan check failing on a turned memory.
* ``equivalence.rst``: the equivalence job, a bad netlist failing it, and the bound that makes it fail in 4 minutes (run eq-2).
* ``flow-check.rst``: the flow check failing on a constraint that names nothing.
* ``place-3.rst``: placement with the scan chains stitched, the chain check and the picture.
* ``cts-1.rst``: the clock trees with the memories clocked early, their arrivals and the repair after them.
* ``route-1.rst``: global routing without overflow, detailed routing and the chain check on inverter pairs.
* ``signoff-1.rst``: the first whole sign-off, its failures and the plan for each.
* ``outline-1.rst``: the outline sized at RTL freeze.
* ``route-2.rst``: the flow on the frozen outline, the memory row against M1.e, and the pictures.
* ``signoff-2.rst``: the whole sign-off of the frozen outline.
* ``eco-1.rst``: the repair stage on the routed design, tried on a copy.
* ``signoff-3.rst``: ``make signoff`` from a rebuild, signed off.
* ``signoff.csv``: the sign-off's figures of each configuration, written by ``signoff run --record``.
* ``mutants-1.rst``: runs bench-1 and bench-2, coverage and mutants before and after the host-reset sweep.
* ``ir-1.rst``: the static drop with the supply fed where the chip's straps would cross.
* ``freeze.rst``: the RTL freeze and the outline it sized.
* ``mutants-2.rst``: run bench-3, the ready probes that catch the reset synchroniser's first-stage mutant, and the three survivors that no input reaches.
* ``antenna-1.rst``: what the antenna repair and check read at the memory pins, and the stricter antenna deck on the final GDS (runs antenna-1 and antenna-2).
* ``crosstalk-1.rst``: the crosstalk share of slack, the paths it took negative, and the routed repair with crosstalk counted that fixed them (runs crosstalk-1 and crosstalk-2).
* ``views-1.rst``: the views at the sign-off's corners for every mode, their port timing against the flat block and the chip read (runs views-1 and views-2).
* ``fill-1.rst``: the kit's fill and density rules on a copy of the final GDS (runs fill-1 and fill-2).
* ``signoff-4.rst``: ``make signoff`` in the frozen outline, with the worst paths, the clock trees and what would grow the margin.
* ``release-1.rst``: release 1.0, ``make signoff`` with ``--release`` from a clean checkout, signed off.
* ``shift-reset.rst``: the shift-mode reset path that lost 0.62 ns in the routed repair, whose cure buffered the net into the reset synchroniser's clears.
* ``route-repair.rst``: the routed repair in a stage of its own, run twice with the DEF of release-1 both times (runs repair-1, repair-2).
* ``eco1.rst``: the power-sum ECO of release 1.1 on the released layout, its frozen figures and goals, timing, power and drop before and after, chain lengths, crosstalk, views, and what failed on the way (runs repair-1 to eco1-signoff-1).
* ``reset-pulse.rst``: core and host resets shorter than a clock cycle on the released netlist, the first synchroniser stage that only the mutant build left set, and the shortest reset the block accepts.
* ``release-11.rst``: release 1.1, ``make signoff`` with ``--release`` on both configurations from clean checkouts (runs release-2 and release-3).
* ``antenna-eco1.rst``: the stricter antenna deck on the GDS of release 1.1, and the relative output folder that stopped its first try (run antenna-eco1).
* ``fill-eco1.rst``: the kit's fill and density rules on a copy of the GDS of release 1.1, against those of 1.0 (run fill-eco1).
* ``compact-floorplan.rst``: the floorplan trials of the compact derivative at placement and global route, the partial blockages that failed, the read registers and the reset trees (runs compact-t1 to compact-2).
* ``compact.rst``: the sign-off of the compact derivative, its crosstalk, reset pins, checks and views, and the table against release 1.1 (runs compact-signoff-1, compact-signoff-2, crosstalk-t7a, crosstalk-5, crosstalk-compact-1 and -2, reset-width-compact-1 and -2, views-compact, rebuild-check).
* ``antenna-compact.rst``: the stricter antenna deck on the final GDS of release 2.0 (run antenna-compact).
* ``fill-compact.rst``: the kit's fill and density rules on a copy of the final GDS of release 2.0 (run fill-compact).
* ``release-20.rst``: release 2.0, ``make signoff`` with ``--release`` on the three configurations from a clean checkout (run release-4).
* ``crosstalk-estimate.rst``: the crosstalk estimate of review item G1 for the speed grade, from release 2.0's report rebuilt byte for byte (run rel20-rebuild), net by net, with Metal4/Metal5 promotion and double spacing.
* ``fast-trials.rst``: the speed grade's synthesis against 2.0's, its twiddle stages, and the trials fast-1 to fast-t2e at placement and global route, with the net rules that overflowed (runs fast-1, fast-r, fast-t2a to fast-t2e).
* ``fast.rst``: the sign-off of the speed grade, its crosstalk beside 2.0's with every 512x64 read, the squarers and ``cack_rdata`` named, its checks, reset widths and views, and the table against release 2.0 (runs fast-signoff-1, fast-signoff-2, crosstalk-fast-1, crosstalk-fast-1b, crosstalk-compact-2b, reset-width-fast, views-fast, views-compact-2b).
* ``antenna-fast.rst``: the stricter antenna deck on the final GDS of release 3.0 (run antenna-fast).
* ``fill-fast.rst``: the kit's fill and density rules on a copy of the final GDS of release 3.0 (run fill-fast).
* ``release-30.rst``: release 3.0, ``make signoff`` with ``--release`` on the four configurations from a clean checkout (run release-5).
* ``power-split.rst``: release 3.0's power split by group, unit and clock gate from the sign-off's per-instance table, the groups to gate with their enable duty, and where the plan's split was wrong (run power-split-1).
* ``fast-lp-trials.rst``: the low-power speed grade's netlist, its equivalence and gated proof, the trials fast-lp-1 to fast-lp-5 with the power estimate at placement, after the tree and at global route, its calibration, and the gating checks placed and routed (runs fast-lp-synth-equiv, fast-lp-bench, fast-lp-1 to fast-lp-5).
* ``fast-lp.rst``: the sign-off of the low-power speed grade, its power by group and unit beside 3.0's, crosstalk, checks, reset widths and views, and the table against release 3.0 (runs fast-lp-signoff-1, fast-lp-power, crosstalk-fast-lp-1, reset-width-fast-lp, views-fast-lp, views-fast-2).
* ``antenna-fast-lp.rst``: the stricter antenna deck on the final GDS of release 3.1 (run antenna-fast-lp).
* ``fill-fast-lp.rst``: the kit's fill and density rules on a copy of the final GDS of release 3.1 (run fill-fast-lp).
* ``release-31.rst``: release 3.1, ``make signoff`` with ``--release`` on the five configurations from a clean checkout (run release-6).
* ``spare-trials.rst``: the trials of the spare-cell base at global route and in the routed repair, the two settings of 3.1 that the base's file did not restate, and how far the design cells lie from a cluster (runs spare-1 to spare-3).
* ``spare.rst``: the sign-off of the spare-cell base beside 3.1, its checks, crosstalk and views, and its models against 3.1's (run spare-signoff-2).
* ``spare-metal1.rst``: ECO 1 on the spare-cell base, the four routing methods tried, the masks that it changes, its sign-off, the bench patch failing on the base, and the timing through the moved pins with crosstalk (runs spare-metal1-1 and spare-metal1-signoff-1).
* ``antenna-spare.rst``: the stricter antenna deck on the final GDS of both layouts of release 3.2 and of ECO 2 (runs antenna-spare, antenna-spare-metal1 and antenna-spare-metal2).
* ``fill-spare.rst``: the kit's fill and density rules on copies of the final GDS of both layouts of release 3.2 and of ECO 2 (runs fill-spare, fill-spare-metal1 and fill-spare-metal2).
* ``release-32.rst``: release 3.2, ``make signoff`` with ``--release`` on the seven configurations from a clean checkout, its first run that failed on the spare map's header, and the table against release 3.1 (runs release-7 and release-8).
* ``spare-metal2.rst``: ECO 2 on ECO 1, which takes the registers in front of the code SRAMs' write inputs and of the hold registers off the resets, the routing methods tried, its masks, its sign-off, the reset clear check failing on ECO 1, the timing through the changed reset nets, the crosstalk timing's annotation check failing on a net without parasitics, and the clock arrivals of the three 3.2 layouts (runs spare-metal2-1, spare-metal2-signoff-1, spare-metal2-crosstalk, spare-metal2-views, crosstalk-bad-1 and skew-spare, on the extractions of runs spare-par, spare-metal1-par and spare-metal2-par).
* ``release-32-eco2.rst``: ``make signoff`` with ``--release`` on all eight configurations from a clean checkout, ECO 2 among them (run release-9).
