Jhansi-PPE integration guide
============================

``jhansi_ppe`` is a flat block of 154.224 x 154.710 um that you place 32 times
on the SmartNIC. Each copy holds its ten SRAM macros, runs on one supply pair
(VDD and VSS) that it takes from M8 and M9 straps under the bumps, and has three
clocks: ``clk`` at 900 MHz for the core, ``cfg_clk`` at 200 MHz for the
register port and ``tap_tck`` at 100 MHz for the test access port. The packet
and map interfaces are synchronous to ``clk``, so your clock tree must bring
``clk`` to every copy and its neighbours with the insertion delay given below.

The figures in this guide come from two runs of the same sources. Run route-2
is the routed database that the sign-off command passed (its record is in the
table of runs). Run power-1 rebuilt that database from commit 6cf037b with four
threads, gave the same clock-tree and ECO figures, and supplied the views, the
pin, chain and clock-arrival tables and the power reports. The RTL is being
changed in three places (the ready outputs become register-driven, the
register-port crossing changes its reset, and the egress order changes), and
the layout will be run again. Until every figure has been taken again from
that final run, as `Refreshing the figures`_ describes, treat the block as not
signed off in its new form.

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
                                                  values, so one extraction serves SS, TT and
                                                  FF.
``jhansi_ppe.sdc``         functional             The functional constraints in one file:
                                                  clocks, derates, port budgets and crossings.
========================== ====================== ==============================================

The models and the SDC describe the functional mode only. For scan shift and
memory BIST, read ``constraints/clocks_shift.sdc`` or
``constraints/clocks_mbist.sdc`` in place of ``constraints/clocks_func.sdc``,
together with ``derates.sdc``, ``interfaces.sdc`` and ``crossings.sdc`` from
the same folder. This is how the sign-off configuration times those modes.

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
abstract by ``scripts/handoff_figures.py pins`` (run power-1). Positions are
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
own tree to all 6,721 register and macro clock pins. The packet, egress and
map interfaces are synchronous, so your tree must deliver ``clk`` at each
neighbour's port registers at the same time as at this block's. The arrivals
below are at the port registers, the registers that a ``clk`` port of those
three interfaces reaches or is reached from, and are nominal: without the
sign-off derates, from the ``clk`` pin driven by the constraints' port driver.
``scripts/port_clock.tcl`` prints them for one corner each (run power-1).

====== ============== =================== ======================= ==========================
Corner Port registers Arrival range (ps)  Mean at port registers  Mean of all registers (ps)
====== ============== =================== ======================= ==========================
SS     963            270.7 to 287.6      277.3                   271.9
TT     963            193.0 to 206.0      200.0                   195.7
FF     963            150.9 to 162.0      157.9                   154.3
====== ============== =================== ======================= ==========================

The port budgets count from the last column, the mean arrival over every
register of ``clk`` (the macros left out), which the constraints take afresh at
each corner. The sign-off command found the port registers within 8.0 ps of
that mean on run route-2, against a limit of 5% of the period (55.6 ps).

The latest arrival at any clock pin, with the sign-off derates, was 305, 219
and 175 ps at SS, TT and FF, and the skew 21, 17 and 16 ps (run route-2, the
project's clock-tree check). The limits are 350 ps of insertion delay and
80 ps of skew.

``cfg_clk`` and ``tap_tck`` are asynchronous to ``clk`` and to each other. Each
crosses into the core through two-flop synchronisers, so you may derive them
from any source and need not balance them with ``clk``. Their port registers
see ``cfg_clk`` 71, 51 and 41 ps and ``tap_tck`` 74, 53 and 42 ps after the pin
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

The constraints take the mean arrival from a procedure of the sign-off
command (``at_mean_arrival`` in ``interfaces.sdc``). If your timer lacks it,
count each budget from the ideal clock edge and add the corner's mean arrival
from the last column of the table in `Clocks`_, for example an input delay of
450 + 271.9 ps on the packet input at SS.

No output depends on an input within the same cycle, in any mode, once the
changed RTL is in: every ready output then comes from a register. The database
of runs route-2 and power-1 still holds one such path, from ``pkt_first`` to
``pkt_ready``. The final layout run will show the absence of these paths with
a timing report of every path from an input to an output, in each mode.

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
full-load power on run route-2, so the block takes 2.0% of the 3% at 1.25
times full load. The drop of the chip's own supply, from the package through
the bumps, adds to this, and must therefore stay within the remaining 1.0%.

The full-load power of the bench's ``full_load`` run at the typical corner is
given below (run power-1, ``make power-reports``). The macros' views carry no
usable power data, so they count at the specification's figures, 3 mW for each
of the four single-port and 2 mW for each of the six two-port macros, all
active.

================================================ ===========
Part, full load at TT (run power-1)              Power (mW)
================================================ ===========
Clock-tree buffers and inverters (869)           1.67
Clock gates (126 ICG cells)                      0.08
Registers (6,840)                                2.74
Combinational logic (45,138)                     8.03
Standard cells                                   12.51
Macros, each active at 3 or 2 mW                 24.00
Block, standard cells and macros                 36.51
================================================ ===========

The window is 10,396 cycles of the bench's steady full load, in which all four
threads issue a full bundle every cycle. In it the bundle store's bank 1 is
never clocked and the stacks only in 9% of the cycles, so the macros' clock
edges would give them 8.0 mW rather than 24 mW (an estimate). With one thread the standard
cells take 3.42 mW (27.3% of full load) and idle 0.25 mW (2.0%). The 32 copies
draw 1.17 W at full load by the figure above.

The sign-off command reported 43.6 mW for run route-2, from its own
simulation of the same workload, with the specification's macro figures added
to whatever the macro views give. Its drop analysis ran at that power, which
lies above the 36.5 mW of the table.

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
(run power-1).

======================== =============== ============== ===============
Chains                   Flops a chain   Clock          Inverts
======================== =============== ============== ===============
0, 5, 10                 445             ``clk``        yes
1 to 4, 6 to 9, 11 to 14 446             ``clk``        no
15                       83              ``cfg_clk``    yes
======================== =============== ============== ===============

That is 6,770 scan flops. In shift, hold ``test_mode`` and ``scan_en`` at 1 and
run ``clk`` and ``cfg_clk`` at 100 MHz, so a full load of the longest chain
takes 446 cycles, 4.46 us. ``test_mode`` at 1 bypasses the reset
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
these steps on the routed netlist of run route-2, with a clean run, the inject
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
- The SDC needs the sign-off command's procedure for the mean clock arrival.
- The timing models' own timer sessions, which drop the port drivers, show a
  hold slack of -1.0, -1.9 and -2.4 ps at SS, TT and FF (run power-1). The
  sign-off command, with the drivers, gave +8.2 ps (run route-2).
- Scan capture is not timed, and no test patterns exist.
- The present database still has the path from ``pkt_first`` to
  ``pkt_ready``, which the changed RTL removes.

Refreshing the figures
----------------------

The measured figures of this guide are printed by these commands, which you
run on the final build after ``make views``:

.. code-block:: sh

   python3 scripts/handoff_figures.py pins build/views/jhansi_ppe.lef --config flow/config.mk
   python3 scripts/handoff_figures.py chains build/views/jhansi_ppe.v
   for corner in SS TT FF; do
     PORT_CLOCK_CORNER=$corner PORT_CLOCK_NETLIST=build/views/jhansi_ppe.v \
     PORT_CLOCK_SPEF=build/views/jhansi_ppe.spef \
     PORT_CLOCK_SDC="constraints/clocks_func.sdc constraints/derates.sdc constraints/interfaces.sdc constraints/crossings.sdc" \
     openroad -no_init -exit scripts/port_clock.tcl | grep '^port clock:'
   done
   make power-reports POWER_DATABASE=NAME POWER_COMMIT=COMMIT

``make power-reports`` simulates the bench's ``full_load``, ``one_thread`` and
``idle`` runs on the routed netlist, takes the power of each window at TT, and
writes one report a run and the ratios into ``build/checks/power/reports``.
Name the run in ``POWER_DATABASE`` and the commit that built the database in
``POWER_COMMIT``. Without them the reports name the build folder and the work
tree's commit. The insertion delay, skew, drop and BIST figures come from
``make signoff`` and ``make checks``.
