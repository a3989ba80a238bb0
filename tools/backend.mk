# Clock tree, routing, ECO and GDS with laypnr on the OpenROAD flow scripts

BACKEND_DIR := $(BUILD)/backend
BACKEND_WORK = $(abspath $(BACKEND_DIR))/orfs
BACKEND_RESULTS = $(BACKEND_WORK)/results/asap7/$(TOP)/base
ECO_RESULTS = $(BACKEND_WORK)/results/asap7/$(TOP)/eco
BACKEND_CORES = 8
BACKEND_SETTINGS := $(addprefix flow/,config.mk backend.mk clock.tcl cts.tcl scan_restitch.tcl global_route.tcl)

FINAL_GDS := $(LAYOUT_DIR)/$(TOP)_final.gds
MERGED_GDS := $(LAYOUT_DIR)/$(TOP)_merged.gds

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# it takes the bound in the time unit of the libraries, ps on this kit. The
# flow's own make expands the settings named here from flow/backend.mk.
BACKEND_CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size $$(CTS_CLUSTER_SIZE) \
	-sink_clustering_max_diameter $$(CTS_CLUSTER_DIAMETER) \
	-buf_list {$$(CTS_BUF_LIST)} \
	-max_skew $$(CLOCK_SKEW_BOUND)

# laypnr's hold repair pads ends that already meet the hold margin unless
# told otherwise. With the scan chains ordered by clock leaf, the tree step
# took 1,218 hold buffers in one call with setup, and 638 with setup first and
# this option.
BACKEND_HOLD_REPAIR_ARGS = -hold_missed_only

# Every step starts from the saved database of the step before, so make
# calls the flow's do- targets, which check no earlier stage, one at a time.
BACKEND_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(BACKEND_WORK) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(BACKEND_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	CLOCK_TIMING_REPORT=$(abspath $(BACKEND_DIR))/clock_tree.txt \
	CTS_ARGS='$(BACKEND_CTS_ARGS)' \
	HOLD_REPAIR_ARGS='$(BACKEND_HOLD_REPAIR_ARGS)'

.PHONY: cts global-route route final eco gds backend-clean

cts: $(BACKEND_RESULTS)/4_cts.odb

global-route: $(BACKEND_RESULTS)/5_1_grt.odb

route: $(BACKEND_RESULTS)/5_route.odb

final: $(BACKEND_RESULTS)/6_final.odb

eco: $(ECO_RESULTS)/6_final.odb

gds: $(FINAL_GDS)

BACKEND_SETTING_NAMES = CLK_PERIOD_PS BACKEND_CORES BACKEND_CTS_ARGS BACKEND_HOLD_REPAIR_ARGS

$(SETTINGS_DIR)/backend.txt: $(call settings_force,$(SETTINGS_DIR)/backend.txt,$(BACKEND_SETTING_NAMES))
	@$(call write_settings,$(BACKEND_SETTING_NAMES))

$(BACKEND_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(BACKEND_SETTINGS) $(SETTINGS_DIR)/backend.txt
	rm -rf $(BACKEND_WORK)
	mkdir -p $(BACKEND_RESULTS)
	cp $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_RESULTS)/3_place.sdc $(BACKEND_RESULTS)/
	@echo "backend: clock tree with $(BACKEND_CORES) threads"
	$(BACKEND_FLOW) do-cts

$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb
	@echo "backend: global route with $(BACKEND_CORES) threads"
	$(BACKEND_FLOW) do-5_1_grt

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_1_grt.odb
	@echo "backend: detailed route and filler cells with $(BACKEND_CORES) threads"
	$(BACKEND_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BACKEND_RESULTS)/6_final.odb: $(BACKEND_RESULTS)/5_route.odb
	@echo "backend: final report"
	$(BACKEND_FLOW) do-finish

# The ECO works on a copy of the final database in a variant of its own and
# ends with the flow's final report there. The period of the constraints
# that it wrote is checked before that report, so that a database at another
# period than the grade's gets no 6_final.odb. laypnr writes them in the
# libraries' time unit, ps on this kit, and sets no unit of its own.
ECO_PERIOD_CHECK = $(PERIOD_CHECK) sdc $(ECO_RESULTS)/6_final.sdc --clock clk --unit ps --period-ps $(CLK_PERIOD_PS)

$(ECO_RESULTS)/6_final.odb: $(BACKEND_RESULTS)/6_final.odb flow/recover.tcl flow/eco.tcl flow/backend.mk
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(BACKEND_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(BACKEND_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	@echo "backend: power recovery on the routed database with $(BACKEND_CORES) threads"
	$(BACKEND_FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/recover.tcl) RUN_LOG_NAME_STEM=6_0_recover run
	@echo "backend: ECO on the routed database with $(BACKEND_CORES) threads"
	$(BACKEND_FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_PERIOD_CHECK)
	$(BACKEND_FLOW) FLOW_VARIANT=eco do-6_report

# The GDS is streamed from the ECO's database, and the DEF and netlist for
# sign-off are written from the same one.
$(MERGED_GDS): $(ECO_RESULTS)/6_final.odb flow/export.tcl
	@echo "backend: GDS merge"
	$(BACKEND_FLOW) FLOW_VARIANT=eco do-gds
	$(BACKEND_FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=6_3_export \
		EXPORT_DIR=$(abspath $(LAYOUT_DIR)) run
	cp $(ECO_RESULTS)/6_final.spef $(LAYOUT_DIR)/$(TOP)_final.spef
	cp $(ECO_RESULTS)/6_final.gds $@

# The merge stamps the library and every cell with the time of writing, so
# the GDS is written again without the stamps, and two builds of one commit
# give the same checksum.
GDS_REPEATABLE = $(or $(PYTHON_EXE),python3) scripts/gds_repeatable.py

$(FINAL_GDS): $(MERGED_GDS) scripts/gds_repeatable.py
	@echo "backend: GDS without time stamps"
	$(GDS_REPEATABLE) $< $@

backend-clean:
	rm -rf $(BACKEND_DIR)

# Where the hold buffers of the tree step sit, and which corner and mode
# needs them: a survey of 4_cts.odb, with and without the buffers
HOLD_SURVEY_DIR = $(abspath $(BACKEND_DIR))/hold_buffers

.PHONY: hold-buffers

hold-buffers: $(BACKEND_RESULTS)/4_cts.odb scripts/hold_buffers.tcl scripts/hold_buffers.py
	@echo "backend: hold buffer survey of 4_cts.odb"
	$(BACKEND_FLOW) run RUN_SCRIPT=$(abspath scripts/hold_buffers.tcl) RUN_LOG_NAME_STEM=4_2_hold_buffers \
		HOLD_DESIGN=4_cts HOLD_REPORT_DIR=$(HOLD_SURVEY_DIR)
	python3 scripts/hold_buffers.py $(HOLD_SURVEY_DIR) | tee $(HOLD_SURVEY_DIR)/summary.txt
