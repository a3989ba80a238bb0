Recording run of 1.3
====================

Runs route-13 and eco-2 (900 MHz) and route-1g-12 and eco-1g-2 (1 GHz) are
the recording run of Jhansi-PPE 1.3 at commit bd9ea77. They were built and
signed off in a clean clone of that commit, with the locked limits beside
it, an empty build folder and an empty home folder, by two invocations:

- ``make -j2 signoff SIGNOFF_ARGS="--release --record" SIGNOFF_CORES=7``
  from 15:28:58 UTC, meant as the release run. The sign-off command refused
  the pair of options as soon as the 900 MHz layout was built ("SIGNOFF
  ERROR: CI and releases compare figures with the record; write it in a
  run of your own"), and the run was stopped at 15:44 while the 1 GHz
  grade's power recovery ran.
- ``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=7`` in the same
  clone from 15:44:25 to 17:42:35 UTC, which took the 900 MHz layout from the
  first invocation, built the rest, and ran the whole sign-off command with
  ``--record`` on all four configurations, every own check, ``make
  port-clock`` and ``make port-paths`` of each, as ``make signoff`` does for
  a release. It wrote ``runs/signoff.csv``.

The release run of 1.3, with ``--release``, followed on the same sources
(commit 8ca9c22) and built the same four routed DEFs (``release_13.rst``).

Results
-------

All four configurations passed the whole sign-off command with
``--record``:

.. code-block:: text

   SIGNOFF PASS jhansi_ppe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS jhansi_ppe_1ghz: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS jhansi_ppe_bswap: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS jhansi_ppe_1ghz_bswap: 30 passed; not applicable: antenna, levels, faults, record

The 900 MHz grade's routed DEFs equal those of route-12 and eco-1 byte for
byte (MD5 91271834f879bb84edb8e9b801de2566 and
2eeda3d8dc558ed8422e9b390d732afb), so its figures are those of
``runs/spare_cells.rst`` and ``runs/eco_bswap.rst``. The 1 GHz base is new
(MD5 f0b716e7559bf3178357083dff48a3f4): its power recovery keeps sizing
with threshold swaps at 10 ps and then swaps 1,076 cells from super-low to
low Vt and 6,223 from low to regular Vt by slack, each path through a
swapped cell kept at 50 ps (``runs/spare_cells.rst``, section The 1 GHz base
rebuilt for the release). Its ECO eco-1g-2 makes the same 85 edits as
eco-1g-1 (``eco/bswap_1ghz.edits`` unchanged).

================================== ============= ============= ============= =============
Figure                             route-13      eco-2         route-1g-12   eco-1g-2
================================== ============= ============= ============= =============
Cells added, removed, moved,       (base)        0, 0, 0, 0    (base)        0, 0, 0, 0
resized against the base
Nets rerouted by the ECO           (base)        27            (base)        32
Setup at SS                        +20.3 ps      +20.3 ps      +22.3 ps      +23.8 ps
Hold at SS / FF                    +23.2 /       +23.2 /       +27.7 /       +27.7 /
                                   +5.8 ps       +5.8 ps       +7.1 ps       +7.1 ps
Standard cells, command            8.569 mW      8.574 mW      9.788 mW      9.793 mW
Standard cells, own report         10.60 mW      10.61 mW      12.34 mW      12.35 mW
Static drop                        1.58%         1.58%         1.71%         1.71%
DRC stock markers, violations      52,222, 0     52,234, 0     52,888, 0     52,892, 0
Coverage, lines / branches         99.5 / 97.9%  99.5 / 97.9%  99.1 / 97.6%  99.1 / 97.6%
Mutants caught, all / control      26/30, 19/20  26/30, 19/20  26/30, 19/20  26/30, 19/20
================================== ============= ============= ============= =============

Every own check passed on all four layouts, and so did the port clock check
and the port paths:

.. code-block:: text

   power ratios: full_load: 17170 cycles, window 3445.8 to 14995.7 ns, 10.5986 mW of standard cells (route-13)
   power ratios: idle / full load 1.98%, one thread / full load 30.34% (route-13)
   port clock: mean arrival PASS, SS clk 274.8 ps against the published 271.4 ps, +3.4 ps (route-13 and eco-2)
   port clock: SS worst setup slack +30.2 ps at egr_ready (route-13), +29.7 ps (eco-2)
   port clock: FF worst hold slack +7.4 ps at pkt_data[6] (route-13), +7.6 ps (eco-2)
   power ratios: full_load: 17511 cycles, window 3405.5 to 13815.5 ns, 12.3389 mW of standard cells (route-1g-12)
   power ratios: full_load: 17511 cycles, window 3405.5 to 13815.5 ns, 12.3456 mW of standard cells (eco-1g-2)
   power ratios: idle / full load 1.97%, one thread / full load 30.39% (route-1g-12), 30.41% (eco-1g-2)
   port clock: mean arrival PASS, SS clk 269.8 ps against the published 271.4 ps, -1.6 ps (route-1g-12 and eco-1g-2)
   port clock: mean arrival PASS, FF clk 164.1 ps against the published 161.4 ps, +2.7 ps (route-1g-12 and eco-1g-2)
   port clock: SS worst setup slack +21.0 ps at map_req_ready (route-1g-12), +21.7 ps (eco-1g-2)
   port clock: FF worst hold slack +13.5 ps at cfg_wdata[26] (route-1g-12 and eco-1g-2)
   clock gating: 6648 of 6894 flops behind the core gate, 96.43% (all four)
   SLVT share: 3.34% (route-13, eco-2), 5.00% (route-1g-12, eco-1g-2)
   scan: 16 of 16 chains; reset: 8 of 8 control outputs known; memory BIST: 3 of 3 runs as expected (all four)
   SRAM idle: 0 toggles on macro enables and clocks (all four)
   spares: PASS, largest distance 15.8 um to a group's outline (route-13, route-1g-12)
   in-to-out paths: none in func, shift and mbist (all four)

============================================ =====================
Step, both grades side by side               Wall time (UTC)
============================================ =====================
900 MHz layout, first invocation             15:28:58 to 15:33
1 GHz layout, second invocation              15:44:25 to 15:55
Sign-off command, 900 MHz / 1 GHz base       15:44 to 16:12 / 15:56 to 16:27, PASS
Own checks, port clock, port paths           to 16:34 / to 16:50, pass
ECO layout, 900 MHz / 1 GHz                  to 16:35 / to 16:52
Sign-off command, 900 MHz / 1 GHz ECO        16:35 to 17:03 / 16:52 to 17:21, PASS
Own checks, port clock, port paths of ECOs   to 17:24 / to 17:42:35, pass
Hand-off views, both grades                  17:44:07 to 17:46:20, written
============================================ =====================

After the run, ``make views`` and ``make GRADE=1ghz views`` in the same
clone wrote every hand-off view of the four databases, each ECO's GDS equal
to its layout's, and read the timing models and abstracts back. The
gating, SLVT, utilization, spare and clock-tree checks of both bases were
run once more in the clone at about 16:57, after the bases' own step and
while the ECO steps ran, to print their figures for this record, and gave
the same results; ``make power-reports`` wrote the ECOs'
power reports from the run's own power logs, and ``make GRADE=1ghz
port-clock-record`` and ``make GRADE=1ghz eco-records`` wrote the 1 GHz
grade's port tables (``runs/port_endpoints_1ghz_*.txt``) and worst paths
(``runs/worst_paths_13.rst``). Scratch jobs of the 1 GHz power work ran beside the
first invocation, and a three-minute scratch ECO on route-1g-12's database
beside the second, at about 16:00.
