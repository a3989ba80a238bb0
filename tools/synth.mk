# Synthesis and equivalence

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600

# The design's RTL, without the memory models, which synthesis takes from Liberty
SYNTH_RTL = $(filter-out rtl/models/%,$(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

# gatesyn's result note names the period that it met or missed
SYNTH_PERIOD_LINE = ^Note: \[FLOW-040\] .*the clock of ([0-9.]+) ps
SYNTH_PERIOD_CHECK = $(PERIOD_CHECK) log $(SYNTH_DIR)/synth.log --line '$(SYNTH_PERIOD_LINE)' --period-ps $(CLK_PERIOD_PS)

SYNTH_SETTING_NAMES = CLK_PERIOD_PS THREADS SYNTH_THREADS

$(SETTINGS_DIR)/synth.txt: $(call settings_force,$(SETTINGS_DIR)/synth.txt,$(SYNTH_SETTING_NAMES))
	@$(call write_settings,$(SYNTH_SETTING_NAMES))

# A netlist built at another period than the grade's is removed, so that
# the next run builds it again
$(SYNTH_NETLIST): design.json tools/synth.tcl $(SYNTH_RTL) $(wildcard constraints/*.sdc) $(SETTINGS_DIR)/synth.txt
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(TOP), THREADS=$(THREADS), clk $(CLK_PERIOD_PS) ps"
	@( gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) THREADS=$(THREADS) $(SYNTH_RTL) 2>&1; echo $$? > $(SYNTH_DIR)/exit_code ) | tee $(SYNTH_DIR)/synth.log
	@test "$$(cat $(SYNTH_DIR)/exit_code)" = 0
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@$(SYNTH_PERIOD_CHECK) || { rm -f $@; exit 1; }

# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD))/equiv

equiv: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_NETLIST) $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' \
	    -e 's|@LIBRARIES@|$(shell paste -sd, $(SYNTH_DIR)/libraries.txt)|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: $(SYNTH_NETLIST) against the RTL in $(EQUIV_DIR)"
	cd $(EQUIV_DIR) && ( eqcheck --config job.yaml 2>&1; echo $$? > exit_code ) | tee log.txt
	@test "$$(cat $(EQUIV_DIR)/exit_code)" = 0
