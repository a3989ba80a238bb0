Power reports of the 1 GHz grade
================================

The full-load, one-thread and idle power reports of the 1 GHz grade are
written by ``make power-reports`` from one routed database, as release 1.1's
were. The reports below come from run route-1g-4, the 1 GHz grade's routed
database of release 1.2, built from the sources of commit 848da50, which the
sign-off command passed. The three activity runs and their power logs came
from ``make checks`` on route-1g-4, and the reports from ``make power-reports
POWER_DATABASE=route-1g-4 POWER_COMMIT=848da50``. The release run's database is
byte-identical to route-1g-4's. The fault runs below date from earlier releases.

Full load
---------

.. code-block:: text

   Jhansi-PPE power report, full_load

   Routed database   route-1g-4
   Commit            848da50
   Netlist           /var/cache/jp_r12/1ghz/layout/jhansi_ppe_final.v
                     sha256 cbe5ed287abbf93d0c6436ff520ed9c7633c0768706681fbd9713dc03d5b2060
   SPEF              /var/cache/jp_r12/1ghz/layout/jhansi_ppe_final.spef
                     sha256 5be3a48d55b048c464b7b1e55212c76d13a46a22df74a227617e440e4bf1d60c
   Corner            TT, 0.70 V, 25 C, wires from the SPEF
   Bench run         +test=full_load on the routed netlist, two-state from random start 1
   Window            3405.500 to 13815.500 ns, 10,410 cycles of 1.0 ns
   Whole run         17,511 cycles (limit under 50,000)
   Activity          50,312 nets on 221,760 pins over 10410.000 ns

   Standard cells                               mW   share   cells
     Clock-tree buffers and inverters       1.9690   16.2%   1,100
     Clock gates (ICG cells)                0.0902    0.7%     128
     Registers                              3.0099   24.7%   6,862
     Combinational logic                    7.1030   58.4%  41,212
     All standard cells                    12.1720  100.0%  49,302

   Macros                                           master              ports         spec mW  edges/cycle  scaled mW
     u_core.u_fetch.u_bank0_narrow.u_macro          fakeram_256x64      single-port      3.33       1.0000     3.3300
     u_core.u_fetch.u_bank0_wide.u_macro            fakeram_256x128     single-port      3.33       1.0000     3.3300
     u_core.u_fetch.u_bank1_narrow.u_macro          fakeram_256x64      single-port      3.33       0.0000     0.0000
     u_core.u_fetch.u_bank1_wide.u_macro            fakeram_256x128     single-port      3.33       0.0000     0.0000
     u_core.u_lsu.g_stack[0].u_stack.u_macro        fakeregfile_64x64   two-port         2.22       0.0937     0.2080
     u_core.u_lsu.g_stack[1].u_stack.u_macro        fakeregfile_64x64   two-port         2.22       0.0938     0.2082
     u_core.u_lsu.g_stack[2].u_stack.u_macro        fakeregfile_64x64   two-port         2.22       0.0938     0.2082
     u_core.u_lsu.g_stack[3].u_stack.u_macro        fakeregfile_64x64   two-port         2.22       0.0939     0.2085
     u_core.u_lsu.g_window[0].u_window_even.u_macro fakeregfile_128x64  two-port         2.22       0.2501     0.5552
     u_core.u_lsu.g_window[0].u_window_odd.u_macro  fakeregfile_128x64  two-port         2.22       0.3750     0.8325
     Every macro active at the specification figures                                                        26.6400
     Scaled by clock edges per cycle (estimate)                                                              8.8807
     The macro views own placeholder tables (not used)                                                      12.0760

   Total                                                                mW
     Standard cells                                                12.1720
     Standard cells and every macro active                         38.8120
     Standard cells and macros scaled by clock activity            21.0526

One thread and idle
-------------------

================================ ============ ============ ============
Part, route-1g-4 (mW)            Full load    One thread   Idle
================================ ============ ============ ============
Clock-tree buffers and inverters 1.9690       1.0260       0.1571
Clock gates (ICG cells)          0.0902       0.0715       0.0067
Registers                        3.0099       0.9406       0.0566
Combinational logic              7.1030       1.4668       0.0448
All standard cells               12.1720      3.5048       0.2653
================================ ============ ============ ============

.. code-block:: text

   Jhansi-PPE power ratios

   Routed database   route-1g-4
   Commit            848da50
   Corner            TT, standard cells only

   Ratio                            mW  full load mW    ratio      limit  result
   Idle / full load             0.2654       12.1720    2.18%     <= 15%  pass
   One thread / full load       3.5048       12.1720   28.79%     <= 40%  pass

Against release 1.1
-------------------

Release 1.1's reports came from run route-1g-2 by the same target. The
sign-off command's split of its own full-load run is given beside, from its
power check (``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw``); it reads the command's extraction and its own
simulation, so its parts are lower than the report's.

==================================== ============ ============ ============ ============
Part, full load (mW)                 route-1g-2   route-1g-4   command 1.1  command 1.2
==================================== ============ ============ ============ ============
Clock tree and clock gates           1.9712       2.0592       1.619        1.692
Registers                            3.1192       3.0099       2.531        2.437
Combinational logic                  8.7987       7.1030       6.890        5.529
All standard cells                   13.8891      12.1720      11.038       9.658
Macros, command                                                  36.852       36.825
One thread, standard cells           3.9111       3.5048                   
Idle, standard cells                 0.3049       0.2653                   
Clock-tree cells                     861          1100                     
Combinational cells                  42135        41212                    
==================================== ============ ============ ============ ============

The windows and the macros' clock activity are unchanged. The logic fell
most; the clock tree rose, since the new tree has more buffers.

Not covered
-----------

The limits of the 900 MHz grade's record hold here too: the macro figures are
the specification's, the macros' leakage, fillers, taps, decaps and glitches
are left out, and only TT was run. The fault runs of the script were not
repeated on route-1g-4. The project's own power check read the same three
power logs in the ``make GRADE=1ghz checks`` run and gave the same ratios,
2.18% and 28.79%.
