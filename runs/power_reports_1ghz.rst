Power reports of the 1 GHz grade
================================

The reports below were taken from run route-1g-2, the 1 GHz grade's routed
database built from the sources of commit 1a8d5ab, which the sign-off command
passed. The three activity runs and their power logs came from
``make GRADE=1ghz checks`` on route-1g-2, and the reports from
``make GRADE=1ghz power-reports POWER_DATABASE=route-1g-2 POWER_COMMIT=1a8d5ab``,
which wrote them into ``build/1ghz/checks/power/reports``. The target and its
checks are those of the 900 MHz grade's record, Power reports of the routed
database. The bench runs ``clk`` at 1.0 ns, and the macros count at the
specification's figures scaled to the clock at the same energy per access,
3.33 mW for each single-port and 2.22 mW for each two-port macro.

Full load
---------

.. code-block:: text

   Jhansi-PPE power report, full_load

   Routed database   route-1g-2
   Commit            1a8d5ab
   Netlist           /var/cache/jhansi_build/1ghz/layout/jhansi_ppe_final.v
                     sha256 26b29c020d8d21edb8f9ec3038ef58cc66ffa614b661714a333b868948ac76a7
   SPEF              /var/cache/jhansi_build/1ghz/layout/jhansi_ppe_final.spef
                     sha256 fc5793203997a800908428def34b4aea629e613faf05cb37882f3584dab8ad8f
   Corner            TT, 0.70 V, 25 C, wires from the SPEF
   Bench run         +test=full_load on the routed netlist, two-state from random start 1
   Window            3405.500 to 13815.500 ns, 10,410 cycles of 1.0 ns
   Whole run         17,511 cycles (limit under 50,000)
   Activity          50,996 nets on 225,543 pins over 10410.000 ns

   Standard cells                               mW   share   cells
     Clock-tree buffers and inverters       1.8808   13.5%     861
     Clock gates (ICG cells)                0.0904    0.7%     128
     Registers                              3.1192   22.5%   6,862
     Combinational logic                    8.7987   63.3%  42,135
     All standard cells                    13.8891  100.0%  49,986

     Every macro active at the specification figures                26.6400
     Scaled by clock edges per cycle (estimate)                      8.8807
     The macro views own placeholder tables (not used)              12.0760

   Total                                                                mW
     Standard cells                                                13.8891
     Standard cells and every macro active                         40.5291
     Standard cells and macros scaled by clock activity            22.7698

The macros are clocked as on the 900 MHz grade: the bank 0 macros every
cycle, the bank 1 macros never, the stacks in 9% of the cycles and the even
and odd packet windows in 25% and 37.5%.

One thread and idle
-------------------

================================ ============ ============ ============
Part, route-1g-2 (mW)            Full load    One thread   Idle
================================ ============ ============ ============
Clock-tree buffers and inverters 1.8808       1.0408       0.1563
Clock gates (ICG cells)          0.0904       0.0709       0.0066
Registers                        3.1192       0.9829       0.0738
Combinational logic              8.7987       1.8166       0.0682
All standard cells               13.8891      3.9111       0.3049
Macros scaled by clock edges     8.8807       3.3300       0.0000
Window (cycles)                  10,410       6,060        3,000
Whole run (cycles)               17,511       11,481       4,561
================================ ============ ============ ============

.. code-block:: text

   Jhansi-PPE power ratios

   Routed database   route-1g-2
   Commit            1a8d5ab
   Corner            TT, standard cells only

   Ratio                            mW  full load mW    ratio      limit  result
   Idle / full load             0.3049       13.8891    2.20%     <= 15%  pass
   One thread / full load       3.9111       13.8891   28.16%     <= 40%  pass

In the idle window no macro is clocked, and the clock-tree buffers take 51% of
the remaining 0.30 mW.

Against the 900 MHz grade
-------------------------

================================ ============ ============
Figure                           route-8      route-1g-2
================================ ============ ============
Standard cells, full load        12.64 mW     13.89 mW
Standard cells, one thread       3.51 mW      3.91 mW
Standard cells, idle             0.25 mW      0.30 mW
Idle / full load                 1.98%        2.20%
One thread / full load           27.80%       28.16%
Macros, every one active         24.00 mW     26.64 mW
Macros scaled by clock edges     8.00 mW      8.88 mW
Clock-tree cells                 868          861
Combinational cells              41,970       42,135
================================ ============ ============

The standard cells take 9.9% more at full load for 11.1% more clock edges a
second, and idle 21.7% more.

The sign-off command reported 47.89 mW for route-1g-2, of which 36.85 mW for
the macros and 11.04 mW for the standard cells, from its own simulation of
17,511 ns. Its figure is not compared with these reports, for the reason given
in the 900 MHz grade's record.

Not covered
-----------

The limits of the 900 MHz grade's record hold here too: the macro figures are
the specification's, the macros' leakage, fillers, taps, decaps and glitches
are left out, and only TT was run. The fault runs of the script were not
repeated on route-1g-2. The project's own power check read the same three
power logs in the ``make GRADE=1ghz checks`` run and gave the same ratios,
2.20% and 28.16%.
