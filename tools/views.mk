# Hand-off views of the routed block with laypnr

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_CORES = 4
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift mbist
VIEWS = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .spef .sdc $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_MODES:%=_%.sdc))

FINAL_DEF := $(LAYOUT_DIR)/$(TOP)_final.def
FINAL_NETLIST := $(LAYOUT_DIR)/$(TOP)_final.v
FINAL_SPEF := $(LAYOUT_DIR)/$(TOP)_final.spef
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Standard-cell libraries of each corner, as the flow names them
VIEWS_LIBRARIES_SS = $$(WC_NLDM_LIB_FILES)
VIEWS_LIBRARIES_TT = $$(TC_NLDM_LIB_FILES)
VIEWS_LIBRARIES_FF = $$(BC_NLDM_LIB_FILES)

# The sessions run in the flow's make for its platform settings, and read
# the exported DEF, so that the views describe the delivered layout.
VIEWS_FLOW = $(BACKEND_FLOW) \
	NUM_CORES=$(VIEWS_CORES) \
	FLOW_VARIANT=views \
	VIEWS_DEF=$(abspath $(FINAL_DEF)) \
	VIEWS_SPEF=$(abspath $(FINAL_SPEF)) \
	VIEWS_SDC=$(abspath $(VIEWS_WORK)/model.sdc)

.PHONY: views views-clean

views: $(VIEWS)
	@echo "views: reading back the timing models"
	VIEWS_TOP=$(TOP) VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_MODELS="$(filter %.lib,$(VIEWS))" \
		sta -no_init -no_splash -exit flow/check_models.tcl
	@echo "views: reading back the abstract"
	VIEWS_TOP=$(TOP) VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef VIEWS_DEF=$(FINAL_DEF) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
		openroad -no_init -no_splash -exit flow/check_abstract.tcl
	@echo "views: done in $(VIEWS_DIR)"

# The DEF, netlist and SPEF come with the GDS.
$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_GDS)

$(addprefix $(VIEWS_DIR)/$(TOP),.gds .v .spef): $(VIEWS_DIR)/$(TOP).%: $(LAYOUT_DIR)/$(TOP)_final.%
	@mkdir -p $(@D)
	cp $< $@

VIEWS_SDC_FILES = $(shell awk '$$1 == "source" { print $$2 }' $(LAYOUT_SDC))

VIEWS_SETTING_NAMES = CLK_PERIOD_PS

$(SETTINGS_DIR)/views.txt: $(call settings_force,$(SETTINGS_DIR)/views.txt,$(VIEWS_SETTING_NAMES))
	@$(call write_settings,$(VIEWS_SETTING_NAMES))

$(VIEWS_DIR)/$(TOP).sdc: $(LAYOUT_SDC) $(VIEWS_SDC_FILES) $(SETTINGS_DIR)/views.txt
	@echo "views: functional constraints in one file"
	@mkdir -p $(@D)
	{ echo "# Jhansi-PPE functional constraints"; echo; echo "# Set the grade's core clock period in ps"; \
	  echo "set ::env(CLK_PERIOD_PS) $(CLK_PERIOD_PS)"; for file in $(VIEWS_SDC_FILES); do echo; cat $$file; done; } > $@

# Each mode's constraints, written resolved by a timing session of its own,
# so that they need neither the project's files nor a helper script
VIEWS_MODE_SDC_func = constraints/clocks_func.sdc constraints/derates.sdc constraints/interfaces.sdc constraints/crossings.sdc
VIEWS_MODE_SDC_shift = constraints/clocks_shift.sdc constraints/derates.sdc constraints/interfaces.sdc constraints/crossings.sdc
VIEWS_MODE_SDC_mbist = constraints/clocks_mbist.sdc constraints/derates.sdc constraints/interfaces.sdc constraints/crossings.sdc

$(VIEWS_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc): $(VIEWS_DIR)/$(TOP)_%.sdc: $(FINAL_DEF) $(FINAL_SPEF) flow/views_sdc.tcl $(wildcard constraints/*.sdc) \
	$(SETTINGS_DIR)/views.txt
	@echo "views: $* constraints with $(VIEWS_CORES) threads"
	@mkdir -p $(@D)
	$(VIEWS_FLOW) VIEWS_MODE=$* VIEWS_SDC_OUT=$(abspath $@) \
		VIEWS_MODE_SDC='$(abspath $(VIEWS_MODE_SDC_$*))' \
		VIEWS_LIBRARIES='$(VIEWS_LIBRARIES_SS) $$(ADDITIONAL_LIBS)' \
		RUN_SCRIPT=$(abspath flow/views_sdc.tcl) RUN_LOG_NAME_STEM=views_sdc_$* run
	grep -q '^create_clock' $@

# The timing models are written without the port drivers, since a model
# counts the clock port's driving cell into every arc.
$(VIEWS_WORK)/model.sdc: $(VIEWS_DIR)/$(TOP).sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP).lef: $(FINAL_DEF) flow/abstract.tcl
	@echo "views: abstract with $(VIEWS_CORES) threads"
	@mkdir -p $(@D)
	$(VIEWS_FLOW) VIEWS_LEF=$(abspath $@) \
		RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=views_abstract run

# Each corner gets a session of its own. With several corners loaded, every
# model takes the slow corner's clock-to-output.
$(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_DEF) $(FINAL_SPEF) $(VIEWS_WORK)/model.sdc flow/views.tcl $(SETTINGS_DIR)/views.txt
	@echo "views: $* timing model with $(VIEWS_CORES) threads"
	@mkdir -p $(@D)
	$(VIEWS_FLOW) VIEWS_CORNER=$* VIEWS_MODEL=$(abspath $@) \
		VIEWS_LIBRARIES='$(VIEWS_LIBRARIES_$*) $$(ADDITIONAL_LIBS)' \
		RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$* run

views-clean:
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
