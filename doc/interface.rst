Cubeb-TRK interface guide
=========================

You drive Cubeb-TRK through three interfaces: the sample ingest on the west
edge, the register port on the east edge, and the interrupt outputs beside it.
A typical update goes as follows. You load a pilot code into the code bank that
no update is using, set ``CAPTURE.ARM``, wait for a complete block, write the
carrier, code and pass registers, and write ``CONTROL.START``. The engine runs
its passes, posts the results and raises ``irq_done``. You read the results and
clear ``STATUS.DONE``.

Ports
-----

==================== ===== ========= ======= =========================================================
port                 dir   clock     edge    description
==================== ===== ========= ======= =========================================================
``core_clk``         in    core      west    core clock, 122.76 MHz (130.96 MHz in releases 3.0 and 3.1)
``core_rst_n``       in    async     west    core reset, active low
``smp_data[7:0]``    in    core      west    sample, I in bits 7:4 and Q in bits 3:0, two's complement
``smp_strobe``       in    core      west    ``smp_data`` holds a sample in this cycle
``smp_epoch``        in    core      west    with ``smp_strobe``: this sample starts a block
``smp_armed``        out   core      west    capture is armed (``CAPTURE.ARM``)
``host_clk``         in    host      east    host clock, 50 MHz, asynchronous to the core clock
``host_rst_n``       in    async     east    host reset, active low
``reg_req``          in    host      east    request, held until ``reg_ack`` rises
``reg_write``        in    host      east    1 for a write, held with ``reg_req``
``reg_addr[15:0]``   in    host      east    word address, held with ``reg_req``
``reg_wdata[31:0]``  in    host      east    write data, held with ``reg_req``
``reg_ack``          out   host      east    the request is answered; falls after ``reg_req`` falls
``reg_err``          out   host      east    with ``reg_ack``: the request was refused
``reg_rdata[31:0]``  out   host      east    with ``reg_ack``: read data (0 for a write or a refusal)
``irq_done``         out   core      east    ``STATUS.DONE``
``irq_status[3:0]``  out   core      east    ``STATUS`` bits 5:2 (edge high, edge low, short block, overrun)
``scan_en``          in    --        south   scan shift enable
``scan_mode``        in    --        south   test mode: memories idle, scan clocks
``scan_in[7:0]``     in    --        south   chain inputs
``scan_out[7:0]``    out   --        south   chain outputs (0 until the chains are stitched)
==================== ===== ========= ======= =========================================================

Every input is taken into a register before any logic, and every output
leaves a register. ``irq_done`` and ``irq_status`` are driven by the
``STATUS`` bit registers themselves, and ``smp_armed`` follows ``ARM`` one core
cycle later.

Release 3.0, the speed grade, is the same macro with the core clock at
7.636 ns, for chips that clock it at 64 times the 2.046 MHz sample rate
(130.944 MHz). Its ports, pins, registers and behaviour are those of
release 2.0; only the core clock and the port budgets that are shares of its
period change (see the integration notes).

Release 3.1, the low-power speed grade, is release 3.0 with clock gates in
front of registers that hold their value, and read registers of the memories
that load only after a read. Its clock, ports, pins, port budgets and
behaviour at every port are those of release 3.0; the register map, the
cycle counts and every result are the same. It draws less than half of 3.0's
power on the sign-off's workload (see the integration notes), and its scan
chains 0 to 6 hold 742 flops each (741 and 740 in 3.0), with the eight load
flags of the read registers among them.

Release 3.2 has two layouts of the low-power speed grade. The base carries
spare-cell clusters for metal-only changes and a revision field in ``ID`` bits
7:0, and behaves at every port as release 3.1 does. ECO 1 on that base changes
the metal alone and makes two changes of function: ``STATUS.RUNNING`` reads 1
until the core cycle in which ``DONE`` is set, so that a status read never sees
both bits at 0 during an update (see Results during an update), and ``ID``
reads 0xCB7B0C02.

Sample ingest
~~~~~~~~~~~~~

A strobe can come in any cycle, back to back or 60 cycles apart as at the real
sample rate (64 cycles apart on the speed grade at 130.944 MHz). ``smp_data`` and ``smp_epoch`` count only with ``smp_strobe``.
Samples reach the half that is filling three cycles after their strobe, and a
half is complete four cycles after its 8,192nd strobe. An epoch changes the
half states two core cycles after its strobe, with ``ARM`` as it stood in the
strobe's cycle. With the epoch on the strobe after the 8,192nd, both halves
therefore read filling for one cycle before the finished half reads complete.
The block rules are in the specification, section Capture and start.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake on the host clock. You raise ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold all four until
``reg_ack`` rises. ``reg_err`` and ``reg_rdata`` are valid while ``reg_ack`` is
1. You then drop ``reg_req``. A new request may be raised as soon as
``reg_ack`` is 0; the port takes it once the core has dropped its side of the
previous one. For every request that is not refused by the ready rule (see
Resets) or cut by a reset, ``reg_ack`` rises with the sixth to ninth host clock
edge after ``reg_req`` rises, or after the seventh edge after ``host_rst_n``
rises when ``reg_req`` rose earlier, depending on the phase of the two clocks,
and falls with the first or second edge after ``reg_req`` falls. The core answers
every request within 8 core cycles of taking it.

The port captures address, write flag and data into host registers when it
takes a request. These registers are not cleared by either reset, and they are
reloaded only when the previous request and its acknowledge have both ended,
so the core performs exactly the request that was taken, or none.

Registers
---------

Addresses are word addresses. Reserved bits read 0 and are ignored on write.
A read or write of an address that is not listed, a write to a read-only
register and a read of a write-only one end with ``reg_err``.

============== =================== ====== =================================================================
address        name                access description
============== =================== ====== =================================================================
0x0000         ``ID``              R      0xCB7B0000 + 256 L + R, R the revision (see Identification)
0x0001         ``CONTROL``         W      bit 0 ``START``: start an update (refusal rules below); a write
                                          with bit 0 at 0 is taken and does nothing
0x0002         ``CAPTURE``         RW     bit 0 ``ARM``; read only: bits 3:2 half 0 state, 5:4 half 1 state
                                          (0 empty, 1 filling, 2 complete, 3 in use), bit 6 a complete half
                                          exists, bit 7 the newest complete half (valid with bit 6)
0x0003         ``STATUS``          R/W1C  bit 0 ``RUNNING`` (read only), bit 1 ``DONE``, bit 2 ``OVERRUN``,
                                          bit 3 ``SHORT_BLOCK``, bit 4 ``EDGE_LOW`` and bit 5 ``EDGE_HIGH``
                                          (results, cleared at start); writing 1 clears bits 1 to 3;
                                          a start leaves ``DONE`` as it is
0x0004         ``STALL``           RW     bit 0 ``ENABLE``, bits 15:8 ``DENSITY``, bits 31:16 ``SEED``
0x0008         ``CARR_FREQ``       RW     signed, 2^-32 cycles per sample, at sample 4,096
0x0009         ``CARR_PHASE``      RW     2^-32 cycles, at sample 0
0x000A         ``RATE_BASE``       RW     signed, 2^-48 cycles per sample squared
0x000B         ``RATE_STEP``       RW     signed, 2^-48 cycles per sample squared
0x000C         ``CODE_CHIP``       RW     bits 11:0, first chip (0 to 4,091)
0x000D         ``CODE_FRAC``       RW     bits 23:0, chip fraction in 2^-24 chip
0x000E         ``CODE_RATE``       RW     bits 23:0, chips per sample in 2^-24 chip (0x800000 is 1/2)
0x000F         ``PASSES``          RW     bits 3:0 rate count NR (1 to 8), bits 11:8 first group g0,
                                          bits 19:16 group count NG (g0 + NG at most G), bit 24 code bank
0x0010         ``RESULT_DELAY``    R      signed, 1/256 hypothesis (1/2,048 chip), sign-extended
0x0011         ``RESULT_DOPPLER``  R      signed, 1/256 bin, sign-extended
0x0012         ``RESULT_RATE``     R      signed, 1/256 rate step, sign-extended
0x0013         ``RESULT_POWER``    R      bits 23:0, power of the peak bin
0x0014         ``RESULT_PEAK``     R      bits 4:0 bin f, bits 12:8 lane j, bits 18:16 rate index r,
                                          bits 27:24 group g
0x0015         ``RESULT_SUM``      R      bits 27:0, sum of the powers that the update searched, upper bits
                                          read 0 (from release 1.1)
0x1000-0x11FF  ``CODE``            RW     word ``addr[7:0]`` of code bank ``addr[8]``, bits 15:0
0x2000-0x27FF  ``SURFACE``         R      surface SRAM ``addr[10]``, word ``addr[9:1]``, bits 31:0 for
                                          ``addr[0]`` 0 and bits 63:32 for 1
============== =================== ====== =================================================================

Every stored register resets to 0. ``ID`` is a constant, and the read-only
bits of ``CAPTURE`` show the halves, so ``CAPTURE`` reads 0x80 after reset (bit
7 has no meaning while bit 6 is 0).

Identification
~~~~~~~~~~~~~~

The constant 0xCB7B0000 + 256 L + R of the register table, where L is the
number of main lanes and R the revision, packs into three fields because L and
R are below 256. With the 12 lanes of the macro ``ID`` reads 0xCB7B0C01, or
0xCB7B0C02 in ECO 1 and ECO 2 of release 3.2.

====== ========= ==============================================================
bits   value     meaning
====== ========= ==============================================================
31:16  0xCB7B    Cubeb-TRK tag
15:8   L         main lanes, 12 (0x0C)
7:0    R         revision, 0x01 up to the base of 3.2, 0x02 in its ECO 1 and ECO 2
====== ========= ==============================================================

=================================== ============ ==========================
release                             ``ID``       read of 0x0015
=================================== ============ ==========================
1.0                                 0xCB7B0C01   ``reg_err``
1.1                                 0xCB7B0C01   ``RESULT_SUM``
2.0, the compact derivative         0xCB7B0C01   ``RESULT_SUM``
3.0, the speed grade                0xCB7B0C01   ``RESULT_SUM``
3.1, the low-power speed grade      0xCB7B0C01   ``RESULT_SUM``
3.2 base, spare cells               0xCB7B0C01   ``RESULT_SUM``
3.2 ECO 1, status and revision      0xCB7B0C02   ``RESULT_SUM``
3.2 ECO 2, reset races              0xCB7B0C02   ``RESULT_SUM``
=================================== ============ ==========================

Release 1.1 added ``RESULT_SUM`` and left ``ID`` as it was, release 2.0 has
the function of 1.1 on a smaller die, release 3.0 has it on that die at a
faster core clock, and release 3.1 has it at that clock with less power. All
five, and the base of 3.2, therefore read the same ``ID``. You tell release
1.0 from the later ones only by a read of 0x0015, which release 1.0 refuses
because the address is not listed there, and nothing on the port tells 1.1,
2.0, 3.0, 3.1 and the 3.2 base apart. ECO 1 of 3.2 changes the status read, so
it reads revision 0x02. ECO 2 of 3.2 changes only which of the port's and the
code memories' registers a reset clears, keeps revision 0x02, and nothing on
the port tells it from ECO 1. The revision field is set in metal, so a later
metal-only change can raise it.

Results during an update
~~~~~~~~~~~~~~~~~~~~~~~~

The search and the interpolation write the result registers while an update
runs, and a start clears only ``RESULT_SUM`` and the edge bits of ``STATUS``. A
read takes its register in one core cycle, so a single read never mixes two
values, but two reads during an update can return parts of different slots or
of different updates. Read the results once ``DONE`` is set. They then hold
until the next update replaces them as the table shows, and a core reset clears
them.

Slot n is searched during pass n + 1 and the last slot during the drain. Each
slot's largest power is compared with the best so far as soon as its search
ends, and a later slot replaces it only with a strictly larger power. The
interpolation follows the last slot, and the cycle counts below hold for an
update without stalls, which lengthen them.

====================== ==================================================== ===================
register               during an update                                     after ``DONE``
====================== ==================================================== ===================
``RESULT_DELAY``       the previous update's value, until the interpolation the update's value
                       writes the new one 22 core cycles before ``DONE`` is
                       set
``RESULT_DOPPLER``     the same, written 12 core cycles before ``DONE``     the update's value
``RESULT_RATE``        the same, written 2 core cycles before ``DONE``      the update's value
``RESULT_POWER``       the previous update's value until the search of slot the update's value
                       0 ends, then the largest power of the slots searched
                       so far
``RESULT_PEAK``        the previous update's value until the search of slot the update's value
                       0 ends, then the bin, lane, rate index and group of
                       the power in ``RESULT_POWER``
``RESULT_SUM`` (1.1)   0 until the search of slot 0 begins, then the sum of the update's sum
                       the powers searched so far
``STATUS.RUNNING``     1                                                    0, from one core
                                                                            cycle before
                                                                            ``DONE`` is set
                                                                            (3.2 ECO 1: from
                                                                            the cycle in
                                                                            which ``DONE``
                                                                            is set)
``STATUS.DONE``        unchanged by the start                               1
``STATUS`` edge bits   0                                                    the update's edge
                                                                            bits
====================== ==================================================== ===================

Release 1.0 behaves as the table shows without the row of ``RESULT_SUM``. Up
to the base of release 3.2, a status read can see ``RUNNING`` and ``DONE``
both 0 in the core cycle between them, and every result is final by then. A
host that polls ``RUNNING`` and then tests ``DONE`` must read ``STATUS`` once
more before it takes such an update for a refused one. In ECO 1 of release 3.2
``RUNNING`` reads as ``running`` or the one-cycle ``done`` pulse, so a read in
the cycle of that pulse sees ``RUNNING`` 1 and ``DONE`` 0, a read one cycle
later ``RUNNING`` 0 and ``DONE`` 1, and every read from the start taken until
``DONE`` is cleared sees one of the two set. A stall only stretches the pulse,
and the start refusal, the code bank check, the ``SURFACE`` check and the stall
request still use ``running`` alone. A start taken in the cycle of the done
pulse follows the completion: ``DONE`` and the finished update's edge bits are
set, and the new update then clears the edge bits.

``RESULT_SUM`` exists from release 1.1. It is cleared in the core cycle after
the start is taken, and the search adds each power as it forms it, so the sum
is complete once the last slot has been searched, shortly before the other
results are posted. Core reset clears it, and a write to it ends with
``reg_err``. The specification gives its definition (section Powers) and its
largest value (section Sizes).

Where requests meet
-------------------

========================================================================= ===========================================================
case                                                                      outcome
========================================================================= ===========================================================
``START`` while an update runs                                            ``reg_err``; the running update is unchanged
``START`` with no complete half                                           ``reg_err``
``START`` with NR 0 or over 8, NG 0, or g0 + NG over G                    ``reg_err``
``START`` with ``CODE_CHIP`` over 4,091                                   ``reg_err``
``CODE`` access to the bank of a running update                           ``reg_err``; the other bank can be read and written
``SURFACE`` read while an update runs                                     ``reg_err``
``SURFACE`` write                                                         ``reg_err``
register write during an update                                           taken; configuration applies at the next start
write of 1 to ``DONE`` in the cycle the update completes                  the set wins: ``DONE`` stays 1
epoch with no free half                                                   block skipped to the next epoch, ``OVERRUN`` set
epoch while a block fills                                                 block discarded, ``SHORT_BLOCK`` set, new block started
write of 1 to ``OVERRUN`` or ``SHORT_BLOCK`` in the cycle capture sets it the set wins: the bit stays 1
``START`` in the cycle that a half completes                              the order is free: the start sees the half as complete
                                                                          or not, and either outcome above follows
``ARM`` cleared while a block fills                                       the block completes
========================================================================= ===========================================================

Resets
------

================================================ =================================================================
event                                            outcome
================================================ =================================================================
``core_rst_n`` low alone                         Every core register returns to its reset value: the update stops,
                                                 both halves are empty, results and status are cleared, and
                                                 ``smp_armed``, ``irq_done`` and ``irq_status`` are 0. The SRAM
                                                 contents are kept. A request in flight ends with ``reg_err``,
                                                 unless its ``reg_ack`` rises with the first or second host clock
                                                 edge after ``core_rst_n`` falls. The core had then performed the
                                                 request and its answer had crossed to the host side, so the
                                                 answer is delivered as the core gave it. A request that ends with
                                                 ``reg_err`` may also have been performed just before the reset. A
                                                 register write performed in either case is undone by the reset,
                                                 but a ``CODE`` write stays in its SRAM. A request is refused with
                                                 ``reg_err`` until the core's ready state reaches the host side.
                                                 The core leaves reset at the second core clock edge after
                                                 ``core_rst_n`` rises and reports ready at the tenth. The host side
                                                 sees the ready state from the second host clock edge after that,
                                                 so a request raised before the first host clock edge after the
                                                 tenth core edge is refused.
                                                 The core acts on no request until 3 cycles after it reports ready,
                                                 and then only on one that it has first seen low, so a request held
                                                 from before the reset is never performed.
``host_rst_n`` low alone                         The host side of the port returns to idle: ``reg_ack``,
                                                 ``reg_err`` and ``reg_rdata`` are 0. The core is not affected and
                                                 an update continues. A request taken before the reset is performed
                                                 by the core exactly as taken, or not at all, and its answer is
                                                 dropped. The port takes a new request only after 8 host cycles
                                                 out of reset, so that any answer still in flight has arrived. A
                                                 request raised or still held while ``host_rst_n`` is low is then
                                                 taken as a new request. A master that is not reset with the host
                                                 side must therefore drop a request that the port took before the
                                                 reset, or the core performs it again.
request raised as ``host_rst_n`` rises           A request raised in the first host cycle after the reset is held
                                                 by the protocol and answered normally once the port takes it.
request raised as ``core_rst_n`` rises           A request raised in the first host cycle after the reset ends
                                                 with ``reg_err``, because the core is not yet ready.
================================================ =================================================================

While the core is in reset, strobes are ignored and no block is captured. While
the host side is in reset, ``reg_req`` is ignored.

Hold ``core_rst_n`` or ``host_rst_n`` low for at least 0.5 ns. The pulse need
not span a clock edge. It clears both stages of the domain's reset
synchroniser, and the domain then stays in reset until the second edge of its
clock after the pin rises, so every register of the domain is reset for more
than one clock cycle. A shorter pulse may not clear the synchroniser, and the
domain may then not be reset at all, or leave reset one edge early. In scan
mode the pins reach every register past the synchronisers, and you must hold
them low for at least 1 ns.
