Hold buffers after the clock tree
=================================

The last routed run added 2,825 hold buffers in the clock-tree step and 1,014
at global route (the back-end log in ``tools/logs``). Run cts-1 took the
netlist of commit f8b26cf (43,580 cells) through placement, then through the
clock tree and global route twice from the same placement, once with the flow
of commit 6cf037b and once with the fixes below. ``make hold-buffers`` surveys the tree step's database: it
follows each hold buffer to the pins it finally drives, groups those pins by
their worst hold path at the fast corner, then removes every hold buffer and
reports hold again at both corners in the functional and the shift mode.

Causes
------

Most buffers sat on scan shift paths. The stitch orders each clock's flops
along bands of rows, so consecutive flops rarely shared a clock leaf: of 6,722
chain links, 2,565 stayed on one leaf net and 3,419 behind one clock gate. A
link between two leaves loses the common-path credit below the split, and
with 5% early and late derates on a tree of about 270 ps that costs 10 to 25
ps of hold. All 1,810 scan pins that got a buffer were on links that crossed
leaves.

The macros' write pins need 55 ps of hold (50 ps in their views, derated by
10%), and the tree clocks the macros about 30 ps after the registers that
write them. Input ports have a minimum delay of 0 from the registers' mean
arrival, so a port register clocked after the mean needs delay on its input.
On top of that, the repair padded ends that already met the 5 ps margin when
setup and hold were repaired in one call: the 538 pins of the macro group got
1,081 buffers, although only 144 of them missed the margin without any.

Fixes
-----

After the tree is built, ``flow/scan_restitch.tcl`` stitches each clock's
chains again. It groups the flops by leaf net and the leaves by the net that
feeds them, walks them by nearest neighbour, and cuts the walk into the
clock's chains at their old lengths, so ports, chain lengths and the scan
gates stay as they were. 6,133 of 6,754 links now stay on one leaf.

Setup and hold are repaired in two calls after the tree and at global route,
and the hold repair leaves ends that meet the margin alone (an option of the
layout tool, see ``tools/README.rst``). The ECO's hold repair takes the same
option. Its hold margin rose from 2 to 5 ps, for 14 buffers in place of 4 on
route-5. The sign-off command's fast-corner hold endpoints under 5 ps fell from
47 to 26, but the worst stayed at +1.8 ps: a stack macro's write pin
(``wdata_in[13]``) that the flow's own extraction reads at +5.7 ps.

Results
-------

Hold buffers of the tree step by group, and the pins in each group that miss
the 5 ps margin once the buffers are taken out. A pin counts in one group,
scan stitch first, so the register files' scan inputs count as scan stitch.
The crossings have no hold check.

=============== ================ ================ ================ ================
Group           Buffers before   Buffers after    Area before      Area after
                                                  (um2)            (um2)
=============== ================ ================ ================ ================
Scan stitch     1,881            24               144.0            2.0
Port inputs     206              186              17.6             16.7
Register files  0                0                0                0
Crossings       0                0                0                0
Macro pins      1,081            428              90.9             37.8
Other           1                0                0.1              0
Total           3,169            638              252.5            56.5
=============== ================ ================ ================ ================

=============== ======================== ========================
Group           Missing pins, fast       Missing pins, slow
                (before / after)         (before / after)
=============== ======================== ========================
Scan stitch     1,054 / 21               24 / 1
Port inputs     126 / 115                75 / 74
Macro pins      144 / 99                 0 / 0
=============== ======================== ========================

The new scan order alone, with setup and hold still repaired in one call,
gave 1,218 hold buffers (39 on scan, 188 at input ports, 991 at macro pins).
The two-call repair took the rest.

The shift mode gave the same counts and slacks as the functional mode in every
group. The two modes share the clocks and the tree, hold does not depend on
the period, and the flow's functional constraints hold ``scan_en`` at 0 but
still time a scan input's hold, because the flop's unconditional hold arc on
``SI`` stays on. The functional repair therefore covers the shift paths
between flops. It cannot see the paths from ``scan_in`` through the gate that
``scan_en`` closes, and the ECO's shift round repairs those.

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
Hold buffers after the tree     3,169        638
Setup slack after the tree      +22.3 ps     +35.9 ps
Hold slack after the tree       +6.1 ps      +5.0 ps
Hold buffers at global route    902          263
Setup slack at global route     +41.3 ps     +40.0 ps
Hold slack at global route      +7.8 ps      +5.2 ps
Design area at global route     13,030 um2   12,778 um2
Overflowing gcell edges         0            2
Global route wire length        594,097 um   597,819 um
=============================== ============ ============

.. code-block:: text

   Scan order: 6133 of 6754 chain links stay on one clock leaf net
   Clock: 6721 sinks, insertion delay 306.2 ps (target 350), skew 18.2 ps (target 80)
   hold survey: 638 hold buffers, 56.45 um2, driving 258 pins

On the RTL of commit 4ccdcc2 (route-4) the same flow added 709 hold buffers
after the tree (20 on scan, 249 at input ports, 435 at macro pins, 5 others)
and 194 at global route, and the project's scan check shifted all 16 chains of
its routed netlist. On commit 687aa86 (route-5), whose always-open gates are
tied again, the tree step added 880 and global route 211, and the scan check
passed again.

What was tried and left out
---------------------------

- Moving each macro's clock gate up past the single-load buffers that the tree
  puts above it took 7 buffers out, clocked the macros about 25 ps earlier and
  cut the hold buffers from 638 to 487, but the skew over registers and macros
  went from 18 to 52 ps. It is not in the flow.
- Moving the macro clock pins onto the net above their own leaf buffer loaded
  that net with the pins' 25 fF and wire: insertion rose to 365 ps, skew to 77
  ps, and the macro pins took more hold buffers.
- A skew bound of 30 ps in place of 60 ps changed nothing, since the tree's own
  skew was 17 ps.
- The clock wire resistance of M5 that ``flow/clock.tcl`` sets has no effect
  with this layout tool (see ``tools/README.rst``). A tree built without it was
  the same.

The port-input buffers remain: the minimum input delay of 0 from the mean
arrival is the specification's budget. About 100 macro pins still miss hold
at the fast corner without buffers. The "before" state of the survey
is the repaired database with its hold buffers removed, not the database
before repair, since setup repair also resized cells.
