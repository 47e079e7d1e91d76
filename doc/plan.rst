Cubeb-TRK specification
=======================

Cubeb-TRK is the batch block tracker of an indoor positioning chip. It stores
a captured block of 8,192 four-bit I/Q samples and correlates it against one
satellite's 4,092-chip pilot code over 48 delay hypotheses at 1/8 chip, up to
8 Doppler-rate hypotheses and 32 Doppler bins. After the last pass it refines
code phase, Doppler and rate by parabolic interpolation around the power peak
and raises ``irq_done``. The block is one flat hard macro, ``cubeb_trk``, on
IHP SG13G2, clocked at 122.76 MHz.

This document is the specification. Ports, registers and the outcome of
colliding requests are in the interface guide. Every number
that a test needs is given once, here or there. The reference model in
``model/`` implements this document bit for bit.

Sizes
-----

======================== ============================ ==========================================
quantity                 value                        derivation
======================== ============================ ==========================================
core clock               122.76 MHz, 8.146 ns         60 cycles for each sample at 2.046 MS/s
block                    8,192 samples, 4 ms          two samples for each chip, 1.023 Mchip/s
lanes L                  12 (parameter ``LANES``)     48 hypotheses over G = 48 / L groups
lane count candidates    8 or 12                      L divides 48, 8 <= L <= 14, see below
lanes built              L + 2 = 14                   one guard lane at each end of a pass
delay groups G           4                            one pass for each group and rate
lane spacing             G / 8 chip = 1/2 chip        see `Delay groups`_
sub-blocks               32 of 256 samples            FFT input, bins 250 Hz apart
pass                     8,192 cycles                 one sample for each cycle
update                   P = groups x rates passes    P x 8,192 + drain
drain                    about 560 cycles at L = 12   last unload, FFT, search, interpolation
full grid                32 passes, about 263,000     block period 491,520 cycles
power sum (release 1.1)  28 bits, 204,472,320 reached 384 lane passes of 256 x 2,080, see below
======================== ============================ ==========================================

The lane count is a parameter of ``cubeb_trk`` and of the model. Three rules
bound it. L must divide the 48 hypotheses, so that every group is whole
(1, 2, 3, 4, 6, 8, 12, 16, 24 or 48). A surface slot holds (L + 2) x 16 words,
and four slots must fit in the 1,024 words of the two surface SRAMs, 256 words
each, so L <= 14. This rules out 16 and 24. The full grid of G x 8 passes must
end inside the block period of 491,520 cycles, and at L = 6 it takes
64 x 8,192 = 524,288 cycles, so L >= 8. Only 8 and 12 remain.

Between these two the first synthesis chose the count nearest the planned
32,000 cells (run synth-lanes): 28,623 cells at L = 12 against 27,481 at
L = 8. The planned size is thereby corrected to the measured count of about
28,600 cells at L = 12. Nothing was added or removed to move it.

The drain is the time from the end of the last pass to ``irq_done``. It holds
the unload of the last sub-block (L + 2 writes, about 20 cycles with the
replay and wipe-off pipeline), the FFT of the last slot (32 (L + 2) steps plus
its 39-step latency), the cross reads and three 8-step divisions. The search
takes each power as the FFT writes it back, so it adds no scan of its own. At
L = 12 this is about 560 cycles, inside the 1,500 that the sustained-workload
target allows. An update's length is counted in core cycles from the rise of
``reg_req`` for its ``START`` to the rise of ``irq_done``.

A full grid searches 8 G passes of L main lanes, which makes 384 lane passes
at either lane count (32 passes of 12 lanes, or 48 passes of 8 lanes at L = 8,
G = 6). Over every sample and table address, wI^2 + wQ^2 is at most 2,080, at
I = Q = -8 and address 85, where (wI, wQ) = (-12, 44). The code only changes
signs, so the squared magnitude of a lane sum is at most 256^2 x 2,080. By
Parseval's theorem the 32 exact bins X = DFT / 32 of a lane hold at most the
energy of its 32 sums divided by 32, which is again 256^2 x 2,080, and the
power's >> 4 divides it by 256. Without rounding a lane pass thus adds at most
256 x 2,080 = 532,480, and the update at most 384 x 532,480 = 204,472,320 at
L = 12 and at L = 8 alike. The test case ``bound`` reaches this value (every
sample at I = Q = -8 on address 85, an all-zero code and the full grid),
because all its power falls in bin 0, which the FFT forms without rounding.

Rounding can lift a bin above its exact value, so the width is set by a bound
that includes it. Every halving and every multiplier rounding moves each part
by at most half an LSB, and the 12-bit twiddles lie within 2.81 x 10^-4 of
their exact values. With lane sums of magnitude at most 256 x 45.61 = 11,675.4,
the FFT output then lies within 15.5 LSB of X in every bin, and the >> 4 lowers
each part by at most 15/16 of its own LSB. Over the 32 bins of a lane the square
root of the summed power is at most

::

    (11,675.4 + sqrt(32) x 15.5) / 16 + sqrt(2 x 32) x 15/16 = 742.7

so a lane pass adds at most 551,591 and the update at most 211,810,806, which
is 79% of 2^28 = 268,435,456 (model self-test, check ``sum bound with rounding
fits 28 bits``). The exact value alone needs 28 bits, since 2^27 is
134,217,728. Whether a block can exceed 204,472,320 through rounding is not
settled: the bound allows it, and no block is known that does.

Data flow
---------

A pass replays the whole stored block once, at one sample for each core cycle,
through the carrier NCO and wipe-off into one registered broadcast sample. Each
lane adds or subtracts that sample, by its own code chip, into a 16-bit complex
accumulator. Every 256 samples each lane hands its sum to an unload register,
and the unload chain writes the L + 2 sums into the pass's slot of the surface
SRAMs before the next sub-block ends.

During pass n + 1 the FFT reads slot n, transforms its L + 2 frames of 32 sums
and writes the bins back in place. The peak search then scans the main lanes of
slot n and reads the cross of the pass maximum. After the last pass the drain
finishes the last slot, the interpolation runs and the results are posted.

Passes run with the delay group outside and the rate inside, so that the
previous and next pass of a pass are its rate neighbours. For an update with
groups ``g0`` to ``g0 + NG - 1`` and ``NR`` rates, pass n has group
``g0 + n div NR`` and rate index ``r = n mod NR``.

Delay groups
~~~~~~~~~~~~

At 2.046 MS/s and 1.023 Mchip/s every sample falls half a chip after the one
before it. Hypotheses 1/8 chip apart therefore select the same chip for every
sample in runs of four, and two neighbouring hypotheses usually give equal
powers. To keep the interpolation's neighbours distinct, the delay groups are
interleaved: lane j (0 to L - 1) of group g carries hypothesis

::

    d = G j + g

so the lanes of one pass lie G/8 chip apart (half a chip at L = 12) and span
the whole window of 48 hypotheses. The guard lanes carry d = g - G (below lane
0) and d = G L + g (above lane L - 1), so both lie outside the searched window.
Built lane k (0 to L + 1) is guard, main lanes j = k - 1, guard.

The peak found at hypothesis d stands for the run of hypotheses that select the
same chips. The reported delay is referred to the centre of that run (see
`Results`_).

Arithmetic
----------

Every value is an integer. ``>>`` is an arithmetic shift (floor division by a
power of two), ``mod`` gives a result of the sign of the divisor, and
``sat(lo, hi, x)`` clamps x to the range.

Samples
~~~~~~~

``smp_data[7:4]`` is I and ``smp_data[3:0]`` is Q, each a 4-bit two's complement
number (-8 to 7). Sample i of a block (0 to 8,191) is stored in byte ``i mod 8``
of word ``i div 8`` of its half: bits ``[8b+7:8b]`` hold ``{I, Q}`` for byte b.
Half 0 is ``u_sample_ram0`` (words 0 to 511) and ``u_sample_ram1`` (words 512 to
1,023); half 1 is ``u_sample_ram2`` and ``u_sample_ram3`` in the same way.

Carrier NCO
~~~~~~~~~~~

The carrier registers (interface guide) are copied at start: ``CARR_FREQ``
(signed 32 bits, in 2^-32 cycles per sample, the frequency at sample 4,096),
``CARR_PHASE`` (unsigned 32 bits, in 2^-32 cycles, the phase at sample 0),
``RATE_BASE`` and ``RATE_STEP`` (signed 32 bits, in 2^-48 cycles per sample
squared). For rate index r the pass uses

::

    s = RATE_BASE + r RATE_STEP
    F(0) = (CARR_FREQ << 16) - (s << 12)          (48 bits, wraps)
    PH(0) = CARR_PHASE                             (32 bits, wraps)

and for each sample i of the pass

::

    a = PH(i) >> 24                                (table address, 0 to 255)
    PH(i + 1) = (PH(i) + (F(i) >> 16)) mod 2^32
    F(i + 1) = F(i) + s                            (as a signed 48-bit value)

so every rate hypothesis has the same frequency ``CARR_FREQ`` at the middle of
the block, and the reported Doppler refers to sample 4,096. Starting each rate
at the same start frequency would shift the mean frequency by the rate times
half the block, and the rate interpolation would then measure Doppler error.

Wipe-off
~~~~~~~~

The 8-bit table holds ``COS(a) = floor(127 cos(2 pi a / 256) + 0.5)`` and
``SIN(a) = COS((a - 64) mod 256)``. With the stored sample (I, Q):

::

    x = I COS(a) + Q SIN(a)
    y = Q COS(a) - I SIN(a)
    wI = sat(-64, 63, (x + 16) >> 5)
    wQ = sat(-64, 63, (y + 16) >> 5)

(wI, wQ) is the broadcast sample, 7 bits each, rounded half up. Since
``|x|`` and ``|y|`` never exceed 8 x 127 x 1.42 = 1,437, the clamp never acts
and the hardware leaves it out.

Code replica
~~~~~~~~~~~~

Chip c (0 to 4,091) of code bank b is bit ``c mod 16`` of word ``c div 16`` of
``u_code_ram<b>``. The code NCO phase, in 2^-24 chip, is

::

    CP(i) = (CODE_CHIP 2^24 + CODE_FRAC + i CODE_RATE) mod (4092 2^24)

with ``CODE_CHIP`` (0 to 4,091), ``CODE_FRAC`` and ``CODE_RATE`` (24-bit
fractions) copied at start. Lane k of group g uses hypothesis
``d = G (k - 1) + g`` and for sample i the chip

::

    chip(k, i) = floor((CP(i) + d 2^21) / 2^24) mod 4092

Chip value 0 stands for +1 and 1 for -1. Every lane of a pass needs chips from a
window of 8 consecutive chips for each sample, at L = 8 and at L = 12.

Lanes
~~~~~

Lane k adds (wI, wQ) for chip 0 and subtracts it for chip 1. Sub-block m (0 to
31) covers samples 256 m to 256 m + 255. The sum S(k, m) is a 16-bit complex
value, which cannot overflow (256 x 64 = 16,384).

Surface slots
~~~~~~~~~~~~~

Pass n of an update uses slot ``s = n mod 4``, which lies in
``u_surface_ram<s mod 2>`` from word ``256 (s div 2)``. Lane k occupies the 16
words from ``256 (s div 2) + 16 k``. A complex value is packed as 32 bits with
the real part in bits [15:0] and the imaginary part in bits [31:16]. On input
word w of a lane holds S(k, 2w) in bits [31:0] and S(k, 2w + 1) in bits [63:32];
each half is written with the bit mask. At L = 12 a slot is 224 words, so two
slots fit in each SRAM.

FFT
~~~

The FFT is a 32-point radix-2 decimation-in-frequency transform of
``x(m) = S(k, m)``, built as a single-path delay-feedback pipeline of five stages
with the changed output order of the multipath delay-feedback processor
("Design of a Multipath Delay Feedback (MDF) FFT processor for OFDM", section
IV). Stages 1 and 2 share one complex multiplier, stage 3 has the second and
stage 4 multiplies by -j with a swap.

Stage t (1 to 5) works on blocks of ``2 h`` values, ``h = 16 >> (t - 1)``. For
position p (0 to h - 1) of a block with inputs a = x(p) and b = x(p + h):

::

    top(p) = H(a + b)
    bottom(p) = M(H(a - b), e)        with e = p 2^(t-1), a power of W = exp(-j 2 pi / 32)

where ``H(z) = sat16((z + 1) >> 1)`` on each part (halved and rounded half
up; only a difference of 65,535 needs the saturation, which lane sums never
reach). The top values form the first half of the block passed to the
next stage and the bottom values the second half. The twiddle multiply is

::

    M(z, 0) = z
    M(z, e) = (sat16((zr wr - zi wi + 1024) >> 11), sat16((zr wi + zi wr + 1024) >> 11))
    wr = floor(2048 cos(2 pi e / 32) + 0.5), wi = floor(-2048 sin(2 pi e / 32) + 0.5)

All twiddles with e from 1 to 15 lie within 12 bits (-2,048 to 2,047). Stage 4
uses only e = 0 and e = 8 (-j, which the multiplier gives exactly as
``(zi, sat16(-zr))``); stage 5 has no multiply. The result X(f) equals the DFT
of the sums divided by 32, within the rounding above.

The pipeline's bins leave the last stage in the order

::

    0 16 8 24 4 20 12 28 2 18 10 26 6 22 14 30 3 19 11 27 7 23 15 31 1 17 9 25 5 21 13 29

which differs from plain bit reversal because stage 2 returns the second
16-point half with its products ahead of its sums, so that the shared
multiplier is busy in every cycle. Bins f and f + 16 leave back to back, and
the FFT writes each pair in place: output word u (0 to 15) of lane k holds
``X(phi(u))`` in bits [31:0] and ``X(phi(u) + 16)`` in bits [63:32], with

::

    phi(u) = bitrev4(u xor (4 (u div 8)))

Powers
~~~~~~

The power of a bin is formed from the upper 12 bits of each part:

::

    P = (re >> 4)^2 + (im >> 4)^2                 (unsigned, at most 2^23)

From release 1.1 the update also adds up every power that the search forms,
over every pass n of the update, the main lanes k = 1 to L and all 32 bins:

::

    SUM = sum of P(n, k, f)                       (unsigned, 28 bits, never wraps)

Nothing is rounded or dropped in the sum. The guard lanes and the cross reads
add nothing to it. Divided by 32 L times the number of passes, it gives the
mean power of a bin, against which you can set ``RESULT_POWER`` as a
peak-to-mean ratio.

Peak search
~~~~~~~~~~~

The search of slot n scans the main lanes k = 1 to L, in each lane words u = 0
to 15, and in each word bits [31:0] before bits [63:32]. Each value scanned is
added to SUM (release 1.1) as the search takes it. The first value sets the
pass maximum, and a later value replaces it only when strictly larger. The
pass maximum (k, f, P0) then gets its cross:

============ ============================================ =====================================
neighbour    value                                        missing when
============ ============================================ =====================================
delay -      slot n, lane k - 1, bin f                    never (guard lane at k = 1)
delay +      slot n, lane k + 1, bin f                    never (guard lane at k = L)
Doppler -    slot n, lane k, bin (f - 1) mod 32           never
Doppler +    slot n, lane k, bin (f + 1) mod 32           never
rate -       slot n - 1, lane k, bin f                    r = 0
rate +       slot n + 1, lane k, bin f, read after        r = NR - 1
             the search of slot n + 1
============ ============================================ =====================================

The pass maximum with its cross is a candidate. Candidates are compared with
the update maximum in pass order, once complete: the first sets it, and a later
one replaces it only when its P0 is strictly larger. Slots n - 1 to n + 1 are
then all still intact, because slot n - 1 is rewritten only in pass n + 3.

Interpolation
~~~~~~~~~~~~~

For each axis with neighbours (Pm, P0, Pp) the offset, in 1/256 of that axis's
step, is

::

    N = Pm - Pp
    D = Pm - 2 P0 + Pp
    off = 0                                     if D >= 0
    off = -sign(N) floor(128 |N| / |D|)         otherwise (0 to 128 in size)

which is the vertex of the parabola through the three points,
``N / (2 D)``, truncated towards zero. Equal neighbours and centre give zero.
The axes differ only in their edge rules:

* delay: if delay - is above P0, off = -128 and status bit ``EDGE_LOW`` is set;
  else if delay + is above P0, off = +128 and ``EDGE_HIGH`` is set. Only a guard
  lane can exceed P0, so the peak then lies at the edge of the window.
* Doppler: no edge rule.
* rate: off = 0 when either rate neighbour is missing.

Results
~~~~~~~

The winning candidate has group g, rate index r, lane k (j = k - 1) and bin f.
Its hypothesis is ``d = G j + g``. The run of hypotheses that select the same
chips as d is found from the middle-of-block code phase
``e = (CP(4096) >> 21) mod 8``, in eighths of a chip:

::

    c2 = 8 floor((e + d) / 4) - 2 e + 3          (twice the run's centre)
    RESULT_DELAY = 128 c2 + G off_delay          (1/256 hypothesis, 1/2,048 chip)
    RESULT_DOPPLER = 256 fs + off_doppler        (1/256 bin, fs = f - 32 for f >= 16, else f)
    RESULT_RATE = 256 r + off_rate               (1/256 rate step)
    RESULT_POWER = P0
    RESULT_SUM = SUM                             (release 1.1)

``RESULT_SUM`` is cleared at start and holds the powers of slots 0 to n once
slot n has been searched, so it is complete after the search of the last slot.
It does not depend on the winner.

Bins are 250 Hz apart, and a positive bin is a carrier above ``CARR_FREQ``.

Stall
-----

One registered stall freezes replay, wipe-off, lanes, the unload chain, the FFT,
search, interpolation and the pass counters in the cycle after it is requested,
with no skid buffer. Capture and the register port never stall. The request
comes from the stall generator, only while an update runs: a 16-bit Galois LFSR
with the feedback mask 0xB400, seeded from ``STALL.SEED`` at start (a seed of 0
is taken as 1), steps once in every cycle of the update, and a stall is
requested, while ``STALL.ENABLE`` is 1, in each cycle in which its low 8 bits
are below ``STALL.DENSITY``.
A density of 0 never stalls and 255 stalls in 255 of 256 steps on average.

The stall register is cloned, one copy for each region (replay, lanes, FFT,
search, surface port), and each copy drives the enables of that region's clock
gates and SRAM enables. No SRAM access is issued in a stalled cycle. A read
issued before the stall is taken into its read register on the first free
cycle, since the SRAM's output holds until its next read. Results are the same
at every stall density; only the update's length changes.

Capture and start
-----------------

Each half is empty, filling, complete or in use. The complete half that was
completed last is the newest, also when it is the only complete one. While ``CAPTURE.ARM`` is 1, a strobe with ``smp_epoch`` starts a
block in an empty half (half 0 first) or else in the complete half that is not
the newest. With no such half the block is skipped until the next epoch and the
sticky status bit ``OVERRUN`` is set. The sample that carries the epoch is
sample 0. After 8,192 strobes the half is complete and becomes the newest. An
epoch before that discards the block, sets ``SHORT_BLOCK`` and, with the half
now empty, starts a new block by the rule above. Clearing ``ARM`` stops new
blocks only, so a block already filling completes, but an epoch that arrives
while it fills and ``ARM`` is 0 discards it (``SHORT_BLOCK``) and starts none.

A start takes the newest complete half and marks it in use until the update is
done; the half is then empty, from the cycle in which ``DONE`` is set. A start
with no complete half, with an update running, or with a pass setting out of
range is refused with ``reg_err``. Configuration registers (``STALL`` and the
carrier, code and pass registers) are copied at start, so writes during an
update apply to the next one.

Memories
--------

========================================== ================================ ==========================================
instance                                   macro                            use
========================================== ================================ ==========================================
``u_sample_ram0`` to ``u_sample_ram3``     RM_IHPSG13_1P_512x64_c2_bm_bist  half 0 is RAMs 0 and 1, half 1 RAMs 2 and 3
``u_code_ram0``, ``u_code_ram1``           RM_IHPSG13_1P_256x16_c2_bm_bist  4,092 chips each; one is loaded while an
                                                                            update reads the other
``u_surface_ram0``, ``u_surface_ram1``     RM_IHPSG13_1P_512x64_c2_bm_bist  four pass slots, two in each
========================================== ================================ ==========================================

Each macro stands behind a wrapper (``cubeb_sram_512x64``,
``cubeb_sram_256x16``). The BIST inputs are tied inactive and ``A_DLY`` is tied
to 1. Every memory is idle while ``scan_mode`` is 1. Read data is taken into a
register beside the macro's pins and used in the next cycle, because the
512x64 clock-to-output is 6.4 to 6.6 ns at the slow corner.

The sample halves see one write for every eight strobes from capture and one
read for every eight samples from replay, always on different halves. The FFT
alternates reads and writes on the SRAM of the slot it transforms; the other
surface SRAM carries the unload writes and single cross reads, which the
surface port orders with the unload first.

Clocks, resets and modes
------------------------

========= ============= ===================== =======
clock     port          func and capture      shift
========= ============= ===================== =======
core      ``core_clk``  8.146 ns              40 ns
host      ``host_clk``  20 ns, asynchronous   40 ns
========= ============= ===================== =======

Each domain has an active-low reset (``core_rst_n``, ``host_rst_n``), asserted
asynchronously and released through a two-stage reset synchroniser. The only
crossings are those of the register port, described in the interface guide,
and the core's ready state into the host domain.

The modes are ``func`` (``scan_mode`` 0, ``scan_en`` 0), ``shift``
(``scan_mode`` 1, ``scan_en`` timed as an input so that its buffer tree is
timed) and ``capture`` (``scan_mode`` 1, ``scan_en`` 0, clocks at their
functional periods). Scan chains are stitched after placement, each within one
clock domain: chains 0 to 6 on ``core_clk`` and chain 7 on ``host_clk``, and no
chain ends on a synchroniser's first stage. Clock gates are sg13g2_slgcp_1
behind ``cubeb_clock_gate``, with ``scan_en`` on the test enable.

Floorplan
---------

The die is a rectangle 1.4 times as wide as it is high, sized at RTL freeze for
53% starting utilisation (standard cells and macros over the core area). The
six 512x64 macros are 784.48 x 191.34 um and the two 256x16 macros 236.8 x
118.78 um, 956,869 um2 together. The first estimate of the core is
1,995 x 1,425 um (2.84 mm2), in which the macros take 33.7%.

::

    +------------------------------------------------------------------+
    | u_sample_ram0 (pins S)    u_sample_ram1 (pins S)    u_code_ram0   |
    |  capture ------ sample channel, read and write registers -------- |
    | u_sample_ram2 (pins N)    u_sample_ram3 (pins N)    u_code_ram1   |
  W |                                                  replay, wipe-off | E
    |   (capture pins)        lane array          sequencer    regport  |
    |                                                                   |
    |              FFT        peak search, interpolation                |
    |  ------ surface channel, read and write registers -------------- |
    | u_surface_ram0 (pins N)   u_surface_ram1 (pins N)                 |
    +------------------------------------------------------------------+
                               scan pins (south)

The two sample halves face each other across a channel of about 100 um, with
capture at its west end beside the ``smp_`` pins and replay at its east end
beside the code SRAMs. The lane array is one compact region south of the second
row, within about 500 um of the broadcast register. The FFT and search sit
between the lanes and the surface row. Macros are never turned by 90 degrees.
The gaps between macros in a row are closed by a placement blockage or are at
least 60 um wide with a soft blockage, because the broadcast and stall nets
pass through them.

The grid has Metal1 rails, Metal5 straps across the core and over every SRAM
(whose supply pins run on Metal4), and TopMetal1 straps that form the block's
supply pins. TopMetal2 belongs to the chip grid, which feeds the block at the
crossings of its straps. Signals route on Metal1 to TopMetal1. The SRAM clock
pins hang on an early branch of the core tree, so that read data gains about
0.3 ns and the SRAM input hold of about 1 ns at the slow corner is eased.
Clock-tree leaves keep to the kit's fanout limit of 8.

Compact outline (release 2.0)
-----------------------------

Release 2.0 carries the function of release 1.1 into a die of at most
2,206,700 um2, three quarters of 1.0's, at 1.4:1 and with the same pins on the
same edges in the same order. With the margins of release 1.0 (10.08 um and
11.34 um, 21 sites and 3 rows), 3,621 sites and 326 rows give the largest die
under that goal.

============================= ===================== =====================
quantity                      release 1.1           release 2.0
============================= ===================== =====================
die                           2,021.76 x 1,455.30   1,758.24 x 1,254.96
die area                      2,942,267 um2         2,206,521 um2
core                          2,001.60 x 1,432.62   1,738.08 x 1,232.28
starting utilisation          53.1%                 71.0%
placed density                35.8%                 60.0%
============================= ===================== =====================

Starting utilisation is the synthesised cells with scan flops (564,863 um2)
and the macros (956,869 um2) over the core. Placed density is the area of the
placed cells over the core less the macros, their halos, the gap and the north
pocket, measured on the layouts (runs eco1-5 and compact-2).

Two 512x64 macros side by side take 1,568.96 um of the 1,738.08 um core
width, so the column of code memories on the east edge no longer fits. The
three rows keep their places and orientations. The second row alone joins the
sample channel to the logic region, so it alone has a gap, of 169.12 um
between the macros (149.12 um between the halos), with a soft blockage. The
north and surface rows' macros stand 10.40 um apart at the west end, and their
spare width of 158.72 um is a pocket at the east end, 148.96 um of it outside
the halo. The north
pocket is blocked, because the placer filled it with wipe-off cells whose
wires to the logic region then crowded the die edge beside ``u_sample_ram3``.
The scan pins sit below the surface row's pocket. The code memories stand
against the east edge of the logic region, ``u_code_ram0`` with its pins facing
south below the second row and ``u_code_ram1`` with its pins facing north, 50 um
clear of the surface row so that its pocket stays open to the logic. The
region between the second row and the surface row is 1,738 x 558 um.

::

    +---------------------------------------------------------+
    | u_sample_ram0 (pins S)  u_sample_ram1 (pins S)  pocket,  |
    |                                                 blocked  |
  W |  capture -- sample channel, read and write registers -- |
    | u_sample_ram2 (pins N)  gap  u_sample_ram3 (pins N)      |
    |                                        replay, wipe-off  |
    |   lane array        sequencer, registers   u_code_ram0   | E
    |                                             (pins S)     |
    |   FFT        peak search, interpolation    regport, pins |
    |                                             u_code_ram1   |
    |  ------ surface channel, read registers ---  (pins N)    |
    | u_surface_ram0 (pins N) u_surface_ram1 (pins N)  pocket  |
    +---------------------------------------------------------+
                                           scan pins (south)

The macros block Metal1 to Metal3 and most of Metal4, so those layers lose more
than the die does. Their routable area falls from 1,910,672 to 1,183,474 um2
(0.62 of 1.1's), and the wires of 1.1 were expected to use about 44% of Metal2
and 41% of Metal3 on average, against 27.4% and 25.6%. The table takes each
layer's demand and capacity from the global route of 1.1 and the capacity of
the compact floorplan, and sets the use that the same wires would give beside
the use that the compact layout reached.

========= ============ =============== =============== ===============
layer     1.1 use      capacity, 2.0   expected use    2.0 use
                       over 1.1
========= ============ =============== =============== ===============
Metal1    9.0%         0.39            23%             19.0%
Metal2    27.4%        0.63            43%             39.7%
Metal3    25.6%        0.63            41%             40.2%
Metal4    9.7%         0.62            15%             14.5%
Metal5    8.7%         0.74            12%             12.4%
TopMetal1 3.5%         0.75            5%              6.9%
========= ============ =============== =============== ===============

Metal1's capacity falls furthest because the cells' own pins take more of it
where they stand denser. The global route of
run compact-2 used 39.7% and 40.2%, with no overflow after the tree, and the
trials that led to it are in the run record of the compact floorplan. Partial
placement blockages in the channel and along the pin edges were tried and
dropped, because with this placer they drive the memories' read registers out
of the channel. The placement density is 0.68 instead of 0.60, so that the
placer no longer fills the channel evenly with logic from the rest of the
block.

Each edge keeps the pins of release 1.0 in their order, spread evenly over a
window that the floorplan gives it: the west pins over the sample channel, the
east pins between the code memories, and the scan pins over the surface row's
pocket. ``flow/pin_order.txt`` holds the order, read from release 1.0's DEF.

The grid, the early branch of the core tree to the memories' clock pins and
the memories' Metal5 straps are those of release 1.0, at the same pitches in
the smaller core. With the chip's TopMetal2 straps taken 300 um apart as
before, the block's 23 TopMetal1 straps of each rail give 92 feed points on
VDD and 92 on VSS, against 130 and 108 in release 1.0.

The read registers of the six 512x64 memories take the double-drive scan flop
(sg13g2_sdfrbpq_2) in place of the single-drive one. Their outputs cross the
logic region, and on the denser layout the squarers fed by ``u_surface_ram0``
lost their margin to crosstalk with the single-drive flop. The buffers of the
reset trees are 4x buffers, so that the reset pins' transitions stay short
enough for the 1 ns reset that the tester applies in scan mode.

Speed grade (release 3.0)
-------------------------

Some chips run their synthesizer at 64 times the 2.046 MHz sample rate. The
speed grade ``cubeb_trk_fast`` is release 2.0 at that clock: the function of
release 1.1 (the patched copy, its model and bench), in the compact outline
with the same pins on the same edges in the same order, with the core clock at
7.636 ns (130.96 MHz, not slower than 64 x 2.046 MHz = 130.944 MHz). Its
limits scale every budget that the requirements give as a share of the core
period and keep the rest:

=================================== =================== ===================
item                                release 2.0         release 3.0
=================================== =================== ===================
core clock, func and capture        8.146 ns            7.636 ns
setup uncertainty, core clock (3%)  0.245 ns            0.230 ns
``smp_`` outside (65%)              5.3 ns              4.964 ns
``irq_`` outside (45%)              3.7 ns              3.437 ns
``scan_`` outside, func and         3.3 ns              3.055 ns
capture (40%)
host clock, ``reg_`` outside        20 ns, 8 ns         the same
shift, both clocks                  40 ns, 16 ns        the same
hold uncertainty, OCV               0.05 ns, 5%         the same
die                                 at most             the same goal
                                    2,206,700 um2
=================================== =================== ===================

The constraints are ``constraints/fast/``, arranged as release 1.0's (clocks,
ports, crossings, and one file for each mode and for the layout). The
crossings keep one core period as their bound, now 7.636 ns, each with the
reason written beside it, and as in release 1.0 no false or multicycle path
lies inside one clock. The sign-off's crossings, exceptions and constrained
checks pass at the new period (run fast-signoff-2). The constraints of releases 1.0 to 2.0 are unchanged.

Budgets inside the block at the slow corner:

================================ =========================== ===========================
path                             release 2.0                 release 3.0
================================ =========================== ===========================
``smp_`` inputs to registers     8.146 - 5.3 - 0.245 = 2.60  7.636 - 4.964 - 0.230 = 2.44
``irq_`` outputs                 8.146 - 3.7 - 0.245 = 4.20  7.636 - 3.437 - 0.230 = 3.97
``scan_`` ports, func, capture   8.146 - 3.3 - 0.245 = 4.60  7.636 - 3.055 - 0.230 = 4.35
``reg_`` ports                   20 - 8 - 0.6 = 11.4         the same
twiddle stage, logic without     about 6.5                   (7.636 - 0.230 - 0.35) / 1.05
derate                                                       - 0.46 = 6.26, about 6.2
================================ =========================== ===========================

All in ns. Synthesis for 7.636 ns gives the twiddle stages 2.86 to 4.39 ns of
logic, and fast-1's placement 4.44 to 5.39 ns, within the 6.2 ns limit (run
record of the speed grade's trials).

Cycle budgets do not change. The block period is 8,192 x 64 = 524,288 core
cycles, 4.0035 ms at 7.636 ns against the 4.0039 ms of 8,192 samples at
2.046 MHz. An update of 32 passes at L = 12 takes the 262,711 cycles measured
on releases 1.0 to 2.0 (567 over 32 x 8,192), 2.006 ms instead of 2.140 ms,
and the sign-off measures the update overhead again on the speed grade.

Layout. The netlist is synthesised again for 7.636 ns and laid out by the
compact flow: outline, floorplan, pin script, grid and feed points are those of
release 2.0. Its cell area is 0.07% above 2.0's (487,660 against 487,341 um2 of
standard cells), so the placed density does not move. Power rises with the
clock, and the static drop, 0.127% on 2.0 with 92 feed points on each rail, is
measured again on the speed grade's database.

Crosstalk plan. With 2.0's crosstalk slacks, the register read into
``u_registers.cack_rdata`` (capture) and the squarers fed by the surface read
registers end at about -0.30 and -0.22 ns at 7.636 ns (review item G1). The
estimate takes each net that those paths lost most on from release 2.0's
crosstalk report, with its coupling share from the sign-off's extraction and its
length by layer from the routed DEF, and scales the loss for Metal4/Metal5
promotion (by the layers' use, 13.5% against about 40% on Metal2 and Metal3)
and for double spacing (an assumed 0.40 of the same-layer coupling):

============================ ========= ======== ======== ======== ========
net                          length    loss in  left,    left,    left,
                             (um)      2.0      promoted spaced   both
============================ ========= ======== ======== ======== ========
``u_surface_ram0.rdata[14]`` 801       1.138    0.635    0.455    0.254
squarer logic, 4 nets        10 to 133 0.068 to 0.023 to 0.027 to 0.009 to
                                       0.136    0.057    0.054    0.023
``u_regport.creq_addr[0]``   196       0.197    0.067    0.079    0.027
``u_regport.creq_addr[10]``  208       0.209    0.114    0.084    0.046
``u_surface.host_surf_ack``  294       0.133    0.076    0.053    0.031
read multiplexer, 12 nets    65 to 541 0.106 to 0.036 to 0.042 to 0.014 to
                                       0.670    0.370    0.268    0.148
============================ ========= ======== ======== ======== ========

Losses in ns; every net and endpoint is in the record of the crosstalk
estimate. With both rules the estimate puts the worst endpoint,
``cack_rdata[24]`` in capture mode, at +0.322 ns and the squarers at +0.95 ns;
with promotion alone at +0.089 ns. The rules are written as queries
(``flow/fast_net_rules.tcl``), because synthesis for the new period names the
multiplexer's nets anew: the surface read registers' outputs, the address
registers' outputs, the surface acknowledge, and the multiplexer's nets between
them and ``cack_rdata`` whose pins spread over more than 100 um. In the trials
the rules overflowed global routing at the surface read registers or left a
failing repair, while the layout without them, whose routed repair counts
crosstalk, kept +0.212 ns on the sign-off's extraction; release 3.0 is routed
without them. The RTL fallback of review item G1 (a register before the
squarers, the register read data registered a cycle earlier) was not needed
and the RTL is unchanged.

Power recovery (release 3.1)
----------------------------

The low-power speed grade ``cubeb_trk_fast_lp`` is release 3.0 with the power
of the sign-off's workload cut by a quarter: the function of release 1.1 (the
patched copy, its model and bench), the compact outline with the same pins on
the same edges in the same order, the 7.636 ns core clock and 3.0's port
budgets. Its limits are those of 3.0 with one more goal, ``power_mw`` at most
16.6 (22.17 mW in 3.0, run fast-signoff-2). Releases 1.0 to 3.0 keep their
layouts.

Where the power goes. The split of 3.0's power (run power-split-1, the record
of the power split) by the sign-off's per-instance table and the clock tree:

===================================================== ========= ======= =======
group                                                 instances 3.0 mW  share
===================================================== ========= ======= =======
registers with an enable, clocked in most cycles      1,624     8.35    38%
registers without an enable, clocked in most cycles   944       3.98    18%
registers clocked in few cycles                       2,762     1.10    5%
tree buffers under the clock ports                    383       3.20    14%
tree buffers under the RTL's stall gates              235       2.92    13%
tree buffers under the other RTL gates                1,024     1.06    5%
clock gates, memories, logic                                    1.56    7%
===================================================== ========= ======= =======

Of the 1,624 registers with an enable, 735 take a stall gate's clock; the seven
stall gates pass every clock of the workload, which requests no stall, and the
update runs 51.5% of its 7.79 ms.

Levers, with their expected and measured yield (the measured figures are the
sign-off's on the layout of release 3.1, fast-lp-3, beside fast-1's in one run
of the same sign-off version on the same workload):

========================================= =================== ===================
lever                                     expected            measured
========================================= =================== ===================
1. clock gates on 16 enable groups        4 to 5 mW           registers with an
   (1,135 registers)                                          enable clocked in
                                                              most cycles 8.35 to
                                                              0.64 mW, with the
                                                              read registers
4. read registers load after a read only  about 1.9 mW        (in the line above)
   (416 registers)
tree, as a result of 1 and 4              part of 7.2 mW      tree buffers 7.19 to
                                                              3.49 mW
2. clustering for capacitance (leaves of  a share of the      no gain at global
   16 within 100 um)                      tree                route; not used
3. sizing recovery after the routed       small               taken back by the
   repair                                                     tool; nothing
========================================= =================== ===================

Release 3.1 draws 10.874 mW, 51% below 3.0 and 5.7 mW inside the goal.

Gating rules. A group of at least about eight registers that share an enable
gets one ``cubeb_clock_gate`` (``sg13g2_slgcp_1``) with ``scan_en`` on its test
enable; smaller groups stay as they are. A group whose registers sit behind an
RTL stall gate keeps its freeze: its new gate is on the free clock with the
region's ``~stall`` in its enable (review item P1), so that a stalled cycle
loads nothing. The enable of a gate is exactly the condition under which the
RTL loads the group, or a superset of it where the RTL's own choice stays in
front of the register (the request registers of ``u_registers`` on ``creq``),
so that each gate is an enable that the registers already obey. The 16 groups,
their enables and their workload duty are in the record of the power split;
lever 4 gives the eight read registers a load flag ``read_waiting``, set by a
read and held through hold, and a gate whose enable is ``read_waiting &
~hold``: the macro holds its output until its next read, and no read is issued
in a held cycle, so every other cycle would load the value that the register
already holds.

Enable timing. Before the tree a gate and its registers are clocked together,
while the tree clocks each gate ahead of its registers by the subtree's delay.
The layout constraints before the tree (``constraints/fast_lp/flow.sdc``) add
0.7 ns of setup uncertainty at the gates' clock pins and give the gated clock
pins their clock's own back, so that only the enables carry it; once the tree
stands the flow reads them again with the clocks propagated and the margin
falls away (review item P2). The enables start at registers a few gates
before their gate: on fast-lp-3 the new gates keep +2.48 ns at placement with
the margin and +2.72 ns routed on the sign-off's extraction.

Equivalence. The patches are ``eco/lp/05-clock-gates-rtl.patch`` (the gates
alone) and ``eco/lp/06-read-registers-rtl.patch`` (lever 4), on a copy of the
patched 1.1 copy. The sign-off's equivalence and RTL checks compare the
layout's netlist with the patched copy, where both sides carry the gates, so a
gate that loads where 1.1 does not would pass them. The gated copy (patch 05
alone) is therefore synthesised by itself and proved against the speed grade's
synthesised netlist, which 3.0's sign-off proves equal to the 1.1 RTL
(``make fast-lp-gated-proof``, in ``make signoff`` and CI); it fails on a gate
without ``~stall`` (``tests/lp/p1-free-clock-gate.patch``). Lever 4 is not a
combinational equivalence: the locked bench is its test, with the stall runs
and ``RESULT_SUM``.

Layout. The compact floorplan, pin script, grid and feed points are kept. The
tree step buffers wires over 600 um (``CTS_MAX_WIRE_LENGTH``), since a routed
net is not cut for length and trial fast-lp-2 missed on one such wire; leaves
stay at 8 sinks within 60 um. The trials are in their own record.

Spare cells and a metal-only ECO (release 3.2)
----------------------------------------------

Release 3.2 makes the low-power speed grade ready for changes in metal alone,
and makes the first one. The base ``cubeb_trk_spare`` is release 3.1's function
(the patched 1.1 copy with ``eco/lp/05`` and ``06``), constraints, outline,
pins and pin order, floorplan and clock gates, laid out again with spare-cell
clusters and a revision field. ECO 1 (``cubeb_trk_spare-metal1``) is a script
on the base's routed database that changes only wires, vias and the
connections of cells already placed. Releases 1.0 to 3.1 keep their layouts.

Revision field. ``eco/spare/07-revision-rtl.patch`` adds ``cubeb_revision``
(parameter ``REVISION``, 0x01) to the register file. Each of ``ID`` bits 7:0
comes from its own pair of ``sg13g2_tiehi`` and ``sg13g2_tielo``: the bit's
read-multiplexer pin is on one cell of the pair, and the other drives nothing,
so a change of the bit is a move of that one pin to the other cell. Bits 31:8
stay constants that synthesis folds. Synthesis keeps the 16 cells and their
nets, the layout marks them ``dont_touch`` before the tie repair of the
floorplan, and after global placement each free cell is put on its partner,
beside the read multiplexer. A count of the cells can't show that a bit was
not folded into the multiplexer, so ``scripts/revision_check.py`` follows each
bit on the netlist and on every stage's DEF: the cell of the bit's value
drives exactly one load, on a cell that no other bit reaches, and the other
cell drives nothing.

Cluster. Each cluster holds 18 cells in two abutted rows, 40.32 by 7.56 um:

================================================ ===== ==========================
cells                                            count use
================================================ ===== ==========================
``sg13g2_sdfrbpq_1``                             2     a registered fix, a new
                                                       state bit
``mux2_1``, ``nand2_1``, ``nor2_1``, ``and2_1``, 11    control fixes, a changed
``or2_1``, ``xor2_1``, ``a21oi_1``, ``o21ai_1``,       select
``inv_1`` (2 each of nand2, nor2 and inv)
``buf_4``                                        1     a long new wire, a hold
                                                       fix
``antennanp``                                    1     an antenna on a new wire
``tielo``, ``tiehi``                             2     the cluster's ties
``sg13g2_slgcp_1``, in every second cluster      1     a spare flop in a stalled
                                                       region
================================================ ===== ==========================

A cluster takes 270 um2 (301 um2 with the clock gate) and ties 37 inputs (40):
every input is on the cluster's low tie net, except the flops' ``RESET_B``,
which are on its high net, so the flops' clocks are held low and their resets
inactive. Outputs are open. A spare flop joins no chain; an ECO that uses one
must cut it into a nearby chain in metal, and the chain check then takes the
new lengths. A spare clock gate for a stalled region must take the region's
``~stall`` in its enable, as the gates of release 3.1 do, or its flop loads in
a stalled cycle.

Count and spread. A standard cell must lie within 150 um (Manhattan) of a
cluster, measured from the cell's centre to the nearest edge of the cluster's
outline; the script places for 140 um. The logic region is 1,738 by 538 um
(y 212.7 to 750.2). Rows in a 512x64 memory's pin-access band, 40 um from its
pin edge, take no cluster. The grid has four rows from just above the south
row's band (centre at y 246.5) to 30 um below the second memory row (y 716.4),
157 um apart, with 260 um between clusters in a row and each row offset by
half of that. A cell midway between two rows and two clusters is then
65 - 20 + 78.3 - 3.8 = 120 um from a cluster's edge, and a cell at the bottom
of the south band (y 212.7) is at most 110 + 30 = 140 um away. The extra
clusters are:

* eight over the control logic of ``u_sequencer``, ``u_peak``, ``u_interp``
  and ``u_registers`` (x 1,040 to 1,511 um), halfway between the grid's;
* six in the east pocket: four between the code memories (``u_regport``,
  ``u_registers``) and two in the corner east of the south memory row;
* nine on the sample channel's centre line (y 1,001.7 um), 193 um apart, in
  the 20.7 um between the two rows' pin-access bands (review item M2);
* three that the script adds where its sampling finds a site out of reach:
  one at the west edge and two in the second row's gap.

That is 53 clusters with 27 clock gates: 981 cells, 15,161 um2, 2.6% of the
design's 36,911 placed cells and 2.3% of their area, about 2,040 tied inputs
on 106 tie nets (run spare-3). ``flow/spares.tcl`` places them at the end of
the floorplan stage, after the grid, as fixed and ``dont_touch`` instances on
sites that it finds by query, so that global placement spreads around them and
CI's placement, its checks and the early sign-off check see them (review item
M3). ``scripts/spare_check.py`` counts the clusters and their cells by type,
checks their ties, the bands and the spread on every placement, and
``scripts/keep_check.tcl`` checks that every spare is still fixed and kept.

ECO flow. An ECO starts from the base's routed database in a stage and
database of its own; the base's is never rewritten. It takes the nearest free
spare of the needed type by query, cuts only that spare's inputs from its
cluster's tie net (the other spares of the cluster keep theirs) and connects
them, moves the changed pins, and for the revision moves each bit's
multiplexer pin between its tie pair. Only the changed nets are routed, and
other wires are held. Long new runs stay on Metal2 with jumpers on Metal3, since
a jumper from Metal3 would need Via3 and Metal4, and an antenna on Metal3 takes
the cluster's diode. No repair that adds, removes or resizes a cell runs, since
the only cells an ECO can add are spares. The masks that may change are Metal1
to Metal3 with Via1 and Via2; ``scripts/gds_masks.py`` compares the base's and
the ECO's GDS layer by layer and fails on any other.

ECO 1. ``STATUS`` bit 0 reads ``running | done`` through one spare OR gate in
front of the read multiplexer, and ``ID`` bits 7:0 read 0x02 (``REVISION``),
the moves of bits 0 and 1. The patches are ``eco/spare-metal1/``: the RTL, and
the bench's status test and ``ID``. The starting figure for its timing is the
base's routed slack, with crosstalk, through the pins that it changes (review
item M7).

Targets. The base holds every limit of 3.1, with power at most 11.5 mW on the
sign-off's workload (3.1: 10.874 mW), because spares with tied inputs add only
leakage. The crosstalk floor of zero, the reset widths, and the floorplan,
chain and scan checks stay acceptance figures. ECO 1 meets the same limits,
with ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
at 0 and a ``[frozen]`` table that holds the ports, pins, pin order, outline,
placement, the base layers, and Metal4, Metal5, TopMetal1 with their vias.

Timing budget
-------------

At the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup uncertainty
(0.245 ns on the core clock):

============================ ================================ =======================================
path                         budget                           plan
============================ ================================ =======================================
``smp_`` inputs              8.146 - 5.3 - 0.245 = 2.6 ns     registers at the west pins, no logic ahead
``irq_`` outputs             8.146 - 3.7 - 0.245 = 4.2 ns     registers at the east pins
``reg_`` inputs and outputs  20 - 8 - 0.6 = 11.4 ns           host-domain registers at the east pins
512x64 read                  6.8 ns derated clock-to-output   read register at the pins, early SRAM clock
broadcast to lanes           one cycle                        register, wire, 7-bit negate, 16-bit add
twiddle multiply             two stages                       cut at the carry-save boundary
stall to clock-gate enables  one cycle less the gate's setup  cloned registers, trees inside each region
power                        two stages                       12 x 12 squares, then the sum
============================ ================================ =======================================

A 16 x 12 multiply alone takes most of a cycle at the slow corner, so the
twiddle multiply reduces its partial products to two rows in its first stage
and merges them, with the rounding, in the second. Its latency is absorbed
inside the feedback loops of stages 1 and 3; stage 2's unmultiplied values pass
a register chain of the same depth, so that stage 3 still receives one value in
every cycle, in order.
