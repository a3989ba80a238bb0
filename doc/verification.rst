Jhansi-PPE verification
=======================

The core is checked against a reference model that is written from the core
specification alone. The model runs each packet's program bundle by bundle and
gives the verdict, the descriptor and the packet that must leave on egress. The
self-checking testbench drives the packets of a case into ``jhansi_ppe``,
answers its map requests and compares every egress packet with the model's.
The cases are written by the model's generator, so that a change of the
specification reaches the RTL and the expected results together.

Reference model
---------------

The model is the Python package ``model``. It is untimed at the level of the
instruction set. A bundle reads all its registers as they were before it, the
higher slot wins on a shared destination, an illegal bundle ends the program
with no slot taking effect, and a map call is answered at once with the map
engine's value. Each thread keeps its own registers, loop counters, packet
window and stack.

==================== =========================================================
Part                 Contents
==================== =========================================================
``model/isa.py``     Encoding, decoding, an assembler with labels and a
                     disassembler
``model/core.py``    Legality, execution of one bundle, thread contexts,
                     descriptors and egress words
``model/machine.py`` Packet-to-thread assignment and an issue estimate of one
                     bundle a cycle
==================== =========================================================

``Core(program, loop_bounds, entry_pc)`` holds the bundle store and the loop
table. ``Core.run_packet(thread, id, data)`` returns an ``Outcome`` with the
verdict, the abort cause and ``egress_words()``. ``Machine(core, thread_enable,
map_delay).run(packets)`` runs a whole case and returns the outcomes in the
order that the programs end, with a ``Schedule`` of estimated cycles.

The model runs in strict mode. A program that reads R0 or R2 to R9 before
writing them, a stack byte it has not stored, or a window byte past the packet
that it has not stored, stops the model with an error. These values are left
over from the thread's previous program, so the generator must avoid them to
keep every result independent of which thread took a packet.

The issue estimate follows the pipeline distances of the specification: a
thread issues again one cycle after a bundle, four cycles after a taken
branch, LOOP, map call or EXIT, and three cycles after a load whose result it
reads. Multiply takes 4 cycles and divide 34 in the shared unit, and a map
call parks its thread for the largest response delay of the case. The estimate
sets the order of the expected packets and the thread in each descriptor. It
also finds the longest window in which every enabled thread is ready, and the
issue cycles lost in it.

Run the unit tests and regenerate the cases from the repository root:

.. code-block:: sh

   python3 -m pytest -q tests/test_model.py
   python3 tests/gen_cases.py

The generator uses fixed seeds, so it writes identical files each time. It
prints each case's size, its verdicts and its estimated cycles. It fails when
a bundle meant to be legal is illegal or the reverse, when a run would exceed
50,000 cycles, when the full-load program could lose an issue cycle, or when
the two load-to-use programs do not differ by two cycles for each of their 14
loads.

For a build with fewer threads, you give the thread count and another
directory. The cases then leave out the threads that the build lacks, and
``full_load``, ``idle`` and ``illegal`` are not written, because they are laid
out for four threads:

.. code-block:: sh

   python3 tests/gen_cases.py --threads 3 --out build/sim_threads3/cases

Case files
----------

Each case is a directory ``tests/cases/NAME`` of five files read with
``$readmemh``. The first line of each is a comment naming the generator.

================ =============================================================
File             Lines
================ =============================================================
``program.hex``  512 bundles of 48 hex digits, bits 191:0, slot 2 in 191:128
``loops.hex``    16 loop bounds of 4 hex digits
``config.hex``   10 words of 8 hex digits, listed below
``packets.hex``  one ingress word each, 20 hex digits: bit 76 first, bit 75
                 last, bits 74:72 bytes, bits 71:64 identifier, bits 63:0 data
``expect.hex``   one egress word each, 18 hex digits: bit 68 first, bit 67
                 last, bits 66:64 bytes, bits 63:0 data
================ =============================================================

===== ==========================================================
Word  Meaning
===== ==========================================================
0     ``ENTRY_PC``
1     ``THREAD_EN``
2     ingress words
3     packets
4     expected egress words
5     shortest map response delay, cycles
6     longest map response delay, cycles
7     flags: bit 0 compare the descriptor's thread field, bit 1 never
      answer a map request, bit 2 steer the packets, bit 3 the
      counter totals are exact
8     ``PERF_BUNDLES`` total of the case
9     ``PERF_INSTRS`` total of the case
===== ==========================================================

You load only the non-zero bundles through the register port. The expected
words are grouped by packet. Match each egress packet to the expected packet
with the same identifier (descriptor bits 15:8), because packets may leave in
any order. Unless flag bit 0 is set, mask descriptor bits 34:32 before you
compare, since the thread that takes a packet depends on timing.

A steered case sends its packets to the enabled threads in turn, starting with
the lowest. Before each packet you write ``THREAD_EN`` with that thread's bit
alone, and you offer the next packet only when this one has been taken, so the
thread takes it as soon as it is idle. The model assigns packets the same way,
and the generator checks that every enabled thread of a steered case takes a
one-word packet and sees each identifier bit at 0 and at 1.

The counter totals are the bundles and the non-no-op instructions of every
program that the model runs. They are exact only when every program that ends
does so at an EXIT, because the specification does not say whether a bundle
that aborts counts as issued. After each case whose totals are exact, the
testbench adds them to the totals expected since the last core reset and
compares ``PERF_BUNDLES`` and ``PERF_INSTRS`` at the end of the run. In every
run it also checks that ``PERF_BUNDLES`` plus ``PERF_SQUASHES`` does not exceed
``PERF_CYCLES``, since at most one bundle issues in a cycle, and that
``PERF_INSTRS`` is at most three times ``PERF_BUNDLES``.

Every ingress word carries the packet's identifier, and ``pkt_bytes`` is 0 on
every word but the last. The bytes of a last ingress word past the packet's
length are zero, and no program stores to them. The specification does not
define what leaves in those bytes of the last egress word, so compare only the
first ``egr_bytes`` bytes of that word (all eight when it is 0). The model
writes zeros there.

The map engine answers each request after a delay drawn from the case's range,
in any order, with the request's tag and this value:

.. code-block:: text

   key      = request[63:0]
   map      = request[95:64]
   function = request[103:96]
   data     = ((key ^ {32'h0, map}) * 64'h9E3779B97F4A7C15 + {56'h0, function}) mod 2^64

Cases
-----

Sizes are as generated: bundles in the program, packets, ingress and expected
egress words, and the estimated length of the run.

================ ====== ======= ======= ======= ======= ========= =========
Case             Enable Bundles Packets Ingress Egress  Cycles    Delay
================ ====== ======= ======= ======= ======= ========= =========
``full_load``    0xF    18      4       44      48      14,000    --
``one_thread``   0x1    17      1       12      13      8,000     --
``idle``         0xF    4       4       32      0       --        never
``hazards``      0x7    344     6       322     328     4,400     1 to 60
``illegal``      0xF    181     43      85      44      1,400     1 to 8
``loops``        0xF    171     48      151     131     3,100     1 to 4
``random1``      0xF    144     20      231     140     3,300     1 to 40
``random2``      0xB    127     24      364     198     4,600     1 to 60
``traffic``      0xF    41      24      510     403     1,700     2 to 30
``divide_alone`` 0x1    15      1       8       9       450       --
``load_use_*``   0x1    74      1       8       9       80, 50    --
================ ====== ======= ======= ======= ======= ========= =========

``full_load``
   Four packets on four threads, each running a loop of 436 iterations of
   eight full bundles: two ALU operations and a load, a store, a compare or
   LOOP in slot 2. No bundle holds a no-op or a long operation, and every load
   is read two bundles or more after it, so the four threads stay ready in
   turn for about 13,900 cycles with no issue cycle lost (DR-10). The loop's
   exit is a compare that is taken once. Each packet leaves with PASS or TX
   and the values its loop stored.

``one_thread``
   One packet whose program runs 2,000 bundles. All but five end with a taken
   jump or LOOP, laid out out of order, so the lone thread issues on a quarter
   of cycles.

``idle``
   Four packets whose programs make a map call in their second bundle. The
   testbench never answers, so all four threads stay parked and nothing
   leaves (DR-8).

``hazards``
   Directed producer and consumer pairs at distances 1 to 4 for lane 0, lane 1,
   every load width and sign, map responses, multiply, divide and modulo. The
   consumers rotate over both lanes and both operands (DR-1). Then an ALU
   result from each lane is used by the next bundle as a branch operand, a load
   address, a store address, store data, a map key and map number, and exit's
   R0 (DR-2). Arithmetic right shifts of negative values run on both lanes, in
   ALU64 and ALU32, by immediate and by register amounts past the width. Loads
   at packet offsets 22, 26, 30, 38 and 46 and a 2-byte store at 31 cross
   window words on IPv4 and IPv6 packets (DR-4). Legal long operations sit
   beside loads, stores, branches and ALU operations, with map delays from 1 to
   60 cycles (DR-3). Results are folded into two registers and stored after
   each pair, so a wrong operand changes the egress packet. Three threads are
   enabled, so the number of ready threads falls from three to one as programs
   end.

``illegal``
   One packet per test, selected by byte 0, steered over the four threads with
   every third packet a single word. Each program first stores a stack word and
   loads it three times, and leaves with DROP if the loads differ. Each illegal
   bundle form (two long operations, a long operation beside EXIT or LOOP,
   another slot writing its destination, unlisted opcodes, END with a bad
   width, an instruction in a slot that does not take it, a write to R10) gives
   ABORTED with cause 1 (DR-3). Misaligned stack accesses give cause 2 (DR-4),
   accesses past the window, below address 0 and past the stack give cause 3,
   and EXIT with R0 of 5 or above 2^32 gives cause 5. EXIT with 0, 1 and 4
   checks the verdict codes.

``loops``
   Nested loops of 2 by 3 with a LOOPSET at each entry, counter numbers from
   ``dst[1:0]`` and table entries from ``imm[3:0]``, a trip count from the
   packet against a bound of 5 (one packet passes, one aborts with cause 4), a
   bound of 0, a bound of 260 that needs more than 8 counter bits, and a LOOP on
   a counter that the thread's previous program left at 4. The table holds
   small bounds in entries 0 to 6 and 15 and single high bits, 0x40 to 0x8000,
   in most others. On every thread, a loop on each small entry exits one pass
   past its bound and must abort with cause 4, and one program runs a loop on
   every entry, leaving small entries after their full bound and the others
   after two passes. The packets are steered, so the thread field is checked
   and each program's predecessor on its thread is known.

``random1``, ``random2``
   Random legal bundles with forward branches, bounded loops with trip counts
   from the packet, map calls, multiply and divide, loads and stores of every
   width in the window and the stack. Guarded by rare packet values, illegal
   bundles, address faults, zero-bound loops and early exits end some
   programs. ``random1`` starts at bundle 200 and crosses from bank 0 to bank
   1. ``random2`` starts at bundle 470 and wraps from 511 to 0, enables threads
   0, 1 and 3, and carries a packet of 66 words whose length stops at 512.

``traffic``
   Parses Ethernet, IPv4 and IPv6 headers, sums the first eight words in a
   loop, looks up the destination, decrements TTL or hop limit, and picks the
   verdict from the lookup. Used for the reset and clock-gating runs.

``divide_alone``
   One thread running a chain of eleven divides and remainders, each feeding
   the next, including division by zero and by an immediate of -1.

``load_use_next``, ``load_use_later``
   One bundle image at 384 holds two programs of 37 bundles that differ only
   in which register the bundle after each load reads, and each case starts
   one of them. Each makes 14 loads, every width and sign from the packet
   window and from the stack. In ``load_use_next`` the next bundle uses the
   loaded value, as a lane 0 operand, a lane 1 operand or store data in turn.
   In ``load_use_later`` it reads the value loaded two loads before, five
   bundles back, so no load holds it. Both fold every loaded value into the
   stored results and leave with PASS.

Testbench runs
--------------

===================== ================ =================================================
Run                   Case             Checks
===================== ================ =================================================
Function              every case       Egress against the model, no hang
Counters              every case       ``PERF_BUNDLES`` plus ``PERF_SQUASHES`` within
                                       ``PERF_CYCLES``, exact totals where the case
                                       gives them
Full load             ``full_load``    ``FIGURE instructions_per_ns``, lost issue
                                       cycles are zero, clock at exactly 1.111 ns (DR-10)
Load-to-use           ``hazards``,     ``FIGURE load_to_use_cycles``, at most 3
                      ``load_use_*``   (DR-1, DR-16)
One thread            ``one_thread``   Activity for the one-thread power ratio
Idle                  ``idle``         Activity for the idle ratio, core gate closes,
                                       no SRAM enable toggles (DR-8)
Gate wake             ``traffic``      A packet and a map response arriving in the first
                                       cycle after the core gate closes are taken (DR-8)
Core reset            ``traffic``      Reset with a lookup outstanding, a packet half
                                       received and one half sent, the old response
                                       first; later packets against the model (DR-5)
Register-port reset   ``traffic``      Core runs on, epoch kept, access abandoned
TAP and BIST          ``divide_alone`` IDCODE and BYPASS scans through Pause-DR and
                                       Pause-IR, BIST clean and with the fault,
                                       done clear right after each start, a clean
                                       run started during a faulty one passes, TAP
                                       reset during a run
Three threads         all but          ``THREADS`` = 3 build, outside sign-off (DR-1)
                      ``full_load``,
                      ``idle``,
                      ``illegal``
Map delays            ``hazards``,     Responses from 1 to 60 cycles and out of order
                      ``random2``      (DR-3)
===================== ================ =================================================

The hazards run goes on to the two load-to-use cases on one thread. For each
you count the cycles from the packet's last ingress word to its egress
descriptor. The programs differ only in their 14 loads, so the difference of
the two counts over 14 is the hold of a load whose result the next bundle
reads, and load-to-use is one cycle more. The run prints it as
``FIGURE load_to_use_cycles`` and fails when it is above the three cycles of
the specification. It also fails below 2, since the load data leaves the
macro a cycle after its read and such a figure means that the two programs
were not told apart. The figure is a mean, but no load can be held for less
than the specification's distance, so a single load held longer raises it
above 3.

After a reset in mid-traffic, compare only the packets whose ingress began
after the reset. Their results do not depend on the cut packets, because every
program writes what it reads.

Three-thread build
------------------

The sign-off bench must not override the design's parameters, so the
``THREADS`` = 3 build is a run of its own:

.. code-block:: sh

   make sim-threads3

It copies the top with ``THREADS`` at 3 into ``build/sim_threads3``, builds it
with the bench, writes the cases for three threads there and runs the bench
with ``+threads=3``, from which the bench takes the ID register's thread count
and the thread numbers that it accepts. The bench fails a case whose
``THREAD_EN`` names a thread that the build lacks. Every run passes only with
``BENCH PASS``. These runs are made:

================ ===========================================================
Run              What three threads add
================ ===========================================================
``hazards``      Producers and consumers with three threads ready in turn,
                 and load-to-use on one thread (DR-1)
``one_thread``   One thread of three issuing on a quarter of cycles
``loops``        Steering over three threads, counters left by each
                 thread's previous program
``random``       Both seeds; ``random2`` runs on threads 0 and 1
``core_reset``,  ``traffic`` on three threads, with the resets and the core
``cfg_reset``,   gate
``gating``
``tap_mbist``    BIST over the nine macros of a three-thread build
================ ===========================================================

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the reading below,
and the generated cases avoid the choice where the RTL might take another.

* END works on the low ``imm`` bits of the whole register, so ``be64`` and
  ``le64`` keep 64 bits although END is in the ALU32 class.
* NEG and END read only ``dst``. NEG with bit 3 set is legal and reads no
  source. The cases use only 0x84 and 0x87.
* JA, CALL, EXIT, LOOP and LOOPSET are legal only with the exact opcodes
  listed, so 0x0d, 0x8d, 0x9d, 0xed and 0xfd are illegal.
* A register field that an instruction uses and that names R11 to R15 makes
  the instruction illegal. The cases never do this.
* ALU32 DIV and MOD divide the low 32 bits of both operands, and MOD by zero
  gives the low 32 bits of ``dst``.
* LOOP never falls through, so every loop leaves by a conditional jump, and
  its counter is only a bound.
* When slot 2 faults (an address or a zero-count LOOP), slots 0 and 1 of that
  bundle do not take effect. No case can observe this.
* An illegal bundle sends no map request. No case can observe this either.
* A start of the memory BIST during a run starts a new run, and
  ``MBIST_STAT`` reads done 0 until the newest run ends. What the fail bit
  reads before then is not checked.

Known weaknesses
----------------

The whole sign-off run on route-2 drew 30 mutants over all modules and 20 in
control logic, and the bench caught 27 and 18. These survived:

===================================== ==========================================
Mutant                                Why no run catches it
===================================== ==========================================
The register port's field capture     The held fields change only when a new
stuck open                            access is taken, which cannot happen while
                                      the core side is in the states the mutant
                                      adds, so no port shows it.
The BIST compare of the odd window    The bench can plant a fault only in macro
wrapper stuck idle                    0, through the inject bit, so a lost
                                      compare in another wrapper shows only
                                      with a faulty macro. The project's own
                                      BIST check on the final netlist plants a
                                      stuck bit in a stack macro, but not in
                                      every macro.
The TAP's fail bit during a run       The specification leaves the fail bit
                                      undefined until the newest run ends.
A stack wrapper's BIST select change  Only a clock-gate enable changes, so only
enable; the twin gate's delayed       power moves.
enable stuck at 1
===================================== ==========================================

A reset in mid-traffic is checked against the model only for packets whose
ingress began after the reset. Nothing forces a load or store to hold the
window while the ingress queue is full; the random cases reach it by chance.
