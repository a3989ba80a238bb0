Release run of 1.1
==================

Runs route-9 (900 MHz) and route-1g-3 (1 GHz) are the release run of
Jhansi-PPE 1.1. A clean clone of commit 039f209, with an empty build folder
and an empty home folder, started ``make signoff SIGNOFF_ARGS=--release`` at
20:28 UTC, which builds and signs off the 900 MHz grade and then the 1 GHz
grade. The commits after 039f209 change only documents, run records, the
worst-paths script, the port clock record target and the pictures, none of
which the build or the sign-off reads.

The 900 MHz grade went from synthesis through GDS and the whole sign-off
command in 52.5 minutes and passed. So that the run could end within the
working session, ``make`` was then stopped as it began the 900 MHz grade's
own checks, and the rest ran in the same clone as two jobs side by side:
``make checks`` followed by ``make views`` for the 900 MHz grade, and ``make
GRADE=1ghz signoff SIGNOFF_ARGS=--release`` followed by ``make GRADE=1ghz
views``. These are the same steps that ``make signoff`` takes, in another
order; the 1 GHz grade's frozen check read the 900 MHz grade's routed DEF
that the first part had built.

The sequence matters. At commit 039f209, as at the release commit 06b77cb,
``make signoff`` with no grade does not build the 1 GHz grade correctly: the
top-level make sets ``CLK_PERIOD_PS`` to 1111 and exports it, so the
sub-make of the 1 GHz grade inherits 1111 ps and never applies its own
1000 ps. In a later clean clone of 06b77cb, the single ``make signoff
SIGNOFF_ARGS=--release`` signed off the 900 MHz grade and then synthesized
and routed the 1 GHz grade at 1111 ps. Its synthesis log read "the clock of
1111 ps is met", its netlist and routed DEF equalled the 900 MHz grade's
(MD5 c69125e47dad0255e406cce16ec347e9), and its sign-off stopped at the
frozen check, because the frozen layout was the final layout itself. ``make``
with no grade had the same fault. In that clone, ``make GRADE=1ghz signoff
SIGNOFF_ARGS=--release`` on an empty ``build/1ghz`` then rebuilt the grade at
1000 ps, with a routed DEF identical to route-1g-2's (MD5
700a5635b1c9e4c691b265d3973db61e).

The 1 GHz grade of release 1.1 was therefore never built by the single
``make signoff``. Its figures stand on route-1g-2 and route-1g-3, which
were built with ``GRADE=1ghz`` given on the command line. The fault is fixed
in release 1.2, where each grade's settings come from its own table in
every sub-make and the build fails when synthesis or the routed constraints
name another period than the grade's.

Results
-------

Both configurations passed with the release bars, the lock compared and the
run held to ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS jhansi_ppe: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       4 of 4 items passed
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS jhansi_ppe_1ghz: 31 passed; not applicable: antenna, levels, faults

Each routed DEF equals that of the recording run byte for byte: route-9's
that of route-8 (MD5 c69125e47dad0255e406cce16ec347e9) and route-1g-3's
that of route-1g-2 (MD5 700a5635b1c9e4c691b265d3973db61e), so every figure
of ``runs/grades_signoff.rst`` holds for the release.

============================================ ================== ==================
Step                                         900 MHz            1 GHz
============================================ ================== ==================
Synthesis to GDS and the sign-off command    52.5 min, PASS     46.7 min, PASS
Project's own checks (``make checks``)       30.4 min, pass     23.9 min, pass
Hand-off views (``make views``)              written            written
============================================ ================== ==================

The release run took 124 minutes of wall time, from 20:28 to 22:33 UTC, on a
machine that was also running other jobs. Every own check of both grades
passed with the figures of ``runs/grades_signoff.rst``: idle 1.98% and
2.20%, one thread 27.80% and 28.16% of full-load cell power, no SRAM enable
toggle at idle, 16 of 16 chains, 8 of 8 control outputs known after reset
and the three BIST runs as expected. The 1 GHz grade's abstract is the
900 MHz grade's, byte for byte.

The hand-off views of each grade are the GDS, the abstract (LEF), the routed
netlist, the SPEF, a timing model at SS, TT and FF, the resolved constraints
of each mode and the functional one-file constraints, which begin by setting
the grade's period. The timing models' own sessions, without the port
drivers, read hold of -10.9, -6.6 and -6.5 ps at SS, TT and FF in the 900 MHz
grade and -7.7, -7.3 and -7.4 ps in the 1 GHz grade; the sign-off, with the
drivers, passes.
