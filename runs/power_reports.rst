Power reports of the routed database
====================================

The full-load, one-thread and idle power reports are written by
``make power-reports`` from one routed database. The reports below were taken
from run route-6, the database built from commit 1fc58aa (the RTL of commit
687aa86 with the fixes of DR-18 to DR-20), which the sign-off command passed.
The target ran as ``make power-reports POWER_DATABASE=route-6
POWER_COMMIT=1fc58aa`` in that run's build folder and took 30 minutes.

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

   Routed database   route-6
   Commit            1fc58aa
   Netlist           /var/cache/jhansi_build/layout/jhansi_ppe_final.v
                     sha256 debd57885fbfaac3d7357eb06a050a9ff8539448516f211f94997db2fc90a27d
   Corner            TT, 0.70 V, 25 C, wires from the SPEF
   Bench run         +test=full_load on the routed netlist, two-state from random start 1
   Window            3445.767 to 14995.723 ns, 10,396 cycles of 1.111 ns
   Whole run         17,170 cycles (limit under 50,000)

   Standard cells                               mW   share   cells
     Clock-tree buffers and inverters       1.6272   13.2%     854
     Clock gates (ICG cells)                0.0781    0.6%     127
     Registers                              2.7216   22.0%   6,862
     Combinational logic                    7.9430   64.2%  41,862
     All standard cells                    12.3698  100.0%  49,705

     Every macro active at the specification figures                24.0000
     Scaled by clock edges per cycle (estimate)                      7.9996
     The macro views own placeholder tables (not used)              10.9960

   Total                                                                mW
     Standard cells                                                12.3698
     Standard cells and every macro active                         36.3698
     Standard cells and macros scaled by clock activity            20.3694

The full-load program sits in bundle-store bank 0, so the bank 0 macros are
clocked every cycle and the bank 1 macros not at all. The stacks are clocked
in 9% of the cycles and the even and odd packet windows in 25% and 37%.

One thread and idle
-------------------

================================ ============ ============ ============
Part (mW)                        Full load    One thread   Idle
================================ ============ ============ ============
Clock-tree buffers and inverters 1.6272       0.8361       0.1223
Clock gates (ICG cells)          0.0781       0.0609       0.0058
Registers                        2.7216       0.8063       0.0704
Combinational logic              7.9430       1.6185       0.0533
All standard cells               12.3698      3.3219       0.2517
Macros scaled by clock edges     7.9996       3.0000       0.0000
Window (cycles)                  10,396       6,044        3,000
Whole run (cycles)               17,170       11,140       4,421
================================ ============ ============ ============

The one-thread program clocks the bank 0 macros in half of the cycles and no
other macro. In the idle window no macro is clocked, and the clock-tree
buffers take 49% of the remaining 0.25 mW.

.. code-block:: text

   Jhansi-PPE power ratios

   Routed database   route-6
   Commit            1fc58aa
   Corner            TT, standard cells only

   Ratio                            mW  full load mW    ratio      limit  result
   Idle / full load             0.2517       12.3698    2.03%     <= 15%  pass
   One thread / full load       3.3219       12.3698   26.86%     <= 40%  pass

Against the first database
--------------------------

The reports were developed on run power-1, a rebuild of the route-2 database
from commit 6cf037b, before the RTL took the fixes of DR-18 to DR-20. The same
target on route-6 gives:

================================ ============ ============
Figure                           power-1      route-6
================================ ============ ============
Standard cells, full load        12.51 mW     12.37 mW
Standard cells, one thread       3.42 mW      3.32 mW
Standard cells, idle             0.25 mW      0.25 mW
Idle / full load                 2.01%        2.03%
One thread / full load           27.32%       26.86%
Clock-tree buffers, full load    1.67 mW      1.63 mW
Clock-tree cells                 869          854
Clock gates                      126          127
Registers                        6,840        6,862
Combinational cells              45,138       41,862
Macros scaled by clock edges     8.00 mW      8.00 mW
================================ ============ ============

The combinational cells fell by 3,276. Route-6 holds 638 hold buffers where
route-2 held 2,825 (the run record Sign-off of the corrected RTL), so about
2,187 of them are hold buffers, if power-1 held as many as route-2. Its count
was not kept. The windows and the macros' clock activity are unchanged.

The sign-off command reported 43.47 mW for route-6, of which 33.47 mW for the
macros and 10.00 mW for the standard cells. Its figure covers its own
simulation of 19,076 ns with the macro views' tables added to the
specification's figures, so it is not compared with these reports.

Fault runs
----------

``make checks-fault-power-reports`` gives the script an idle power log that
names another netlist, and passes only when the script fails. On power-1 it
gave:

.. code-block:: text

   power reports: FAIL, .../idle_other_netlist.power.log read .../other.v and .../jhansi_ppe_final.spef,
   not the database's .../jhansi_ppe_final.v and .../jhansi_ppe_final.spef
   checks: fault caught, the check failed as it must

By hand on power-1, an idle limit of 1% failed the ratio, and an idle log
without its clock-gate line failed as unreadable. The fault runs were not
repeated on route-6.

Not covered
-----------

- The macro figures are the specification's, and the macros' leakage is
  unknown. The timer gives the macros no switching, so the read-data nets that
  they drive are counted nowhere.
- Fillers, taps and decaps are not in the routed netlist, so their leakage is
  left out.
- The simulation has no delays, so glitches are not counted.
- Only TT was run.
- The project's own power check (``make check-power``) is not in the own-check
  log of route-6, so its figures were not compared with these reports.
