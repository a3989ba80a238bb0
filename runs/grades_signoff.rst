Sign-off of both grades
=======================

Runs route-8 (900 MHz) and route-1g-2 (1 GHz) built the sources of commit
1a8d5ab, the RTL of commit 4eca627 with the clock root chosen per tree,
from synthesis to GDS in ``build`` and ``build/1ghz``, and ran the whole
sign-off command on each with ``--record`` and 7 cores, side by side. Both
gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS jhansi_ppe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS jhansi_ppe_1ghz: 30 passed; not applicable: antenna, levels, faults, record

The 1 GHz configuration's frozen check compared its ports, pin shapes, pin
order and outline with route-8's routed DEF and found them unchanged, which
is the drop-in. Record was not applicable because these runs wrote
``runs/signoff.csv``.

Figures
-------

=================================== ===================== =====================
Figure                              route-8, 900 MHz      route-1g-2, 1 GHz
=================================== ===================== =====================
Synthesized cells                   43,590                43,997
Setup at SS (func and mbist)        +72.2 ps              +26.8 ps
Hold at SS / FF                     +16.1 / +3.3 ps       +13.0 / +3.6 ps
Setup at SS, shift                  +2,090 ps             +2,091 ps
Static drop, VDD / VSS              1.37 / 1.61%          1.51 / 1.77%
Sign-off power at full load (TT)    43.68 mW              47.89 mW
Coverage, lines / branches          99.47 / 97.93%        99.12 / 97.62%
Mutants, all / control              26 of 30, 19 of 20    26 of 30, 19 of 20
Core gate, root pad                 ``ICGx4`` SL, none    ``ICGx1`` R, none
Mean clock arrival SS / TT / FF     272.6 / 198.8 /       272.5 / 200.2 /
                                    159.2 ps              161.5 ps
Insertion SS / TT / FF              304.7 / 222.0 /       307.3 / 225.4 /
                                    179.0 ps              182.7 ps
Skew SS / TT / FF                   26.6 / 20.9 / 20.2 ps 23.9 / 19.5 / 19.4 ps
SLVT share                          2.90%                 4.67%
Placed utilization                  55.67%                55.74%
=================================== ===================== =====================

The insertion and skew figures come from ``make check-clock-tree``, the mean
arrival from ``make port-clock``, and the rest from the sign-off command's
report, except the SLVT share and utilization (own checks).

Port endpoints
--------------

``make port-clock`` timed every port of the packet, egress, map, register
and test access interfaces at SS, TT and FF: 434 ports, and 19 bits of
``map_req_data`` tied low. ``make port-clock-record`` copied the tables of SS
and FF into ``runs/port_endpoints_900mhz_SS.txt``, ``_FF.txt``,
``runs/port_endpoints_1ghz_SS.txt`` and ``_FF.txt``, a line for each port with
its setup and hold slack and the register at the other end. The worst ports:

=================== ========================================= =========================================
Grade               Worst setup, SS                           Worst hold, FF
=================== ========================================= =========================================
900 MHz, route-8    +81.3 ps, ``map_rsp_valid`` to            +6.0 ps, ``pkt_data[32]`` to an ingress
                    ``write_data[18]``                        entry
1 GHz, route-1g-2   +21.6 ps, ``map_rsp_valid`` to            +5.4 ps, ``pkt_data[29]`` to an ingress
                    ``write_data[57]``                        entry
=================== ========================================= =========================================

The port clock check reads the flow's extraction. With the sign-off's own
extraction the 1 GHz grade's worst port path reads +26.8 ps (below).

Worst setup paths
-----------------

``make worst-paths`` listed the 20 worst setup endpoints of ``clk`` at SS in
the functional mode, with the sign-off's SS extraction, and classed them by
their start and end units.

In the 900 MHz grade, 18 of the 20 are the divider's step (``quotient`` or
``divisor`` to ``remainder``), from +72.2 ps, and two the bypass loop, from
+74.8 ps. No endpoint of the 14,986 is below 50 ps.

.. code-block:: text

   ====  ==========  ============  =====  =====================================================  =========================================  ==============================================
   Rank  Slack (ps)  Arrival (ps)  Depth  Class                                                  Startpoint                                 Endpoint
   ====  ==========  ============  =====  =====================================================  =========================================  ==============================================
      1        72.2        1272.7     40  Multiply/divide iteration                              u_core.u_muldiv.quotient[62]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[10]$_DFFE_PP_/D
      2        74.6        1270.4     39  Multiply/divide iteration                              u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN    u_core.u_muldiv.remainder[11]$_DFFE_PP_/D
      3        74.8        1247.9     23  Operand bypass to the M-stage lane data (bypass loop)  u_core.u_operand.bypass0[3]$_DFF_P_/QN     u_core.u_writeback.m_lane_data[106]$_DFF_P_/D
      4        74.9        1270.2     39  Multiply/divide iteration                              u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN    u_core.u_muldiv.remainder[12]$_DFFE_PP_/D
      5        75.7        1271.8     39  Multiply/divide iteration                              u_core.u_muldiv.divisor[0]$_DFFE_PP_/QN    u_core.u_muldiv.remainder[51]$_DFFE_PP_/D
      6        75.8        1276.1     40  Multiply/divide iteration                              u_core.u_muldiv.quotient[62]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[7]$_DFFE_PP_/D
      7        76.2        1268.9     40  Multiply/divide iteration                              u_core.u_muldiv.quotient[62]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[19]$_DFFE_PP_/D
      8        76.5        1269.1     40  Multiply/divide iteration                              u_core.u_muldiv.quotient[62]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[29]$_DFFE_PP_/D
      9        77.0        1270.0     23  Multiply/divide iteration                              u_core.u_muldiv.divisor[1]$_DFFE_PP_/QN    u_core.u_muldiv.divisor_triple[64]$_DFFE_PP_/D
     10        77.4        1268.1     40  Multiply/divide iteration                              u_core.u_muldiv.quotient[62]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[25]$_DFFE_PP_/D
     11        77.7        1267.7     40  Multiply/divide iteration                              u_core.u_muldiv.quotient[62]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[21]$_DFFE_PP_/D
     12        77.9        1266.9     40  Multiply/divide iteration                              u_core.u_muldiv.quotient[62]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[13]$_DFFE_PP_/D
     13        78.3        1266.5     40  Multiply/divide iteration                              u_core.u_muldiv.quotient[62]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[16]$_DFFE_PP_/D
     14        78.4        1267.0     40  Multiply/divide iteration                              u_core.u_muldiv.quotient[62]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[24]$_DFFE_PP_/D
     15        79.0        1272.2     40  Multiply/divide iteration                              u_core.u_muldiv.quotient[62]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[3]$_DFFE_PP_/D
     16        79.0        1268.8     40  Multiply/divide iteration                              u_core.u_muldiv.quotient[62]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[18]$_DFFE_PP_/D
     17        79.2        1249.7     22  Operand bypass to the M-stage lane data (bypass loop)  u_core.u_operand.bypass0[3]$_DFF_P_/QN     u_core.u_writeback.m_lane_data[99]$_DFF_P_/D
     18        79.2        1266.2     40  Multiply/divide iteration                              u_core.u_muldiv.quotient[62]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[27]$_DFFE_PP_/D
     19        79.2        1268.4     40  Multiply/divide iteration                              u_core.u_muldiv.quotient[62]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[41]$_DFFE_PP_/D
     20        79.4        1272.2     40  Multiply/divide iteration                              u_core.u_muldiv.quotient[62]$_DFFE_PP_/QN  u_core.u_muldiv.remainder[6]$_DFFE_PP_/D
   ====  ==========  ============  =====  =====================================================  =========================================  ==============================================

In the 1 GHz grade all 20 are ``map_rsp_valid`` into the response data
registers, from +26.8 ps. Since commit d089e5c the valid selects what 69
registers load instead of enabling their clock gate, so it fans out to
every bit. Of the 60 endpoints below 50 ps, 56 are port paths, two run from
fetch to the core register block (+43.9 ps), one is the divider's step
(+42.8 ps) and one runs from writeback to the core register block (+49.9 ps).

.. code-block:: text

   ====  ==========  ============  =====  ==============================  =============  ==========================================
   Rank  Slack (ps)  Arrival (ps)  Depth  Class                           Startpoint     Endpoint
   ====  ==========  ============  =====  ==============================  =============  ==========================================
      1        26.8        1181.1      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[57]$_DFFE_PP_/D
      2        27.4        1180.3      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[60]$_DFFE_PP_/D
      3        27.5        1180.5      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[56]$_DFFE_PP_/D
      4        27.8        1179.8      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[53]$_DFFE_PP_/D
      5        27.9        1180.0      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[55]$_DFFE_PP_/D
      6        28.3        1179.6      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[58]$_DFFE_PP_/D
      7        28.3        1179.4      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[37]$_DFFE_PP_/D
      8        28.5        1179.5      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[54]$_DFFE_PP_/D
      9        28.7        1179.4      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[50]$_DFFE_PP_/D
     10        28.8        1179.3      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[51]$_DFFE_PP_/D
     11        29.0        1178.7      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[44]$_DFFE_PP_/D
     12        29.1        1178.9      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[62]$_DFFE_PP_/D
     13        29.1        1178.9      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[59]$_DFFE_PP_/D
     14        29.1        1179.0      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[48]$_DFFE_PP_/D
     15        29.1        1179.0      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[52]$_DFFE_PP_/D
     16        35.2        1173.6      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[63]$_DFFE_PP_/D
     17        35.6        1173.0      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[61]$_DFFE_PP_/D
     18        36.2        1171.7      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[34]$_DFFE_PP_/D
     19        36.5        1172.4      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[43]$_DFFE_PP_/D
     20        36.8        1171.4      9  Port paths, inputs and outputs  map_rsp_valid  u_core.u_map_if.write_data[38]$_DFFE_PP_/D
   ====  ==========  ============  =====  ==============================  =============  ==========================================

Own checks
----------

``make checks`` passed on both databases: gating 96.42% in both, SLVT 2.90%
and 4.67%, utilization 55.67% and 55.74%, the clock tree at SS, TT and FF,
idle power 1.98% and 2.20% and one thread 27.80% and 28.16% of full load, no
SRAM enable toggle at idle, 16 of 16 scan chains, 8 of 8 control outputs
known after reset, and the three BIST runs through the TAP as expected.
``make port-paths`` found no input-to-output path in any mode on either
routed DEF. The power reports are in ``runs/power_reports.rst`` and
``runs/power_reports_1ghz.rst``.

``make probe-faults`` on the changed RTL caught the four mutants that only
the testbench probes see (stack select change, odd window's BIST compare,
twin gate's delayed enable and open term), caught the full ingress queue and
the held-access fault, and left the two mutants argued equivalent passing:
0 unexpected outcomes.

Not run on these databases: the fault runs of the power-report script, and
the timing models of ``make views``, which the release run builds.
