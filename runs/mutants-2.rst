Mutants, second attempt
=======================

Run bench-3 is ``signoff run signoff/cubeb_trk.toml --only
lock,design,bench,coverage,mutants`` on the frozen RTL (commit d95dad3) with
the ten testbench runs of design.json and the testbench of commit 02ca91e. The
same command on the testbench of run bench-2 was repeated first and gave the
same four survivors, so the draw has not moved.

The survivor that a test could reach was the reset of the first stage of the
core's reset synchroniser::

  survivor 18 (all): rtl/cubeb_reset_sync.sv:14: u_core_reset_sync.stage1_q is
  never reset

Without that reset the first stage is already set when ``core_rst_n`` rises, so
the core leaves reset at the first core edge instead of the second, and its
ready state rises at the ninth core edge instead of the tenth. The host side
samples the ready state on a clock 2.5 times slower, so the shift shows at the
port only when a host edge falls between the ninth and tenth core edges, and
only for a request raised in the few nanoseconds after the tenth. The
``resets`` run released its core resets at random phases and then polled the
port with whole handshakes several host cycles apart, and the mutant went
unseen.

The ``resets`` run now has four ready probes after its core reset trials. Each
holds ``core_rst_n`` low for 6 to 12 core cycles and releases it just after a
core edge chosen so that a host edge falls between the ninth and tenth core
edges after the release. It then raises
a read of ``ID`` at the tenth core edge. The interface guide places the ready
state on the host side no sooner than 10 core cycles and 2 host cycles after
``core_rst_n`` rises, so the port must refuse that read. With the mutant the
read is performed. The guide gives only a lower bound, which the design meets
with no margin, so the probe sits exactly on it.

The new check failed as intended on three bad inputs. A copy of the RTL with the
first stage's reset removed fails the ``resets`` run for
each of seeds 1 to 8 at the first probe, while the real RTL passes all eight.
Raising the probe one host cycle late (``+inject=ready``) fails the real design
with the same message, and mutant 18 of the draw fails it in the sign-off's own
mutant run::

  BENCH FAIL: request raised at the tenth core edge after core reset was not
  refused (probe 0) (test resets, at 420.804 us, core cycle 51658)

=========================== ============== ==============
figure                      bench-2        bench-3
=========================== ============== ==============
lines covered               99.5%          99.5%
branches covered            98.0%          98.0%
mutants caught, all         27 of 30       28 of 30
mutants caught, control     19 of 20       19 of 20
longest update              262,711 cycles 262,711 cycles
testbench simulation        27 s           28 s
=========================== ============== ==============

By the analysis below, none of the three remaining survivors changes an output
for any input sequence. Stage 4 of the FFT rotates only halved differences,
which are never below -32,767, so its saturation of -32,768 is never used. The
sequencer's rate index is already 0 whenever a start is taken, because every
update wraps it at its last pass and a core reset clears it. The peak search's
cross power register copies a flag that is reset, so it is 0 from the first core
edge of a reset, and the neighbour it selects is always reloaded before the
interpolation reads it. The testbench guide, section Surviving mutants, gives
the reasons in full. These are arguments from the RTL and were not proved by a
tool, and the sign-off's own proof left them undecided.

A first version of the probes also released every other core reset with a
pulse shorter than one core cycle. That passed on the RTL in Verilator and in
the simulator, but in the netlist simulation of the mutant runs such a pulse
left the first synchroniser stage set. The ``resets`` run then failed on that
build with no mutant selected, as it did with three unrelated ones. The probes
now keep core edges inside every reset, and the testbench guide lists a reset
shorter than a core cycle under Not checked.

The repeat of run bench-2 also took 28 s, so the probes cost no measurable
time. All ten testbench runs pass on the RTL in the simulator as well as in
Verilator. The sign-off's gate-level group (``--only gatesim``) passed 20 of 20
items on both netlists. That run and the simulator's runs used a testbench that
differed from commit 02ca91e only in comments.
