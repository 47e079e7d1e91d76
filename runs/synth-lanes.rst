Lane count at the first synthesis
=================================

The lane count L was set to the value whose first synthesis came nearest the
planned 32,000 cells. Both counts were synthesized from the RTL of commit
26bd2d8 with ``tools/synth.tcl``, the slow corner and ``constraints/flow.sdc``,
before scan insertion and layout.

===== ======== ========== ================== ======================
L     cells    registers  area (um2)         estimated slack (ns)
===== ======== ========== ================== ======================
8     27,481   5,037      1,417,938          +0.26
12    28,623   5,304      1,439,354          +0.20
===== ======== ========== ================== ======================

The area includes the eight SRAMs (956,869 um2). L = 12 is nearer 32,000 and is
the default of ``LANES``. The synthesis log at L = 12 gives 28,623 cells, 5,304
of them registers, and an area of 1,439,353.5 um2, with the clock of 8.15 ns met
by 0.20 ns on its estimate of the layout.

A lane adds about 290 cells, so the count is dominated by the FFT, the search,
the interpolation and the register file. An earlier run on the working tree
before that commit gave 27,414 and 28,715 cells.

Starting utilisation at L = 12 is 1,439,354 um2 over the 2,843,508 um2 core, or
50.6%, against the planned 53%. The scan flops add about 20,000 um2 (0.7 points)
at the floorplan.

Only 8 and 12 were candidates. The lane count must divide the 48 hypotheses,
fit four surface slots of (L + 2) x 16 words in the 1,024 words of the two
surface SRAMs (L <= 14, which rules out 16 and 24), and let the full grid end
inside the block period (L >= 8). The specification derives this in its sizes
table. The planned size of about 32,000 cells is thereby corrected to the
measured count of about 28,600 cells at L = 12. Nothing was added or removed to
move it.
