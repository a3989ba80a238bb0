Jhansi-PPE core specification
=============================

Jhansi-PPE is one packet-processing core of a 400G SmartNIC. It runs compiled
XDP programs as three-slot bundles on four packet-context threads, at 900 MHz in
ASAP7, and is built and signed off as one flat block named ``jhansi_ppe``. The
SmartNIC carries 32 copies of it. A 1 GHz grade of the same RTL, macros,
outline and pins is built and signed off beside it as a drop-in (see Clocks
and power).

A packet arrives on the west edge and is written into the packet window of an
idle thread. The thread then runs the program from the entry bundle, may look
up maps through the shared map engine on the north edge, and ends with an exit.
Its verdict and the packet, as the program left it, leave on the east edge.
Software loads the program and the loop bounds through the register port on the
south edge. The ports and registers are listed in the Jhansi-PPE interface
specification.

Parameters
----------

=========== ======= ==========================================================
Name        Value   Meaning
=========== ======= ==========================================================
``THREADS`` 4       Packet-context threads, 3 to 5 accepted
=========== ======= ==========================================================

``THREADS`` sets the register files, the stacks and the packet windows. The
macro count is 4 + ``THREADS`` + 2 x ceil(``THREADS``/4), ten at four threads.
Peak issue does not depend on it.

The first full synthesis at the slow corner, with registers kept, gave these
counts:

=========== ======== ========= =========== ======
``THREADS`` Cells    Registers Area (um2)  Macros
=========== ======== ========= =========== ======
3           34,542   5,661     10,123      9
4           39,168   6,535     11,042      10
5           43,159   7,421     12,416      13
=========== ======== ========= =========== ======

Five threads would come nearest the planned 51,000 cells, but they give 13
macros against the ten of the requirements, and the power targets are stated
for one thread of four. ``THREADS`` is therefore 4. Scan, the clock tree, taps
and repair add to the synthesized count, and the placed count is given with
each layout run.

Instructions
------------

An instruction is a 64-bit eBPF instruction:

=========== ======== ===================================================
Bits        Field    Use
=========== ======== ===================================================
7:0         opcode   class in bits 2:0, operation or size and mode above
11:8        dst      destination register, or counter number
15:12       src      source register
31:16       off      signed branch offset in bundles, or memory offset
63:32       imm      signed immediate
=========== ======== ===================================================

The opcode 0x00 is a no-op in any slot. Every other opcode that the tables
below do not list is illegal.

ALU operations
~~~~~~~~~~~~~~

Class 0x07 (ALU64) works on 64 bits and class 0x04 (ALU32) on the low 32 bits,
with the result zero-extended to 64 bits. Bit 3 selects the second operand: 0
takes ``imm`` sign-extended to 64 bits, 1 takes register ``src``. Bits 7:4 give
the operation. ``off`` is not read.

==== ====== ======================================================
Code Name   Result in dst
==== ====== ======================================================
0x0  ADD    dst + operand
0x1  SUB    dst - operand
0x2  MUL    low 64 (or 32) bits of dst x operand; long operation
0x3  DIV    dst / operand, unsigned; 0 when the operand is 0; long operation
0x4  OR     dst | operand
0x5  AND    dst & operand
0x6  LSH    dst << (operand mod 64, or mod 32 in ALU32)
0x7  RSH    logical right shift, same amount
0x8  NEG    -dst; bit 3 and the operand are not read, so 0x8c and
            0x8f run as 0x84 and 0x87
0x9  MOD    dst mod operand, unsigned; dst when the operand is 0; long operation
0xa  XOR    dst ^ operand
0xb  MOV    operand
0xc  ARSH   arithmetic right shift, same amount
0xd  END    byte order, see below
==== ====== ======================================================

END is legal only in class 0x04. Opcode 0xd4 (to little-endian) keeps the low
``imm`` bits and clears the rest. Opcode 0xdc (to big-endian) reverses the
bytes of the low ``imm`` bits and clears the rest. ``imm`` must be 16, 32 or
64, else the instruction is illegal.

Slot 2 operations
~~~~~~~~~~~~~~~~~

======= ============ ==========================================================
Opcode  Name         Action
======= ============ ==========================================================
0x61    LDXW         dst = zero-extended 4 bytes at src + off
0x69    LDXH         dst = zero-extended 2 bytes at src + off
0x71    LDXB         dst = zero-extended byte at src + off
0x79    LDXDW        dst = 8 bytes at src + off
0x81    LDSXW        dst = sign-extended 4 bytes at src + off
0x89    LDSXH        dst = sign-extended 2 bytes at src + off
0x91    LDSXB        dst = sign-extended byte at src + off
0x62    STW          4 bytes at dst + off = imm
0x6a    STH          2 bytes at dst + off = imm
0x72    STB          byte at dst + off = imm
0x7a    STDW         8 bytes at dst + off = sign-extended imm
0x63    STXW         4 bytes at dst + off = src
0x6b    STXH         2 bytes at dst + off = src
0x73    STXB         byte at dst + off = src
0x7b    STXDW        8 bytes at dst + off = src
0x05    JA           jump
0x?5    Jcc          class 0x05 compares 64 bits, class 0x06 the low 32 bits
0x85    CALL         map call with function ``imm[7:0]``; long operation
0x95    EXIT         end the program with the verdict in R0
0xe5    LOOP         loop branch on counter ``dst[1:0]``
0xf5    LOOPSET      counter ``dst[1:0]`` = loop-bound entry ``imm[3:0]``
======= ============ ==========================================================

The conditional jumps take their second operand as the ALU operations do (bit
3). Their operation codes in bits 7:4 are JEQ 0x1, JGT 0x2, JGE 0x3, JSET 0x4
(``dst & operand`` not zero), JNE 0x5, JSGT 0x6, JSGE 0x7, JLT 0xa, JLE 0xb,
JSLT 0xc and JSLE 0xd, unsigned unless named signed. In class 0x06 both
operands are cut to 32 bits before the compare, and JA, CALL, EXIT, LOOP and
LOOPSET are illegal.

A taken jump goes to bundle PC + 1 + ``off``, modulo 512. A fall-through goes to
PC + 1, modulo 512.

LOOP is the back edge of a verifier-bounded loop. If its counter is zero, the
program ends with the aborted verdict. Otherwise the counter is decreased by
one and the jump is taken. LOOPSET loads a counter from the loop-bound table.
A compiler places a LOOPSET ahead of every loop, so that it runs at each entry
into the loop and a nested inner loop gets its full bound on every pass of the
outer one. All four counters of a thread are zero when its program starts.

Bundles
-------

A bundle is three instructions, 192 bits, with slot 0 in bits 63:0, slot 1 in
bits 127:64 and slot 2 in bits 191:128. Slots 0 and 1 take no-ops and ALU
operations. Slot 2 takes no-ops and the slot 2 operations.

MUL, DIV, MOD and CALL are long operations. A bundle is illegal when:

- it holds two long operations;
- it holds a long operation beside EXIT or LOOP;
- another slot writes the destination of its long operation (R0 for CALL);
- an instruction is illegal, or sits in a slot that does not take it;
- an instruction writes R10, or names a register above R10 in a field that
  it uses.

An illegal bundle ends the program with the aborted verdict, and no slot of it
takes effect.

Within one bundle every slot reads the registers as they were before the
bundle. When two slots of one bundle write the same register, the
higher-numbered slot wins.

Registers and memory
--------------------

Each thread has eleven 64-bit registers, R0 to R10. R10 is the read-only frame
pointer and always reads 0x1200, so it is a constant and holds no flip-flops.
When a program starts, R1 holds the packet length in bytes. R0 and R2 to R9
hold no promised value, so a program must write them before it reads them, as
the eBPF verifier requires.

Loads and stores address a 64-bit byte address, ``src + off`` or ``dst + off``,
with ``off`` sign-extended:

=========================== ================ ===================================
Address                     Space            Rule
=========================== ================ ===================================
0x0000 to 0x01FF            packet window    any alignment; the whole access
                                             must lie in the window
0x1000 to 0x11FF            stack            natural alignment
anything else               none             aborted verdict
=========================== ================ ===================================

An access is classed by its first byte, wherever it ends. A misaligned access
that starts in the stack ends the program with cause 2, and one that starts
outside the window and the stack with cause 3.

Each thread has its own 512-byte packet window and 512-byte stack. A program
may read and write any byte of its window, also past the packet's end. Window
bytes past the packet's end and stack bytes that the program has not written
hold no promised value. The packet that leaves is the window's first
``length`` bytes after the program.

Memory is little-endian. A store writes only its own bytes. A load that
follows a store of the same thread sees the store.

Verdicts
--------

EXIT ends the program. Its verdict is R0 when R0 is 0 to 4, else aborted:

===== ============= ========================================
Code  Verdict       Egress
===== ============= ========================================
0     ABORTED       descriptor only
1     DROP          descriptor only
2     PASS          descriptor and packet
3     TX            descriptor and packet
4     REDIRECT      descriptor and packet
===== ============= ========================================

A program also ends with the aborted verdict for these causes, which the
descriptor reports. An illegal bundle takes no effect in any slot. A bundle
that ends its program by causes 2 to 5 makes no memory access and changes no
loop counter, but its ALU slots write their registers, which hold no promised
value for the next program.

===== ============================================================
Cause Meaning
===== ============================================================
0     none: EXIT
1     illegal bundle
2     misaligned stack access
3     address outside the window and the stack
4     LOOP taken at a zero count
5     EXIT with R0 above 4
===== ============================================================

Maps
----

CALL sends a request to the map engine and parks the thread. The request
carries R1, R2 and the function number, and the thread's tag. The response is
written to R0 and wakes the thread. R1 to R9 keep their values.

The tag is five bits: the epoch in bits 4:3 and the thread in bits 2:0. The
epoch is cleared at power-up, while the core reset and the register-port reset
are both asserted. It advances by one, modulo 4, at every release of the core
reset, so it reads 1 after the power-up reset. A register-port reset alone leaves it unchanged, so that a thread parked
on a lookup is answered across it. A response whose tag names no thread of the
current epoch that is parked on a map call is accepted, dropped and counted in
``MAP_DROPPED``. Responses may return in any order.

A cleared epoch can repeat the tag of a request that was sent before the
resets, and the core cannot tell power-up from two resets that overlap in
operation. The two resets must therefore overlap only at power-up, or while the
map engine holds no request of this core and will return no response to it. In
operation, reset one domain at a time. A response must also return before the
core reset has been released three more times, since the epoch then wraps.

Threads
-------

Each thread is in one of these states:

========= ===== ===============================================================
State     Code  Meaning
========= ===== ===============================================================
idle      0     no packet; takes the next packet if enabled
loading   1     its window is being written by ingress
ready     2     running, may issue
parked    3     waiting on a map response or the multiply/divide unit
draining  4     ended; its descriptor and packet are leaving on egress
========= ===== ===============================================================

A packet goes to the lowest-numbered thread that is idle and enabled in
``THREAD_EN`` when its first word reaches the head of the ingress queue. The
word waits there until such a thread exists. At the packet's last word the
thread becomes ready at
``ENTRY_PC``, with R1 set to the length and its loop counters at zero. After
EXIT or an abort it drains, and it is idle again once its last egress word is
accepted. Draining threads leave egress in the order in which their programs
ended. Clearing a thread's enable bit stops it from taking a new packet; a
program that is running completes. A thread parked on a map call stays parked
until the response comes.

Pipeline
--------

========= ======================================================================
Stage     Work
========= ======================================================================
T         The scheduler picks the ready thread that issued least recently and
          sends its PC and the chip enable to the bundle store bank.
F         The bundle arrives; a predecode of all three slots finds branches,
          map calls, EXIT and long operations.
D         Six operands are read from the thread's register file, with the W
          write data forwarded; hazards against loads and long operations are
          checked; illegal bundles are found.
E         Both ALU lanes execute with bypass from the E results of both lanes;
          slot 2 computes its address, resolves its branch, updates its loop
          counter or sends its map request.
M         Loads and stores access the stack or the packet window.
W         Loaded data is aligned and extended; the three write ports are
          written and forwarded into D.
========= ======================================================================

The bypass loop is one cycle. Each E result register feeds all six operand
muxes, slot 2's included, so the thread's next bundle can use the result as an
ALU operand, a branch operand, an address, store data or a map argument. The
lane results in M and the W write data are forwarded into D, matched on thread
and register, so a bundle two or more behind its producer reads no stale
register.

Hazards:

- Load-to-use is three cycles. A bundle in D that reads a register awaiting a
  load is held in D, with T and F stalled, until the load's W data is
  forwarded.
- A per-thread scoreboard marks the destinations of map calls and
  multiply/divide. A bundle in D that reads or writes a marked register is
  squashed and replayed, and its thread is not ready until the mark clears.
- A thread is not ready while one of its bundles with a branch, LOOP, map
  call or EXIT is in D or E, as the predecode shows. The one bundle that it
  issued while that bundle was in F is squashed when the branch is taken, or
  for LOOP, a map call or EXIT. A lone thread that branches in every bundle
  therefore fetches two bundles in four cycles and issues one.
- A multiply or divide that meets a busy multiply/divide unit is squashed and
  replayed when the unit is free.
- A thread issues back to back only when no other thread is ready.

The multiply/divide unit takes 4 cycles for a multiply and at most 34 for a
divide, counted from the cycle after the operation's E stage. It writes its
result through the third write port, which clears the scoreboard mark and
wakes its thread. A bundle of the same thread that uses the result therefore
executes at the earliest 10 cycles after a multiply's E stage and 40 cycles
after a 64-bit divide's. The third write port gives loads priority, then the
multiply/divide unit, then map responses.

With four threads ready in turn, no squash or hold costs an issue cycle, so
peak issue is one full bundle a cycle: 3 / 1.111 ns = 2.7 instructions/ns, and
3 / 1.0 ns = 3.0 instructions/ns in the 1 GHz grade.

Reset and clock domains
-----------------------

=========== ============ =============== =========================================
Domain      Clock        Reset           What a reset of this domain alone does
=========== ============ =============== =========================================
core        ``clk``      ``rst_n``       Stops all threads and empties the
                                         pipeline, ingress, egress and the map
                                         interface. Clears the registers of the
                                         register map but ``BUNDLE_DATA``. Keeps
                                         the bundle store, and completes a bundle
                                         write that was acknowledged. A BIST run
                                         in progress starts again from its
                                         beginning.
register    ``cfg_clk``  ``cfg_rst_n``   Abandons an access in progress, in both
port                                     halves of the register port. The core
                                         runs on and the epoch is kept.
test        ``tap_tck``  ``tap_trst_n``  Puts the TAP in Test-Logic-Reset and
access                                   stops a BIST run, at once and also with
                                         ``tap_tck`` stopped.
=========== ============ =============== =========================================

The core and register-port reset inputs are asynchronous and are synchronised
into their domains, where logic resets synchronously, because no ASAP7 scan
flop has an asynchronous reset. The test reset clears the TAP's flops
asynchronously, as IEEE 1149.1 has TRST* do, and must be released with
``tap_tms`` high. The TAP is outside the scan chains. No port accepts a
transfer while the logic behind it is in reset. A core reset pulse shorter
than a ``clk`` period may be missed, and the core then resets in full or not at
all. A register-port reset pulse shorter than a ``cfg_clk`` period may be
missed likewise, and then neither half of the register port resets. After a core reset, ingress drops words until
the next ``pkt_first``, and egress starts its next packet with ``egr_first``.

The register port's crossing has a half in each clock domain, and both halves
are reset by the register-port reset alone. Only the ``cfg_clk`` half
synchronises ``cfg_rst_n``. The core half takes its reset from the ``cfg_clk``
half's through a second synchroniser, so it enters reset after that half and
leaves it two or three ``clk`` cycles after it, when the abandoned request is
already low. The ``cfg_clk`` half answers no access whose ``cfg_req`` fell
before the access was done. A core reset does not clear the
core half. It holds off an access that has crossed and has not been performed,
which is then performed once the core has left reset. An access that was
performed before the core reset began is answered and is never performed
again. Every access is therefore performed exactly once, or not at all when a
register-port reset abandons it.

No output depends on an input within the same cycle, in any mode. The ready
outputs are computed from registers, and the reset that they follow is taken
from the reset synchroniser's register, also where ``test_mode`` bypasses it
for the logic.

Clock gating
------------

Every flip-flop and macro clock pin of the ``clk`` domain sits behind exactly
two gates of the same cell, so that gated and running branches have the same
depth. The root level has three gates:

================ ==============================================================
Root gate        Enable
================ ==============================================================
core gate        a thread ready, a pipeline stage valid, a load outstanding,
                 the multiply/divide unit busy, a word offered or taken on
                 any port, a register-port access or a BIST run
twin gate        ``CORE_CTRL.ENABLE``, held one more cycle when it clears
port gate        always on; clocks the register-port crossing,
                 ``CORE_CTRL`` and the reset synchronisers
================ ==============================================================

The leaf level has a gate for each register's write enable, each pipeline
stage's valid, each thread's context and each macro. A thread's active bit is
part of every leaf enable of its register file and context, so an idle thread
takes its share of the clock away. Threads parked on map responses count as
idle for the core gate, and a divide in progress keeps it open. While the core
gate is closed, ``pkt_ready`` and ``map_rsp_ready`` are low. The twin gate's
flip-flops register ``pkt_valid`` and ``map_rsp_valid``, and the core gate opens
one cycle later, so no transfer is lost.

The port gate exists because a register-port write has to be able to set
``CORE_CTRL.ENABLE`` again after software has cleared it. Its enable is tied
high and the cell is kept, so its branch has the depth of the others. The leaf
gates of the reset synchronisers and the cycle counter are tied open in the
same way. Before the twin gate closes, its last cycle drives every ready
output low.

Each macro's leaf gate is open only in a cycle in which the macro is read or
written, in a BIST access or compare, in the cycle after its BIST select
changes, and while the gates are forced open after a core reset. A stack's
clock therefore has no edge while its thread and BIST are idle. The twin
clock's last edge comes exactly one cycle after the edge that clears
``CORE_CTRL.ENABLE``.

The synchronised core reset, held four cycles past its release, forces every
gate open, so that synchronous reset reaches the logic behind the gates from
power-up. ``scan_en`` opens every gate during shift.

Modes
-----

========= ============= =========== ===================================================
Mode      ``test_mode`` ``scan_en`` Clocks
========= ============= =========== ===================================================
func      0             0           ``clk`` 1.111 ns (1.0 ns), ``cfg_clk`` 5 ns, ``tap_tck`` 10 ns
shift     1             1           ``clk`` and ``cfg_clk`` 10 ns, ``tap_tck`` 10 ns
mbist     0             0           as func, with the memory wrappers' BIST select at 1
========= ============= =========== ===================================================

Scan uses 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, each in one clock
domain. The TAP, the synchroniser flip-flops and the reset synchronisers are
left out of the chains. ASAP7 scan flip-flops have only an inverted output, so
the chains invert. With ``test_mode`` at 1 the reset synchronisers are bypassed
and each domain's reset follows its reset input.

Memory BIST
-----------

A March C- test runs on all ten macros at once, at core speed, from the TAP. It
takes the macros through the BIST muxes in their wrappers, so it must run while
``CORE_CTRL.ENABLE`` is 0 and no packet is held. The bundle store must not be
written while a run is in progress, because every bundle write is then
acknowledged and dropped. Load it after the run ends (MBIST_STAT reads done)
or a TAP reset has stopped it. The TAP instructions and data registers are in
the interface specification. The fault-injection bit inverts bit 0 of one
write to macro 0, so that a run can show that the comparators detect a fault.

Memories
--------

============================ ===================== ===== =============== ===========
Use                          Macro                 Count Size (um)       Ports
============================ ===================== ===== =============== ===========
Bundle store, slots 0 and 1  fakeram_256x128       2     16.72 x 84.0    single
Bundle store, slot 2         fakeram_256x64        2     16.72 x 42.0    single
Stack, one per thread        fakeregfile_64x64     4     8.36 x 28.0     two-port, bit mask
Packet windows, even / odd   fakeregfile_128x64    2     8.36 x 33.6     two-port, bit mask
============================ ===================== ===== =============== ===========

Bank 0 of the bundle store holds bundles 0 to 255 and bank 1 bundles 256 to
511. A register-port write to a bank takes it for one cycle, and the scheduler
issues no bundle from that bank in that cycle.

One window macro holds the even 64-bit words of every thread's window and the
other the odd words, at macro address ``{thread, word[5:1]}``. An access of up
to 8 bytes at any byte offset then touches at most one word in each macro, in
one cycle. Loads and stores have priority at the windows. An ingress word
waits for the cycle in a two-entry queue ahead of the window, and egress
waits.

The kit's Verilog models of the two register-file macros have other ports, so
the project carries its own. Every macro view is typical-only
and has no power data, so timing through the macros takes a 10% derate, and
power figures that include them are estimates.

Floorplan
---------

The outline is near-square, with an aspect ratio of at most 1.2, sized for 54%
utilization of standard cells and macros over the core. The plan's first
estimate, 8,000 um2 of cells and 5,712 um2 of macros, gave a core of about
160 x 160 um. The outline was fixed at RTL freeze from the measured area: the
synthesized netlist's 6,458 um2 of cells, counted with their scan flops, and
5,712 um2 of macros need 22,537 um2 of core at 54%.

============== =================== ====================
Outline        Width x height (um) Area (um2)
============== =================== ====================
Die            154.22 x 154.71     23,860
Core           149.90 x 150.39     22,544
============== =================== ====================

The aspect ratio is 1.003, and the core sits 2.16 um inside the die on every
side. Taps, the clock tree, port buffers and repair raise the routed
utilization to 57.9%.

- The bundle-store banks stand as columns on the west and east edges, each a
  256x128 above a 256x64, with pins facing the centre. Fetch and decode sit
  between them and the register files.
- The stacks and packet windows stand in a row along the north edge, stacks in
  the middle and one window near each corner, with pin channels of at least
  8 um. The load/store unit sits under them.
- The register files and both ALU lanes fill the centre, with no macro inside,
  so the bypass paths stay short.
- The register port, TAP, BIST controller and scan ports sit on the south
  edge. ``clk`` enters at the centre of the south edge, and the root gates sit
  at the centre of the core.
- Signal pins on the west and east edges use M4 or M6, on the north and south
  edges M5 or M7.
- Spare cells for a later fix in metal alone stand in 32 groups on a lattice
  over the standard-cell area, outside the macros and their pin channels
  (see `Spare cells`_).

Spare cells
~~~~~~~~~~~

A logic fix that arrives after the base layers are made must be built from
cells already in them. Both grades therefore carry 32 spare groups, placed
and fixed before global placement, so that placement, the clock tree and
the fill form round them. Each group stands in two rows:

============== ===================================================================
Row            Cells
============== ===================================================================
Lower          TIELOx1, DFFHQNx1, BUFx2, XOR2xp5, 2 INVx1
Upper          TIEHIx1, 2 NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1, AO22x1
============== ===================================================================

The kit has no two-input mux, so an AO22 with one of the inverters as the
select stands in for one. Every logic input and the flop's D are tied to the
group's tie-low cell and every output is left open. The tie-high cell is
left free for a fix that needs a constant one. The spare flop is an ordinary
sink of ``clk`` below the core gate, so the tree balances it and a fix can use
it without adding a sink. It is outside the scan chains. The spare cells are
kept from sizing, recovery, hold repair and the scan chains. A group takes
1.385 um2, all 32 take 44.32 um2 (at most 45 um2), and the placed
utilization with them must stay within 54% +- 2 points.

The groups lie on a staggered lattice laid from the core centre. Each lattice
point takes the nearest place where a group fits clear of row ends, taps,
macros and pin channels. Of the pitches and offsets that give exactly 32
groups, the one with the shortest largest distance from the standard-cell
area to a group is kept. Every standard cell must lie within about 15 um of
a group's outline.

Clocks and power
----------------

================ =========== ================== =========================
Clock            Period      Setup uncertainty  Hold uncertainty
================ =========== ================== =========================
``clk``          1.111 ns    33.3 ps (3%)       8 ps
``clk``, 1 GHz   1.0 ns      30 ps (3%)         8 ps
``cfg_clk``      5 ns        150 ps             8 ps
``tap_tck``      10 ns       300 ps             8 ps
================ =========== ================== =========================

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.
Clock insertion delay must stay within 350 ps and skew within 80 ps. Signals
route on M1 to M7; M8 and M9 carry the chip's power straps. The bump array has
a 50 um pitch, VDD and VSS alternating, and may land on the block at any
offset. Static drop is held to 3% per rail at 1.25 times full-load power,
which is 2.4% at full-load power, at the worst offset, with every macro
active at 3 mW (single-port) or 2 mW (two-port), and at 3.33 mW and 2.22 mW
in the 1 GHz grade, the same energy per access.

The 1 GHz grade differs from the 900 MHz block only in the core clock's
period. Its ports, pins, outline, bump lattice, port budgets in ns, modes and
clock names are the same, and the mean clock arrival of its ``clk`` registers
stays within 5 ps of the 900 MHz block's published figures, with 5 ps of
setup and hold slack on every port path, so that either grade fits the same
slot. Scan shift stays at 100 MHz in both.
