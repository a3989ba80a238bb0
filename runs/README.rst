Runs
====

Each row is a layout run of ``jhansi_ppe`` that decided something, of the
900 MHz grade unless the run's name carries ``1g`` for the 1 GHz grade. Setup and
hold are the worst slacks at the slow and fast corners in the functional mode:
with ideal clocks and estimated wires up to placement, and from the sign-off
command's extraction after routing. Area is the design area of cells and
macros. The record of each run gives the failing paths, the cause and the fix.
The file ``signoff.csv`` beside this one is written by ``signoff run --record``
on the last whole sign-off, and the command holds later runs to it. The
recovery runs give the synthesis log's cell count and went through the
sign-off command's power check alone; their figures are in
``power_recovery.rst``. The ECO runs keep their base's cells and give the
patched RTL's synthesized cell count; the ECO tries were judged on the
flow's own extraction at SS, which reads about 10 ps worse than the
sign-off, and were not signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - 39,124
     - placement
     - -22.3
     - -0.09
     - -1.6
     - not run
     - not run
     - not kept
     - none; first floorplan
   * - place-2
     - 39,418
     - placement, trial route
     - -1,761
     - -56.4
     - +5.7
     - 8 edges
     - not run
     - not kept
     - regular-Vt swap and scan ports; static drop
   * - route-1
     - 39,408
     - routed, sign-off
     - -1,612
     - -23.9
     - +2.0
     - 0
     - 0 (2 router markers)
     - 12,339
     - first whole sign-off
   * - place-3
     - 40,702
     - placement
     - -175.6
     - -1.60
     - -3.2
     - not run
     - not run
     - not kept
     - full-adder chains
   * - place-4
     - 45,189
     - placement
     - -6.9
     - -0.007
     - +1.4
     - not run
     - not run
     - 12,613
     - full-adder chains
   * - place-5
     - 43,580
     - placement
     - +50.3
     - 0
     - +3.9
     - not run
     - not run
     - 12,594
     - none; ingress queue added
   * - route-2
     - 43,570
     - routed, ECO, sign-off
     - +70.4
     - 0
     - +8.2
     - 3 edges over adjusted capacity, 0 over real
     - 0
     - 12,994
     - routed database and sign-off
   * - route-3
     - 43,570
     - ``make signoff`` from a clean clone
     - +70.4
     - 0
     - +8.2
     - 3 edges over adjusted capacity, 0 over real
     - 0
     - 12,994
     - routed database and sign-off
   * - power-1
     - 43,570
     - routed from commit 6cf037b (the RTL of route-2), power reports
     - not kept
     - not kept
     - not kept
     - not read
     - not run
     - not kept
     - power reports
   * - cts-1
     - 43,580
     - clock tree and global route of one placement, before and after the
       hold fixes
     - +40.0 at global route (+41.3 before)
     - 0
     - +5.2
     - 2 edges (0 before)
     - not run
     - 12,778
     - hold buffers
   * - route-4
     - 43,662
     - routed, ECO, GDS; sign-off slack, clocks, electrical, constrained
     - +44.4
     - 0
     - +2.5
     - 0
     - 0 router markers
     - 12,771
     - in-to-out paths
   * - route-5
     - 43,996
     - routed, ECO, GDS; sign-off slack, clocks, electrical, constrained
     - +39.4
     - 0
     - +1.8
     - 0
     - 0 router markers
     - 12,788
     - hold buffers; in-to-out paths
   * - route-6
     - 43,986
     - routed, ECO, GDS, whole sign-off with ``--record``, own checks
     - +39.4
     - 0
     - +1.8
     - 0
     - 0
     - 12,730
     - closure sign-off
   * - route-7
     - 43,986
     - ``make signoff`` with the release bars in a clean clone, own checks,
       views
     - +39.4
     - 0
     - +1.8
     - 0
     - 0
     - 12,730
     - release run
   * - place-1g-1
     - 43,671
     - placement at 1.0 ns of the frozen RTL (release 1.0)
     - +0.09
     - 0
     - -1.4
     - not run
     - not run
     - not kept
     - 1 GHz grade (map interface outputs)
   * - route-1g-1
     - 44,080
     - routed at 1.0 ns from commit d089e5c, ECO, GDS; sign-off slack,
       clocks, electrical, sdc, frozen; port clock check
     - +24.9
     - 0
     - +2.5
     - 0
     - not run
     - not kept
     - 1 GHz grade (mean clock arrival 6 to 11 ps early)
   * - cts-2
     - 44,599 and 44,080
     - both grades from commit d089e5c rebuilt from the tree step with none,
       one and two root pad buffers; mean clock arrival only
     - not kept
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
     - 1 GHz grade (clock root pad)
   * - cts-3
     - 43,600 and 44,007
     - both grades from commit 4eca627 from the tree step, with fixed pads
       and with the core gate and pad chosen per tree; mean clock arrival
       only
     - not kept
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
     - 1 GHz grade (core gate and pad chosen per tree)
   * - route-8
     - 43,590
     - routed, ECO, GDS from commit 1a8d5ab; whole sign-off with
       ``--record``, own checks, port clock, worst paths
     - +72.2
     - 0
     - +3.3
     - 0
     - 0
     - 12,752
     - sign-off of both grades
   * - route-1g-2
     - 43,997
     - as route-8, 1 GHz grade
     - +26.8
     - 0
     - +3.6
     - 0
     - 0
     - 12,803
     - sign-off of both grades
   * - route-9
     - 43,590
     - ``make signoff`` with the release bars in a clean clone of commit
       039f209, own checks, views
     - +72.2
     - 0
     - +3.3
     - 0
     - 0
     - 12,752
     - release run of 1.1
   * - route-1g-3
     - 43,997
     - as route-9, 1 GHz grade
     - +26.8
     - 0
     - +3.6
     - 0
     - 0
     - 12,803
     - release run of 1.1
   * - recovery-1
     - 43,941
     - routed, power check; register-file write isolation
     - not run
     - not run
     - not run
     - not read
     - not run
     - not kept
     - ``power_recovery.rst``
   * - recovery-1g-1
     - 44,600
     - as recovery-1, 1 GHz grade
     - not run
     - not run
     - not run
     - not read
     - not run
     - not kept
     - ``power_recovery.rst``; out of the utilization band
   * - recovery-2
     - 44,793
     - routed, power check; power-weighted synthesis
     - not run
     - not run
     - not run
     - not read
     - not run
     - not kept
     - ``power_recovery.rst``; dropped
   * - recovery-3
     - 44,572
     - routed, power check; multiply/divide isolation, derate 1.05
     - not run
     - not run
     - not run
     - not read
     - not run
     - not kept
     - ``power_recovery.rst``
   * - recovery-1g-3
     - 44,919
     - as recovery-3, 1 GHz grade, with recovery
     - not run
     - not run
     - not run
     - not read
     - not run
     - not kept
     - ``power_recovery.rst``; out of the utilization band
   * - recovery-4
     - 43,166
     - routed, power check; high-effort synthesis, recovery
     - not run
     - not run
     - not run
     - not read
     - not run
     - not kept
     - ``power_recovery.rst``
   * - recovery-1g-4
     - 42,690
     - as recovery-4, 1 GHz grade
     - not run
     - not run
     - not run
     - not read
     - not run
     - not kept
     - ``power_recovery.rst``
   * - recovery-5
     - 43,166
     - clock tree; 32-sink, 50 um clusters
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
     - ``power_recovery.rst``; root 10.8 ps off, dropped
   * - route-10
     - 43,156
     - routed, whole sign-off with --record, own checks
     - +28.3
     - 0
     - +4.7
     - 0
     - 0
     - 12,587
     - ``power_recovery.rst``; sign-off of release 1.2
   * - route-1g-4
     - 42,680
     - as route-10, 1 GHz grade
     - +31.1
     - 0
     - +5.7
     - 0
     - 0
     - 12,638
     - ``power_recovery.rst``; sign-off of release 1.2
   * - route-11
     - 43,156
     - ``make -j2 signoff`` with the release bars in a clean clone of commit 1dd87ef, own checks, port clock, port paths, views
     - +28.3
     - 0
     - +4.7
     - 0
     - 0
     - 12,587
     - ``release_12.rst``; release run of 1.2
   * - route-1g-5
     - 42,680
     - as route-11, 1 GHz grade
     - +31.1
     - 0
     - +5.7
     - 0
     - 0
     - 12,638
     - ``release_12.rst``; release run of 1.2
   * - route-12
     - 43,156
     - routed with spare cells, whole sign-off with --record, own checks
     - +20.3
     - 0
     - +7.2
     - 0
     - 0
     - 12,628
     - ``spare_cells.rst``; base of release 1.3
   * - route-1g-6
     - 42,680
     - as route-12, 1 GHz grade; recovery kept sizing only
     - +20.7
     - 0
     - +3.9
     - 0
     - 0
     - 12,643
     - ``spare_cells.rst``; 10.31 mW of standard cells, over 9.93; rebuilt
   * - route-1g-7
     - 42,680
     - route-1g-6 with the regular-Vt swap by slack, whole sign-off with --record, own checks
     - +20.8
     - 0
     - +6.4
     - 0
     - 0
     - 12,643
     - ``spare_cells.rst``; 10.25 mW, over 9.93; replaced by route-1g-12
   * - eco-try-1
     - 42,882
     - byte-swap edits on route-12, 0xd7 taken as 0xdc at the decoder's inputs; flow extraction
     - -261.7
     - not read
     - +7.5
     - 0
     - not run
     - 12,628
     - ``eco_bswap.rst``; x1 spares on the decoder's inputs; dropped
   * - eco-try-2
     - 42,882
     - as eco-try-1, OR at the END gate from an 8-bit match
     - -85.9
     - not read
     - +7.5
     - 0
     - not run
     - 12,628
     - ``eco_bswap.rst``; long wires on the opcode registers; dropped
   * - eco-try-3
     - 42,882
     - as eco-try-2, swap select from the END test, nearest groups
     - -37.2
     - not read
     - +7.5
     - 0
     - not run
     - 12,628
     - ``eco_bswap.rst``; dropped
   * - eco-try-4
     - 42,882
     - as eco-try-3, NOR and inverter at the END gate
     - -13.0
     - not read
     - +7.5
     - 0
     - not run
     - 12,628
     - ``eco_bswap.rst``; dropped
   * - eco-1
     - 42,882
     - byte-swap edits on route-12 (77), new opcode test beside the registers; whole sign-off with --record, own checks
     - +20.3
     - 0
     - +7.2
     - 0
     - 0
     - 12,628
     - ``eco_bswap.rst``; ECO of release 1.3, metal only
   * - eco-1g-1
     - 42,864
     - as eco-1 on route-1g-7 (85 edits), 1 GHz grade
     - +20.8
     - 0
     - +6.0
     - 0
     - 0
     - 12,643
     - ``eco_bswap.rst``; metal only; replaced by eco-1g-2
   * - route-1g-8
     - 42,680
     - route-1g-7 with every move tried at each margin from 10 to 15 ps; power check alone
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - ``spare_cells.rst``; sizing with threshold swaps kept, 9.914 mW
   * - route-1g-9
     - 42,680
     - route-1g-8 with threshold swaps by slack held to the worst slack of 10 ps; slack, electrical and power checks, port clock
     - +15.6
     - 0
     - +7.8
     - 0
     - not run
     - not read
     - ``spare_cells.rst``; 9.744 mW; its ECO misses setup
   * - eco-1g-try-1
     - 42,864
     - byte-swap edits on route-1g-9 (85); slack check
     - -3.5
     - -0.02
     - +7.9
     - 0
     - not run
     - not read
     - ``spare_cells.rst``; the tap of an opcode register cost its paths 38 ps; dropped
   * - eco-1g-try-2
     - 42,864
     - as eco-1g-try-1 with lane 1 nearest its group; flow extraction
     - -23.7
     - not read
     - +7.9
     - 0
     - not run
     - not read
     - ``spare_cells.rst``; dropped
   * - route-1g-10
     - 42,680
     - as route-1g-9, paths through swapped cells kept at 30 ps; power check alone
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - ``spare_cells.rst``; 9.763 mW
   * - eco-1g-try-3
     - 42,864
     - byte-swap edits on route-1g-10; flow extraction
     - -14.5
     - not read
     - +7.4
     - 0
     - not run
     - not read
     - ``spare_cells.rst``; dropped
   * - route-1g-11
     - 42,680
     - as route-1g-9, paths kept at 1,000 ps (33 cells swapped); power check alone
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - ``spare_cells.rst``; 9.913 mW
   * - eco-1g-try-4
     - 42,864
     - byte-swap edits on route-1g-11; flow extraction
     - +11.0
     - not read
     - +7.2
     - 0
     - not run
     - not read
     - ``spare_cells.rst``; the tap fits when the swaps leave its paths
   * - route-13
     - 43,156
     - route-12's sources rebuilt in the recording run of commit bd9ea77, whole sign-off with --record, own checks
     - +20.3
     - 0
     - +7.2
     - 0
     - 0
     - 12,628
     - ``record_13.rst``; routed DEF equal to route-12's; base of release 1.3
   * - route-1g-12
     - 42,680
     - recording run of commit bd9ea77: threshold swaps keep 50 ps on their paths; whole sign-off with --record, own checks
     - +22.3
     - 0
     - +7.1
     - 0
     - 0
     - 12,682
     - ``record_13.rst``, ``spare_cells.rst``; 9.79 mW; base of release 1.3
   * - eco-2
     - 42,882
     - byte-swap edits on route-13 (77) in the recording run; whole sign-off with --record, own checks
     - +20.3
     - 0
     - +7.2
     - 0
     - 0
     - 12,628
     - ``record_13.rst``; routed DEF equal to eco-1's; ECO of release 1.3
   * - eco-1g-2
     - 42,864
     - byte-swap edits on route-1g-12 (85) in the recording run; whole sign-off with --record, own checks
     - +23.8
     - 0
     - +7.1
     - 0
     - 0
     - 12,682
     - ``record_13.rst``, ``eco_bswap.rst``; ECO of release 1.3, metal only
   * - route-14
     - 43,156
     - ``make -j2 signoff`` with the release bars in a clean clone of commit 8ca9c22, own checks, port clock, port paths, views
     - +20.3
     - 0
     - +7.2
     - 0
     - 0
     - 12,628
     - ``release_13.rst``; release run of 1.3; routed DEF equal to route-13's
   * - route-1g-13
     - 42,680
     - as route-14, 1 GHz grade
     - +22.3
     - 0
     - +7.1
     - 0
     - 0
     - 12,682
     - ``release_13.rst``; release run of 1.3; routed DEF equal to route-1g-12's
   * - eco-3
     - 42,882
     - as route-14, byte-swap edits on route-14 (77)
     - +20.3
     - 0
     - +7.2
     - 0
     - 0
     - 12,628
     - ``release_13.rst``; release run of 1.3; routed DEF equal to eco-2's
   * - eco-1g-3
     - 42,864
     - as route-14, byte-swap edits on route-1g-13 (85)
     - +23.8
     - 0
     - +7.1
     - 0
     - 0
     - 12,682
     - ``release_13.rst``; release run of 1.3; routed DEF equal to eco-1g-2's
