First whole sign-off
====================

The first routed database (route-1) was taken through the whole sign-off
command while the RTL was still moving. It gave SIGNOFF FAIL. Bench, gate-level
simulation, coverage, mutants, structure, crossings, placement, macros, DRC,
LVS, power, clocks and corners passed; these failed:

.. code-block:: text

   equiv    outputs | 69 of 235 outputs differ from the synthesised netlist: egr_first, egr_last, ...
   grid     fed/VDD | has no block pin (define_pdn_grid -pins) and no power.sources
   routing  rules/Metal_Spacing/M4 | 2 in routing/violations.txt: _06920_ and inst:u_core.u_fetch.u_bank1_narrow.u_macro
   slack    setup/func/SS | -1.6121 ns (at least 0), scan_in[2] to u_core.u_branch.bounds[225]$_DFFE_PP_/SI
   electrical port_buffers | 3 ports meet logic with no buffer or pad between: pkt_first, scan_out[0], scan_out[15]
   record   run | runs/signoff.csv has no row for jhansi_ppe

Each cause and its fix:

- equiv and rtl compared a layout of an older netlist with a newer synthesis
  and RTL. They pass once the layout is rebuilt from the current netlist.
- grid and ir found no feed points: the bump sources were generated but not
  included in the sign-off configuration. They now are, and a rebuilt check
  holds the committed sources to the generated ones.
- The two M4 spacing markers lay where each bank's 256x128 macro abutted its
  256x64: the wide macro's lowest pin stood 48 nm from the narrow macro's
  blockage. The floorplan now leaves two rows between them.
- The slack misses were the scan ports in the functional mode, which the stitch
  now gates with ``scan_en`` (see the record of the regular-Vt swap and scan
  ports).
- Ports that met logic directly now get a buffer after the clock tree.

The clock figures of this run were already within the targets: insertion
270 ps and skew 22 ps at SS, port registers within 8.8 ps of the mean arrival.
