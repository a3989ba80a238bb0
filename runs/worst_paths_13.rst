Worst setup paths of release 1.3
================================

``make worst-paths`` times clk at SS on a routed database with the sign-off
command's own SS extraction, lists the 20 worst paths with distinct
endpoints, and sorts them into classes (``scripts/worst_paths.tcl`` and
``scripts/path_classes.py``). The tables below are its output on the
byte-swap ECO's databases, runs eco-1 (900 MHz, whose routed DEF eco-2
repeats) and eco-1g-2 (1 GHz, in the recording run of commit bd9ea77), as
``make eco-records`` runs it.

No path through the ECO's spare cells is among the 20 worst in either grade.
At 900 MHz the divider's step leads at +20.3 ps, as on the base route-12,
and the fetch address from the operand bypass follows at +25.8 ps. At 1 GHz
the input ``map_req_ready`` into the map interface's head entry leads at
+23.8 ps, followed by the divider's step at +23.9 ps; on eco-1g-1, on the
earlier base route-1g-7, the fetch address from the operand bypass and from
the write-back stage had led at +20.8 ps.

900 MHz, eco-1
--------------

.. code-block:: text

   Worst setup paths by class
   ==========================

   | Table build/eco/worst_paths/SS.txt
   | Worst setup paths of clk at SS, functional mode, period 1111 ps, propagated clocks, the constraints' derates
   | Netlist build/eco/layout/jhansi_ppe_final.v, parasitics build/signoff/jhansi_ppe_bswap/parasitics/SS.spef

   The 20 worst paths, with distinct endpoints:

   ==========================================================  =====  ================
   Class                                                       Paths  Worst slack (ps)
   ==========================================================  =====  ================
   Multiply/divide iteration                                      18              20.3
   Fetch to the scheduler, and operand to fetch and scheduler      2              25.8
   ==========================================================  =====  ================

   The 125 of 14986 endpoints below 50 ps:

   ==========================================================  =========  ================
   Class                                                       Endpoints  Worst slack (ps)
   ==========================================================  =========  ================
   Multiply/divide iteration                                          89              20.3
   Fetch to the scheduler, and operand to fetch and scheduler         14              25.8
   u_fetch to u_fetch                                                  2              33.9
   u_writeback to u_operand                                            1              33.9
   Port paths, inputs and outputs                                      3              34.4
   u_decode to u_writeback                                             4              38.3
   u_fetch to u_core_regs                                              6              38.4
   u_writeback to u_decode                                             1              38.5
   u_operand to u_writeback                                            4              40.5
   u_writeback to u_writeback                                          1              49.0
   ==========================================================  =========  ================

   The paths:

   ====  ==========  ============  =====  ==========================================================  ==============================================  ==================================================
   Rank  Slack (ps)  Arrival (ps)  Depth  Class                                                       Startpoint                                      Endpoint
   ====  ==========  ============  =====  ==========================================================  ==============================================  ==================================================
      1        20.3        1306.7     40  Multiply/divide iteration                                   u_core.u_muldiv.divisor_triple[0]$_DFFE_PP_/QN  u_core.u_muldiv.quotient[0]$_DFFE_PP_/D
      2        21.6        1329.3     39  Multiply/divide iteration                                   u_core.u_muldiv.divisor_triple[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[0]$_DFFE_PP_/D
      3        22.7        1316.5     36  Multiply/divide iteration                                   u_core.u_muldiv.quotient[63]$_DFFE_PP_/QN       u_core.u_muldiv.remainder[56]$_DFFE_PP_/D
      4        23.3        1323.8     35  Multiply/divide iteration                                   u_core.u_muldiv.divisor[15]$_DFFE_PP_/QN        u_core.u_muldiv.remainder[24]$_DFFE_PP_/D
      5        23.6        1317.9     35  Multiply/divide iteration                                   u_core.u_muldiv.divisor[15]$_DFFE_PP_/QN        u_core.u_muldiv.remainder[52]$_DFFE_PP_/D
      6        24.0        1323.1     39  Multiply/divide iteration                                   u_core.u_muldiv.divisor_triple[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[49]$_DFFE_PP_/D
      7        24.8        1317.7     35  Multiply/divide iteration                                   u_core.u_muldiv.divisor[15]$_DFFE_PP_/QN        u_core.u_muldiv.remainder[20]$_DFFE_PP_/D
      8        24.9        1323.5     23  Multiply/divide iteration                                   u_core.u_muldiv.partial_carry[2]$_DFFE_PP_/QN   u_core.u_muldiv.write_data[47]$_DFFE_PP_/D
      9        25.0        1314.4     36  Multiply/divide iteration                                   u_core.u_muldiv.quotient[63]$_DFFE_PP_/QN       u_core.u_muldiv.remainder[62]$_DFFE_PP_/D
     10        25.1        1314.6     24  Multiply/divide iteration                                   u_core.u_muldiv.partial_carry[2]$_DFFE_PP_/QN   u_core.u_muldiv.write_data[62]$_DFFE_PP_/D
     11        25.5        1319.2     41  Multiply/divide iteration                                   u_core.u_muldiv.divisor_triple[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[8]$_DFFE_PP_/D
     12        25.6        1319.2     36  Multiply/divide iteration                                   u_core.u_muldiv.quotient[63]$_DFFE_PP_/QN       u_core.u_muldiv.remainder[19]$_DFFE_PP_/D
     13        25.7        1317.2     35  Multiply/divide iteration                                   u_core.u_muldiv.divisor[15]$_DFFE_PP_/QN        u_core.u_muldiv.remainder[45]$_DFFE_PP_/D
     14        25.8        1270.6     23  Fetch to the scheduler, and operand to fetch and scheduler  u_core.u_operand.bypass1[5]$_DFF_P_/QN          u_core.u_fetch.u_bank0_wide.u_macro/addr_in[5]
     15        25.9        1300.9     25  Multiply/divide iteration                                   u_core.u_muldiv.divisor[2]$_DFFE_PP_/QN         u_core.u_muldiv.divisor_triple[58]$_DFFE_PP_/D
     16        25.9        1318.4     35  Multiply/divide iteration                                   u_core.u_muldiv.divisor[15]$_DFFE_PP_/QN        u_core.u_muldiv.remainder[3]$_DFFE_PP_/D
     17        25.9        1321.9     40  Multiply/divide iteration                                   u_core.u_muldiv.divisor_triple[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[36]$_DFFE_PP_/D
     18        26.0        1318.5     41  Multiply/divide iteration                                   u_core.u_muldiv.divisor_triple[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[11]$_DFFE_PP_/D
     19        26.1        1319.2     39  Multiply/divide iteration                                   u_core.u_muldiv.divisor_triple[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[41]$_DFFE_PP_/D
     20        26.2        1150.4     23  Fetch to the scheduler, and operand to fetch and scheduler  u_core.u_operand.bypass1[5]$_DFF_P_/QN          u_core.u_fetch.u_bank0_wide.u_leaf_gate.u_cell/ENA
   ====  ==========  ============  =====  ==========================================================  ==============================================  ==================================================

1 GHz, eco-1g-2
---------------

.. code-block:: text

   Worst setup paths by class
   ==========================

   | Table build/1ghz/eco/worst_paths/SS.txt
   | Worst setup paths of clk at SS, functional mode, period 1000 ps, propagated clocks, the constraints' derates
   | Netlist build/1ghz/eco/layout/jhansi_ppe_final.v, parasitics build/1ghz/signoff/jhansi_ppe_1ghz_bswap/parasitics/SS.spef

   The 20 worst paths, with distinct endpoints:

   ==========================================================  =====  ================
   Class                                                       Paths  Worst slack (ps)
   ==========================================================  =====  ================
   Port paths, inputs and outputs                                  1              23.8
   Multiply/divide iteration                                      17              23.9
   Fetch to the scheduler, and operand to fetch and scheduler      2              28.1
   ==========================================================  =====  ================

   The 107 of 14986 endpoints below 50 ps:

   ==========================================================  =========  ================
   Class                                                       Endpoints  Worst slack (ps)
   ==========================================================  =========  ================
   Port paths, inputs and outputs                                     14              23.8
   Multiply/divide iteration                                          70              23.9
   Fetch to the scheduler, and operand to fetch and scheduler          9              28.1
   Bundle fetch to the operand muxes                                   3              41.3
   Operand bypass to the M-stage lane data (bypass loop)               3              44.5
   u_scheduler to u_fetch                                              1              45.5
   u_decode to u_egress                                                1              46.2
   u_fetch to u_fetch                                                  1              48.2
   u_scheduler to u_operand                                            1              48.4
   u_decode to u_fetch                                                 2              48.8
   u_decode to u_core_regs                                             1              49.7
   u_scheduler to g_regfile                                            1              49.9
   ==========================================================  =========  ================

   The paths:

   ====  ==========  ============  =====  ==========================================================  ==============================================  ================================================
   Rank  Slack (ps)  Arrival (ps)  Depth  Class                                                       Startpoint                                      Endpoint
   ====  ==========  ============  =====  ==========================================================  ==============================================  ================================================
      1        23.8        1156.7      7  Port paths, inputs and outputs                              map_req_ready                                   u_core.u_map_if.head_entry[99]$_DFFE_PP_/D
      2        23.9        1200.5     22  Multiply/divide iteration                                   u_core.u_muldiv.partial_sum[0]$_DFFE_PP_/QN     u_core.u_muldiv.write_data[63]$_DFFE_PP_/D
      3        25.2        1199.8     21  Multiply/divide iteration                                   u_core.u_muldiv.partial_sum[0]$_DFFE_PP_/QN     u_core.u_muldiv.write_data[56]$_DFFE_PP_/D
      4        25.8        1198.5     22  Multiply/divide iteration                                   u_core.u_muldiv.partial_sum[0]$_DFFE_PP_/QN     u_core.u_muldiv.write_data[59]$_DFFE_PP_/D
      5        26.2        1205.3     38  Multiply/divide iteration                                   u_core.u_muldiv.divisor_triple[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[46]$_DFFE_PP_/D
      6        28.1        1152.2     20  Fetch to the scheduler, and operand to fetch and scheduler  u_core.u_operand.captured[371]$_DFF_P_/QN       u_core.u_fetch.u_bank0_narrow.u_macro/addr_in[6]
      7        29.6        1202.1     38  Multiply/divide iteration                                   u_core.u_muldiv.divisor_triple[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[51]$_DFFE_PP_/D
      8        31.5        1193.2     22  Multiply/divide iteration                                   u_core.u_muldiv.partial_sum[0]$_DFFE_PP_/QN     u_core.u_muldiv.write_data[57]$_DFFE_PP_/D
      9        31.8        1201.3     37  Multiply/divide iteration                                   u_core.u_muldiv.divisor_triple[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[0]$_DFFE_PP_/D
     10        33.1        1147.2     20  Fetch to the scheduler, and operand to fetch and scheduler  u_core.u_operand.captured[371]$_DFF_P_/QN       u_core.u_fetch.u_bank0_narrow.u_macro/addr_in[3]
     11        33.7        1192.8     36  Multiply/divide iteration                                   u_core.u_muldiv.divisor_triple[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[54]$_DFFE_PP_/D
     12        34.4        1190.3     35  Multiply/divide iteration                                   u_core.u_muldiv.quotient[63]$_DFFE_PP_/QN       u_core.u_muldiv.remainder[11]$_DFFE_PP_/D
     13        34.5        1178.1     21  Multiply/divide iteration                                   u_core.u_muldiv.partial_sum[0]$_DFFE_PP_/QN     u_core.u_muldiv.write_data[49]$_DFFE_PP_/D
     14        35.0        1195.2     35  Multiply/divide iteration                                   u_core.u_muldiv.quotient[63]$_DFFE_PP_/QN       u_core.u_muldiv.remainder[7]$_DFFE_PP_/D
     15        35.1        1194.4     35  Multiply/divide iteration                                   u_core.u_muldiv.quotient[63]$_DFFE_PP_/QN       u_core.u_muldiv.remainder[20]$_DFFE_PP_/D
     16        35.4        1193.7     36  Multiply/divide iteration                                   u_core.u_muldiv.divisor_triple[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[52]$_DFFE_PP_/D
     17        35.9        1193.1     35  Multiply/divide iteration                                   u_core.u_muldiv.quotient[63]$_DFFE_PP_/QN       u_core.u_muldiv.remainder[50]$_DFFE_PP_/D
     18        36.2        1193.4     35  Multiply/divide iteration                                   u_core.u_muldiv.quotient[63]$_DFFE_PP_/QN       u_core.u_muldiv.remainder[16]$_DFFE_PP_/D
     19        36.3        1192.9     35  Multiply/divide iteration                                   u_core.u_muldiv.quotient[63]$_DFFE_PP_/QN       u_core.u_muldiv.remainder[53]$_DFFE_PP_/D
     20        37.0        1187.7     22  Multiply/divide iteration                                   u_core.u_muldiv.partial_sum[0]$_DFFE_PP_/QN     u_core.u_muldiv.write_data[60]$_DFFE_PP_/D
   ====  ==========  ============  =====  ==========================================================  ==============================================  ================================================
