Release run of 1.2
==================

Runs route-11 (900 MHz) and route-1g-5 (1 GHz) are the release run of
Jhansi-PPE 1.2. A clean clone of commit 1dd87ef, with an empty build folder
and an empty home folder, ran ``make -j2 signoff SIGNOFF_ARGS=--release
SIGNOFF_CORES=7`` to its end in one invocation, from 04:22 to @END@ UTC, and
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

@RESULTS@
