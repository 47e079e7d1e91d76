Shift-mode reset after the routed repair
========================================

In shift mode (``scan_mode`` at 1) the core reset bypasses its synchroniser.
The pin ``core_rst_n`` drives the mux ``_26203_``, an ``sg13g2_mux2_2`` beside
``u_core_reset_sync``, whose output feeds the reset tree of the core registers.
The path is bounded by the 8.146 ns maximum delay on the reset pins and ends in
a recovery check. In func and capture mode the mux selects the synchroniser's
output, so the path from the pin through the mux is timed only in shift mode.
Its worst endpoint at the slow corner, ``u_surface.u_fft.control[10]``, fell
from +3.176 ns in run signoff-3 to +2.556 ns in run signoff-4, the first
sign-off with the routed repair.

Run shift-reset traced that fall to one net. The routed repair's cure for nets
that switching neighbours could flip put five buffers on the branch from
``core_rst_n`` to the clear pins of the reset synchroniser, and the mux input
hangs at the far end of that branch. No other stage of the path changed. The
cause is found in full. Why the cure chose the buffers it did is not.

What was read and run
---------------------

The sign-off reports of run signoff-4 were read from its own output folder. The
folder ``build/signoff/full`` holds run signoff-3, not signoff-4. Its figures are
those of the signoff-3 record (34,939 cells, shift setup +3.176 ns, the record
check 18 of 18). The folder ``full-2`` holds the same DEF with a failed
crossings check, and ``full-1`` an older layout.

The router's database before the repair and the final database of the build
whose final DEF equals that of signoff-4 were copied and timed in shift mode at
the slow corner (``constraints/shift.sdc``). Each was written out as a netlist
and DEF, extracted with OpenROAD's extractor, the kit's rules and via
resistances and the capacitance scaled by 1.12, and timed in OpenSTA. The
extraction of the final DEF equals the sign-off's slow SPEF file line for line
apart from its date and program lines. The router's timer on the repair's own
extraction was run as well:

===================================== ================ ================
timing of the shift reset path        before repair    after repair
===================================== ================ ================
OpenSTA, sign-off's recipe            +3.1760          +2.5564
router's timer, repair's extraction   +3.1434          +2.5210
sign-off report, signoff-3 and -4     +3.176           +2.556
===================================== ================ ================

Slacks are in ns. The database before the repair gives the figure of run
signoff-3 to the picosecond, so the repair alone accounts for the fall. The
repair's log of that build was read, and its design repair was tried again on
a copy of the pre-repair database in memory, with the repair's settings, once
with the cures on, once with them off and once with the shift constraints in
place of the layout constraints. The scripts were written for this run and are
not part of the flow.

Cause
-----

The sign-off's shift report of run signoff-3 has one buffer between the pin and
the mux::

     1   41.8915    0.0872    0.0569    0.0569 ^ core_rst_n (in)
     3  175.6456    0.1557    0.1994    0.2563 ^ load_slew10856/X (sg13g2_buf_8)
     2   32.1009    0.1397    0.3975    0.6538 ^ _26203_/X (sg13g2_mux2_2)

That of run signoff-4 has six::

     1   41.8915    0.0872    0.0569    0.0569 ^ core_rst_n (in)
     1   38.5056    0.0505    0.1512    0.2081 ^ load_slew10856/X (sg13g2_buf_8)
     1   32.9506    0.0455    0.1306    0.3387 ^ load_slew12960/X (sg13g2_buf_8)
     1   47.8845    0.0563    0.1367    0.4755 ^ load_slew12962/X (sg13g2_buf_8)
     1   17.8361    0.1246    0.1882    0.6637 ^ load_slew12957/X (sg13g2_buf_1)
     2   80.6703    0.0524    0.1674    0.8310 ^ load_slew12961/X (sg13g2_buf_16)
     2   11.6080    0.0866    0.1736    1.0047 ^ load_slew12958/X (sg13g2_buf_1)
     2   32.1009    0.1398    0.2690    1.2737 ^ _26203_/X (sg13g2_mux2_2)

The 17 buffers after the mux are the same cells in both reports, with delays
within 1 ps, and the arrival at ``control[10]`` moves from 4.6575 to 5.2772 ns.

Before the repair the buffer ``load_slew10856`` at (126.7, 1164.2) um drove
1,448 um of wire, net ``net10848``, to three loads about 1,170 um east and
270 um south: the mux input ``A1`` and the ``RESET_B`` pins of
``u_core_reset_sync.stage1_q`` and ``stage2_q``. The repair cut that net into
six pieces of 258, 164, 346, 12, 721 and 33 um (1,534 um in all). The first
stage of the synchroniser now hangs on the 721 um piece behind the 16x buffer,
and its second stage and the mux input on the last 33 um behind a 1x buffer.
The stages that changed, from the OpenSTA timing above:

========== =================== ========== ========= ========= ========= =========
layout     stage               cell       load (fF) wire (ns) cell (ns) at (ns)
========== =================== ========== ========= ========= ========= =========
before     ``load_slew10856``  buf_8      175.6     0.0000    0.1994    0.2563
before     ``_26203_``         mux2_2     32.1      0.0731    0.3244    0.6538
after      ``load_slew10856``  buf_8      38.5      0.0000    0.1512    0.2081
after      ``load_slew12960``  buf_8      33.0      0.0048    0.1259    0.3387
after      ``load_slew12962``  buf_8      47.9      0.0058    0.1309    0.4755
after      ``load_slew12957``  buf_1      17.8      0.0084    0.1798    0.6637
after      ``load_slew12961``  buf_16     80.7      0.0015    0.1659    0.8310
after      ``load_slew12958``  buf_1      11.6      0.0200    0.1537    1.0047
after      ``_26203_``         mux2_2     32.1      0.0006    0.2685    1.2737
========== =================== ========== ========= ========= ========= =========

The wire column is the delay from the previous cell's output to this cell's
input. The five new buffers take 0.756 ns. The rest of the branch gives back
0.136 ns: 0.032 ns of wire delay, 0.048 ns at ``load_slew10856`` with its
lighter load and 0.056 ns at the mux, whose input edge is now 0.087 ns against
0.206 ns. That leaves 0.620 ns, the fall of the slack. No cell on the path was
resized or moved.

Why the repair did it
---------------------

The routed repair has the router's cures of nets that neighbours could flip
turned on (the crosstalk settings that ``tools/`` keeps for this stage). Its
log of the signoff-4 build counts three nets ahead of set or reset pins or into
blocks that switching neighbours could flip, and 8 buffers in 7 nets. Five of
the 8 are those above, named ``load_slew``. The other three buffer a
capacitance violation on ``_01439_`` and the long wire from ``smp_strobe``.
The trial on the pre-repair database placed the same five buffers, with the
same names and cells. With the cures turned off, the same repair left the
branch as it was and only resized one cell elsewhere for a capacitance
violation.

Nothing else asked for those buffers. Before the repair the branch broke no
limit of slew, load or fanout, and the repair's report of violators was empty.
It carried no func setup path, because in func the mux selects the
synchroniser, and no hold path, because hold from the resets is false. The only
timed paths through it in the layout constraints were the assertion from
``core_rst_n`` to the synchroniser's clear pins under the 8.146 ns bound. By
the router's timer without crosstalk these kept +7.55 ns before the repair and
+6.92 ns after it. With the shift constraints in place of the layout
constraints the cure placed the same chain (its first buffer a 2x instead of an
8x), so at 3 ns of slack timing shift mode in the repair would not have kept
the delay off.

The cure did what it is for. Before the repair 39.7 fF of the branch's
164.5 fF was coupling, to read data of ``u_sample_ram2``, to a branch of the
core clock tree (5.4 fF) and to a data net (13.8 fF). After it, the two pieces
that reach the clear pins carry 0.37 of 74.7 fF and 0.12 of 4.1 fF, and the
neighbours couple to the pieces ahead of the buffers (22.0 of 46.4 fF on the
346 um piece). These capacitances are from an extraction with the repair's
recipe at the slow corner.

Extent and judgement
--------------------

In the sign-off's shift timing at the slow corner, all 876 recovery endpoints
reached from ``core_rst_n`` lost between 0.47 and 0.63 ns (median 0.62 ns)
from run signoff-3 to signoff-4. The 95 reached from ``host_rst_n`` moved by
5 ps at most. The worst shift setup slack fell from +6.227 to +5.984 ns at the
fast corner and from +5.107 to +4.728 ns at the typical one. In func mode the
recovery path from the synchroniser to ``control[10]`` is unchanged (+2.913 ns
and +2.915 ns).

The repair did what its settings ask, and the branch does feed the
asynchronous clears of the core's reset synchroniser, where a glitch would
reset the core. No change to the repair is proposed. Shift mode keeps 2.56 ns
against its bound. One point stays open. Two of the five buffers are 1x cells,
one of them driving a 16x buffer 12 um away, and these two take 0.33 ns of the
0.62 ns. The router does not say why it chose them.

Not checked
-----------

* No glitch height was measured on the branch, before or after the repair, so
  whether the cure was needed is not known. The sign-off has no noise analysis.
* No other buffering of the branch was tried, so the least delay that a cure
  of this net would cost is not known.
* The other two nets that the cure counted were not identified. It added no
  buffer on any other reset net.
* The path was traced stage by stage at the slow corner only. The fast and
  typical figures are the sign-off's worst shift slacks.
* The layers of the new nets and the router's timing of the branch with
  crosstalk counted were not looked at.
