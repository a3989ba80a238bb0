Paths from inputs to outputs
============================

No output of ``jhansi_ppe`` may depend combinationally on an input in any mode
(the design review, DR-18). ``make port-paths`` checks
that on a DEF, the placed one by default (``PORT_PATHS_DEF`` names another). It
reads the layout with the slow-corner cells and, in one timer session for each
sign-off mode, the mode's constraints as sign-off reads them. From every
output it walks back through nets and cell arcs (logic, tristate enables,
asynchronous set and clear, open latches) and stops at register and latch
outputs and at arcs that the mode's case analysis disables. Exceptions do not
stop it, so false and unconstrained paths count. Every input that it reaches,
the three clock ports aside, is a path.

Each mode prints ``in-to-out paths: none in MODE`` only when it finds none. A
path, a missing file, a crash or a session that ends early fails the target.
``make port-paths-fault`` plants a buffer from ``pkt_valid`` to a new output
and passes only when the check reports that path.

Results
-------

=================================== ========================== ========================== ==========================
Layout                              func                       shift                      mbist
=================================== ========================== ========================== ==========================
RTL f8b26cf, placed (cts-1)         ``pkt_first`` to           ``pkt_first`` to           ``pkt_first`` to
                                    ``pkt_ready``              ``pkt_ready``; ``rst_n``   ``pkt_ready``
                                                               to ``pkt_ready`` and
                                                               ``map_rsp_ready``
RTL 4ccdcc2, placed (route-4)       none                       none                       none
RTL 4ccdcc2, routed (route-4)       none                       none                       none
RTL 687aa86, placed (route-5)       none                       none                       none
RTL 687aa86, routed (route-5)       none                       none                       none
RTL 687aa86, placed (route-6)       none                       none                       none
RTL 687aa86, routed (route-6)       none                       none                       none
=================================== ========================== ========================== ==========================

On the RTL of commit f8b26cf, ``pkt_ready`` followed ``pkt_first`` through
two cells in every mode. In shift mode ``test_mode`` takes ``rst_n`` past its
synchroniser to the core reset, and the reset gated both ready outputs:

.. code-block:: text

   in-to-out path: shift: rst_n -> map_rsp_ready
   in-to-out path: shift: pkt_first -> pkt_ready
   in-to-out path: shift: rst_n -> pkt_ready
   in-to-out paths: FAIL, shift has 3 input-to-output paths into 2 outputs: map_rsp_ready, pkt_ready

   Startpoint: pkt_first (input port clocked by clk)
   Endpoint: pkt_ready (output port clocked by clk)
        450.0  450.0 v input external delay
     2   13.0  463.0 v pkt_first (in)
     2   15.0  478.0 ^ _44803_/Y (AOI21x1_ASAP7_75t_SL)
     1   29.7  507.6 ^ output486/Y (BUFx2_ASAP7_75t_SL)
          0.0  507.6 ^ pkt_ready (out)
               120.1   slack (MET)

Commit 4ccdcc2 drives ``pkt_ready`` from a register and takes the registered
reset for both ready outputs. The routed database of route-4 gave:

.. code-block:: text

   in-to-out paths: walked 10021 pins back from the outputs, arcs met by role: wire 5697 combinational 25201 {Reg Clk to Q} 1122
   in-to-out paths: none in func
   in-to-out paths: walked 10139 pins back from the outputs, arcs met by role: wire 5748 combinational 25268 {Reg Clk to Q} 1138
   in-to-out paths: none in shift
   in-to-out paths: walked 10021 pins back from the outputs, arcs met by role: wire 5697 combinational 25201 {Reg Clk to Q} 1122
   in-to-out paths: none in mbist

The planted buffer on the placed database of route-4 was caught:

.. code-block:: text

   in-to-out path: func: pkt_valid -> planted_out
   in-to-out paths: FAIL, func has 1 input-to-output paths into 1 outputs: planted_out

The walk follows the arcs of the cells' and memories' timing views only. The
memory views have no arc from an input to an output, so a path through a
memory would be missed if a view lacked one. No asynchronous set or clear arc
lay in any output's cone, so that part of the walk ran only on the planted
case's logic, not on such an arc.
