Power recovery
==============

Release 1.2 lowers the standard-cell power of a full bundle in every cycle
in both grades. This record splits the power of release 1.1, names the
causes, and gives each fix with the runs that judged it.

Where the power goes
--------------------

``make power-by-unit`` (``scripts/power_by_unit.py``) reads the sign-off
command's per-instance table of the full-load run (TT, routed netlist,
extracted wires) and gives each cell to a unit and a part. Registers, clock
gates and named cells belong to the unit in their name. A cell without a
unit of its own, which is every combinational cell, every repair buffer and
every clock buffer, is shared among the units that its outputs load, in
equal parts per load pin and followed through further such cells to the
registers, macros and ports at the end. The parts are the command's: the
clock tree and the clock gates make up ``clock_power_mw``, the registers
``sequential_power_mw``, logic and repair buffers ``combinational_power_mw``.

Release 1.1 at 900 MHz (route-8, sign-off 10.217 mW of standard cells), in mW:

=============== ========== ======== ========= ======= ======= ======= =====
Unit            Clock tree Gates    Registers Logic   Repair  Total   Share
=============== ========== ======== ========= ======= ======= ======= =====
register files  0.300      0.016    0.237     1.318   0.780   2.652   26.0%
operand read    0.167      0.001    0.598     0.920   0.597   2.284   22.4%
write back      0.164      0.005    0.627     1.205   0.191   2.192   21.5%
load/store      0.168      0.008    0.188     0.385   0.163   0.912   8.9%
fetch           0.176      0.006    0.234     0.107   0.018   0.541   5.3%
decode          0.084      0.003    0.163     0.049   0.014   0.314   3.1%
multiply/divide 0.010      0.001    0.004     0.244   0.018   0.277   2.7%
core registers  0.081      0.005    0.100     0.059   0.014   0.259   2.5%
scheduler       0.035      0.008    0.056     0.105   0.023   0.227   2.2%
map interface   0.081      0.004    0.069     0.015   0.019   0.187   1.8%
the rest        0.160      0.014    0.068     0.111   0.019   0.371   3.6%
all             1.426      0.071    2.344     4.518   1.858   10.217  100%
=============== ========== ======== ========= ======= ======= ======= =====

Release 1.1 at 1 GHz (route-1g-2, sign-off 11.038 mW):

=============== ========== ======== ========= ======= ======= ======= =====
Unit            Clock tree Gates    Registers Logic   Repair  Total   Share
=============== ========== ======== ========= ======= ======= ======= =====
register files  0.330      0.018    0.255     1.443   0.772   2.817   25.5%
operand read    0.196      0.002    0.645     0.970   0.640   2.454   22.2%
write back      0.177      0.006    0.670     1.250   0.234   2.335   21.2%
load/store      0.180      0.009    0.205     0.435   0.191   1.020   9.2%
fetch           0.181      0.006    0.258     0.124   0.025   0.594   5.4%
the rest        0.516      0.036    0.497     0.634   0.130   1.818   16.5%
all             1.583      0.077    2.530     4.856   1.992   11.038  100%
=============== ========== ======== ========= ======= ======= ======= =====

The write-back unit's logic holds the two ALUs, whose results end in its
stage registers. The clock tree costs 1.40 mW at 900 MHz in 868 buffers.
Of that, 0.37 mW is the trunk below the core gate that reaches the 128
gates, 0.17 mW the operand registers' subtree and 0.29 mW the 697 buffers
below the other 104 gates, of which the register files' 40 gates, each in
front of one 64-bit register, take most of the buffers and little power,
since they open in 5% of cycles.

The causes
----------

The full-load run's own activity (the command's per-pin table) points at
three causes.

- Register-file writes. Each register of the four register files picks its
  next value from the two lanes' and the long port's write data, which go
  to all forty registers. The data change in most cycles, since the
  threads take turns, and every register's write select sees them, though
  at most three registers of one thread are written. The selects' input
  toggles and the buffer trees of this fan-out cost about 2.1 mW, the
  largest single item; the registers' own data pins toggle only on writes.
- Sizing. The flow repairs timing with a 10 ps margin at every stage, and
  the 900 MHz grade leaves 72 ps of setup slack at SS that no path needs.
  The 5,971 repair buffers and inverters and the cells upsized for the
  flow's estimate cost power on paths that do not need them.
- Operand reads. The operand registers toggle 0.39 to 0.44 times a cycle
  per bit on the four lane ports, which is the data itself, since the
  thread changes every cycle. The slot-2 ports toggle 0.03 and 0.18 times.
  Holding an unread port would save little, and a lane's A port must read
  zero for NEG, so this path was left as it is.
