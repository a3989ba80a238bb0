Worst setup paths of release 1.2
================================

``make worst-paths`` times clk at SS on each grade's routed database with the
sign-off command's own SS extraction, lists the 20 worst paths with distinct
endpoints, and sorts them into classes (``scripts/worst_paths.tcl`` and
``scripts/path_classes.py``). The tables below are its output on runs
route-10 (900 MHz) and route-1g-4 (1 GHz), built from commit 848da50; the
release run's databases are byte-identical to them.

At 900 MHz the divider's step leads, at +28.3 ps, since the power recovery
gave the slack of the other classes away down to its 15 ps margin on the
flow's extraction. At 1 GHz the recovery kept a 10 ps margin; the
multiply/divide unit leads at +31.1 ps, the port paths (the map response
into its data registers) follow at +31.5 ps, and the bypass loop at
+41.6 ps.

900 MHz, route-10
-----------------

.. code-block:: text

   Worst setup paths by class
   ==========================

   | Table build/layout/worst_paths/SS.txt
   | Worst setup paths of clk at SS, functional mode, period 1111 ps, propagated clocks, the constraints' derates
   | Netlist build/layout/jhansi_ppe_final.v, parasitics build/signoff/jhansi_ppe/parasitics/SS.spef

   The 20 worst paths, with distinct endpoints:

   =========================  =====  ================
   Class                      Paths  Worst slack (ps)
   =========================  =====  ================
   Multiply/divide iteration     20              28.3
   =========================  =====  ================

   The 54 of 14986 endpoints below 50 ps:

   =====================================================  =========  ================
   Class                                                  Endpoints  Worst slack (ps)
   =====================================================  =========  ================
   Multiply/divide iteration                                     53              28.3
   Operand bypass to the M-stage lane data (bypass loop)          1              49.3
   =====================================================  =========  ================

   The paths:

   ====  ==========  ============  =====  =========================  =======================================  ==============================================
   Rank  Slack (ps)  Arrival (ps)  Depth  Class                      Startpoint                               Endpoint
   ====  ==========  ============  =====  =========================  =======================================  ==============================================
      1        28.3        1303.2     39  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[49]$_DFFE_PP_/D
      2        28.8        1305.7     39  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[45]$_DFFE_PP_/D
      3        29.0        1311.3     40  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[59]$_DFFE_PP_/D
      4        29.0        1315.8     40  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[61]$_DFFE_PP_/D
      5        29.4        1316.5     39  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[52]$_DFFE_PP_/D
      6        30.7        1289.7     27  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.divisor_triple[64]$_DFFE_PP_/D
      7        32.1        1308.5     40  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[57]$_DFFE_PP_/D
      8        33.3        1307.5     40  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[58]$_DFFE_PP_/D
      9        34.6        1306.3     40  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[54]$_DFFE_PP_/D
     10        34.9        1305.9     40  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[56]$_DFFE_PP_/D
     11        35.6        1312.6     39  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[9]$_DFFE_PP_/D
     12        35.8        1307.7     40  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[51]$_DFFE_PP_/D
     13        36.4        1304.0     40  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[55]$_DFFE_PP_/D
     14        36.4        1305.6     39  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[24]$_DFFE_PP_/D
     15        36.6        1306.9     39  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[30]$_DFFE_PP_/D
     16        37.0        1308.2     40  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[62]$_DFFE_PP_/D
     17        37.6        1307.4     40  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[63]$_DFFE_PP_/D
     18        38.1        1307.1     40  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[60]$_DFFE_PP_/D
     19        38.2        1305.6     40  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[48]$_DFFE_PP_/D
     20        38.4        1305.6     40  Multiply/divide iteration  u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[53]$_DFFE_PP_/D
   ====  ==========  ============  =====  =========================  =======================================  ==============================================

1 GHz, route-1g-4
-----------------

.. code-block:: text

   Worst setup paths by class
   ==========================

   | Table build/1ghz/layout/worst_paths/SS.txt
   | Worst setup paths of clk at SS, functional mode, period 1000 ps, propagated clocks, the constraints' derates
   | Netlist build/1ghz/layout/jhansi_ppe_final.v, parasitics build/1ghz/signoff/jhansi_ppe_1ghz/parasitics/SS.spef

   The 20 worst paths, with distinct endpoints:

   =====================================================  =====  ================
   Class                                                  Paths  Worst slack (ps)
   =====================================================  =====  ================
   Multiply/divide iteration                                  4              31.1
   Port paths, inputs and outputs                            15              31.5
   Operand bypass to the M-stage lane data (bypass loop)      1              41.6
   =====================================================  =====  ================

   The 33 of 14986 endpoints below 50 ps:

   ==========================================================  =========  ================
   Class                                                       Endpoints  Worst slack (ps)
   ==========================================================  =========  ================
   Multiply/divide iteration                                           6              31.1
   Port paths, inputs and outputs                                     25              31.5
   Operand bypass to the M-stage lane data (bypass loop)               1              41.6
   Fetch to the scheduler, and operand to fetch and scheduler          1              48.4
   ==========================================================  =========  ================

   The paths:

   ====  ==========  ============  =====  =====================================================  ===========================================  ==============================================
   Rank  Slack (ps)  Arrival (ps)  Depth  Class                                                  Startpoint                                   Endpoint
   ====  ==========  ============  =====  =====================================================  ===========================================  ==============================================
      1        31.1        1190.4     22  Multiply/divide iteration                              u_core.u_muldiv.partial_sum[0]$_DFFE_PP_/QN  u_core.u_muldiv.write_data[63]$_DFFE_PP_/D
      2        31.5        1164.0      9  Port paths, inputs and outputs                         map_rsp_valid                                u_core.u_map_if.write_data[19]$_DFFE_PP_/D
      3        36.3        1144.9      8  Port paths, inputs and outputs                         map_req_ready                                u_core.u_map_if.head_entry[11]$_DFFE_PP_/D
      4        36.5        1144.9      8  Port paths, inputs and outputs                         map_req_ready                                u_core.u_map_if.head_entry[10]$_DFFE_PP_/D
      5        36.5        1144.7      8  Port paths, inputs and outputs                         map_req_ready                                u_core.u_map_if.head_entry[8]$_DFFE_PP_/D
      6        36.5        1145.5      8  Port paths, inputs and outputs                         map_req_ready                                u_core.u_map_if.head_entry[9]$_DFFE_PP_/D
      7        36.6        1144.7      8  Port paths, inputs and outputs                         map_req_ready                                u_core.u_map_if.head_entry[14]$_DFFE_PP_/D
      8        36.8        1188.4     22  Multiply/divide iteration                              u_core.u_muldiv.partial_sum[0]$_DFFE_PP_/QN  u_core.u_muldiv.write_data[59]$_DFFE_PP_/D
      9        40.7        1154.9      9  Port paths, inputs and outputs                         map_rsp_valid                                u_core.u_map_if.write_data[1]$_DFFE_PP_/D
     10        40.7        1140.8     10  Port paths, inputs and outputs                         egr_ready                                    u_core.u_scheduler.wait_unit_q[2]$_DFFE_PP_/D
     11        40.8        1140.5     10  Port paths, inputs and outputs                         egr_ready                                    u_core.u_scheduler.wait_mark_q[2]$_DFFE_PP_/D
     12        41.6        1177.7     23  Operand bypass to the M-stage lane data (bypass loop)  u_core.u_operand.bypass0[2]$_DFF_P_/QN       u_core.u_writeback.m_lane_data[127]$_DFF_P_/D
     13        42.4        1171.4     22  Multiply/divide iteration                              u_core.u_muldiv.divisor[1]$_DFFE_PP_/QN      u_core.u_muldiv.divisor_triple[58]$_DFFE_PP_/D
     14        43.0        1174.5     22  Multiply/divide iteration                              u_core.u_muldiv.divisor[1]$_DFFE_PP_/QN      u_core.u_muldiv.divisor_triple[56]$_DFFE_PP_/D
     15        44.3        1151.9      9  Port paths, inputs and outputs                         map_rsp_valid                                u_core.u_map_if.write_data[51]$_DFFE_PP_/D
     16        44.5        1151.6      9  Port paths, inputs and outputs                         map_rsp_valid                                u_core.u_map_if.write_data[63]$_DFFE_PP_/D
     17        44.6        1151.1      9  Port paths, inputs and outputs                         map_rsp_valid                                u_core.u_map_if.write_data[41]$_DFFE_PP_/D
     18        45.0        1149.7      9  Port paths, inputs and outputs                         map_rsp_valid                                u_core.u_map_if.write_data[50]$_DFFE_PP_/D
     19        45.0        1151.1      9  Port paths, inputs and outputs                         map_rsp_valid                                u_core.u_map_if.write_data[61]$_DFFE_PP_/D
     20        45.1        1151.2      9  Port paths, inputs and outputs                         map_rsp_valid                                u_core.u_map_if.write_data[60]$_DFFE_PP_/D
   ====  ==========  ============  =====  =====================================================  ===========================================  ==============================================
