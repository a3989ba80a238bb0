Release run of 1.4
==================

Runs route-15 and eco-4 (900 MHz) and route-1g-14 and eco-1g-4 (1 GHz) are
the release run of Jhansi-PPE 1.4. A clean clone of commit 7fd9b02, with
the locked limits beside it, an empty build folder and an empty home
folder, ran ``make -j2 signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=7`` to
its end in one invocation, from 00:13:43 to 01:56:40 UTC, 103 minutes, and
then ``make views`` and ``make GRADE=1ghz views`` (to 01:58:27). The make
built both grades' bases and both byte-swap ECOs, ran the whole sign-off
command with the release bars on each of the four configurations, and ran
every own check, ``make port-clock`` and ``make port-paths`` on each routed
layout. For its first 45 minutes the recording run below and one run of
``.ci/run`` shared the machine with it.

Recording run
-------------

Release 1.4 changes no layout, so the recording run took the databases of
release 1.3's release run (route-14, eco-3, route-1g-13 and eco-1g-3) in
their clone, checked out 7fd9b02 there and, from 00:14:30 to 00:59:02 UTC:

- ran ``make gds eco-layout`` for both grades. Only the GDS merge and the new
  step that writes the GDS again without time stamps ran, with the flow's
  export of the DEF, netlist and SPEF, which gave the same files. The ECO
  edit lists came out equal to ``eco/bswap_900mhz.edits`` and
  ``eco/bswap_1ghz.edits``, and no ECO was made again;
- ran ``signoff run`` with ``--record --only
  bench,coverage,mutants,gatesim,faults`` on ``jhansi_ppe_bswap`` and
  ``jhansi_ppe_1ghz_bswap``, whose patched random run now compares the wrap
  cases. Both passed every check that they ran, and ``runs/signoff.csv``
  came out unchanged, since the recorded bench figures come from the
  ``full_load`` run;
- ran ``make views`` and ``make GRADE=1ghz views``.

The bases' bench, coverage and mutants were not run again in the recording
run, because their sources and bench are unchanged. The release run ran
them.

================================== ================ ================
Figure, recording run              jhansi_ppe_bswap jhansi_ppe_1ghz_bswap
================================== ================ ================
Bench                              17 of 17 items   17 of 17 items
Coverage, lines                    99.5% (1,136 of  99.5% (1,136 of
                                   1,142)           1,142)
Coverage, branches                 98.3% (620 of    98.3% (620 of
                                   631)             631)
Gate simulation                    24 of 24 items   24 of 24 items
Mutants caught, all / control      26/30, 19/20     26/30, 19/20
Faults                             tail wrap caught tail wrap caught
                                   by the random    by the random
                                   run              run
================================== ================ ================

The branches rose from 618 to 620 of 631 with the wrap cases. The mutant
survivors are the five of release 1.3, under the same numbers (14, 15, 20,
26 and 106), listed in ``tb/pending``.

Results
-------

All four configurations passed with the release bars, the lock compared and
each run held to ``runs/signoff.csv``. The faults check now runs in every
configuration, on the early ring tail wrap:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 416 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS jhansi_ppe: 31 passed; not applicable: frozen, antenna, levels
   PASS  faults       1 of 1 items passed, 340 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS jhansi_ppe_1ghz: 32 passed; not applicable: antenna, levels
   PASS  faults       1 of 1 items passed, 151 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS jhansi_ppe_bswap: 32 passed; not applicable: antenna, levels
   PASS  faults       1 of 1 items passed, 159 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS jhansi_ppe_1ghz_bswap: 32 passed; not applicable: antenna, levels

The faults check of the bases ran ``make sim-ring`` on a clean copy and on
one with the fault, where it exited with 2 and printed ``failed in``. That
of the ECOs saw the sign-off bench's random run fail with the fault.

Each routed DEF, placed DEF and final netlist equals release 1.3's byte for
byte, so the layout figures of ``release_13.rst`` hold for release 1.4, and
the netlist runs of the ring cases on release 1.3's netlists
(``doc/verification.rst``, Map request ring) hold for these:

=========== ================================= ===========
Run         Routed DEF, MD5                   Equal to
=========== ================================= ===========
route-15    91271834f879bb84edb8e9b801de2566  route-14
eco-4       2eeda3d8dc558ed8422e9b390d732afb  eco-3
route-1g-14 f0b716e7559bf3178357083dff48a3f4  route-1g-13
eco-1g-4    c353de46e5dcbac527cf21d47394103e  eco-1g-3
=========== ================================= ===========

The figures below are read from each configuration's sign-off report of
this run; setup and hold are the worst over the three modes.

================================== ============= ============= ============= =============
Figure                             route-15      eco-4         route-1g-14   eco-1g-4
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
Static drop                        1.58%         1.58%         1.71%         1.71%
DRC stock markers, violations      52,222, 0     52,234, 0     52,888, 0     52,892, 0
Coverage, lines / branches         99.5 / 97.9%  99.5 / 98.3%  99.1 / 97.6%  99.5 / 98.3%
Mutants caught, all / control      26/30, 19/20  26/30, 19/20  26/30, 19/20  26/30, 19/20
================================== ============= ============= ============= =============

Every own check passed on all four layouts, and so did the port clock check
and the port paths, with the figures of release 1.3:

.. code-block:: text

   power ratios: full_load: 17170 cycles, window 3445.8 to 14995.7 ns, 10.5986 mW of standard cells (route-15)
   power ratios: full_load: 17170 cycles, window 3445.8 to 14995.7 ns, 10.6051 mW of standard cells (eco-4)
   power ratios: full_load: 17511 cycles, window 3405.5 to 13815.5 ns, 12.3389 mW of standard cells (route-1g-14)
   power ratios: full_load: 17511 cycles, window 3405.5 to 13815.5 ns, 12.3456 mW of standard cells (eco-1g-4)
   power ratios: idle / full load 1.98% and 1.97%, one thread / full load 30.34% to 30.41% (all four)
   port clock: mean arrival PASS, SS clk 274.8 ps against the published 271.4 ps, +3.4 ps (route-15 and eco-4)
   port clock: mean arrival PASS, SS clk 269.8 ps against the published 271.4 ps, -1.6 ps (route-1g-14 and eco-1g-4)
   port clock: SS worst setup slack +30.2 ps (route-15), +29.7 ps (eco-4), +21.0 ps (route-1g-14), +21.7 ps (eco-1g-4)
   port clock: FF worst hold slack +7.4 ps (route-15), +7.6 ps (eco-4), +13.5 ps (route-1g-14 and eco-1g-4)
   clock gating: 6648 of 6894 flops behind the core gate, 96.43% (all four)
   SLVT share: 3.34% (route-15, eco-4), 5.00% (route-1g-14, eco-1g-4)
   clock tree: insertion 311.0 / 229.4 / 184.8 ps, skew 31.2 / 23.4 / 19.7 ps at SS / TT / FF (route-15, eco-4)
   clock tree: insertion 305.2 / 225.8 / 187.9 ps, skew 24.9 / 18.1 / 21.0 ps at SS / TT / FF (route-1g-14, eco-1g-4)
   utilization: 55.87% (route-15) and 55.91% (route-1g-14) with the spare cells
   spares: largest distance 15.8 um to a group's outline (route-15, route-1g-14)
   scan: 16 of 16 chains; reset: 8 of 8 control outputs known; memory BIST: 3 of 3 runs as expected (all four)
   SRAM idle: 0 toggles on macro enables and clocks (all four)
   in-to-out paths: none in func, shift and mbist (all four)

============================================ ==================================================
Step, both grades side by side               Wall time (UTC)
============================================ ==================================================
Whole ``make -j2 signoff``                   00:13:43 to 01:56:40, 103 minutes, every
                                             configuration PASS, every own check passed
Hand-off views, both grades                  01:56:40 to 01:58:27, written
============================================ ==================================================

GDS checksums
-------------

Each GDS is written without time stamps, and each one of this run equals the
recording run's byte for byte. The recording run wrote its GDS from release
1.3's databases in another clone and build folder, so the two are builds of
the same commit made apart:

=================================== ================================ ==============
GDS                                 MD5                              Recording run
=================================== ================================ ==============
route-15, ``build/layout``          2c183525e820d7e4cbf2e5fcc175916c equal
eco-4, ``build/eco/layout``         3d71daf9538db403c597b4606a7a793a equal
route-1g-14, ``build/1ghz/layout``  a2a82202dd68bac34e610a824ce81ff1 equal
eco-1g-4, ``build/1ghz/eco/layout`` 39b745047bd6bc6855a6c3c4d6812a0b equal
=================================== ================================ ==============

The SHA-256 sums are
47384e1929099ec3a82972773c30535df79ea66d4b6c961866b23b3b0c9682a7
(route-15), 721f80015370538be6c14798000c5c8532fe60b8598046d425993e0dad40a2de
(eco-4), cbd3fe0b046ccd23bb6d2ad838a37ab1335198c36555b463ccfb8aa8564c9b1b
(route-1g-14) and
92e22d9a46e65840fac6bdcbe30d974aa2fcc04a86ec4748a33af183123f9e41 (eco-1g-4).
The sign-off command's DRC and LVS read these files in this run and passed
in all four configurations. ``make views`` and ``make GRADE=1ghz views`` then
wrote the 44 view files of both grades' bases and ECOs, and each equals the
recording run's view of the same name byte for byte, the GDS copies and the
timing models among them. The flow's own merge, with its time stamps, stays
beside each GDS as ``jhansi_ppe_merged.gds`` and differs from build to
build.

The timing models of the views come from the same DEFs, netlists and SPEFs
as release 1.3's. Their worst hold without the port drivers was not read
again in this run; ``release_13.rst`` gives it for release 1.3's models
(-6.19 ps at FF on route-14).
