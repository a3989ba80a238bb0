Release run
===========

Run route-7 is the release run of Jhansi-PPE 1.0. A clean clone of commit
f00b1f3, with an empty build folder and an empty home folder, ran these two
commands:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release
   make views

The first built the design from synthesis to GDS, ran the whole sign-off
command with the release bars and then the project's own checks. It took
69.5 minutes of wall time, with ``make views``, on a machine that was also running other jobs. The
second wrote the hand-off views.

Results
-------

The routed DEF equals that of route-6 byte for byte (MD5
f9c305253ce5a45161b70d978fedcd3f). The GDS files differ only in the time
stamps of their headers, because each GDS carries the time at which it was
written, so the routed DEF's checksum is the one that repeats from build to
build. The sign-off command compared the lock, held the run
to ``runs/signoff.csv`` and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1359 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS jhansi_ppe: 30 passed; not applicable: frozen, antenna, levels, faults

=============================== ============== ==============
Figure                          route-6        route-7
=============================== ============== ==============
Setup at SS                     +39.4 ps       +39.4 ps
Hold at SS / FF                 +17.4 / +1.8   +17.4 / +1.8
                                ps             ps
Static drop                     1.61%          1.61%
Sign-off power                  43.47 mW       43.47 mW
Coverage, lines / branches      99.47 / 98.22% 99.47 / 98.22%
Mutants, all / control          26/30, 18/20   26/30, 19/20
Insertion SS / TT / FF          304.7 / 225.7  304.7 / 225.7
                                / 184.0 ps     / 184.0 ps
Skew SS / TT / FF               23.4 / 21.6 /  23.4 / 21.6 /
                                21.7 ps        21.7 ps
Idle / one thread power ratio   2.03 / 26.86%  2.03 / 26.86%
Flops behind clock gates        96.42%         96.42%
SLVT share                      2.46%          2.46%
Scan chains shifting            16 of 16       16 of 16
Control outputs after reset     8 of 8         8 of 8
=============================== ============== ==============

The control mutants rose from 18 to 19 of 20, because the gating run now
fills the ingress queue with no thread enabled and catches the mutant that
kept the queue from ever being full. The other figures are equal. Every own
check of ``make checks`` passed, the BIST through the TAP with its three runs
among them, and ``make views`` wrote the GDS, the abstract, the netlist, the
SPEF, a timing model at each corner and the constraints of each mode.

The power reports in ``power_reports.rst`` were written on route-6 by ``make
power-reports``. Route-7's own power check measured the same cell powers and
ratios on the identical database.
