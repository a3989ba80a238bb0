Jhansi-PPE interface specification
==================================

This is what you see at the ports and registers of ``jhansi_ppe``. Every
valid/ready port transfers a word in a cycle in which both valid and ready are
high at the rising edge of its clock. A sender that raises valid holds it and
its data until the transfer. A ready output may be low in any cycle, so a
sender must never assume that a word is taken.

Ports
-----

Packet input, west edge, on ``clk``, 450 ps budget:

=============== === ===== =====================================================
Port            Dir Width Meaning
=============== === ===== =====================================================
``pkt_valid``   in  1     word offered
``pkt_ready``   out 1     word taken when both are high
``pkt_data``    in  64    packet bytes, byte 0 in bits 7:0
``pkt_first``   in  1     first word of a packet
``pkt_last``    in  1     last word of a packet
``pkt_bytes``   in  3     valid bytes in the last word, 0 meaning 8
``pkt_id``      in  8     packet identifier, read with ``pkt_first``
=============== === ===== =====================================================

Egress, east edge, on ``clk``, 500 ps budget:

=============== === ===== =====================================================
Port            Dir Width Meaning
=============== === ===== =====================================================
``egr_valid``   out 1     word offered
``egr_ready``   in  1     word taken when both are high
``egr_data``    out 64    descriptor, then packet bytes
``egr_first``   out 1     descriptor word
``egr_last``    out 1     last word of the packet
``egr_bytes``   out 3     valid bytes in the last word, 0 meaning 8
=============== === ===== =====================================================

Map interface, north edge, on ``clk``, 600 ps budget:

================= === ===== ===================================================
Port              Dir Width Meaning
================= === ===== ===================================================
``map_req_valid`` out 1     request offered
``map_req_ready`` in  1     request taken when both are high
``map_req_data``  out 128   request, below
``map_rsp_valid`` in  1     response offered
``map_rsp_ready`` out 1     response taken when both are high
``map_rsp_data``  in  64    value for R0
``map_rsp_tag``   in  5     the request's tag
================= === ===== ===================================================

Register port, south edge, on ``cfg_clk``, 2.5 ns budget:

=============== === ===== =====================================================
Port            Dir Width Meaning
=============== === ===== =====================================================
``cfg_clk``     in  1     register-port clock, 200 MHz
``cfg_rst_n``   in  1     register-port reset, asynchronous, active low
``cfg_req``     in  1     access request
``cfg_ack``     out 1     access done
``cfg_we``      in  1     1 for a write
``cfg_addr``    in  32    byte address
``cfg_wdata``   in  32    write data
``cfg_rdata``   out 32    read data, valid while ``cfg_ack`` is high
=============== === ===== =====================================================

Test and clocks, south edge:

=============== === ===== =====================================================
Port            Dir Width Meaning
=============== === ===== =====================================================
``clk``         in  1     core clock, 900 MHz, centre of the south edge
``rst_n``       in  1     core reset, asynchronous, active low
``test_mode``   in  1     scan test mode
``scan_en``     in  1     scan shift enable
``scan_in``     in  16    chain inputs
``scan_out``    out 16    chain outputs
``tap_tck``     in  1     TAP clock, 100 MHz
``tap_trst_n``  in  1     TAP reset, asynchronous, active low, acts without ``tap_tck``
``tap_tms``     in  1     TAP mode select
``tap_tdi``     in  1     TAP data in
``tap_tdo``     out 1     TAP data out, changes on the falling edge of ``tap_tck``
=============== === ===== =====================================================

Packet input
------------

A packet is one to 64 words, from a word with ``pkt_first`` to a word with
``pkt_last`` (both on a one-word packet). Its length in bytes is eight per word
before the last, plus ``pkt_bytes`` of the last. Words past the 64th are taken
and dropped, and the length stops at 512. Words that arrive before any
``pkt_first`` after a core reset are taken and dropped. A ``pkt_first`` in the
middle of a packet ends the old packet there and starts a new one. The cut
packet's length is eight bytes for every word taken, up to 512.

A word is taken whenever the core's queue of two words has room, a first word
too. A taken word is written into the packet window in a later cycle in which
no load or store uses the windows. A packet's thread is chosen when its first
word reaches the head of the queue, and that word waits there until a thread
is idle and enabled. A first word that cuts a packet first ends the old packet
at the words taken so far, whose program then starts, and then waits for a
thread in the same way. A packet's program starts once its last word is in
the window.

``pkt_ready`` is computed from registers and never follows an input within the
cycle. It is high in a cycle in which ``pkt_valid`` was high in the cycle
before, the queue has room for a word, ``CORE_CTRL.ENABLE`` is 1, and the core
is neither in reset nor in the four cycles after it. A sender that holds
``pkt_valid`` high and the queue never full therefore moves one word a cycle.

Egress
------

Every packet leaves as a descriptor word, with ``egr_first``, followed for PASS,
TX and REDIRECT by the packet's bytes from its window. The descriptor alone
carries ``egr_last`` for ABORTED and DROP. ``egr_bytes`` is 0 on every word but
the last packet word. Bytes of the last word past the packet's length carry
whatever the window holds there, and you must not compare them.

=========== ======================================================
Bits        Descriptor field
=========== ======================================================
7:0         verdict, 0 to 4
15:8        packet identifier, as taken with ``pkt_first``
25:16       packet length in bytes
31:26       zero
34:32       thread
39:35       zero
43:40       abort cause
63:44       zero
=========== ======================================================

Packets leave in the order in which their programs end, so a packet that
arrived later may leave first, and the identifier ties each verdict to its
packet. Once a program has ended, at most ``THREADS`` - 1 = 3 other packets
leave ahead of its descriptor. Since a packet is at most 65 words, at most 195
words of other packets are taken on egress between the end of a program and
the transfer of its descriptor, however ``egr_ready`` is held back. After a core reset the next word is a descriptor with ``egr_first``, so
the egress queue closes a packet that the reset cut.

Map interface
-------------

=========== ===================================================
Bits        Request field
=========== ===================================================
63:0        R2 of the calling thread (the key)
95:64       R1 bits 31:0 (the map)
103:96      function, ``imm[7:0]`` of the CALL
108:104     tag: epoch in 108:107, thread in 106:104
127:109     zero
=========== ===================================================

Requests leave in the order in which their CALL bundles executed.
``map_req_data`` comes from a register that holds the request at the head of
the core's map queue, and ``map_req_ready`` only selects the next state of the
queue's head, fill count and head register. The response registers' clock
gates open on ``map_rsp_ready``, so ``map_rsp_valid`` only selects what those
registers load. Responses may
come back in any order and at any time. A response whose tag names a thread of
the current epoch that is parked on a map call is written to that thread's R0.
Any other response is taken, dropped and counted in ``MAP_DROPPED``.
``map_rsp_ready`` is computed from registers. It is low while the core gate is
closed, while ``CORE_CTRL.ENABLE`` is 0, while a taken response waits for the
third write port, which a load or the multiply/divide unit holds, and while
the core is in reset or in the four cycles after it. It is high in every other
cycle.

No output of ``jhansi_ppe`` depends on an input within the same cycle, in any
mode.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. You raise ``cfg_req`` with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and hold them. The core performs the
access in its own clock domain and raises ``cfg_ack``, with ``cfg_rdata`` valid
for a read. You then lower ``cfg_req``, and the core lowers ``cfg_ack``. The
next access may start once ``cfg_ack`` is low. An access takes five or six
rising edges of ``cfg_clk``, counted from the first edge that samples
``cfg_req`` high to the first that samples ``cfg_ack`` high, both included.

Every access is performed exactly once. While the core is in reset, an access
that has not been performed waits, and is performed and answered after the
reset ends. An access that the core had already performed when its reset began
is answered with its data, also while the reset lasts, and is not performed
again. While the register port is in reset, ``cfg_ack`` is
low and ``cfg_req`` is ignored. An access abandoned by a register-port reset
may or may not have been performed, and is never answered. After
``cfg_rst_n`` rises, the port takes a request from the third rising edge of
``cfg_clk`` (the fourth if the rise is too close to an edge to be seen by it).
A request raised earlier waits for that edge, and its access then takes five
or six edges counted from it.

Registers
---------

All registers are 32 bits wide at word-aligned byte addresses. Unlisted
addresses read 0 and ignore writes. A core reset restores the reset values,
but for ``BUNDLE_DATA``, which the register-port reset alone clears. A bundle
write that was acknowledged before a core reset is completed across it, from
the staged bundle.

=========== ================== ==== ========= ===================================
Address     Name               Type Reset     Fields
=========== ================== ==== ========= ===================================
0x000       ``ID``             RO   see text  0x4A50_0001 with ``THREADS`` in 11:8
0x004       ``CORE_CTRL``      RW   0         bit 0 ``ENABLE``
0x008       ``ENTRY_PC``       RW   0         8:0 first bundle of every program
0x00C       ``THREAD_EN``      RW   0         one bit a thread
0x010       ``THREAD_STATE``   RO   0         three bits a thread, state codes of
                                              the specification
0x014       ``EPOCH``          RO   --        1:0 current epoch
0x020       ``PERF_CTRL``      WO   --        write bit 0 to snapshot the counters
0x024       ``PERF_CYCLES``    RO   0         core-gate-open cycles at the snapshot
0x028       ``PERF_BUNDLES``   RO   0         bundles issued and not squashed
0x02C       ``PERF_INSTRS``    RO   0         non-no-op instructions in them
0x030       ``PERF_SQUASHES``  RO   0         bundles squashed
0x034       ``MAP_DROPPED``    RO   0         dropped map responses, saturating
0x040-0x07C ``LOOP_BOUND[n]``  RW   0         15:0 bound of entry n, n = 0 to 15
0x100-0x114 ``BUNDLE_DATA[n]`` RW   0         word n of the staged bundle
0x118       ``BUNDLE_WRITE``   WO   --        8:0 index; writes the staged bundle
=========== ================== ==== ========= ===================================

``BUNDLE_DATA[0]`` holds bundle bits 31:0 and ``BUNDLE_DATA[5]`` bits 191:160.
A write to ``BUNDLE_WRITE`` stores the staged bundle at the index and takes the
bank for one cycle. The bundle store can only be written, never read, through
the register port.

The counters count while the core gate is open, wrap at 2^32, and are cleared
by a core reset. A bundle that ends its program, by EXIT or by an abort,
counts as issued, and ``PERF_INSTRS`` counts the instructions of every issued
bundle that are not no-ops. ``PERF_CYCLES``, ``PERF_BUNDLES``, ``PERF_INSTRS`` and
``PERF_SQUASHES`` read the values held at the last snapshot, all taken in the
same cycle. ``MAP_DROPPED`` reads the live count.

Writing ``CORE_CTRL.ENABLE`` to 0 stops issue, ingress and map responses at
the next cycle, and the twin gate closes. Egress and map requests then offer
no new word, but a word already offered stays valid and may be taken while
``ENABLE`` is 0. Writing ``CORE_CTRL.ENABLE`` to 1 starts them again, with all
thread state kept.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0001.

=========== ============ ======= ===========================================
Instruction Code         Length  Data register
=========== ============ ======= ===========================================
IDCODE      0b0001       32      0x04A5_0001, also after Test-Logic-Reset
MBIST_CTRL  0b1000       4       bit 0 start, bit 1 inject a fault, bits 3:2
                                 zero
MBIST_STAT  0b1001       16      bit 0 done, bit 1 fail, bits 5:2 first failing
                                 macro, bits 15:6 zero
BYPASS      0b1111       1       bypass, and every unlisted code
=========== ============ ======= ===========================================

Update-DR of MBIST_CTRL with bit 0 set starts a run; the start crosses into the
core clock domain, and the run ends in about 3,000 ``clk`` cycles. Capture-DR
of MBIST_STAT reads the result. From the Update-DR that starts a run until the
run ends, MBIST_STAT reads 0 in every field, even after a macro has failed. A
start during a run begins a new run, and MBIST_STAT reads 0 until the newest
run ends. Then the fail bit shows whether a macro failed in that run, and bits
5:2 give the first one that failed. The
macros are numbered 0 to 9: bundle-store bank 0 wide and narrow, bank 1 wide
and narrow, stacks 0 to 3, window even and odd.

Where requests meet
-------------------

=========================================== ==========================================
Meeting                                     Outcome
=========================================== ==========================================
Load or store against ingress at a window   The load or store goes; the ingress
                                            word waits in the core's queue
Load or store against egress at a window    The load or store goes; egress waits
Ingress write against a draining thread     Cannot meet: ingress writes only the
                                            window of a loading thread
Register-port write against fetch, one bank The write goes; no bundle issues from
                                            that bank that cycle
Load, multiply/divide and map response on   Load first, then multiply/divide, then
the third write port                        the map response, which waits with
                                            ``map_rsp_ready`` low
Two slots of one bundle, one register       The higher slot wins
Lane write and third port, one register,    Cannot meet: the scoreboard holds or
one cycle                                   replays the bundle in D
Multiply/divide busy, second request        The second bundle is squashed and
                                            replayed once the unit is free
Two map responses for one thread            The first is written and wakes the
                                            thread; the second is dropped
Map response from an older epoch            Dropped and counted
Register-port access across a core reset    Performed once, before or after the
                                            reset. Answered during the reset if
                                            performed before it, else once the
                                            core leaves reset
Core reset and register-port reset          Allowed only at power-up or with no
overlapping                                 map request of the core outstanding
First word behind a packet that it cuts     Ends the cut packet, then waits at
                                            the queue head for a thread
Several programs ended, egress held back    Packets leave in the order in which
                                            their programs ended
Register-port reset during an access        Abandoned; the core runs on
Packets finishing out of order              Free; the descriptor names the packet
=========================================== ==========================================
