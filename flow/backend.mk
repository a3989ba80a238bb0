# Jhansi-PPE back-end settings

# Constraints for the steps after the tree
# The flow unsets SDC_FILE before these steps, so the path goes by a name of
# its own.
export BACKEND_SDC_FILE = $(SDC_FILE)

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Super-low-Vt buffers take about 40 ps off the insertion delay at SS.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# Sinks in a leaf cluster. On the 900 MHz placement with the 1.5 um M8 and
# M9 straps, clusters of 24 gave a tree of 9 to 11 levels whose mean arrival
# lay 27 ps past the published one with every root choice, and clusters of 32
# give it 7 to 9 levels, as before, 1.7 ps off.
ifeq ($(CLK_PERIOD_PS),1111)
export CTS_CLUSTER_SIZE = 32
else
export CTS_CLUSTER_SIZE = 24
endif
export CTS_CLUSTER_DIAMETER = 30
export CLOCK_WIRE_LAYER = M5
export CLOCK_RULE_SPACING = *2

# The clock root: the choices of core gate cell and pad buffers tried after
# the tree, and the mean arrival of the clk registers that they aim for,
# release 1.0's published figures at SS and FF. Every gate is tried with
# every pad. The gates step by Vt and drive, a few ps apart, and the pads by
# about 14 ps at SS. The offsets take the flow's placement-wire estimate to
# the extracted layout's figure.
export CLOCK_ROOT_GATES = ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_R \
	ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
export CLOCK_ROOT_PADS = {} {BUFx12f_ASAP7_75t_SL} {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export CLOCK_ARRIVAL_TARGET_SLOW = 271.4
export CLOCK_ARRIVAL_TARGET_FAST = 161.4
# The 900 MHz tree of leaf clusters of 32 extracted 4.3 ps later at SS and
# 3.3 ps later at FF than the offsets of the 1 GHz tree gave (route-20).
ifeq ($(CLK_PERIOD_PS),1111)
export CLOCK_ARRIVAL_OFFSET_SLOW = -5.7
export CLOCK_ARRIVAL_OFFSET_FAST = 5.3
else
export CLOCK_ARRIVAL_OFFSET_SLOW = -10.0
export CLOCK_ARRIVAL_OFFSET_FAST = 2.0
endif

# The tree is bounded at 60 ps of skew, which leaves 20 ps of the 80 ps
# target to routing and repair.
export CLOCK_SKEW_BOUND = 60
export CLOCK_SKEW_TARGET = 80
export CLOCK_INSERTION_TARGET = 350

# Timing repair after the tree and at global route
# The margins apply from the tree on and leave the placement steps alone.
# Hold keeps 5 ps for the fast corner's own reading of the extracted wires.
# The 1 GHz grade keeps 7 ps. With 5 ps its input pkt_data[32] ended at
# +5.2 ps of hold at FF (route-1g-21), against the 5 ps that the port clock
# check requires, and the byte-swap ECO on it moved the constraints' mean
# clock arrival at FF by 0.7 ps, which left +4.6 ps. The margin acts before
# routing, so the routed ports keep less than 7 ps.
export BACKEND_SETUP_MARGIN = 10
ifeq ($(CLK_PERIOD_PS),1111)
export BACKEND_HOLD_MARGIN = 5
else
export BACKEND_HOLD_MARGIN = 7
endif
export PORT_BUFFER = BUFx2_ASAP7_75t_L
# Extra options of hold repair, which the layout tool's make include sets
export HOLD_REPAIR_ARGS ?=
export CLOCK_TIMING_REPORT = $(PROJECT_DIR)/build/backend/clock_tree.txt

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7
export LAYER_ADJUSTMENT = 0.25
export M6_ADJUSTMENT = 0.15
export PIN_EDGE_KEEPOUT = 0.06
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# Antennas
# The kit's technology file has no antenna rules, so repair finds nothing,
# and each round would cost another detailed route.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# Final report
# Static drop is judged by sign-off from the bump feed points, so the flow's
# own analysis, fed over every top strap, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# GDS merge
# The register-file macros come with no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

# Power recovery on the routed database
# Cells on paths with slack are sized down, swapped to regular Vt and
# unbuffered until the slow corner's setup slack on the flow's extraction
# reaches the margin of the first try that the repair keeps, each try a
# margin in ps and the moves allowed. Clock gates and flops without a scan
# twin stay barred. The repair takes its whole result back when the worst
# slack lands under the margin, as it did by 0.1 to 2 ps with every move at
# each margin from 10 to 15 ps on the 1 GHz base with spares. Each try starts
# from where the tries before it left the timer, so the margins of 11 to 14 ps
# are tried too; after them the 1 GHz base keeps sizing with threshold swaps,
# where it kept sizing alone before (runs/spare_cells.rst).
export RECOVER_TRIES = {10 all} {11 all} {12 all} {13 all} {14 all} {15 all} {10 {size vt_swap}} {15 {size vt_swap}} \
	{20 all} {20 {size vt_swap}} {10 size} {15 size} {20 size}
# The threshold swaps by slack keep a larger margin on every path through a
# swapped cell, so that a later fix in metal finds slack on the paths of the
# registers that it taps. The byte-swap fix's tap of an opcode register cost
# that register's paths 38 ps on the flow's extraction of the 1 GHz base,
# and the fix missed setup by 3.5 ps at sign-off when the swaps kept 10 ps
# (runs/spare_cells.rst).
export RECOVER_SWAP_MARGIN = 50
export RECOVER_DONT_USE = ICG* DFFHQx4* DFFLQx4* XOR*_ASAP7_75t_R XNOR*_ASAP7_75t_R

# Engineering change on the routed database
# Scan shift is timed here with the constraints that sign-off gives the mode.
# Hold is repaired to 5 ps in both modes, since the sign-off command reads some
# macro write pins up to 4 ps worse than the flow's extraction does. With ends
# that meet the margin left alone that took 14 buffers.
export ECO_ROUNDS = 2
export ECO_HOLD_MARGIN = 5
export SHIFT_SDC_FILES = $(addprefix $(PROJECT_DIR)/constraints/,clocks_shift.sdc derates.sdc interfaces.sdc crossings.sdc)
