# Project checks

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4

# Inputs, the routed database's by default; name others on the command line,
# and none for a DEF or SPEF that doesn't exist yet
CHECK_NETLIST ?= $(BUILD)/layout/$(TOP)_final.v
CHECK_DEF ?= $(BUILD)/layout/$(TOP)_final.def
CHECK_SPEF ?= $(BUILD)/layout/$(TOP)_final.spef
CHECK_PLACED_DEF ?= $(BUILD)/layout/$(TOP)_placed.def
CHECK_SCAN_NETLIST ?= $(CHECK_NETLIST)
CHECK_CORNERS ?= SS FF TT
CHECK_SDC = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["flow"]["sdc"]))')
CHECK_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Simulation with Poppy
CHECK_SIM = poppy sim -nospecify --threads $(CHECK_THREADS) -f $(CHECKS_DIR)/cells/cells.f $(wildcard rtl/models/*.v)
CHECK_SIM_RANDOM = $(CHECK_SIM) --two-state=random:1 --two-state-module $(TOP) --two-state-fast

# Timing and power in OpenROAD
CHECK_TIMER = openroad -no_init -exit

.PHONY: checks check-gating check-slvt check-utilization check-spares check-clock-tree check-power check-sram-idle \
	check-scan check-reset-x check-mbist checks-clean

checks: check-gating check-slvt check-utilization check-spares check-clock-tree check-power check-sram-idle check-scan \
	check-reset-x check-mbist

# Copy the kit's cell models under every Vt flavour
$(CHECKS_DIR)/cells/cells.f: scripts/cell_models.py
	python3 scripts/cell_models.py $(CHECKS_DIR)/cells

check-gating:
	python3 scripts/check_clock_gating.py $(CHECK_NETLIST)

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_NETLIST)

check-utilization:
	python3 scripts/check_utilization.py $(CHECK_PLACED_DEF)

# Spare groups in the placed and the routed layout
CHECK_SPARES = python3 scripts/check_spares.py --settings flow/config.mk

check-spares:
	$(CHECK_SPARES) $(filter-out none,$(CHECK_PLACED_DEF) $(CHECK_DEF))

# One timer session a corner, because corners loaded together mix their latencies
check-clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(CHECK_DEF) CLOCK_NETLIST=$(CHECK_NETLIST) CLOCK_SPEF=$(CHECK_SPEF) \
	  CLOCK_SDC="$(CHECK_SDC)" $(CHECK_TIMER) scripts/clock_tree.tcl > $(CHECKS_DIR)/clock/$$corner.log 2>&1 || failed=1; \
	  grep '^clock tree:\|^  ' $(CHECKS_DIR)/clock/$$corner.log; \
	  grep -q '^clock tree: PASS' $(CHECKS_DIR)/clock/$$corner.log || failed=1; \
	done; \
	exit $$failed

# Activity runs: the bench alone gives the window, then the harness dumps it
POWER_DIR := $(CHECKS_DIR)/power
POWER_RUNS := full_load one_thread idle
POWER_PERIOD_NS := $(CLK_PERIOD_NS)

POWER_SETTING_NAMES = POWER_PERIOD_NS CLK_PERIOD_PS CHECK_NETLIST CHECK_SPEF

$(SETTINGS_DIR)/power.txt: $(call settings_force,$(SETTINGS_DIR)/power.txt,$(POWER_SETTING_NAMES))
	@$(call write_settings,$(POWER_SETTING_NAMES))

$(POWER_DIR)/%.bench.log: $(CHECKS_DIR)/cells/cells.f $(CHECK_NETLIST) $(CHECK_BENCH) $(SETTINGS_DIR)/power.txt
	@mkdir -p $(POWER_DIR)
	@echo "checks: $* on $(CHECK_NETLIST), two-state from a random start"
	$(CHECK_SIM_RANDOM) $(CHECK_NETLIST) $(CHECK_BENCH) --top jhansi_ppe_tb +test=$* +period_ns=$(POWER_PERIOD_NS) > $@.part 2>&1; \
	  tail -n 3 $@.part
	@grep -q '^BENCH PASS' $@.part || { echo "checks: FAIL, the $* run did not pass, see $@.part"; exit 1; }
	@mv $@.part $@

$(POWER_DIR)/%.vcd: $(POWER_DIR)/%.bench.log scripts/activity_harness.sv
	@from=$$(sed -n 's/^FIGURE window_start_ns //p' $<); to=$$(sed -n 's/^FIGURE window_end_ns //p' $<); \
	test -n "$$from" -a -n "$$to" || { echo "checks: FAIL, $< gives no window"; exit 1; }; \
	echo "checks: dumping $* from $$from to $$to ns"; \
	$(CHECK_SIM_RANDOM) $(CHECK_NETLIST) $(CHECK_BENCH) scripts/activity_harness.sv --top activity_harness \
	  +test=$* +period_ns=$(POWER_PERIOD_NS) +dump_file=$@.part +dump_from_ns=$$from +dump_to_ns=$$to > $(POWER_DIR)/$*.dump.log 2>&1; \
	grep '^ACTIVITY' $(POWER_DIR)/$*.dump.log; \
	grep -q '^ACTIVITY dump to' $(POWER_DIR)/$*.dump.log || { echo "checks: FAIL, the $* dump did not finish"; exit 1; }; \
	mv $@.part $@

$(POWER_DIR)/%.activity.tcl: $(POWER_DIR)/%.vcd scripts/vcd_activity.py
	python3 scripts/vcd_activity.py $< activity_harness/bench/dut $@

$(POWER_DIR)/%.power.log: $(POWER_DIR)/%.activity.tcl scripts/power.tcl $(SETTINGS_DIR)/power.txt
	POWER_RUN=$* POWER_NETLIST=$(CHECK_NETLIST) POWER_SPEF=$(CHECK_SPEF) POWER_SDC="$(CHECK_SDC)" \
	  POWER_ACTIVITY=$< $(CHECK_TIMER) scripts/power.tcl > $@.part 2>&1 || { tail -n 5 $@.part; exit 1; }
	@grep '^power:' $@.part | tail -n 2
	@mv $@.part $@

.PRECIOUS: $(POWER_DIR)/%.bench.log $(POWER_DIR)/%.vcd $(POWER_DIR)/%.activity.tcl

check-power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.log)
	python3 scripts/check_power_ratios.py --power $^ --bench $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).bench.log)

# Power reports of one routed database. Name the commit that built the
# database when it is not the work tree's, e.g. POWER_COMMIT=6cf037b.
POWER_REPORT_DIR := $(POWER_DIR)/reports
POWER_DATABASE ?= $(abspath $(BUILD))/layout
POWER_COMMIT ?= $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- $(POWER_SOURCES_OF_DATABASE)), with changes to the sources)
POWER_SOURCES_OF_DATABASE = rtl constraints flow design.json tools/synth.tcl tools/synth.mk tools/layout.mk tools/backend.mk
POWER_REPORTS = python3 scripts/power_reports.py --netlist $(CHECK_NETLIST) --spef $(CHECK_SPEF) \
	--database $(POWER_DATABASE) --commit "$(POWER_COMMIT)" --period-ns $(POWER_PERIOD_NS) \
	--bench $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).bench.log)

.PHONY: power-reports checks-fault-power-reports

power-reports: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.log) scripts/power_reports.py
	$(POWER_REPORTS) --power $(filter %.power.log,$^) --out $(POWER_REPORT_DIR)
	@cat $(foreach run,$(POWER_RUNS) ratios,$(POWER_REPORT_DIR)/$(run).rpt)

# An idle log that names another netlist than the other two runs
checks-fault-power-reports: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.log)
	@mkdir -p $(FAULT_DIR)
	sed 's|^power: reading .*\.v$$|power: reading $(abspath $(FAULT_DIR))/other.v|' $(POWER_DIR)/idle.power.log > $(FAULT_DIR)/idle_other_netlist.power.log
	$(POWER_REPORTS) --power $(POWER_DIR)/full_load.power.log $(POWER_DIR)/one_thread.power.log \
	  $(FAULT_DIR)/idle_other_netlist.power.log --out $(FAULT_DIR)/power_reports $(CHECK_MUST_FAIL)

check-sram-idle: $(POWER_DIR)/idle.vcd
	python3 scripts/check_sram_idle.py $(CHECK_NETLIST) $< $(POWER_DIR)/idle.bench.log

# Scan shift in four states, from X
CHECK_SCAN_CYCLES ?= 1500

check-scan: $(CHECKS_DIR)/cells/cells.f
	@mkdir -p $(CHECKS_DIR)/scan
	$(CHECK_SIM) $(CHECK_SCAN_NETLIST) scripts/scan_shift_tb.sv --top scan_shift_tb +cycles=$(CHECK_SCAN_CYCLES) \
	  > $(CHECKS_DIR)/scan/shift.log 2>&1 || { tail -n 5 $(CHECKS_DIR)/scan/shift.log; exit 1; }
	python3 scripts/check_scan_chains.py $(CHECK_SCAN_NETLIST) $(CHECKS_DIR)/scan/shift.log

# Reset in four states, from X
check-reset-x: $(CHECKS_DIR)/cells/cells.f
	@mkdir -p $(CHECKS_DIR)/reset
	$(CHECK_SIM) $(CHECK_NETLIST) scripts/reset_x_tb.sv --top reset_x_tb > $(CHECKS_DIR)/reset/reset.log 2>&1 \
	  || { tail -n 5 $(CHECKS_DIR)/reset/reset.log; exit 1; }
	python3 scripts/check_reset_x.py $(CHECK_NETLIST) $(CHECKS_DIR)/reset/reset.log

# Memory BIST: clean, with the inject bit, and with a stuck bit planted in one macro
CHECK_FAULT_MACRO ?= *g_stack?2?*u_macro
MBIST_DIR := $(CHECKS_DIR)/mbist

check-mbist: $(CHECKS_DIR)/cells/cells.f
	@mkdir -p $(MBIST_DIR)
	python3 scripts/plant_macro_fault.py $(CHECK_NETLIST) rtl/models $(MBIST_DIR)/planted --instance '$(CHECK_FAULT_MACRO)'
	@for inject in 0 1; do \
	  echo "checks: memory BIST, inject bit $$inject"; \
	  $(CHECK_SIM) $(CHECK_NETLIST) scripts/mbist_tap_tb.sv --top mbist_tap_tb +inject=$$inject \
	    > $(MBIST_DIR)/inject$$inject.log 2>&1 || { tail -n 5 $(MBIST_DIR)/inject$$inject.log; exit 1; }; \
	done
	@echo "checks: memory BIST, planted fault"
	$(CHECK_SIM) $(MBIST_DIR)/planted/*_stuck.v $(MBIST_DIR)/planted/$(notdir $(CHECK_NETLIST)) scripts/mbist_tap_tb.sv \
	  --top mbist_tap_tb +inject=0 > $(MBIST_DIR)/planted.log 2>&1 || { tail -n 5 $(MBIST_DIR)/planted.log; exit 1; }
	python3 scripts/check_mbist.py $(MBIST_DIR)/inject0.log $(MBIST_DIR)/inject1.log $(MBIST_DIR)/planted.log \
	  $(MBIST_DIR)/planted/expected_macro

checks-clean:
	rm -rf $(CHECKS_DIR)

# Deliberate faults: each target feeds one check a bad input and passes only
# when that check fails on it
FAULT_DIR := $(CHECKS_DIR)/faults
CHECK_MUST_FAIL = && { echo "checks: the fault was NOT caught"; exit 1; } || echo "checks: fault caught, the check failed as it must"

.PHONY: checks-faults checks-fault-gating checks-fault-slvt checks-fault-utilization checks-fault-spares \
	checks-fault-clock-tree checks-fault-power checks-fault-sram-idle checks-fault-scan checks-fault-scan-unchained \
	checks-fault-reset-x checks-fault-mbist

checks-faults: checks-fault-gating checks-fault-slvt checks-fault-utilization checks-fault-spares \
	checks-fault-clock-tree checks-fault-power checks-fault-sram-idle checks-fault-scan checks-fault-scan-unchained \
	checks-fault-reset-x checks-fault-mbist

checks-fault-gating:
	@mkdir -p $(FAULT_DIR)
	python3 scripts/plant_check_fault.py bypass_core_gate $(CHECK_NETLIST) $(FAULT_DIR)/gating.v
	python3 scripts/check_clock_gating.py $(FAULT_DIR)/gating.v $(CHECK_MUST_FAIL)

checks-fault-slvt:
	@mkdir -p $(FAULT_DIR)
	python3 scripts/plant_check_fault.py all_slvt $(CHECK_NETLIST) $(FAULT_DIR)/slvt.v
	python3 scripts/check_slvt.py $(FAULT_DIR)/slvt.v $(CHECK_MUST_FAIL)

checks-fault-utilization:
	@mkdir -p $(FAULT_DIR)
	python3 scripts/plant_check_fault.py narrow_rows $(CHECK_PLACED_DEF) $(FAULT_DIR)/utilization.def
	python3 scripts/check_utilization.py $(FAULT_DIR)/utilization.def $(CHECK_MUST_FAIL)

# Each fault is planted in the placed DEF and must fail the check with the
# fault line that follows its name. A line that the layout without the fault
# already gives would show nothing, so the target fails on it.
SPARE_FAULTS = spare_missing_cell:lacks spare_input_untied:tie-low spare_clock_tied:clock \
	spare_group_stacked:nearest spare_extra_group:um2

checks-fault-spares:
	@mkdir -p $(FAULT_DIR)
	@$(CHECK_SPARES) $(CHECK_PLACED_DEF) > $(FAULT_DIR)/spares_base.log || true
	@for entry in $(SPARE_FAULTS); do \
	  fault=$${entry%%:*}; sign=$${entry#*:}; \
	  if grep -q "^  .*$$sign" $(FAULT_DIR)/spares_base.log; then \
	    echo "checks: $(CHECK_PLACED_DEF) already fails on '$$sign' without $$fault, see $(FAULT_DIR)/spares_base.log"; \
	    exit 1; \
	  fi; \
	  python3 scripts/plant_check_fault.py $$fault $(CHECK_PLACED_DEF) $(FAULT_DIR)/$$fault.def || exit 1; \
	  $(CHECK_SPARES) $(FAULT_DIR)/$$fault.def > $(FAULT_DIR)/$$fault.log \
	    && { echo "checks: $$fault was NOT caught"; exit 1; }; \
	  grep "^  .*$$sign" $(FAULT_DIR)/$$fault.log \
	    || { echo "checks: $$fault failed the check, but not on the planted fault, see $(FAULT_DIR)/$$fault.log"; exit 1; }; \
	  echo "checks: $$fault caught, the check failed as it must"; \
	done

# The late clock is planted in the netlist, so the timer reads that and the SPEF
checks-fault-clock-tree:
	@mkdir -p $(FAULT_DIR)
	python3 scripts/plant_check_fault.py late_clock $(CHECK_NETLIST) $(FAULT_DIR)/clock_tree.v
	CLOCK_CORNER=TT CLOCK_DEF=none CLOCK_NETLIST=$(FAULT_DIR)/clock_tree.v CLOCK_SPEF=$(CHECK_SPEF) \
	  CLOCK_SDC="$(CHECK_SDC)" $(CHECK_TIMER) scripts/clock_tree.tcl > $(FAULT_DIR)/clock_tree.log 2>&1 \
	  $(CHECK_MUST_FAIL)
	@grep '^clock tree: \(insertion\|FAIL\|PASS\)' $(FAULT_DIR)/clock_tree.log

# An idle report with twenty times the full-load power of the synthesized netlist
checks-fault-power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.log)
	@mkdir -p $(FAULT_DIR)
	echo "power: idle standard cells 220.0 mW, macros 0.0 mW left out, total 220.0 mW" > $(FAULT_DIR)/idle.power.log
	python3 scripts/check_power_ratios.py --power $(POWER_DIR)/full_load.power.log $(POWER_DIR)/one_thread.power.log \
	  $(FAULT_DIR)/idle.power.log --bench $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).bench.log) $(CHECK_MUST_FAIL)

# The full-load run's dump and window in place of the idle run's
checks-fault-sram-idle: $(POWER_DIR)/full_load.vcd
	python3 scripts/check_sram_idle.py $(CHECK_NETLIST) $< $(POWER_DIR)/full_load.bench.log $(CHECK_MUST_FAIL)

checks-fault-scan: $(CHECKS_DIR)/cells/cells.f
	@mkdir -p $(FAULT_DIR)
	python3 scripts/plant_check_fault.py tie_scan_enable $(CHECK_SCAN_NETLIST) $(FAULT_DIR)/scan.v
	$(CHECK_SIM) $(FAULT_DIR)/scan.v scripts/scan_shift_tb.sv --top scan_shift_tb +cycles=$(CHECK_SCAN_CYCLES) \
	  > $(FAULT_DIR)/scan.log 2>&1
	python3 scripts/check_scan_chains.py $(FAULT_DIR)/scan.v $(FAULT_DIR)/scan.log $(CHECK_MUST_FAIL)

# A functional flop taken out of its chain as a plain flop, with the chain
# closed round it, so that every chain still shifts and only the list of
# flops outside the chains can catch it
checks-fault-scan-unchained: $(CHECKS_DIR)/cells/cells.f
	@mkdir -p $(FAULT_DIR)
	python3 scripts/plant_check_fault.py unchain_flop $(CHECK_SCAN_NETLIST) $(FAULT_DIR)/scan_unchained.v
	$(CHECK_SIM) $(FAULT_DIR)/scan_unchained.v scripts/scan_shift_tb.sv --top scan_shift_tb +cycles=$(CHECK_SCAN_CYCLES) \
	  > $(FAULT_DIR)/scan_unchained.log 2>&1 || { tail -n 5 $(FAULT_DIR)/scan_unchained.log; exit 1; }
	python3 scripts/check_scan_chains.py $(FAULT_DIR)/scan_unchained.v $(FAULT_DIR)/scan_unchained.log \
	  > $(FAULT_DIR)/scan_unchained.txt $(CHECK_MUST_FAIL)
	@grep -A 1 '^scan: .* no reason to be' $(FAULT_DIR)/scan_unchained.txt
	@grep '^scan: .* chains shift' $(FAULT_DIR)/scan_unchained.txt
	@grep -q '^scan: \([0-9]*\) of \1 chains shift' $(FAULT_DIR)/scan_unchained.txt \
	  || { echo "checks: a chain failed too, so the list of flops was not shown to catch the fault alone"; exit 1; }

checks-fault-reset-x: $(CHECKS_DIR)/cells/cells.f
	@mkdir -p $(FAULT_DIR)
	python3 scripts/plant_check_fault.py cut_output $(CHECK_NETLIST) $(FAULT_DIR)/reset.v
	$(CHECK_SIM) $(FAULT_DIR)/reset.v scripts/reset_x_tb.sv --top reset_x_tb > $(FAULT_DIR)/reset.log 2>&1
	python3 scripts/check_reset_x.py $(FAULT_DIR)/reset.v $(FAULT_DIR)/reset.log $(CHECK_MUST_FAIL)

# The planted-fault run's log in place of the clean run's
checks-fault-mbist:
	@test -f $(MBIST_DIR)/planted.log || { echo "checks: run check-mbist first"; exit 1; }
	python3 scripts/check_mbist.py $(MBIST_DIR)/planted.log $(MBIST_DIR)/inject1.log $(MBIST_DIR)/planted.log \
	  $(MBIST_DIR)/planted/expected_macro $(CHECK_MUST_FAIL)
