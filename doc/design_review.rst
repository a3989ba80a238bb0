Jhansi-PPE design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. A second set of cases was
found later by reading the plan and the requirements. Each row gives the
failing case, its severity, the fix that the specification now carries, and
the bench run or layout run that covers it. The state says what that run shows
on the current design.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 28 16 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - DR-1
     - high
     - With three threads ready in turn, or one alone, a bundle three issue
       slots after its producer reads the register file in D in the cycle in
       which the producer is written at the end of W, and no bypass source
       still holds the value. The same gap made load-to-use four.
     - The three write ports are forwarded into the D-stage operand capture,
       matched on thread and register.
     - bench ``hazards``: producer and consumer at distances 1 to 4 for both
       lanes, every load width and sign, map responses and multiply/divide
     - passes in the bench, also in a THREADS = 3 build; load-to-use counts 3
   * - DR-2
     - high
     - ``r3 = r2 + 34`` followed by ``if r3 > r4 goto drop`` compared the old
       r3, because only the ALU lanes had the E bypass. The same held for
       addresses, store data, map arguments and the R0 of EXIT.
     - All six operand muxes take the E and W bypass.
     - bench ``hazards``: an ALU result used in the next bundle by a branch, a
       load address, store data, a map call and EXIT
     - passes in the bench
   * - DR-3
     - high
     - Two multiplies in one bundle livelock on replay; a multiply beside a
       map call wakes the thread early; a late product overwrites a higher
       slot's write of the same register.
     - At most one long operation a bundle, none beside EXIT or LOOP, no other
       slot writing its destination; the decoder aborts otherwise. A
       per-thread scoreboard of the third write port is checked in D.
     - bench ``illegal`` for each illegal form; ``hazards`` and ``random``
       for legal long operations with map delays of 1 to 60 cycles
     - passes in the bench
   * - DR-4
     - high
     - A 4-byte load at packet offset 30 spans window words 3 and 4, and one
       window macro has one read port.
     - Window words are interleaved over an even and an odd macro, so any
       access of up to 8 bytes touches one word of each. Stack accesses must
       be aligned.
     - bench ``hazards``: loads at offsets 22, 26, 30, 38 and 46 and a 2-byte
       store at 31; ``illegal``: a misaligned stack access
     - passes in the bench
   * - DR-5
     - high
     - After a core reset alone, a response to a lookup from before the reset,
       tagged only with the thread, is taken as the answer to a new lookup. A
       packet tail is taken as a packet, and a cut egress packet never ends.
     - The map tag holds a 2-bit epoch and the thread; unmatched responses are
       dropped and counted. ``pkt_first`` and ``egr_first`` frame packets.
     - bench ``core_reset``
     - passes in the bench
   * - DR-6
     - high
     - One source point a bump on the 50 um checkerboard gives about 5% of
       static drop against 2.4% at full load.
     - 16 um pads with source points along their straps, fine-pitch M9 straps
       under every bump column, M8 straps under every bump row, and the north
       macro row straddling a bump row.
     - sign-off ir check on the first placed database
     - passes on the placed database: 1.38% VDD, 1.56% VSS; routed check open
   * - DR-7
     - high
     - Ungated handshake flip-flops beside flip-flops behind two or three gates
       differ by about 130 ps of insertion.
     - Every flip-flop and macro clock pin of ``clk`` sits behind exactly two
       gates of the same cell.
     - sign-off timing after the clock tree; own insertion and skew script
     - passes on route-1: 270 ps insertion, 22 ps skew at SS
   * - DR-8
     - high
     - Parked threads have lookups outstanding, so a whole-core gate that waits
       for every thread to be idle never closes.
     - The core gate closes when no thread is ready and nothing is in
       transfer; the twin gate registers the valids and opens it a cycle later.
     - bench ``idle`` and ``gating``: a response and a packet in the first
       cycle after the gate closes
     - passes in the bench
   * - DR-9
     - medium
     - At power-up the gate enables are unknown, so synchronous reset never
       reaches the logic behind them.
     - The synchronised core reset, held four cycles past release, forces
       every gate open.
     - four-state reset simulation of the final netlist; gate-level runs from
       random starts
     - passes on the synthesized netlist; final netlist open
   * - DR-10
     - medium
     - The peak-issue limit of 2.7 against 3 / 1.111 = 2.70027 fails on one
       lost cycle in 10,000, or on a clock rounded to 1.112 ns.
     - The bench drives 555 and 556 ps half periods and fails on any lost
       issue cycle.
     - bench ``full_load``
     - passes: 2.70027, no lost cycle
   * - DR-11
     - low
     - The plan said the kit had no Liberty for the register-file macros; only
       their Verilog models have other ports.
     - The project writes the two models.
     - sign-off macros check
     - passes on route-1
   * - DR-12
     - high
     - The epoch was cleared by a register-port reset alone, so a thread parked
       on a lookup saw its response dropped and stayed parked.
     - The epoch is cleared only while both resets are asserted.
     - bench ``cfg_reset``
     - passes in the bench
   * - DR-13
     - high
     - Threads end out of order and no port tied a verdict to its packet, so the
       egress queue could apply one packet's verdict to another.
     - ``pkt_id`` is taken with ``pkt_first`` and returned in the descriptor;
       egress order is free.
     - bench ``random`` and ``traffic`` runs, matched on the identifier
     - passes in the bench
   * - DR-14
     - high
     - Clearing ``CORE_CTRL.ENABLE`` stopped the twin gate, which clocked the
       register-port crossing, so the bit could never be set again.
     - The crossing and ``CORE_CTRL`` sit behind an always-open port gate of
       the same depth; ready outputs are low before the twin gate closes.
     - bench ``gating``: enable cleared and set again
     - passes in the bench
   * - DR-15
     - high
     - A lone thread's divide parks it, no thread is ready, the core gate
       closes and the divider stops for good.
     - The core gate stays open while a stage is valid, a load is outstanding
       or the multiply/divide unit is busy. Only threads parked on maps count
       as idle.
     - bench ``gating`` with the ``divide_alone`` case
     - passes in the bench
   * - DR-16
     - high
     - With squash and replay, a load's consumer on a lone thread reaches E
       five cycles after the load, against a limit of four.
     - A load hazard holds the bundle in D, with T and F stalled, until the W
       data is forwarded. Replay stays for long operations.
     - bench ``hazards``: load-to-use counted from the cycle counters
     - passes: the bench counts load-to-use at 3 cycles
   * - DR-17
     - medium
     - Loop counters loaded only at program start leave an inner loop with no
       count on the second pass of its outer loop.
     - LOOPSET loads a counter from the loop-bound table, placed ahead of every
       loop.
     - bench ``loops``: two outer passes over an inner loop of three
     - passes in the bench
