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
its other checks were not run on it.

Release run of 9b4b29d
----------------------

The release run of 9b4b29d, whose sources are those of 406e6c2, ran the
same command from a clean clone with an empty home folder from 04:14:17 to
05:41:37 UTC. It built route-22, whose routed DEF equals route-21's, and
route-1g-20, whose routed DEF equals route-1g-17's, and the ECOs eco-6 and
eco-1g-6 on them. Both bases gave SIGNOFF PASS with the release bars,
route-22 with 31 checks and route-1g-20 with 32, and every own check of both
passed:

===================================== ============================== ==============================
Figure, release run of 9b4b29d        route-22 (900 MHz)             route-1g-20 (1 GHz)
===================================== ============================== ==============================
Setup at SS                           +20.1 ps                       +27.2 ps
Hold, worst mode and corner           +9.5 ps                        +4.2 ps
Static drop at (45, 45), worst rail   1.68% (VSS)                    1.83% (VSS)
Standard cells, sign-off command      8.93 mW                        9.57 mW
Worst port hold at FF                 +18.1 ps                       +5.2 ps
===================================== ============================== ==============================

On route-22 the own checks read a mean ``clk`` arrival of 271.9 / 200.7 /
162.2 ps at SS, TT and FF, insertion delay of 309.9 / 227.1 / 183.8 ps with
skew of 36.5 / 23.7 / 19.9 ps, 11.04 mW of standard cells in the own report,
2.03% idle and 30.25% one thread, 96.46% of flops behind clock gates and
2.70% SLVT.

Eco-1g-6 gave SIGNOFF PASS (32 checks) with +11.9 ps of setup at SS and +4.4 ps of hold. Eco-6 failed the
sign-off command's slack check alone, and the run ended with an error:

.. code-block:: text

   setup at SS -14.4 ps, 34 endpoints

Every failing path ran through lane 0's new opcode test, the AO22 and
inverter of ``spare_g11``, into lane 0's legality gate ``_45648_``; lane 1,
with the OAI21 of a NAND, kept +98.7 ps. On route-22 the worst paths through
the two legality gates kept +93.6 ps (lane 0, ``_45648_``) and +90.8 ps
(lane 1, ``_45593_``), so the worst slack of the base did not tell which
lane could take the slower test, but lane 0's gate drives a cone about
110 ps deeper at SS and so has the earlier required time at its opcode pin.
Two edit
lists were then made and checked in the release run's folder on route-22,
with the sign-off command's parasitics, slack, electrical, corners and
equiv checks (``--only``):

.. csv-table::
   :header: Run,Edits,Setup at SS,Hold

   eco-7,"lane 0 takes the OAI21; swap selects in lane 0's order, lane 1's 19.6 um away in group 10",-13.9 ps,+9.7 ps
   eco-8,"lane 0 takes the OAI21; lane 1's swap select first, beside its registers in group 11, lane 0's 19.1 um away in group 6",+14.9 ps,+9.5 ps

On eco-7 the 8 failing paths started at lane 1's bit-1 opcode register,
whose inverted output, now wired to group 10 as well, carried 11.2 fF and
switched in 161 ps. Commits e9ace09 and 37e364c make eco-8's choice:
``eco/make_edits.py`` takes the lane of the one-level test and the lane
whose swap select is built first as two settings of each grade, which the
edit list depends on. The 1 GHz edit list is unchanged.

Release run of 37e364c
----------------------

The release run of 37e364c, the same command from a clean clone with an
empty home folder, ran from 06:23 to 08:08 UTC and built route-23,
route-1g-21, eco-9 and eco-1g-7. All four gave SIGNOFF PASS with the release
bars (31, 32, 32 and 32 checks), and the edit lists that
``eco/make_edits.py`` wrote from the two bases equal the committed ones.

========================================== ============ ============ ============ ============
Figure, release run of 37e364c             route-23     eco-9        route-1g-21  eco-1g-7
========================================== ============ ============ ============ ============
Setup at SS (ps)                           +20.1        +14.9        +27.2        +11.9
Hold, worst mode and corner (ps)           +9.5         +9.5         +4.2         +4.4
Standard cells, sign-off command (mW)      8.93         8.94         9.57         9.57
Drop at (45, 45), VSS                      1.68%        1.68%        1.83%        1.83%
Worst port hold at FF (ps)                 +18.1        +17.7        +5.2         **+4.6**
========================================== ============ ============ ============ ============

Every own check passed on route-23, eco-9 and route-1g-21. On eco-1g-7 the
checks up to the port clock check passed, and that check failed at FF; make
stopped the 1 GHz grade there, so its ``make port-paths`` did not run (exit
status 2, 08:08 UTC):

.. code-block:: text

   port clock: FF worst hold slack +4.6 ps at pkt_data[32] (input, to u_core.u_ingress.g_entry[0].data[32]$_DFF_P_/D), FAIL, below 5 ps at 1 of 434 ports

The same port read +5.2 ps on route-1g-21. Its path, the input buffer and
the wire to the ingress register, has the same delays in both layouts, and
the register's clock arrives at the same time; the input's budget counts
from the mean clock arrival that the constraints take from the netlist, and
that mean, with the derates, lay 0.7 ps earlier at FF on the ECO (149.5
against 150.2 ps). The port sat at the 5 ps that hold repair had kept
before routing, so any such shift could take it below the check's 5 ps.

Commit 0de3976 makes the 1 GHz grade's hold repairs at the tree and global
route keep 7 ps. In the working build, rebuilt from the tree step, route-1g-22
and its ECO eco-1g-8 (the committed edit list, unchanged) read:

.. code-block:: text

   port clock: FF worst hold slack +5.4 ps at pkt_data[12] (route-1g-22)
   port clock: FF worst hold slack +5.2 ps at pkt_data[12] (eco-1g-8)

The margin acts before routing, so the routed ports keep less than the
7 ps. With the larger margin the power recovery kept its first try, every
move at a margin of 10 ps, where route-1g-21 had fallen back to sizing and
threshold swaps. The sign-off command's parasitics, slack, electrical,
corners and power checks (``--only``) passed on both, with +18.1 ps of setup
at SS, +4.7 ps of hold in the worst mode and corner, and 9.72 and 9.73 mW of
standard cells against 9.93 mW.

Release run
-----------

The release run of 0de3976, ``make -j2 signoff SIGNOFF_ARGS=--release
SIGNOFF_CORES=7`` from a clean clone with the locked limits beside it and an
empty home folder, ran from 08:47 to 10:17 UTC and built route-24, route-1g-23,
eco-10 and eco-1g-9. Route-24 and eco-10 have the routed DEFs of route-23 and eco-9 byte for
byte, and route-1g-23 and eco-1g-9 those of route-1g-22 and eco-1g-8 in the
working build. The edit lists that ``eco/make_edits.py``
wrote from the two bases equal the committed ones. All four gave SIGNOFF
PASS with the release bars, and every own check passed.

===================================== ============ ============ ============ ============
Figure, release run of 0de3976        route-24     eco-10       route-1g-23  eco-1g-9
===================================== ============ ============ ============ ============
Sign-off command, checks passed       31           32           32           32
Setup at SS (ps)                      +20.1        +14.9        +18.1        +18.1
Hold, SS / FF, worst mode (ps)        +28.7 / +9.5 +27.7 / +9.5 +19.1 / +4.7 +17.4 / +4.7
Drop at (45, 45), VSS                 1.68%        1.68%        1.84%        1.84%
Standard cells, command (mW)          8.93         8.94         9.72         9.73
Standard cells, own report (mW)       11.04        11.05        12.24        12.25
Mean clk arrival at SS (ps)           271.9        271.9        272.5        272.5
Worst port setup at SS (ps)           +44.5        +44.7        +23.1        +22.8
Worst port hold at FF (ps)            +18.1        +17.7        +5.4         +5.2
SLVT share                            2.70%        2.70%        5.27%        5.27%
DRC stock markers                     58,610       58,629       55,954       55,960
===================================== ============ ============ ============ ============

Every own check passed on all four: gating 96.46%, the SRAM enables at idle,
16 of 16 scan chains, 8 of 8 control outputs known after reset, memory BIST
with its fault caught, the port clock check at SS, TT and FF, and no
input-to-output path in any mode; on the bases also the spare groups,
utilization (55.82% and 55.90%), the drop check at its worst origin (45, 45)
and the repeatable GDS. The 1 GHz grade's mean ``clk`` arrival reads 272.5 /
201.6 / 163.0 ps at SS, TT and FF, 1.1 to 1.6 ps late, and its tree's
insertion delay 315.6 / 232.5 / 187.0 ps with skew of 38.9 / 25.4 / 20.8 ps;
the 7 ps hold margin changed its tree step's repairs, and the root choice
kept ``ICGx2_ASAP7_75t_R`` with one root buffer, 1.0 ps off the targets.

``make views`` and ``make GRADE=1ghz views`` then wrote every hand-off view
of the four layouts in the release run's clone and read the timing models and
the abstracts back. The ECOs' pin tables and scan chains, printed from their
views by ``scripts/handoff_figures.py``, are the same in both grades and
equal to the integration guide's. The sessions that wrote the ECOs' timing
models, without the port drivers, read:

=========== ================ ================ ================ ================
Run         Setup at SS (ps) Hold at SS (ps)  Hold at TT (ps)  Hold at FF (ps)
=========== ================ ================ ================ ================
eco-10      -5.91            +2.31            +6.05            +3.05
eco-1g-9    +8.06            -14.48           -10.30           -9.06
=========== ================ ================ ================ ================

The paths behind these figures were not read; the sign-off command, with the
drivers, passed both layouts. ``make power-reports`` wrote the ECOs' power
reports, and ``make port-clock-record`` the port tables in
``runs/port_endpoints_*.txt``.
