Worst setup paths of release 1.3
================================

``make worst-paths`` times clk at SS on a routed database with the sign-off
command's own SS extraction, lists the 20 worst paths with distinct
endpoints, and sorts them into classes (``scripts/worst_paths.tcl`` and
``scripts/path_classes.py``). The tables below are its output on the
byte-swap ECO's databases, runs eco-1 (900 MHz) and eco-1g-1 (1 GHz), as
``make eco-records`` runs it.

No path through the ECO's spare cells is among the 20 worst in either grade.
At 900 MHz the divider's step leads at +20.3 ps, as on the base route-12,
and the fetch address from the operand bypass follows at +25.8 ps. At 1 GHz
the fetch address from the operand bypass and from the write-back stage
leads at +20.8 ps, the base route-1g-7's worst slack.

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

1 GHz, eco-1g-1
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
   Fetch to the scheduler, and operand to fetch and scheduler      6              20.8
   u_writeback to u_fetch                                          2              23.1
   Multiply/divide iteration                                      10              27.5
   Operand bypass to the M-stage lane data (bypass loop)           1              28.4
   u_writeback to u_writeback                                      1              31.7
   ==========================================================  =====  ================

   The 93 of 14986 endpoints below 50 ps:

   ==========================================================  =========  ================
   Class                                                       Endpoints  Worst slack (ps)
   ==========================================================  =========  ================
   Fetch to the scheduler, and operand to fetch and scheduler         11              20.8
   u_writeback to u_fetch                                              4              23.1
   Multiply/divide iteration                                          66              27.5
   Operand bypass to the M-stage lane data (bypass loop)               2              28.4
   u_writeback to u_writeback                                          6              31.7
   Port paths, inputs and outputs                                      1              34.6
   u_writeback to u_core_regs                                          3              44.3
   ==========================================================  =========  ================

   The paths:

   ====  ==========  ============  =====  ==========================================================  =============================================  ================================================
   Rank  Slack (ps)  Arrival (ps)  Depth  Class                                                       Startpoint                                     Endpoint
   ====  ==========  ============  =====  ==========================================================  =============================================  ================================================
      1        20.8        1158.4     24  Fetch to the scheduler, and operand to fetch and scheduler  u_core.u_operand.bypass1[5]$_DFF_P_/QN         u_core.u_fetch.u_bank0_narrow.u_macro/addr_in[6]
      2        23.1        1155.5     26  u_writeback to u_fetch                                      u_core.u_writeback.m_lane_data[12]$_DFF_P_/QN  u_core.u_fetch.u_bank1_wide.u_macro/addr_in[7]
      3        24.7        1154.4     24  Fetch to the scheduler, and operand to fetch and scheduler  u_core.u_operand.bypass1[5]$_DFF_P_/QN         u_core.u_fetch.u_bank0_narrow.u_macro/addr_in[1]
      4        24.9        1154.3     24  Fetch to the scheduler, and operand to fetch and scheduler  u_core.u_operand.bypass1[5]$_DFF_P_/QN         u_core.u_fetch.u_bank0_narrow.u_macro/addr_in[3]
      5        25.3        1153.3     23  Fetch to the scheduler, and operand to fetch and scheduler  u_core.u_operand.bypass1[5]$_DFF_P_/QN         u_core.u_fetch.u_bank1_wide.u_macro/addr_in[4]
      6        25.9        1152.7     26  u_writeback to u_fetch                                      u_core.u_writeback.m_lane_data[12]$_DFF_P_/QN  u_core.u_fetch.u_bank1_wide.u_macro/addr_in[2]
      7        27.5        1202.5     33  Multiply/divide iteration                                   u_core.u_muldiv.remainder[5]$_DFFE_PP_/QN      u_core.u_muldiv.remainder[52]$_DFFE_PP_/D
      8        27.5        1203.6     35  Multiply/divide iteration                                   u_core.u_muldiv.remainder[5]$_DFFE_PP_/QN      u_core.u_muldiv.remainder[51]$_DFFE_PP_/D
      9        28.4        1185.7     24  Operand bypass to the M-stage lane data (bypass loop)       u_core.u_operand.bypass0[1]$_DFF_P_/QN         u_core.u_writeback.m_lane_data[63]$_DFF_P_/D
     10        29.0        1201.3     33  Multiply/divide iteration                                   u_core.u_muldiv.remainder[5]$_DFFE_PP_/QN      u_core.u_muldiv.remainder[54]$_DFFE_PP_/D
     11        29.2        1149.5     23  Fetch to the scheduler, and operand to fetch and scheduler  u_core.u_operand.bypass1[5]$_DFF_P_/QN         u_core.u_fetch.u_bank1_wide.u_macro/addr_in[0]
     12        29.5        1201.5     35  Multiply/divide iteration                                   u_core.u_muldiv.remainder[5]$_DFFE_PP_/QN      u_core.u_muldiv.remainder[46]$_DFFE_PP_/D
     13        30.2        1203.1     34  Multiply/divide iteration                                   u_core.u_muldiv.remainder[5]$_DFFE_PP_/QN      u_core.u_muldiv.remainder[0]$_DFFE_PP_/D
     14        30.5        1181.5     33  Multiply/divide iteration                                   u_core.u_muldiv.remainder[5]$_DFFE_PP_/QN      u_core.u_muldiv.remainder[62]$_DFFE_PP_/D
     15        30.5        1148.7     24  Fetch to the scheduler, and operand to fetch and scheduler  u_core.u_operand.bypass1[5]$_DFF_P_/QN         u_core.u_fetch.u_bank0_narrow.u_macro/addr_in[0]
     16        31.0        1197.6     33  Multiply/divide iteration                                   u_core.u_muldiv.remainder[5]$_DFFE_PP_/QN      u_core.u_muldiv.remainder[48]$_DFFE_PP_/D
     17        31.2        1180.9     33  Multiply/divide iteration                                   u_core.u_muldiv.remainder[5]$_DFFE_PP_/QN      u_core.u_muldiv.remainder[63]$_DFFE_PP_/D
     18        31.6        1197.0     33  Multiply/divide iteration                                   u_core.u_muldiv.remainder[5]$_DFFE_PP_/QN      u_core.u_muldiv.remainder[47]$_DFFE_PP_/D
     19        31.7        1203.1     23  u_writeback to u_writeback                                  u_core.u_writeback.m_lane_data[66]$_DFF_P_/QN  u_core.u_writeback.m_lane_data[125]$_DFF_P_/D
     20        31.8        1197.7     33  Multiply/divide iteration                                   u_core.u_muldiv.remainder[5]$_DFFE_PP_/QN      u_core.u_muldiv.remainder[34]$_DFFE_PP_/D
   ====  ==========  ============  =====  ==========================================================  =============================================  ================================================
