Jhansi-PPE releases
===================

Jhansi-PPE has had six releases, each signed off by the sign-off command
with its release bars in a clean clone. Each release run was built from an
earlier commit than the release commit, and each section below says what
the commits between the two change. The release run of each release gave
routed DEFs equal byte for byte to those of the runs that its figures come
from.

======= ======= ===================== ========================= ========================= =========
Release Commit  Release run from      Runs behind the figures   Release run               Elapsed
======= ======= ===================== ========================= ========================= =========
1.5     6fc9a5f 0de3976               route-24, route-1g-23,    route-24, route-1g-23,    90 min
                                      eco-10, eco-1g-9          eco-10, eco-1g-9
1.4     2c70775 7fd9b02               route-14, eco-3,          route-15, eco-4,          103 min
                                      route-1g-13, eco-1g-3     route-1g-14, eco-1g-4
1.3     97d0241 8ca9c22 (sources of   route-13, eco-2,          route-14, eco-3,          129 min
                bd9ea77)              route-1g-12, eco-1g-2     route-1g-13, eco-1g-3
1.2     0f6f7cd 1dd87ef (sources of   route-10, route-1g-4      route-11, route-1g-5      131 min
                848da50)
1.1     06b77cb 039f209               route-8, route-1g-2       route-9, route-1g-3       124 min
1.0     04230d5 f00b1f3               route-7                   route-7                   69.5 min
======= ======= ===================== ========================= ========================= =========

The run table in ``runs/README.rst`` gives every run's figures, and each
release run has a record of its own (``runs/release_14.rst``,
``runs/release_13.rst``,
``runs/release_12.rst``, ``runs/release_11.rst`` and
``runs/release_signoff.rst``). The design review's findings that each
release closed are in ``doc/design_review.rst``.

Release 1.5
-----------

Release 1.5 mends two faults of the resets and signs off the static drop at
the worst offset of the chip's bump array, with new layouts of both grades
(``runs/release_15.rst``).

- A register-port reset of one or two ``cfg_clk`` cycles no longer lets the
  abandoned access be performed after the reset or answered to the next
  request. Only the ``cfg_clk`` half synchronises ``cfg_rst_n``, the core
  half takes its reset from that half's second flop, and an access whose
  request fell before it was done is finished unanswered. The port takes a
  request from the third rising edge of ``cfg_clk`` after ``cfg_rst_n``
  rises (``make sim-port-release``).
- ``tap_trst_n`` clears the TAP's flops asynchronously, so a TAP reset stops
  a BIST run and returns the TAP to Test-Logic-Reset with ``tap_tck``
  stopped, also at power-up.
- The drop is swept over every offset of the bump array (``make
  drop-offsets``), and the sign-off feed points are those of the worst
  offset, a VDD bump at (45, 45) um, for both grades (``make drop-check``).
  The M8 and M9 straps are 1.5 um wide in place of 1 um, since with 1 um
  straps the worst offset read 2.56% at 1 GHz against 2.4%. The integration
  guide no longer ties the copies' positions to the bump lattice.
- The byte-swap ECO is made on each new base with edit lists that
  ``eco/make_edits.py`` wrote again, 77 edits in each grade.

The recording run built route-17, eco-5, route-1g-16 and eco-1g-5 at commit
bd03cb0, with 1 um straps and the old feed points, and wrote
``runs/signoff.csv``; all four gave SIGNOFF PASS. Four release runs came
before the one that signed the release off, and the run record Release 1.5
gives each of them. The runs
of af609ad and f53c2b4 stopped at the 900 MHz grade's port clock check, its
tree first two levels too deep and then its mean arrival 6.0 ps late at SS;
the grade now builds its tree from leaf clusters of 32 sinks and takes its
clock root offsets from its own tree. The run of 9b4b29d failed the 900 MHz
ECO's setup by 14.4 ps, and the edit list now gives lane 0 the faster opcode
test and builds lane 1's swap select beside its registers. The run of
37e364c passed the sign-off command in all four configurations, but the
1 GHz ECO's worst port kept 4.6 ps of hold at FF against the port clock
check's 5 ps, and the 1 GHz grade's hold repair now keeps 7 ps before
routing.

The release run of 0de3976 built route-24, route-1g-23, eco-10 and eco-1g-9
from a clean clone in 90 min. All four gave SIGNOFF PASS with the release
bars, every own check passed, and ``make views`` wrote the hand-off views of
both grades.

Release 1.4
-----------

Release 1.4 changes no layout. It adds the test cases that wrap the map
request ring and the other pointers that a case can reach, and it writes
every GDS without time stamps, so that a rebuild gives the same checksums.

- The cases ``random3`` and ``random4`` make back-to-back map calls on every
  thread, so that the ring behind the head register fills and both of its
  pointers wrap 262 to 384 times a run. ``random5`` takes branch targets and
  a call return across bundle 511, and ``random6`` takes addresses past
  2^64. ``make sim-ring`` runs them with a monitor of the ring, at three,
  four and five threads, on the routed netlists of both grades' bases and
  ECOs, and with three planted wrap faults that every bench run passes and
  the ring cases fail. ``make sim-wraps`` counts, in every run, each register
  that wraps or saturates (``doc/verification.rst``, Map request ring and
  Wrap and saturation census).
- The locked bench has twelve runs, the most that the sign-off command
  takes, and its random run reads ``random1`` and ``random2`` alone, so the
  bases' sign-off bench holds none of the new cases. The byte-swap ECO's
  patched bench compares ``random3``, ``random5`` and ``random6`` in its
  random run, with a cycle limit of 69,500 cycles in place of 49,500. Every
  configuration plants the early tail wrap as a fault: for the bases
  ``make sim-ring`` must fail on it, and for the ECOs the sign-off bench's
  random run.
- ``make gds`` writes the flow's merged GDS again without time stamps
  (``scripts/gds_repeatable.py``), for each base, each ECO and the views,
  and the layout folders keep the merge as ``jhansi_ppe_merged.gds``.

The recording run took the release 1.3 databases route-14, eco-3,
route-1g-13 and eco-1g-3 at commit 7fd9b02, wrote their GDS again and ran the
ECOs' bench, coverage, gate simulation, mutants and faults with ``--record``.
It left ``runs/signoff.csv`` as it was. The release run built route-15,
eco-4, route-1g-14 and eco-1g-4 from a clean clone of 7fd9b02 in one
invocation of 103 minutes, beside the recording run for its first 45
minutes, since it reads nothing that the recording run writes
(``runs/release_14.rst``). All four gave
SIGNOFF PASS with the release bars, their routed DEFs equal release 1.3's,
and their GDS files equal the recording run's byte for byte. The commits
after 7fd9b02 change only documents and run records, and the release
commit of 1.4 is the one that adds ``runs/release_14.rst``.

Release 1.3
-----------

Release 1.3 makes the block ready for a change in metal alone and makes the
first one. Each grade's base carries 32 spare-cell groups, placed and fixed
before global placement (``runs/spare_cells.rst``). The byte swap of version
4 of the eBPF instruction set (opcode 0xd7 with ``imm`` 16, 32 or 64, giving
the result of 0xdc) is built from those cells as an ECO on each base's
routed database (``runs/eco_bswap.rst``).

- The spare stage (``flow/spares.tcl``) lays 32 groups on a staggered
  lattice. Each group holds 2 NAND2, 2 NOR2, 2 INV, an AOI21, an OAI21, an
  AO22, an XOR2, a BUF and a flop, with a tie-low and a tie-high cell. The
  448 cells take 44.32 um2, and every cell lies within 15.8 um of a group's
  outline. The spare flops are sinks of the core clock below the core gate
  and stay outside the scan chains, and the own checks count them as they
  are (DR-30 to DR-32).
- The clock root tries 24 choices in place of 9, in steps of 1 to 6 ps
  (DR-28). The 900 MHz tree lands 3.4, 2.1 and 1.0 ps late at SS, TT and FF,
  where release 1.2's landed 4.2 to 4.3 ps late.
- The power recovery tries every kind of move at each margin from 10 to
  15 ps. Where the try that it keeps has fewer kinds of moves, it swaps
  cells from super-low to low Vt and from low to regular Vt by slack, and
  keeps 50 ps on every path through a swapped cell, so that a later fix in
  metal still finds slack on the registers that it taps. The 1 GHz base had
  missed its power targets at 10.25 mW by the sign-off command and 12.91 mW
  by the own report (route-1g-7). It now reads 9.79 and 12.34 mW against
  9.93 and 12.50 mW (route-1g-12). The 900 MHz base keeps its first try and
  did not change.
- The ECO leaves ``rtl/``, ``tb/``, ``tests/``, the model, the design
  descriptions and the flow as the bases have them. Its patches in ``eco/``
  change a copy (``make eco-src``): two lines of the decoder, the
  specification, the model and its tests, the case generator and the
  testbench, which compares a new ``bswap`` case in its ``resets`` run. Each
  grade's edit list (77 edits on 13 spare cells at 900 MHz, 85 on 15 at
  1 GHz) comes from ``eco/make_edits.py`` on the base's routed DEF, and
  ``flow/eco_bswap.tcl`` makes the edits and routes the touched nets again.
  The sign-off configurations ``signoff/jhansi_ppe_bswap.toml`` and
  ``signoff/jhansi_ppe_1ghz_bswap.toml`` hold the fixed layouts to their
  bases' base layers, clock tree, pins, pin order and outline, and prove the
  function against the patched RTL and its synthesized netlist (DR-33,
  DR-34).
- ``make signoff`` builds and signs off each grade's base and then its ECO,
  with every own check, ``make port-clock`` and ``make port-paths`` of each.
  ``make views`` writes the views of both the base and the ECO, and the
  chip's GDS is the ECO's (``build/eco/views``).

The recording run, one ``make -j2 signoff SIGNOFF_ARGS=--record`` from a
clean clone of bd9ea77 with an empty home folder, built route-13, eco-2,
route-1g-12 and eco-1g-2 and recorded ``runs/signoff.csv``
(``runs/record_13.rst``). Route-13 and eco-2 have the same routed DEFs as
route-12 and eco-1, which first signed off the 900 MHz grade of release
1.3. The release run then built route-14, eco-3, route-1g-13 and eco-1g-3
from a clean clone of 8ca9c22, which has the same sources, in one
invocation of 129 minutes, and ``make views`` followed
(``runs/release_13.rst``). All four gave SIGNOFF PASS with the release bars,
each held to the record. The commits after 8ca9c22 change only documents and
run records.

Closed in this release: DR-28's finer root option, DR-30 to DR-34, the
1 GHz base's power targets and the release run. The items that stay open
are listed in the README, each with the document that explains it.

Release 1.2
-----------

Release 1.2 lowers the standard-cell power of a full bundle in every cycle
in both grades, since each of the chip's 32 copies runs at full load while
its packet queue is busy. Nothing that the specification counts or that an
integrator sees changed: the function and every counted cycle, the ten
macros, the outline, the pins, the port budgets and the published clock
arrival. The split of release 1.1's power by unit, the causes, every run
and its figures are in ``runs/power_recovery.rst``.

- An RTL change after freeze (commit 6a9bb6a), called for by that split,
  gives each thread's register file the write data only when it writes,
  and gives the multiply/divide unit zero operands unless a bundle offers
  it an operation. The register files' write data had cost about 2 mW by
  toggling the write selects of all forty registers. Equivalence passes in
  both grades, and the sign-off's mutant draw leaves the same five
  survivors as before.
- Synthesis runs at high effort, which saved 1.1% of area at 1 GHz and
  keeps the placed utilization in its band with the new gates.
- A power recovery stage on the routed database (``flow/recover.tcl``)
  sizes cells down and swaps them to regular Vt on paths with setup slack,
  to a margin of 10 ps or more at SS on the flow's extraction, before the
  ECO stage repairs hold. Regular-Vt cells and the kit's weak (xp) cells,
  which the earlier stages bar, are allowed there. Two thirds of the
  900 MHz grade's cells became regular Vt, and the sign-off's timing,
  electrical, DRC and LVS checks pass on them.
- The build fault of release 1.1 is fixed. Each grade's settings are its
  own in every sub-make, the build fails when synthesis or the routed
  constraints name another period than the grade's, and each stage is
  built again when its make settings change. ``make signoff`` also runs the
  port clock check and the port paths, and ``make -j2 signoff`` runs both
  grades side by side. The three array reads that synthesis flags carry
  index assertions (``runs/array_reads.rst``).

By the sign-off command, the standard cells at full load fell from 10.22 to
8.51 mW at 900 MHz (target 9.19) and from 11.04 to 9.66 mW at 1 GHz (target
9.93), from release 1.1's runs route-8 and route-1g-2 to route-10 and
route-1g-4. By the project's own report they fell from 12.64 to 10.52 mW (target
11.38) and from 13.89 to 12.17 mW (target 12.50). Setup at SS was +28.3 and
+31.1 ps, hold at FF +4.7 and +5.7 ps, and the mean clock arrival lay within
4.3 ps of the published figures in both grades (``make port-clock``). The
worst port read +56.3 and +28.9 ps of setup and +5.7 and +11.7 ps of hold. The
power reports of route-10 and route-1g-4 are in ``runs/power_reports.rst``
and ``runs/power_reports_1ghz.rst``.

The release run, route-11 and route-1g-5, was ``make -j2 signoff
SIGNOFF_ARGS=--release`` in a clean clone of 1dd87ef with an empty home
folder, run to its end in one invocation in 131 minutes, then ``make views``
for each grade (``runs/release_12.rst``). It gave SIGNOFF PASS with the
release bars for both configurations, with the lock compared and the record
held, and every own check, the port clock check and the port paths passed.
The run's checks step started each grade's sign-off command a second time,
which also passed, and commit 1b2ed57 removes that prerequisite. The commits
after 1dd87ef change only that prerequisite, documents and run records.

Closed in this release: DR-26 to DR-29 and the fault of release 1.1's
``make signoff``. Left open: the five surviving mutants, DR-21's rule on the
resets and the 900 MHz grade's mean arrival 4.2 to 4.3 ps late, inside the
5 ps but with no finer root option (closed in release 1.3).

Release 1.1
-----------

Release 1.1 adds the 1 GHz grade. It has the same RTL, top module, ten
macros, outline, pins, bump lattice, port budgets in ns, modes and clock
names as the 900 MHz block, with the core clock at 1.0 ns (setup
uncertainty 30 ps) and peak issue at 3.0 instructions per ns. Its
configuration is ``signoff/jhansi_ppe_1ghz.toml``, whose frozen table holds
its ports, pins, pin order and outline to the 900 MHz grade's routed
layout, so that the sign-off itself proves the drop-in. Both grades read one
set of constraints, which take the core clock's period from
``CLK_PERIOD_PS``, and build with one flow.

Closed in this release:

- DR-22, the map interface's port paths at 1 GHz, by the RTL changes of
  commits d089e5c and 4eca627. Every port is listed with its slack in
  ``runs/port_endpoints_*.txt``.
- DR-23. Both grades' mean clock arrival lies within 2.2 ps of release
  1.0's published figures, and every port path keeps 5.4 ps or more, by the
  core gate cell and root pad that the clock-tree step chooses per tree.
- DR-24. The 1 GHz grade closed without the useful skew, SLVT region or RTL
  depth changes that the plan held in reserve. Synthesis at the grade's
  period sized the bypass loop, the divider's step and the fetch paths.
- DR-25. The drop check of the 1 GHz grade uses 3.33 and 2.22 mW a macro,
  and so do its power reports.
- The 900 MHz grade is signed off again on the changed RTL, with every
  target of release 1.0 met.

The figures come from route-8 and route-1g-2, whose sign-off recorded
``runs/signoff.csv``. The release run, route-9 and route-1g-3, was ``make
signoff SIGNOFF_ARGS=--release`` in a clean clone of 039f209. It gave
SIGNOFF PASS with the release bars for both configurations, with the lock
compared and the record held, and every own check passed. To end within the
working session, the run's last steps went side by side in the same clone,
and the run took 124 minutes (``runs/release_11.rst`` gives the order and
the times). The commits after 039f209 change only documents, run records,
the worst-paths script, the port clock record target and the pictures.

At this release, ``make signoff`` and ``make`` with no grade built the 1 GHz
grade at 1111 ps, because the 900 MHz grade's exported period reached the
1 GHz sub-make. The release run did not take that path for the 1 GHz grade.
Its figures stand on route-1g-2 and route-1g-3, which were built with
``GRADE=1ghz`` on the command line. Release 1.2 fixes the fault.

The 1 GHz grade's hand-off views come from ``make GRADE=1ghz views`` in
``build/1ghz/views``. Its LEF equals the 900 MHz grade's byte for byte, and
every other view differs. The runs are recorded in ``runs/grade_1ghz.rst``,
``runs/grades_signoff.rst`` and ``runs/power_reports_1ghz.rst``.

Left open: the five surviving mutants, DR-21's rule on the resets, hold at
FF of +3.3 and +3.6 ps, port hold at FF just above the 5 ps of the drop-in
rule, and the clock root's estimate offsets, which came from one tree.

Release 1.0
-----------

Release 1.0 is the 900 MHz block. Its figures come from run route-7, a
clean clone of commit f00b1f3 built and signed off by ``make signoff
SIGNOFF_ARGS=--release`` in 69.5 minutes and followed by ``make views``
(``runs/release_signoff.rst``). Its routed DEF equals route-6's, the whole
sign-off with ``--record`` (``runs/closure_signoff.rst``). The commits after
f00b1f3 change only documents, run records and the probe-fault script, none
of which the build or the sign-off reads.

It closes the review findings DR-18 to DR-20, handles DR-21 by a rule on the
resets, gives each surviving mutant of the frozen RTL a test, times every
flop in the layout's own timer and cuts the hold buffers of the clock-tree
step from 3,169 to 638 (``runs/hold_buffers.rst``).

RTL changes after freeze
------------------------

The RTL was frozen at commit f8b26cf, which queued ingress words ahead of
the packet window. The outline at freeze is given in the specification's
Floorplan section and is a goal of the locked limits. Three RTL changes
came after the freeze, each for a finding of the review of the
specification's changes, and commit 4ccdcc2 names them:

- DR-18. Ingress takes a first word whenever its queue has room and claims
  a thread at the queue head, and the ready outputs come from registers.
- DR-19. The register port's core half is reset by the register-port reset
  alone, so an access is performed exactly once across a core reset.
- DR-20. Egress serves ended threads in the order in which their programs
  ended.

Two more came for the 1 GHz grade's port budgets, each naming the report
that called for it:

- DR-22, commit d089e5c. ``map_req_data`` comes from a head register,
  ``map_req_ready`` only selects the next state of the map queue, and the
  response gates open on ``map_rsp_ready``. The 1 GHz placement report of
  run place-1g-1 called for it, and so did the estimate from release 1.0's
  sign-off report less 107.7 ps (``runs/grade_1ghz.rst``).
- Commit 4eca627. The head register counts as one of the queue's four
  entries, with the other three in a ring. The utilization check had read
  56.10% on the 900 MHz placement of d089e5c.

One more came for release 1.2's power recovery:

- Commit 6a9bb6a. Each thread's register file ANDs the write data with its
  own write enables, and the multiply/divide unit's operands are zero unless
  a bundle offers it an operation. The power split by unit of release 1.1's
  routed databases called for it (``runs/power_recovery.rst``).

Two more came in release 1.5, each for a failing test of the locked bench
(design review DR-35 and DR-36):

- Commits 30e0926 and 8936427. The register port's core half takes its
  reset from the ``cfg_clk`` half's, and an abandoned access is not
  answered.
- Commit 30e0926. The TAP's flops are cleared asynchronously by
  ``tap_trst_n``.

No cycle that the specification counts changed, and one RTL serves both
grades. It fitted the frozen outline at 55.65% and 55.73% placed
utilization in release 1.2, and at 55.67% and 55.72% without the spare
cells in release 1.3's bases. A later RTL change needs a reason from a
report, a review finding or a failing test.
