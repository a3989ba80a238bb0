Jhansi-PPE design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. A second set of cases was
found later by reading the plan and the requirements. A third set, DR-18 to DR-21,
came from a review of the specification's changes since the plan, which worked
cases through the requirements, the plan, both specifications and the RTL. A
fourth set, DR-22 to DR-25, came from a review of the plan's 1 GHz grade,
which recomputed the budgets from release 1.0's timing reports. A fifth set,
DR-26 to DR-29, came from a review of the plan's power recovery for release
1.2. A sixth set, DR-30 to DR-34, came from a review of the plan's spare
cells and the byte-swap ECO for release 1.3. Each row gives the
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
   * - DR-18
     - high
     - With one thread enabled and loading, a ``pkt_first`` that cuts its
       packet is refused while no thread is idle, and the thread leaves
       loading only on the old packet's last word or on that refused word, so
       the packet port hangs. The same rule made ``pkt_ready`` follow
       ``pkt_first`` within the cycle.
     - Ingress takes a first word whenever its queue has room, ends a cut
       packet at the queue head and claims a thread there once one is idle.
       ``pkt_ready`` comes from a register, and the ready outputs take the
       registered reset, so no output follows an input within the cycle in
       any mode.
     - bench ``ingress_cut`` (cases ``cut_one`` and ``cut_busy``, every input
       glitched in each cycle); the output checks of every run;
       ``make port-paths`` in each mode (``runs/port_paths.rst``)
     - failed on the frozen RTL (hang, and outputs that followed the
       inputs); passes on the corrected RTL, with no input-to-output path in
       any mode
   * - DR-19
     - high
     - A ``BUNDLE_WRITE`` is acknowledged on the core side, and a core reset
       clears that side before the register port has seen it. The request
       then crosses again and the bundle is written a second time from
       staging that the reset cleared. Reads return values after the reset,
       and ``THREAD_EN`` or ``CORE_CTRL`` writes are applied again.
     - The register port's core half is reset by the register-port reset
       alone. A core reset holds off an access that has not been performed,
       and ``BUNDLE_DATA`` with a pending bundle write belongs to the register
       port, so every access is performed exactly once.
     - bench ``reset_access``: a core reset at each of 30 cycle offsets across
       a ``BUNDLE_WRITE``, a ``THREAD_EN`` write, a ``CORE_CTRL`` write and a
       read
     - failed on the frozen RTL; passes on the corrected RTL
   * - DR-20
     - high
     - Egress served the lowest-numbered ended thread, so under back-pressure
       threads 0 and 1 alternate and the packets of threads 2 and 3 never
       leave.
     - Egress serves ended threads in the order in which their programs
       ended. The interface specification bounds a packet's wait at
       ``THREADS`` - 1 packets and 195 words of others.
     - bench ``egress_order``: 512-byte packets on four threads with
       ``egr_ready`` high every other cycle, the bound checked for every
       packet
     - failed on the frozen RTL; passes on the corrected RTL
   * - DR-21
     - medium
     - A register-port reset, and while it is asserted a core reset, clear the
       epoch and set it back to its value before the resets, so an old map
       response wakes a new lookup of the same thread.
     - The two resets may overlap only at power-up or while the core has no
       map request outstanding, as the specification and the integration
       notes state. The core cannot tell power-up from an overlap in
       operation without another input, so the design is unchanged.
     - bench ``resets``: each reset alone with a lookup outstanding and the
       old response returned after it; a testbench check that fires on an
       overlap with a request outstanding, seen to fail on a bad-input run
     - handled by the stated rule; the overlap itself stays unsafe and is
       listed among the open items
   * - DR-22
     - medium
     - At 1 GHz the map interface's port budgets shrink by 111 ps.
       ``map_req_ready`` into the map queue's fill count and
       ``map_rsp_valid`` into the payload clock gate's enable, checked at the
       gate's own clock pin, miss, and ``map_req_data``, the queue entry at
       the head pointer, keeps about 4 ps.
     - ``map_req_data`` comes from a head register, ``map_req_ready`` only
       selects the next head, fill count and head entry, and the response
       gates open on ``map_rsp_ready``, so ``map_rsp_valid`` ends at
       flip-flops (commit d089e5c). Every port endpoint is listed with its
       1 GHz slack.
     - the 1 GHz sign-off in every mode; ``make port-clock`` lists every port
       with its setup and hold slack (run record Closure of the 1 GHz grade)
     - closed on run route-1g-2: sign-off passes in every mode; the worst
       port paths keep +21.6 ps of setup at SS (``map_rsp_valid`` into the
       response registers) and +5.4 ps of hold at FF, and every port is
       listed in ``runs/port_endpoints_1ghz_SS.txt`` and ``_FF.txt``
   * - DR-23
     - medium
     - Neighbours balance their trees to the block's published mean clock
       arrival. A grade with a rebuilt tree can pass its own sign-off, whose
       budgets count from its own mean, while a neighbour sees the
       difference.
     - The mean arrival of the ``clk`` registers stays within 5 ps of release
       1.0's (271.4, 200.0 and 161.4 ps at SS, TT and FF), and every port
       path keeps 5 ps of setup and hold slack. Two buffers at the clock
       root bring both grades' trees there.
     - ``make port-clock`` at SS, TT and FF on each grade's routed database
     - closed on runs route-8 and route-1g-2: 272.6 / 198.8 / 159.2 ps and
       272.5 / 200.2 / 161.5 ps, every port path at +5.4 ps or more
   * - DR-24
     - low
     - Closing the bypass loop by useful skew alone would delay the M-stage
       lane data by about 68 ps at SS, taking hold at FF below zero and the
       latest clock arrival to the 350 ps limit.
     - Useful skew stays within the insertion headroom, about 40 ps at SS.
       Insertion delay and skew at SS, TT and FF and hold at SS and FF are
       targets of the 1 GHz grade.
     - ``make check-clock-tree`` and the sign-off's hold at SS and FF on the
       grade's database
     - closed on run route-1g-2 with no useful skew: insertion 307.3 /
       225.4 / 182.7 ps, skew 23.9 / 19.5 / 19.4 ps, hold +13.0 ps at SS and
       +3.6 ps at FF
   * - DR-25
     - low
     - The grade's limits kept the macros at 3 mW and 2 mW, so the drop
       check under-counted full load at 1 GHz.
     - The grade's locked limits set 3.33 mW and 2.22 mW, the same energy per
       access, and the project's power reports scale the macros the same way.
     - the sign-off's drop check on the grade's database
     - closed on run route-1g-2: drop 1.77% (12.4 mV) with every macro at
       3.33 or 2.22 mW
   * - DR-26
     - high
     - A goal on the command's total power would count 9.46 mW of the
       macros' placeholder tables, mostly energy per clock edge, and giving
       each two-port macro's ports a gate of their own would pass it with no
       standard cell saved.
     - The recovery is judged on the standard cells alone: the command's
       clock, sequential and combinational power, and the project's own
       full-load report. The gates in front of the macros stay as released,
       and the macro part is reported beside.
     - both grades' sign-off power check and own full-load reports
     - closed on runs route-10 and route-1g-4: standard cells at full load
       8.51 and 9.66 mW by the command and 10.52 and 12.17 mW by the own
       report, with the macro part of 33.48 and 36.83 mW beside; the macro
       gates are those of release 1.1
   * - DR-27
     - medium
     - A 1 GHz goal scaled from the 900 MHz macro part assumed 37.18 mW of
       macros where the grade's sign-off reads 36.85 mW, which asked for
       9.7% of the standard cells, not 10%.
     - Each grade's target comes from its own release 1.1 split: at most
       9.19 mW at 900 MHz and 9.93 mW at 1 GHz by the command.
     - the 1 GHz grade's sign-off power check
     - closed on run route-1g-4: 9.66 mW of standard cells against the
       grade's own target of 9.93 mW
   * - DR-28
     - medium
     - The 900 MHz root already used the fastest choice, so a tree rebuilt
       later could not be brought back to the published arrival, and
       rebuilds without a deliberate change had moved it by 9 to 14 ps.
     - A tree is accepted only when the port clock check passes at SS, TT
       and FF; a faster root option comes before a later tree; the
       estimate's offsets are measured again on changed clock routing; hold
       buffers on the packet inputs if port hold falls below 5 ps.
     - ``make port-clock`` on both grades' routed databases
     - closed on runs route-10 and route-1g-4: both new trees pass at SS, TT
       and FF, the 900 MHz grade by +4.2 / +4.3 / +4.3 ps and the 1 GHz
       grade by -1.1 / +1.1 / +2.7 ps; the estimate's offsets held within
       0.6 ps on both; port hold at FF is +5.7 and +11.7 ps, so no hold
       buffers were added. In release 1.5 the 1 GHz ECO eco-1g-7 read
       +4.6 ps of port hold at FF; that grade's hold repair now keeps 7 ps
       before routing, and eco-1g-9 reads +5.2 ps
   * - DR-29
     - low
     - Opening the map response registers' gate on map_rsp_valid and
       map_rsp_ready saves 0.064 mW but puts a port input on a clock gate's
       enable, which is checked at the gate's clock pin and misses at 1 GHz.
     - No port input reaches a clock gate's enable, and a fix tried on one
       grade is timed in both before it is kept.
     - both grades' sign-off timing and the port clock check
     - closed on runs route-10 and route-1g-4: no clock gate was added or
       changed; the new isolation gates are enabled by internal write and
       offer signals, and both grades' sign-off timing and port clock check
       pass
   * - DR-30
     - high
     - A spare flip-flop with its clock tied off stops the own clock-gating
       check, which traces every flop's clock to a port ("clock gating:
       FAIL" in both grades), and can show as an unclocked register; using
       it later would add a sink to the tree, which the ECO's frozen clock
       tree rejects.
     - Spare flops are ordinary sinks of the core clock below the core
       gate, D tied low, Q open, outside the scan chains, and the own
       checks count them as they are.
     - the bases' own clock-gating, scan and spare checks, and the placed
       timing check
     - closed on runs route-12 and route-1g-7: the gating check finds all
       32 spare flops below the core gate (96.43% of flops gated with them,
       96.42% without); the scan check lists them outside the chains with
       the reason; the placed check finds every endpoint constrained; held
       again on route-13 and route-1g-12 (recording run of commit bd9ea77)
       and on route-14 and route-1g-13 (release run of commit 8ca9c22)
   * - DR-31
     - high
     - The group asked for a two-input mux, which the kit's libraries do
       not have, so the spare stage cannot find a master.
     - The group takes an AO22 with one of its inverters as the select, and
       every spare master is one the kit ships.
     - the spare stage's log and the bases' placement check
     - closed on runs route-12 and route-1g-7: the stage finds every master
       and places 32 whole groups; the spare check finds each group whole;
       held again on route-13 and route-1g-12, and on route-14 and
       route-1g-13
   * - DR-32
     - high
     - About 1% of the instances at x1 drive is 51 to 60 um2, which takes
       the 1 GHz grade from 55.73% to 55.96% or more against the band's
       56.0%; spares added to the routed database are never counted, since
       the utilization check reads the placed DEF.
     - At least 32 groups and at most 45 um2 with the tie cells, placed and
       fixed before global placement, counted by the placed check.
     - the bases' own utilization and spare checks
     - closed on runs route-12 and route-1g-7: 32 groups, 448 cells,
       44.32 um2; placed utilization 55.87% and 55.91% with the spares
       (55.67% and 55.72% without); the same on route-13 and route-1g-12,
       and on route-14 and route-1g-13
   * - DR-33
     - high
     - The locked bench runs only the test names that it lists and stops on
       any other, and the model's tests list 0xd7 as illegal, so a patch of
       the RTL, model, specification and cases alone leaves the byte-swap
       case unrun and the patched model failing.
     - The patch in ``eco/`` also changes the bench, the model's tests and
       the copy's design description, applied to a copy only; the project's
       own bench and cases stay equal to the locked copies.
     - the ECO configurations' bench, gate simulation and coverage checks,
       and the patched model's tests
     - closed: the patched copy's model tests pass (172), and the bench
       runs the byte-swap case inside its resets run on the patched RTL
       (``make eco-function``, both grades) and on the final netlists
       (runs eco-1 and eco-1g-1, again eco-2 and eco-1g-2, and eco-3 and
       eco-1g-3 in the release run)
   * - DR-34
     - high
     - Edits on existing nets alone cannot join two spares or drive a
       changed input; making 0xd7 legal alone gives the 0xd4 result, since
       each lane's swap select is opcode bit 3; and an edit only at the
       E-stage illegal register lets a 0xd7 that reads a pending load issue
       unheld.
     - New nets between spare cells and the pins that they take over are
       allowed; the swap select becomes bit 3 or an exact match of 0xd7;
       the legality edit goes into the logic behind the decoder's legal
       signal.
     - the byte-swap and illegal-bundle cases on the patched RTL, the model
       and both grades' final netlists; the ECO configurations' equiv and
       rtl checks
     - closed on runs eco-1 and eco-1g-1: each lane's legality edit sits at
       the decoder's opcode test, ahead of the hazard hold, the scoreboard
       and the pass into E; the swap select register takes bit 3 or 0xd7;
       the same edits pass again on eco-2 and eco-1g-2, and on eco-3 and
       eco-1g-3 in the release run
   * - DR-35
     - high
     - A register-port reset of one or two ``cfg_clk`` cycles in the middle
       of a write to ``BUNDLE_DATA[1]``, followed at once by a read of
       ``ID`` and of 0x104: the core half, reset from a synchroniser of its
       own, leaves reset while the ``cfg_clk`` half still holds the abandoned
       request and performs the write after the reset cleared the register,
       and the ``cfg_clk`` half answers the abandoned access, whose
       acknowledge the read of ``ID`` takes.
     - Only the ``cfg_clk`` half synchronises ``cfg_rst_n``; the core half
       takes its reset from that half's second flop, and the ``cfg_clk``
       half finishes an access whose request fell before it was done without
       answering it.
     - the bench's ``resets`` run (short register-port resets), the register
       port's release bench (``make sim-port-release``) and its planted fault
     - closed on runs route-24, route-1g-23, eco-10 and eco-1g-9 of the
       release run of 0de3976, and before them on route-17, route-1g-16,
       eco-5 and eco-1g-5: the bench passes at three, four and five threads
       and at both periods; the first layout of the mend, route-16, failed
       the crossing check and was replaced
   * - DR-36
     - high
     - A TAP reset with ``tap_tck`` stopped during a BIST run, then a program
       loaded at once: the TAP's flops reset synchronously on ``tap_tck``,
       so the run goes on, holds the macros and drops every bundle write,
       and at power-up with ``tap_tck`` stopped a run can start by itself.
     - The TAP's flops are cleared asynchronously by ``tap_trst_n``, which
       is released with ``tap_tms`` high.
     - the bench's ``tap_mbist`` run (TAP reset with ``tap_tck`` stopped,
       then a program and IDCODE)
     - closed on runs route-24, route-1g-23, eco-10 and eco-1g-9 of the
       release run of 0de3976, and before them on route-17, route-1g-16,
       eco-5 and eco-1g-5
   * - DR-37
     - medium
     - The static drop was signed off with the chip's bumps at one offset
       over the block, and the integration guide then required every copy at
       that offset, 200 um from the next one, which the 32 copies cannot
       keep.
     - The drop is swept over every offset of the bump array and signed off
       at the worst one; the placement rule is dropped.
     - ``make drop-offsets`` and ``make drop-check`` on each grade's routed
       layout, and the sign-off command's ir check at the worst offset
     - closed on runs route-24 and route-1g-23 of the release run of
       0de3976: the sign-off command read 1.68% and 1.84% of VSS drop at the
       worst offset, a VDD bump at (45, 45) um, with 1.5 um M8 and M9
       straps; with 1 um straps the worst offset read 2.40% and 2.56%
