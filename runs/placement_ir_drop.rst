Static drop on the first placed database
========================================

The first placed database was checked for static drop before RTL freeze, as
the design review asked (DR-6). The design had 39,700 cells and 6,539
registers, on a die of 151 x 151 um with nine bumps over it, five VDD and four
VSS. Sign-off's ir check needs extracted wires, so the placed design was first
routed without a clock tree, and its power was taken from the full-load run of
the testbench. The clock tree's power is therefore missing from both figures.

In the first run, M8 and M9 carried straps only under the bump rows and
columns, six 1 um straps under each 16 um pad. VDD passed, and VSS failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 480 s
         fail drop/VSS: 2.7857 % (at most 2.4), 19.5 mV at u_core.u_fetch.u_bank0_narrow.u_macro (10.52, 22.944)

The worst point is the 256x64 macro of bank 0, in the south-west corner. All
four corners of the bump lattice carry VDD bumps, so each bundle-store macro
there is about 50 um from the nearest VSS bump, and its current crossed three
1 um M8 or M9 straps on the way. The same straps were then laid over the whole
core, alternating between VDD and VSS at the same 2.5 um pitch, so that every
pad still lands on three straps of its own net and the lateral current has the
full width of both layers.

====== ===================== ======================
Net    Straps under bumps    Straps over the core
====== ===================== ======================
VDD    2.26% (15.8 mV)       1.38% (9.7 mV)
VSS    2.79% (19.5 mV)       1.56% (10.9 mV)
====== ===================== ======================

The limit is 2.4% at full-load power. Both figures rest on the typical-only
macro views and the plan's macro powers, so they are estimates, and the clock
tree will add to the current. The check is to be repeated on the routed
database.
