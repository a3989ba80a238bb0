Release run of 1.2
==================

Runs route-11 (900 MHz) and route-1g-5 (1 GHz) are the release run of
Jhansi-PPE 1.2. A clean clone of commit 1dd87ef, with an empty build folder
and an empty home folder, ran ``make -j2 signoff SIGNOFF_ARGS=--release
SIGNOFF_CORES=7`` to its end in one invocation, from 04:22 to 06:33 UTC, 131 minutes, and
then ``make views`` and ``make GRADE=1ghz views``. The make builds both
grades' layouts side by side, starts each grade's whole sign-off command as
soon as its layout and the 900 MHz layout are built, and then runs each
grade's own checks, ``make port-clock`` and ``make port-paths`` on the routed
layout. Commit 1dd87ef holds the sources of commit 848da50, from which runs
route-10 and route-1g-4 were built and recorded, and that record
(``runs/signoff.csv``). The commits after it change only documents and run
records.

Each routed DEF equals the recording run's byte for byte: route-11's that of
route-10 (MD5 fe5ac56db012d4779d7fa078ea688647) and route-1g-5's that of
route-1g-4 (MD5 b2f2b4e3b2fff2fde54a7756cddc1856), so the figures of
``runs/power_recovery.rst`` hold for the release.

Results
-------

Both configurations passed with the release bars, the lock compared and the
run held to ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS jhansi_ppe: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS jhansi_ppe_1ghz: 31 passed; not applicable: antenna, levels, faults

Every own check of both grades passed with the figures of
``runs/power_recovery.rst``, and so did the port clock check and the port
paths:

.. code-block:: text

   power ratios: idle / full load 2.14% (limit at most 15%)
   power ratios: one thread / full load 28.94% (limit at most 40%)
   port clock: mean arrival PASS, SS clk 275.6 ps against the published 271.4 ps, +4.2 ps, tolerance 5.0 ps
   port clock: SS worst setup slack +56.3 ps at map_rsp_ready (output, ...), PASS, none of 434 ports below 5 ps
   port clock: FF worst hold slack +5.7 ps at pkt_data[0] (input, ...), PASS, none of 434 ports below 5 ps
   in-to-out paths: none in func
   power ratios: idle / full load 2.18% (limit at most 15%)
   power ratios: one thread / full load 28.79% (limit at most 40%)
   port clock: mean arrival PASS, SS clk 270.3 ps against the published 271.4 ps, -1.1 ps, tolerance 5.0 ps
   port clock: SS worst setup slack +28.9 ps at map_rsp_valid (input, ...), PASS, none of 434 ports below 5 ps
   port clock: FF worst hold slack +11.7 ps at pkt_data[21] (input, ...), PASS, none of 434 ports below 5 ps

============================================ =====================
Step, both grades side by side               Wall time
============================================ =====================
Synthesis to GDS                             04:22 to 04:33
Sign-off command, both grades                04:33 to 05:20, PASS
Sign-off command again, both grades          05:20 to 06:04, PASS
Own checks, port clock, port paths           06:04 to 06:33, pass
Hand-off views of each grade                 06:36 to 06:38, written
============================================ =====================

The run started each grade's sign-off command a second time. At commit
1dd87ef the checks step named the sign-off command as its prerequisite, so
the sub-make that runs a grade's checks ran the command again before them.
Both second runs passed too, on the same inputs. Commit 1b2ed57 removes the
prerequisite after the run; the release's other inputs are unchanged by it,
and no release run was made on it. The machine ran other jobs at a lower
priority beside the run.

``make views`` wrote each grade's GDS, abstract, netlist, SPEF, timing model
at SS, TT and FF, and constraints, and read the models and the abstract
back. The timing models' own sessions, without the port drivers, read hold
of -6.2, -6.3 and -7.8 ps at SS, TT and FF in the 900 MHz grade and +2.9,
-0.2 and -1.9 ps in the 1 GHz grade; the sign-off, with the drivers, passes.

