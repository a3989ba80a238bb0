Jhansi-PPE integration guide
============================

``jhansi_ppe`` is a flat block of 154.224 x 154.710 um that you place 32 times
on the SmartNIC. Each copy holds its ten SRAM macros, runs on one supply pair
(VDD and VSS) that it takes from M8 and M9 straps under the bumps, and has three
clocks: ``clk`` at 900 MHz for the core, ``cfg_clk`` at 200 MHz for the
register port and ``tap_tck`` at 100 MHz for the test access port. The packet
and map interfaces are synchronous to ``clk``, so your clock tree must bring
``clk`` to every copy and its neighbours with the insertion delay given below.

Every figure in this guide comes from run route-6, the routed database built
from commit 1fc58aa, which the sign-off command passed (see the run record
Sign-off of the corrected RTL). The views, the pin, chain and clock-arrival
tables, the project's own checks and the power reports were all taken from
that one database.

Hand-off views
--------------

After ``make place`` and ``make gds``, ``make views`` writes the views into
``build/views``.
``make views`` also reads the timing models and the abstract back and compares
their ports, size and supply pins with the layout.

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
abstract by ``scripts/handoff_figures.py pins`` (run route-6). Positions are
the pin centres along the edge, from the die's lower-left corner.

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
own tree to all its register and macro clock pins (6,743 sinks in the tree
builder's report of run route-6). The packet, egress and map interfaces are
synchronous, so your tree must deliver ``clk`` at each neighbour's port
registers at the same time as at this block's. The arrivals
below are at the port registers, the registers that a ``clk`` port of those
three interfaces reaches or is reached from, and are nominal: without the
sign-off derates, from the ``clk`` pin driven by the constraints' port driver.
``scripts/port_clock.tcl`` prints them for one corner each (run route-6).

====== ============== =================== ======================= ==========================
Corner Port registers Arrival range (ps)  Mean at port registers  Mean of all registers (ps)
====== ============== =================== ======================= ==========================
SS     949            267.9 to 287.0      277.6                   271.4
TT     949            194.4 to 212.6      205.0                   200.0
FF     949            154.5 to 172.9      165.9                   161.4
====== ============== =================== ======================= ==========================

The port budgets count from the last column, the mean arrival over every
register of ``clk`` (the macros left out), which the layout's constraints take
afresh at each corner. The sign-off command measures the arrivals in its own
way and found the port registers within 10.6 ps of that mean on run route-6,
against a limit of 5% of the period (55.6 ps).

The latest arrival at any clock pin, with the sign-off derates, was 304.7,
225.7 and 184.0 ps at SS, TT and FF, and the skew 23.4, 21.6 and 21.7 ps (run
route-6, the project's clock-tree check). The limits are 350 ps of insertion
delay and 80 ps of skew.

``cfg_clk`` and ``tap_tck`` are asynchronous to ``clk`` and to each other. Each
crosses into the core through two-flop synchronisers, so you may derive them
from any source and need not balance them with ``clk``. Their port registers
see ``cfg_clk`` 70, 49 and 38 ps and ``tap_tck`` 76, 55 and 43 ps after the pin
at SS, TT and FF. ``tap_tdo`` changes on the falling edge of ``tap_tck``.

In scan shift, ``clk`` and ``cfg_clk`` run at 10 ns (100 MHz), and ``tap_tck``
keeps its 10 ns.

Port budgets
------------

A budget is the share of the clock period that the outside of the block takes
on a port. An input may change up to the budget after the clock edge, counted
from the mean clock arrival at this block's registers. An output is stable from
the period minus the budget after that edge, so that the receiver keeps the
budget. The minimum delays are zero, so an input must not change before that
mean arrival, and an output holds until it.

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

The constraints drive every input, the clocks included, with a
``BUFx4_ASAP7_75t_R``, and load every output with 5 fF. Every input also
carries 5 fF for its wire from the neighbouring copy. The resets are
asynchronous and are bounded to one ``clk`` period, with no hold check.

The layout's constraints take the mean arrival from a procedure of the
sign-off command (``at_mean_arrival`` in ``interfaces.sdc``). The per-mode
files replace it with ``-reference_pin`` on a register at that mean. If your
timer supports neither, count each budget from the ideal clock edge and add
the corner's mean arrival from the last column of the table in `Clocks`_, for
example an input delay of 450 + 271.4 ps on the packet input at SS.

No output depends combinationally on an input, in any mode, because every
ready output comes from a register. ``make port-paths`` found no path from an
input to an output in the functional, shift and BIST modes on the routed DEF of
run route-6 (see the run record Paths from inputs to outputs).

Power
-----

The block has no power ring. Its M8 straps run east-west and its M9 straps
north-south, 1 um wide and alternating between VDD and VSS at a 2.5 um pitch,
so each net has a strap every 5 um. The first VDD strap is centred 3.75 um and
the first VSS strap 6.25 um from the lower-left corner, on both layers. M5 to
M7 carry the block's own mesh and M1 and M2 its rails.

The bump lattice has a 50 um pitch with 16 um pads, VDD and VSS alternating
along rows and columns, and its first VDD bump is centred 25 um right of and
25 um above the die's lower-left corner. Each copy therefore sits under nine
bumps, five VDD and four VSS:

====== ============ ============ ============
y (um) x = 25       x = 75       x = 125
====== ============ ============ ============
125    VDD          VSS          VDD
75     VSS          VDD          VSS
25     VDD          VSS          VDD
====== ============ ============ ============

Under each 16 um pad lie three M9 straps of either net, and a bump must
connect only to those of its own net. The drop analysis assumed this lattice
over the block, so you must place every copy in orientation R0 with a VDD bump
25 um right of and above its lower-left corner. Two copies are then apart by
whole bump pitches whose count, added over x and y, is even, for example
200 um in each direction. Any other position or orientation changes the drop
and has not been analysed.

Static drop is held to 3% per rail at 1.25 times full-load power. The
sign-off command fed the straps at the bump pads and found 1.61% (11.3 mV) at
full-load power on run route-6, so the block takes 2.0% of the 3% at 1.25
times full load. The drop of the chip's own supply, from the package through
the bumps, adds to this, and must therefore stay within the remaining 1.0%.

The full-load power of the bench's ``full_load`` run at the typical corner is
given below (run route-6, ``make power-reports``). The macros' views carry no
usable power data, so they count at the specification's figures, 3 mW for each
of the four single-port and 2 mW for each of the six two-port macros, all
active.

================================================ ===========
Part, full load at TT (run route-6)              Power (mW)
================================================ ===========
Clock-tree buffers and inverters (854)           1.63
Clock gates (127 ICG cells)                      0.08
Registers (6,862)                                2.72
Combinational logic (41,862)                     7.94
Standard cells                                   12.37
Macros, each active at 3 or 2 mW                 24.00
Block, standard cells and macros                 36.37
================================================ ===========

The window is 10,396 cycles of the bench's steady full load, in which all four
threads issue a full bundle every cycle. In it the bundle store's bank 1 is
never clocked and the stacks only in 9% of the cycles, so the macros' clock
edges would give them 8.0 mW rather than 24 mW (an estimate). With one
thread the standard cells take 3.32 mW (26.9% of full load) and idle 0.25 mW
(2.0%). The 32 copies draw 1.16 W at full load by the figure above.

The sign-off command reported 43.5 mW for run route-6, from its own
simulation of the same workload, with the specification's macro figures added
to whatever the macro views give. Its drop analysis ran at that power, which
lies above the 36.4 mW of the table.

Resets
------

Each reset input is asynchronous and active low, and enters its clock domain
through a two-flop synchroniser. The logic behind it resets synchronously, so
its clock must run while the reset is asserted.

=============== ============ ===========================================================
Reset           Clock        What it does alone
=============== ============ ===========================================================
``rst_n``       ``clk``      Stops every thread and empties the pipeline, ingress, egress
                             and the map interface. Clears the registers but
                             ``BUNDLE_DATA``, keeps the bundle store and completes a
                             bundle write that was acknowledged. The ready outputs are
                             low during the reset and the four cycles after it.
``cfg_rst_n``   ``cfg_clk``  Abandons a register access in progress, in both halves of
                             the register port. The core runs on and keeps its epoch.
``tap_trst_n``  ``tap_tck``  Puts the TAP in Test-Logic-Reset and stops a BIST run.
=============== ============ ===========================================================

At power-up you must assert all three resets together, with all three clocks
running, and hold them until the supply and the clocks are stable. The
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
are traced from the routed netlist by ``scripts/handoff_figures.py chains``
(run route-6).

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

#. Hold ``test_mode`` and ``scan_en`` at 0, run ``clk`` at 900 MHz, and clear
   ``CORE_CTRL.ENABLE`` with no packet held (or run the BIST straight after
   the resets).
#. Load MBIST_CTRL and shift in 0b0001. Update-DR starts the run.
#. Load MBIST_STAT and shift it out until bit 0 (done) is 1. The run takes
   about 3,000 ``clk`` cycles, and the register reads 0 until the run ends.
#. Expect 0x0001: done, no failure. A run started with 0b0011 inverts bit 0 of
   one write to macro 0 and must end with 0x0003, which shows that the
   comparators detect a fault.

Bits 5:2 number the failing macro: 0 and 1 are bank 0's wide and narrow
bundle-store macros, 2 and 3 bank 1's, 4 to 7 the stacks of threads 0 to 3,
and 8 and 9 the even and odd packet windows. The project's BIST check ran
these steps on the routed netlist of run route-6, with a clean run, the inject
bit and a fault planted in a stack, and each gave its expected result.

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
access may start. An access takes five to six ``cfg_clk`` cycles from
``cfg_req`` to ``cfg_ack``. Every access is performed exactly once, also across
a core reset. A register-port reset abandons an access, which may or may not
have been performed.

Known limits and estimates
--------------------------

- Every power figure is an estimate. The macros count at the specification's
  3 and 2 mW, and their leakage is unknown. Fillers, taps and decaps are not in
  the netlist that the power is taken from.
- The macro timing is typical at every corner, with a 10% derate.
- The drop analysis feeds the straps at the bump pads as ideal sources. The
  package and the chip's grid above the block are yours.
- The GDS has no layout inside the ten macros.
- ``jhansi_ppe.sdc`` needs the sign-off command's procedure for the mean
  clock arrival. The per-mode files do not, but their reference registers
  were chosen at SS, and their arrival at TT and FF was not compared with
  the mean.
- The timing models' own timer sessions, which drop the port drivers, show a
  hold slack of -11.1, -7.2 and -9.4 ps at SS, TT and FF (run route-6). The
  sign-off command, with the drivers, gave +17.4 ps at SS and +1.8 ps at FF
  (run route-6).
- Scan capture is not timed, and no test patterns exist.

Regenerating the tables
-----------------------

The pin, chain and clock-arrival tables are printed from the views by these
commands, after ``make views``:

.. code-block:: sh

   python3 scripts/handoff_figures.py pins build/views/jhansi_ppe.lef --config flow/config.mk
   python3 scripts/handoff_figures.py chains build/views/jhansi_ppe.v
   for corner in SS TT FF; do
     PORT_CLOCK_CORNER=$corner PORT_CLOCK_NETLIST=build/views/jhansi_ppe.v \
     PORT_CLOCK_SPEF=build/views/jhansi_ppe.spef \
     PORT_CLOCK_SDC="constraints/clocks_func.sdc constraints/derates.sdc constraints/interfaces.sdc constraints/crossings.sdc" \
     openroad -no_init -exit scripts/port_clock.tcl | grep '^port clock:'
   done

The power table comes from ``make power-reports POWER_DATABASE=RUN
POWER_COMMIT=COMMIT``, which writes its reports into
``build/checks/power/reports``. The insertion delay, skew, drop and BIST
figures come from ``make signoff`` and ``make checks``.
