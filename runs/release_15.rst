Release 1.5: reset repairs, drop at the worst bump offset
=========================================================

Release 1.5 mends two faults of the resets and signs off the static drop at
the worst offset at which the chip's bump array can land on the block. Both
change the layout, so both grades' bases were built again from the changed
sources and the byte-swap ECO was made again on each. This record gives the
runs that decided each step, in order.

Register-port and TAP resets
----------------------------

The locked bench gained two tests: register-port resets of one and two
``cfg_clk`` cycles in the middle of a write, each followed at once by a read
of ``ID`` and of the abandoned word (run ``resets``), and a TAP reset with
``tap_tck`` stopped during a BIST run, followed by a program and an IDCODE
scan (run ``tap_mbist``). On the RTL of release 1.4 both failed in the
sign-off bench (``signoff run --only bench``, 900 MHz):

.. code-block:: text

   FAIL  bench        15 of 17 items passed, 101 s
   [  9934] ERROR BUNDLE_DATA after a 1-cycle register-port reset 1 cycles into its write reads 0xa5c30011, expected 0x00000000
   [ 10046] ERROR ID after a 1-cycle register-port reset 3 cycles into a write reads 0xa5c30012, expected 0x4a500401
   [ 10107] ERROR cfg_ack rose with no access requested
   [ 29096] ERROR divide_alone did not finish within 8000 cycles

The register port's core half took its reset from a synchroniser of its
own, two ``clk`` cycles after ``cfg_rst_n`` fell, and left it about 7 ns
later, while the ``cfg_clk`` half dropped the abandoned request only at its
second or third edge. The core half then opened the access again and wrote
``BUNDLE_DATA`` after the reset had cleared it, and the ``cfg_clk`` half
answered the abandoned access, so the next read took that acknowledge. The
TAP synchronised ``tap_trst_n`` on ``tap_tck`` and reset its flops
synchronously, so with ``tap_tck`` stopped the BIST request stayed high and
the run went on, dropping every bundle write.

The mend (commit 30e0926) lets only the ``cfg_clk`` half synchronise
``cfg_rst_n``, feeds the core half's synchroniser from it, finishes an access
whose request fell before it was done without answering it, and clears the
TAP's flops asynchronously from ``tap_trst_n``. No other crossing has two
halves reset from separate synchronisers of one reset input: ``rst_n`` and
``tap_trst_n`` each enter one domain. The bench then passed every run at
four threads in both grades, and at three and five threads (``make
sim-threads3``, ``make sim-threads5``). ``make sim-port-release`` shows that
the port takes a request from the third rising edge of ``cfg_clk`` after
``cfg_rst_n`` rises, for 30 release phases and delays, which release 1.4's
RTL also gives; its planted fault, two more cycles of reset, fails it.

Run route-16, the first layout of the mend, failed the sign-off command's
crossing check, which the recording run then stopped on:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 145 s
         fail reset/rst_n: cfg_rst_n reaches u_core.u_map_if.u_gate_epoch.u_cell.ENA, which is no flip-flop, cfg_rst_n to u_cfg_port.cfg_ack: stage 1 of 2 (u_cfg_port.cfg_ack) must feed one flip-flop of its own clock and nothing else, ...

Synthesis had built the ``cfg_clk`` half's test-mode select, which now also
fed the core half's synchroniser, as an OA222 with a consensus term on
``cfg_rst_n``, which the check traces past the case analysis of
``test_mode``. Commit 8936427 feeds the core half's synchroniser from the
``cfg_clk`` half's second flop and gives each synchroniser's scan bypass its
own input. The crossing check passed on every later run.

Recording run
-------------

The recording run, ``make -j2 signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=7`` in the working build at commit bd03cb0, from 23:56:48 to
01:27:21 UTC, built runs route-17 and route-1g-16 and the ECOs eco-5 and
eco-1g-5 on them, with the edit lists written again (77 edits in each
grade), and wrote ``runs/signoff.csv``. All four gave SIGNOFF PASS (30, 31,
31 and 31 checks), and every own check passed. The feed points were still
those of the committed offset, a VDD bump at (25, 25) um.

================================= ============ ============ ============ ============
Figure, recording run             route-17     eco-5        route-1g-16  eco-1g-5
================================= ============ ============ ============ ============
Setup at SS (ps)                  +34.7        +6.1         +32.2        +12.2
Hold, worst mode and corner (ps)  +5.0         +5.0         +5.8         +5.8
Power, sign-off command (mW)      42.48        42.48        46.35        46.35
Standard cells of that (mW)       9.01         9.01         9.50         9.51
Drop at (25, 25)                  1.59%        1.59%        1.74%        1.74%
Wire length (um)                  537,936      538,226      528,330      528,615
Mutants caught, all / control     26/30, 19/20 26/30, 19/20 26/30, 19/20 26/30, 19/20
================================= ============ ============ ============ ============

The five surviving mutants are those of release 1.4, now numbered 15, 16,
21, 27 and 106 (``tb/pending``).

Drop at the worst bump offset
-----------------------------

The run record Static drop over the bump offsets gives the sweep, its
calibration against the sign-off command, and the grid trial. With 1 um M8
and M9 straps the worst offset read 2.40% at 900 MHz and 2.56% at 1 GHz in
the sign-off command, against 2.4%. Commit 9d6c7ec widens the straps to
1.5 um at the same pitch. Runs route-18 and route-1g-17, built with it in the
working build, gave the same ECO edits (only two distances in the lists'
comments moved by 0.1 um), and ``make drop-offsets`` found the same worst
offset in both grades:

============ =================== ===================== =================
Run          Worst origin (um)   Sweep, VDD / VSS      Sweep at (25, 25)
============ =================== ===================== =================
route-18     (45, 45)            1.17% / 2.12%         1.15% / 1.46%
route-1g-17  (45, 45)            1.29% / 2.32%         1.27% / 1.61%
============ =================== ===================== =================

Commit af609ad commits the feed points of that origin, and ``make
drop-check`` passed on both grades. The sweep reads about 1.25 times the
sign-off command's VSS drop.

First release run
-----------------

The first release run, from a clean clone of af609ad from 01:50 UTC, built
route-19 and route-1g-18, whose routed DEFs equal route-18's and
route-1g-17's byte for byte. Both gave SIGNOFF PASS (31 and 32 checks), with
the drop at the worst offset read by the sign-off command at 1.68% (11.8 mV,
VSS) and 1.83% (12.8 mV, VSS), and ``make drop-check`` passed on both. The
900 MHz grade then failed the port clock check, and make stopped that grade:

.. code-block:: text

   port clock: SS clk       624 port registers, arrival 293.5 to 325.6 ps, mean 303.6 ps; mean of all registers 300.2 ps
   port clock: FAIL, mean arrival of clk 300.2 ps is +28.8 ps off the published 271.4 ps

The tree step's log showed the cause. On this placement the tree builder
made a tree of 9 to 11 levels for ``clk``, with latencies of 298.8 to 318.2
ps, where route-17's had 7 to 9 levels and 263.4 to 288.9 ps, and the best of
the 24 root choices lay 27.3 ps off the targets, since each choice can only
add delay to a tree that is already late. The placement had moved slightly
with the wider straps (two distances of the ECO edit lists moved by 0.1 um),
and the clusters of 24 sinks gave the deeper tree. The tree step alone was
tried three times on route-18's placed database:

================================ =========== ================== ==================
Clusters                         Levels      Latency (ps)       Best root choice
================================ =========== ================== ==================
24 sinks, 30 um (as before)      9 to 11     298.8 to 318.2     27.3 ps off
32 sinks, 30 um                  7 to 9      264.9 to 290.4     1.7 ps off
24 sinks, 45 um                  8 to 10     266.2 to 286.6     0.9 ps off
================================ =========== ================== ==================

Commit f53c2b4 gives the 900 MHz grade clusters of 32 sinks, which rebuild
the tree's former depth; the 1 GHz grade keeps 24, and its tree was on
target (1.0 ps off). The first release run was stopped there, and the
release run below was started.

The record was written on the layouts with 1 um straps and clusters of 24.
The release run's layouts differ in their straps, the 900 MHz tree and,
slightly, in placement, and the sign-off command held their figures to the
record within its 2%.

Release run
-----------

The release run, ``make -j2 signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=7``
from a clean clone of f53c2b4 with the locked limits beside it and an empty
home folder, started at 02:35:26 UTC. It built route-20 and route-1g-19,
whose routed DEF equals route-1g-17's byte for byte. The ECO edit list that
``eco/make_edits.py`` writes from route-20 equals the committed one.

===================================== ============================== ==============================
Figure, release run                   route-20 (900 MHz)             route-1g-19 (1 GHz)
===================================== ============================== ==============================
Sign-off command, release bars        SIGNOFF PASS, 31 checks        SIGNOFF PASS, 32 checks
Setup at SS                           +22.6 ps                       +27.2 ps
Hold, SS / worst at FF                +17.9 / +6.9 ps                +12.2 / +4.2 ps
Static drop at (45, 45), VDD / VSS    1.11% / 1.68% (11.8 mV)        1.22% / 1.83% (12.8 mV)
Standard cells, command / own report  9.05 / 11.20 mW                9.57 / 12.04 mW
Idle / full, one thread / full        2.13%, 30.2%                   1.87%, 30.5%
Insertion delay and skew at SS        317.2 ps, 38.2 ps              304.4 ps, 26.6 ps
Mean clk arrival, SS / TT / FF        277.4 / 205.0 / 165.3 ps       271.3 / 200.6 / 162.1 ps
Worst port setup at SS / hold at FF   +70.6 / +11.9 ps               +41.0 / +5.2 ps
Coverage, lines and branches          99.5%, 98.1%                   99.1%, 97.8%
Mutants caught, all / control         26/30, 19/20                   26/30, 19/20
DRC, stock markers                    0, 58,143                      0, 58,753
===================================== ============================== ==============================

Every own check of route-1g-19 passed: gating 96.46%, SLVT 3.66%, placed
utilization 55.90%, spares, clock tree, power ratios, SRAM enables at idle,
16 of 16 scan chains, 8 of 8 control outputs known after reset, memory
BIST, the drop check at its worst origin (45, 45), the port clock check and
no input-to-output path in any mode. On route-20 the same checks passed up
to the port clock check, which failed at SS:

.. code-block:: text

   port clock: mean arrival FAIL, SS clk 277.4 ps against the published 271.4 ps, +6.0 ps, tolerance 5.0 ps
   port clock: mean arrival PASS, TT clk 205.0 ps against the published 200.0 ps, +5.0 ps, tolerance 5.0 ps
   port clock: mean arrival PASS, FF clk 165.3 ps against the published 161.4 ps, +3.9 ps, tolerance 5.0 ps

make then stopped the 900 MHz grade, so its ``make port-paths`` was not
run, and once the 1 GHz grade's own checks had ended it stopped the whole
run, so neither ECO was built in it (exit status 2, 03:30:41 UTC). The
tree step had kept ``ICGx2_ASAP7_75t_R`` with one
root buffer at an estimated 273.1 ps at SS and 162.0 ps at FF, 1.7 ps off
the targets, so the extracted tree lay 4.3 ps later at SS and 3.3 ps later
at FF than the estimate with the offsets of -10.0 and 2.0 ps, which the 1
GHz tree met within 0.7 ps. Commit 406e6c2 gives the 900 MHz grade offsets
of -5.7 and 5.3 ps. Route-21, the 900 MHz layout of that commit in the
working build, keeps ``ICGx1_ASAP7_75t_L`` with one root buffer at an
estimated 1.0 ps off the targets, and ``make port-clock`` read:

.. code-block:: text

   port clock: mean arrival PASS, SS clk 271.9 ps against the published 271.4 ps, +0.5 ps, tolerance 5.0 ps
   port clock: mean arrival PASS, TT clk 200.7 ps against the published 200.0 ps, +0.7 ps, tolerance 5.0 ps
   port clock: mean arrival PASS, FF clk 162.2 ps against the published 161.4 ps, +0.8 ps, tolerance 5.0 ps

with at least +44.5 ps of port setup at SS and +18.1 ps of port hold at FF,
and the byte-swap edits of route-20. The sign-off command's parasitics,
slack, electrical and corners checks (``--only``) passed on route-21, with
+20.1 ps of setup at SS and +9.5 ps of hold at the worst mode and corner;
its other checks were not run on it. No release run of 406e6c2 has been made,
so release 1.5 is not signed off; ``tb/pending`` lists the miss.
