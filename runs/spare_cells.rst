Spare cells in the base
=======================

Release 1.3 puts spare cells into the base layers of both grades, so that a
logic fix can later be made in metal and vias alone, and gives the core
clock's root finer choices. This record covers the two bases: run route-12
(900 MHz) and run route-1g-7 (1 GHz), both signed off as ``jhansi_ppe`` and
``jhansi_ppe_1ghz`` by the whole sign-off command with ``--record``, and the
runs that rebuilt them for the recording run of commit bd9ea77: route-13,
whose routed DEF equals route-12's byte for byte, and route-1g-12, the 1 GHz
base with a new power recovery, which meets the grade's power targets.

The rule and the group
----------------------

``flow/spares.tcl`` runs before the first global placement
(``PRE_GLOBAL_PLACE_SKIP_IO_TCL``). The group and its count are settings of
``flow/config.mk`` (``SPARE_*``), so the stage does not depend on any fix:

============== ============================================================== ==========
Row            Cells                                                          Area (um2)
============== ============================================================== ==========
Lower          TIELOx1, DFFHQNx1, BUFx2, XOR2xp5, 2 INVx1                     0.6561
Upper          TIEHIx1, 2 NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1, AO22x1          0.7290
Group                                                                         1.3851
============== ============================================================== ==========

The XOR2 is the kit's xp5 size, since an x1 XOR2 takes 32 groups to
45.72 um2, over the 45 um2 that the plan allows with the tie cells. Every
logic input and the flop's D sit on the group's tie-low net, every output is
open, and the tie-high cell is left free for a fix that needs a constant
one. The flop's clock pin joins the core gate's output net before the tree,
so the tree builder balances it as an ordinary sink. The logic cells and the
tie nets are kept from changes from the start. The flops are kept only once
the tree is built, since the tree builder stops on a kept flop, and the scan
steps leave them out because the swap to scan flops runs before the stage.

The stage lays a staggered lattice from the core centre, each lattice point
taking the nearest place within half a pitch where both rows of a group fit
clear of row ends, taps, macros and the pin channels, and keeps, of the
pitches from 20 to 32 um and 32 offsets each, the lattice that gives
exactly 32 groups and the shortest largest distance from a sample of the
standard-cell area to a group. Both grades' floorplans give the same
lattice: a pitch of 28.00 um, shifted a quarter of a row, and the same 32
places (``doc/spare_groups.svg``, drawn by ``make doc/spare_groups.svg``).

================================================ ============== ==============
Figure (own checks on the placed and routed DEF) route-12       route-1g-7
================================================ ============== ==============
Groups, cells                                    32, 448        32, 448
Area with the tie cells                          44.32 um2      44.32 um2
Placed utilization with the spares               55.87%         55.91%
Placed utilization without them                  55.67%         55.72%
Largest distance to a group's outline            15.8 um        15.8 um
Largest distance to a group's centre             16.9 um        16.9 um
Mean distance to a group's outline               8.0 um         8.0 um
Spare flops on clock tree nets                   32 on 23 nets  32
================================================ ============== ==============

``make check-spares`` (``scripts/check_spares.py``) finds each group whole,
every input on its own tie-low net, the outputs and tie-high nets open, the
cells fixed, the flops clocked from ``clk`` below the core gate, and the area
and distance within their limits (45 um2 and 16 um to a group's outline).
The farthest cells stand in the pin channels in front of the bank macros,
where the groups may not go. Measured to the group's centre, as the stage's
own sample does, the largest distance is 16.9 um, over the plan's "about
15 um". The check judges the distance to the outline, since a fix wires to
the spare cells' pins, and prints the distance to the centre beside it.
``make checks-fault-spares`` plants five faults in a placed DEF (a group
missing its XOR2, an input on the next group's tie net, a spare flop's
clock tied low, a group moved onto the next, a 33rd group), and the check
fails on each.

The own checks count the spares as they are. The gating check finds the 32
spare flops below the core gate and counts them (96.43% of 6,894 flops
behind gates; 96.42% of 6,862 without them). The scan check lists them
outside the chains with the reason and fails on any other flop left out
(``make checks-fault-scan-unchained``). The utilization check reads the
placed DEF with the spares in it.

The clock root
--------------

Release 1.2's nine root choices stepped about 14 ps at SS, and its 900 MHz
tree landed 4.2 to 4.3 ps late. The choices are now every pair of eight core
gate cells (ICG x1 in regular, low and super-low Vt, x2 in the three, x3 and
x4 in super-low Vt) and three pad options (none, one or two BUFx12f), 24 in
all. The gate cells step the mean arrival by 1 to 6 ps.

============================== ============================ ============================
                               route-12 (900 MHz)           route-1g-7 (1 GHz)
============================== ============================ ============================
Root kept                      ICGx2 SL, one BUFx12f pad    ICGx2 SL, no pad
Estimate, SS / FF              274.1 / 161.3 ps             268.7 / 164.0 ps
Measured mean, SS / TT / FF    274.8 / 202.1 / 162.4 ps     269.6 / 200.8 / 164.0 ps
Against 271.4 / 200.0 / 161.4  +3.4 / +2.1 / +1.0 ps        -1.8 / +0.8 / +2.6 ps
Estimate's error, SS / FF      +0.7 / +1.1 ps               +0.9 / 0.0 ps
============================== ============================ ============================

The estimate's offsets (-10 ps at SS, +2 ps at FF, on placement wires)
held within 1.1 ps on both new trees, so they were left as they are. The
900 MHz tree now lands 3.4 ps late at SS. No choice lowers the SS mean
without lowering the FF mean as well, so 2.7 ps is the nearest that the
estimate offered.

The 1 GHz grade's power recovery
--------------------------------

On the 1 GHz netlist with spares, every try of the power recovery with
threshold swaps was taken back (route-1g-6): the repair left a few ends
under its margin each time, and the stage kept only the sizing of
7,790 cells. Standard cells at full load then read 10.31 mW by the command,
over the grade's 9.93 mW. Tries at margins of 25 to 40 ps, at 25 and 50% of
the paths, and threshold swaps alone after the sizing were all taken back
too, in scratch runs on route-1g-6's routed database. ``flow/recover.tcl``
now swaps cells to regular Vt by slack where the kept try has no threshold
swaps: the cells with the most setup slack at SS go first, in steps of 4,096
halved on a step that takes the worst slack under the margin, clock cells,
kept cells and the barred masters left out. On route-1g-7 that swapped
12,032 cells and saved only 0.06 mW: the command reads 10.25 mW, still over
the 9.93 mW target, since the 900 MHz grade's saving came mostly from
sizing cells down, which the kept try did only for 7,790 cells. Tries at
margins of 5, 8 and 12 ps with every move, and sizing with buffer removal,
were also taken back or changed nothing, in a scratch run on the same
database. The miss stood in ``tb/pending`` (``power_1ghz_base``) until the
rebuilt base route-1g-12 met the targets (below). The 900
MHz grade keeps its first try with every move, so the step does not run
there: route-12 rebuilt with the new ``flow/recover.tcl`` gave the same
routed DEF, netlist and SPEF byte for byte (DEF MD5
91271834f879bb84edb8e9b801de2566).

The 1 GHz base rebuilt for the release
--------------------------------------

The 1 GHz base was built again before the release run, from the sources of
route-1g-7 first: its standard cells read 10.25 mW by the sign-off
command's power check alone, as route-1g-7's did (routed DEF MD5
cc1e0c576558a0a8806557ba34ae3761). The power check's per-cell table split
those 10.25 mW into 1.81 mW of clock-tree buffers, 1.67 mW of repair
buffers and inverters, 2.46 mW of scan flops and the logic, and put only
0.12 mW into leakage. In a scratch session on its routed database, with the
command's own activity of that run annotated pin by pin, one kept try with
every move took the standard cells from 10.11 to 8.60 mW at SS, most of it
from 29,000 threshold swaps (27,010 cells from low to regular Vt and 1,866
from super-low to low Vt gave 0.80 mW of it), and sizing alone to 9.81 mW.
The repair's messages show why that try is not kept in the flow: it stops
0.1 to 2 ps under its margin and then takes the whole result back (tools
notes). The runs that followed, each from synthesis to the routed and
repaired base and each judged by the command's power check alone:

============== ============================================================ ============ =============================
Run            Recovery                                                     Standard     Byte-swap ECO on it, flow's
                                                                            cells        extraction at SS
============== ============================================================ ============ =============================
route-1g-8     tries with every move at each margin from 10 to 15 ps, all   9.914 mW     not made
               taken back; sizing with threshold swaps kept at 10 ps
route-1g-9     route-1g-8, then threshold swaps by slack: 1,877 cells from  9.744 mW     -15.0 ps (eco-1g-try-1),
               super-low to low and 7,564 from low to regular Vt, each                   -23.7 ps with the other lane
               step held to the worst slack of 10 ps                                     nearest (eco-1g-try-2)
route-1g-10    as route-1g-9, every path through a swapped cell kept at     9.763 mW     -14.5 ps (eco-1g-try-3)
               30 ps: 1,501 and 7,070 cells
route-1g-11    as route-1g-9 with 1,000 ps kept, so 33 cells swapped        9.913 mW     +11.0 ps (eco-1g-try-4)
route-1g-12    as route-1g-9 with 50 ps kept: 1,076 and 6,223 cells         9.788 mW     +9.8 ps (eco-1g-2)
============== ============================================================ ============ =============================

On route-1g-9 the sign-off command's slack and electrical checks passed
(setup +15.6 ps at SS, hold +7.8 ps at FF) and ``make port-clock`` passed,
but the byte-swap fix on it missed setup at SS by 3.5 ps in the command's
slack check (eco-1g-try-1, 11 endpoints). The fix taps the output of an opcode
register, ``u_core.u_fetch.d_bundle[65]``, for its new opcode test in the
nearest spare group, 11.6 um away. That adds 4.5 fF to a scan flop's x1
output and cost that register's paths 38 ps on the flow's extraction, and
the swaps had left one of them, into the bundle store's address, 23.6 ps.
Route-1g-11 shows that the tap fits when the swaps leave the register's
paths alone. ``flow/recover.tcl`` therefore holds every path through a
swapped cell at ``RECOVER_SWAP_MARGIN`` (50 ps in ``flow/backend.mk``),
more than such a tap costs, and the release's base route-1g-12 was built
with it. The margin is a setting of the flow, not of this fix: it keeps the
slack on every register's paths that a later tap of a register would need.

Results against release 1.2
---------------------------

================================== ============= ============= ============= ============= =============
Figure                             route-10      route-12      route-1g-4    route-1g-7    route-1g-12
================================== ============= ============= ============= ============= =============
Standard cells, command            8.51 mW       8.57 mW       9.66 mW       10.25 mW      9.79 mW
Standard cells, own report         10.52 mW      10.60 mW      12.17 mW      12.91 mW      12.34 mW
Setup at SS                        +28.3 ps      +20.3 ps      +31.1 ps      +20.8 ps      +22.3 ps
Hold at FF                         +4.7 ps       +5.8 ps       +5.7 ps       +6.4 ps       +7.1 ps
Idle / full load                   2.14%         1.98%         2.18%         2.36%         1.97%
One thread / full load             28.9%         30.3%         28.8%         30.3%         30.4%
SLVT share                         3.3%          3.3%          6.8%          10.9%         5.0%
Static drop                        1.58%         1.58%         1.71%         1.71%         1.71%
================================== ============= ============= ============= ============= =============

Both bases passed the whole sign-off command (SIGNOFF PASS, ``--record``),
route-12 every own check, ``make port-clock`` and ``make port-paths``.
Route-1g-7 missed its power targets by 0.32 mW (3.2%) by the command and by
0.41 mW by the own report, which the sign-off command does not judge.
Route-13 and route-1g-12, the bases of the recording run of commit bd9ea77
(``runs/record_13.rst``), passed the whole sign-off command with
``--record``, every own check, ``make port-clock`` and ``make port-paths``;
route-1g-12 meets the power targets by 0.14 mW (1.4%) and 0.16 mW. The
900 MHz base's standard cells read 0.06 mW more than release 1.2's, and its setup slack at SS fell from +28.3 to +20.3 ps,
both on a new placement that the recovery took to its margin.
