# Cubeb-TRK

Cubeb-TRK is the batch block tracker of an indoor positioning chip. It stores a
captured 4 ms block of 8,192 four-bit I/Q samples and correlates it against one
satellite's 4,092-chip pilot code over 48 delay hypotheses at 1/8 chip, up to
8 Doppler-rate hypotheses and 32 Doppler bins, with 12 correlator lanes and a
32-point pipelined FFT. It then refines code phase, Doppler and rate by
parabolic interpolation around the power peak. The block is one flat hard
macro, `cubeb_trk`, on IHP SG13G2 at 122.76 MHz, with about 29,000 cells and
eight SRAMs.

<img src="runs/routed.png" width="480" alt="Routed layout of cubeb_trk">

## Targets and results

The layout of commit e977b56, rebuilt from a clean flow by `make signoff` (run
signoff-3), gives **SIGNOFF PASS** from the sign-off command, and the project's
own checks in that target pass too: the floorplan and chain checks on the final
layout, the four-state reset run, the scan shift simulation through all eight
chains, and the throughput figure. Later commits add only records and
documents. `signoff/pending` and `tb/pending` hold no row. The RTL is frozen at
commit d95dad3 (runs/freeze.rst); the outline was sized from it. The layout
figures below are those of run signoff-2, which signoff-3 reproduced within the
record check's 2%.

| target (requirements) | measured | run |
|---|---|---|
| core clock 122.76 MHz (8.146 ns), setup at slow 1.08 V 125 C with 5% OCV, every mode | worst setup slack +0.726 ns (func, capture), +3.176 ns (shift) | signoff-2 |
| hold at slow and fast, every mode, 50 ps uncertainty | worst hold slack +0.050 ns (fast corner) | signoff-2 |
| setup uncertainty 3% of each period | 0.245 ns core, 0.6 ns host, 1.2 ns shift, in every mode's constraints | signoff-2 (sdc check) |
| port budgets: `smp_` 5.3 ns, `reg_` 8 ns, `irq_` 3.7 ns outside | met; port registers within 0.107 ns of the mean clock arrival | signoff-2 |
| outline 1.4:1, 53% starting utilisation, fixed at RTL freeze | core 2,001.60 x 1,432.62 um (52.9% from the frozen RTL with scan flops), die 2,021.76 x 1,455.30 um; 54.9% after the tree and repair | outline-1, signoff-2 |
| routing on Metal1 to TopMetal1, TopMetal2 left to the chip | no wire on TopMetal2; DRC (kit deck) and LVS clean, no antenna violation | signoff-2 |
| static IR drop 3% per rail | 0.13% on VDD, 0.09% on VSS at 20.9 mW, fed where chip straps 300 um apart would cross | ir-1 |
| sustained workload: P passes within P x 8,192 + 1,500 cycles | 262,711 cycles for 32 passes, 567 over P x 8,192 | signoff-2 (goal), bench `test=workload` |
| random stalls leave every result bit-exact | bit-exact at stall densities 30, 128, 240 and 250 of 256 | bench `test=stall`, `test=overrun` |
| results bit-exact against the model | every case file, results and surface probes | bench, tests/ |
| about 32,000 cells | 28,642 synthesized at L = 12 (27,481 at L = 8) | signoff-2, synth-lanes |
| testbench coverage 90% of lines and branches | 99.5% of lines, 98.0% of branches | bench-2 |
| mutants: 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 | bench-2 |

The sign-off command leaves the density rules and the inside of the memories
unchecked. The antenna rule at the memories' pins is checked: their abstracts
give gate areas, which the router's repair and the sign-off's check both read,
and the kit's stricter antenna deck finds no marker (run antenna-1). Power and IR drop rest on the memories' Liberty views, which give
them little internal power, so those two figures are estimates. The update
figure counts from the `START` request, so it bounds the update from above by
the few cycles of the register crossing. Four mutants of the draw survive, none
reachable from the ports (tb/README.rst). The cell count is 10% below the
32,000 estimate, and nothing was added to reach it.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: sizes, arithmetic, stall, capture, memories, clocks, floorplan, timing budget |
| [doc/interface.rst](doc/interface.rst) | ports, registers, colliding requests and resets |
| [doc/integration.rst](doc/integration.rst) | hand-off views, outline, pins, grid, clocks and test for chip integration |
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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | one stage of the layout flow, each saving its database |
| `make timing`, `skew`, `congestion` | slack in every mode, clock arrivals, global-route congestion |
| `make views` | the hand-off views in `build/views/` (GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC) |
| `make signoff` | the whole flow from a clean checkout to GDS, then `signoff run` in full and the project's own checks |
| `make scan-shift`, `fourstate`, `floorplan-check`, `chain-check` | the scan shift simulation, the four-state reset run, the floorplan and chain checks |
| `make equivalence`, `early`, `unit`, `bench` | the layout netlist against the RTL, the early sign-off check, the unit tests, the sign-off testbench checks |
