# Jhansi-PPE layout settings

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = jhansi_ppe
export DESIGN_NICKNAME = jhansi_ppe
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/jhansi_ppe.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc

# Libraries
# The first threshold voltage named gives the flops, taps and fillers. Regular
# Vt is read only for the cells that the netlist itself holds, the RTL's clock
# gates and the port driver of the constraints.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros have a typical view only, so both corners read the same one.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file, so override it. DFFHQx4 has
# no scan twin, SDF and ICG cells are placed by the scan and gating steps, and
# regular Vt is barred so that repair keeps the netlist's low-Vt mix.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

# Floorplan
# The outline script turns this target into a die and core area of its own,
# from the cell area with the flops at their scan size, and then keeps the die
# that the specification's Floorplan section locks.
export CORE_UTILIZATION = 54
export OUTLINE_LOCKED_DIE = 154.224 154.710
export CORE_MARGIN = 2.16
export OUTLINE_MAX_ASPECT = 1.2
export MACRO_PIN_CHANNEL = 10
export MACRO_HALO = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_start.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Scan
# Flops are swapped with the floorplan and stitched after global placement.
# Synchroniser flops are found by the register names of the two synchroniser
# wrappers, and the test clock's flops stay out by their clock.
export SCAN_CHAINS = 16
export SCAN_CLOCKS = clk cfg_clk
export SCAN_EXCLUDE = *_sync.stage* *_sync.q* *_reset*.stage* *_reset*.held*
export SCAN_GATE_CELL = AND2x2_ASAP7_75t_L
export SCAN_ENABLE_LEAF_CELL = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_TRUNK_CELL = BUFx12f_ASAP7_75t_L

# Bumps and power grid
# The offset aligns the M8 and M9 straps to a VDD bump centred this far right
# of and above the die's lower-left corner. The chip's bumps may land at any
# offset, and sign-off takes its feed points from flow/power_sources.mk.
export BUMP_PITCH = 50
export BUMP_OFFSET = 25
export BUMP_PAD = 16
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Spare cells
# Groups of spare gates and a flop, for a later fix in metal alone, are placed
# on a lattice and fixed before global placement. A group is 2 NAND2, 2 NOR2,
# 2 INV, AOI21, OAI21, AO22 (a mux with one of the inverters), XOR2, BUF and a
# flop, with a tie-low and a tie-high cell. 32 groups take 44.32 um2.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_GROUPS = 32
export SPARE_AREA_LIMIT = 45
export SPARE_CELLS_LOWER = DFFHQNx1_ASAP7_75t_L BUFx2_ASAP7_75t_L XOR2xp5_ASAP7_75t_L INVx1_ASAP7_75t_L \
	INVx1_ASAP7_75t_L
export SPARE_CELLS_UPPER = NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
	AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_CLOCK_GATE = u_core_gate.u_cell

# Placement
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed_timing.tcl
export PLACED_TIMING_REPORT ?= $(PROJECT_DIR)/build/layout/jhansi_ppe_placed_timing.txt
include $(FLOW_DIR)/backend.mk
