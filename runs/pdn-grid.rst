Power grid: rails could not reach TopMetal1
===========================================

The first grid had Metal1 rails connected straight to TopMetal1, as the kit's
grid does, with Metal5 straps across the core for the SRAMs. It was built on the
development stub of the top (same ports, floorplan and SRAMs, little logic), and
pdngen stopped::

  [WARNING PDN-0178] Remaining channel (10.0800, 200.1200) - (2005.4400, 215.6800) on Metal1 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

Metal1 and Metal5 both run horizontally, so a Metal5 strap lies along the rails
below it and cuts the via stacks from those rails up to TopMetal1. Every 49 um a
band of rails was left without a connection. Moving the Metal5 straps midway
between two rails did not help.

Fix
---

The core grid now has Metal4 straps (1.2 um every 50.4 um) that cross the rails.
The rails connect to Metal4, Metal4 to Metal5 and Metal5 to TopMetal1. The SRAMs
have a macro grid of Metal5 straps every 25.2 um that cross their Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join TopMetal1. TopMetal2 is left
free.

======================== ================== ======================
grid                     pdngen             check_power_grid
======================== ================== ======================
rails to TopMetal1       PDN-0179, stopped  not reached
rails to Metal4          built              VDD and VSS connected
======================== ================== ======================

The grid's IR drop was not analysed at this stage.
