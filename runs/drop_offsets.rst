Static drop over the bump offsets
=================================

The chip's bump array lands on each copy of the block at 50 um pitch, VDD
and VSS alternating, at whatever offset the copy's position gives it. Until
now the floorplan wrote sign-off's feed points for one lattice only, with a
VDD bump 25 um right of and above the die's lower-left corner, and every
signed-off drop figure held for that offset alone.

The feed points are now written by ``make power-sources`` from the
floorplan's database at the origin in ``flow/power_sources.mk``, and a new
origin reruns no layout stage. ``make drop-offsets`` solves the static drop
of both rails with OpenROAD's ``analyze_power_grid`` on a grade's routed DEF
and SPEF, with the full-load workload's activity and each macro at its own
power plus the planned 3 or 2 mW, as sign-off counts it. The VDD lattice
repeats under shifts of (100, 0) and (50, 50) um, and a shift of (50, 0)
swaps VDD and VSS, so origins with x in [0, 100) and y in [0, 50) cover
every offset. The sweep solves a 10 um grid over that range, then 2.5 um
windows of +-7.5 um around the worst four until they stop moving. ``make
drop-check`` fails unless the committed feed points are those of the worst
origin.

Runs
----

All runs below were made in a separate clone with the RTL of commit
2c70775 and the flow of commit 3118e3d (the placed runs with its
predecessors), with four threads for the layout and four solver sessions of
two threads.

=============== ============================================ ===================================
Run             Layout                                       Use
=============== ============================================ ===================================
drop-1          900 MHz placed, default activity             first ranking, dropped
drop-2          900 MHz placed, full-load activity           estimate, macros at planned power
                                                             only
drop-3          900 MHz routed                               sweep and sign-off at two origins
drop-1g-1       1 GHz routed                                 sweep and sign-off at the worst
drop-1g-2       1 GHz routed, M8 and M9 straps 1.5 um wide   trial of a grid change
drop-4          900 MHz routed, M8 and M9 straps 1.5 um wide as drop-1g-2
=============== ============================================ ===================================

One ``analyze_power_grid`` solve of one net took 0.36 to 0.45 s on the routed
layout. An origin, both nets with the feed points written and the cell pins'
voltages read back, took 0.7 to 1.4 s, and a session read the layout, wires
and activity in 2.3 to 3.8 s. The default sweep solved 269 origins in 69 s
(drop-3) and 275 in 86 s (drop-1g-1). A whole 2.5 um grid over the period,
800 origins, took 181 s on drop-3 and found the same worst origin, and a
0.5 um refinement around it found nothing worse.

Results
-------

The sweep and the sign-off command (``--only power,ir``) read the same
layouts with the same feed points:

======================= ============ ================ ================ ==================
Run, origin (um)        Sweep VDD    Sweep VSS        Sign-off VDD     Sign-off VSS
======================= ============ ================ ================ ==================
drop-3, (25, 25)        1.46%        1.98%            1.35%            1.58% (11.1 mV)
drop-3, (45, 47.5)      1.67%        3.00%            1.49%            2.40% (16.8 mV)
drop-1g-1, (25, 25)     1.65%        2.14%            not run          not run
drop-1g-1, (45, 47.5)   1.80%        3.20%            1.60%            2.56% (17.9 mV)
drop-1g-2, (25, 25)     1.29%        1.57%            not run          not run
drop-1g-2, (45, 45)     1.25%        2.25%            1.20%            1.79% (12.5 mV)
drop-4, (25, 25)        1.15%        1.46%            not run          not run
drop-4, (45, 45)        1.16%        2.10%            1.11%            1.67% (11.7 mV)
======================= ============ ================ ================ ==================

Sign-off reads 0.80 times the sweep's VSS drop at every origin that both
read, and the worst pins are the same cells, so the sweep ranks the offsets
as sign-off does. At (25, 25) drop-3 gives release 1.4's 1.58%. The worst
origin is (45, 47.5) in both grades, where the 900 MHz grade passes by
0.005% and the 1 GHz grade fails:

.. code-block:: text

   drop/VDD pass 1.6 % (at most 2.4), 11.2 mV at u_core.u_fetch.u_bank0_narrow.u_macro (10.52, 23.328)
   drop/VSS fail 2.5596 % (at most 2.4), 17.9 mV at u_core.u_fetch.u_bank0_narrow.u_macro (10.52, 22.944)

At that origin the VSS bump at (-5, 47.5) overhangs the west edge by 3 um
and lands on no strap, and the one at (45, -2.5) overlaps the die's bottom
by 5.5 um and feeds two points a strap. The bundle-store macros of bank 0 in
the south-west corner then draw their VSS current from bumps 80 to 90 um
away, and it runs in the M8 and M9 straps. Halving one group of layers'
resistance at a time in the sweep gave the share of each:

=============================== ============
Resistance halved               VSS drop
=============================== ============
none                            3.00%
M8 and M9                       1.91%
M5 and M6                       2.56%
M7                              2.81%
M1 to M4                        2.88%
Vias                            2.91%
=============================== ============

Drop-1g-2 and drop-4 widened the M8 and M9 straps from 1 to 1.5 um at the
same 2.5 um pitch, with the spacing of 1 um that the technology LEF asks of
straps 1 um and wider, and the grid builder kept all 30 straps of each net
on each layer. The worst origin moved to (45, 45) in both grades, and
sign-off read 1.79% (1 GHz) and 1.67% (900 MHz) there. The sign-off
command's grid and DRC checks passed on drop-1g-2, the deck on 52 of the
die's 256 windows as it draws them.

The check
---------

On drop-3, with the feed points of (25, 25) still committed, ``make
drop-check`` failed as it must:

.. code-block:: text

   drop offsets: 269 origins, the worst 45.000 47.500 at 2.9986 %, feed points build/layout/drop_offsets/refine1/session2/sources/45.000_47.500.toml
   drop offsets: FAIL, flow/jhansi_ppe.power_sources.toml holds other feed points than the worst origin's (it names no origin)

With the feed points of (45, 47.5) written by ``make power-sources`` it
passed. ``make drop-check-fault`` caught both of its planted faults, the
feed points of the least drop (70, 0) and a sweep without the result of its
worst origin, and a sweep whose sessions could not read the activity failed
with the session's own message.

What failed on the way
----------------------

Drop-1 took the timer's default activity on the placed database, which put
its worst pin in the north-east and ranked (10, 10) worst, with the macros
counted either way. Drop-2, with the full-load activity on the placed
netlist, and the first sweep of drop-3 both replaced the macros' Liberty
power by the planned figure. They found the window macro in the north-west
at (92.5, 7.5) worst, with 1.84% and 1.88%, and read 1.13 and 1.16% at
(25, 25) where sign-off read 1.35 and 1.58% on the same layout. Sign-off adds
the planned figure to the macro's own power (``signoff help layout``, ir),
which puts 11 mW more in the macros. With the sum, the sweep's worst pins
became sign-off's and the worst origin moved to (45, 47.5). The placed
database of drop-2, swept again with the sum, gave (45, 47.5) too, with
2.94% against drop-3's 3.00%.

A 0.5 um refinement with windows of +-2.5 um settled on (92, 7.5) at 2.77%
and missed (45, 47.5), which lies 7.5 um from its nearest coarse point, so
the sweep now refuses windows narrower than half the coarse step.

Not run
-------

The layouts were of the RTL of 2c70775, not the later reset changes. The
sign-off command ran only its power and ir checks on these layouts, not at
(25, 25) on the 1 GHz grade, and its grid and DRC checks on drop-1g-2 alone.
The trial grid was not timed and is not in the flow. The committed feed
points are still those of (25, 25).
