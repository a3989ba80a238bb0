Power recovery
==============

Release 1.2 lowers the standard-cell power of a full bundle in every cycle
in both grades. This record splits the power of release 1.1, names the
causes, and gives each fix with the runs that judged it.

Where the power goes
--------------------

``make power-by-unit`` (``scripts/power_by_unit.py``) reads the sign-off
command's per-instance table of the full-load run (TT, routed netlist,
extracted wires) and gives each cell to a unit and a part. Registers, clock
gates and named cells belong to the unit in their name. A cell without a
unit of its own, which is every combinational cell, every repair buffer and
every clock buffer, is shared among the units that its outputs load, in
equal parts per load pin and followed through further such cells to the
registers, macros and ports at the end. The parts are the command's: the
clock tree and the clock gates make up ``clock_power_mw``, the registers
``sequential_power_mw``, logic and repair buffers ``combinational_power_mw``.

Release 1.1 at 900 MHz (route-8, sign-off 10.217 mW of standard cells), in mW:

=============== ========== ======== ========= ======= ======= ======= =====
Unit            Clock tree Gates    Registers Logic   Repair  Total   Share
=============== ========== ======== ========= ======= ======= ======= =====
register files  0.300      0.016    0.237     1.318   0.780   2.652   26.0%
operand read    0.167      0.001    0.598     0.920   0.597   2.284   22.4%
write back      0.164      0.005    0.627     1.205   0.191   2.192   21.5%
load/store      0.168      0.008    0.188     0.385   0.163   0.912   8.9%
fetch           0.176      0.006    0.234     0.107   0.018   0.541   5.3%
decode          0.084      0.003    0.163     0.049   0.014   0.314   3.1%
multiply/divide 0.010      0.001    0.004     0.244   0.018   0.277   2.7%
core registers  0.081      0.005    0.100     0.059   0.014   0.259   2.5%
scheduler       0.035      0.008    0.056     0.105   0.023   0.227   2.2%
map interface   0.081      0.004    0.069     0.015   0.019   0.187   1.8%
the rest        0.160      0.014    0.068     0.111   0.019   0.371   3.6%
all             1.426      0.071    2.344     4.518   1.858   10.217  100%
=============== ========== ======== ========= ======= ======= ======= =====

Release 1.1 at 1 GHz (route-1g-2, sign-off 11.038 mW):

=============== ========== ======== ========= ======= ======= ======= =====
Unit            Clock tree Gates    Registers Logic   Repair  Total   Share
=============== ========== ======== ========= ======= ======= ======= =====
register files  0.330      0.018    0.255     1.443   0.772   2.817   25.5%
operand read    0.196      0.002    0.645     0.970   0.640   2.454   22.2%
write back      0.177      0.006    0.670     1.250   0.234   2.335   21.2%
load/store      0.180      0.009    0.205     0.435   0.191   1.020   9.2%
fetch           0.181      0.006    0.258     0.124   0.025   0.594   5.4%
the rest        0.516      0.036    0.497     0.634   0.130   1.818   16.5%
all             1.583      0.077    2.530     4.856   1.992   11.038  100%
=============== ========== ======== ========= ======= ======= ======= =====

The write-back unit's logic holds the two ALUs, whose results end in its
stage registers. The clock tree costs 1.40 mW at 900 MHz in 868 buffers.
Of that, 0.37 mW is the trunk below the core gate that reaches the 128
gates, 0.17 mW the operand registers' subtree and 0.29 mW the 697 buffers
below the other 104 gates, of which the register files' 40 gates, each in
front of one 64-bit register, take most of the buffers and little power,
since they open in 5% of cycles.

The causes
----------

The full-load run's own activity (the command's per-pin table) points at
three causes.

- Register-file writes. Each register of the four register files picks its
  next value from the two lanes' and the long port's write data, which go
  to all forty registers. The data change in most cycles, since the
  threads take turns, and every register's write select sees them, though
  at most three registers of one thread are written. The selects' input
  toggles and the buffer trees of this fan-out cost about 2.1 mW, the
  largest single item; the registers' own data pins toggle only on writes.
- Sizing. The flow repairs timing with a 10 ps margin at every stage, and
  the 900 MHz grade leaves 72 ps of setup slack at SS that no path needs.
  The 5,971 repair buffers and inverters and the cells upsized for the
  flow's estimate cost power on paths that do not need them.
- Operand reads. The operand registers toggle 0.39 to 0.44 times a cycle
  per bit on the four lane ports, which is the data itself, since the
  thread changes every cycle. The slot-2 ports toggle 0.03 and 0.18 times.
  Holding an unread port would save little, and a lane's A port must read
  zero for NEG, so this path was left as it is.

Runs
----

Each run below went from synthesis to the ECO's routed database of the
grade. Power is the sign-off command's power check alone (``signoff run
--only power`` with an output folder of its own), in mW of standard cells:
clock, registers and logic as the command splits them. Setup is the worst
slack at SS on the flow's own extraction after the ECO, which reads 7 to 16
ps worse than sign-off's. Utilization is the placed check (54% +- 2
points). A run name with ``1g`` is of the 1 GHz grade. Runs not carried to the whole sign-off were not timed by it, and
their hold at FF, mean clock arrival and port slacks were not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Grade
     - Clock / registers / logic
     - Standard cells
     - Flow setup (ps)
     - Utilization
     - Result
   * - route-8
     - release 1.1
     - 900 MHz
     - 1.472 / 2.344 / 6.400
     - 10.217
     - 65.2
     - 55.67%
     - reference
   * - route-1g-2
     - release 1.1
     - 1 GHz
     - 1.619 / 2.531 / 6.890
     - 11.038
     - 33.4
     - 55.74%
     - reference
   * - recovery-1
     - register-file write isolation
     - 900 MHz
     - 1.605 / 2.367 / 5.756
     - 9.728
     - 29.5
     - 55.90%
     - logic -0.64; the new tree has 207 more buffers (+0.13)
   * - recovery-1g-1
     - as recovery-1
     - 1 GHz
     - 1.721 / 2.488 / 6.543
     - 10.752
     - 32.7
     - 56.11%
     - fails the utilization band
   * - recovery-2
     - recovery-1 with power-weighted synthesis on the full-load activity
     - 900 MHz
     - 1.632 / 2.341 / 5.841
     - 9.814
     - 59.1
     - 56.17%
     - worse than recovery-1 and out of the band; dropped
   * - recovery-3
     - recovery-1, multiply/divide isolation, synthesis derate 1.05
     - 900 MHz
     - 1.623 / 2.264 / 5.439
     - 9.325
     - 46.1
     - 55.86%
     - every recovery try taken back
   * - recovery-1g-3
     - as recovery-3
     - 1 GHz
     - 1.723 / 2.438 / 5.747
     - 9.908
     - 18.4
     - 56.20%
     - recovery kept at 20 ps; fails the utilization band
   * - recovery-4
     - recovery-3 at derate 1.10 and high synthesis effort, with recovery
     - 900 MHz
     - 1.524 / 2.265 / 5.028
     - 8.816
     - 11.0
     - 55.65%
     - recovery kept sizing alone at 10 ps
   * - recovery-1g-4
     - as recovery-4
     - 1 GHz
     - 1.694 / 2.446 / 5.525
     - 9.666
     - 27.9
     - 55.73%
     - recovery kept every kind of move at 30 ps
   * - recovery-5
     - recovery-4 with tree clusters of 32 sinks and 50 um
     - 900 MHz
     - not run
     - not run
     - not run
     - 55.65%
     - best root choice 10.8 ps off the arrival targets; dropped

Fixes
-----

Register-file write isolation (RTL, commit 6a9bb6a). Each thread's register
file now ANDs the two lanes' and the long port's write data with its own
write enables before its ten registers' write selects. The registers load
only on a write, so the value of the data at other times was never used.
The gates are kept by name, because synthesis otherwise folded them into
each register's select and the toggles came back. On recovery-1 the logic part
fell by 0.64 mW at 900 MHz, but the placed utilization rose to 55.90% and,
at 1 GHz, to 56.11%, out of the band.

Power-weighted synthesis (dropped). Synthesis was given a price on switching,
with the full-load run's port activity and no added clock gates. It cost 83
um2 and 945 cells, and recovery-2 came out 0.09 mW above recovery-1.

Multiply/divide operand isolation (RTL, commit 6a9bb6a). The unit's input
logic (the ALU32 cut, the divide-by-zero test, the first radix-4 digits and
the load multiplexers of its registers) followed the E-stage operands in
every cycle, and its registers load only on an offer. Its operands are now
zero unless the bundle offers it an operation. With a synthesis derate of
1.05, which gave back about 48 um2, recovery-3 reached 9.325 mW at 900 MHz,
but the 1 GHz grade stayed out of the utilization band (56.20%).

High-effort synthesis (commit f7d39f0). At the derate of release 1.1 it
built the 1 GHz grade in 42,690 cells and 11,571.8 um2, 30 um2 under
release 1.1 with both isolations, and the 900 MHz grade at 55.65% placed.

Power recovery on the routed database (``flow/recover.tcl``). The router's
``repair_timing -recover_power`` sizes cells down, swaps them to regular Vt
and takes out buffers on paths with setup slack, to a margin at SS on the
flow's extraction. Regular-Vt cells are allowed here because they switch
with less internal energy. On release 1.1's database, with the flow's
wires, a trial cut the estimate by 0.60 mW, and on recovery-1 regular-Vt swaps
gave 0.51 mW against 0.30 mW without them. The repair takes itself back when
a few ends finish under its margin, which the threshold swaps often cause,
so the stage tries a list of margins and kinds of moves. On recovery-4 the
900 MHz grade kept sizing alone at 10 ps and the 1 GHz grade kept every kind
of move at 30 ps. The ECO that follows repairs hold and the electrical
limits. Clock gates, the XOR and XNOR cells at regular Vt, whose fast-corner
views lack some timing groups, and flops without a scan twin stay barred.
The kit's weak (xp) cells, which synthesis and the earlier stages bar, are
allowed: route-10 holds 32,953 regular-Vt cells of 49,412 and 5,031
``INVxp33`` among them.

The clock tree (no change kept). The tree costs 1.40 to 1.72 mW, and its
buffer count moves by 20% between netlists: 868 buffers on route-8 and
1,049 on recovery-3 with the same root choice. A tree of 32-sink, 50 um
clusters (recovery-5) put the best root choice 10.8 ps from the arrival
targets, against 4.7 ps for the stock clusters, so it was dropped before
routing, as DR-28 asks. The root choices were left as they are.

Result
------

Runs route-10 (900 MHz) and route-1g-4 (1 GHz) are built from commit 848da50
with both isolations, high-effort synthesis and the recovery stage, and
signed off by the whole sign-off command with ``--record``. Both passed.
The recovery kept sizing and threshold swaps together, at 15 ps on the
900 MHz grade (35,964 cells changed) and at 10 ps on the 1 GHz grade
(36,414), after every kind of move was taken back at the lower margins.

Standard cells at full load, in mW:

========================= ========== ========== ========== ==========
Measure                   900 MHz    900 MHz    1 GHz      1 GHz
                          1.1        1.2        1.1        1.2
========================= ========== ========== ========== ==========
Command, clock            1.472      1.518      1.619      1.692
Command, registers        2.344      2.182      2.531      2.437
Command, logic            6.400      4.813      6.890      5.529
Command, standard cells   10.217     8.513      11.038     9.658
Target                               9.19                  9.93
Own report                12.640     10.519     13.890     12.172
Target                               11.38                 12.50
Command, macros           33.464     33.478     36.852     36.825
========================= ========== ========== ========== ==========

The standard cells fell by 16.7% at 900 MHz and 12.5% at 1 GHz by the
command. The clock part rose, since both new trees carry more buffers than
release 1.1's, and the logic part fell most.

Timing and the clock, from the sign-off command and ``make port-clock``:

============================= ============= ============= ============= =============
Figure                        900 MHz 1.1   900 MHz 1.2   1 GHz 1.1     1 GHz 1.2
============================= ============= ============= ============= =============
Setup at SS                   +72.2 ps      +28.3 ps      +26.8 ps      +31.1 ps
Hold at FF                    +3.3 ps       +4.7 ps       +3.6 ps       +5.7 ps
Mean arrival SS / TT / FF     272.6 / 198.8 275.6 / 204.3 272.5 / 200.2 270.3 / 201.1
                              / 159.2 ps    / 165.7 ps    / 161.5 ps    / 164.1 ps
Worst port setup at SS        +81.3 ps      +56.3 ps      +21.6 ps      +28.9 ps
Worst port hold at FF         +6.0 ps       +5.7 ps       +5.4 ps       +11.7 ps
============================= ============= ============= ============= =============

The 900 MHz grade's setup slack went to the recovery, which holds 15 ps at
SS on the flow's extraction; the divider's step now leads at +28.3 ps. Its
tree is a new build of the same settings, whose best root choice (the
super-low-Vt ``ICGx2`` core gate and two pad buffers) lands 4.2 to 4.3 ps
late at every corner, inside the 5 ps but with little room. No root choice
lands nearer: the tree without pads is 6 to 8 ps early and one pad comes out
earlier still. The clock routing rules did not change, and the estimate's
offsets of release 1.1 held on both new trees: the clock-tree step's
estimate read 276.1 and 165.5 ps against 275.6 and 165.7 ps measured at SS
and FF at 900 MHz, and 270.9 and 164.1 ps against 270.3 and 164.1 ps at
1 GHz (the ``ICGx2`` core gate and one pad).

Not done: the operand read path, the ALU lanes and the write-back stage
registers were left as they are (see The causes), and no finer root option
was added.
