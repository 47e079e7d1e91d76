Testbench, coverage and mutants
===============================

Runs bench-1 and bench-2 are ``signoff run signoff/cubeb_trk.toml --only
lock,design,bench,coverage,mutants`` on the frozen RTL (commit d95dad3) with
the ten testbench runs of design.json. Run bench-1 used the testbench of commit
72fe38d, run bench-2 that of commit f9cc17c.

In bench-1 one survivor of the draw was reachable::

  survivor 105 (control): rtl/cubeb_regport.sv:107: 'accept && ready_seen' stuck
  at 1 as the condition of 'if (accept && ready_seen) begin', in the logic of
  u_regport.hold_wdata

With that mutant the held write data follows the bus, so a host reset that
meets a request in the core's synchroniser can write data that nobody sent
(the second review's case S4). The ``resets`` run placed its host resets at
random times, which seldom fell in the few nanoseconds between the port
forwarding a write and the core taking it. Bench-2 adds a sweep of 24 host
resets over that window, and catches the mutant on six of seven seeds, the
design's seed among them (checked by hand on a mutated copy of the RTL).

======================== ============== ==============
figure                   bench-1        bench-2
======================== ============== ==============
lines covered            99.5%          99.5%
branches covered         98.0%          98.0%
mutants caught, all      27 of 30       27 of 30
mutants caught, control  18 of 20       19 of 20
longest update           262,711 cycles 262,711 cycles
update passes            32             32
testbench simulation     27 s           27 s
======================== ============== ==============

The remaining survivors (FFT stage 4 saturation, rate index clear at start,
reset synchroniser first stage, cross power register reset) cannot be reached
from the ports; tb/README.rst gives the reason for each. The uncovered lines
and branches are the FFT saturations that lane sums never reach.
