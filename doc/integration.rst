Jhansi-PPE integration guide
============================

``jhansi_ppe`` is a flat block of 154.224 x 154.710 um that you place 32 times
on the SmartNIC. It comes in two speed grades built from one RTL, the 900 MHz
block and a 1 GHz drop-in, and either grade fits the same slot. Each copy
holds its ten SRAM macros, runs on one supply pair (VDD and VSS) that it takes
from M8 and M9 straps under the bumps, and has three clocks: ``clk`` for the
core at 900 MHz or 1 GHz, ``cfg_clk`` at 200 MHz for the register port and
``tap_tck`` at 100 MHz for the test access port. The packet and map interfaces
are synchronous to ``clk``, so your clock tree must bring ``clk`` to every copy
and its neighbours with the insertion delay given below.

This guide describes release 1.5's layouts. Each grade's block is its base
with the byte-swap ECO made in metal on it: run eco-9 on the base route-23
for the 900 MHz block and run eco-1g-7 on route-1g-21 for the 1 GHz grade,
built by the release run of commit 37e364c from a clean clone and passed by
the whole sign-off command with its release bars (run record Release 1.5).
Each figure names its run, and a figure that holds for both grades is given
once.

Release 1.5 keeps the function, the cycle counts, the pins, the outline, the
port budgets and the modes of release 1.3, so you can put it in place of a
release 1.3 or 1.4 copy. It mends the register-port and TAP resets (section
`Resets`_), widens the M8 and M9 straps for the static drop at the worst
offset of the bump array (section `Power`_), and comes with new layouts and
clock trees, whose arrivals are given in `Clocks`_. Section Release 1.5 of
``doc/releases.rst`` lists the release's changes, commits and runs.

Speed grades
------------

The two grades share the RTL, the ten macros, the outline, the pins (side,
layer, order and position), the bump lattice, the port budgets in ns, the
modes and the clock names. Only the core clock's period differs, and with it
the figures below.

============================================ ====================== ======================
Item                                         900 MHz (eco-10)       1 GHz (eco-1g-9)  
============================================ ====================== ======================
``clk`` period, functional and BIST modes    1.111 ns               1.0 ns
Setup uncertainty of ``clk``, 3%             33.3 ps                30 ps
Macro power, single-port / two-port          3 / 2 mW               3.33 / 2.22 mW
Peak issue, bench ``full_load``              2.70 instructions/ns   3.0 instructions/ns
Hand-off views                               ``build/eco/views``    ``build/1ghz/eco/views``
============================================ ====================== ======================

The hold uncertainty of ``clk`` is 8 ps, scan shift runs at 100 MHz, and
``cfg_clk`` and ``tap_tck`` are the same in both grades. The macro powers are
the specification's, scaled with the clock at the same energy per access.

You can place either grade in any of the 32 slots without changing the
floorplan or your neighbours' clock trees. The 1 GHz grade's sign-off compares
its ports, pins, pin order and outline with the routed layout of route-24 and
found no change, and each ECO's sign-off found its own equal to its base's.
The outside budgets of the ports are the same in ns, and the
mean arrival of ``clk`` at the registers of either grade lies within 5 ps of
release 1.0's published figures at SS, TT and FF (see `Clocks`_). The 1 GHz
grade keeps about 108 ps less inside the block at each ``clk`` port, which its
own sign-off and port checks cover (see `Port budgets`_).

Hand-off views
--------------

After ``make gds``, ``make views`` writes the 900 MHz base's views into
``build/views`` and those of the byte-swap ECO on it into
``build/eco/views``, and ``make GRADE=1ghz views`` writes the 1 GHz grade's
into ``build/1ghz/views`` and ``build/1ghz/eco/views``, all under the same
file names. The chip takes the ECO's views. ``make views`` also reads
the timing models and the abstract back and compares their ports, size and
supply pins with the layout.

========================== ====================== ==============================================
File                       Corner and mode        Contents and what it leaves out
========================== ====================== ==============================================
``jhansi_ppe.gds``         all                    The layout, streamed from the ECO's database.
                                                  The ten macros are placed as empty cells,
                                                  because the kit has no layout for them, so
                                                  you must merge the memories' own GDS.
``jhansi_ppe.lef``         all                    Abstract: outline, 493 signal pins, VDD and
                                                  VSS as pins on their M8 and M9 straps, and
                                                  blockages over the whole block on M1 to M7.
``jhansi_ppe_SS.lib``      SS, 0.63 V, 100 C,     Timing model of the routed block, with its
                           functional             built clock tree and extracted wires.
``jhansi_ppe_TT.lib``      TT, 0.70 V, 25 C,      The same at the typical corner.
                           functional
``jhansi_ppe_FF.lib``      FF, 0.77 V, 0 C,       The same at the fast corner.
                           functional
``jhansi_ppe.v``           all                    Routed netlist, without fillers, taps and
                                                  decaps.
``jhansi_ppe.spef``        every corner           Extracted wires. The kit has one set of RC
                                                  rules, so this single SPEF serves SS, TT and
                                                  FF.
``jhansi_ppe_func.sdc``    functional             Resolved constraints of the functional mode:
                                                  clocks, derates, port budgets, crossings and
                                                  the mode's case analysis.
``jhansi_ppe_shift.sdc``   scan shift             The same for scan shift, with ``clk`` and
                                                  ``cfg_clk`` at 10 ns.
``jhansi_ppe_mbist.sdc``   memory BIST            The same for the memory BIST at core speed.
``jhansi_ppe.sdc``         functional             The layout's functional constraints in one
                                                  file. It sources a procedure of the sign-off
                                                  command, so read the per-mode files instead.
========================== ====================== ==============================================

The GDS carries no time stamps. The flow's merge writes the time of writing
into the library header and into every cell, so ``make gds`` writes the
merged layout again with KLayout and leaves those fields at zero. The step
then reads the new file back and checks that it has the merge's library name,
units, cells, instances, properties and shapes on every layer. Two builds of
one commit therefore give GDS files with equal checksums, as their routed
DEFs already did, and you can compare the GDS that you received with a
rebuild of the same commit and the release record's checksums. KLayout writes
the cells in an order of its own, which no GDS reader depends on. The layout
folders keep the flow's own merge, with its time stamps, as
``jhansi_ppe_merged.gds``, which is not part of the hand-off. The merge comes
from the flow's installation, so compare checksums only between builds made
with the same flow.

Each grade has its own routed layout, so its GDS, netlist, SPEF, timing models
and per-mode constraints are its own. The 1 GHz grade's timing models and its
``jhansi_ppe_func.sdc`` and ``jhansi_ppe_mbist.sdc`` give ``clk`` a period of
1.0 ns with 30 ps of setup uncertainty, and its ``jhansi_ppe.sdc`` sets
``CLK_PERIOD_PS`` to 1000 at the top. The shift constraints keep ``clk`` at
10 ns in both grades but are resolved against each grade's own block. The
abstracts of the two grades have the same pins and outline. Always time a copy
with the views of the grade that you place in it.

Use the three per-mode files for timing the block in your own flow. They were
written by the timer after it had read the routed block and the mode's
constraints, so every procedure call is resolved and the files need no helper
script. The port budgets in them count from the clock pin of a named reference
register, whose arrival lies at the mean arrival of its clock. Each file comes
from the same constraint sources that the sign-off command reads for its mode.
The reference registers were chosen with the slow corner's timing. The timing
models describe the functional mode only.

Every macro view is typical-only. The timing models at SS and FF therefore
take the macros' typical timing with the 10% derate of ``derates.sdc``, and
neither the models nor the macro views carry usable power data (the macro
views hold placeholder energies and no leakage). The models are written
without the port drivers, since a model would otherwise count the clock
port's driver into every arc. The model writer leaves out path exceptions
with ``-through`` or ``-to``, so a model may be tighter than the block.

Pins
----

The pins stand in groups centred on the edge of their interface, 0.384 um
apart, and alternate between two layers. The table is printed from the
abstract by ``scripts/handoff_figures.py pins``; the abstracts of eco-10 and
eco-1g-9 give it alike, and it is the table of releases 1.2 and 1.3. The
sign-off command's frozen check found the 1 GHz base's ports, pins and pin
order equal to those of the 900 MHz base route-24, and each ECO's equal to its
base's. Positions are the pin centres along the edge, from the die's lower-left
corner.

===================== ====== ===== ======= ================= =================================================
Interface             Side   Pins  Layers  Span (um)         Order
===================== ====== ===== ======= ================= =================================================
Packet input          west   79    M4, M6  62.364 to 92.316  south to north: ``pkt_bytes[0:2]``,
                                                             ``pkt_data[0:63]``, ``pkt_first``,
                                                             ``pkt_id[0:7]``, ``pkt_last``, ``pkt_ready``,
                                                             ``pkt_valid``
Egress                east   71    M4, M6  63.900 to 90.780  south to north: ``egr_bytes[0:2]``,
                                                             ``egr_data[0:63]``, ``egr_first``,
                                                             ``egr_last``, ``egr_ready``, ``egr_valid``
Map interface         north  201   M5, M7  38.700 to 115.500 west to east: ``map_req_data[0:127]``,
                                                             ``map_req_ready``, ``map_req_valid``,
                                                             ``map_rsp_data[0:63]``, ``map_rsp_ready``,
                                                             ``map_rsp_tag[0:4]``, ``map_rsp_valid``
Register port inputs  south  68    M5, M7  50.796 to 76.560  west to east: ``cfg_clk``, ``cfg_rst_n``,
                                                             ``cfg_req``, ``cfg_we``, ``cfg_addr[0:31]``,
                                                             ``cfg_wdata[0:31]``
Core clock and reset  south  2     M5, M7  76.908 to 77.328  west to east: ``clk``, ``rst_n``
Register port outputs south  33    M5, M7  77.676 to 89.964  west to east: ``cfg_ack``, ``cfg_rdata[0:31]``
Scan                  south  34    M5, M7  90.384 to 103.020 west to east: ``test_mode``, ``scan_en``,
                                                             ``scan_in[0:15]``, ``scan_out[0:15]``
Test access port      south  5     M5, M7  103.440 to        west to east: ``tap_tck``, ``tap_tdi``,
                                           104.976           ``tap_tdo``, ``tap_tms``, ``tap_trst_n``
===================== ====== ===== ======= ================= =================================================

The abstract blocks M1 to M7 over the whole block, and the threshold-voltage
implant layers with them, so you route no signal across a copy. M8 and M9 over
the block are the block's own supply pins (see `Power`_), and your signals
must not use them there either.

Clocks
------

``clk`` enters at the centre of the south edge and is balanced by the block's
own tree to all its register and macro clock pins (6,775 sinks in the tree
builder's log of route-24 and of route-1g-23, the 32 spare flops among them).
The packet, egress and map interfaces are synchronous, so your tree must
deliver ``clk`` at each neighbour's port registers at the same time as at
this block's.

Your neighbours balance their trees to release 1.0's published mean arrival,
271.4, 200.0 and 161.4 ps at SS, TT and FF, and both grades keep theirs within
5 ps of it. The flow holds the arrival by choosing the core clock gate's cell
and the number of buffers at the clock root after the tree is built, from
their estimated mean arrival, among 24 choices (the run record Spare cells in
the base, section The clock root). The 900 MHz grade of release 1.5 uses a
low-Vt ``ICGx1`` core gate with one ``BUFx12f`` buffer at the clock root, and
the 1 GHz grade a regular-Vt ``ICGx2`` core gate with one ``BUFx12f`` buffer. The ECO leaves the tree as its base has it, so
the figures below hold for the bases route-24 and route-1g-23 as well.

The arrivals below are at the port registers, the registers that a ``clk``
port of those three interfaces reaches or is reached from, and are nominal:
without the sign-off derates, from the ``clk`` pin driven by the constraints'
port driver. ``make port-clock`` prints them for each corner. Each grade has
624 port registers.

====== ========= ================== ============== ============== ============== =========
Corner Published Grade and run      Range at port  Mean at port   Mean of all    Against
       mean (ps)                    registers (ps) registers (ps) registers (ps) published
====== ========= ================== ============== ============== ============== =========
SS     271.4     900 MHz, eco-10    269.2 to 288.3 277.6          271.9          +0.5 ps
SS     271.4     1 GHz, eco-1g-9    268.8 to 288.3 275.8          272.5          +1.1 ps
TT     200.0     900 MHz, eco-10    200.6 to 211.9 205.5          200.7          +0.7 ps
TT     200.0     1 GHz, eco-1g-9    199.0 to 210.9 203.5          201.6          +1.6 ps
FF     161.4     900 MHz, eco-10    162.5 to 172.5 166.7          162.2          +0.8 ps
FF     161.4     1 GHz, eco-1g-9    158.3 to 169.3 164.3          163.0          +1.6 ps
====== ========= ================== ============== ============== ============== =========

The port budgets count from the grade's own mean arrival over every register
of ``clk`` (the macros left out), the second-last column, which the layout's
constraints take afresh at each corner. The sign-off command measures the
arrivals in its own way and found the port registers within 9.0 ps of that
mean on eco-10, against a limit of 5% of the period (55.6 ps), and within
12.5 ps on eco-1g-9, against 50 ps.

The latest arrival at any clock pin, with the sign-off derates, and the skew
are these (the project's clock-tree check). The limits are 350 ps of insertion
delay and 80 ps of skew.

====== ================== ================== ============== ==============
Corner Latest arrival,    Latest arrival,    Skew, eco-10   Skew,
       eco-10 (ps)        eco-1g-9 (ps)      (ps)           eco-1g-9 (ps)
====== ================== ================== ============== ==============
SS     309.9              315.6              36.5           38.9
TT     227.1              232.5              23.7           25.4
FF     183.8              187.0              19.9           20.8
====== ================== ================== ============== ==============

``cfg_clk`` and ``tap_tck`` are asynchronous to ``clk`` and to each other.
Each crosses into the core through two-flop synchronisers, so you may derive
them from any source and need not balance them with ``clk``. Their port
registers see them this long after the pin (mean at the port registers, from
``make port-clock``):

====== ================= ================= ================= =================
Corner ``cfg_clk``,      ``cfg_clk``,      ``tap_tck``,      ``tap_tck``,
       eco-10 (ps)       eco-1g-9 (ps)     eco-10 (ps)       eco-1g-9 (ps)
====== ================= ================= ================= =================
SS     66.3              65.5              68.1              66.8
TT     46.6              45.4              48.6              47.7
FF     36.8              35.2              38.3              37.9
====== ================= ================= ================= =================

``tap_tdo`` changes on the falling edge of ``tap_tck``. In scan shift,
``clk`` and ``cfg_clk`` run at 10 ns (100 MHz) in both grades, and ``tap_tck``
keeps its 10 ns.

Port budgets
------------

A budget is the share of the clock period that the outside of the block takes
on a port. An input may change up to the budget after the clock edge, counted
from the mean clock arrival at this block's registers. An output is stable from
the period minus the budget after that edge, so that the receiver keeps the
budget. The minimum delays are zero, so an input must not change before that
mean arrival, and an output holds until it. The budgets are the same in both
grades.

===================== =========== ========== ===============================================
Interface             Clock       Budget     Ports
===================== =========== ========== ===============================================
Packet input          ``clk``     450 ps     ``pkt_*``, inputs and ``pkt_ready``
Egress                ``clk``     500 ps     ``egr_*``, outputs and ``egr_ready``
Map interface         ``clk``     600 ps     ``map_*``, both directions
Register port         ``cfg_clk`` 2.5 ns     ``cfg_req``, ``cfg_we``, ``cfg_addr``,
                                             ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
Test access port      ``tap_tck`` 2.5 ns     ``tap_tms``, ``tap_tdi``, ``tap_tdo``
Scan and test mode    ``clk``     2.5 ns     ``test_mode``, ``scan_en``, ``scan_in[14:0]``,
                                             ``scan_out[14:0]``
Scan chain 15         ``cfg_clk`` 2.5 ns     ``scan_in[15]``, ``scan_out[15]``
===================== =========== ========== ===============================================

The inside of the block keeps the period less the budget and the setup
uncertainty. At 1 GHz the ``clk`` ports therefore lose the whole change of
period inside the block:

===================== ============= ============= =============
Interface             Budget        Inside,       Inside,
                                    900 MHz       1 GHz
===================== ============= ============= =============
Packet input, west    450 ps        628 ps        520 ps
Egress, east          500 ps        578 ps        470 ps
Map interface, north  600 ps        478 ps        370 ps
Register port, south  2.5 ns        2.35 ns       2.35 ns
===================== ============= ============= =============

``make port-clock`` times every port of these interfaces and of the test
access port with the sign-off derates, against the grade's own mean arrival, and requires at least
5 ps of setup slack at SS and of hold slack at SS and FF. That margin covers
the few ps by which a grade's mean arrival differs from the published one, so
the difference cannot fail a neighbour. The worst slacks of each interface
were these:

===================== ============== ============== ============== ==============
Interface             Setup at SS,   Setup at SS,   Hold at FF,    Hold at FF,
                      eco-10 (ps)    eco-1g-9 (ps)  eco-10 (ps)    eco-1g-9 (ps)
===================== ============== ============== ============== ==============
Packet input, west    +66.0          +52.6          +17.7          +5.2
Egress, east          +44.7          +22.8          +24.0          +24.4
Map interface, north  +50.6          +25.9          +24.9          +12.6
Register port, south  +1,849.1       +1,857.2       +18.1          +19.1
===================== ============== ============== ============== ==============

On both ECOs the worst setup path is the ``egr_ready`` input into the
scheduler's wait marks. The worst hold path at FF is ``pkt_first`` into the
second ingress entry on eco-10 and ``pkt_data[12]`` into the first ingress
entry on eco-1g-9. Hold at SS is at least +44.8 ps on eco-10 and +17.5 ps on
eco-1g-9. ``map_req_data[127:109]`` are tied to zero
and have no path to time. The tables of every port are
``SS.endpoints.txt``, ``TT.endpoints.txt`` and ``FF.endpoints.txt`` in
``build/eco/layout/port_clock`` and ``build/1ghz/eco/layout/port_clock``
(``make eco-checks``), and the run records keep those at SS and FF
(``runs/port_endpoints_*_bswap_*.txt``). Section Release 1.2 of
``doc/releases.rst`` gives the worst port slacks of release 1.2.

The constraints drive every input, the clocks included, with a
``BUFx4_ASAP7_75t_R``, and load every output with 5 fF. Every input also
carries 5 fF for its wire from the neighbouring copy. The resets are
asynchronous and are bounded to one ``clk`` period, with no hold check.

The layout's constraints take the mean arrival from a procedure of the
sign-off command (``at_mean_arrival`` in ``interfaces.sdc``). The per-mode
files replace it with ``-reference_pin`` on a register at that mean. If your
timer supports neither, count each budget from the ideal clock edge and add
the grade's mean arrival at the corner from the table in `Clocks`_, for
example an input delay of 450 + 271.9 ps on the packet input of eco-10 at
SS.

No output depends combinationally on an input, in any mode, because every
ready output is computed from registers alone. ``make port-paths`` found no
path from an input to an output in the functional, shift and BIST modes on
the routed DEFs of route-24, route-1g-23, eco-10 and eco-1g-9.

Power
-----

The block has no power ring. Its M8 straps run east-west and its M9 straps
north-south, 1.5 um wide and alternating between VDD and VSS at a 2.5 um
pitch, so each net has a strap every 5 um. The first VDD strap is centred
3.75 um and the first VSS strap 6.25 um from the lower-left corner, on both
layers. M5 to M7 carry the block's own mesh and M1 and M2 its rails.

The bump lattice has a 50 um pitch with 16 um pads, VDD and VSS alternating
along rows and columns, and it may land on a copy at any offset, so you may
place the copies anywhere. Six to eight pads of each net overlap the die,
depending on the offset. A bump feeds the M9 straps of its own net under the
part of its pad that lies over the die, three or four under a whole pad, and
must connect only to those.

Static drop is held to 3% per rail at 1.25 times full-load power, which is
2.4% at full-load power, at the worst offset. ``make drop-offsets`` swept
the centre of one VDD bump over x from 0 to 100 um and y from 0 to 50 um,
which covers every offset with VDD and VSS swapped, and found the worst
offset in both grades with a VDD bump centred at (45, 45) um from the
lower-left corner. There the bundle-store macros in the south-west corner
are farthest from a VSS bump that feeds them. The sign-off command fed the
straps at the bumps of that offset and found these drops at full-load power
(run record Release 1.5):

======================== ================ ==================== ====================
Grade and run            Drop, full load  At 1.25 x full load  Left of the 3%
======================== ================ ==================== ====================
900 MHz, route-24        1.68% (11.8 mV)  2.10%                0.90%
1 GHz, route-1g-23       1.84% (12.9 mV)  2.30%                0.70%
======================== ================ ==================== ====================

The drop of the chip's own supply, from the package through the bumps, adds
to this, and must stay within what is left. Budget 0.70% for a slot that
may take either grade.

The full-load power of the bench's ``full_load`` run at the typical corner is
given below (``make power-reports`` on eco-10 and eco-1g-9). The macros'
views carry no usable power data, so they count at the specification's
figures, all active: four single-port macros at 3 or 3.33 mW and six two-port
macros at 2 or 2.22 mW.

================================= ========== ========== ============= ==========
Part, full load at TT             eco-10     Cells      eco-1g-9      Cells
                                  (mW)                  (mW)
================================= ========== ========== ============= ==========
Clock-tree buffers and inverters  2.02       1,038      2.18          1,047
Clock gates (ICG cells)           0.08       128        0.09          128
Registers                         2.77       6,892      3.07          6,892
Combinational logic               6.18       41,577     6.91          41,290
Standard cells                    11.05      49,635     12.25         49,357
Macros, each active               24.00      10         26.64         10
Block, standard cells and macros  35.05                 38.89
================================= ========== ========== ============= ==========

The window is the bench's steady full load, in which all four threads issue a
full bundle every cycle (10,396 cycles on eco-10 and 10,410 on eco-1g-9).
In it the bundle store's bank 1 is never clocked and the stacks only in 9% of
the cycles, so the macros' clock edges would give them 8.00 mW (eco-10) and
8.88 mW (eco-1g-9)
rather than the full figure, an estimate. The one-thread
and idle runs are given as a share of the standard cells' full-load power:

====================================== ==================== ====================
Figure at TT                           eco-10               eco-1g-9
====================================== ==================== ====================
Standard cells, one thread             3.34 mW, 30.27%      3.73 mW, 30.46%
Standard cells, idle                   0.22 mW, 2.03%       0.24 mW, 1.96%
32 copies at full load, macros active  1.12 W               1.24 W
====================================== ==================== ====================

The sign-off command reported 42.41 mW for eco-10 and 46.57 mW for
eco-1g-9, from its own simulation of the same workload, with the
specification's macro figures added to whatever the macro views give. Its drop
analysis ran at that power, which lies above the figures of the first table.
Its standard cells alone (clock, registers and logic) take 8.94 mW on
eco-10 and 9.73 mW on eco-1g-9, against the grades' 9.19 and 9.93 mW
targets; the own report's 11.05 and 12.25 mW lie under its 11.38 and
12.50 mW. Section Release 1.2 of ``doc/releases.rst`` gives the
standard cells' figures of releases 1.1 and 1.2.

Resets
------

Each reset input is asynchronous and active low. ``rst_n`` and ``cfg_rst_n``
enter their clock domains through two-flop synchronisers, and the logic behind
them resets synchronously, so ``clk`` and ``cfg_clk`` must run while they are
asserted. ``tap_trst_n`` clears the TAP at once, also with ``tap_tck``
stopped, as IEEE 1149.1 has TRST* do. Release it with ``tap_tms`` high.

=============== ============ ===========================================================
Reset           Clock        What it does alone
=============== ============ ===========================================================
``rst_n``       ``clk``      Stops every thread and empties the pipeline, ingress, egress
                             and the map interface. Clears the registers but
                             ``BUNDLE_DATA``, keeps the bundle store and completes a
                             bundle write that was acknowledged. The ready outputs are
                             low during the reset and the four cycles after it. A BIST
                             run in progress starts again from its beginning.
``cfg_rst_n``   ``cfg_clk``  Abandons a register access in progress, in both halves of
                             the register port. The core runs on and keeps its epoch.
``tap_trst_n``  ``tap_tck``  Puts the TAP in Test-Logic-Reset and stops a BIST run, at once
                             and also with ``tap_tck`` stopped.
=============== ============ ===========================================================

At power-up you must assert all three resets together, with ``clk`` and
``cfg_clk`` running, and hold them until the supply and the clocks are stable.
``tap_tck`` may be stopped. The
testbench holds them 40 ``clk`` cycles and releases ``tap_trst_n``, then
``cfg_rst_n``, then ``rst_n``, each at an unrelated phase. Both the core and
the register-port reset must be asserted together at power-up, because the
map tags' epoch is cleared only then.

Outside power-up, the core reset and the register-port reset must overlap only
while the map engine holds no request of this copy and will send it no
response, as the Jhansi-PPE core specification requires in its section Maps.
In operation, reset one domain at a time. A map response must also return
before the core reset has been released three more times.

Test
----

Scan uses 16 chains, each in one clock domain. Chains 0 to 14 hold the
``clk`` flops and chain 15 the ``cfg_clk`` flops. The TAP, the synchroniser
flops and the reset synchronisers are left out. ASAP7 scan flops have only an
inverted output, so a chain with an odd number of flops inverts. The lengths
were traced from the routed netlists of eco-10 and eco-1g-9 by
``scripts/handoff_figures.py chains`` and are the same in both grades.

=============================== ============= =========== =======
Chains                          Flops a chain Clock       Inverts
=============================== ============= =========== =======
0 to 2, 4 to 6, 8 to 10, 12, 13 447           ``clk``     yes
3, 7, 11, 14                    448           ``clk``     no
15                              83            ``cfg_clk`` yes
=============================== ============= =========== =======

That is 6,792 scan flops. In shift, hold ``test_mode`` and ``scan_en`` at 1 and
run ``clk`` and ``cfg_clk`` at 100 MHz, so a full load of the longest chain
takes 448 cycles, 4.48 us. ``test_mode`` at 1 bypasses the reset
synchronisers, so each domain's reset follows its pin, and ``scan_en`` at 1
opens every clock gate. In functional operation hold both at 0. Only shift is
timed. Capture has no constraints of its own, and no test patterns or fault
coverage have been produced.

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0001:

=========== ======= ======= ==============================================
Instruction Code    Length  Data register
=========== ======= ======= ==============================================
IDCODE      0b0001  32      0x04A5_0001, also after Test-Logic-Reset
MBIST_CTRL  0b1000  4       bit 0 start, bit 1 inject a fault
MBIST_STAT  0b1001  16      bit 0 done, bit 1 fail, bits 5:2 first failing
                            macro
BYPASS      0b1111  1       bypass, and every other code
=========== ======= ======= ==============================================

The memory BIST runs March C- on all ten macros at once, at core speed. Run it
so:

#. Hold ``test_mode`` and ``scan_en`` at 0, run ``clk`` at the grade's
   frequency, and clear ``CORE_CTRL.ENABLE`` with no packet held (or run the
   BIST straight after the resets).
#. Load MBIST_CTRL and shift in 0b0001. Update-DR starts the run.
#. Load MBIST_STAT and shift it out until bit 0 (done) is 1. The run takes
   about 3,000 ``clk`` cycles, and the register reads 0 until the run ends.
#. Expect 0x0001: done, no failure. A run started with 0b0011 inverts bit 0 of
   one write to macro 0 and must end with 0x0003, which shows that the
   comparators detect a fault.

Every bundle write during a run is acknowledged and dropped, so you must not
write the bundle store while a run is in progress. Load it after the run ends
(MBIST_STAT reads done) or a TAP reset has stopped it.

Bits 5:2 number the failing macro: 0 and 1 are bank 0's wide and narrow
bundle-store macros, 2 and 3 bank 1's, 4 to 7 the stacks of threads 0 to 3,
and 8 and 9 the even and odd packet windows. The project's BIST check ran
these steps on the routed netlists of route-24, route-1g-23, eco-10 and
eco-1g-9, with a clean run, the inject bit and a fault planted in a stack,
and each gave its expected result in both grades. Its simulation has no delays and runs ``clk`` at
1.111 ns for both.

Register port
-------------

Software reaches the block through the register port on ``cfg_clk``. The
registers and their fields are listed in the Jhansi-PPE interface
specification, section Registers.

An access is a four-phase handshake. You raise ``cfg_req`` with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` and hold them. The block synchronises the
request into ``clk``, performs the access there, and returns an acknowledge
through a second synchroniser, raising ``cfg_ack`` with ``cfg_rdata`` valid for
a read. You then lower ``cfg_req``, the block lowers ``cfg_ack``, and the next
access may start. An access takes five or six rising edges of ``cfg_clk``,
counted from the first that samples ``cfg_req`` high to the first that
samples ``cfg_ack`` high, both included. Every access is performed exactly
once, also across a core reset. A register-port reset abandons an access,
which may or may not have been performed and is never answered. The port
takes a request from the third rising edge of ``cfg_clk`` after ``cfg_rst_n``
rises, as the interface specification's section Register port gives.

Spare cells and later fixes
---------------------------

Both grades carry 32 spare groups in their base layers, so that a logic fix
can be made in metal and vias alone. Each group holds two NAND2, two NOR2,
two inverters, an AOI21, an OAI21, an AO22 (a mux with one of the
inverters), an XOR2, a BUFx2 and a DFFHQNx1, all x1 or smaller and of low
Vt, with a tie-low cell that holds every input and a free tie-high cell.
The spare flop is clocked from ``clk`` below the core gate, as an ordinary
sink of the tree, and is outside the scan chains. ``doc/spare_groups.svg``
shows where the groups stand in the 900 MHz grade's run route-24, whose
placed DEF gives the same picture as route-12's. The 1 GHz grade uses
the same lattice, since the groups are placed before the cells. The groups
are named ``spare_g00`` to ``spare_g31``, from the south-west corner row by
row, and every cell of group NN is named ``spare_gNN_KIND_I``.

A fix is a list of edits on the routed database, each connecting a pin to a
net or disconnecting it: the spare inputs leave their tie-low net, the spare
outputs drive new nets, and the pins that the fix takes over move to those
nets. No cell is added, moved or resized, and the tree and the fill stay.
``eco/make_edits.py`` writes such a list from the base's routed DEF, and
``flow/eco_bswap.tcl`` makes the edits and routes the touched nets again.
The fix of release 1.5 takes 13 spare cells of groups 6 and 11 in each
grade (see the run record Byte-swap ECO), and leaves the other 30 groups
whole.

The core runs version 3 of the eBPF instruction set, and release 1.3 adds
version 4's unconditional byte swap (opcode 0xd7 with ``imm`` 16, 32 or 64,
the result of 0xdc) as that metal-only fix. Version 4's sign-extending loads
(0x81, 0x89 and 0x91) also run, and its 32-bit jump stays illegal and ends a
program with the aborted verdict. The core does not read ``off`` in ALU
instructions, so version 4's signed division and modulo run as the unsigned
DIV and MOD, and its sign-extending moves as a plain MOV.

Known limits and estimates
--------------------------

- Every power figure is an estimate. The macros count at the specification's
  figures, and their leakage is unknown. Fillers, taps and decaps are not in
  the netlist that the power is taken from.
- The macro timing is typical at every corner, with a 10% derate.
- The drop analysis feeds the straps at the bump pads as ideal sources. The
  package and the chip's grid above the block are yours.
- The GDS has no layout inside the ten macros.
- ``jhansi_ppe.sdc`` needs the sign-off command's procedure for the mean
  clock arrival. The per-mode files do not, but their reference registers
  were chosen at SS, and their arrival at TT and FF was not compared with
  the mean.
- The mean arrival of ``clk`` is held to release 1.0's by the choice of core
  gate cell and root buffers, made on an estimate whose offsets were each
  measured on one tree: -5.7 ps at the slow and +5.3 ps at the fast corner
  for the 900 MHz grade, -10 ps and +2 ps for the 1 GHz grade. On release
  1.5's trees the kept choice was estimated 1.0 ps (900 MHz) and 1.0 ps
  (1 GHz) off the targets, and the measured means lie +0.5 / +0.7 / +0.8 ps (900 MHz) and +1.1 / +1.6 / +1.6 ps (1 GHz)
  from the published figures at SS, TT and FF.
  ``make port-clock`` fails when the mean is more than 5 ps off.
- Port hold at FF keeps +17.7 ps on eco-10 and +5.2 ps on eco-1g-9, above
  the 5 ps that a drop-in needs; the 1 GHz grade's margin is thin. The
  sign-off command read hold at FF of +9.5 ps (eco-10, scan shift) and
  +4.7 ps (eco-1g-9) over the whole block.
- The timing models are written without the port drivers of
  ``interfaces.sdc`` (a BUFx4 at every input), so the sessions that write
  them see an ideal, zero-slew edge at each input and at the clock pins. On
  the layouts of release 1.5 those sessions read worst setup of -5.91 ps at
  SS on eco-10 and worst hold of -14.48 ps at SS, -10.30 ps at TT and
  -9.06 ps at FF on eco-1g-9 (hold +2.31 / +6.05 / +3.05 ps on eco-10, setup
  +8.06 ps on eco-1g-9), where the sign-off, with the drivers, reads setup of
  +14.9 and +18.1 ps and hold of +9.5 and +4.7 ps or more. The paths behind
  the sessions' figures were not read. The models' arcs are tables over the
  input transition, so a top that gives each input its real driver or
  transition reads other figures than these sessions; never time the models
  with ideal input transitions. The drivers stay out because the model
  writer would count the clock port's driver into every arc.
- Scan capture is not timed, and no test patterns exist.

Regenerating the tables
-----------------------

The pin and chain tables are printed from the views by these commands, after
``make views``. For the 1 GHz grade run ``make GRADE=1ghz views`` and read
``build/1ghz/views`` instead.

.. code-block:: sh

   python3 scripts/handoff_figures.py pins build/views/jhansi_ppe.lef --config flow/config.mk
   python3 scripts/handoff_figures.py chains build/views/jhansi_ppe.v

The clock-arrival and port-slack tables come from ``make port-clock`` and
``make GRADE=1ghz port-clock``, which read the grade's routed database, write
a log and a per-port table for each corner into ``build/layout/port_clock``
or ``build/1ghz/layout/port_clock``, and fail when the mean arrival is more
than 5 ps off release 1.0's or a port keeps less than 5 ps. The power tables
come from ``make power-reports POWER_DATABASE=RUN`` after ``make checks``,
with ``GRADE=1ghz`` on both for the 1 GHz grade. They write their reports into
``build/checks/power/reports`` and ``build/1ghz/checks/power/reports``. The
insertion delay, skew, drop and BIST figures come from ``make signoff`` and
``make checks``. The tables of this guide are the ECOs', for which
``make power-reports`` takes the ECO's check folder and layout after
``make eco-checks``:

.. code-block:: sh

   make power-reports CHECKS_DIR=build/eco/checks \
     CHECK_NETLIST=build/eco/layout/jhansi_ppe_final.v \
     CHECK_DEF=build/eco/layout/jhansi_ppe_final.def \
     CHECK_SPEF=build/eco/layout/jhansi_ppe_final.spef POWER_DATABASE=$PWD/build/eco/layout

For the 1 GHz grade add ``GRADE=1ghz`` and read ``build/1ghz/eco`` for
``build/eco``. ``make eco-checks`` also writes the ECOs' clock-arrival and
port tables into ``build/eco/layout/port_clock`` and
``build/1ghz/eco/layout/port_clock``.
