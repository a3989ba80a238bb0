Regular-Vt swap and scan ports at placement
===========================================

The second placement, on the netlist of 39,418 cells, missed setup at the slow
corner by 1,761 ps. Two causes were found in the logs.

The worst 31 endpoints were scan paths: ``scan_out[0..14]`` and the first flop
of each chain on ``clk``. The port budgets of 2.5 ns apply in every mode, and
in the functional mode the timer checks the scan input of a scan flop whatever
the level of its scan enable, so a 2.5 ns input delay met a 1.111 ns clock.

.. code-block:: text

   setup/func/SS | -1.6121 ns (at least 0), scan_in[2] to u_core.u_branch.bounds[225]$_DFFE_PP_/SI

The stitch now puts an AND gate with ``scan_en`` at both ends of every chain.
Case analysis holds ``scan_en`` at 0 in the functional and BIST modes, so these
paths end at the gates there, while the shift mode times them at 10 ns.

The functional paths missed by 152 ps. The floorplan step's own repair ran
with a Vt-swap sequence and took 37,722 of the netlist's low-Vt cells to
regular Vt, on wire-load estimates, before any placement:

.. code-block:: text

   [INFO RSZ-0051] Resized 38851 instances: 1129 up, 0 up match, 0 down, 37722 VT

The flow now applies its don't-use list, with every regular-Vt cell but the
RTL's clock gates barred, before that repair, and the scan swap keeps each
flop's Vt.

====================== ============== ==============
Figure                 Before         After
====================== ============== ==============
Setup WNS at SS        -1,761 ps      -175.6 ps
Setup TNS at SS        -56.4 ns       -1.6 ns
Regular-Vt cells       33,369         119 (clock gates)
Scan paths in func     31 failing     none
====================== ============== ==============

The figures after the fix are from a newer netlist of 40,702 cells, whose
multiply/divide unit had been restructured. Its remaining misses are the
subject of the full-adder record.
