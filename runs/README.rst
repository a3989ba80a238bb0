Runs
====

Each row is a layout run of ``jhansi_ppe`` that decided something, of the
900 MHz grade unless its name carries ``1g`` for the 1 GHz grade. Setup and
hold are the worst slacks at the slow and fast corners in the functional
mode, with ideal clocks and estimated wires up to placement and from the
sign-off command's extraction after routing. Area is the design area of
cells and macros. The file ``signoff.csv`` beside this one is written by
``signoff run --record`` on the last whole sign-off, and the command holds
later runs to it. The Record column names the file where you find the
failing paths, the cause and the fix.

The recovery runs give the synthesis log's cell count and went through the
sign-off command's power check alone. The ECO runs make the byte-swap edits
in metal alone on the base that they name, keep its cells and give the
patched RTL's synthesized cell count. The ECO tries were judged on the
flow's own extraction at SS, which reads about 10 ps worse than the
sign-off, or on the sign-off's slack check where the row says so, and were
not signed off. The power figures in the Record column are the 1 GHz
grade's standard-cell power by the sign-off command, against its target of
9.93 mW.

Among the stages, *full sign-off* is the whole sign-off with ``--record``
and the project's own checks, *release run* is ``make signoff`` with the
release bars in a clean clone, with those checks and the hand-off views,
and *power check* is the sign-off command's power check alone. A dash marks
a figure whose step was not run, *not kept* a figure that was not kept and
*not read* one that was not read.

.. csv-table::
   :header: Run,Synthesized cells,Stage reached,Setup WNS (ps),Setup TNS (ns),Hold (ps),Overflow,DRC,Area (um2),Record
   :widths: 9,7,22,8,6,6,9,8,6,19

   place-1,"39,124",placement,-22.3,-0.09,-1.6,—,—,not kept,"none, first floorplan"
   place-2,"39,418","placement, trial route","-1,761",-56.4,+5.7,8 edges,—,not kept,``placement_vt_scan.rst`` [#drop]_
   route-1,"39,408","routed, sign-off","-1,612",-23.9,+2.0,0,0 (2 router markers),"12,339",``first_signoff.rst``
   place-3,"40,702",placement,-175.6,-1.60,-3.2,—,—,not kept,``placement_full_adder.rst``
   place-4,"45,189",placement,-6.9,-0.007,+1.4,—,—,"12,613",``placement_full_adder.rst``
   place-5,"43,580",placement,+50.3,0,+3.9,—,—,"12,594","none, ingress queue added"
   route-2,"43,570","routed, ECO, sign-off",+70.4,0,+8.2,"3 adjusted, 0 real [#cap]_",0,"12,994",``route_signoff.rst``
   route-3,"43,570",``make signoff`` from a clean clone,+70.4,0,+8.2,"3 adjusted, 0 real [#cap]_",0,"12,994",``route_signoff.rst``
   power-1,"43,570","route-2's RTL (6cf037b), power reports",not kept,not kept,not kept,not read,—,not kept,``power_reports.rst``
   cts-1,"43,580","clock tree, global route [#cts]_",+40.0 (+41.3 before),0,+5.2,2 edges (0 before),—,"12,778",``hold_buffers.rst``
   route-4,"43,662","routed, ECO, GDS, four checks [#four]_",+44.4,0,+2.5,0,0 router markers,"12,771",``port_paths.rst``
   route-5,"43,996",as route-4,+39.4,0,+1.8,0,0 router markers,"12,788","``hold_buffers.rst``, ``port_paths.rst``"
   route-6,"43,986","routed, ECO, GDS, full sign-off",+39.4,0,+1.8,0,0,"12,730",``closure_signoff.rst``
   route-7,"43,986",release run,+39.4,0,+1.8,0,0,"12,730",``release_signoff.rst``
   place-1g-1,"43,671","placement, RTL of release 1.0",+0.09,0,-1.4,—,—,not kept,"``grade_1ghz.rst``, map interface outputs"
   route-1g-1,"44,080",routed from d089e5c [#five]_,+24.9,0,+2.5,0,—,not kept,"``grade_1ghz.rst``, arrival 6 to 11 ps early"
   cts-2,"44,599 and 44,080",d089e5c from the tree step [#tree]_,not kept,not kept,not kept,not kept,—,not kept,``grade_1ghz.rst``
   cts-3,"43,600 and 44,007",4eca627 from the tree step [#tree]_,not kept,not kept,not kept,not kept,—,not kept,``grade_1ghz.rst``
   route-8,"43,590","routed from 1a8d5ab, full sign-off [#grades]_",+72.2,0,+3.3,0,0,"12,752",``grades_signoff.rst``
   route-1g-2,"43,997",as route-8,+26.8,0,+3.6,0,0,"12,803",``grades_signoff.rst``
   route-9,"43,590",release run of 039f209,+72.2,0,+3.3,0,0,"12,752","``release_11.rst``, release 1.1"
   route-1g-3,"43,997",as route-9,+26.8,0,+3.6,0,0,"12,803","``release_11.rst``, release 1.1"
   recovery-1,"43,941","power check, register-file write isolation",—,—,—,not read,—,not kept,``power_recovery.rst``
   recovery-1g-1,"44,600",as recovery-1,—,—,—,not read,—,not kept,"``power_recovery.rst``, out of utilization band"
   recovery-2,"44,793","power check, power-weighted synthesis",—,—,—,not read,—,not kept,"``power_recovery.rst``, dropped"
   recovery-3,"44,572","power check, multiply/divide isolation, derate 1.05",—,—,—,not read,—,not kept,``power_recovery.rst``
   recovery-1g-3,"44,919","as recovery-3, with recovery",—,—,—,not read,—,not kept,"``power_recovery.rst``, out of utilization band"
   recovery-4,"43,166","power check, high-effort synthesis, recovery",—,—,—,not read,—,not kept,``power_recovery.rst``
   recovery-1g-4,"42,690",as recovery-4,—,—,—,not read,—,not kept,``power_recovery.rst``
   recovery-5,"43,166","clock tree, 32-sink, 50 um clusters",—,—,—,—,—,not kept,"``power_recovery.rst``, root 10.8 ps off, dropped"
   route-10,"43,156","routed, full sign-off",+28.3,0,+4.7,0,0,"12,587","``power_recovery.rst``, sign-off of release 1.2"
   route-1g-4,"42,680",as route-10,+31.1,0,+5.7,0,0,"12,638","``power_recovery.rst``, sign-off of release 1.2"
   route-11,"43,156",release run of 1dd87ef [#j2]_,+28.3,0,+4.7,0,0,"12,587","``release_12.rst``, release 1.2"
   route-1g-5,"42,680",as route-11,+31.1,0,+5.7,0,0,"12,638","``release_12.rst``, release 1.2"
   route-12,"43,156","routed with spare cells, full sign-off",+20.3,0,+7.2,0,0,"12,628","``spare_cells.rst``, base of release 1.3"
   route-1g-6,"42,680","as route-12, sizing only [#base]_",+20.7,0,+3.9,0,0,"12,643","``spare_cells.rst``, 10.31 mW, rebuilt"
   route-1g-7,"42,680","route-1g-6, Vt swap, full sign-off",+20.8,0,+6.4,0,0,"12,643","``spare_cells.rst``, 10.25 mW, replaced"
   eco-try-1,"42,882",0xd7 as 0xdc at decoder inputs [#try]_,-261.7,not read,+7.5,0,—,"12,628","``eco_bswap.rst``, dropped"
   eco-try-2,"42,882","OR at END gate, 8-bit match",-85.9,not read,+7.5,0,—,"12,628","``eco_bswap.rst``, dropped"
   eco-try-3,"42,882","as eco-try-2, select from END test",-37.2,not read,+7.5,0,—,"12,628","``eco_bswap.rst``, dropped"
   eco-try-4,"42,882","as eco-try-3, NOR and inverter at END gate",-13.0,not read,+7.5,0,—,"12,628","``eco_bswap.rst``, dropped"
   eco-1,"42,882","77 edits on route-12, full sign-off [#eco]_",+20.3,0,+7.2,0,0,"12,628","``eco_bswap.rst``, ECO of release 1.3"
   eco-1g-1,"42,864","as eco-1, 85 edits on route-1g-7",+20.8,0,+6.0,0,0,"12,643","``eco_bswap.rst``, replaced by eco-1g-2"
   route-1g-8,"42,680","route-1g-7, power check [#base]_",not read,not read,not read,0,—,not read,"``spare_cells.rst``, 9.914 mW"
   route-1g-9,"42,680","route-1g-8, three checks [#base]_",+15.6,0,+7.8,0,—,not read,"``spare_cells.rst``, 9.744 mW"
   eco-1g-try-1,"42,864","85 edits on route-1g-9, slack check",-3.5,-0.02,+7.9,0,—,not read,"``spare_cells.rst``, dropped [#tap]_"
   eco-1g-try-2,"42,864","as eco-1g-try-1, lane 1 nearest its group",-23.7,not read,+7.9,0,—,not read,"``spare_cells.rst``, dropped"
   route-1g-10,"42,680","30 ps kept, power check [#base]_",not read,not read,not read,0,—,not read,"``spare_cells.rst``, 9.763 mW"
   eco-1g-try-3,"42,864",edits on route-1g-10,-14.5,not read,+7.4,0,—,not read,"``spare_cells.rst``, dropped"
   route-1g-11,"42,680","1,000 ps kept, power check",not read,not read,not read,0,—,not read,"``spare_cells.rst``, 9.913 mW"
   eco-1g-try-4,"42,864",edits on route-1g-11,+11.0,not read,+7.2,0,—,not read,"``spare_cells.rst``, tap fits [#tap]_"
   route-13,"43,156","route-12 rebuilt, full sign-off [#rec]_",+20.3,0,+7.2,0,0,"12,628","``record_13.rst``, same DEF as route-12"
   route-1g-12,"42,680","swaps keep 50 ps, full sign-off [#rec]_",+22.3,0,+7.1,0,0,"12,682","``record_13.rst``, 9.79 mW"
   eco-2,"42,882","77 edits on route-13, full sign-off",+20.3,0,+7.2,0,0,"12,628","``record_13.rst``, same DEF as eco-1"
   eco-1g-2,"42,864","85 edits on route-1g-12, full sign-off",+23.8,0,+7.1,0,0,"12,682","``record_13.rst``, ``eco_bswap.rst``"
   route-14,"43,156",release run of 8ca9c22 [#j2]_,+20.3,0,+7.2,0,0,"12,628","``release_13.rst``, same DEF as route-13"
   route-1g-13,"42,680",as route-14,+22.3,0,+7.1,0,0,"12,682","``release_13.rst``, same DEF as route-1g-12"
   eco-3,"42,882","as route-14, 77 edits on route-14",+20.3,0,+7.2,0,0,"12,628","``release_13.rst``, same DEF as eco-2"
   eco-1g-3,"42,864","as route-14, 85 edits on route-1g-13",+23.8,0,+7.1,0,0,"12,682","``release_13.rst``, same DEF as eco-1g-2"
   route-15,"43,156",release run of 7fd9b02 [#gds]_,+20.3,0,+7.2,0,0,"12,628","``release_14.rst``, same DEF as route-14"
   route-1g-14,"42,680",as route-15,+22.3,0,+7.1,0,0,"12,682","``release_14.rst``, same DEF as route-1g-13"
   eco-4,"42,882","as route-15, 77 edits on route-15",+20.3,0,+7.2,0,0,"12,628","``release_14.rst``, same DEF as eco-3"
   eco-1g-4,"42,864","as route-15, 85 edits on route-1g-14",+23.8,0,+7.1,0,0,"12,682","``release_14.rst``, same DEF as eco-1g-3"
   route-16,"42,745","routed, sign-off stopped at crossings",not read,not read,not read,not read,—,not kept,"``release_15.rst``, reset repairs, crossing check failed"
   route-1g-15,"43,641","routed, not signed off",—,—,—,not read,—,not kept,"``release_15.rst``, as route-16"
   drop-3,not read,"routed in a separate clone, power and ir",not read,not read,not read,not read,—,not kept,"``drop_offsets.rst``, RTL of 2c70775, worst offset 2.40%"
   drop-1g-1,not read,as drop-3,not read,not read,not read,not read,—,not kept,"``drop_offsets.rst``, worst offset 2.56%, over 2.4%"
   drop-1g-2,not read,"as drop-3, 1.5 um M8 and M9 straps, grid and drc",not read,not read,not read,not read,0,not kept,"``drop_offsets.rst``, worst offset 1.79%"
   drop-4,not read,"as drop-3, 900 MHz, 1.5 um straps",not read,not read,not read,not read,—,not kept,"``drop_offsets.rst``, worst offset 1.67%"
   route-17,"42,878",recording run of bd03cb0,+34.7,0,+7.1,0,0,"12,585","``release_15.rst``, 1 um straps"
   route-1g-16,"42,708",as route-17,+32.2,0,+8.7,0,0,"12,603","``release_15.rst``"
   eco-5,"43,446","as route-17, 77 edits on route-17",+6.1,0,+7.2,0,0,"12,585","``release_15.rst``"
   eco-1g-5,"43,381","as route-17, 77 edits on route-1g-16",+12.2,0,+8.7,0,0,"12,603","``release_15.rst``"
   route-18,"42,878","routed, 1.5 um straps, drop sweep",not read,not read,not read,not read,—,not kept,"``release_15.rst``, worst offset (45, 45)"
   route-1g-17,"42,708",as route-18,not read,not read,not read,not read,—,not kept,"``release_15.rst``, worst offset (45, 45)"
   route-19,"42,878","first release run of af609ad, stopped",+27.3,0,+6.6,0,0,"12,585","``release_15.rst``, same DEF as route-18, port clock 28.8 ps late"
   route-1g-18,"42,708",as route-19,+27.2,0,+4.9,0,0,"12,603","``release_15.rst``, same DEF as route-1g-17"
   cts-1,"42,878","tree step on route-18's placement, clusters of 24",—,—,—,—,—,not kept,"``release_15.rst``, root 27.3 ps off"
   cts-2,"42,878","as cts-1, clusters of 32",—,—,—,—,—,not kept,"``release_15.rst``, root 1.7 ps off, taken"
   cts-3,"42,878","as cts-1, clusters of 45 um",—,—,—,—,—,not kept,"``release_15.rst``, root 0.9 ps off"
   route-20,"42,878","release run of f53c2b4, stopped at port clock",+22.6,0,+9.2,0,0,"12,585","``release_15.rst``, mean arrival 6.0 ps late at SS"
   route-1g-19,"42,708",as route-20,+27.2,0,+4.9,0,0,"12,603","``release_15.rst``, same DEF as route-1g-17, every check passed"
   route-21,"42,878","routed, port clock, four checks [#four15]_",+20.1,0,not read,0,—,"12,585","``release_15.rst``, clock root offsets of 406e6c2, arrival +0.5 ps"
   route-22,"42,878",release run of 9b4b29d,+20.1,0,+10.7,0,0,"12,585","``release_15.rst``, every check passed"
   route-1g-20,"42,708",as route-22,+27.2,0,+4.9,0,0,"12,603","``release_15.rst``, every check passed"
   eco-6,"43,446","as route-22, 77 edits on route-22",-14.4,not read,not read,0,0,"12,585","``release_15.rst``, lane 0's AO22 test, slack check failed"
   eco-1g-6,"43,381","as route-22, 77 edits on route-1g-20",+11.9,0,not read,0,0,"12,603","``release_15.rst``, SIGNOFF PASS, own checks not run"
   eco-7,"43,446","edits on route-22, five checks [#five15]_",-13.9,not read,not read,0,—,"12,585","``release_15.rst``, lane 1's swap select 19.6 um away, dropped"
   eco-8,"43,446","as eco-7, lane 1's swap select first",+14.9,0,not read,0,—,"12,585","``release_15.rst``, taken in 37e364c"
   route-23,"42,878",release run of 37e364c,+20.1,0,+10.7,0,0,"12,585","``release_15.rst``, every check passed"
   route-1g-21,"42,708",as route-23,+27.2,0,+4.9,0,0,"12,603","``release_15.rst``, every check passed, worst port hold +5.2 ps"
   eco-9,"43,446","as route-23, 77 edits on route-23",+14.9,0,+10.7,0,0,"12,585","``release_15.rst``, every check passed"
   eco-1g-7,"43,381","as route-23, 77 edits on route-1g-21",+11.9,0,+5.1,0,0,"12,603","``release_15.rst``, port hold at FF +4.6 ps, port clock check failed"
   route-1g-22,"42,708","routed, 7 ps hold margin, five checks [#five15]_",+18.1,0,+4.9,0,—,"12,603","``release_15.rst``, worst port hold +5.4 ps"
   eco-1g-8,"43,381","77 edits on route-1g-22, five checks [#five15]_",+18.1,0,+4.9,0,—,"12,603","``release_15.rst``, worst port hold +5.2 ps"
   route-24,"42,878",release run of 0de3976,+20.1,0,+10.7,0,0,"12,585","``release_15.rst``, release 1.5, same DEF as route-23"
   route-1g-23,"42,708",as route-24,+18.1,0,+4.9,0,0,"12,603","``release_15.rst``, release 1.5, same DEF as route-1g-22"
   eco-10,"43,446","as route-24, 77 edits on route-24",+14.9,0,+10.7,0,0,"12,585","``release_15.rst``, release 1.5, same DEF as eco-9"
   eco-1g-9,"43,381","as route-24, 77 edits on route-1g-23",+18.1,0,+4.9,0,0,"12,603","``release_15.rst``, release 1.5, same DEF as eco-1g-8"

.. [#drop] The static drop of place-2 is in ``placement_ir_drop.rst``.
.. [#cap] The global route of route-2 and route-3 left 3 edges over the
   adjusted capacity and none over the real capacity.
.. [#cts] The clock tree and global route of one placement were built before
   and after the hold fixes, and the figures in parentheses are those before
   the fixes.
.. [#four] Only the slack, clocks, electrical and constrained checks of the
   sign-off command were run.
.. [#five] The run was routed at 1.0 ns with the ECO and GDS steps. It went
   through the slack, clocks, electrical, sdc and frozen checks of the
   sign-off command and the port clock check on the mean clock arrival.
.. [#tree] Both grades were rebuilt from the tree step, in cts-2 with none,
   one and two root pad buffers and in cts-3 with fixed pads and with the
   core gate and pad chosen per tree. Only the mean clock arrival was read.
.. [#grades] The run also went through the ECO and GDS steps, the port clock
   check and the worst-path list.
.. [#j2] The run used ``make -j2 signoff`` and added the port clock and port
   path checks.
.. [#base] The power recovery of route-1g-6 kept only its sizing, and
   route-1g-7 added the regular-Vt swap by slack. Both missed the 9.93 mW
   target. Route-1g-6 was rebuilt, and route-1g-12 replaced route-1g-7. In
   route-1g-8 every move was tried at each margin from 10 to 15 ps, and
   sizing with threshold swaps was kept. Route-1g-9 held the threshold swaps
   by slack to the worst slack of 10 ps and went through the slack,
   electrical and power checks and the port clock check, but its ECO misses
   setup. Route-1g-10 and route-1g-11 are route-1g-9 with the paths through
   swapped cells kept at 30 ps and at 1,000 ps, and route-1g-11 swapped 33
   cells.
.. [#try] The four tries made byte-swap edits on route-12. The first put x1
   spares on the decoder's inputs, the second left long wires on the opcode
   registers, and the third used the nearest groups.
.. [#eco] The edits build a new opcode test beside the opcode registers.
.. [#tap] In eco-1g-try-1 the tap of an opcode register cost its paths
   38 ps, and eco-1g-try-4 shows that the tap fits when the swaps leave its
   paths.
.. [#gds] The run wrote every GDS without time stamps. Before it, the
   recording run of 1.4 wrote route-14's, eco-3's, route-1g-13's and
   eco-1g-3's GDS again the same way at 7fd9b02, and ran the ECOs' bench,
   coverage, gate simulation, mutants and faults checks with ``--record``,
   with no new layout.
.. [#rec] The recording run of commit bd9ea77 rebuilt route-12's sources as
   route-13 and the 1 GHz base as route-1g-12, whose threshold swaps keep
   50 ps on their paths (``spare_cells.rst``). It made eco-2 and eco-1g-2 on
   them, and these four runs are the bases and ECOs of release 1.3.
.. [#four15] Only the parasitics, slack, electrical and corners checks of the
   sign-off command ran, with ``--only``, besides ``make port-clock``.
.. [#five15] Only the parasitics, slack, electrical and corners checks of the
   sign-off command ran, with ``--only``, and with them the equiv check on
   eco-7 and eco-8 and the power check on route-1g-22 and eco-1g-8; the
   figures of eco-7 and eco-8 were read in the folder of the release run of
   9b4b29d, those of route-1g-22 and eco-1g-8 in the working build.
