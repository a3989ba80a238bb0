# Synthesis and equivalence of the byte-swap ECO

ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_BUILT := $(ECO_SYNTH_DIR)/$(TOP).v

# The netlist that later ECO steps read. The rules below build and check
# ECO_SYNTH_BUILT alone, so that a step given another netlist on the command
# line never takes this recipe for it.
ECO_SYNTH_NETLIST := $(ECO_SYNTH_BUILT)
ECO_SYNTH_PERIOD_CHECK = $(PERIOD_CHECK) log $(ECO_SYNTH_DIR)/synth.log --line '$(SYNTH_PERIOD_LINE)' --period-ps $(CLK_PERIOD_PS)

# The copy's RTL, read from its design description when the recipe runs,
# since the copy is built first
ECO_SYNTH_RTL = $$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/rtl/models/" not in f))' $(ECO_DESIGN))

.PHONY: eco-synth eco-equiv

eco-synth: $(ECO_SYNTH_BUILT)

$(ECO_SETTINGS_DIR)/synth.txt: $(call settings_force,$(ECO_SETTINGS_DIR)/synth.txt,$(SYNTH_SETTING_NAMES))
	@$(call write_settings,$(SYNTH_SETTING_NAMES))

# The same script and settings as the base's synthesis, on the patched RTL.
# A netlist built at another period than the grade's is removed.
$(ECO_SYNTH_BUILT): $(ECO_RTL_SUMS) tools/synth.tcl $(wildcard constraints/*.sdc) $(ECO_SETTINGS_DIR)/synth.txt
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "synthesis: $(TOP) with the byte-swap ECO, THREADS=$(THREADS), clk $(CLK_PERIOD_PS) ps"
	@( gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_THREADS) THREADS=$(THREADS) $(ECO_SYNTH_RTL) 2>&1; \
	  echo $$? > $(ECO_SYNTH_DIR)/exit_code ) | tee $(ECO_SYNTH_DIR)/synth.log
	@test "$$(cat $(ECO_SYNTH_DIR)/exit_code)" = 0
	@grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log
	@$(ECO_SYNTH_PERIOD_CHECK) || { rm -f $@; exit 1; }

# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down
ECO_EQUIV_DIR = $(realpath $(ECO_BUILD))/equiv

eco-equiv: $(ECO_SYNTH_BUILT)
	@test -n "$(realpath $(ECO_BUILD))" || { echo "equivalence: FAIL, no $(ECO_BUILD) folder"; exit 1; }
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	cp $(ECO_SYNTH_BUILT) $(ECO_SYNTH_DIR)/reference.v $(ECO_SYNTH_DIR)/reference.v.boxes $(ECO_EQUIV_DIR)/in/
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' \
	    -e 's|@LIBRARIES@|$(shell paste -sd, $(ECO_SYNTH_DIR)/libraries.txt 2>/dev/null)|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    tools/equiv.yaml > $(ECO_EQUIV_DIR)/job.yaml
	@echo "equivalence: $(ECO_SYNTH_BUILT) against the patched RTL in $(ECO_EQUIV_DIR)"
	cd $(ECO_EQUIV_DIR) && ( eqcheck --config job.yaml 2>&1; echo $$? > exit_code ) | tee log.txt
	@test "$$(cat $(ECO_EQUIV_DIR)/exit_code)" = 0
