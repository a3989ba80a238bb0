Closure of the 1 GHz grade
==========================

The 1 GHz grade is the same RTL, macros, outline and pins as the 900 MHz
block, with the core clock at 1000 ps, setup uncertainty at 30 ps and the same
port budgets in ns. ``make GRADE=1ghz`` builds it into ``build/1ghz`` with the
same flow. The estimate from release 1.0's sign-off report (functional mode,
SS) less 107.7 ps left 206 of 15,125 setup endpoints below zero, the worst
near -69 ps, in the bypass loop, the divider's step, the fetch paths and the
map interface. This record follows the runs that decided the grade.

Placement at 1.0 ns (place-1g-1)
--------------------------------

The first run synthesized the frozen RTL against the 1000 ps clock and placed
it. Synthesis maps every path against the period that the constraints give,
so the estimate above, which subtracted 107.7 ps from a netlist sized for
1111 ps, did not hold: synthesis reported the clock met with 5 ps to spare by
its own layout estimate, with 43,671 cells against 43,986 at 900 MHz. At
placement, with ideal clocks, the internal paths kept at least 13.7 ps, and
the worst endpoints of ``clk`` were the map interface's outputs:

::

   map_req_data[31] (output)             370.00  369.91    0.09 (MET)
   map_req_data[43] (output)             370.00  366.04    3.96 (MET)
   map_req_data[53] (output)             370.00  365.61    4.39 (MET)
   map_rsp_ready (output)                370.00  364.60    5.40 (MET)

``map_req_data`` left through the 4-to-1 mux of the map queue, which the
470 ps inside budget of release 1.0 had hidden. With the review's figures
for ``map_req_ready`` into the queue's fill count (-23 ps) and
``map_rsp_valid`` into the payload gate's enable (-7 ps, checked at the
gate's own clock pin), this run called for the RTL change of commit d089e5c:
``map_req_data`` from a head register, the fill count cut from
``map_req_ready``, and the response gates opened by ``map_rsp_ready``.

Routed at 1.0 ns (route-1g-1)
-----------------------------

The changed RTL synthesized to 44,080 cells (109 more registers, the head
entry) and went from synthesis to GDS in 4.5 minutes on 8 threads. The
sign-off command's timing groups (slack, clocks, electrical, sdc and the
drop-in's frozen check) passed in every mode:

===================================== ==================================================
Figure                                route-1g-1, sign-off command
===================================== ==================================================
Setup, SS                             +24.9 ps, ``u_operand.bypass0[4]`` to the narrow
                                      fetch bank's address
Setup, next worst                     +48.0 ps, divider ``divisor[0]`` to ``remainder``
Hold, SS / TT / FF                    +16.3 / +9.8 / +2.5 ps
Output setup, SS                      +58.5 ps, ``map_rsp_ready``
Insertion and skew, SS / TT / FF      300.0 / 216.8 / 172.8 ps and 28.0 / 23.2 / 21.6 ps
===================================== ==================================================

No class of internal path needed a fix of its own. Synthesis sized the bypass
loop, the divider's step and the fetch paths for the period, and the SLVT
cells, the region for the bypass loop and useful skew that the plan held in
reserve were not used.

The port clock check failed. Its tree reached the registers 6.0, 8.9 and
10.7 ps earlier than release 1.0's published mean arrival (271.4, 200.0 and
161.4 ps at SS, TT and FF), against a tolerance of 5 ps.

Clock root pad (cts-2)
----------------------

The 900 MHz grade rebuilt on the changed RTL showed the same drift, larger:
-8.7, -11.8 and -13.8 ps. In release 1.0 the tree builder had put two
``BUFx12f`` buffers between the ``clk`` port and the root gates at the core
centre, with 8.9 ps of wire between them. In both new trees the port's driver
drove that wire and the core gate alone, and the subtrees below the gate were
deeper. A buffer delay shrinks from SS to FF, while the drift grew, so no
delay added after the tree could meet all three corners unless it also took
the long wire off the port's driver. The trials inserted buffers after the
tree at the port, ahead of everything that ``clk`` drives, and rebuilt from
the tree step:

========== =============== ========================= =========================
Grade      Root pad        Mean at SS / TT / FF (ps) Against release 1.0 (ps)
========== =============== ========================= =========================
900 MHz    none            262.8 / 188.2 / 147.6     -8.7 / -11.8 / -13.8
900 MHz    one BUFx12f     259.9 / 189.7 / 151.5     -11.6 / -10.2 / -9.9
900 MHz    two BUFx12f     274.1 / 200.9 / 161.1     +2.7 / +0.9 / -0.4
1 GHz      none            265.4 / 191.1 / 150.7     -6.0 / -8.9 / -10.7
1 GHz      one BUFx12f     259.5 / 191.1 / 153.7     -11.9 / -8.9 / -7.7
1 GHz      two BUFx12f     272.7 / 201.4 / 162.5     +1.2 / +1.4 / +1.1
========== =============== ========================= =========================

One pad buffer driving the wire took delay off SS and added it at FF; the
second added a buffer's delay at every corner. Two super-low-Vt ``BUFx12f``
buffers were set for both grades (commit 8137722).

Utilization and the map queue
-----------------------------

The 900 MHz placement of commit d089e5c read 56.10% on the project's
utilization check, over its band of 54% +- 2 points (release 1.0: 55.64%),
because the head register added 109 flip-flops beside the four queue
entries. Commit 4eca627 counts the head register as one of the four entries
and keeps the other three in a ring, which brought the 900 MHz grade back to
43,600 synthesized cells, 6,862 registers and 55.67% placed (1 GHz: 44,007
cells and 55.74%).

Core gate and pad chosen per tree (cts-3)
-----------------------------------------

With the ring, the 900 MHz tree and its two fixed pad buffers read 292.1,
215.6 and 174.2 ps, +20.7, +15.6 and +12.8 ps off the published figures.
The tree builder had buffered the port's own net again, as in release 1.0,
and the pad came on top. A fixed pad cannot serve trees whose roots differ,
and a pad alone moves SS against FF only by the port driver's share. The
core gate is the second knob: a super-low-Vt ``ICGx4`` in place of the RTL's
``ICGx1`` saved about 9 ps at the slow corner and 1.5 to 2 ps at the fast one.

The clock-tree step now tries nine choices (core gate ``ICGx1`` R, ``ICGx2``
SL or ``ICGx4`` SL, with none, one or two pad buffers) on the built tree,
with placement wires and no derates, and keeps the one nearest release
1.0's figures at the slow and fast corners. The estimate is offset by -10 ps
slow and +2 ps fast, the difference between the estimate and the extracted
layout on the late tree above. On commit 4eca627:

========== ======================== ===================== ==========================
Grade      Kept                     Estimate, slow / fast Extracted, SS / TT / FF
========== ======================== ===================== ==========================
900 MHz    ``ICGx4`` SL, no pad     273.2 / 161.0 ps      272.6 / 198.8 / 159.2 ps
1 GHz      ``ICGx1`` R, no pad      273.0 / 161.6 ps      272.5 / 200.2 / 161.5 ps
========== ======================== ===================== ==========================

Both grades then lie within 2.2 ps of the published figures at every corner.
The estimate came within 0.6 ps of the extraction at SS and 1.8 ps at FF.
