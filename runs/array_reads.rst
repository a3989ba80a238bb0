Array reads past the end
========================

Synthesis warns that three reads can pass the end of their arrays, where
simulation gives x and the netlist any value:

- ``rtl/jp_egress.sv``, the reads of ``length`` and ``verdict`` at a start,
  arrays of THREADS entries indexed by the 3-bit ``next_thread``;
- ``rtl/jp_map_if.sv``, the read of ``ring``, three entries indexed by the
  2-bit ``ring_head``.

Each index is shown in range by an assertion in the RTL, not by recoding the
read, so that the netlist stays that of the signed-off design. The
assertions sit in simulation-only blocks, which synthesis does not read.

=================== ========================================================
Read                Why the index stays in range
=================== ========================================================
``length``,         ``next_thread`` is the head of the egress order list,
``verdict``         and a start needs a waiting entry. Every entry is an
                    ended thread's number, which the scheduler picks below
                    THREADS. The assertion checks ``next_thread`` at every
                    start out of reset, the only time the read is used.
``ring``            ``ring_head`` resets to 0 and moves only to its step,
                    which wraps to 0 after RING - 1. The assertion checks it
                    on every control clock out of reset.
=================== ========================================================

Both assertions hold in the twelve bench runs of the four-state simulator
and in the nine three-thread runs of ``make sim-threads3``, where the egress
arrays have three entries behind a 2-bit index. ``make synth`` wrote the same
netlist before and after the change (MD5 a170f82184bf6dba6438c6c91eba1d55),
and the three warnings remain in its log, since synthesis does not read the
assertions. The sign-off command's lock, design and bench checks pass on the
changed RTL.

``make sim-index-fault`` plants a fault for each in a copy of the RTL and
passes only when the bench run fails on the assertion's message:

.. code-block:: text

   simulator: test=random with the ring fault
     caught, exit 1: ERROR: build/sim_index_fault/jp_map_if.sv:214: jp_map_if: ring_head 3 points past the end of the ring
   simulator: test=random with the thread fault
     caught, exit 1: ERROR: build/sim_index_fault/jp_egress.sv:206: jp_egress: start reads thread 4 past the end of length and verdict

Weakness: no sign-off run wraps the ring pointers. Only ``test=random`` at
seed 1 reads the ring at all (two pops, at most two requests queued), so an
error in the wrap itself passes every sign-off run, and the index fault
therefore jumps past the end rather than stepping there. The ring cases
``random3`` and ``random4`` were added for the wrap in release 1.4
(Jhansi-PPE verification, Map request ring). For the bases they run outside
the sign-off bench, whose twelve runs are all taken, with ``+test=random
+seed=3`` and ``+seed=4``, and the ECOs' patched random run compares
``random3``. Each wraps both pointers 262 to 384 times and fills the ring
one to five times a run, in Verilator and on all four release 1.3 netlists. ``make
sim-ring-fault`` plants three wrap faults that every sign-off run passes,
and both ring cases fail on each of them:

============== ====================================== =========================
Fault          Change                                 First error in random3
============== ====================================== =========================
``tail_early`` the tail wraps at ``RING`` - 2         cycle 2,634, a map
                                                      request that is unknown
``head_skip``  the head steps from ``RING`` - 1 to 1  cycle 2,649, a second
                                                      request with one tag
``ring_short`` both pointers wrap at ``RING`` - 2     cycle 9,408, at the
                                                      first full ring
============== ====================================== =========================
