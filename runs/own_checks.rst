Own checks on the routed database
=================================

The project's own checks cover the targets that the sign-off command does not
measure. They ran on route-2 through ``make checks``, reading the routed
netlist, DEF and extracted SPEF, and the activity of the bench's full-load,
one-thread and idle runs simulated on the routed netlist.

.. code-block:: text

   clock gating: 6595 of 6840 flops behind the core gate, 96.42% (limit at least 92%)
   SLVT share: 1393 of 52973 standard cells are SLVT, 2.63% (limit at most 28%)
   utilization: 12526.9 um2 of cells and macros over 22544.1 um2 of core = 55.57% (55.83% with fill, tap and decap)
   clock tree: insertion delay 304.9 ps (limit 350 ps), skew 20.9 ps (limit 80 ps) at SS
   clock tree: insertion delay 174.6 ps (limit 350 ps), skew 16.3 ps (limit 80 ps) at FF
   clock tree: insertion delay 219.2 ps (limit 350 ps), skew 16.5 ps (limit 80 ps) at TT
   power ratios: idle / full load 2.01% (limit at most 15%)
   power ratios: one thread / full load 27.32% (limit at most 40%)
   SRAM idle: 0 toggles on macro enables and clocks over 3333.0 ns of idle (limit 0)
   scan: 16 of 16 chains shift their pattern through (limit: all)
   reset: 8 of 8 control outputs known after reset (limit: all)
   memory BIST: 3 of 3 runs as expected

The standard-cell power was 12.51 mW at full load, 3.42 mW with one thread and
0.25 mW idle, at the typical corner, with the macros left out because their
views carry no power data. The full-load window is 10,396 cycles, the
one-thread window 6,044 and the idle window 3,000, each run under 50,000
cycles.

The scan check first failed on this netlist: the stitch had put an AND gate
with ``scan_en`` at each end of every chain, and the check's trace stopped
there. The trace now follows those gates, and all 16 chains shift.

Each check has a fault target, ``make checks-fault-NAME``, that feeds it one
bad input and passes only when the check fails. All nine were run on the
synthesized and placed netlists while the checks were written, and the scan
target again on route-2:

============== ======================================= ======================
Check          Bad input                               Result
============== ======================================= ======================
gating         core gate bypassed by a buffer          0.00%, fail
SLVT share     every low-Vt cell swapped to SLVT       99.73%, fail
utilization    rows halved in width                    60.58%, fail
clock tree     24 buffers ahead of the core gate       TT insertion 2,379 ps,
                                                       fail
power ratios   an idle report with a high figure       2,030%, fail
SRAM idle      the full-load dump judged as idle       103,952 toggles, fail
scan           one flop's scan enable tied low         15 of 16 chains, fail
reset          ``pkt_ready`` left undriven             unknown, fail
memory BIST    the planted-fault log given as clean    fail
============== ======================================= ======================
