Routed database and sign-off
============================

Run route-2 took the netlist of 43,570 cells, with the multiply/divide unit
restructured, the full adder barred and the ingress queue in, through the whole
flow and the whole sign-off command. It gave SIGNOFF PASS, with 29 checks
passed and frozen, antenna, levels, faults and record not applicable.

The clock tree was built with the three root gates stacked at the core centre
and the 103 leaf gates where placement put them. The tree uses super-low-Vt
buffers, double-spaced clock nets and M5 wire values, with a skew bound of
60 ps for the tree builder. The macro clock pins were left on the tree: hung on
after it, the stack and window macros came out about 130 ps after their
registers, because their leaf gates carry few sinks.

.. code-block:: text

   Clock: 6721 sinks, insertion delay 306.2 ps (target 350), skew 18.2 ps (target 80)
   ECO: eco_round_1, setup 44.7 ps, hold 4.7 ps, 0 slew and 0 capacitance violations
   ECO: round 1, hold in scan shift -9.9 ps
   ECO: eco_round_2, setup 44.1 ps, hold 8.1 ps, 0 slew and 0 capacitance violations
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage reads the extracted parasitics of each corner, repairs setup,
hold and hold in scan shift, and reroutes only the nets it touched. Its first
round found a scan-shift hold miss of 9.9 ps at the fast corner, which the
flow's repair had not seen because its constraints hold ``scan_en`` at 0.

================================ ================ ===============
Figure (sign-off command)        Value            Limit
================================ ================ ===============
Setup slack, func, SS            +70.4 ps         0
Hold slack, FF                   +8.2 ps          0
Setup slack, shift, SS           +2,082 ps        0
Clock insertion, SS              273 ps           350 ps
Clock skew                       17 ps            80 ps
Port registers from the mean     8.0 ps           55.6 ps
Clock slew at TT                 27.8 ps          60 ps
Static drop                      1.61% (11.3 mV)  2.4%
Router and DRC markers           0                0
Placed cells                     52,973
Utilization                      57.9%
================================ ================ ===============

The drop and the power figures rest on the macros' typical-only views and the
specification's macro powers, so they are estimates. The DRC deck ran on 52 of
the die's 256 windows, as the command draws them.

The same flow was then run by ``make signoff`` in a clean clone of commit
787ad23 (run route-3), from synthesis to the GDS, the sign-off command and the
project's own checks, in 40 minutes. It gave SIGNOFF PASS with the record
check holding every figure to ``runs/signoff.csv``, and the same figures to
the last digit, since every step runs on a pinned thread count. A release run
of the sign-off command (``--release``) on route-2 also gave SIGNOFF PASS.
