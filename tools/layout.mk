# Layout with laypnr on the OpenROAD flow scripts

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_WORK = $(abspath $(LAYOUT_DIR))/orfs
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/$(TOP)/base
LAYOUT_NETLIST ?= $(BUILD)/synth/$(TOP).v
LAYOUT_SDC ?= constraints/flow.sdc
LAYOUT_CORES ?= 8
LAYOUT_EXE ?= /usr/local/bin/laypnr

LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/$(TOP)/base
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/$(TOP)/base

FLOORPLAN_DEF := $(LAYOUT_DIR)/$(TOP)_floorplan.def
POWER_SOURCES := $(LAYOUT_DIR)/$(TOP).power_sources.toml
PLACED_DEF := $(LAYOUT_DIR)/$(TOP)_placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/$(TOP)_placed.v
PLACED_CHECK := $(LAYOUT_DIR)/$(TOP)_placed_check.txt
PLACED_PICTURE := $(LAYOUT_DIR)/$(TOP)_placed.png
CONGESTION_PICTURE := $(LAYOUT_DIR)/$(TOP)_congestion.png
FLOORPLAN_SETTINGS := $(addprefix flow/,config.mk floorplan_start.tcl outline.tcl floorplan.tcl scan_swap.tcl tapcell.tcl pdn.tcl layer_rc.tcl)
PLACE_SETTINGS := $(addprefix flow/,config.mk spares.tcl scan_stitch.tcl placed_timing.tcl)

# The stock flow reads the netlist as its own synthesis result. make -o keeps
# it from running synthesis again over the copy, and -j1 keeps a parallel
# make's job slots out of the flow's own make, whose stages are not safe to
# run side by side.
LAYOUT_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(LAYOUT_WORK) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(LAYOUT_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	PLACED_TIMING_REPORT=$(abspath $(LAYOUT_DIR))/$(TOP)_placed_timing.txt \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v \
	-o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place check-placed equiv-placed check-floorplan layout-clean

floorplan: $(FLOORPLAN_DEF)

place: $(PLACED_DEF) $(PLACED_NETLIST) $(PLACED_CHECK) $(PLACED_PICTURE)

LAYOUT_SETTING_NAMES = CLK_PERIOD_PS LAYOUT_CORES LAYOUT_NETLIST LAYOUT_SDC

$(SETTINGS_DIR)/layout.txt: $(call settings_force,$(SETTINGS_DIR)/layout.txt,$(LAYOUT_SETTING_NAMES))
	@$(call write_settings,$(LAYOUT_SETTING_NAMES))

$(FLOORPLAN_DEF): $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(wildcard constraints/*.sdc) $(FLOORPLAN_SETTINGS) $(SETTINGS_DIR)/layout.txt
	rm -rf $(LAYOUT_WORK)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	@echo "layout: floorplan of $(LAYOUT_NETLIST) with $(LAYOUT_CORES) threads"
	$(LAYOUT_FLOW) floorplan
	LAYOUT_ODB=$(LAYOUT_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(abspath $@) \
		$(LAYOUT_EXE) -no_init -exit flow/export_def.tcl

$(PLACED_DEF): $(FLOORPLAN_DEF) $(PLACE_SETTINGS)
	@echo "layout: placement with $(LAYOUT_CORES) threads"
	rm -f $(LAYOUT_RESULTS)/3_*
	$(LAYOUT_FLOW) place
	LAYOUT_ODB=$(LAYOUT_RESULTS)/3_place.odb LAYOUT_DEF=$(abspath $@) \
		$(LAYOUT_EXE) -no_init -exit flow/export_def.tcl

# The placed database comes with the placed DEF, so that a back-end target
# builds placement first in an empty build folder. The recipe makes make look
# at the database again, so that the back end follows a new placement.
$(LAYOUT_RESULTS)/3_place.odb: $(PLACED_DEF)
	@test -f $@

$(PLACED_NETLIST): $(PLACED_DEF) flow/export_netlist.tcl
	LAYOUT_ODB=$(LAYOUT_RESULTS)/3_place.odb LAYOUT_VERILOG=$(abspath $@) \
		$(LAYOUT_EXE) -no_init -exit flow/export_netlist.tcl

# The placed checks fail the flow on a gap in the timing setup, an illegal
# cell or macro, an unconnected supply, or a constraint that names an object
# that the layout lacks, as the timer warns in any stage's log. Name another
# database or constraints file to check it instead.
CHECK_PLACED_ODB ?= $(LAYOUT_RESULTS)/3_place.odb
CHECK_PLACED_SDC ?= $(LAYOUT_SDC)
CHECK_PLACED_LOGS ?= $(wildcard $(LAYOUT_LOGS)/2_*.log $(LAYOUT_LOGS)/3_[1-5]_*.log)

check-placed:
	@echo "layout: checks of $(CHECK_PLACED_ODB) against $(CHECK_PLACED_SDC)"
	CHECK_ODB=$(abspath $(CHECK_PLACED_ODB)) CHECK_SDC=$(CHECK_PLACED_SDC) \
		CHECK_REPORT=$(LAYOUT_REPORTS)/3_6_check_setup.txt \
		$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/check_placed.tcl) RUN_LOG_NAME_STEM=3_6_check_placed
	@echo "layout: looking for constraints that match nothing"
	@if grep -H 'STA-[0-9]*\].* not found' $(CHECK_PLACED_LOGS) $(LAYOUT_LOGS)/3_6_check_placed.log; then \
		echo "layout: FAIL, the constraints name objects that the layout lacks"; exit 1; fi
	@echo "layout: every constraint matches"

$(PLACED_CHECK): $(PLACED_DEF) flow/check_placed.tcl $(LAYOUT_SDC) $(wildcard constraints/*.sdc)
	$(MAKE) --no-print-directory check-placed
	grep '^Placed check' $(LAYOUT_LOGS)/3_6_check_placed.log > $@

# Equivalence of the placed netlist with the RTL in functional mode, with
# scan_en and test_mode held low. The scan outputs, which the RTL ties low and
# the stitch drives, come off copies of the netlist and of the reference that
# synthesis wrote from the same RTL.
EQUIV_PLACED_DIR = $(realpath $(BUILD))/equiv_placed

equiv-placed: $(PLACED_NETLIST)
	rm -rf $(EQUIV_PLACED_DIR)
	mkdir -p $(EQUIV_PLACED_DIR)/in
	python3 scripts/remove_port.py $(SYNTH_DIR)/reference.v scan_out $(EQUIV_PLACED_DIR)/in/reference.v
	python3 scripts/remove_port.py $(PLACED_NETLIST) scan_out $(EQUIV_PLACED_DIR)/in/$(TOP).v
	cp -r $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/stages $(EQUIV_PLACED_DIR)/in/
	sed -e 's|@TOP@|$(TOP)|g' \
	    -e 's|@LIBRARIES@|$(shell paste -sd, $(SYNTH_DIR)/libraries.txt)|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    tools/equiv_placed.yaml > $(EQUIV_PLACED_DIR)/job.yaml
	@echo "equivalence: $(PLACED_NETLIST) against the RTL in $(EQUIV_PLACED_DIR)"
	cd $(EQUIV_PLACED_DIR) && ( eqcheck --config job.yaml 2>&1; echo $$? > exit_code ) | tee log.txt
	@test "$$(cat $(EQUIV_PLACED_DIR)/exit_code)" = 0

# Pictures come from OpenROAD's viewer, since the placer draws none.
$(PLACED_PICTURE): $(PLACED_DEF) flow/render.tcl
	@echo "layout: pictures of $(PLACED_DEF)"
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(PLACED_DEF)) \
		LAYOUT_PICTURE=$(abspath $(PLACED_PICTURE)) CONGESTION_PICTURE=$(abspath $(CONGESTION_PICTURE)) \
		openroad -no_init -exit flow/render.tcl

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) flow/config.mk

layout-clean:
	rm -rf $(LAYOUT_DIR)

# Paths from an input to an output, one timer session for each sign-off mode.
# Name another DEF, such as the routed one, to check it instead.
PORT_PATHS_DEF ?= $(PLACED_DEF)
PORT_PATHS_MODES ?= func shift mbist
PORT_PATHS_SHARED_SDC = constraints/derates.sdc constraints/interfaces.sdc constraints/crossings.sdc
PORT_PATHS_DIR = $(LAYOUT_DIR)/port_paths
PORT_PATHS_RUN = LAYOUT_DEF=$(abspath $(PORT_PATHS_DEF)) PORT_PATHS_CLOCKS="clk cfg_clk tap_tck" \
	$(LAYOUT_EXE) -no_init -threads $(LAYOUT_CORES) -exit flow/port_paths.tcl

.PHONY: port-paths port-paths-fault

port-paths:
	@mkdir -p $(PORT_PATHS_DIR)
	@failed=0; \
	for mode in $(PORT_PATHS_MODES); do \
	  PORT_PATHS_MODE=$$mode PORT_PATHS_SDC="constraints/clocks_$$mode.sdc $(PORT_PATHS_SHARED_SDC)" \
	    $(PORT_PATHS_RUN) > $(PORT_PATHS_DIR)/$$mode.log 2>&1 || failed=1; \
	  grep '^in-to-out' $(PORT_PATHS_DIR)/$$mode.log; \
	  grep -q '^in-to-out paths: \(none\|FAIL\)' $(PORT_PATHS_DIR)/$$mode.log \
	    || echo "in-to-out paths: FAIL, the $$mode session ended early, see $(PORT_PATHS_DIR)/$$mode.log"; \
	  grep -q '^in-to-out paths: none in '$$mode'$$' $(PORT_PATHS_DIR)/$$mode.log || failed=1; \
	done; \
	exit $$failed

# A buffer planted from pkt_valid to a new output must make the check fail
port-paths-fault:
	@mkdir -p $(PORT_PATHS_DIR)
	PORT_PATHS_PLANT=1 PORT_PATHS_MODE=func PORT_PATHS_SDC="constraints/clocks_func.sdc $(PORT_PATHS_SHARED_SDC)" \
	  $(PORT_PATHS_RUN) > $(PORT_PATHS_DIR)/fault.log 2>&1 \
	  && { echo "in-to-out paths: the planted path was NOT caught"; exit 1; } \
	  || { grep '^in-to-out' $(PORT_PATHS_DIR)/fault.log; grep -q '^in-to-out path: func: pkt_valid -> planted_out' $(PORT_PATHS_DIR)/fault.log; }

# Flops and latches that get no active clock edge, one timer session for each
# sign-off mode, in the layout's own timer by default. OpenROAD's timer loses
# the rising edge behind a clock gate whose enable or test enable is held at
# 1 (see README.rst), so the fault target runs the same check there, where it
# must fail.
CLOCKED_DEF ?= $(PLACED_DEF)
CLOCKED_TIMER ?= $(LAYOUT_EXE) -threads $(LAYOUT_CORES)
CLOCKED_DIR = $(LAYOUT_DIR)/clocked_flops

.PHONY: clocked-flops clocked-flops-fault

clocked-flops:
	@mkdir -p $(CLOCKED_DIR)
	@failed=0; \
	for mode in $(PORT_PATHS_MODES); do \
	  LAYOUT_DEF=$(abspath $(CLOCKED_DEF)) CLOCKED_MODE=$$mode CLOCKED_REPORT=$(abspath $(CLOCKED_DIR))/$$mode.unconstrained.txt \
	    CLOCKED_SDC="constraints/clocks_$$mode.sdc $(PORT_PATHS_SHARED_SDC)" \
	    $(CLOCKED_TIMER) -no_init -exit flow/clocked_flops.tcl > $(CLOCKED_DIR)/$$mode.log 2>&1 || failed=1; \
	  grep '^unclocked' $(CLOCKED_DIR)/$$mode.log; \
	  grep -q '^unclocked flops: \(none\|FAIL\)' $(CLOCKED_DIR)/$$mode.log \
	    || echo "unclocked flops: FAIL, the $$mode session ended early, see $(CLOCKED_DIR)/$$mode.log"; \
	  grep -q '^unclocked flops: none in '$$mode'$$' $(CLOCKED_DIR)/$$mode.log || failed=1; \
	done; \
	exit $$failed

clocked-flops-fault:
	$(MAKE) --no-print-directory clocked-flops CLOCKED_TIMER=openroad CLOCKED_DIR=$(LAYOUT_DIR)/clocked_flops_openroad \
	  && { echo "unclocked flops: the edges that OpenROAD loses were NOT caught"; exit 1; } \
	  || echo "unclocked flops: caught, the check failed as it must"

# The clock gate edge case: three flops behind gates whose enable is tied
# high, free, or the inverse of the test enable, timed by laypnr, OpenROAD
# and OpenSTA with the test enable held low, held high and free
.PHONY: gate-edge-case

gate-edge-case:
	@for timer in laypnr openroad sta; do \
	  echo "gate edge: $$timer"; \
	  $$timer -no_init -exit scripts/icg_edge/icg_edge.tcl 2>&1 | grep '^gate edge: se' \
	    || { echo "gate edge: FAIL, $$timer did not run the case"; exit 1; }; \
	done
