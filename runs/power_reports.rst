Power reports of the routed database
====================================

The full-load, one-thread and idle power reports of the 900 MHz grade are
written by ``make power-reports`` from one routed database, as release 1.1's
were. The reports below come from run route-10, the 900 MHz grade's routed
database of release 1.2, built from the sources of commit 848da50, which the
sign-off command passed. The three activity runs and their power logs came
from ``make checks`` on route-10, and the reports from ``make power-reports
POWER_DATABASE=route-10 POWER_COMMIT=848da50``. The release run's database is
byte-identical to route-10's. The fault runs below date from earlier releases.

The activity runs simulate the bench's ``full_load``, ``one_thread`` and
``idle`` runs on the routed netlist, two-state from random start 1, and dump
each run's steady window. The timer then reads the routed netlist, its SPEF
and the functional constraints at TT (0.70 V, 25 C), applies the activity of
every net and splits the standard-cell power. The clock network is traced from
the clock ports through buffers, inverters and clock gates down to the first
register or macro clock pin, so the ICG cells stand apart from the tree's
buffers and from the registers. Each cell counts with the nets that it drives.
The script fails when the parts do not add up to the timer's total within
0.1%, when a run's window or whole run reaches 50,000 cycles, when a ratio
misses its limit, or when the three runs did not read the database's netlist
and SPEF.

The macros' views hold placeholder energies and no leakage, which the timer
turns into 11.0 mW at full load. The reports leave that figure out and set the
specification's 3 mW for each single-port and 2 mW for each two-port macro
beside the standard cells, once with every macro active and once scaled by the
macro's clock edges per cycle in the window.

Full load
---------

.. code-block:: text

   Jhansi-PPE power report, full_load

   Routed database   route-10
   Commit            848da50
   Netlist           /var/cache/jp_r12/layout/jhansi_ppe_final.v
                     sha256 14d1a621f1596e18d03f715eb35b97acebd7a5cad854c90119413289adadd42d
   SPEF              /var/cache/jp_r12/layout/jhansi_ppe_final.spef
                     sha256 a38f68f952b2d6794f9729d9706cd5c1fb67c601b594e8fed4bd4e976217a635
   Corner            TT, 0.70 V, 25 C, wires from the SPEF
   Bench run         +test=full_load on the routed netlist, two-state from random start 1
   Window            3445.767 to 14995.723 ns, 10,396 cycles of 1.111 ns
   Whole run         17,170 cycles (limit under 50,000)
   Activity          50,422 nets on 222,328 pins over 11549.956 ns

   Standard cells                               mW   share   cells
     Clock-tree buffers and inverters       1.7345   16.5%   1,019
     Clock gates (ICG cells)                0.0818    0.8%     128
     Registers                              2.6408   25.1%   6,862
     Combinational logic                    6.0616   57.6%  41,403
     All standard cells                    10.5187  100.0%  49,412

   Macros                                           master              ports         spec mW  edges/cycle  scaled mW
     u_core.u_fetch.u_bank0_narrow.u_macro          fakeram_256x64      single-port      3.00       1.0000     3.0000
     u_core.u_fetch.u_bank0_wide.u_macro            fakeram_256x128     single-port      3.00       1.0000     3.0000
     u_core.u_fetch.u_bank1_narrow.u_macro          fakeram_256x64      single-port      3.00       0.0000     0.0000
     u_core.u_fetch.u_bank1_wide.u_macro            fakeram_256x128     single-port      3.00       0.0000     0.0000
     u_core.u_lsu.g_stack[0].u_stack.u_macro        fakeregfile_64x64   two-port         2.00       0.0938     0.1876
     u_core.u_lsu.g_stack[1].u_stack.u_macro        fakeregfile_64x64   two-port         2.00       0.0937     0.1874
     u_core.u_lsu.g_stack[2].u_stack.u_macro        fakeregfile_64x64   two-port         2.00       0.0938     0.1876
     u_core.u_lsu.g_stack[3].u_stack.u_macro        fakeregfile_64x64   two-port         2.00       0.0938     0.1876
     u_core.u_lsu.g_window[0].u_window_even.u_macro fakeregfile_128x64  two-port         2.00       0.2499     0.4998
     u_core.u_lsu.g_window[0].u_window_odd.u_macro  fakeregfile_128x64  two-port         2.00       0.3748     0.7496
     Every macro active at the specification figures                                                        24.0000
     Scaled by clock edges per cycle (estimate)                                                              7.9996
     The macro views own placeholder tables (not used)                                                      10.9960

   Total                                                                mW
     Standard cells                                                10.5187
     Standard cells and every macro active                         34.5187
     Standard cells and macros scaled by clock activity            18.5183

One thread and idle
-------------------

================================ ============ ============ ============
Part, route-10 (mW)              Full load    One thread   Idle
================================ ============ ============ ============
Clock-tree buffers and inverters 1.7345       0.9108       0.1385
Clock gates (ICG cells)          0.0818       0.0649       0.0063
Registers                        2.6408       0.8298       0.0532
Combinational logic              6.0616       1.2390       0.0274
All standard cells               10.5187      3.0444       0.2254
================================ ============ ============ ============

.. code-block:: text

   Jhansi-PPE power ratios

   Routed database   route-10
   Commit            848da50
   Corner            TT, standard cells only

   Ratio                            mW  full load mW    ratio      limit  result
   Idle / full load             0.2255       10.5187    2.14%     <= 15%  pass
   One thread / full load       3.0445       10.5187   28.94%     <= 40%  pass

Against release 1.1
-------------------

Release 1.1's reports came from run route-8 by the same target. The
sign-off command's split of its own full-load run is given beside, from its
power check (``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw``); it reads the command's extraction and its own
simulation, so its parts are lower than the report's.

==================================== ============ ============ ============ ============
Part, full load (mW)                 route-8      route-10     command 1.1  command 1.2
==================================== ============ ============ ============ ============
Clock tree and clock gates           1.7674       1.8163       1.472        1.518
Registers                            2.8370       2.6408       2.344        2.182
Combinational logic                  8.0360       6.0616       6.400        4.813
All standard cells                   12.6403      10.5187      10.217       8.513
Macros, command                                                  33.464       33.478
One thread, standard cells           3.5134       3.0444                   
Idle, standard cells                 0.2506       0.2254                   
Clock-tree cells                     868          1019                     
Combinational cells                  41970        41403                    
==================================== ============ ============ ============ ============

The windows and the macros' clock activity are unchanged. The logic fell
most; the clock tree rose, since the new tree has more buffers.

Fault runs
----------

``make checks-fault-power-reports`` gives the script an idle power log that
names another netlist, and passes only when the script fails. On run power-1,
a rebuild of the route-2 database from commit 6cf037b, it gave:

.. code-block:: text

   power reports: FAIL, .../idle_other_netlist.power.log read .../other.v and .../jhansi_ppe_final.spef,
   not the database's .../jhansi_ppe_final.v and .../jhansi_ppe_final.spef
   checks: fault caught, the check failed as it must

By hand on power-1, an idle limit of 1% failed the ratio, and an idle log
without its clock-gate line failed as unreadable (run power-1 of release
1.0). The fault runs were not repeated on later databases.

Not covered
-----------

- The macro figures are the specification's, and the macros' leakage is
  unknown. The timer gives the macros no switching, so the read-data nets that
  they drive are counted nowhere.
- Fillers, taps and decaps are not in the routed netlist, so their leakage is
  left out.
- The simulation has no delays, so glitches are not counted.
- Only TT was run.
- The project's own power check (``make check-power``) read the same three
  power logs in the ``make checks`` run of route-10 and gave the same ratios,
  2.14% and 28.94%.
