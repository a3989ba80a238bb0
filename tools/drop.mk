# Bump feed points and static drop over the bump offsets with laypnr

include flow/power_sources.mk

# The bump pitch and pad are layout settings, which the grid reads too
BUMP_SETTINGS := $(shell sed -n 's/^export \(BUMP_PITCH\|BUMP_PAD\) = \([0-9.]*\)$$/\1=\2/p' flow/config.mk)
ifneq ($(words $(BUMP_SETTINGS)),2)
$(error flow/config.mk sets no BUMP_PITCH or BUMP_PAD)
endif

.PHONY: power-sources drop-offsets drop-check drop-check-fault

# Feed points from the floorplan's database, which carries the final straps.
# A new origin writes them again and reruns no layout stage.
POWER_SOURCES_SETTING_NAMES = FEED_ORIGIN_X FEED_ORIGIN_Y BUMP_SETTINGS

$(SETTINGS_DIR)/power_sources.txt: $(call settings_force,$(SETTINGS_DIR)/power_sources.txt,$(POWER_SOURCES_SETTING_NAMES))
	@$(call write_settings,$(POWER_SOURCES_SETTING_NAMES))

$(POWER_SOURCES): $(FLOORPLAN_DEF) flow/power_sources.tcl flow/bump_sources.tcl $(SETTINGS_DIR)/power_sources.txt
	POWER_SOURCES_ODB=$(LAYOUT_RESULTS)/2_floorplan.odb POWER_SOURCES_FILE=$(abspath $@) \
	  FEED_ORIGIN_X=$(FEED_ORIGIN_X) FEED_ORIGIN_Y=$(FEED_ORIGIN_Y) $(BUMP_SETTINGS) \
	  $(LAYOUT_EXE) -no_init -exit flow/power_sources.tcl

# Sign-off reads the feed points from the committed copy, and its rebuilt
# check compares that copy with the built one.
power-sources: $(POWER_SOURCES)
	cp $(POWER_SOURCES) flow/$(TOP).power_sources.toml

place early signoff-command eco-signoff: $(POWER_SOURCES)

# Drop of each rail over the bump array's offsets, on the routed layout with
# the full-load workload's activity. For an estimate before routing, name the
# placed DEF, DROP_SPEF=none and the activity of the full-load run on the
# placed netlist; DROP_ACTIVITY=none takes the timer's default activity.
DROP_DIR ?= $(LAYOUT_DIR)/drop_offsets
DROP_DEF ?= $(LAYOUT_DIR)/$(TOP)_final.def
DROP_SPEF ?= $(LAYOUT_DIR)/$(TOP)_final.spef
DROP_ACTIVITY ?= $(POWER_DIR)/full_load.activity.tcl
DROP_LIMITS ?= $(basename $(SIGNOFF_CONFIG)).limits.toml
DROP_SESSIONS ?= 4
DROP_THREADS ?= 2
DROP_ALSO ?= 25,25
DROP_SESSION = $(LAYOUT_EXE) -no_init -threads $(DROP_THREADS) -exit flow/drop_offsets.tcl
DROP_SETTING_NAMES = CLK_PERIOD_PS DROP_DEF DROP_SPEF DROP_ACTIVITY DROP_LIMITS DROP_SESSIONS DROP_ALSO BUMP_SETTINGS
DROP_COMMITTED ?= flow/$(TOP).power_sources.toml

$(SETTINGS_DIR)/drop.txt: $(call settings_force,$(SETTINGS_DIR)/drop.txt,$(DROP_SETTING_NAMES))
	@$(call write_settings,$(DROP_SETTING_NAMES))

$(DROP_DIR)/report.txt: $(filter-out none,$(DROP_DEF) $(DROP_SPEF) $(DROP_ACTIVITY)) $(DROP_LIMITS) \
  $(addprefix flow/,drop_offsets.tcl bump_sources.tcl read_layout.tcl layer_rc.tcl) scripts/drop_offsets.py \
  $(SETTINGS_DIR)/drop.txt
	rm -rf $(DROP_DIR)
	@echo "drop offsets: $(DROP_DEF), wires $(DROP_SPEF), activity $(DROP_ACTIVITY)"
	LAYOUT_DEF=$(abspath $(DROP_DEF)) DROP_SPEF=$(DROP_SPEF) DROP_ACTIVITY=$(DROP_ACTIVITY) DROP_SDC="$(CHECK_SDC)" \
	  LAYER_PARASITICS_FILE=flow/layer_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(BUMP_SETTINGS) \
	  python3 scripts/drop_offsets.py sweep --out $(DROP_DIR) --session '$(DROP_SESSION)' --sessions $(DROP_SESSIONS) \
	  --limits $(DROP_LIMITS) --also $(FEED_ORIGIN_X),$(FEED_ORIGIN_Y) $(DROP_ALSO) \
	  --title "grade $(FLOW_GRADE), $(notdir $(DROP_DEF)), activity $(notdir $(DROP_ACTIVITY))"

drop-offsets: $(DROP_DIR)/report.txt

# The committed feed points must be those of the worst offset, which the
# sign-off command then judges
drop-check: $(DROP_DIR)/report.txt
	python3 scripts/drop_offsets.py check --out $(DROP_DIR) --committed $(DROP_COMMITTED)

signoff-checks: drop-check

# Feed points of the least drop, and a sweep that lost one result, must each
# make the check fail
DROP_FAULT_DIR = $(BUILD)/drop_fault
DROP_MUST_FAIL = && { echo "drop check: the fault was NOT caught"; exit 1; } || echo "drop check: fault caught, the check failed as it must"

drop-check-fault: $(DROP_DIR)/report.txt
	rm -rf $(DROP_FAULT_DIR)
	mkdir -p $(DROP_FAULT_DIR)
	@echo "drop check: the feed points of the offset with the least drop"
	least=$$(python3 scripts/drop_offsets.py sources --out $(DROP_DIR) --which least) && cp $$least $(DROP_FAULT_DIR)/least.toml
	python3 scripts/drop_offsets.py check --out $(DROP_DIR) --committed $(DROP_FAULT_DIR)/least.toml \
	  > $(DROP_FAULT_DIR)/least.log $(DROP_MUST_FAIL)
	@cat $(DROP_FAULT_DIR)/least.log
	@grep -q '^drop offsets: FAIL, .* holds other feed points than the worst origin' $(DROP_FAULT_DIR)/least.log
	@echo "drop check: a sweep without the result of its worst origin"
	cp -r $(DROP_DIR) $(DROP_FAULT_DIR)/sweep
	sed -i '1d' $(DROP_FAULT_DIR)/sweep/results.txt
	python3 scripts/drop_offsets.py check --out $(DROP_FAULT_DIR)/sweep --committed $(DROP_COMMITTED) \
	  > $(DROP_FAULT_DIR)/missing.log $(DROP_MUST_FAIL)
	@cat $(DROP_FAULT_DIR)/missing.log
	@grep -q '^drop offsets: FAIL, .* has no result for 1 planned origins' $(DROP_FAULT_DIR)/missing.log
