Full-adder chains in the multiplier
===================================

After the Vt fix, placement missed by 175.6 ps. Every failing endpoint but the
packet-window write enables was a sum or carry row of the multiplier, whose
partial products are reduced by carry-save rows:

.. code-block:: text

   1    7.35  194.90   94.32  516.70 ^ _69048_/CON (FAx1_ASAP7_75t_L)
   1    6.95  188.61  100.64  660.13 ^ _69057_/CON (FAx1_ASAP7_75t_L)
   1    7.69  207.73  107.90  935.41 ^ _69116_/CON (FAx1_ASAP7_75t_L)
   1    8.00  213.39  111.69 1091.58 ^ _69117_/CON (FAx1_ASAP7_75t_L)
                               -175.62   slack (VIOLATED)

Synthesis had mapped the rows to 1,041 full-adder cells. The kit has that cell
in one size, with an inverted carry output of about 100 ps and 200 ps slew at
the slow corner, so repair cannot size it up, and six of them stood in series.
Synthesis now bars the cell and builds the rows from XOR, majority and AOI
cells, which repair can size.

====================== ============== ==============
Figure                 With the cell  Without
====================== ============== ==============
Synthesized cells      40,702         45,189
Cell area (um2)        11,249         11,590
Setup WNS at SS        -175.6 ps      -6.9 ps
Setup TNS at SS        -1,598 ps      -6.9 ps
Worst internal path    -175.6 ps      +82.1 ps
====================== ============== ==============

The only miss left is the ``map_rsp_ready`` output, by 6.9 ps. The packet-window
write enables, which had also missed, passed in this run. Their path starts at
``pkt_valid`` with a 450 ps budget and ends at a macro pin, so the ingress word
is to be registered before it is written.
