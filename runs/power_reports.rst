Power reports of the routed database
====================================

The full-load, one-thread and idle power reports are written by
``make power-reports`` from one routed database. The reports below were taken
from run route-8, the 900 MHz grade's routed database built from the sources
of commit 1a8d5ab, which the sign-off command passed. The three activity runs
and their power logs came from ``make checks`` on route-8, and the reports
from ``make power-reports POWER_DATABASE=route-8 POWER_COMMIT=1a8d5ab``, which
read those logs in about two seconds. The 1 GHz grade's reports are in the run
record Power reports of the 1 GHz grade.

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

   Routed database   route-8
   Commit            1a8d5ab
   Netlist           /var/cache/jhansi_build/layout/jhansi_ppe_final.v
                     sha256 57d06185a52ee5a50b10979820e2554872d8ba653377a03817935d766c7b0672
   SPEF              /var/cache/jhansi_build/layout/jhansi_ppe_final.spef
                     sha256 8a551afdfda4842d36594a79f5b6fef038a87987530c43747cc24d7b73ad0c1c
   Corner            TT, 0.70 V, 25 C, wires from the SPEF
   Bench run         +test=full_load on the routed netlist, two-state from random start 1
   Window            3445.767 to 14995.723 ns, 10,396 cycles of 1.111 ns
   Whole run         17,170 cycles (limit under 50,000)
   Activity          50,838 nets on 226,026 pins over 11549.956 ns

   Standard cells                               mW   share   cells
     Clock-tree buffers and inverters       1.6851   13.3%     868
     Clock gates (ICG cells)                0.0823    0.7%     128
     Registers                              2.8370   22.4%   6,862
     Combinational logic                    8.0360   63.6%  41,970
     All standard cells                    12.6403  100.0%  49,828

     Every macro active at the specification figures                24.0000
     Scaled by clock edges per cycle (estimate)                      7.9996
     The macro views own placeholder tables (not used)              10.9960

   Total                                                                mW
     Standard cells                                                12.6403
     Standard cells and every macro active                         36.6403
     Standard cells and macros scaled by clock activity            20.6399

The full-load program sits in bundle-store bank 0, so the bank 0 macros are
clocked every cycle and the bank 1 macros not at all. The stacks are clocked
in 9% of the cycles and the even and odd packet windows in 25% and 37%.

One thread and idle
-------------------

================================ ============ ============ ============
Part, route-8 (mW)               Full load    One thread   Idle
================================ ============ ============ ============
Clock-tree buffers and inverters 1.6851       0.9155       0.1181
Clock gates (ICG cells)          0.0823       0.0650       0.0060
Registers                        2.8370       0.8910       0.0710
Combinational logic              8.0360       1.6418       0.0555
All standard cells               12.6403      3.5134       0.2506
Macros scaled by clock edges     7.9996       3.0000       0.0000
Window (cycles)                  10,396       6,044        3,000
Whole run (cycles)               17,170       11,140       4,421
================================ ============ ============ ============

The one-thread program clocks the bank 0 macros in half of the cycles and no
other macro. In the idle window no macro is clocked, and the clock-tree
buffers take 47% of the remaining 0.25 mW.

.. code-block:: text

   Jhansi-PPE power ratios

   Routed database   route-8
   Commit            1a8d5ab
   Corner            TT, standard cells only

   Ratio                            mW  full load mW    ratio      limit  result
   Idle / full load             0.2506       12.6403    1.98%     <= 15%  pass
   One thread / full load       3.5134       12.6403   27.80%     <= 40%  pass

Against release 1.0
-------------------

Release 1.0's reports came from run route-6, built from commit 1fc58aa, by
the same target:

================================ ============ ============
Figure                           route-6      route-8
================================ ============ ============
Standard cells, full load        12.37 mW     12.64 mW
Standard cells, one thread       3.32 mW      3.51 mW
Standard cells, idle             0.25 mW      0.25 mW
Idle / full load                 2.03%        1.98%
One thread / full load           26.86%       27.80%
Clock-tree buffers, full load    1.63 mW      1.69 mW
Clock-tree cells                 854          868
Clock gates                      127          128
Registers                        6,862        6,862
Combinational cells              41,862       41,970
Macros scaled by clock edges     8.00 mW      8.00 mW
================================ ============ ============

The windows and the macros' clock activity are unchanged.

The sign-off command reported 43.68 mW for route-8, of which 33.46 mW for the
macros and 10.22 mW for the standard cells. Its figure covers its own
simulation of 19,076 ns with the macro views' tables added to the
specification's figures, so it is not compared with these reports.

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
without its clock-gate line failed as unreadable. The fault runs were not
repeated on route-6 or route-8.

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
  power logs in the ``make checks`` run of route-8 and gave the same ratios,
  1.98% and 27.80%.
