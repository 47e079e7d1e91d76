Static drop with the chip's feed points
=======================================

Run ir-1 was ``signoff run signoff/cubeb_trk.toml --only power,ir`` on the
layout of run route-2, with the feed points of ``signoff/power_sources.toml``
(commit 7240b0d). Run signoff-2 had taken every TopMetal1 strap of the block as
an ideal supply along its whole length, which shows little. Here the supply
enters only where chip TopMetal2 straps, taken as 300 um apart for each rail
and the two rails 150 um apart, would cross the block's straps: 130 points on
VDD and 108 on VSS. The power comes from the workload run of the testbench on
the final netlist::

  PASS  ir           2 of 2 items passed, 396 s
        note: static, with ideal supplies: VDD at the 130 points of power.sources; VSS at the 108 points of power.sources
  drop/VDD  0.12633 % (at most 3), 1.52 mV at clkbuf_0__00432_ (1599.32, 679.947)
  drop/VSS  0.094 % (at most 3), 1.13 mV at _27549_ (1583.63, 676.372)

============================= ==============
figure                        ir-1
============================= ==============
power (mW)                    20.9
clock power (mW)              7.2
memories (mW)                 0.08
worst drop on VDD             0.13%, 1.52 mV
worst drop on VSS             0.09%, 1.13 mV
============================= ==============

The memories' Liberty views give them little internal power, so their share is
probably understated, and the figure is an estimate to that extent. The chip
grid's own drop to the block's pins adds to these figures and is not known
here. Glitch power is left out, since the activity comes from a simulation
without cell delays.
