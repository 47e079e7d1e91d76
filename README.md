# Cubeb-TRK

Cubeb-TRK is the batch block tracker of an indoor positioning chip. It stores a
captured 4 ms block of 8,192 four-bit I/Q samples and correlates it against one
satellite's 4,092-chip pilot code over 48 delay hypotheses at 1/8 chip, up to
8 Doppler-rate hypotheses and 32 Doppler bins, with 12 correlator lanes and a
32-point pipelined FFT. It then refines code phase, Doppler and rate by
parabolic interpolation around the power peak. The block is one flat hard
macro, `cubeb_trk`, on IHP SG13G2 at 122.76 MHz, with about 29,000 cells and
eight SRAMs. Its speed grade (release 3.0) runs the same macro at 130.96 MHz,
release 3.1 runs it at that clock with half the power, and release 3.2 lays
3.1 out again with spare cells and makes a first fix in metal alone. ECO 2, a
second metal fix on 3.2's ECO 1, takes the registers in front of the code
SRAMs' write inputs and of the register port's hold registers off the resets.

<img src="runs/fast-lp.png" width="480" alt="Routed layout of cubeb_trk_fast_lp, release 3.1">

The routed layout of release 3.1, the low-power speed grade (run fast-lp-3,
`make fast-lp-pictures`; its global-route congestion map is
[runs/fast-lp-congestion.png](runs/fast-lp-congestion.png)). The speed grade of
release 3.0 is [runs/fast.png](runs/fast.png) (run fast-1, `make
fast-pictures`). The compact derivative
of release 2.0 is [runs/compact.png](runs/compact.png) (run compact-2, `make
compact-pictures`). The layout of release 1.0 is
[runs/routed.png](runs/routed.png) (run signoff-4, `make routed-picture`), and
the ECO of release 1.1 adds 304 cells to it and moves none; they are marked in
[runs/eco1.png](runs/eco1.png) (run eco1-5, `make eco1-picture`).

## Releases

| release | what | layout | signed off by |
|---|---|---|---|
| ECO 2 on 3.2 ECO 1 (not released) | the code SRAMs' enables, address and data, the active code bank and the register port's pin registers of write flag, address and data taken off the resets (`cubeb_trk_spare-metal2`), the rest as 3.2 ECO 1, `ID` 0xCB7B0C02 | `make spare-metal2-synth spare-metal2` on ECO 1's routed database | run spare-metal2-signoff-1, commit a69b965, SIGNOFF PASS; release bars in run release-9, commit 6261850, SIGNOFF PASS on all eight configurations |
| 3.2 | a spare-cell base of 3.1 with a metal-programmable revision field (`cubeb_trk_spare`), and ECO 1 on it in metal alone: `STATUS.RUNNING` reads `running` or `done`, `ID` 0xCB7B0C02 (`cubeb_trk_spare-metal1`) | `make spare-synth spare`, then `make spare-metal1` on the base's routed database | run release-8, commit 8dccc39, SIGNOFF PASS on all seven configurations |
| 3.1 | the low-power speed grade: release 3.0 with clock gates in front of the registers that hold their value and read registers that load only after a read, the workload's power cut from 22.17 to 10.87 mW, the same function, clock, outline, pins and order | `make fast-lp-synth fast-lp`, the speed grade's flow with `flow/fast_lp.mk`, on the patched copy with `eco/lp/` | run release-6, commit 1745445, SIGNOFF PASS on all five configurations |
| 3.0 | the speed grade: release 2.0 with the core clock at 7.636 ns (130.96 MHz, 64 times the sample rate) and the port budgets scaled, the same outline, pins and order | `make fast-synth fast`, the compact flow with `constraints/fast/` | run release-5, commit 7db8adb, SIGNOFF PASS on all four configurations |
| 2.0 | the function of 1.1 in three quarters of the die: 1,758.24 x 1,254.96 um, the same pins in the same order | `make compact-synth compact`, its own floorplan and pin scripts | run release-4, commit 3d8755e, SIGNOFF PASS on all three configurations |
| 1.1 | adds `RESULT_SUM`, the sum of the update's searched powers, by a functional ECO on the 1.0 layout | `make eco1` on the 1.0 database | run release-3, commit 857f73e, SIGNOFF PASS on both configurations |
| 1.0 | the tracker | `make synth` to `make finish` | run release-1, commit 0200168, SIGNOFF PASS |

ECO 2 is the only layout that carries the mend of two reset races
(runs/spare-metal2.rst). Every released layout, 1.0 to 3.2 ECO 1, carries
both: a core reset during a `CODE` write can write another word of the code
bank, and a host reset at the edge that takes a request can hand the core a
changed request. Each is a race of under a nanosecond, which neither a
zero-delay simulation nor the sign-off sees.

`make signoff` from a clean checkout rebuilds the 1.0 layout (the same DEF as
release-1), applies ECO 1 of 1.1 to it (the same DEF as eco1-5), lays out the
compact derivative from the patched copy of 1.1 (the same DEF as compact-2),
the speed grade from the same copy synthesised for 7.636 ns (the same DEF as
fast-1), the low-power speed grade from that copy with the patches of
`eco/lp/` (the same DEF as fast-lp-3) and the spare-cell base from that copy
with the patches of `eco/spare/`, applies 3.2's ECO 1 to the base's routed
database and ECO 2 to ECO 1's, proves the low-power grade's gated copy against
the 1.1 RTL, writes the views of all eight and the spare map, and runs the
sign-off command on the eight configurations (`signoff/cubeb_trk.toml`, `signoff/cubeb_trk_eco1.toml`,
`signoff/cubeb_trk_compact.toml`, `signoff/cubeb_trk_fast.toml`,
`signoff/cubeb_trk_fast_lp.toml`, `signoff/cubeb_trk_spare.toml`,
`signoff/cubeb_trk_spare_metal1.toml` and
`signoff/cubeb_trk_spare_metal2.toml`) and the project's own checks on the
eight layouts: the floorplan and chain checks, the four-state reset run, the
scan shift through all eight chains, the throughput figure, from 2.0 on the
crosstalk timing with a floor of zero, from 3.0 on the reset widths at their
period, on the two 3.2 layouts and ECO 2 the spare and revision checks, the views
against the flat block and the ECOs' masks, on ECO 2 the reset clear check, and the bench tests that must fail
(ECO 1's status test on the base, review row P1's bad gate, a code bank 1
read register that loads in held cycles) and the proofs behind the surviving
mutants. The release notes are in
[doc/release.rst](doc/release.rst), the ECO's record is
[runs/eco1.rst](runs/eco1.rst), the derivative's are
[runs/compact-floorplan.rst](runs/compact-floorplan.rst) and
[runs/compact.rst](runs/compact.rst), and the speed grade's are
[runs/crosstalk-estimate.rst](runs/crosstalk-estimate.rst),
[runs/fast-trials.rst](runs/fast-trials.rst) and [runs/fast.rst](runs/fast.rst),
the power recovery's are [runs/power-split.rst](runs/power-split.rst),
[runs/fast-lp-trials.rst](runs/fast-lp-trials.rst) and
[runs/fast-lp.rst](runs/fast-lp.rst), and release 3.2's are
[runs/spare-trials.rst](runs/spare-trials.rst),
[runs/spare.rst](runs/spare.rst),
[runs/spare-metal1.rst](runs/spare-metal1.rst),
[runs/antenna-spare.rst](runs/antenna-spare.rst),
[runs/fill-spare.rst](runs/fill-spare.rst) and
[runs/release-32.rst](runs/release-32.rst), and ECO 2's is
[runs/spare-metal2.rst](runs/spare-metal2.rst).

## Targets and results

ECO 2 on 3.2 ECO 1 (`cubeb_trk_spare-metal2`) is signed off by run
spare-metal2-signoff-1: `make spare-metal2-signoff-run` with `--record` on the
layout of commit a69b965 (DEF md5 e85b75fc, which the stage of commit cf08cc0
rebuilds), every check with the kit's extra DRC rules, **SIGNOFF PASS** with
the spare-cell base's limits, 0 cells added, removed, moved or resized and 34
nets rerouted (at most 37). It moves the reset pins of 78 registers to tie-high
nets in Metal1 to Metal3 with Via1 and Via2, and holds Via3 and everything
above as ECO 1 has them. The project's checks pass on it, the reset clear
check among them, which fails on ECO 1's and the base's netlists, and its
crosstalk floor holds (+0.204 ns setup, +0.058 ns hold). From a clean clone
of commit 6acfd8c, the build steps of `make signoff` rebuilt all eight DEFs
byte for byte and ECO 2's sign-off, checks and crosstalk timing passed again
(run spare-metal2-signoff-2, SIGNOFF PASS with the recorded figures). `make
signoff` with `--release` on all eight configurations from a clean clone of
commit 6261850 (run release-9, runs/release-32-eco2.rst, 124 minutes, exit 0)
rebuilt all eight DEFs byte for byte and gave **SIGNOFF PASS** with nothing
open on each, ECO 2 with the figures above, and every project check of the
target passed. ECO 2 is not tagged as a release. CI lays out the base, ECO 1
and ECO 2 and compares their DEFs with the released ones (`make eco-ci`), and
proves the properties behind the surviving mutants on ECO 2's RTL as well.
Open for ECO 2, besides the items of 3.2 below:

* The hold registers still load under a condition that a host reset clears.
  A clear of `host_req_q` that reaches their load condition inside its setup
  window, with `forward_q` rising and cleared late, can still let some hold
  bits load and others keep the last request; the mend takes the reset off
  the data, not off that window.
* The check is structural; no timed simulation with a reset inside the
  window was run.
* ECO 2 reads the same `ID` as ECO 1 (revision 0x02), which the locked bench
  reads, so software cannot tell them apart.
* CI runs its layout and checks but not its sign-off, which only `make
  signoff` runs. After the kit's fill on a copy it fails the same nine
  density rules as 3.2 (run fill-spare-metal2, row `fill_density`); the
  stricter antenna deck finds no marker on it (antenna-spare-metal2).

The changed nets are drawn in [runs/spare-metal2.png](runs/spare-metal2.png)
(`make spare-metal2-picture`).

Release 3.2, the spare-cell base and its ECO 1, is commit 8dccc39. `make
signoff` with `--release` on all seven configurations (`SIGNOFF_ARGS`,
`ECO1_SIGNOFF_ARGS`, `COMPACT_SIGNOFF_ARGS`, `FAST_SIGNOFF_ARGS`,
`LP_SIGNOFF_ARGS`, `SPARE_SIGNOFF_ARGS` and `SPARE_METAL1_SIGNOFF_ARGS`) from a
clean checkout of that commit with an empty home folder (run release-8,
runs/release-32.rst, 85 minutes, exit 0) rebuilt the layouts of 1.0 to 3.1 byte for
byte, laid out the base and applied ECO 1 to it (DEF md5 9fe5ee42 and 97c3ef4c, as
in release-7 and in a rebuild in the work tree), and gave **SIGNOFF PASS** from the
sign-off command on all seven configurations with nothing open, the base's
power goal met at 10.977 mW against at most 11.5 mW and ECO 1's goals met with
0 cells added, removed, moved or resized and 9 nets rerouted (at most 12). The
project's own checks pass on all seven layouts, the crosstalk floor holds on
2.0 to 3.2, and the bench tests that must fail do so. A first run of the same
command at commit 75bf4e3 (release-7) gave SIGNOFF PASS on all seven
configurations too, and failed only on the spare map's header line, which
named the DEF by its resolved path; commit 290f0a1 fixed the header. Later
commits change documents and records only. Open for 3.2, each with its figure:

* ECO 1 changes Metal4 and Via3 on one net besides Metal1 to Metal3, Via1 and
  Via2, so its masks are seven, not five (runs/spare-metal1.rst gives the four
  routing attempts and the cause; `signoff/pending` row `eco_masks`). The
  frozen check holds Metal5, Via4, TopMetal1 and TopVia1, and passes.
* The base's models move by more than 2% of the period against 3.1's at 92 of
  1,400 port checks, at most +0.384 ns (`smp_armed`), since the layout is new
  (`signoff/pending` row `views_release_compare`); a chip moving from 3.1 must
  time its paths to the macro again. Against its own flat block each 3.2
  layout is within 2% at all 1,400 checks.
* After the kit's fill on a copy, both 3.2 layouts fail the same nine density
  rules as 3.1, worst window 19.2% on Metal2 (runs/fill-spare.rst, row
  `fill_density`). The stricter antenna deck finds no marker on either GDS
  (runs/antenna-spare.rst).
* The proofs behind the six surviving mutants assume one step that no proof
  covers: that the peak search takes at most one FFT result for each pass
  that the replay has finished.
* CI's four levels stop at global placement. `make eco-ci` lays out the base
  and ECO 1 in full and runs their checks, but neither is signed off in CI;
  `make signoff` signs them off.

The routed base is pictured in [runs/spare.png](runs/spare.png), with its
congestion map [runs/spare-congestion.png](runs/spare-congestion.png) and its
clusters [runs/spare-clusters.png](runs/spare-clusters.png) (trial spare-3,
`make spare-pictures`), and the nets that ECO 1 rewires in
[runs/spare-metal1.png](runs/spare-metal1.png) (`make spare-metal1-picture`).

Release 3.1, the low-power speed grade, is commit 1745445. `make signoff
SIGNOFF_ARGS=--release ECO1_SIGNOFF_ARGS=--release
COMPACT_SIGNOFF_ARGS=--release FAST_SIGNOFF_ARGS=--release
LP_SIGNOFF_ARGS=--release` from a clean checkout of that commit (run
release-6, runs/release-31.rst, 108 minutes, exit 0) rebuilt the layouts of
1.0, the ECO, 2.0 and 3.0 byte for byte, laid out the low-power speed grade
with the DEF of fast-lp-3, proved its gated copy against the speed grade's
netlist, and gave **SIGNOFF PASS** from the sign-off command on all five
configurations with nothing open, with 3.1's power goal met at 10.874 mW
against at most 16.6 mW (22.171 mW in 3.0); the project's own checks pass on
the five layouts, and the crosstalk floor on 2.0, 3.0 and 3.1. Later commits
change only documents (this README, the release note, the integration notes),
records, and the reason of the `fill_density` row, which gained 3.1's fill
figures.

Release 3.0, the speed grade, is commit 7db8adb (release-6 rebuilt its DEF
and passed its sign-off again). `make signoff
SIGNOFF_ARGS=--release ECO1_SIGNOFF_ARGS=--release
COMPACT_SIGNOFF_ARGS=--release FAST_SIGNOFF_ARGS=--release` from a clean
checkout of that commit (run release-5, runs/release-30.rst, 104 minutes,
exit 0) rebuilt the layouts of 1.0, the ECO and 2.0 byte for byte, laid out the
speed grade with the DEF of fast-1, and gave **SIGNOFF PASS** from the sign-off
command on all four configurations with nothing open; the project's own checks
pass on the four layouts, and the crosstalk floor on 2.0 and 3.0. Later commits
change only documents (this README, the release note, the plan) and records.

Release 2.0 is commit 3d8755e. `make signoff SIGNOFF_ARGS=--release
ECO1_SIGNOFF_ARGS=--release COMPACT_SIGNOFF_ARGS=--release` from a clean
checkout of that commit (run release-4, runs/release-20.rst) rebuilt the 1.0
and ECO layouts byte for byte, laid out the derivative, and gave **SIGNOFF
PASS** from the sign-off command on all three configurations with nothing
open, and the project's own checks on the three layouts pass. Release 1.1
stays commit 857f73e (run release-3) and release 1.0 commit 0200168 (run
release-1). The release runs leave out the kit's extra DRC rules, as the
sign-off command does for a release of over 10,000 cells; runs signoff-4,
eco1-signoff-1, compact-signoff-2, fast-signoff-2 and fast-lp-signoff-1 ran
them on the same layouts and passed.

The figures below are those of run spare-metal2-signoff-1 for ECO 2 (layout of
commit a69b965, DEF rebuilt by commit cf08cc0 and by run
spare-metal2-signoff-2 from a clean clone of 6acfd8c), of runs spare-signoff-2 and
spare-metal1-signoff-1 (`make spare-signoff-run` and `make
spare-metal1-signoff-run` with `--record` on the work tree at commit d3d27fc,
every check with the kit's extra DRC rules, SIGNOFF PASS, whose figures
release-8 reproduced at commit 8dccc39) for release 3.2, of run
fast-lp-signoff-1 (`make fast-lp-signoff-run LP_SIGNOFF_ARGS=--record` at
commit 89d98cf on the layout
of fast-lp-3, every check with the kit's extra DRC rules, SIGNOFF PASS, whose
figures release-6 reproduced at commit 1745445) for release 3.1, of run
fast-signoff-2 (`make fast-signoff-run FAST_SIGNOFF_ARGS=--record` at commit
3a01906 on the layout of fast-1, every check with the kit's extra DRC rules,
SIGNOFF PASS) for release 3.0, of run
compact-signoff-2 (commit 47bdce2, layout of compact-2) for release 2.0, of run
eco1-signoff-1 for release 1.1, whose DEF and figures release-3 reproduced at
commit 857f73e, and of run signoff-4 (commit 64d2155, reproduced by release-1)
for release 1.0. `signoff/pending` holds rows under the project's own keys `fill_density`
(below), `eco_masks` and `views_release_compare` (release 3.2) and
`reset_hold_load` (ECO 2, the first open item above), which the
sign-off command does not judge;
`tb/pending` does not exist. The RTL of 1.0 is frozen at commit d95dad3
(runs/freeze.rst), and the outline sized from it is a goal of the locked
limits; the derivative's, the speed grade's and the low-power speed grade's
die goal is in their own locked limits, and so is 3.1's power goal.

| target (requirements) | 3.2 base (spare-signoff-2) | 3.2 ECO 1 (spare-metal1-signoff-1) | ECO 2 on 3.2 ECO 1 (spare-metal2-signoff-1) | 3.1 (fast-lp-signoff-1) | 3.0 (fast-signoff-2) | 2.0 (compact-signoff-2) | 1.1 (eco1-signoff-1) | 1.0 (signoff-4) |
|---| --- | --- |  ---  | --- |---|---|---|---|
| core clock 122.76 MHz (8.146 ns); 3.0 and 3.1: 130.944 MHz (7.636 ns); setup at slow 1.08 V 125 C with 5% OCV, every mode | +0.355 ns (func, capture), +3.608 ns (shift) | +0.355 ns (func, capture), +3.608 ns (shift) | +0.355 ns (func, capture), +3.608 ns (shift) | +0.359 ns (func, capture), +3.144 ns (shift) | +0.264 ns (func, capture), +2.983 ns (shift) | +0.727 ns (func, capture), +3.345 ns (shift) | +0.727 ns, +2.356 ns (shift) | +0.727 ns, +2.556 ns (shift) |
| hold at slow and fast, every mode, 50 ps uncertainty | +0.069 ns (fast corner) | +0.069 ns | +0.069 ns | +0.070 ns (fast corner) | +0.063 ns (fast corner) | +0.078 ns | +0.076 ns | +0.076 ns |
| setup uncertainty 3% of each period | as 3.0 | as 3.0 | as 3.0 | as 3.0 | 0.230 ns core, 0.6 ns host, 1.2 ns shift | 0.245 ns core, 0.6 ns host, 1.2 ns shift, in every mode's constraints | the same | the same |
| port budgets: `smp_` 65%, `irq_` 45%, `scan_` 40% of the core period, `reg_` 8 ns outside | met in the sign-off; port registers within 0.169 ns of the mean clock arrival (`smp_armed`) | the same | the same | 4.964, 3.437, 3.055 ns: met; 0.167 ns | 4.964, 3.437, 3.055 ns: met; port registers within 0.117 ns of the mean clock arrival | 5.3, 3.7, 3.3 ns: met; 0.122 ns | met; 0.109 ns | met; 0.106 ns |
| die: at most 2,942,268 um2 (1.0, 1.1), at most 2,206,700 um2 at 1.4:1 (2.0, 3.0, 3.1) | as 3.1, the outline, pins and order of 2.0 | the same, frozen | the same, frozen | as 3.0, the outline, pins and order of 2.0 | 1,758.24 x 1,254.96 um = 2,206,521 um2, the outline, pins and order of 2.0 | 1,758.24 x 1,254.96 um = 2,206,521 um2, 1.401:1, pins on their 1.0 edges in their 1.0 order | 2,021.76 x 1,455.30 um = 2,942,267 um2, frozen outline, pins and pin order | the same |
| routing on Metal1 to TopMetal1, TopMetal2 left to the chip | DRC with the kit's deck (862 rules) and LVS clean, no antenna violation; stricter antenna deck clean (antenna-spare) | the same (antenna-spare-metal1); Metal5, Via4, TopMetal1 and TopVia1 frozen | the same; Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 frozen; stricter antenna deck not run | the same; stricter antenna deck clean (antenna-fast-lp) | no wire on TopMetal2; DRC with the kit's extra rules and LVS clean, no antenna violation; global route without overflow | the same | the same; stricter antenna deck clean (antenna-eco1) | the same (antenna-2) |
| static IR drop 3% per rail | 0.072% on VDD, 0.065% on VSS at 11.0 mW | the same | the same | 0.073% on VDD, 0.069% on VSS at 10.9 mW | 0.113% on VDD, 0.124% on VSS at 22.2 mW, 92 feed points a rail (estimates) | 0.127%, 0.126% at 20.5 mW | 0.128%, 0.096% at 21.2 mW | 0.13%, 0.09% at 20.9 mW |
| power of the sustained workload (3.1: at most 16.6 mW, a quarter below 3.0) | 10.98 mW (at most 11.5) | 10.98 mW | 10.98 mW | 10.87 mW (3.0 measured again with the same sign-off version: 22.17 mW) | 22.17 mW | 20.49 mW | 21.2 mW | 20.9 mW |
| sustained workload: P passes within P x 8,192 + 1,500 cycles | 567 over P x 8,192 | the same | the same | the same (2.006 ms) | 262,711 cycles for 32 passes, 567 over P x 8,192 (2.006 ms) | the same (2.140 ms) | the same | the same |
| random stalls leave every result bit-exact | the same | the same | the same | the same | bit-exact, `RESULT_SUM` too, at densities 30, 128, 240 and 250 of 256 | the same | the same | bit-exact |
| results bit-exact against the model | the same | the same | the same | the same | every case file, results, sum and surface probes; the case `bound` reaches the largest sum, 204,472,320 | the same | the same | every case file |
| about 32,000 cells | 29,528 synthesized and 16 revision tie cells; 36,911 placed design cells and 981 spare cells in 53 clusters | the same cells, one spare OR gate in use | 29,733 synthesized; the placed cells of ECO 1, no spare added to those in use | 29,637 synthesized (72 clock gates), 36,949 placed | 28,877 synthesized for 7.636 ns (the patched copy), 36,409 placed | 28,900, 35,586 | 28,900, 35,676 | 28,642, 35,372 |
| testbench coverage 90% of lines and branches | 99.4% of lines, 95.1% of branches | the same | 99.4% of lines, 95.0% of branches | 99.4% of lines, 95.1% of branches | 99.5% of lines, 98.0% of branches | the same | the same | the same (bench-3) |
| mutants: 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20; the six survivors' arguments proved (`make mutant-proofs`) | the same | 27 of 30, 17 of 20; five survivors, those of ECO 1 but the code bank without a reset | 27 of 30, 17 of 20 | 28 of 30, 19 of 20 | the same | the same | the same (bench-3) |
| hand-off views at both corners, every mode | `views-spare/`, within 2% of the flat block at all 1,400 port checks | `views-spare-metal1/`, the same | `views-spare-metal2/`, within 2% of the flat block at all 1,400 port checks | `views-fast-lp/`, within 0.077 ns (views-fast-lp) | `views-fast/`, equal to the rebuilt ones, within 0.088 ns of the flat block (views-fast) | `views-compact/`, within 0.103 ns (views-compact) | `views-eco1/`, LEF equal to 1.0's, models within 0.033 ns of 1.0's (views-3) | `views/`, within 0.115 ns (views-2) |
| ECO: frozen ports, pins, pin order, outline and placement; goals from the patch | -- | 0 cells added, removed, moved or resized, 9 nets rerouted (at most 12) | 0 cells added, removed, moved or resized, 34 nets rerouted (at most 37) | -- | -- | -- | 304 cells added (at most 340), 0 moved, removed or resized, 540 nets rerouted (at most 600) | -- |
| masks that an ECO changes | -- | Metal1 to Metal4 with Via1 to Via3 (runs/spare-metal1.rst) | Metal1 to Metal3 with Via1 and Via2, against ECO 1 (runs/spare-metal2.rst) | -- | -- | -- | -- | -- |

Beyond the sign-off command:

* Release 3.1's gates are proved twice: the sign-off's equivalence and RTL
  checks compare its layout with the patched copy, where both sides carry the
  gates, and `make fast-lp-gated-proof` proves the copy with the gates alone
  against 3.0's synthesised netlist, which 3.0's sign-off proves equal to the
  1.1 RTL, so that a gate that loads where 1.1 does not is found (review row
  P1); that proof fails on a gate without its region's `~stall`
  (runs/fast-lp-trials.rst). The read registers' new loads are not a
  combinational equivalence: the locked bench, with its stall runs and
  `RESULT_SUM`, is their test.
* With crosstalk, 3.1 keeps +0.312 ns of setup (the squarers), +0.555 ns at
  the register read into `cack_rdata` and +0.068 ns of hold (run
  crosstalk-fast-lp-1), above the floor of zero.
* The power estimate of the trials (`make power-estimate`) takes the
  workload's activity at the registers, memories and ports from the record of
  3.0's power check and propagates it; calibrated group by group on
  fast-lp-3's sign-off, it put 3.0's global route 6% under 3.0's sign-off
  figure (runs/fast-lp-trials.rst).
* Crosstalk is not in the sign-off's timing. The flow repairs the routed
  design with crosstalk counted, the ECO times and repairs its own cells with
  crosstalk too, and on 2.0 and 3.0 `make signoff` fails on any slack below
  zero with crosstalk. With crosstalk, 3.0 keeps +0.212 ns of setup (func mode,
  the squarers), +0.576 ns at the register read into `cack_rdata` and
  +0.060 ns of hold (run crosstalk-fast-1b); 2.0 keeps +0.192 ns (capture mode,
  `cack_rdata`), +0.265 ns at the squarers and +0.074 ns of hold, and 1.1
  +0.220 ns, +0.251 ns and +0.074 ns (runs crosstalk-compact-2, crosstalk-5).
  The reads of every 512x64 memory are listed in runs/compact.rst and
  runs/fast.rst.
* The speed grade's crosstalk plan (review row G1) estimated, net by net from
  2.0's report, that Metal4/Metal5 and double spacing would lift both paths
  that the shorter period threatens to +0.32 ns at worst
  (runs/crosstalk-estimate.rst). The net rules overflowed global routing in
  four trials and left the routed repair at -0.523 ns in a fifth, and the
  layout without them met (runs/fast-trials.rst), so 3.0 is routed without
  them and its RTL is unchanged.
* Both twiddle stages fit review row G2's limit of 6.2 ns of logic at
  7.636 ns: at most 4.39 ns after synthesis and 5.39 ns after placement
  (`make twiddle-timing`, runs/fast-trials.rst).
* The compact floorplan took 16 trials at placement and global route before
  its global route after the tree had no overflow; the partial blockages of
  the plan made it far worse with this placer and were dropped
  (runs/compact-floorplan.rst, design review row C1).
* The kit's antenna deck in its stricter form finds no marker on the GDS of
  1.0 (antenna-2), 1.1 (antenna-eco1), 2.0 (antenna-compact), 3.0
  (antenna-fast), 3.1 (antenna-fast-lp) or either layout of 3.2
  (antenna-spare, antenna-spare-metal1), nor on ECO 2 (antenna-spare-metal2).
* The reset pins of every release accept the interface guide's shortest
  resets (runs reset-pulse, reset-width-eco1, reset-width-compact-2,
  reset-width-fast and reset-width-fast-lp, the last two at the 7.636 ns
  period, and the reset widths of both 3.2 layouts in release-8). The first
  compact layout needed 1.060 ns in scan mode and was replaced by one with 4x
  buffers in its reset trees (0.646 ns).
* The equivalence step of CI is bounded: a bad netlist fails in 232 s, a good
  one passes in 11 to 18 s (eq-2).
* The routed repair has a stage and database of its own, and two runs of it
  gave the DEF of release-1 (runs/route-repair.rst). Shift-mode setup of 1.0
  fell by 0.62 ns in that repair, which buffered the branch of `core_rst_n`
  into the reset synchroniser (runs/shift-reset.rst).

Open, and left to the chip or not checked:

* Density: after the kit's filler on a copy of the GDS, Activ and Metal1 to
  Metal5 stay under the kit's 35% global minimum, and Metal1 to Metal3 have
  windows under 25%, on 1.0 (fill-1, fill-2), 1.1 (fill-eco1), 2.0
  (fill-compact), 3.0 (fill-fast), 3.1 (fill-fast-lp) and 3.2 (fill-spare,
  fill-spare-metal1) and ECO 2 (fill-spare-metal2); 3.0 also has one Metal5 window at 24.7% (nine failing
  rules, worst window 19.6% on Metal2), 3.1 two at 24.5% (the same nine rules,
  worst window 19.3% on Metal2) and 3.2 two at 24.5% (the same nine rules,
  worst window 19.2% on Metal2). The macro is delivered
  without fill; the `fill_density` row of `signoff/pending` and the
  integration notes give each release's figures and say where the chip's fill
  may enter.
* The sign-off command does not check the inside of the memories. Power and IR
  drop rest on the memories' Liberty views, which give them little internal
  power, so those two figures are estimates.
* The update figure counts from the `START` request, so it bounds the update
  from above by the few cycles of the register crossing.
* Three mutants of the draw survive, none reachable from the ports
  (tb/README.rst, run bench-3, and the same three on the patched copy).
* The sum's 28 bits rest on a bound that includes rounding; whether a block
  exceeds 204,472,320 through rounding is not settled.
* The router moved 155 nets that the ECO did not change to make way for the new
  wires, 10 of them clock leaf nets (runs/eco1.rst).
* The models of 2.0 differ from those of 1.1 by more than 2% of the period on
  73 of 1,400 port checks (sample inputs' hold up to 0.45 ns longer,
  `scan_out[2]` 0.66 ns later); a chip moving from 1.1 must time its paths to
  the macro again (runs/compact.rst).
* The models of 3.0 differ from those of 2.0 by more than 2% of the period on
  30 of 1,400 port checks, all on scan ports and `irq_status[3]`
  (`scan_out[0]` up to 0.51 ns earlier); a chip moving from 2.0 must time its
  paths to the macro again (runs/fast.rst).
* The four-state reset run of 3.0 uses its bench's 8.146 ns core clock; it is
  a zero-delay simulation, in which the period changes no outcome.
* The models of 3.1 differ from those of 3.0 by more than 2% of the period on
  85 of 1,400 port checks (scan ports, `smp_data[2]`, `smp_strobe`,
  `smp_epoch` and `irq_status[3]`; `scan_in[3]` needs up to 1.21 ns more
  setup), and its port registers spread 0.167 ns about the mean clock arrival
  against 0.117 ns in 3.0; a chip moving from 3.0 must time its paths to the
  macro again (runs/fast-lp.rst).
* Six mutants survive on 3.1's patched copy (27 of 30, 17 of 20, above the
  bars): two change only power (the read registers' load flag stuck at a read,
  and a load in a held cycle), two take the reset from registers that nothing
  reads before their first load, and two are weaknesses of the locked bench
  (`start` stuck at 0 in the pass steps' load, a saturation in the FFT). The
  bench is locked for this release, so none got a better test. Branch
  coverage fell from 98.0% to 95.1%, since a gated register's own enable is
  true whenever its gate passes a clock.
* The same six mutants survive on 3.2's two copies. The properties that their
  arguments rest on are proved by k-induction (`make mutant-proofs`, 16
  properties, each seen to fail on an edited copy with `make
  mutant-proofs-bad`), with one step assumed (open items of 3.2). A first form of those
  proofs showed that no stall run read code bank 1, so a bank 1 read register
  that loads in held cycles went unseen; 3.2's bench gained that run (design
  review, the paragraph after row M8).
* 3.1's power holds for the sign-off's workload, in which the update runs half
  the time and no stall is requested; a workload that keeps every unit busy
  gains less. Of the power levers, clustering the tree's leaves for
  capacitance (trial fast-lp-4) and sizing recovery after the routed repair
  (trial fast-lp-5, taken back by the repair) gave nothing and are not used.
* Noise glitches, crosstalk on the clock trees, coupling to the chip's wires
  above the macro and the timing effect of fill were not analysed.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: sizes, arithmetic, stall, capture, memories, clocks, floorplan, the compact outline of 2.0, the speed grade of 3.0, the power recovery of 3.1, timing budget |
| [doc/interface.rst](doc/interface.rst) | ports, registers, colliding requests and resets |
| [doc/integration.rst](doc/integration.rst) | hand-off views, outline, pins, clocks, port budgets, grid, fill, antennas, crosstalk and test for chip integration, the compact macro of 2.0, the speed grade of 3.0, the low-power speed grade of 3.1, and 3.2's spare map for the next metal fix |
| [doc/release.rst](doc/release.rst) | ECO 2 on 3.2 ECO 1, and releases 3.2, 3.1, 3.0, 2.0, 1.1 and 1.0: what each contains, its commit and run, and what stands open |
| [doc/design_review.rst](doc/design_review.rst) | the reviews of the plan, of release 1.1, of the compact derivative, of the speed grade, of the power recovery and of the spare-cell base and its ECO (rows M1 to M8, and the surviving mutants): failing cases, fixes and the tests that cover them |
| [tb/README.rst](tb/README.rst) | the testbench runs of 1.0 and what each checks; the patched copy's README adds those of 1.1 |
| [runs/runs.rst](runs/runs.rst) | every run that decided something, with its record |
| [tools/README.rst](tools/README.rst) | the tools that run each step, and their versions |
| [tests/formal/README.rst](tests/formal/README.rst) | the properties behind the surviving mutants, their assumptions and what the proofs leave out |
| [doc/spare_map.csv](doc/spare_map.csv) | every spare cell of the 3.2 base: cluster, name, type, place and use, written by `make spare-map` |

## Building and testing

The project needs the machine's tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, Yosys, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds
every output and is not committed.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
checks, on release 1.0 and on the patched copy of release 1.1, the model's
self-test (both) and the unit tests, the flow through global placement with its
checks, equivalence of that netlist with the RTL, the sign-off command's early
check on the placed design, and the four-state reset run, and then the compact
flow of 2.0 through global placement in a variant of its own, with the compact
floorplan check (pin order against the released order), equivalence of its
netlist with the 1.1 RTL and the early check of the compact configuration, and
the same for the speed grade: its synthesis for 7.636 ns, its flow through
global placement in a variant of its own with the floorplan check, equivalence
with the 1.1 RTL and the early check of the fast configuration, and the same
for the low-power speed grade (its patched copy, flow through global placement
with the floorplan check, equivalence with that copy and the early check),
then the proof of its gated copy against CI's speed-grade netlist, and the
same for the spare-cell base of 3.2 (its flow through global placement with
the floorplan, spare and revision checks, equivalence and the early check).
The four derived levels run side by side, each on cores of its own (`make
ci-levels`: cores 0 to 3, 4 to 7, 8 to 11 and 12 to 14). Then ECO 2's copy
is synthesised and the reset clear check must pass on its netlist and fail on
the base's netlist of CI and on copies of ECO 2's with one register's clear
put back (`make reset-clear-ci`). Last come the bench
test that a code bank 1 read register loading in held cycles must fail (`make
spare-code-hold-bench`), the proofs behind the surviving mutants on the base's
RTL and on ECO 2's (`make mutant-proofs mutant-proofs-spare-metal2`), and the
3.2 layouts (`make eco-ci`): the base laid out in full, ECO 1 and ECO 2
applied to it, the three final DEFs compared with the released ones byte for
byte and that comparison seen to fail on a changed copy, both ECOs extracted
by the sign-off's parasitics check alone, and their project checks side by
side. From a clean clone with an empty home folder and no other environment
than `PATH` it took 21 min 5 s at commit b3bf358 and 21 min 22 s at commit
83a5ea2, exit 0 both times (later commits change this README only); before the 3.2 layouts joined it,
9 min 59 s at commit 1aee65c, 11 min 50 s at commit c3a7521 and 12 min 24 s
at commit f206886, exit 0 each time, and before the reset clear tests 8 min 18 s at commit 5cdfbfd and 10 min 25 s at
commit 9841b4f; the three-level form had taken
18 min 1 s at commit 2001b59, and four levels one after the other on cores 0
to 7 had taken 17 min 1 s at commit 7db8adb.

Other targets:

| target | what it does |
|---|---|
| `make spare-metal1` | ECO 1 on the base's routed database, in a database of its own; `spare-metal1-masks` compares its GDS with the base's layer by layer, `spare-metal1-masks-test` shows that comparison failing on moved shapes |
| `make spare-metal1-checks`, `spare-metal1-crosstalk` | the project's checks on ECO 1's layout; setup and hold with crosstalk through the pins that ECO 1 moved, on the base and on the ECO |
| `make spare-map` | writes the spare map `doc/spare_map.csv` (every spare's cluster, name, type and place) from the base's routed DEF |
| `make spare-metal1-bench-on-base`, `fast-lp-p1-bench`, `spare-code-hold-bench` | ECO 1's status test on the base, where it must fail; the bench on the copy with review row P1's bad gate, where it must fail by a mismatch; the base's bench on a copy whose code bank 1 read register loads in held cycles, where the stall run on bank 1 alone must fail |
| `make mutant-proofs`, `mutant-proofs-bad`, `mutant-proofs-spare-metal2` | the properties behind the six surviving mutants, proved by k-induction on the base's RTL; each property seen to fail on an edited copy of the base's RTL; the same 16 properties proved on ECO 2's RTL |
| `make eco-ci`, `layout-md5`, `layout-md5-bad` | CI's step for the 3.2 layouts: the base laid out in full, ECO 1 and ECO 2 applied, their DEFs compared with the released ones, both ECOs extracted and checked; the DEF comparison alone; that comparison seen to fail on a changed copy |
| `make crosstalk-bad` | the crosstalk timing's annotation check seen to stop on ECO 2's extraction without one loaded net's parasitics |
| `make spare-metal2`, `spare-metal2-checks`, `spare-metal2-crosstalk`, `spare-metal2-picture` | ECO 2 on ECO 1's routed database, in a database of its own; the project's checks on its layout with the reset clear check and the masks against ECO 1 (`spare-metal2-masks`); setup and hold with crosstalk through the changed reset nets, on ECO 1 and ECO 2; the picture of its changed nets (`runs/spare-metal2.png`) |
| `make reset-clear-check`, `reset-clear-check-bad`, `reset-clear-ci` | the reset clear check on a netlist (`RESET_CLEAR_NETLIST`); the check seen to fail on ECO 1's netlist and on copies of ECO 2's with a clear put back; the same in CI on the synthesised netlists |
| `make spare-metal1-picture` | draws the nets that ECO 1 rewires and their cells (`runs/spare-metal1.png`) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `route-repair`, `finish` | one stage of the layout flow, each saving its database; `route-repair` repairs the routed design with crosstalk counted and writes 5_4_route_repair.odb, which `finish` reads |
| `make timing`, `skew`, `congestion` | slack in every mode, clock arrivals, global-route congestion |
| `make views` | the hand-off views in `build/views/` (GDS, LEF, a Liberty model and an SDC for each mode at slow and fast, netlist, SPEF) |
| `make views-check` | the views read into a chip top, and the models' port timing against the flat block on the sign-off's parasitics |
| `make signoff` | the whole flow from a clean checkout to GDS and the views, then `signoff run` in full and the project's own checks; `SIGNOFF_ARGS=--record` or `--release` passes on |
| `make antenna-strict`, `fill-check`, `crosstalk` | the stricter antenna deck on the final GDS, the kit's fill and density rules on a copy of it, the router's crosstalk share of slack |
| `make scan-shift`, `fourstate`, `floorplan-check`, `chain-check` | the scan shift simulation, the four-state reset run, the floorplan and chain checks |
| `make equivalence`, `early`, `unit`, `bench` | the layout netlist against the RTL (bounded at 240 s of proof), the early sign-off check, the unit tests, the sign-off testbench checks |
| `make eco1-source`, `eco1-synth`, `eco1`, `eco1-views`, `eco1-checks`, `eco1-signoff-run` | ECO 1 of release 1.1: the patched copy, its synthesis and the ECO's own logic, the ECO on the 1.0 database, its views in `build/views-eco1/`, the project's checks and the sign-off of its layout (`ECO1_SIGNOFF_ARGS` passes on) |
| `make eco1-bench`, `eco1-unit` | the sign-off testbench checks and the model's tests on the patched copy |
| `make compact-synth`, `compact`, `compact-views`, `compact-checks`, `compact-signoff-run`, `compact-crosstalk`, `compact-pictures` | release 2.0: synthesis of the patched copy, the compact layout (`COMPACT_STAGES` restarts from a stage), its views in `build/views-compact/`, the project's checks, its sign-off (`COMPACT_SIGNOFF_ARGS` passes on), its crosstalk timing with a floor of zero, and its pictures |
| `make compact-ci`, `compact-power-sources` | the CI part of the compact flow; the feed points of its drop check from the routed DEF |
| `make fast-synth`, `fast`, `fast-views`, `fast-views-check`, `fast-checks`, `fast-signoff-run`, `fast-crosstalk`, `fast-pictures` | release 3.0: synthesis of the patched copy for 7.636 ns, the speed grade's layout (`FAST_STAGES` restarts from a stage), its views in `build/views-fast/` and their check, the project's checks with the reset widths, its sign-off (`FAST_SIGNOFF_ARGS` passes on), its crosstalk timing with a floor of zero, and its pictures |
| `make fast-lp-synth`, `fast-lp`, `fast-lp-views`, `fast-lp-views-check`, `fast-lp-checks`, `fast-lp-signoff-run`, `fast-lp-crosstalk`, `fast-lp-pictures` | release 3.1: synthesis of the copy with `eco/lp/`, the low-power layout (`LP_STAGES` restarts from a stage), its views in `build/views-fast-lp/` and their check, the project's checks with the reset widths, its sign-off (`LP_SIGNOFF_ARGS` passes on), its crosstalk timing with a floor of zero, and its pictures |
| `make fast-lp-gated-proof`, `fast-lp-ci`, `ci-levels`, `fast-lp-power-sources`, `power-split`, `power-estimate` | the gated copy proved against 3.0's netlist; the CI part of its flow; the derived levels' CI side by side; its feed points; a layout's sign-off power split by group, unit and gate; a trial's power estimate at placement, after the tree or at global route |
| `make fast-ci`, `fast-power-sources`, `fast-trial-crosstalk`, `twiddle-timing` | the CI part of the speed grade's flow; its feed points; a trial layout extracted and timed with crosstalk (`FAST_VARIANT`, and `FAST_CROSSTALK_PLAN=1` for the crosstalk plan's net rules); the twiddle stages against their limit |
