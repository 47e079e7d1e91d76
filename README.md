# Cubeb-TRK

Cubeb-TRK is the batch block tracker of an indoor positioning chip. It stores a
captured 4 ms block of 8,192 four-bit I/Q samples and correlates it against one
satellite's 4,092-chip pilot code over 48 delay hypotheses at 1/8 chip, up to
8 Doppler-rate hypotheses and 32 Doppler bins, with 12 correlator lanes and a
32-point pipelined FFT. It then refines code phase, Doppler and rate by
parabolic interpolation around the power peak. The block is one flat hard
macro, `cubeb_trk`, on IHP SG13G2 at 122.76 MHz, with about 29,000 cells and
eight SRAMs.

<img src="runs/routed.png" width="480" alt="Routed layout of cubeb_trk, release 1.0">

The routed layout of release 1.0 (run signoff-4, `make routed-picture`).

## Targets and results

Release 1.0 is commit 0200168. `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of that commit (run release-1) rebuilds its layout, the same DEF
as that of run signoff-4 (commit 64d2155), and gives **SIGNOFF PASS** from the
sign-off command with nothing open. The project's
own checks in that target pass too: the floorplan and chain checks on the final
layout, the four-state reset run, the scan shift simulation through all eight
chains, and the throughput figure. `signoff/pending` holds one row, under the
project's own key `fill_density` (the density rules after the kit's fill, below),
which the sign-off command does not judge; `tb/pending` does not exist. The RTL is frozen at commit d95dad3 (runs/freeze.rst), and the outline
sized from it is a goal of the locked limits. The figures below are those of
run signoff-4 (`make signoff SIGNOFF_ARGS=--record`, commit 64d2155), which the release run
reproduced exactly. The release run leaves out the kit's
extra DRC rules, as the sign-off command does for a release of over 10,000
cells; run signoff-4 ran them on the same layout and passed. The release note is [doc/release.rst](doc/release.rst).

| target (requirements) | measured | run |
|---|---|---|
| core clock 122.76 MHz (8.146 ns), setup at slow 1.08 V 125 C with 5% OCV, every mode | worst setup slack +0.727 ns (func, capture), +2.556 ns (shift) | signoff-4 |
| hold at slow and fast, every mode, 50 ps uncertainty | worst hold slack +0.076 ns (fast corner) | signoff-4 |
| setup uncertainty 3% of each period | 0.245 ns core, 0.6 ns host, 1.2 ns shift, in every mode's constraints | signoff-4 (sdc check) |
| port budgets: `smp_` 5.3 ns, `reg_` 8 ns, `irq_` 3.7 ns outside | met; port registers within 0.106 ns of the mean clock arrival | signoff-4 |
| outline fixed at RTL freeze, die at most 2,942,268 um2 | die 2,021.76 x 1,455.30 um = 2,942,267 um2, core 2,001.60 x 1,432.62 um; 55.0% utilisation after the tree and repair | outline-1, signoff-4 (goal) |
| routing on Metal1 to TopMetal1, TopMetal2 left to the chip | no wire on TopMetal2; DRC (kit deck) and LVS clean, no antenna violation, stricter antenna deck clean | signoff-4, antenna-2 |
| static IR drop 3% per rail | 0.13% on VDD, 0.09% on VSS at 20.9 mW, fed where chip straps 300 um apart would cross | signoff-4, ir-1 |
| sustained workload: P passes within P x 8,192 + 1,500 cycles | 262,711 cycles for 32 passes, 567 over P x 8,192 | signoff-4 (goal), bench `test=workload` |
| random stalls leave every result bit-exact | bit-exact at stall densities 30, 128, 240 and 250 of 256 | bench `test=stall`, `test=overrun` |
| results bit-exact against the model | every case file, results and surface probes | bench, tests/ |
| about 32,000 cells | 28,642 synthesized at L = 12; the plan's size is corrected to this count, and nothing was added | signoff-4, synth-lanes |
| testbench coverage 90% of lines and branches | 99.5% of lines, 98.0% of branches | signoff-4 (bench-3) |
| mutants: 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | signoff-4 (bench-3) |
| hand-off views at both corners, every mode | LEF and six models committed in `views/`, equal to the rebuilt ones; models within 0.115 ns of the flat block | signoff-4 (rebuilt), views-2 |

Beyond the sign-off command:

* Crosstalk is not in the sign-off's timing. The router's crosstalk analysis
  had found setup at -0.60 ns and hold at -0.03 ns on the layout of signoff-3,
  so the flow now repairs the routed design with crosstalk counted. On the
  released layout the worst slacks with crosstalk are +0.25 ns (setup) and
  +0.074 ns (hold) (runs crosstalk-1, crosstalk-2).
* The kit's antenna deck in its stricter form finds no marker on the final GDS
  (antenna-2). The memories' abstracts give gate areas on every input, which
  the router's repair and the sign-off's check both read (antenna-1).
* The equivalence step is bounded: a bad netlist fails in 232 s, a good one
  passes in 11 to 18 s (eq-2).

Open, and left to the chip or not checked:

* Density: after the kit's filler on a copy, Activ (31.9%) and Metal1 to
  Metal5 (27 to 32%) stay under the kit's 35% global minimum, and Metal1 to
  Metal3 have windows under 25% (fill-1, and fill-2 on the released layout).
  The macro is delivered without fill;
  the integration notes say where the chip's fill may enter.
* The sign-off command does not check the inside of the memories. Power and IR
  drop rest on the memories' Liberty views, which give them little internal
  power, so those two figures are estimates.
* The update figure counts from the `START` request, so it bounds the update
  from above by the few cycles of the register crossing.
* Three mutants of the draw survive, none reachable from the ports
  (tb/README.rst, run bench-3).
* Noise glitches, crosstalk on the clock trees, coupling to the chip's wires
  above the macro and the timing effect of fill were not analysed.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: sizes, arithmetic, stall, capture, memories, clocks, floorplan, timing budget |
| [doc/interface.rst](doc/interface.rst) | ports, registers, colliding requests and resets |
| [doc/integration.rst](doc/integration.rst) | hand-off views, outline, pins, clocks, port budgets, grid, fill, antennas, crosstalk and test for chip integration |
| [doc/release.rst](doc/release.rst) | release 1.0: what it contains, its commit and what stands open |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan: failing cases, fixes and the tests that cover them |
| [tb/README.rst](tb/README.rst) | the testbench runs and what each checks |
| [runs/runs.rst](runs/runs.rst) | every run that decided something, with its record |
| [tools/README.rst](tools/README.rst) | the tools that run each step, and their versions |

## Building and testing

The project needs the machine's tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Yosys, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds
every output and is not committed.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
checks, the model's self-test and the unit tests, the flow through global
placement with its checks, equivalence of that netlist with the RTL, the
sign-off command's early check on the placed design, and the four-state reset
run.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `route-repair`, `finish` | one stage of the layout flow, each saving its database; `route-repair` repairs the routed design with crosstalk counted and writes 5_4_route_repair.odb, which `finish` reads |
| `make timing`, `skew`, `congestion` | slack in every mode, clock arrivals, global-route congestion |
| `make views` | the hand-off views in `build/views/` (GDS, LEF, a Liberty model and an SDC for each mode at slow and fast, netlist, SPEF) |
| `make views-check` | the views read into a chip top, and the models' port timing against the flat block on the sign-off's parasitics |
| `make signoff` | the whole flow from a clean checkout to GDS and the views, then `signoff run` in full and the project's own checks; `SIGNOFF_ARGS=--record` or `--release` passes on |
| `make antenna-strict`, `fill-check`, `crosstalk` | the stricter antenna deck on the final GDS, the kit's fill and density rules on a copy of it, the router's crosstalk share of slack |
| `make scan-shift`, `fourstate`, `floorplan-check`, `chain-check` | the scan shift simulation, the four-state reset run, the floorplan and chain checks |
| `make equivalence`, `early`, `unit`, `bench` | the layout netlist against the RTL (bounded at 240 s of proof), the early sign-off check, the unit tests, the sign-off testbench checks |
