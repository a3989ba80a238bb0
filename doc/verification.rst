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
that it has not stored, stops the model with an error. These values hold no
promise (the specification's section Registers and memory), so the generator
must avoid them to keep every result independent of which thread took a
packet.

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

The ring cases ``random3`` and ``random4`` enable every thread of the build
they are written for, at three, four or five threads, and the five-thread
cases are written with ``--threads 5`` the same way.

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
alone, and you offer the next packet only when its thread has claimed this one,
so the thread takes it as soon as it is idle. A first word waits at the head of
the ingress queue until a thread claims it, so a packet whose words have all
been taken is not yet claimed. The testbench reads ``THREAD_STATE`` until the
thread has left idle, or until the packet has left on egress. The model assigns packets the same way,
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
``random3``      0xF    34      24      162     186     9,400     1 to 1
``random4``      0xF    34      24      175     199     19,400    1 to 3
``random5``      0xF    23      8       92      100     400       1 to 8
``random6``      0xF    9       4       32      36      60        1 to 1
``traffic``      0xF    41      24      510     403     1,700     2 to 30
``divide_alone`` 0x1    15      1       8       9       450       --
``load_use_*``   0x1    74      1       8       9       80, 50    --
``cut_one``      0x1    5       5       76      81      190       --
``cut_busy``     0xF    7       8       33      41      580       150 to 250
``egress_order`` 0xF    6       32      2048    2080    2,200     spaced
``stream``       0x1    2       1       120     1       120       --
``reset_access`` 0x1    96      3       3       --      --        --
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

``random3``, ``random4``
   Map calls in back-to-back bundles on every thread of the build, which
   fill and wrap the map request queue (see Map request ring). Each program
   makes one call and then runs a loop of 24 call bundles, 10 times in
   ``random3`` (241 calls a packet) and 16 times in ``random4`` (385 calls).
   Every key is folded from the answers before it, so a request that is
   lost, sent twice or sent with another thread's tag changes the stored
   words or leaves a thread parked. In ``random3`` every answer is due one
   cycle after its request, and in ``random4`` 1 to 3 cycles after it, so
   that answers overtake one another. The bench reads them with
   ``+test=random +seed=3`` and ``+seed=4``.

``random5``
   Branch targets and a call return across bundle 511. The entry is at 500,
   the body runs from 503 to a CALL in bundle 511, a LOOP goes back across 0,
   a compare is taken across 511, an untaken one points back across 0, and a
   ``ja +513`` wraps the whole space. Eight IPv4 packets of 64 to 120 bytes.

``random6``
   Loads and stores whose base plus offset passes 2^64 and lands in range:
   ``-8 + 16`` and ``-8 + 40`` into the window, ``-4096 + 8200`` into the
   stack and a half-word store at ``-1 + 33``. Four IPv4 packets.

The sign-off bench of the bases reads none of the four, since its twelve runs
are all taken and ``+test=random`` without a seed reads ``random1`` and
``random2`` alone. The byte-swap ECO's patched bench compares ``random3``,
``random5`` and ``random6`` after them in its random run (The byte-swap ECO's
bench).

``traffic``
   Parses Ethernet, IPv4 and IPv6 headers, sums the first eight words in a
   loop, looks up the destination, decrements TTL or hop limit, and picks the
   verdict from the lookup. Used for the reset and clock-gating runs.

``divide_alone``
   One thread running a chain of eleven divides and remainders, each feeding
   the next, including division by zero and by an immediate of -1.

``cut_one``, ``cut_busy``
   Packets cut by a new ``pkt_first`` (DR-18). Their last word has no
   ``pkt_last``, and the model runs them as packets of the words taken so far.
   ``cut_one`` enables thread 0 alone and cuts a packet after three words and
   another after one, then sends whole packets up to 512 bytes, so the first word
   that cuts must wait at the queue head while its only thread is loading.
   ``cut_busy`` parks three threads on lookups answered after 150 to 250 cycles,
   gives the fourth a packet and cuts it after three words, so no thread is idle
   when the cutting word arrives. Each program folds the packet's first word and
   its length, or the lookup value, into the packet and leaves with TX or PASS.

``egress_order``
   32 packets of 512 bytes on four threads, each program about ten cycles long
   around one lookup, leaving with PASS and the lookup value stored in the
   packet (DR-20). The testbench answers the lookups in the order of the
   requests, at least 24 cycles apart, so the programs end in a known order.

``stream``
   One packet of 120 words, whose length stops at 512, and a program that
   leaves with DROP. Used for the twin gate.

``reset_access``
   Thirty triples of bundles from bundle 300: a bundle that sets DROP, a target
   that sets REDIRECT, and EXIT. A packet through a triple leaves with REDIRECT
   while its target has not been written, with TX once the testbench's bundle
   is written there, and with DROP for a target of zeros. The three expected
   packets, one for each outcome, are the case's expected egress, and
   configuration word 8 holds the number of triples. The generator writes this
   case itself, because the machine model has no notion of a bundle written
   between two packets.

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

The sign-off runs are listed in ``design.json``. A sign-off bench may have
twelve runs at most, so some runs go through several cases in turn.

================== =================== ==================================================
Run                Case                Checks
================== =================== ==================================================
``full_load``      ``full_load``       ``FIGURE instructions_per_ns``, lost issue cycles
                                       are zero, clock at exactly the grade's period,
                                       1.111 or 1.0 ns (DR-10)
``one_thread``     ``one_thread``      Activity for the one-thread power ratio, and
                                       with the probes no edge on the clocks of
                                       stacks 1 to 3
``idle``           ``idle``            Activity for the idle ratio, core gate closes,
                                       outputs still, and with the probes no edge on
                                       any macro clock while every thread is parked
                                       (DR-8)
``hazards``        ``hazards``,        ``FIGURE load_to_use_cycles``, at most 3 (DR-1,
                   ``load_use_*``      DR-16), map delays of 1 to 60 cycles
``steered``        ``illegal``,        Egress against the model, thread field included
                   ``loops``
``random``         ``random1``,        Egress against the model with 20% stalls on every
                   ``random2``         port, map responses out of order
``resets``         ``traffic``         Core reset with a lookup outstanding, a packet
                                       half received and one half sent, the old response
                                       dropped and counted (DR-5, DR-21); register-port
                                       reset with a thread parked on a lookup, the
                                       response written after it (DR-21);
                                       register-port resets of one and two
                                       ``cfg_clk`` cycles in a write, then reads of
                                       ``ID`` and of the abandoned word
``tap_mbist``      ``divide_alone``    IDCODE and BYPASS scans through Pause-DR and
                                       Pause-IR, BIST clean and with the injected fault,
                                       with the probes a stuck bit planted in each
                                       macro in turn and reported with its number,
                                       ``MBIST_STAT`` 0 in
                                       every field during each run, a clean run started
                                       during a faulty one, TAP reset during a run,
                                       and one with ``tap_tck`` stopped, after which
                                       a program loads and runs and IDCODE is read
``gating``         ``divide_alone``,   A packet and a map response in the first cycle
                   ``traffic``,        after the core gate closes are taken (DR-8),
                   ``stream``          ``CORE_CTRL.ENABLE`` off and on, and with the
                                       probes the twin clock's last edge one cycle
                                       after the clearing edge
``ingress_cut``    ``cut_one``,        Cut packets against the model, no hang, every
                   ``cut_busy``        input glitched within each cycle (DR-18)
``reset_access``   ``reset_access``    A core reset at each of 30 cycle offsets across a
                                       ``BUNDLE_WRITE``, a ``THREAD_EN`` write, a
                                       ``CORE_CTRL`` write and a read (DR-19)
``egress_order``   ``egress_order``    Packets leave in the order in which their programs
                                       ended, each behind at most 3 other packets and 195
                                       words (DR-20)
================== =================== ==================================================

Every run checks egress against the model, the counters
(``PERF_BUNDLES`` plus ``PERF_SQUASHES`` within ``PERF_CYCLES``, exact totals
where the case gives them) and the checks of every cycle below. The runs
``+test=illegal``, ``+test=loops``, ``+test=random +seed=N``,
``+test=core_reset`` and ``+test=cfg_reset`` still run one part alone.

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

Checks in every cycle
---------------------

These checks run in every run once the power-up reset is over:

* No core output changes between just before the falling edge of ``clk``,
  where the testbench drives its inputs, and just after it. In
  ``ingress_cut`` the testbench also inverts every input of ``clk`` for 0.1 ns
  in each low phase and puts it back, and no core output may follow.
* ``pkt_ready`` is high only in a cycle after one with ``pkt_valid`` high.
  ``pkt_ready`` and ``map_rsp_ready`` are low in the first four cycles after
  ``rst_n`` rises, on top of the check that no port moves in reset.
* With the probes, the clock of the stack of a thread that has not been
  enabled since the last core reset has no edge, from 16 cycles after the
  reset until a BIST run starts.
* The core and register-port resets never overlap while a map request is
  outstanding, after the power-up reset. This is a check of the testbench's
  own stimulus, since the specification forbids the overlap.
* With the probes, on the RTL, the register port's held access (target,
  write enable, address and write data on ``cfg_clk``) stands still while its
  request is crossing.

Probes
------

The sign-off bench may not reach inside the design, and its check counts a
``bind`` as reaching inside. The checks that need a gated clock or a faulty
macro therefore live in ``tb/jhansi_ppe_probes.sv`` and in the parts of the
testbench under ``JP_PROBES``, which the sign-off build leaves out. You build
the testbench with them as below, from the repository root, and run the same
plusargs:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
     +define+JP_PROBES --Mdir /tmp/jp_probes --top-module jhansi_ppe_tb -o bench \
     $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
     tb/jhansi_ppe_probes.sv tb/jhansi_ppe_tb.sv \
     $(for f in rtl/models/*.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; do echo -v $f; done)
   /tmp/jp_probes/bench +test=tap_mbist +period_ns=1.111

With the probes, ``tap_mbist`` plants the stuck bits, ``one_thread`` and every
other run check the stack clocks, ``idle`` checks the macro clocks, and
``gating`` adds the twin gate. Without them, ``gating`` watches the core gate
through ``map_rsp_ready``, which must be low while the gate is closed.

The probes bind to the modules that keep their names in a netlist: the four
macro models and the clock-gate cell. A macro's probe counts its clock edges and takes the macro's number from
its instance path. While the testbench plants a fault in that macro, the probe
clears one bit of word 5 at each falling edge of its clock, which acts as a
cell stuck at 0. A clock-gate probe counts the edges of the core gate and the
twin gate and keeps the time of the twin clock's last edge. A run that needs a
probe fails when it is not bound. The register-port probe binds to
``jp_cfg_port``, which only the RTL has, and a run on a netlist prints that it
is not bound.

The end of a program shows at no port, so ``egress_order`` takes the map
response that wakes each program as its end. The responses are at least 24
cycles apart and the program runs for about ten cycles after its response, so
the order of the responses is the order of the ends. The testbench counts the
packets and words of others from 16 cycles after the response, which can only
undercount them.

The core reset sweep of ``reset_access`` starts each access with ``cfg_req``
and asserts ``rst_n`` 0 to 29 core cycles later, for 10 cycles. The access's
phase against ``clk`` drifts from one access to the next, because the two
clocks are not related. The checks are these:

============== ==============================================================
Access         Check
============== ==============================================================
BUNDLE_WRITE   A packet through the triple leaves with TX, as the model gives
               for the staged bundle. DROP means that cleared staging was
               written, REDIRECT that the write was never performed.
               ``BUNDLE_DATA`` still holds the staged bundle after the resets.
THREAD_EN      Two first words wait in the queue with no thread enabled. A
write          word taken before the reset's release shows that the write was
               performed before the reset, and ``THREAD_EN`` must then read 0
               after it. Otherwise it reads 0 or 1.
CORE_CTRL      A word offered while ``ENABLE`` is 0 is taken only once the
write          write is performed. If it is taken before the release,
               ``CORE_CTRL`` must read 0 after the reset.
read           ``THREAD_EN`` reads 0x5, its value before the reset, or 0
============== ==============================================================

An access performed before the reset may be answered while the reset lasts,
and the run counts such answers.

Runs of bad inputs
------------------

Each check was seen to fail on the input below. The RTL before its fixes of
DR-18 to DR-20 is the parent of the commit that fixed them. The rows that name
``make probe-faults`` are mutated copies of the current RTL, built with the
probes.

=========================== ===============================================
Check                       Bad input
=========================== ===============================================
Outputs within the cycle,   The RTL before the fixes, whose ``pkt_ready``
``pkt_ready`` after         follows ``pkt_first``: every run fails
``pkt_valid``
Cut packet, no hang         The same RTL: ``cut_one`` stops at its time-out
                            with three words taken
Egress order and wait       The same RTL: ``egress_order`` fails, threads 0
                            and 1 leave ahead of thread 3
THREAD_EN write across a    The same RTL: ``reset_access`` finds the write
core reset                  performed again after the reset at offsets 6 to 8
Bundle write across a core  The same RTL, which clears ``BUNDLE_DATA`` in a
reset                       core reset: all 30 bundles store cleared staging
Reset overlap               ``+test=core_reset +bad=overlap``, which asserts
                            the register-port reset over the core reset with
                            a lookup held
Ring cases                  ``make sim-ring-fault``: three wrap faults in
                            copies of ``jp_map_if.sv`` (Map request ring)
Ring cover bar              ``make sim-ring-fault``: ``test=random`` of the
                            unchanged copy, which never wraps
Ring counts on a netlist    The reference compare of ``make
                            sim-ring-gates``: route-14's counts held against
                            the RTL's at 1.0 ns
Stuck bit in each macro     ``make probe-faults``: the windows' BIST
                            compare held idle
``MBIST_STAT`` during a     The TAP's fail bit taken while a newer start
run                         waits, the sign-off's mutant of the frozen RTL
Stack clock, twin clock     ``make probe-faults``: the stacks' select change
                            inverted, the twin gate's delayed enable stuck
                            at 1, and the twin gate held open
Core gate with the queue    ``make probe-faults``: the ingress queue never
full                        full
Held access                 ``make probe-faults``: ``+test=resets
                            +bad=held`` on a copy whose held fields follow
                            the inputs
Short register-port resets, The RTL of release 1.4 (commit 2c70775):
TAP reset with ``tap_tck``  ``resets`` reads ``BUNDLE_DATA`` back written and
stopped                     ``ID`` with the last access's data, and
                            ``tap_mbist``'s program never leaves
Register port after its     ``make sim-port-release-fault``: two more cycles
reset                       of reset, so an early read is acknowledged at the
                            ninth edge in place of the seventh
Drop at the worst offset    ``make drop-check-fault``: the feed points of the
                            least drop, and a sweep that lost one result
No run after a TAP reset    ``make sim-tap-reset-fault``:
with a start waiting        ``tests/faults/tap_pending_reset.patch``, whose
                            TAP reset leaves the waiting start pending;
                            ``MBIST_STAT`` reads 0x0001 4,000 cycles after
                            each of the two resets
=========================== ===============================================

``make sim-port-release`` runs a bench of its own
(``tb/jp_port_release_tb.sv``), which releases the register-port reset at
five phases of ``cfg_clk`` and raises a read of ``ID`` zero to five falling
edges later. Each read must be taken at the third rising edge after the
release, or at its own first edge if that is later, and acknowledged five or
six edges after it, both counted, with ``ID``'s value.

``make sim-tap-reset`` runs the TAP reset bench (``tb/jp_tap_reset_tb.sv``),
which drives only the ports of ``jhansi_ppe``. The interface specification
has a start during a run begin a new run, and has the TAP reset stop a BIST
run at once, so a TAP reset while a second start waits behind a run must
leave no run. The bench first runs the BIST to done, which shows that a run
that ends can be read. It then starts a run, writes MBIST_CTRL's start again
300 or 500 cycles later, and resets the TAP 100 or 1,800 cycles after that,
early and late in the first run, with the second start waiting. Four
``tap_tck`` cycles after the release it returns to Run-Test/Idle, and
``MBIST_STAT`` must read 0x0000 4,000 ``clk`` cycles after the reset, more
than the 2,790 cycles from a start to a read of done. After each reset a new
start must still give a run that ends with 0x0001. The locked sign-off bench
has no run that resets the TAP with a start waiting; ``make tap-reset`` runs
this bench at both grades' clocks and on its planted fault, in continuous
integration. It runs on the RTL alone: no run of it on a synthesized or
routed netlist was made.

The RTL before the fixes is that of the parent of commit 4ccdcc2. To run the
current testbench on it, make a scratch clone at that commit, copy ``tb/``,
``tests/`` and ``design.json`` into it, and run the bench there:

.. code-block:: sh

   make BUILD=/tmp/jp_before sim-run RUN="test=ingress_cut"

The overlap runs on any RTL:

.. code-block:: sh

   make BUILD=/tmp/jp_bad sim-run RUN="test=core_reset bad=overlap"

For the held access, edit the scratch copy's ``rtl/jp_cfg_port.sv`` so that the
block under "Hold the access for the crossing" takes the inputs in every cycle
(``if (1'b1)``), and run ``RUN="test=resets bad=held"``. The testbench then changes ``cfg_addr`` and ``cfg_wdata`` while
``cfg_req`` is held, which a sender must not do, and the probe reports the
held access changing.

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
``random``       Seeds 1 and 2; ``random2`` runs on threads 0 and 1.
                 Seeds 3 and 4 fill the map ring of two entries, which is
                 full at three requests
``core_reset``,  ``traffic`` on three threads, with the resets and the core
``cfg_reset``,   gate
``gating``
``tap_mbist``    BIST over the nine macros of a three-thread build
================ ===========================================================

Map request ring
----------------

The map interface keeps the requests in CALL order. The oldest waits in a
head register, and the others wait in a ring of ``THREADS`` - 1 entries
behind it, three at four threads. ``ring_head`` and ``ring_tail`` step from
``RING`` - 1 back to 0, so at four threads the 2-bit pointers wrap at 2 and
not at a power of two. Each thread has at most one lookup outstanding, so the
queue is full (``fill`` equal to ``THREADS``, with ``RING`` entries in the
ring) only when every thread has called and no request has left. Only
``test=random`` refuses pops, with ``map_req_ready`` low in one cycle in five,
so the ring cases are named ``random3`` and ``random4`` and run as
``+test=random +seed=3`` and ``+seed=4``.

A thread calls again about eight cycles after its last call, for the pop,
the answer, the write of R0 and the next bundle's way from T to E. Four
threads therefore offer at most one request every two cycles, against 0.8
pops a cycle. The ring fills only when four calls in a row meet three refused
pops in a row, one chance in 125 for each such group of calls, so a ring case
fills it one to five times a run. The pointers wrap far more
often, since every call that finds a request waiting moves the tail.

Ring monitor
~~~~~~~~~~~~

``tb/jp_ring_watch.sv`` counts the ring's moves in each run and prints them at
the end of the run as one line that starts with ``COVER map_ring``. It is not
part of the sign-off bench. It is bound into ``jp_map_if`` and samples on the
falling edge of the core clock. A move counts only when the core reset was low
before the edge that made it, so a reset in mid-traffic is not taken for a
wrap. Built with ``JP_RING_NETLIST``, it binds into a flat netlist's
``jhansi_ppe`` instead and reads the same flops by the names that synthesis
keeps (``\u_core.u_map_if.ring_head[0]$_DFFE_PP_`` and the like). The scan
flops give only QN, so every bit is inverted back.

=============== ==========================================================
Count           Meaning
=============== ==========================================================
``head_steps``  Moves of ``ring_head``
``head_wraps``  Moves of ``ring_head`` from ``RING`` - 1 to 0
``tail_steps``  Moves of ``ring_tail``
``tail_wraps``  Moves of ``ring_tail`` from ``RING`` - 1 to 0
``full_cycles`` Cycles with ``fill`` equal to ``THREADS``
``full_times``  Times that ``fill`` rose to ``THREADS``
``max_fill``    Largest ``fill``
=============== ==========================================================

Running the ring cases
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   make sim-ring
   make sim-threads3
   make sim-threads5
   make sim-ring-gates RING_NETLIST=build/layout/jhansi_ppe_final.v
   make sim-ring-fault

``make sim-ring`` builds the sign-off bench with the monitor in Verilator, as
the sign-off command builds it, runs both ring cases and then every sign-off
run once for the census of counts. It fails unless every run passes and each
ring case wraps each pointer at least 50 times and fills the ring at least
once. ``make sim-threads3`` holds the ring cases to the same bar with a ring
of two entries. ``make sim-threads5`` copies the top with ``THREADS`` at 5 as
the three-thread build does and runs the ring cases alone. A ring of four
fills only when four pops in a row are refused, so at five threads only the
wraps are held.

``make sim-ring-gates`` runs the ring cases on a routed netlist
(``RING_NETLIST``, by default the grade's ``layout/jhansi_ppe_final.v``),
two-state from a random start with the kit's cell models, as the own checks
run the bench. It runs each case on the RTL in the same simulator too, and
fails unless the netlist's counts equal the RTL's, which shows that the
monitor reads the right flops. Give ``GRADE=1ghz`` for a 1 GHz netlist, so
that the clock runs at 1.0 ns, and ``RING_GATES_DIR`` for a folder of each
netlist's own. Verilator with the kit's Verilog cell models was tried first
on route-14's netlist. It gave a wrong egress word in nearly every packet of
``hazards``, ``random`` and a ring case, where the sign-off command's own
netlist runs pass, so the ring's netlist runs do not use it.

Measured counts
~~~~~~~~~~~~~~~

The counts below are from the RTL in Verilator (``make sim-ring``,
``make sim-threads3`` and ``make sim-threads5``) at 1.111 ns, with the
times of each run. Every run passed.

=============== ======= ====== ====== ====== ======= ====== ===== =====
Case            Threads Head   Head   Tail   Full    Full   Max   Time
                        steps  wraps  wraps  times   cycles fill  (s)
=============== ======= ====== ====== ====== ======= ====== ===== =====
``random3``     4       803    267    267    1       1      4     0.4
``random4``     4       1,140  380    380    5       6      4     0.6
``random3``     3       498    249    249    24      29     3     0.4
``random4``     3       715    357    357    22      27     3     0.7
``random3``     5       1,183  295    295    1       1      5     0.4
``random4``     5       1,608  402    402    0       0      4     0.6
=============== ======= ====== ====== ====== ======= ====== ===== =====

At 1.0 ns (``make GRADE=1ghz sim-ring``) ``random3`` wraps each pointer 265
times and ``random4`` 368 times, and each fills the ring once.

In the census no sign-off run wraps either pointer. ``test=random`` moves
each pointer once (twice in the four-state simulator of ``make sim``) and holds
two requests at most. ``idle``, ``hazards``,
``resets``, ``gating``, ``ingress_cut`` and ``egress_order`` hold one request
at most, and ``full_load``, ``one_thread``, ``steered``, ``tap_mbist`` and
``reset_access`` send none. The twelve runs took 4.5 s together.

The byte-swap ECO's random run compares ``random3``, ``random5`` and
``random6`` after ``random1`` and ``random2`` (``make eco-sim-ring``, which
runs the patched bench with the monitor). In it each pointer wraps 263 times
and the ring fills 3 times at 1.111 ns, and 254 times and once at 1.0 ns
(``make GRADE=1ghz eco-sim-ring``).

On the release 1.3 netlists (``make sim-ring-gates``), both ring cases
passed, and the counts equalled those of the RTL in the same simulator at the
grade's clock. The routed DEF beside each netlist has the MD5 that the
release record gives for its run, and release 1.4 builds the same DEFs. The
counts differ from Verilator's, since the stalls come from each simulator's
own random stream.

============= ======== ===== ===== ===== ===== =====
Run           Case     Head  Tail  Full  Max   Time
                       wraps wraps times fill  (s)
============= ======== ===== ===== ===== ===== =====
route-14      random3  262   262   2     4     41
route-14      random4  384   384   5     4     64
eco-3         random3  262   262   2     4     32
eco-3         random4  384   384   5     4     54
route-1g-13   random3  273   273   5     4     44
route-1g-13   random4  370   370   1     4     76
eco-1g-3      random3  273   273   5     4     43
eco-1g-3      random4  370   370   1     4     69
============= ======== ===== ===== ===== ===== =====

The byte-swap ECO's netlists are built from the patched sources, and the ring
cases hold no 0xd7, so the project's bench and cases serve for them too. The
sign-off command's own gate simulation of each ECO runs the patched random
run, with ``random3``, on the synthesized and the final netlist.

Ring faults
~~~~~~~~~~~

``make sim-ring-fault`` plants each fault below in a copy of
``rtl/jp_map_if.sv`` and runs every sign-off run and both ring cases on it.
Every sign-off run must pass and every ring case must fail on the bench's own
checks, with the index assertion silent. It runs the unchanged copy first,
where the ring cases must pass and the ring check must fail on
``test=random``, which never wraps. The tail fault is also the patch
``tests/faults/ring_tail_early.patch``, which must give the same copy.

============== ================================== ========== =====================================
Fault          Change                             Sign-off   Ring cases
============== ================================== ========== =====================================
``tail_early`` The tail wraps at ``RING`` - 2,    12 passed  Caught in both at cycles 2,634 and
               the head still at ``RING`` - 1                2,666: the head reads an entry that
                                                             was never written
``head_skip``  The head steps from ``RING`` - 1   12 passed  Caught in both at cycles 2,649 and
               to 1, skipping entry 0                        2,676: a second request with one tag
``ring_short`` Both pointers wrap at ``RING`` -   12 passed  Caught in both, at the first full
               2, a ring one entry short                     ring (cycles 9,408 and 15,241): a
                                                             request overwritten, a thread left
                                                             parked
============== ================================== ========== =====================================

The short ring is the fault that only a full ring shows: the copy passes
every sign-off run and runs 597 and 915 head steps of the ring cases before
the first fill loses a request.

The tail patch is also a planted fault of every sign-off configuration. For
the bases, ``make sim-ring`` must fail on it, and for the ECOs the patched
random run of the sign-off bench must fail on it (``signoff run --only
faults`` passed on ``jhansi_ppe`` and ``jhansi_ppe_bswap``).

The TAP reset patch ``tests/faults/tap_pending_reset.patch`` is a planted
fault of every sign-off configuration too, where ``make sim-tap-reset`` must
fail with ``a run began without a start``: on the grade's RTL for the bases,
and on the patched copy of ``make eco-src`` for the ECOs. On the sources of
the commit that added it, ``signoff run --only faults`` passed both planted
faults in all four configurations.

Wrap and saturation census
--------------------------

Several registers of the core wrap at a point that is not a power of two, or
stop at a limit, and a fault at that point passes every run that never gets
there. The census measures, from the runs themselves, which run takes each
such register to its point and how often. ``tb/jp_wrap_census.sv`` binds a
monitor to every module that holds one, counts the events at the point and
keeps the largest value, and prints one line for each register when the run
ends:

.. code-block:: text

   COVER wrap jp_map_if.ring_head at=2->0 reached=267 max=2 pops_from_ring=803

``reached`` counts the events at the point (wraps, or entries into the full or
saturated state), ``max`` is the largest value seen, and some registers give
one further count. The monitor is not part of the sign-off bench, whose check
counts a ``bind`` as reaching inside. You run the census with:

.. code-block:: sh

   make sim-wraps

It builds the bench with the monitor in Verilator in ``build/sim_wraps``, as
the three-thread build does, and runs the twelve
runs of ``design.json`` and the four wrap cases with ``+period_ns=1.111``,
four at a time. It prints a table of the events of every register in every
run, and fails when a run does not end with ``BENCH PASS`` or a log lacks the
line of a register that the monitor names. The build takes about 50 s and
each run 0.06 to 1.2 s. The monitor only reads: the twelve runs print the
same log with and without it, census lines aside.

Registers
~~~~~~~~~

======================================== ============== ===================================== =====================================
Register                                 Width          Wrap or saturation point              Steps on
======================================== ============== ===================================== =====================================
``jp_ingress.count``                     7              stops at 64 words, length at 512      each word of a packet
``jp_ingress.held``                      2              full at two words                     push and pop of the queue
``jp_ingress.write_slot``, ``read_slot`` 1              1 to 0, a power of two                push, pop
``jp_egress.head``, ``tail_slot``        2              2 to 0, three slots                   pop, push
``jp_egress.fill``                       2              full at 3                             push and pop
``jp_egress.waiting``                    3              THREADS - 1 at most, list of THREADS  program end, packet start
``jp_egress.word``                       6              63 to 0 after a 64-word packet        each packet word read
``jp_egress.final_word``                 6              64 words wraps to 0, less 1 gives 63  each start with a length of 505 to 512
``jp_map_if.epoch``                      2              3 to 0                                each release of the core reset
``jp_map_if.ring_head``, ``ring_tail``   2              RING - 1 = 2 to 0                     pop from the ring, CALL into the ring
``jp_map_if.fill``                       3              full at DEPTH = THREADS = 4           CALL and pop
``jp_map_if.dropped``                    32             stops at 2^32 - 1                     each dropped response
``jp_scheduler.next_pc``                 9 a thread     511 to 0                              issue, and the return of a CALL
``jp_fetch.fetch_addr``                  8              255 to 0 at each change of bank       the scheduler's PC
``jp_decode.e_target``                   9              PC + 1 + ``off``, modulo 512          each bundle into E
``jp_branch.counters``                   16, 4 a thread stops at 0, LOOP at 0 aborts          LOOPSET, LOOP
``jp_core_regs.cycles``                  32             2^32 to 0                             each cycle of the core gate
``jp_core_regs.bundles``                 32             2^32 to 0                             each issued bundle
``jp_core_regs.instructions``            32             2^32 to 0                             1 to 3 for each issued bundle
``jp_core_regs.squashed``                32             2^32 to 0                             0 to 3 each cycle
``jp_muldiv.count``                      6              0 to 63 at every completion           each step of the unit
``jp_lsu.address``                       64, an adder   base + offset, modulo 2^64            each load and store
``jp_lsu.even_word``                     5, an adder    word 63 + 1 = 32 to 0                 each window access that spans
``jp_mbist.address``                     8              255 ascending, 0 descending           each March C- step
``jp_mbist.element``                     3              5, the last of six elements           each element end
``jp_mbist.drain_count``                 2              2, then held at 3                     each cycle of the drain
======================================== ============== ===================================== =====================================

The register port (``jp_cfg_port``) holds no counter, only its two handshake
state machines and the held access. The TAP holds its controller state and
its instruction and data shift registers, and no counter. The top's
``release_delay`` is a shift register of ones, and the scheduler's
least-recently-issued matrix has no count either.

Runs that reach each point
~~~~~~~~~~~~~~~~~~~~~~~~~~

Counts are events at the point in each run under Verilator. The largest value
is taken over the twelve runs.

================================= ============================================================ =======
Register                          Runs that reach the point, with events                       Largest
================================= ============================================================ =======
``jp_ingress.count``              ``egress_order`` 32, ``random`` 1 (2 words dropped),         64
                                  ``ingress_cut`` 1
``jp_ingress.held``               ``resets`` 224, ``gating`` 93, ``random`` 83, ``hazards``    2
                                  74, ``reset_access`` 53, ``egress_order`` 35, ``full_load``
                                  11, ``ingress_cut`` 9
``jp_ingress.write_slot``         every run, 4 to 1,024                                        1
``jp_egress.head``, ``tail_slot`` every run but ``idle``, 3 to 693                             2
``jp_egress.fill``                ``egress_order`` 31, ``random`` 4, ``resets`` 1              3
``jp_egress.waiting``             ``egress_order`` 27                                          3
``jp_egress.word``                ``egress_order`` 32, ``ingress_cut`` 1                       63
``jp_egress.final_word``          ``egress_order`` 32, ``random`` 1, ``ingress_cut`` 1         63
``jp_map_if.epoch``               ``reset_access`` 30 (121 advances)                           3
``jp_map_if.ring_head``           none; ``random`` pops the ring once                          1
``jp_map_if.ring_tail``           none; ``random`` writes the ring once                        1
``jp_map_if.fill``                none                                                         2
``jp_map_if.dropped``             none                                                         1
``jp_scheduler.next_pc``          ``random`` 21, all by sequence                               511
``jp_fetch.fetch_addr``           ``random`` 21 into bank 0, ``hazards`` 9 into bank 1         255
``jp_decode.e_target``            none                                                         509
``jp_branch.counters``            ``steered`` 35, ``random`` 2; largest value loaded           32,768
``jp_core_regs`` counters         none                                                         41,988
``jp_muldiv.count``               ``hazards`` 120, ``random`` 99, ``resets`` 93,               33
                                  ``gating`` 54, ``steered`` 12, ``tap_mbist`` 9
``jp_lsu.address``                ``steered`` 2, both below 0 and aborted                      8 below
``jp_lsu.even_word``              none                                                         25
``jp_mbist.address``              ``tap_mbist`` 26                                             255
``jp_mbist.element``              ``tap_mbist`` 4, one run stopped by the TAP reset            5
``jp_mbist.drain_count``          ``tap_mbist`` 4                                              3
================================= ============================================================ =======

Points that no run reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ===================================================================
Register                        Can a case reach it?
=============================== ===================================================================
``jp_map_if.ring_head``,        Yes, with ``+test=random``, the only run that stalls the map
``ring_tail``, ``fill``         port. Requests queue only while ``map_req_ready`` is low, so every
                                other run keeps the queue at one request. ``random3``, ``random4``.
``jp_decode.e_target``,         Yes. No case jumps across bundle 511 or puts a CALL in bundle 511.
``next_pc`` after a CALL        ``random5``.
``jp_lsu.address`` in range     Yes. A base near 2^64 with a positive offset lands in the window
                                or the stack and does not abort. ``random6``.
``jp_map_if.dropped``           No. It needs 2^32 - 1 dropped responses, and only a core reset
                                with a lookup outstanding makes one (``resets`` makes one). The
                                bench stops a run at 49,500 cycles.
``jp_core_regs`` counters       No. ``cycles`` needs 2^32 cycles of the core gate, about 4.8 s
                                of core time, against the bench's limit of 49,500 cycles.
``jp_egress.waiting`` at        No, by construction. A start follows in the same cycle whenever
THREADS                         no packet is active and a thread waits, and the active thread is
                                draining, so at most THREADS - 1 threads wait.
``jp_lsu.even_word``            No, by construction. It wraps only for an access that spans from
                                word 63 into word 64, which ends past byte 511 and aborts.
=============================== ===================================================================

Wrap cases
~~~~~~~~~~

Three points that no sign-off run reaches are reached by the wrap cases
(Cases): the map ring by ``random3`` and ``random4`` (Map request ring), the
branch targets and the PC after a CALL across bundle 511 by ``random5``, and
load and store addresses past 2^64 by ``random6``. Each passes against the
model:

============ ======= ========= ==============================================
Case         Threads Map delay Events
============ ======= ========= ==============================================
``random3``  0xF     1         ``ring_head`` and ``ring_tail`` 267 each,
                               ``fill`` at 4 once
``random4``  0xF     1 to 3    ``ring_head`` and ``ring_tail`` 380 each,
                               ``fill`` at 4 five times
``random5``  0xF     1 to 8    ``e_target`` 48 (40 taken), ``next_pc`` 48
                               (24 after the CALL), ``fetch_addr`` 48
``random6``  0xF     1         ``address`` 20, all in range
============ ======= ========= ==============================================

Findings
~~~~~~~~

* The epoch wraps only in ``reset_access``, 30 times in its 120 core resets,
  and that run makes no lookup. ``resets`` takes it from 1 to 3, with lookups
  checked at each value. No run therefore checks a lookup's tag after the
  wrap, and no case can: only ``resets`` makes lookups across a core reset,
  with the two resets that the bench gives, and a lookup during the sweep of
  ``reset_access`` would be flagged, because the bench reads ``EPOCH`` only
  when the sweep ends.
* The counts of ``random`` and the ring cases follow the simulator's random
  stream, which the stalls come from. Under Verilator ``random`` pops the map
  ring once, where the four-state simulator pops it twice (run record "Array
  reads past the end"). Neither wraps it.
* Entry THREADS - 1 of the egress order list is never written, since
  ``waiting`` stops at THREADS - 1. It is shifted into entry THREADS - 2 at
  each start, where it is never read. Its flops serve no function.
* ``jp_muldiv.count`` steps from 0 to 63 at the end of every operation. The
  unit reads the count only while it runs and loads it at each start, so the
  wrap is harmless.
* No run showed a fault of the design. Every run passed with the monitor.

The byte-swap ECO's bench
-------------------------

The byte-swap ECO (release 1.3) changes the function in a patched copy of the
sources, ``build/eco/src`` (``make eco-src``), and leaves the project's
bench and cases as the lock has them. The patch in ``eco/`` adds the case
``bswap`` to the copy's generator, bench and model tests, and turns the
``illegal`` case's 0xd7 form into 0xdf, so that the case keeps an illegal END
in ALU64. Every other case of the copy must equal the project's byte for
byte, which ``make eco-src`` checks. The bench already has the sign-off
command's twelve runs, so ``bswap`` is compared inside the ``resets`` run,
which already runs with the bundle and instruction counts off, as a case
with aborts needs.

From release 1.4 the copy's random run also compares the wrap cases
``random3``, ``random5`` and ``random6`` after ``random1`` and ``random2``,
since only that run stalls the map port. The five cases take about 57,500
cycles, so the patched bench's cycle limit is 69,500 cycles in place of the
project bench's 49,500. ``random4`` runs in the own ring runs alone, because
with it the random run would pass 80,000 cycles.

The case runs 58 bundles on one thread over eight packets:

- every byte-order form (0xd4, 0xdc and 0xd7 with ``imm`` 16, 32 and 64) in
  both lanes, each read in the next bundle by the other lane through the
  bypass and by a store, and again two to four bundles later from W;
- byte swaps that feed a branch, a load address and a map call's arguments,
  beside a multiply and on its destination, and on a map response;
- 0xd7 right after a load of the same register in either lane, and in the
  bundle of that load, which the hazard hold must stop;
- 0xd7 with ``imm`` 8 and 0, 0xdf in both lanes and 0xd7 in slot 2, each
  illegal, each followed by an exit that only a missed abort would reach.

The copy's model tests (``make eco-model-test``, 172 tests) add 0xd7 against
0xdc at every width, the source field ignored, a round trip, and the
three-cycle wait after a load. Six faulty decoders were built in scratch
copies and each failed the ``bswap`` run: the unpatched decoder, the swap
select from bit 3 alone, no load hold for 0xd7, no scoreboard squash for
0xd7, 0xd7 legal at any ``imm``, and 0xdf taken as 0xdc. The mutant draws on
the patched RTL of both grades left the same five survivors as release 1.2
(rows keyed ``jhansi_ppe_bswap`` in ``tb/pending``), and no mutant fell in
the changed lines.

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
* ``pkt_ready`` is high only in a cycle after one with ``pkt_valid`` high.
  The interface specification lists the conditions under which it is high,
  and the testbench takes that list as complete.
* A register access across a core reset is answered only once the core has
  left reset, as the table "Where requests meet" gives, also when it was
  performed before the reset.

Known weaknesses
----------------

The sign-off's mutant draw on the frozen RTL left five survivors, and its draw
on the corrected RTL (run route-6) left six. Each has a test or a written
argument below. The tests that need the probes run outside sign-off, so the
sign-off's mutant check still counts those mutants as survivors. ``make
probe-faults`` plants each of them in a copy of the RTL, builds the testbench
with its probes and expects the named run to fail. It also runs the unchanged
RTL, which must pass.

===================================== ================== ===================================
Mutant                                Draw               Test and outcome
===================================== ================== ===================================
Stack BIST select change enable       frozen 14,         ``one_thread`` with the probes:
inverted                              route-6 14,        stack 0's clock has an edge while
                                      route-8 15
                                                         its thread and BIST are idle; fails
BIST compare of the odd window        frozen 18,         ``tap_mbist`` with the probes: the
stuck idle                            route-6 19,        stuck bit planted in macro 8 is
                                      route-8 20
                                                         missed; fails
TAP fail bit taken while a newer      frozen 95          ``tap_mbist`` in the sign-off bench:
start waits                                              ``MBIST_STAT`` reads 0 during the
                                                         clean run after a faulty one; caught
Twin gate's delayed enable stuck      frozen 107,        ``gating`` with the probes: the twin
at 1                                  route-6 106,       clock's last edge is not one cycle
                                      route-8 106
                                                         after the clearing edge; fails
Twin gate held open by the reset's    route-6 26,        ``gating`` with the probes, as above;
open term                             route-8 26         fails
Ingress queue never full              route-6 108        ``gating`` in the sign-off bench now
                                                         fills the queue with no thread
                                                         enabled and expects the core gate to
                                                         close; fails
TAP reset leaves a start that waits   none, a one-line   ``make sim-tap-reset``, the own TAP
behind a run pending                  fault of the TAP's reset bench: ``MBIST_STAT`` reads
                                      reset              0x0001 4,000 cycles after a TAP
                                                         reset with a start waiting, where it
                                                         must read 0; caught. The sign-off
                                                         bench has no such run, so the
                                                         sign-off's mutant check would count
                                                         it a survivor
Register port's core copy taken in    frozen 22          survives, equivalent at the
every cycle (``capture`` stuck at 1)                     specified clocks (below)
Bus pulse raised for a local access   route-6 13,        survives, equivalent (below)
                                      route-8 14
===================================== ================== ===================================

In the draw on release 1.2's RTL (runs route-10 and route-1g-4) the same
five mutants survive under the same numbers: 14, 15, 20, 26 and 106. In the
draw on the RTL with the repaired register-port and TAP resets (runs route-17,
route-1g-16, eco-5 and eco-1g-5) the same five survive as 15, 16, 21, 27 and
106.

The copy mutant is equivalent at the specified clocks. The held access changes
only when the ``cfg_clk`` side takes a new access, which needs the done level
of the last access to be low, also after an abandoned access, which the
``cfg_clk`` half finishes unanswered. The core half lowers the done level only
from its done state, once the request has fallen, after the copied fields were
last used. A register-port reset resets the ``cfg_clk`` half first, which
lowers the request, and the core half takes its reset from that half's through
two ``clk`` flops. The core half therefore leaves reset two or three ``clk``
cycles (at most 3.3 ns) after the ``cfg_clk`` half, with its request
synchroniser cleared and the request low, and the ``cfg_clk`` half takes a new
access at the earliest one ``cfg_clk`` cycle (5 ns) after its own release. The
core half is then back in idle, where the copy is not used, before the held
access changes. The copy taken in every open
cycle of the gate therefore equals the copy taken at capture whenever it is
used. The proof needs the clock ratio, which the sign-off's prover does not
have.

The local-access mutant leaves the bus pulse high after a read of ``ID`` or an
access to ``CORE_CTRL``, with the address and data of that access, until the
next bus access passes through its issue cycle. Neither address is a register
of the core bus, so the pulse does nothing until the next access is captured.
That access is then performed in each cycle from its capture to its issue
cycle, with the same address and data, where the design performs it once in
the issue cycle. Every register write of the core bus is idempotent, a read
has no side effect, a repeated ``PERF_CTRL`` snapshot leaves the values of
the last one, taken in the issue cycle as in the design, and a repeated
``BUNDLE_WRITE`` writes the same staged bundle again. The outcome at every
port is the same.

A read across a core reset has no effect but its data, so a read performed
before the reset and again after it cannot be told from one performed after
it. ``reset_access`` checks only that the data is the value before or after
the reset. The ``THREAD_EN`` and ``CORE_CTRL`` sweeps show a double write
only at offsets where the ingress word reaches the port before the reset
acts. An access performed before the reset may be answered while the reset
lasts, and the run counts those answers (41 of 120 in route-6's sources).

``egress_order`` takes a program's end from the map response that wakes it,
so its counts of packets and words start up to 16 cycles late and can miss an
excess of a few words. The machine model runs a cut packet as a whole packet
of the words taken, and its cycle estimate does not model a first word waiting
at the queue head.

The overlap of the core and register-port resets with a map request
outstanding is forbidden by the specification rather than made safe. The
testbench flags it in its own stimulus, and no run exercises the design's
behaviour in it.

A reset in mid-traffic is checked against the model only for packets whose
ingress began after the reset. Nothing forces a load or store to hold the
window while the ingress queue is full; the random cases reach it by chance.
The register-port probe binds only to the RTL, so the netlist runs of the
sign-off go without it.

Three array reads carry index assertions in simulation-only blocks: the
egress start's ``length`` and ``verdict`` reads and the map queue's ring read
(``runs/array_reads.rst``). ``make sim-index-fault`` shows each firing on a
planted fault. The bases' sign-off runs never wrap the ring pointers: only
``random`` at seed 1 reads the ring at all. The ring cases wrap and fill the
ring and catch such errors, but for the bases they run in the own ring runs
alone, since the locked bench's twelve runs are all taken and its random run
reads ``random1`` and ``random2`` only. The ECOs' patched random run holds
``random3``. The cases fill the ring only one to five times a run, and at
five threads ``random4`` never fills it.

The census leaves these points unreached, with the reason:

- ``jp_map_if.epoch`` wraps only in ``reset_access``, which makes no lookup,
  so no run checks a lookup's tag after the epoch wraps. Only ``resets``
  makes lookups across a core reset, with the two resets of the bench.
- ``jp_map_if.dropped`` and the four performance counters need about 2^32
  events, against the bench's limit of 49,500 cycles a run.
- ``jp_egress.waiting`` never reaches ``THREADS`` and ``jp_lsu.even_word``
  never wraps, by construction, so the last entry of the egress order list is
  never written.
- Verilator with the kit's Verilog cell models gave a wrong egress word in
  nearly every packet of ``hazards``, ``random`` and a ring case on route-14's
  netlist, where the sign-off command's netlist runs and the own netlist runs
  in the four-state simulator pass. The cause was not found, and the own
  netlist runs do not use that combination.

The operand isolation of release 1.2 (the register files' write data and the
multiply/divide operands) changes no value that any register loads, so no
functional test can see it. A mutant that removes an isolation gate is
equivalent, and the power check is the only test of the gates. The
sign-off's draw on release 1.2's RTL picked one mutant in these lines, mutant
21, an inverted operand bit of the multiply/divide unit, which changes the
value loaded and was caught in both grades; it picked none that removes a
gate.
