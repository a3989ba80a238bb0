Byte-swap ECO
=============

Release 1.3 makes version 4's unconditional byte swap, opcode 0xd7 with
``imm`` 16, 32 or 64, a legal END with 0xdc's result, as a change in metal
alone on each grade's base (``runs/spare_cells.rst``). Runs eco-1 (900 MHz)
and eco-1g-1 (1 GHz) are the first fixed layouts, signed off as
``jhansi_ppe_bswap`` and ``jhansi_ppe_1ghz_bswap``. The recording run of
commit bd9ea77 (``runs/record_13.rst``) made them again as eco-2, on
route-13, with eco-1's routed DEF byte for byte, and eco-1g-2, on the
rebuilt 1 GHz base route-1g-12, with the same 85 edits.

The change
----------

``rtl/``, ``tb/``, ``tests/``, ``model/``, the design descriptions and the
flow stay as the bases have them, so ``make`` rebuilds the bases. The change
is a set of patches in ``eco/`` that ``make eco-src`` applies to a copy in
``build/eco/src``: the RTL, the specification, the model and its tests, the
case generator and the bench (see the test plan, section The byte-swap ECO's
bench). In the copy's decoder, two lines of each lane change:

.. code-block:: systemverilog

   assign end_ok = ((opcode == 8'hd4) | (opcode == 8'hdc) | (opcode == 8'hd7)) &
                   ((imm == 32'd16) | (imm == 32'd32) | (imm == 32'd64));
   assign lane_swap[s] = opcode[3] | (opcode == 8'hd7);

``end_ok`` feeds the lane's legality, and through it the bundle's legal
signal, the hazard hold, the scoreboard marks and the pass into E, so a
0xd7 after a load of its register is held like any other operation. The
swap select alone would give 0xd7 the 0xd4 result. ``make eco-synth``
synthesizes the copy with the base's script at the grade's period
(``files.synth`` of the ECO configurations), and ``make eco-equiv`` proves it
equal to the copy's RTL.

The edits
---------

``eco/make_edits.py`` writes each grade's edit list from the base's routed
DEF, and make checks it against the committed list (``eco/bswap_900mhz.edits``,
``eco/bswap_1ghz.edits``) before ``flow/eco_bswap.tcl`` makes the edits. Each
edit connects a pin to a net or disconnects it, with a one-line reason. The
script finds its points by their function, evaluating the kit's Liberty
over every input of their cones, against the registers that synthesis keeps
by name: the lane's opcode registers ``u_core.u_fetch.d_bundle[N]`` and the
swap select registers ``u_core.u_decode.e_lane_swap[s]``. It checks that the
patched netlist keeps those registers by the same names.

Synthesis builds the lane's END check as (opcode bits 2:0 are 4) AND (imm
bits 31:25 clear) in one gate, ANDed later with the low imm test. For each
lane the edits give that gate's opcode pin (bits 2:0 are 4) OR (bit 3
clear), which lets 0xd7 through with the same imm test while 0xdf and every
other opcode read as before (the sign-off's ``equiv`` and ``rtl`` checks prove
the whole change). The new opcode test is built next to the opcode
registers from their outputs, an OAI21 of a NAND in one lane and an AO22
with an inverter, about 50 ps slower, in the other; it takes the place of the
decoder's own test at that pin. Each grade names the lane that takes the
OAI21, and the lane whose swap select is built first in the nearest group, as
settings in ``eco/eco.mk``: lane 0 for both in the 1 GHz grade, and in the
900 MHz grade lane 0 for the OAI21, since its legality gate drives the
deeper cone, and lane 1 for the swap select. The swap select register's D pin takes bit 3
set or (bits 2:0 set and the decoder's own END test on bits 7:4), from two
NORs, an AOI21 and an inverter.

================================ ============================ ============================
Edit list                        900 MHz, release 1.3         1 GHz, release 1.3
                                 (eco-1, eco-2)               (eco-1g-1, eco-1g-2)
================================ ============================ ============================
Edits                            77                           85
Spare cells used                 13, of groups 11 and 6       15, of groups 6 and 10
Nets touched, of them new        27, 13 new                   30, 15 new
Groups left whole                30 of 32                     30 of 32
================================ ============================ ============================

The edit lists of release 1.5 (``eco/bswap_900mhz.edits`` and
``eco/bswap_1ghz.edits``) each hold 77 edits on 13 spare cells of groups 11
and 6, touch 27 nets, 13 of them new, and leave 30 of the 32 groups whole.
In the 900 MHz list lane 0 takes the OAI21 test and lane 1 the AO22, both in
group 11, and lane 1's swap select is built in group 11 and lane 0's in
group 6; in the 1 GHz list lane 0 takes the OAI21 test and its swap select
in group 11, and lane 1 the AO22 in group 11 and its swap select in group 6.
Run record Release 1.5 gives the runs that chose the 900 MHz list.

``flow/eco_bswap.tcl`` reads the base's final database, makes the edits,
removes the wires of every touched net and routes them again (incremental
global route and detailed route), and checks before and after routing that
every cell keeps its master, place and orientation. The fill and the tree
are the base's.

Timing in metal
---------------

The bases keep little setup slack on the decoder's paths: the power recovery
takes every path to its margin, and the 900 MHz base's opcode registers were
moved to regular Vt. Five designs of the edits were tried on route-12,
judged by the flow's own extraction at SS (which reads about 10 ps worse than
the sign-off):

=== ====================================================================== ====== =============
Try Edits                                                                  Count  Setup at SS
=== ====================================================================== ====== =============
1   0xd7 taken as 0xdc at the decoder's opcode inputs, from an 8-bit match 156    -261.7 ps
2   OR of bit 3 clear at the END gate (AO22), match from all eight bits    114    -85.9 ps
3   as 2, swap select from the END test, spares nearest each gate          68     -37.2 ps
4   NOR and inverter at the END gate, bit 3 from a spare inverter          70     -13.0 ps
5   new opcode test next to the registers, swap logic without bit taps     77     +10.3 ps
=== ====================================================================== ====== =============

Try 1 loaded the weak regular-Vt opcode registers with spare inputs 25 um
away (the QN of bit 64 went from 3.9 to 10.8 fF and 164 ps of slew) and put
five x1 gates and an XOR2xp5 on every decoder path. Tries 2 to 4 moved the
edit behind the decoder's END check and shortened the wires; the last miss
was two gates added after the decoder's own AND3. Try 5 builds the opcode
test from the registers' outputs in one gate fewer than the decoder's, so
the changed path is no longer the worst: the fixed layout reads the base's
+10.3 ps. On the 1 GHz base (route-1g-7) the same design reads +8.8 ps
against the base's +8.7 ps, and on the rebuilt base route-1g-12 +9.8 ps
against the base's +9.7 ps (eco-1g-2). On route-1g-9, a 1 GHz base whose
threshold swaps were held only to the worst slack, the same edits missed
setup at SS by 3.5 ps in the sign-off command's slack check (eco-1g-try-1):
the new opcode test's tap adds 4.5 fF to the x1 output of opcode register
``u_core.u_fetch.d_bundle[65]``, 11.6 um from the nearest group, which cost
that register's paths 38 ps on the flow's extraction. The power recovery
now keeps 50 ps on every path through a cell that it swaps
(``runs/spare_cells.rst``).

Results
-------

Both fixed layouts passed the whole sign-off command with ``--record``,
their frozen tables included, eco-1 and eco-1g-1 first and eco-2 and
eco-1g-2 again in the recording run of commit bd9ea77:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   SIGNOFF PASS jhansi_ppe_bswap: 30 passed; not applicable: antenna, levels, faults, record
   PASS  frozen       5 of 5 items passed
   SIGNOFF PASS jhansi_ppe_1ghz_bswap: 30 passed; not applicable: antenna, levels, faults, record

The table gives the 1 GHz grade's recording run. Eco-1g-1, on route-1g-7,
read setup +20.8 ps, hold +20.2 / +6.0 ps, 10.255 mW and 34 rerouted nets;
route-13 and eco-2 equal route-12 and eco-1.

================================== ==================== ==================== ==================== ====================
Figure                             route-12 (base)      eco-1                route-1g-12 (base)   eco-1g-2
================================== ==================== ==================== ==================== ====================
Cells added, removed, moved,       (start)              0, 0, 0, 0           (start)              0, 0, 0, 0
resized
Nets rerouted                      (start)              27                   (start)              32
Base layers, clock tree, pins,     (start)              0 changes each       (start)              0 changes each
pin order, outline
Equivalence with the patched       no                   6,873 of 6,873       no                   6,873 of 6,873
netlist (``equiv``)                                     registers
RTL proof (``rtl``)                (base RTL)           6,872 of 6,873       (base RTL)           6,872 of 6,873
                                                        registers, one on    registers, one on
                                                        20,000 random cycles 20,000 random cycles
Bench on the final netlist         base bench           patched bench, PASS  base bench           patched bench, PASS
Setup at SS                        +20.3 ps             +20.3 ps             +22.3 ps             +23.8 ps
Hold at SS / FF                    +23.2 / +5.8 ps      +23.2 / +5.8 ps      +27.7 / +7.1 ps      +27.7 / +7.1 ps
Standard cells, command            8.569 mW             8.574 mW             9.788 mW             9.793 mW
Static drop                        1.58%                1.58%                1.71%                1.71%
DRC                                0 (52,222 stock)     0 (52,234 stock)     0 (52,888 stock)     0 (52,892 stock)
================================== ==================== ==================== ==================== ====================

The ``rtl`` check proves every register but ``u_core.u_muldiv.partial_sum[63]``
in both the bases and the ECOs, which rests on 20,000 random cycles as
before. The ``equiv`` check compares the fixed layouts with the patched RTL's
synthesized netlists (``make eco-synth``, 42,882 and 42,864 cells), which
``make eco-equiv`` proves equal to the patched RTL.

The own checks on the fixed layouts (``make eco-checks``) all passed; the
table gives eco-1 and the 1 GHz grade's recording run eco-1g-2 (eco-1g-1
passed them all but the power, 12.91 mW against 12.50 mW, its base's miss):

====================================== ========================== ==========================
Own check on the fixed layout          eco-1 (900 MHz)            eco-1g-2 (1 GHz)
====================================== ========================== ==========================
Mean clock arrival, SS / TT / FF       274.8 / 202.1 / 162.4 ps   269.8 / 201.0 / 164.1 ps
Port paths, setup SS / hold FF         +29.7 / +7.6 ps            +21.7 / +13.5 ps
Insertion delay, SS / TT / FF          311.0 / 229.4 / 184.8 ps   305.2 / 225.8 / 187.9 ps
Skew, SS / TT / FF                     31.2 / 23.4 / 19.7 ps      24.9 / 18.1 / 21.0 ps
Standard cells at full load, own       10.61 mW                   12.35 mW
Idle, one thread / full load           1.98%, 30.4%               1.97%, 30.4%
Flops behind clock gates               96.43%                     96.43%
SRAM enables at idle                   no toggle                  no toggle
SLVT share                             3.34%                      5.00%
Scan chains, reset, memory BIST        16 of 16, 8 of 8, pass     16 of 16, 8 of 8, pass
Input-to-output paths                  none in any mode           none in any mode
====================================== ========================== ==========================

The spare check is left out on the fixed layouts, since it holds a base's
groups unused; the utilization check reads the base's placed DEF, which the
ECO leaves as it is. The port tables of both fixed layouts are
``runs/port_endpoints_900mhz_bswap_*.txt`` and
``runs/port_endpoints_1ghz_bswap_*.txt``, and their worst paths
``runs/worst_paths_13.rst``. The 900 MHz ECO, made again after its base was
rebuilt with the new ``flow/recover.tcl``, gave the same routed DEF byte for
byte (MD5 2eeda3d8dc558ed8422e9b390d732afb). ``make eco-views`` (part of
``make views``) wrote every hand-off view of both fixed layouts into
``build/eco/views`` and ``build/1ghz/eco/views``, read the timing models and
the abstract back, and its GDS equals the fixed layout's.

The whole 1 GHz ECO run's mutant check read the patched copy while ``make
eco-checks`` wrote the copy again, and at that time the copy's rule left the
base's cases in a new copy until the cases step ran (fixed in
``eco/eco.mk``: every step that reads the copy now waits for its cases).
In the recording run of commit bd9ea77, with that fix, the whole runs of
eco-2 and eco-1g-2 drew 26 of 30 and 19 of 20 caught, the same five
survivors.
That run reported 30 of 30 mutants caught, which does not stand. A separate
``signoff run --only coverage,mutants`` on the same configuration, on the
mended copy, gives 26 of 30 and 19 of 20 caught, the same five survivors as
the bases, and coverage of 99.1% of lines and 97.6% of branches. Of the run's
other checks, the gate simulation ended within seconds of the copy being
written again, and passed; on the base's cases, which hold 0xd7 illegal, its
steered run fails. The checks that ended later read no cases. The 900 MHz ECO's copy was also written again while its run
read it, by ``make eco-src``, which writes the cases too; its draw left 26
of 30 and 19 of 20, the same five survivors (listed in ``tb/pending``),
which ``make eco-mutants`` gave on its own as well.
