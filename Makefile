# Jhansi-PPE build

TOP := jhansi_ppe
THREADS ?= 4
NPROC ?= 8
SIGNOFF_CORES ?= 8

# Speed grades. The 900 MHz block and its 1 GHz drop-in share the RTL, the
# constraints and the flow; only the core clock's period and the build folder
# differ. GRADE selects one for daily work; with no GRADE, all and signoff
# build both, the 900 MHz grade first, since the 1 GHz grade's sign-off
# compares its pins and outline with the 900 MHz grade's routed layout. Other
# targets take the 900 MHz grade when GRADE is not given.
GRADES := 900mhz 1ghz
GRADE ?=
FLOW_GRADE := $(or $(GRADE),900mhz)
ifeq ($(filter $(FLOW_GRADE),$(GRADES)),)
$(error GRADE is one of $(GRADES))
endif

# Settings of each grade
GRADE_CLK_PERIOD_PS_900mhz := 1111
GRADE_BUILD_900mhz := build
GRADE_SIGNOFF_CONFIG_900mhz := signoff/$(TOP).toml
GRADE_LAYOUT_PICTURE_NAME_900mhz := layout
GRADE_CLK_PERIOD_PS_1ghz := 1000
GRADE_BUILD_1ghz := build/1ghz
GRADE_SIGNOFF_CONFIG_1ghz := signoff/$(TOP)_1ghz.toml
GRADE_LAYOUT_PICTURE_NAME_1ghz := layout_1ghz

# Refuse a grade setting on the command line that a grade built here does
# not take. The table overrides the environment too, since a parent make
# exports its own grade's period. BUILD may name a scratch folder for one
# grade, but not another grade's folder.
BUILT_GRADES := $(if $(GRADE),$(FLOW_GRADE),$(if $(filter all signoff,$(or $(MAKECMDGOALS),all)),$(GRADES),$(FLOW_GRADE)))
grade_refuse = $(error $(1)=$($(1)) is given on the command line, but grade $(2) takes $(GRADE_$(1)_$(2)); \
	GRADE sets it)
$(foreach setting,CLK_PERIOD_PS SIGNOFF_CONFIG LAYOUT_PICTURE_NAME,\
  $(if $(filter command line,$(origin $(setting))),\
    $(foreach grade,$(BUILT_GRADES),\
      $(if $(filter-out x$(GRADE_$(setting)_$(grade)),x$($(setting))),$(call grade_refuse,$(setting),$(grade))))))
ifeq ($(origin BUILD),command line)
ifneq ($(BUILT_GRADES),$(FLOW_GRADE))
$(error BUILD=$(BUILD) is given on the command line, but both grades are built here; give GRADE too)
endif
ifneq ($(filter $(patsubst %/,%,$(BUILD)),$(foreach grade,$(filter-out $(FLOW_GRADE),$(GRADES)),$(GRADE_BUILD_$(grade)))),)
$(error BUILD=$(BUILD) is another grade's build folder)
endif
else
override BUILD := $(GRADE_BUILD_$(FLOW_GRADE))
endif
override CLK_PERIOD_PS := $(GRADE_CLK_PERIOD_PS_$(FLOW_GRADE))
override SIGNOFF_CONFIG := $(GRADE_SIGNOFF_CONFIG_$(FLOW_GRADE))
override LAYOUT_PICTURE_NAME := $(GRADE_LAYOUT_PICTURE_NAME_$(FLOW_GRADE))

# The constraints read the period from the environment
export CLK_PERIOD_PS
CLK_PERIOD_NS := $(shell python3 -c 'print($(CLK_PERIOD_PS) / 1000)')
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
GRADE_SETTINGS = grade $(FLOW_GRADE): clk $(CLK_PERIOD_PS) ps, build folder $(BUILD), sign-off $(SIGNOFF_CONFIG), \
	pictures doc/$(LAYOUT_PICTURE_NAME).png

# Clock period that a stage ran at
PERIOD_CHECK = python3 scripts/check_period.py

# Settings of each stage, in files whose date moves only when they change.
# A file's rule takes FORCE only when the file differs from the settings, so
# that make -n and -q tell which stages a change puts out of date without
# writing the file.
SETTINGS_DIR = $(BUILD)/settings
settings_text = $(strip $(foreach name,$(1),$(name)=$($(name))))
settings_same = $(and $(findstring x$(call settings_text,$(2))x,x$(strip $(file <$(1)))x),\
	$(findstring x$(strip $(file <$(1)))x,x$(call settings_text,$(2))x))
settings_force = $(if $(call settings_same,$(1),$(2)),,FORCE)
write_settings = mkdir -p $(@D) && printf '%s\n' $(foreach name,$(1),'$(name)=$(subst ','\'',$($(name)))') > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "settings: wrote $@"; fi

.PHONY: all ci tap-reset model-test function function-1ghz early signoff signoff-grade signoff-command signoff-checks probe-faults grade \
	grade-check grade-fault

ifeq ($(GRADE),)
all:
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory GRADE=$(grade) all &&) true
else
all: gds views doc/$(LAYOUT_PICTURE_NAME).png
endif

.PHONY: FORCE
FORCE:

# The grade's settings, for scripts and logs
grade:
	@echo "$(GRADE_SETTINGS)"

# The clock period that synthesis and the router's ECO ran at, as their
# results in the build folder stand
grade-check:
	$(SYNTH_PERIOD_CHECK)
	$(ECO_PERIOD_CHECK)

# The grade's synthesis log with the other grade's period, the same log
# without its period line, and written constraints at the other grade's
# period in ns, must each fail the period check. The grade's own log and the
# constraints at its own period pass first.
OTHER_GRADE := $(firstword $(filter-out $(FLOW_GRADE),$(GRADES)))
OTHER_PERIOD_PS := $(GRADE_CLK_PERIOD_PS_$(OTHER_GRADE))
GRADE_FAULT_DIR = $(BUILD)/grade_fault
GRADE_MUST_FAIL = && { echo "period check: the fault was NOT caught"; exit 1; } || echo "period check: fault caught, the check failed as it must"

grade-fault:
	@test -f $(SYNTH_DIR)/synth.log || { echo "period check: no $(SYNTH_DIR)/synth.log, run make synth first"; exit 1; }
	@mkdir -p $(GRADE_FAULT_DIR)
	@echo "period check: the grade's own synthesis log"
	$(SYNTH_PERIOD_CHECK)
	@echo "period check: the synthesis log at grade $(OTHER_GRADE)'s $(OTHER_PERIOD_PS) ps"
	$(PERIOD_CHECK) plant $(SYNTH_DIR)/synth.log --line '$(SYNTH_PERIOD_LINE)' --period-ps $(OTHER_PERIOD_PS) \
	  --out $(GRADE_FAULT_DIR)/other_period.log
	$(PERIOD_CHECK) log $(GRADE_FAULT_DIR)/other_period.log --line '$(SYNTH_PERIOD_LINE)' --period-ps $(CLK_PERIOD_PS) \
	  > $(GRADE_FAULT_DIR)/other_period.txt $(GRADE_MUST_FAIL)
	@cat $(GRADE_FAULT_DIR)/other_period.txt
	@grep -q "^period check: FAIL, .*names $(OTHER_PERIOD_PS) ps, not the grade's $(CLK_PERIOD_PS) ps" $(GRADE_FAULT_DIR)/other_period.txt
	@echo "period check: the synthesis log without its period line"
	$(PERIOD_CHECK) plant $(SYNTH_DIR)/synth.log --line '$(SYNTH_PERIOD_LINE)' --drop --out $(GRADE_FAULT_DIR)/no_period.log
	$(PERIOD_CHECK) log $(GRADE_FAULT_DIR)/no_period.log --line '$(SYNTH_PERIOD_LINE)' --period-ps $(CLK_PERIOD_PS) \
	  > $(GRADE_FAULT_DIR)/no_period.txt $(GRADE_MUST_FAIL)
	@cat $(GRADE_FAULT_DIR)/no_period.txt
	@grep -q "^period check: FAIL, .* has no line that matches" $(GRADE_FAULT_DIR)/no_period.txt
	@echo "period check: written constraints in ns"
	printf 'set_units -time ns\ncreate_clock -name clk -period %s [get_ports {clk}]\n' $(CLK_PERIOD_NS) \
	  > $(GRADE_FAULT_DIR)/own_period.sdc
	$(PERIOD_CHECK) sdc $(GRADE_FAULT_DIR)/own_period.sdc --clock clk --unit ps --period-ps $(CLK_PERIOD_PS)
	printf 'set_units -time ns\ncreate_clock -name clk -period %s [get_ports {clk}]\n' \
	  $$(python3 -c 'print($(OTHER_PERIOD_PS) / 1000)') > $(GRADE_FAULT_DIR)/other_period.sdc
	$(PERIOD_CHECK) sdc $(GRADE_FAULT_DIR)/other_period.sdc --clock clk --unit ps --period-ps $(CLK_PERIOD_PS) \
	  > $(GRADE_FAULT_DIR)/other_period_sdc.txt $(GRADE_MUST_FAIL)
	@cat $(GRADE_FAULT_DIR)/other_period_sdc.txt
	@grep -q "^period check: FAIL, .*names $(OTHER_PERIOD_PS) ps, not the grade's $(CLK_PERIOD_PS) ps" $(GRADE_FAULT_DIR)/other_period_sdc.txt

# Model unit tests
model-test:
	@echo "model: unit tests"
	python3 -m pytest -q tests/test_model.py

# Sign-off of the sources: lock, design, bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# Sign-off of the constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/$(TOP)_placed.def --out $(BUILD)/signoff_early

# Continuous integration: sources, then the flow through placement, on the
# 900 MHz grade, the 1 GHz grade's lock, design and bench (its full-load run
# at 1.0 ns), and the byte-swap ECO's patched copy with its model tests,
# lock, design and bench, and the TAP reset bench at both grades' clocks and
# on its planted fault
ci: model-test function place check-floorplan equiv-placed early function-1ghz eco-model-test eco-function tap-reset

# The TAP reset bench, which the twelve runs of the locked bench leave out,
# at both grades' clocks, then on its planted fault, where it must fail
tap-reset:
	$(MAKE) --no-print-directory sim-tap-reset
	$(MAKE) --no-print-directory GRADE=1ghz sim-tap-reset
	$(MAKE) --no-print-directory sim-tap-reset-fault

function-1ghz:
	signoff run signoff/$(TOP)_1ghz.toml --only lock,design,bench --out $(BUILD)/signoff_function_1ghz

# Whole sign-off on the routed design, then the project's own checks, the
# clock arrival and port slacks at SS, TT and FF, and the routed layout's
# input-to-output paths, first of the base and then of the byte-swap ECO on
# it. SIGNOFF_ARGS=--release runs the release bars. With no GRADE, both
# grades: the 1 GHz sign-off reads its frozen pins from the 900 MHz layout,
# so it waits for that layout, and with make -j2 the grades run side by side.
ifeq ($(GRADE),)
GRADE_STEPS = gds signoff-command signoff-checks eco-signoff eco-checks
.PHONY: $(foreach grade,$(GRADES),$(GRADE_STEPS:%=%-$(grade)))

signoff: eco-checks-900mhz eco-checks-1ghz

$(foreach grade,$(GRADES),$(GRADE_STEPS:%=%-$(grade))):
	$(MAKE) --no-print-directory GRADE=$(lastword $(subst -, ,$@)) $(patsubst %-$(lastword $(subst -, ,$@)),%,$@)

signoff-command-900mhz: gds-900mhz
signoff-command-1ghz: gds-900mhz gds-1ghz
signoff-checks-900mhz: signoff-command-900mhz
signoff-checks-1ghz: signoff-command-1ghz
eco-signoff-900mhz: signoff-checks-900mhz
eco-signoff-1ghz: signoff-checks-1ghz
eco-checks-900mhz: eco-signoff-900mhz
eco-checks-1ghz: eco-signoff-1ghz
else
signoff: signoff-grade
endif

signoff-grade: signoff-command
	$(MAKE) --no-print-directory signoff-checks
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-checks

signoff-command: gds doc/$(LAYOUT_PICTURE_NAME).png
	@echo "$(GRADE_SETTINGS)"
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(SIGNOFF_NAME)

# The checks step names no sign-off prerequisite, so that the step that
# follows a sign-off run does not start the command again
signoff-checks:
	$(MAKE) --no-print-directory -j1 checks
	$(MAKE) --no-print-directory -j3 --output-sync=target port-clock
	$(MAKE) --no-print-directory port-paths PORT_PATHS_DEF=$(BUILD)/layout/$(TOP)_final.def

# Clock arrival and port slacks against release 1.0's mean arrival of the clk
# registers, which the neighbours' trees are balanced to, for either grade:
# the mean within 5 ps, and every port path with 5 ps of setup and hold. One
# timer session a corner, since corners loaded together mix their latencies;
# make -j3 port-clock runs them side by side.
PORT_CLOCK_LAYOUT ?= $(BUILD)/layout
PORT_CLOCK_DIR ?= $(PORT_CLOCK_LAYOUT)/port_clock
PORT_CLOCK_CORNERS = SS TT FF
PORT_CLOCK_REFERENCE_SS = 271.4
PORT_CLOCK_REFERENCE_TT = 200.0
PORT_CLOCK_REFERENCE_FF = 161.4
PORT_CLOCK_RUN = PORT_CLOCK_NETLIST=$(PORT_CLOCK_LAYOUT)/$(TOP)_final.v PORT_CLOCK_SPEF=$(PORT_CLOCK_LAYOUT)/$(TOP)_final.spef \
	PORT_CLOCK_SDC="constraints/clocks_func.sdc constraints/derates.sdc constraints/interfaces.sdc constraints/crossings.sdc" \
	openroad -no_init -exit scripts/port_clock.tcl

.PHONY: port-clock port-clock-fault port-clock-record $(PORT_CLOCK_CORNERS:%=port-clock-%)

port-clock: $(PORT_CLOCK_CORNERS:%=port-clock-%)

$(PORT_CLOCK_CORNERS:%=port-clock-%): port-clock-%:
	@mkdir -p $(PORT_CLOCK_DIR)
	@PORT_CLOCK_CORNER=$* PORT_CLOCK_REFERENCE_PS=$(PORT_CLOCK_REFERENCE_$*) PORT_CLOCK_TOLERANCE_PS=5 \
	  PORT_CLOCK_MIN_SLACK_PS=5 PORT_CLOCK_ENDPOINTS=$(PORT_CLOCK_DIR)/$*.endpoints.txt $(PORT_CLOCK_RUN) \
	  > $(PORT_CLOCK_DIR)/$*.log 2>&1; \
	grep '^port clock: \($* clk \|mean arrival\|$* worst\|FAIL\|PASS\)' $(PORT_CLOCK_DIR)/$*.log; \
	grep -q "^port clock: PASS, $*$$" $(PORT_CLOCK_DIR)/$*.log

# Copy the grade's port tables at SS and FF into the run records
PORT_CLOCK_RECORD_NAME ?= $(FLOW_GRADE)

port-clock-record:
	@for corner in SS FF; do \
	  test -f $(PORT_CLOCK_DIR)/$$corner.endpoints.txt || { echo "port clock: run make port-clock first"; exit 1; }; \
	  { echo "# Written by make port-clock-record from $(PORT_CLOCK_DIR)/$$corner.endpoints.txt (scripts/port_clock.tcl)"; \
	    cat $(PORT_CLOCK_DIR)/$$corner.endpoints.txt; } > runs/port_endpoints_$(PORT_CLOCK_RECORD_NAME)_$$corner.txt; \
	  echo "port clock: wrote runs/port_endpoints_$(PORT_CLOCK_RECORD_NAME)_$$corner.txt"; \
	done

# The SS mean moved 10 ps later, and a slack floor of 1 ns that no port meets,
# must each make the check fail
port-clock-fault:
	@mkdir -p $(PORT_CLOCK_DIR)
	PORT_CLOCK_CORNER=SS PORT_CLOCK_REFERENCE_PS=281.4 PORT_CLOCK_TOLERANCE_PS=5 PORT_CLOCK_MIN_SLACK_PS=1000 \
	  PORT_CLOCK_ENDPOINTS=$(PORT_CLOCK_DIR)/fault.endpoints.txt $(PORT_CLOCK_RUN) > $(PORT_CLOCK_DIR)/fault.log 2>&1 \
	  && { echo "port clock: the fault was NOT caught"; exit 1; } || echo "port clock: fault caught, the check failed as it must"
	@grep -q '^port clock: mean arrival FAIL' $(PORT_CLOCK_DIR)/fault.log
	@grep -q '^port clock: SS worst setup slack .* FAIL' $(PORT_CLOCK_DIR)/fault.log

# Worst setup paths of clk at SS on the grade's routed database, by class.
# They read the sign-off command's own SS extraction, which gives its slacks
# exactly; the flow's SPEF has about 9% more wire capacitance and reads 10 to
# 16 ps worse. Name WORST_PATHS_SPEF to read another.
WORST_PATHS_DIR ?= $(BUILD)/layout/worst_paths
WORST_PATHS_COUNT ?= 20
WORST_PATHS_BELOW_PS ?= 50
WORST_PATHS_SPEF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef

.PHONY: worst-paths worst-paths-fault

worst-paths:
	@mkdir -p $(WORST_PATHS_DIR)
	@echo "worst paths: clk at SS, period $(CLK_PERIOD_PS) ps, $(CHECK_NETLIST) with $(WORST_PATHS_SPEF)"
	@WORST_PATHS_NETLIST=$(CHECK_NETLIST) WORST_PATHS_SPEF=$(WORST_PATHS_SPEF) WORST_PATHS_SDC="$(CHECK_SDC)" \
	  WORST_PATHS_REPORT=$(WORST_PATHS_DIR)/SS.txt WORST_PATHS_COUNT=$(WORST_PATHS_COUNT) \
	  WORST_PATHS_BELOW_PS=$(WORST_PATHS_BELOW_PS) openroad -no_init -threads 1 -exit scripts/worst_paths.tcl \
	  > $(WORST_PATHS_DIR)/SS.log 2>&1; status=$$?; \
	grep '^worst paths:' $(WORST_PATHS_DIR)/SS.log; \
	test $$status -eq 0 && grep -q '^worst paths: wrote' $(WORST_PATHS_DIR)/SS.log || \
	  { echo "worst paths: FAIL, see $(WORST_PATHS_DIR)/SS.log"; exit 1; }
	python3 scripts/path_classes.py $(WORST_PATHS_DIR)/SS.txt --out $(WORST_PATHS_DIR)/classes.txt

# The grade's table with the first path's slack garbled, which the classifier
# must refuse
worst-paths-fault:
	@test -f $(WORST_PATHS_DIR)/SS.txt || { echo "worst paths: run worst-paths first"; exit 1; }
	sed '0,/^path /s/^\(path *[0-9]*\) *[^ ]*/\1 slack?/' $(WORST_PATHS_DIR)/SS.txt > $(WORST_PATHS_DIR)/garbled.txt
	@grep -q '^path *1 slack? ' $(WORST_PATHS_DIR)/garbled.txt || { echo "worst paths: the fault was not planted"; exit 1; }
	python3 scripts/path_classes.py $(WORST_PATHS_DIR)/garbled.txt > $(WORST_PATHS_DIR)/garbled.log 2>&1 \
	  && { echo "worst paths: the fault was NOT caught"; exit 1; } || echo "worst paths: fault caught, the classifier failed as it must"
	@grep -q '^path classes: FAIL, .*garbled.txt:[0-9]*: unparsed line' $(WORST_PATHS_DIR)/garbled.log

# Standard-cell power of the grade's routed database by unit and part, from
# the sign-off command's per-instance table of its full-load run
POWER_BY_UNIT_TABLE ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/power/instances.tsv

.PHONY: power-by-unit

power-by-unit:
	@test -f $(POWER_BY_UNIT_TABLE) || { echo "power by unit: FAIL, no $(POWER_BY_UNIT_TABLE), run the sign-off power check first"; exit 1; }
	python3 scripts/power_by_unit.py $(CHECK_NETLIST) $(POWER_BY_UNIT_TABLE) --out $(BUILD)/power_by_unit.txt \
	  --title "Standard-cell power by unit and part in mW, grade $(FLOW_GRADE), from $(POWER_BY_UNIT_TABLE)"

# Testbench probes, outside sign-off: each mutant that only they see must fail its run
probe-faults:
	python3 scripts/probe_faults.py --out $(BUILD)/probe_faults \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v --jobs 4

include tools/synth.mk
include tools/layout.mk
include tools/backend.mk
include tools/sim.mk
include sim_wraps.mk
include tools/checks.mk
include tools/drop.mk
include tools/views.mk
include eco/eco.mk

# Pictures of the grade's routed layout for the README: cells, macros and
# pins, and the routed view
doc/$(LAYOUT_PICTURE_NAME).png doc/$(LAYOUT_PICTURE_NAME)_routed.png &: $(BUILD)/layout/$(TOP)_final.def flow/render.tcl
	LAYOUT_DEF=$< LAYOUT_PICTURE=doc/$(LAYOUT_PICTURE_NAME).png ROUTED_PICTURE=doc/$(LAYOUT_PICTURE_NAME)_routed.png \
	LAYOUT_PICTURE_WIDTH=800 CONGESTION_PICTURE=$(BUILD)/layout/$(TOP)_final_congestion.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads 2 -exit flow/render.tcl

# Map of the spare groups, drawn from the placed DEF
doc/spare_groups.svg: $(PLACED_DEF) scripts/spare_map.py
	python3 scripts/spare_map.py $(PLACED_DEF) $@ --title "$(FLOW_GRADE) grade:"
