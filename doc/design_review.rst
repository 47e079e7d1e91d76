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

==== ==================================================== ======== ===================================================== ============================================
id   failing case                                         severity fix or reason for none                                covered by
==== ==================================================== ======== ===================================================== ============================================
R1   FFT stage 2 shares the multiplier with stage 1. A    high     The schedule of the multipath delay-feedback          Model FFT against a plain DFT
     3-cycle pipelined multiplier makes stage 2's                  processor (section IV): stage 1 multiplies in         (model/test_model.py); RTL FFT against the
     products and plain values collide at stage 3 three            cycles 16 to 31, stage 2 in cycles 0 to 15 with its   model over back-to-back random and
     times in each frame, and stage 4's 2-deep loop                second half's product forwarded. Latency is absorbed  full-scale frames (tests/fft); bench
     cannot hold the multiplier.                                   only in the loops of stages 1 and 3; stage 2's plain  surface probes
                                                                   values pass a matching register chain; stage 4
                                                                   rotates by -j with a swap.
R2   A twiddle multiply of one stage leaves 6.8 ns of     high     The multiply is cut at the carry-save boundary:       Placed slow-corner timing with the
     multiply in one cycle: (0.45 + 6.8) x 1.05 = 7.61 ns          two rows after the first stage, merge, carry-         multiplier paths listed (runs/)
     against 7.55 ns.                                              propagate add and rounding in the second.
R3   Delay interpolation at the window edge: a guard      high     The divider runs only when the denominator is below   Bench run ``test=edges`` (both ends);
     lane above P0 gives an offset of -6.5 steps, and a            zero; equal values give zero; a neighbour above P0    model tests for flat, ramp and edge cases
     ramp gives a zero denominator.                                gives a half step towards it and an edge status bit.
R4   An update that runs past the next block leaves       medium   Half states (empty, filling, complete, in use); no    Bench run ``test=overrun``
     capture no free half, so it would overwrite the               free half skips the block with ``OVERRUN``; a start
     half in use.                                                  with no complete half is refused.
R5   The request pin was synchronised straight into the   medium   Request launched from a host flop that the host       Port unit tests (tests/port); bench run
     core, so a request held through a host reset                  reset clears; the core's ready state crosses to the   ``test=resets``
     started an update, and a core reset could return              host; a request that meets or suffers a core reset
     cleared data with an acknowledge.                             ends with ``reg_err``.
R6   ``scan_en`` held by case analysis in every mode      medium   Only ``scan_mode`` is held in mode shift;             Sign-off timing in mode shift; scan shift
     leaves its buffer tree untimed.                               ``scan_en`` is timed as an input.                     simulation (after stitching)
R7   The locked cell count is 64,000, twice the           not      Synthesis settings alone move the count by half.      First-synthesis count in runs/ and the
     estimate.                                            adopted  The 32,000-cell estimate is judged at the first       README's target table
                                                                   synthesis, where L is chosen to come nearest it.
==== ==================================================== ======== ===================================================== ============================================

Second reading
--------------

==== ==================================================== ======== ===================================================== ============================================
id   failing case                                         severity fix or reason for none                                covered by
==== ==================================================== ======== ===================================================== ============================================
S1   At two samples for each chip, hypotheses 1/8 chip    high     Delay groups are interleaved (lane j of group g has   Model test of a signal with known delay;
     apart select the same chips in runs of four, so              d = G j + g), so a pass's lanes are G/8 chip apart    bench runs ``test=short`` and
     neighbouring lanes of one pass hold equal sums. The          (half a chip at L = 12), both guard lanes lie outside ``test=groups`` check RESULT_DELAY exactly
     search keeps the first of equal powers, and the              the window, and the reported delay is referred to
     offset is +1/2 whatever the true delay.                      the centre of the run of equal hypotheses, found
                                                                  from the middle-of-block code phase.
S2   Rate hypotheses pivot at the block start, so a rate  high     Each pass starts at ``CARR_FREQ - 4096 s``, so every  Model test of the pivot; bench run
     step also moves the mean frequency by half a bin,            rate has the frequency ``CARR_FREQ`` at sample        ``test=rate``
     and the rate offset measures Doppler error                   4,096, and the reported Doppler refers to that
     (+0.44 step where it should be 0).                           sample.
S3   A write interrupted by a one-cycle core reset is     medium   The core's ready state stays low for 8 core cycles    Port unit test (core reset pulse during a
     reported as failed but still performed, because the          after its reset releases, so the host cannot miss     pending write); bench run ``test=resets``
     host may miss the reset and the core later sees the          it; after reset the core acts only on a request it
     held request as new; a late acknowledge can                  has first seen low; no new request is forwarded
     complete the next request with old data.                     while the core acknowledge is high.
S4   A host reset during a request lets the core sample   medium   Address, write flag and data are captured with the    Port unit test (host reset while the
     address and data while the bus master resets them,           request in host registers that no reset clears, and   request is in the core's synchroniser);
     performing a write that nobody requested.                    reloaded only when the previous request and           bench run ``test=resets``
                                                                  acknowledge have both ended; the host port waits 8
                                                                  cycles after its reset before taking a request.
==== ==================================================== ======== ===================================================== ============================================

Points that were recomputed and found to hold: the surface slots (224 words at
L = 12, two to each SRAM, none rewritten while still read), the SRAM sharing
between FFT and unload, word packing, the SRAM output hold through a stall, the
accumulator range (256 x 64 = 16,384), the code window (8 chips at L = 8 and
12 with the interleaved groups), the cycle budget (drain about 560 cycles at
L = 12 against 1,500), the area (macros 956,869 um2, 33.7% of a 1,995 x 1,425
um core), the widest macro row (1,806 um), the pin counts for each edge, the
port budgets (2.6 ns in, 4.2 ns out), the 512x64 read with an early SRAM clock,
and the grid layers (SRAM obstructions stop at Metal4).
