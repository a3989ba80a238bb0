Release run of 1.3
==================

Runs route-14 and eco-3 (900 MHz) and route-1g-13 and eco-1g-3 (1 GHz) are
the release run of Jhansi-PPE 1.3. A clean clone of commit 8ca9c22, with
the locked limits beside it, an empty build folder and an empty home
folder, ran ``make -j2 signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=7`` to
its end in one invocation, from 18:15:23 to 20:24:04 UTC, 129 minutes, and
then ``make views`` and ``make GRADE=1ghz views`` (to 20:26:36). The make
built both grades' bases and both byte-swap ECOs, ran the whole sign-off
command with the release bars on each of the four configurations, and ran
every own check, ``make port-clock`` and ``make port-paths`` on each routed
layout. Commit 8ca9c22 holds the sources of commit bd9ea77, from which the
recording run of 1.3 was built and recorded (``record_13.rst``,
``signoff.csv``); the commits between them change only documents and run
records. No other job ran on the machine beside the release run.

Each routed DEF equals the recording run's byte for byte, so the figures of
``record_13.rst``, ``spare_cells.rst`` and ``eco_bswap.rst`` hold for the
release:

=========== ================================= ===========
Run         Routed DEF, MD5                   Equal to
=========== ================================= ===========
route-14    91271834f879bb84edb8e9b801de2566  route-13
eco-3       2eeda3d8dc558ed8422e9b390d732afb  eco-2
route-1g-13 f0b716e7559bf3178357083dff48a3f4  route-1g-12
eco-1g-3    c353de46e5dcbac527cf21d47394103e  eco-1g-2
=========== ================================= ===========

Results
-------

All four configurations passed with the release bars, the lock compared and
each run held to ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS jhansi_ppe: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       4 of 4 items passed, 214 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS jhansi_ppe_1ghz: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       5 of 5 items passed, 201 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS jhansi_ppe_bswap: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       5 of 5 items passed, 201 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS jhansi_ppe_1ghz_bswap: 31 passed; not applicable: antenna, levels, faults

The figures below are read from each configuration's sign-off report of
this run; setup and hold are the worst over the three modes.

================================== ============= ============= ============= =============
Figure                             route-14      eco-3         route-1g-13   eco-1g-3
================================== ============= ============= ============= =============
Cells added, removed, moved,       (base)        0, 0, 0, 0    (base)        0, 0, 0, 0
resized against the base
Nets rerouted by the ECO           (base)        27            (base)        32
Setup at SS                        +20.3 ps      +20.3 ps      +22.3 ps      +23.8 ps
Hold at SS / FF                    +23.2 /       +23.2 /       +27.7 /       +27.7 /
                                   +5.8 ps       +5.8 ps       +7.1 ps       +7.1 ps
Mean clock arrival at SS, TT, FF   274.5, 202.3, 274.5, 202.3, 269.8, 201.3, 269.8, 201.3,
(sign-off command, ps)             162.9         162.9         164.7         164.7
Standard cells, command            8.569 mW      8.574 mW      9.788 mW      9.793 mW
Standard cells, own report         10.60 mW      10.61 mW      12.34 mW      12.35 mW
Static drop                        1.58%         1.58%         1.71%         1.71%
DRC stock markers, violations      52,222, 0     52,234, 0     52,888, 0     52,892, 0
Coverage, lines / branches         99.5 / 97.9%  99.5 / 97.9%  99.1 / 97.6%  99.1 / 97.6%
Mutants caught, all / control      26/30, 19/20  26/30, 19/20  26/30, 19/20  26/30, 19/20
================================== ============= ============= ============= =============

The ECOs made the edit lists ``eco/bswap.edits`` (77 edits, 13 spare cells)
and ``eco/bswap_1ghz.edits`` (85 edits, 15 spare cells). Every own check
passed on all four layouts, and so did the port clock check and the port
paths:

.. code-block:: text

   power ratios: full_load: 17170 cycles, window 3445.8 to 14995.7 ns, 10.5986 mW of standard cells (route-14)
   power ratios: full_load: 17170 cycles, window 3445.8 to 14995.7 ns, 10.6051 mW of standard cells (eco-3)
   power ratios: idle / full load 1.98%, one thread / full load 30.34% (route-14), 30.36% (eco-3)
   port clock: mean arrival PASS, SS clk 274.8 ps against the published 271.4 ps, +3.4 ps (route-14 and eco-3)
   port clock: SS worst setup slack +30.2 ps at egr_ready (route-14), +29.7 ps (eco-3)
   port clock: FF worst hold slack +7.4 ps at pkt_data[6] (route-14), +7.6 ps (eco-3)
   power ratios: full_load: 17511 cycles, window 3405.5 to 13815.5 ns, 12.3389 mW of standard cells (route-1g-13)
   power ratios: full_load: 17511 cycles, window 3405.5 to 13815.5 ns, 12.3456 mW of standard cells (eco-1g-3)
   power ratios: idle / full load 1.97%, one thread / full load 30.39% (route-1g-13), 30.41% (eco-1g-3)
   port clock: mean arrival PASS, SS clk 269.8 ps against the published 271.4 ps, -1.6 ps (route-1g-13 and eco-1g-3)
   port clock: mean arrival PASS, FF clk 164.1 ps against the published 161.4 ps, +2.7 ps (route-1g-13 and eco-1g-3)
   port clock: SS worst setup slack +21.0 ps at map_req_ready (route-1g-13), +21.7 ps (eco-1g-3)
   port clock: FF worst hold slack +13.5 ps at cfg_wdata[26] (route-1g-13 and eco-1g-3)
   clock gating: 6648 of 6894 flops behind the core gate, 96.43% (all four)
   SLVT share: 3.34% (route-14, eco-3), 5.00% (route-1g-13, eco-1g-3)
   clock tree: insertion 311.0 / 229.4 / 184.8 ps, skew 31.2 / 23.4 / 19.7 ps at SS / TT / FF (route-14, eco-3)
   clock tree: insertion 305.2 / 225.8 / 187.9 ps, skew 24.9 / 18.1 / 21.0 ps at SS / TT / FF (route-1g-13, eco-1g-3)
   utilization: 55.87% with the spare cells, 55.67% without them (route-14)
   utilization: 55.91% with the spare cells, 55.72% without them (route-1g-13)
   spares: 448 spare cells in 32 groups, 44.32 um2; largest distance 15.8 um to a group's outline (route-14, route-1g-13)
   scan: 16 of 16 chains; reset: 8 of 8 control outputs known; memory BIST: 3 of 3 runs as expected (all four)
   SRAM idle: 0 toggles on macro enables and clocks (all four)
   in-to-out paths: none in func, shift and mbist (all four)

Each base's placed DEF also equals the recording run's (MD5
ef0afbeae9d33f3b61ee5fbf681526d7 and a3a3889cae73eb3d185f054b663a0e83).

============================================ ==================================================
Step, both grades side by side               Wall time (UTC)
============================================ ==================================================
900 MHz / 1 GHz base layout                  18:15:23 to 18:19:38 / to 18:31:50
Sign-off command, 900 MHz / 1 GHz base       18:19:55 to 18:50:23 / 18:32:09 to 19:03:36, PASS
Own checks, port clock, port paths of bases  18:51:49 to 19:09:03 / 19:04:59 to 19:22:17, pass
ECO layout, 900 MHz / 1 GHz                  to 19:14:23 / to 19:29:03
Sign-off command, 900 MHz / 1 GHz ECO        19:14:24 to 19:41:37 / 19:29:04 to 20:01:50, PASS
Own checks, port clock, port paths of ECOs   19:42:50 to 20:00:41 / 20:03:07 to 20:24:04, pass
Hand-off views, both grades                  20:24:04 to 20:26:36, written
============================================ ==================================================

The times are those of the files that each step wrote in the clone's build
folder, and of the script that ran the invocation.

``make views`` and ``make GRADE=1ghz views`` wrote each base's and each
ECO's GDS, abstract, netlist, SPEF, timing models at SS, TT and FF, and
constraints, and read the models and the abstracts back. Each ECO's GDS in
its views equals its layout's (MD5 f5cdd4d221a881064a3f09d0f401e512 for
eco-3 and 3d3bf229e86c44f9f9c062030c320e3f for eco-1g-3). These GDS
checksums hold for this build alone, because each GDS carries the time at
which it was written. A rebuild gives other GDS checksums, and the routed
DEF's checksum in the table above is the one that repeats. The sessions
that write the timing models run without the port drivers and read worst
hold slack of:

=========== ========= ========= =========
Run         SS (ps)   TT (ps)   FF (ps)
=========== ========= ========= =========
route-14    -0.02     -3.39     -6.19
eco-3       -0.50     -4.19     -5.53
route-1g-13 +24.57    +11.72    +4.85
eco-1g-3    +24.66    +12.79    +4.71
=========== ========= ========= =========

The sign-off, with the drivers, reads hold of at least +5.8 ps (eco-3) and
+7.1 ps (eco-1g-3) over the whole block; the integration guide says which
input transitions the models' hold arcs assume.
