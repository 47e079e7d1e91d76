Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and saw only the requirements and the plan. Each looked for one kind of
failure (ordinary operation, limits and mode changes, budgets), worked a
concrete case through the plan and reported only faults it could show. A second
reading of the plan and the requirements followed, again without running
anything. The table keeps each failing case, the fix now in the specification,
and the test or run that covers it. Bench runs are named by their plus
arguments (tb/README.rst); unit tests live in tests/.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - FFT stage 2 shares the multiplier with stage 1. A 3-cycle pipelined multiplier makes stage 2's products and plain values collide at stage 3 three times in each frame, and stage 4's 2-deep loop cannot hold the multiplier.
     - high
     - The schedule of "Design of a Multipath Delay Feedback (MDF) FFT processor for OFDM" (section IV): stage 1 multiplies in cycles 16 to 31, stage 2 in cycles 0 to 15 with its second half's product forwarded. Latency is absorbed only in the loops of stages 1 and 3; stage 2's plain values pass a matching register chain; stage 4 rotates by -j with a swap.
     - Model FFT against a plain DFT (model/test_model.py); RTL FFT against the model over back-to-back random and full-scale frames (tests/fft); bench surface probes
   * - R2
     - A twiddle multiply of one stage leaves 6.8 ns of multiply in one cycle: (0.45 + 6.8) x 1.05 = 7.61 ns against 7.55 ns.
     - high
     - The multiply is cut at the carry-save boundary: two rows after the first stage, merge, carry-propagate add and rounding in the second.
     - Placed slow-corner timing (runs place-1 to place-3: no multiplier path among the worst), then sign-off slack
   * - R3
     - Delay interpolation at the window edge: a guard lane above P0 gives an offset of -6.5 steps, and a ramp gives a zero denominator.
     - high
     - The divider runs only when the denominator is below zero; equal values give zero; a neighbour above P0 gives a half step towards it and an edge status bit.
     - Bench run ``test=edges`` (both ends); model tests for flat, ramp and edge cases
   * - R4
     - An update that runs past the next block leaves capture no free half, so it would overwrite the half in use.
     - medium
     - Half states (empty, filling, complete, in use); no free half skips the block with ``OVERRUN``; a start with no complete half is refused.
     - Bench run ``test=overrun``
   * - R5
     - The request pin was synchronised straight into the core, so a request held through a host reset started an update, and a core reset could return cleared data with an acknowledge.
     - medium
     - Request launched from a host flop that the host reset clears; the core's ready state crosses to the host; a request that meets or suffers a core reset ends with ``reg_err``, unless its answer had already crossed to the host side.
     - Port unit tests (tests/port); bench run ``test=resets``
   * - R6
     - ``scan_en`` held by case analysis in every mode leaves its buffer tree untimed.
     - medium
     - Only ``scan_mode`` is held in mode shift; ``scan_en`` is timed as an input.
     - Sign-off timing in mode shift; scan shift simulation (after stitching)
   * - R7
     - The locked cell count is 64,000, twice the estimate.
     - not adopted
     - Synthesis settings alone move the count by half. The 32,000-cell estimate is judged at the first synthesis, where L is chosen to come nearest it.
     - First-synthesis count in runs/ and the README's target table

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - At two samples for each chip, hypotheses 1/8 chip apart select the same chips in runs of four, so neighbouring lanes of one pass hold equal sums. The search keeps the first of equal powers, and the offset is +1/2 whatever the true delay.
     - high
     - Delay groups are interleaved (lane j of group g has d = G j + g), so the lanes of one pass are G/8 chip apart (half a chip at L = 12) and both guard lanes lie outside the window. The reported delay is referred to the centre of the run of equal hypotheses, found from the middle-of-block code phase.
     - Model test of a signal with known delay; bench runs ``test=short`` and ``test=cases`` (case ``groups``) check RESULT_DELAY exactly
   * - S2
     - Rate hypotheses pivot at the block start, so a rate step also moves the mean frequency by half a bin, and the rate offset measures Doppler error (+0.44 step where it should be 0).
     - high
     - Each pass starts at ``CARR_FREQ - 4096 s``, so every rate has the frequency ``CARR_FREQ`` at sample 4,096, and the reported Doppler refers to that sample.
     - Model test of the pivot; bench runs ``test=stall`` and ``test=cases`` (case ``rate``)
   * - S3
     - A write interrupted by a one-cycle core reset is reported as failed but still performed, because the host may miss the reset and the core later sees the held request as new. A late acknowledge can complete the next request with old data.
     - medium
     - The core's ready state stays low for 8 core cycles after its reset releases, so the host cannot miss it. The core acts on no request until 3 cycles after it reports ready, and then only on one it has first seen low. No new request is forwarded while the core acknowledge is high. A request that the core took just before the reset ends with ``reg_err``, unless its answer had already crossed to the host side, which then delivers it as the core gave it. The interface guide states both outcomes.
     - Port unit test (a one-cycle core reset during a pending write); bench run ``test=resets``
   * - S4
     - A host reset during a request lets the core sample address and data while the bus master resets them, performing a write that nobody requested.
     - medium
     - Address, write flag and data are captured with the request in host registers that no reset clears, and reloaded only when the previous request and acknowledge have both ended. The host port waits 8 cycles after its reset before taking a request.
     - Port unit test (host reset while the request is in the core's synchroniser); bench run ``test=resets``, whose sweep of host resets over that window catches a mutant that lets the held data follow the bus

Points that were recomputed and found to hold: the surface slots (224 words at
L = 12, two to each SRAM, none rewritten while still read), the SRAM sharing
between FFT and unload, word packing, the SRAM output hold through a stall, the
accumulator range (256 x 64 = 16,384), the code window (8 chips at L = 8 and
12 with the interleaved groups), the cycle budget (drain about 560 cycles at
L = 12 against 1,500), the area (macros 956,869 um2, 33.7% of a 1,995 x 1,425
um core), the widest macro row (1,806 um), the pin counts for each edge, the
port budgets (2.6 ns in, 4.2 ns out), the 512x64 read with an early SRAM clock,
and the grid layers (SRAM obstructions stop at Metal4).

Release 1.1
-----------

The power sum of release 1.1 was reviewed against the requirements and the
plan before the change was made. It is a functional ECO on the released
layout, so the review looked for ways in which the ECO could pass every check
and still be wrong, or disturb what 1.0 had closed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - Synthesis maps the new flops to plain flops, and the flow swaps flops for scan flops only after the floorplan, while the chain check counted only scan flops. An ECO could leave its flops off every chain with every check passing.
     - serious
     - The ECO creates its 28 flops as scan flops (sg13g2_sdfrbpq_1) on the scan enable of the search and stitches them into chain 5. The chain check fails on any plain flop of the design and on a chain whose length differs from the stated one (737 on chains 0 to 4, 765 on chain 5, 736 and 144 after the ECO).
     - Chain check on a copy of the ECO database with one plain flop added (fails, run eco1-chain); chain check and scan shift through all eight chains on the ECO layout (``make eco1-checks``)
   * - E2
     - A whole-cone copy of the read-data mux rewires the read-data nets of the surface memories, which carry the worst crosstalk path, and drops the 1.0 repairs on the read path (one such path was -0.057 ns before that repair).
     - serious
     - The ECO's logic joins at the inputs of the 29 answer registers (``cack_rdata[27:0]``, ``cack_err``): the sum is ORed into the 1.0 data and the error is masked on a read of 0x0015, each joining cell beside its register. The 1.0 cones stay, and during the ECO's repair every start cell and every net that the ECO does not change is held.
     - The nets-rerouted goal of the ECO's sign-off; the crosstalk timing of the squarers before and after the ECO (runs crosstalk-3 and crosstalk-4)
   * - E3
     - The routed repair resizes and moves start cells (227 resized in 1.0), which fails frozen placement.
     - serious
     - Every start cell is locked and kept from sizing through the ECO's legalisation and repair, so the repair adds buffers and sizes only new cells.
     - The frozen placement check and the goals on cells moved (0) and cells resized (0) in the ECO's sign-off
   * - E4
     - A sum sized at 2^23 per bin leaves upper bits that no input can set and no test can reach.
     - minor
     - The sizes table derives the largest sum from the largest broadcast sample, the lane sum and the FFT's scaling: 204,472,320, or 211,810,806 with the rounding, so the register has 28 bits.
     - Model test of the bound; bench run ``test=cases`` with the case ``bound``, which reaches 204,472,320
   * - E5
     - CI without coverage and mutants on the patched copy leaves the new logic's tests unjudged until sign-off.
     - minor
     - CI runs the ECO configuration's lock, design, bench, coverage and mutants on the patched copy, and the patched model's tests (``make eco1-bench eco1-unit``).
     - CI

Release 2.0
-----------

The compact derivative was reviewed against the requirements, the plan and the
released floorplan, pin and grid scripts and run records before any layout
work. The derivative keeps the function of 1.1, so the review looked at what a
quarter less die does to routing, timing with crosstalk, the rows and the pins.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - Routing use scaled by the die area (a third more) understates the lower layers. The macros keep their 956,869 um2 and block Metal1 to Metal3 and most of Metal4, so the routable area of those layers falls to 0.62 of 1.1's: Metal2 rises from 27.4% to about 44% and Metal3 from 25.6% to about 41% on average, and 1.1 already had a gcell at 107% below ``u_code_ram1``.
     - serious
     - Use derived per layer on the routable area, and a floorplan accepted only with no overflow at global route. Partial blockages in the sample channel and along the pin edges, the planned cap, were tried and dropped: this placer then moved the memories' read registers out of the channel and overflowed by up to 23,717 tracks. Instead the lower code memory stands 50 um clear of the surface row, the north pocket is blocked and the placement density is 0.68. Global route after the tree has no overflow (run compact-2), and detailed routing no violation.
     - Global route of each floorplan trial with per-layer use, overflow, crossing nets and slack (runs compact-t1 to compact-2); congestion map of compact-2 (``runs/compact-congestion.png``)
   * - C2
     - The worst paths of 1.1 are the 512x64 reads, and with crosstalk the squarers fed by ``u_surface_ram0``'s single-drive read register keep +0.25 ns after a 0.82 ns loss. Denser wiring can take that below zero while sign-off, which leaves crosstalk out, still passes.
     - serious
     - Crosstalk slack (setup and hold, the router's model) is an acceptance figure with a floor of zero. The trial without a change to the read registers stopped 0.146 ns short in the routed repair with crosstalk (compact-t7a), so the 384 read registers of the 512x64 memories take the double-drive scan flop after the scan swap. The netlist stays equivalent to the 1.1 RTL.
     - ``make crosstalk`` on the compact layout beside 1.1's, with the squarers and the read paths of every 512x64 memory (runs crosstalk-5 and crosstalk-compact-1); equivalence in sign-off
   * - C3
     - The north and surface rows' gaps open onto the pinless north edge and onto the scan pins, carry nothing, and tie up 28,701 um2 each.
     - minor
     - One gap, in the second row. The other rows' macros stand a halo apart at the west end and leave their spare width as east pockets, the scan pins below the surface row's pocket.
     - Floorplan check of the compact layout (rows, gap, pockets, keep-outs, pin sides)
   * - C4
     - The 1.1 pin script gives absolute ranges for a 2,022 um die (scan pins up to 1,990 um, past the corner of a 1,758 um die), its order is what the pin placer chose on one run, and editing it would change the 1.0 layout.
     - minor
     - The derivative has its own pin script, which keeps each pin's edge and order from the released DEF (``flow/pin_order.txt``, written from it) within windows that its floorplan gives. The 1.0 scripts are unchanged.
     - Floorplan check of pin sides and order against the released DEF; ``make signoff`` rebuilding the DEF of release-1 byte for byte

Release 3.0
-----------

The speed grade was reviewed against the requirements, the whole plan and the
kit's slow-corner Liberty views before any layout work; the review ran no flow.
The speed grade keeps the function and the outline of 2.0, so the review looked
at what 0.51 ns less period does to crosstalk, the twiddle stages, synthesis,
the update and the static drop.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - With 2.0's crosstalk slacks, ``u_registers.cack_rdata`` (capture) ends at 0.192 - 0.510 + 0.015 = -0.303 ns and the squarers fed by the surface read registers at 0.274 - 0.495 = -0.221 ns. The read registers at the pins with the double-drive flop are already in those figures, and an earlier memory clock helps neither path; only layer promotion and spacing are left, with no estimate of what they recover.
     - serious
     - The estimate took each net's loss from 2.0's crosstalk report (rebuilt byte for byte) and put both paths above zero with Metal4/Metal5 and double spacing (+0.322 ns at worst), or with promotion alone (+0.089 ns). The net rules, written as queries because synthesis names nets anew, overflowed global routing at the surface read registers in four trials and left the routed repair at -0.523 ns in the fifth. The layout without them, whose routed repair counts crosstalk, keeps +0.212 ns (func, squarers) and +0.226 ns (capture) with crosstalk, and the register read into ``cack_rdata`` +0.576 ns (capture); release 3.0 is routed without the rules. The RTL fallback was not needed and the RTL is unchanged.
     - ``make fast-crosstalk`` on the 3.0 layout beside 2.0's, every 512x64 read, the squarers and ``cack_rdata`` named (runs crosstalk-fast-1, crosstalk-compact-2); the estimate (runs/crosstalk-estimate.rst) and the trials fast-t2a to fast-t2e (runs/fast-trials.rst); ``make signoff`` fails on any slack below zero with crosstalk
   * - G2
     - The FFT section allows about 6.5 ns of logic per twiddle stage: at the slow corner (0.46 + 6.5) x 1.05 = 7.31 ns against 7.636 - 0.230 - 0.35 = 7.06 ns.
     - minor
     - The limit for 3.0 is about 6.2 ns of logic without derate. Synthesis at 7.636 ns gives the four stages of the two multipliers 2.86 to 4.39 ns, and fast-1's placement 4.44 to 5.39 ns, with at least +0.77 ns of slack.
     - ``make twiddle-timing`` on the synthesised netlist and on the placement, which fails over the limit (runs/fast-trials.rst)
   * - G3
     - The plan had the fast level use the patched copy's netlist, mapped for 8.146 ns, and also counted on synthesis for the new period.
     - minor
     - The patched copy is synthesised again at 7.636 ns (``make fast-synth``): 28,885 cells and 487,660 um2 of standard cells against 28,908 and 487,341 um2 for 2.0 (+0.07%), compared before placement. Equivalence and the RTL check prove the new netlist against the patched 1.1 RTL.
     - Equivalence and RTL check in the fast sign-off; ``make fast-ci`` in CI; synthesis record in runs/fast-trials.rst
   * - G4
     - The update length of 262,700 cycles implies a drain of about 560 cycles, while the sizes table plans about 1,050.
     - minor, not a fault
     - None: 567 cycles over 32 x 8,192 were measured on 1.0, 1.1 and 2.0, so 262,711 cycles stands. Measured again on 3.0: 262,711 cycles for 32 passes, 567 over 32 x 8,192 (run fast-signoff-2).
     - ``update_overhead_cycles`` goal in the fast sign-off
   * - G5
     - The plan expected the static drop near 0.14%, while 2.0's plan expected about 0.2% with 92 feed points.
     - minor, not a fault
     - None: 2.0 measured 0.127% with 92 feed points, and 7% more power gives about 0.14%. Measured on 3.0 with the workload's activity: 0.113% on VDD and 0.124% on VSS at 22.2 mW (run fast-signoff-2), below 2.0's, so the expectation of 0.14% was pessimistic.
     - ``ir`` in the fast sign-off (``ir_drop_pct``)

Release 3.1
-----------

The power recovery plan was reviewed against the requirements, the whole plan,
the RTL and release 1.0's per-instance power table before any layout work; the
review ran no flow. It looked at how new clock gates meet the RTL's stall gates,
at the enables' timing before and after the tree, and at the pool of registers
that the plan counted.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - Most registers that the first split called ungated (``u_peak``, ``u_interp``, 266 of ``u_sequencer``'s 282, ``u_surface``, ``u_wipeoff``, ``u_replay``, the lanes) sit behind the RTL's stall gates, whose enable ``~stall_*`` is on in every cycle of the workload. A new gate on the free clock with the group's own enable loses the freeze: with ``power_search`` at 1 and a stall requested in cycle t-1, the RTL adds the power once at the end of t+1, the new gate at t and again at t+1, so ``RESULT_SUM`` comes out too large (about 45 double adds per slot search at stall density 30); ``rate_s`` steps twice when a stall meets ``pass_start``. Equivalence against the gated copy can't see it, since both sides carry the gate.
     - serious
     - The split is corrected: the seven stall gates pass every clock of the workload, and 735 of the 1,624 registers with an enable clocked in most cycles take their clock (run power-split-1). Each new gate of a stalled group is on the free clock with the region's ``~stall`` in its enable (``u_sequencer``, ``u_peak``, ``u_interp``, ``u_surface``). The gated copy (``eco/lp/05-clock-gates-rtl.patch`` alone) is proved against the speed grade's synthesised netlist, which the 3.0 sign-off proves equal to the 1.1 RTL: equivalent in 7 s; with the pass steps' gate lacking ``~stall_pass`` (``tests/lp/p1-free-clock-gate.patch``) the proof fails.
     - ``make fast-lp-gated-proof`` in ``make signoff`` and CI; the locked bench's stall runs (densities 30, 128, 240, 250) with ``RESULT_SUM`` bit-exact on the patched copy (runs fast-lp-bench and the 3.1 sign-off); the sign-off's equivalence and RTL checks against the patched copy; the bench on the copy with the bad gate, which fails by a mismatch (``make fast-lp-p1-bench``: ``RESULT_SUM`` of groups with stalls read 0x0000a12b, expected 0x0000a422, at stall density 128), and that run passes on 3.1
   * - P2
     - Enable paths timed at placement see ideal clocks, so a gate and its registers are clocked together; a write decode from ``creq_addr`` at +0.4 ns at placement ends at -0.1 to -0.3 ns once the tree clocks the gate 0.5 to 0.7 ns early.
     - minor
     - The layout constraints before the tree (``constraints/fast_lp/flow.sdc``) give the gates' clock pins 0.7 ns more setup uncertainty, and the gated clock pins their clock's own again, since a pin's uncertainty holds for the clock from there on (trial fast-lp-1 gave it to the 448 registers behind the read gates and left the 512x64 reads at -0.47 ns); with the tree built the margin falls away. On fast-lp-3 the 24 new gates keep +2.48 ns at placement with the margin and +2.72 ns routed on the sign-off's extraction, losing at most 0.83 ns on the way; the enables start at registers a few gates away, so none comes near the margin.
     - Gating checks placed, after the tree and routed (``scripts/gating_checks.tcl``, runs/fast-lp-trials.rst); the sign-off's slack check on every gate
   * - P3
     - The lever-1 pool counted the 32 code read registers (enable ``~(replay_owns & stall_replay)``, on through the workload), ``lfsr`` and ``cycle_count`` (enabled through the update), and called all 179 ``u_regport`` registers host clock (91 are core). About 0.25 mW is overstated.
     - minor
     - The code read registers go with the 512x64 read registers to lever 4; ``lfsr`` and ``cycle_count`` stay ungated. Measured on 3.0 (run power-split-1): the 16 groups of lever 1 draw 5.73 mW and the read registers 2.07 mW; ``u_regport`` has 91 core registers with an enable (0.48 mW), and its 142 host registers draw 0.28 mW.
     - Power by group and unit of 3.0 and 3.1 from the same sign-off version and workload, in one table (runs/power-split.rst, runs/fast-lp.rst)

Release 3.2
-----------

The plan for the spare-cell base and its first metal-only ECO was reviewed
against the requirements, the whole plan, the 3.1 layout and its floorplan
before the base was laid out; the review ran no flow. It looked at what
synthesis does to the revision field, at the spread rule in the sample
channel, at when the spares enter the flow, and at the ECO's layers and timing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - M1
     - Synthesis keeps all 16 revision tie cells, since the keep attribute holds the instances, but pushes the constant into the read multiplexer, so no multiplexer pin is left on either cell of a pair. A count by name passes after every stage, the base is signed off, and ECO 1 then finds no pin to move for bits 0 and 1.
     - serious
     - A check per bit after synthesis and after every layout stage: one cell of the pair drives exactly one load, a read-multiplexer pin that no other bit uses, and the other cell drives nothing. The eight nets and the 16 cells are ``dont_touch``. ECO 1's layout stage is a script on a database of its own, started from the base's routed database, and it moved bits 0 and 1 before the base's sign-off with the revision field as it is (run spare-metal1-1).
     - ``scripts/revision_check.py`` on the netlist and every stage's DEF (``make spare-check``, in CI and ``make spare-checks``), seen to fail on a netlist with one bit folded (``make spare-tests``); the ECO's record.
   * - M2
     - A capture register on the 100 um sample channel's centre line lies more than 150 um from every cluster, because every row of the channel is in a strip's pin-access band, which the clusters keep clear of.
     - serious
     - Nine clusters on the channel's centre line (y 1,001.7 um), 193 um apart, clear of each strip's pin-access band. Global routing of the base had no overflow with them (trial spare-3), so the channel is not exempted.
     - The spread check on every placement of the base (worst 137.5 um on spare-3's final DEF); the base's global route against fast-lp-3 (runs/spare-trials.rst).
   * - M3
     - Spares inserted after global placement are missing from CI's placement, so its count and spread check is skipped or fails, and the early sign-off check measures utilisation without them.
     - serious
     - The clusters are placed as FIXED instances at the end of the floorplan stage (``flow/spares.tcl``), so that global placement spreads around them and CI's placement, the floorplan check and the early check see them; ``dont_touch`` keeps them out of the repair.
     - CI's spare check on the base's global placement (``make spare-ci``); the early sign-off check in the same target.
   * - M4
     - The cluster list adds up to 18 cells, not 17, and 40 clusters tie about 1,560 input pins, not 700; a square grid that keeps the 150 um rule needs 48 clusters in the logic region alone.
     - minor
     - About 50 clusters on a staggered grid, 18 cells each with a clock gate in every second one. The base has 53 clusters with 27 clock gates, 981 cells and 15,161 um2 (run spare-3).
     - The spare check's count of clusters and cells by type.
   * - M5
     - A long Metal3 run of the ECO with an antenna violation needs a jumper through Via3 and Metal4, which the ECO's frozen layers hold.
     - minor
     - Long ECO runs stay on Metal2 with jumpers on Metal3, and a Metal3 violation takes the cluster's spare diode. ECO 1 needed no diode (0 antenna violations).
     - The sign-off's antenna check on the ECO; the ECO's own antenna count.
   * - M6
     - The ECO's configuration ``cubeb_trk_spare-metal1`` is not named after its file.
     - minor
     - None: the level-variant form ties the ECO to the base's locked limits, as release 1.1's ``cubeb_trk-eco1`` does, and the lock check accepts it.
     - The sign-off's lock check on the ECO's configuration.
   * - M7
     - The ECO's timing estimate started from 3.1's +0.555 ns, the address decode from ``creq_addr``, while the OR gate sits on the data input from ``running`` and ``done``, on a new layout.
     - minor
     - The ECO's timing starts from the base's routed slack, with crosstalk, through the pins that the ECO moves. The ECO's stage lists those pins in ``eco_pins.txt``.
     - ``make spare-metal1-crosstalk``, which times both layouts through the ECO's pins; the figures are in the ECO's record.
   * - M8
     - Spare flops have no clock provision: a spare flop added in a stalled region must take the region's gated clock or a gate with its ``~stall``, or it loads in a stalled cycle (the hazard of P1).
     - minor
     - A spare clock gate (``sg13g2_slgcp_1``) in every second cluster.
     - The spare check's count of clock gates (27 on the base).

Six mutants survive on the base's copy and on ECO 1's, the same as on 3.1's
patched copy. Each is argued below to change nothing at the ports, and
``make mutant-proofs`` proves the properties that the arguments rest on, by
k-induction on the base's RTL (16 properties, tests/formal/README.rst).
``make mutant-proofs-bad`` sees each property fail on a copy with a small
edit. One step stays assumed and is not proved: that the peak search takes at
most one FFT result for each pass that the replay has finished, which stands
for the pass pipeline from the replay to the FFT.

* ``cubeb_fft.sv`` line 58, the saturation of ``bottom4`` stuck at 0. The
  rotation there takes ``difference4`` from step 1, which is ``halve(a - b)``
  of two 16-bit signed values, so it lies between -32,767 and 32,767 and never
  equals 0x8000 (``fft_halved_difference``, ``fft_rotation_input``). The
  mutant is unreachable from the ports.
* ``cubeb_sequencer.sv`` line 179, ``start`` stuck at 0 in the clear of
  ``rate_index``. Every update's last pass start wraps ``rate_index`` to 0,
  reset clears it, and a start is refused while ``running`` is set, so it is
  already 0 at every start (``rate_index_at_start``, with
  ``start_while_idle``, ``regport_single_request`` and ``after_final_pass``,
  which proves that ``posted`` comes only after the final pass).
* ``cubeb_sram_512x64.sv`` line 54, ``~hold`` stuck at 1 (``u_sample_ram3``),
  and ``cubeb_sram_256x16.sv`` line 50, ``read_waiting``'s next value stuck
  at 1 (``u_code_ram1``). The memory changes its read data only after a read,
  and no read is issued in a held cycle (``sram_read_data_on_read``,
  ``no_read_when_held``). The code RAM's mutant loads in every cycle without
  hold and always equals the real register once it has loaded
  (``sram_held_load_value``). The sample RAM's mutant also loads in a held
  cycle with a read waiting and differs in the cycle after it, in which the
  replay never takes RAM 3's word (``sample_ram3_take``). Both cost power
  alone.
* ``code_bank`` and ``power_cross`` without a reset. Every reader of
  ``code_bank`` is qualified by ``running``, and it loads at the edge where
  ``running`` rises (``code_bank_loaded``, ``code_bank_unread_before_load``);
  ``power_cross`` takes ``square_cross``, which has a reset, at the next
  search clock, and its readers are written by every update before use
  (``power_cross_follows``, ``neighbours_written``). Neither is seen at a
  port.

A first form of the proofs took the code RAM's mutant to load in held cycles
as well. That fault is not one of the drawn mutants, but its property failed
with a counterexample: at a pass start on bank 1 the replay reads two code
words in consecutive cycles, a stall follows, and the replay then takes the
first word while the second read waits. The bench had stall runs on bank 0
only, which catch the fault there, and none on bank 1. Patch 08 adds the
base's stall run on bank 1 (``+test=stall +case=bank1 +density=128
+seed=12``), and ``make spare-code-hold-bench`` shows that, on a copy whose
bank 1 read register loads in held cycles, that run alone fails, by a
``RESULT_SUM`` mismatch, and passes on the base.
