Power reports of the routed database
====================================

The full-load, one-thread and idle power reports are written by
``make power-reports`` from one routed database. They were developed on run
power-1, a routed database rebuilt from commit 6cf037b in a build folder of
its own, with four threads for synthesis, placement and the back end. Its
sources for synthesis and layout are those of run route-2, and it gave the
same clock tree and ECO figures:

.. code-block:: text

   Clock: 6721 sinks, insertion delay 306.2 ps (target 350), skew 18.2 ps (target 80)
   ECO: eco_round_1, setup 44.7 ps, hold 4.7 ps, 0 slew and 0 capacitance violations
   ECO: eco_round_2, setup 44.1 ps, hold 8.1 ps, 0 slew and 0 capacitance violations

The target simulates the bench's ``full_load``, ``one_thread`` and ``idle`` runs
on the routed netlist, two-state from random start 1, and dumps each run's
steady window. The timer then reads the routed netlist, its SPEF and the
functional constraints at TT (0.70 V, 25 C), applies the activity of every net
and splits the standard-cell power. The clock network is traced from the clock
ports through buffers, inverters and clock gates down to the first register or
macro clock pin, so the ICG cells stand apart from the tree's buffers and from
the registers. Each cell counts with the nets that it drives. The script fails
when the parts do not add up to the timer's total within 0.1%, when a run's
window or whole run reaches 50,000 cycles, when a ratio misses its limit, or
when the three runs did not read the same netlist and SPEF.

The macros' views hold placeholder energies and no leakage, which the timer
turns into 11.0 mW at full load. The reports leave that figure out and set the
specification's 3 mW for each single-port and 2 mW for each two-port macro
beside the standard cells, once with every macro active and once scaled by the
macro's clock edges per cycle in the window.

Full load
---------

.. code-block:: text

   Jhansi-PPE power report, full_load

   Routed database   /var/cache/jp_power/layout
   Commit            6cf037b
   Netlist           /var/cache/jp_power/layout/jhansi_ppe_final.v
                     sha256 91177961bc7658ba3fcff3b076a421d1ac7b5bd15ddf1dbc2a03dd70e1712023
   Corner            TT, 0.70 V, 25 C, wires from the SPEF
   Bench run         +test=full_load on the routed netlist, two-state from random start 1
   Window            3445.767 to 14995.723 ns, 10,396 cycles of 1.111 ns
   Whole run         17,170 cycles (limit under 50,000)

   Standard cells                               mW   share   cells
     Clock-tree buffers and inverters       1.6668   13.3%     869
     Clock gates (ICG cells)                0.0780    0.6%     126
     Registers                              2.7355   21.9%   6,840
     Combinational logic                    8.0324   64.2%  45,138
     All standard cells                    12.5126  100.0%  52,973

     Every macro active at the specification figures                24.0000
     Scaled by clock edges per cycle (estimate)                      7.9996

   Total                                                                mW
     Standard cells                                                12.5126
     Standard cells and every macro active                         36.5126
     Standard cells and macros scaled by clock activity            20.5122

The full-load program sits in bundle-store bank 0, so the bank 0 macros are
clocked every cycle and the bank 1 macros not at all. The stacks are clocked
in 9% of the cycles and the packet windows in 25% and 37%.

One thread and idle
-------------------

================================ ============ ============ ============
Part (mW)                        Full load    One thread   Idle
================================ ============ ============ ============
Clock-tree buffers and inverters 1.6668       0.8912       0.1155
Clock gates (ICG cells)          0.0780       0.0608       0.0055
Registers                        2.7355       0.8094       0.0709
Combinational logic              8.0324       1.6568       0.0597
All standard cells               12.5126      3.4182       0.2515
Macros scaled by clock edges     7.9996       3.0000       0.0000
Window (cycles)                  10,396       6,044        3,000
Whole run (cycles)               17,170       11,140       4,421
================================ ============ ============ ============

.. code-block:: text

   Ratio                            mW  full load mW    ratio      limit  result
   Idle / full load             0.2515       12.5126    2.01%     <= 15%  pass
   One thread / full load       3.4182       12.5126   27.32%     <= 40%  pass

The standard-cell totals and both ratios equal those of the project's own
power check on run route-2 (12.51, 3.42 and 0.25 mW, 2.01% and 27.32%). At
idle the clock-tree buffers take 46% of the remaining 0.25 mW.

Cause and fix
-------------

The first report put no cell in the clock tree and none in the clock gates.
The timer gives each clock's source as a port pin, whose net it returns as
empty, so the trace started from nothing and every buffer and gate fell into
the combinational logic. The trace now finds the source's net by name and
fails when there is none. Its clock tree and clock gates then add up to the
timer's own clock group (1.6668 + 0.0780 = 1.7448 mW at full load).

Fault runs
----------

``make checks-fault-power-reports`` gives the script an idle power log that
names another netlist, and passes only when the script fails:

.. code-block:: text

   power reports: FAIL, .../idle_other_netlist.power.log read .../other.v and .../jhansi_ppe_final.spef,
   not the database's .../jhansi_ppe_final.v and .../jhansi_ppe_final.spef
   checks: fault caught, the check failed as it must

By hand, an idle limit of 1% failed the ratio (2.01%), and an idle log without
its clock-gate line failed as unreadable. ``make check-power`` and
``make checks-fault-power`` still pass and fail as before on the new logs.

Not covered
-----------

- The macro figures are the specification's, and the macros' leakage is
  unknown. The timer gives the macros no switching, so the read-data nets that
  they drive are counted nowhere.
- Fillers, taps and decaps are not in the routed netlist, so their leakage is
  left out.
- The simulation has no delays, so glitches are not counted.
- Only TT was run.

Refreshing the reports
----------------------

The RTL is being changed and the layout will be run again, so every figure
above must be taken again from the final routed run. On that build, run:

.. code-block:: sh

   make power-reports POWER_DATABASE=RUN POWER_COMMIT=COMMIT

with the run's name and the commit that built it (with ``BUILD=`` where the
build is not in ``build``). The reports land in ``checks/power/reports`` of
the build folder: ``full_load.rpt``, ``one_thread.rpt``, ``idle.rpt`` and
``ratios.rpt``. On run power-1 the whole target took about 45 minutes on four
threads, of which the timer took about 6 minutes a run, most of it in its
power report.
