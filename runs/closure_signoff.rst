Sign-off of the corrected RTL
=============================

Run route-6 took commit 1fc58aa (RTL 687aa86, with the fixes of DR-18 to
DR-20) from synthesis through the ECO stage to GDS in the frozen outline, and
then through the whole sign-off command with ``--record`` and the project's
own checks. It is the flow of runs cts-1 and route-5, with the scan chains
stitched again by clock leaf after the tree and hold repaired apart from
setup. A clean rebuild in the same folder gave a placed database identical to
the one that the back end had used, byte for byte.

Results
-------

The sign-off command gave SIGNOFF PASS, with 29 checks passed and frozen,
antenna, levels, faults and record not applicable (nothing frozen, no antenna
rules in the kit, one level, no planted faults, and the run was the one that
recorded).

.. code-block:: text

   PASS  slack        54 of 54 items passed, 595 s
   PASS  clocks       33 of 33 items passed, 1930 s
   PASS  constrained  26 of 26 items passed, 1930 s
   PASS  drc          3 of 3 items passed, 1310 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  ir           2 of 2 items passed, 1574 s
   PASS  mutants      2 of 2 items passed, 1404 s
           note: survivor 13 (all): rtl/jp_cfg_port.sv:174: u_cfg_port.issue stuck at 1 ...
           note: survivor 108 (control): rtl/jp_ingress.sv:86: u_core.u_ingress.full stuck at 0
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS jhansi_ppe: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================== ============== ==============
Figure                          route-2        route-6
=============================== ============== ==============
Synthesized cells               43,570         43,986
Setup at SS, worst mode         +70.4 ps       +39.4 ps
Hold at SS                      --             +17.4 ps
Hold at FF                      +8.2 ps        +1.8 ps
Hold buffers after the tree     2,825          638
Clock insertion SS / TT / FF    305 / 219 /    305 / 226 /
                                175 ps         184 ps
Skew SS / TT / FF               21 / 17 / 16   23 / 22 / 22
                                ps             ps
Static drop                     1.61%          1.61%
Sign-off power, full load       43.6 mW        43.5 mW
Coverage, lines / branches      99.3 / 98.2%   99.5 / 98.2%
Mutants, all / control          27/30, 18/20   26/30, 18/20
Utilization, placed             55.6%          55.6%
=============================== ============== ==============

Hold at SS for route-2 was not kept. Setup fell by 31 ps against route-2,
because the repair now fixes setup and hold in separate calls and leaves ends
that already meet the hold margin alone, and it stays above the limit with
margin. The worst hold, +1.8 ps at FF, is on the write data of a stack macro,
whose view is typical-only and derated by 10%. Raising the ECO's hold margin
from 2 to 5 ps in route-5 cut the endpoints under 5 ps from 47 to 26 but not
that one.

The own checks on route-6 all passed: 96.42% of flops behind the core gate,
2.46% SLVT, 55.64% placed utilization, insertion 304.7 / 225.7 / 184.0 ps with
skew 23.4 / 21.6 / 21.7 ps at SS / TT / FF, 16 of 16 chains shifting, 8 of 8
control outputs known after reset, and the BIST through the TAP clean, with
the inject bit and with a planted fault. ``make port-paths`` found no path
from an input to an output in any mode on the placed and the routed DEF, and
``make clocked-flops`` found no flop without a clock edge in any mode.

What was not run
----------------

The sign-off mutant draw of route-6 left six survivors. The test plan's Known
weaknesses lists each with its test or its equivalence argument. The gating
run was extended after route-6 to catch the ingress-queue mutant, so route-6's
mutant figure does not count that test.

Probe faults
------------

``make probe-faults`` on the sources of route-6, with the gating run
extended, gave these lines (two runs of the script, the second for the held
access alone):

.. code-block:: text

   probe faults: stack_select, test=one_thread: FAIL ([   124] ERROR stack 0 clock has an edge while thread 0 and the BIST are idle)
   probe faults: window_compare, test=tap_mbist: FAIL ([ 36434] ERROR memory BIST missed the stuck bit planted in macro 8)
   probe faults: twin_delay, test=gating: FAIL ([ 10815] ERROR twin clock's last edge at 12014.910 ns, not one cycle after the clearing edge at 11582.731 ns)
   probe faults: twin_open, test=gating: FAIL ([ 10815] ERROR twin clock's last edge at 12014.910 ns, not one cycle after the clearing edge at 11582.731 ns)
   probe faults: ingress_full, test=gating: FAIL ([  9953] ERROR core gate stayed open with the ingress queue full and no thread enabled)
   probe faults: local_issue, test=reset_access: PASS, survives as an equivalent mutant
   probe faults: field_capture, test=reset_access: PASS, survives as an equivalent mutant
   probe faults: PASS, 0 unexpected outcomes
   probe faults: unchanged RTL, test=resets,bad=held: no error of the probe
   probe faults: held_inputs, test=resets,bad=held: FAIL (probe: ERROR held access changed from 200000000000 to 4004ffffffff while its request was crossing)
   probe faults: PASS, 0 unexpected outcomes
