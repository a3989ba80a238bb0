# Byte-swap ECO

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SETTINGS_DIR := $(ECO_BUILD)/settings
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_900mhz := design.json
ECO_DESIGN_1ghz := design_1ghz.json
ECO_DESIGN := $(ECO_SRC)/$(ECO_DESIGN_$(FLOW_GRADE))
ECO_SIGNOFF_CONFIG := $(basename $(SIGNOFF_CONFIG))_bswap.toml
ECO_PATCHED := $(ECO_SRC)/patched.txt
ECO_CASES := $(ECO_BUILD)/cases.log
ECO_RTL_SUMS := $(ECO_BUILD)/rtl.sha256

# The sources that the copy takes, without Python's caches
ECO_BASE_FILES := $(shell find rtl tb tests model -name __pycache__ -prune -o -type f -print | sort) \
	doc/spec.rst design.json design_1ghz.json

# The cases that the patch may change; every other one must come out as release 1.2 has it
ECO_CHANGED_CASES := illegal bswap

.PHONY: eco-src eco-model-test eco-function eco-mutants

eco-src: $(ECO_CASES)

ECO_COPY_SETTING_NAMES = ECO_SRC ECO_PATCHES

$(ECO_SETTINGS_DIR)/copy.txt: $(call settings_force,$(ECO_SETTINGS_DIR)/copy.txt,$(ECO_COPY_SETTING_NAMES))
	@$(call write_settings,$(ECO_COPY_SETTING_NAMES))

# Copy the sources, patch the copy and name its own files in it. Each patch
# must apply exactly, with no fuzz, to the files that the base builds from.
$(ECO_PATCHED): $(ECO_BASE_FILES) $(ECO_PATCHES) eco/relocate.py $(ECO_SETTINGS_DIR)/copy.txt
	@test -n "$(ECO_PATCHES)" || { echo "eco: FAIL, no patch in eco/"; exit 1; }
	@echo "eco: copying the sources into $(ECO_SRC)"
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp --parents $(ECO_BASE_FILES) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new -i $(CURDIR)/$$patch \
	    || { echo "eco: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/relocate.py $(ECO_SRC).new $(ECO_SRC)
	@sha256sum $(ECO_PATCHES) > $(ECO_SRC).new/patched.txt
	@mv $(ECO_SRC).new $(ECO_SRC)

# Checksums of the copy's RTL, rewritten only when the RTL changes, so that
# a new copy for a change elsewhere does not start synthesis again. They wait
# for the copy's cases, since a new copy holds the base's cases until the
# generator has written its own, and every later step reads the copy.
$(ECO_RTL_SUMS): $(ECO_CASES)
	@(cd $(ECO_SRC) && sha256sum $$(find rtl -type f | sort)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: wrote $@, the copy's RTL changed"; fi

# Write the copy's cases with its own generator, then hold every case that
# the patch leaves alone to release 1.2's
$(ECO_CASES): $(ECO_PATCHED)
	@echo "eco: writing the cases of $(ECO_SRC)"
	@rm -rf $(ECO_SRC)/tests/cases $@
	@python3 $(ECO_SRC)/tests/gen_cases.py > $@.new; status=$$?; \
	grep '^[a-z_0-9]*: \|^ *FAIL\|^PASS' $@.new; \
	test $$status -eq 0 && tail -n 1 $@.new | grep -q '^PASS' || { echo "eco: FAIL, see $@.new"; exit 1; }
	@diff -r $(addprefix -x ,$(ECO_CHANGED_CASES)) tests/cases $(ECO_SRC)/tests/cases \
	  || { echo "eco: FAIL, a case other than $(ECO_CHANGED_CASES) differs from release 1.2's"; exit 1; }
	@for name in $(ECO_CHANGED_CASES); do test -f $(ECO_SRC)/tests/cases/$$name/program.hex \
	  || { echo "eco: FAIL, the copy has no case $$name"; exit 1; }; done
	@echo "eco: every case but $(ECO_CHANGED_CASES) equals release 1.2's"
	@mv $@.new $@

# Model unit tests of the copy
eco-model-test: $(ECO_CASES)
	@echo "model: unit tests of $(ECO_SRC)"
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/test_model.py

# Sign-off of the copy's sources: lock, design and bench, and separately
# coverage and mutants
eco-function: $(ECO_CASES)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_function_bswap

eco-mutants: $(ECO_CASES)
	signoff run $(ECO_SIGNOFF_CONFIG) --only coverage,mutants -j $(SIGNOFF_CORES) --out $(ECO_BUILD)/signoff_mutants

# Ring counts of the copy's bench, whose random run compares the wrap cases
# after random1 and random2, as the sign-off bench of the ECO runs it
.PHONY: eco-sim-ring

eco-sim-ring: $(ECO_CASES)
	$(MAKE) --no-print-directory sim-ring SIM_DESIGN=$(ECO_DESIGN) RING_DIR=$(ECO_BUILD)/sim_ring \
		RING_RUNS="test=random test=random,seed=3 test=random,seed=4"

include tools/eco.mk

# Byte-swap fix in metal on the base's routed database
# The edit list is written from the base's routed DEF and must equal the
# committed one, so that the edits that were read are the ones made. It is
# replaced only when it changes, so that the fix is made again only then. The fix
# runs in a flow variant of its own and ends with the flow's final report,
# GDS and the views for sign-off. The lane whose legality gate has the
# earlier required time at its opcode pin in the base takes the one-level
# test (OAI21 of a NAND) in the spare group nearest its registers; the other
# lane gets an AO22 and an inverter, about 50 ps slower. On the 900 MHz base
# lane 0's gate drives a cone about 110 ps deeper than lane 1's at SS. The
# swap select of the lane whose opcode registers can least take a long added
# wire is built next in the nearest group with the cells: on the 900 MHz base
# lane 1's, whose bit-1 register missed setup by 13.9 ps at SS when its swap
# select was built 19.6 um away.
BSWAP_EDITS := eco/bswap_$(FLOW_GRADE).edits
BSWAP_NEAR_LANE_900mhz := 0
BSWAP_NEAR_LANE_1ghz := 0
BSWAP_SWAP_NEAR_LANE_900mhz := 1
BSWAP_SWAP_NEAR_LANE_1ghz := 0
BSWAP_RESULTS = $(BACKEND_WORK)/results/asap7/$(TOP)/bswap
BSWAP_LAYOUT_DIR := $(ECO_BUILD)/layout
BSWAP_GDS := $(BSWAP_LAYOUT_DIR)/$(TOP)_final.gds
BSWAP_MERGED_GDS := $(BSWAP_LAYOUT_DIR)/$(TOP)_merged.gds
BSWAP_PERIOD_CHECK = $(PERIOD_CHECK) sdc $(BSWAP_RESULTS)/6_final.sdc --clock clk --unit ps --period-ps $(CLK_PERIOD_PS)

.PHONY: eco-edits eco-layout

eco-edits: $(ECO_BUILD)/bswap.edits

eco-layout: $(BSWAP_GDS)

BSWAP_NEAR_LANE := $(BSWAP_NEAR_LANE_$(FLOW_GRADE))
BSWAP_SWAP_NEAR_LANE := $(BSWAP_SWAP_NEAR_LANE_$(FLOW_GRADE))
ECO_EDITS_SETTING_NAMES = BSWAP_NEAR_LANE BSWAP_SWAP_NEAR_LANE

$(ECO_SETTINGS_DIR)/edits.txt: $(call settings_force,$(ECO_SETTINGS_DIR)/edits.txt,$(ECO_EDITS_SETTING_NAMES))
	@$(call write_settings,$(ECO_EDITS_SETTING_NAMES))

$(ECO_BUILD)/bswap.edits: $(FINAL_DEF) $(ECO_SYNTH_NETLIST) eco/make_edits.py $(ECO_SETTINGS_DIR)/edits.txt
	@mkdir -p $(@D)
	python3 eco/make_edits.py $(LAYOUT_DIR)/$(TOP)_final.def $(ECO_SYNTH_NETLIST) $(FLOW_GRADE) $@.new \
		--near-lane $(BSWAP_NEAR_LANE) --swap-near-lane $(BSWAP_SWAP_NEAR_LANE)
	@diff -u $(BSWAP_EDITS) $@.new || { echo "eco: the base gives other edits than $(BSWAP_EDITS)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "eco: $(BSWAP_EDITS) holds the edits for this base"

$(BSWAP_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/bswap.edits flow/eco_bswap.tcl
	rm -rf $(BSWAP_RESULTS)
	mkdir -p $(BSWAP_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(BSWAP_RESULTS)/6_0_base.odb
	cp $(ECO_RESULTS)/6_final.sdc $(BSWAP_RESULTS)/6_0_base.sdc
	@echo "eco: byte-swap edits on the routed database with $(BACKEND_CORES) threads"
	$(BACKEND_FLOW) FLOW_VARIANT=bswap RUN_SCRIPT=$(abspath flow/eco_bswap.tcl) RUN_LOG_NAME_STEM=6_0_bswap \
		ECO_EDITS=$(abspath $(BSWAP_EDITS)) run
	cp $(BSWAP_RESULTS)/6_1_fill.sdc $(BSWAP_RESULTS)/6_final.sdc
	$(BSWAP_PERIOD_CHECK)
	$(BACKEND_FLOW) FLOW_VARIANT=bswap do-6_report

$(BSWAP_MERGED_GDS): $(BSWAP_RESULTS)/6_final.odb flow/export.tcl
	@echo "eco: GDS merge of the fixed layout"
	@mkdir -p $(@D)
	$(BACKEND_FLOW) FLOW_VARIANT=bswap do-gds
	$(BACKEND_FLOW) FLOW_VARIANT=bswap RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=6_3_export \
		EXPORT_DIR=$(abspath $(BSWAP_LAYOUT_DIR)) run
	cp $(BSWAP_RESULTS)/6_final.spef $(BSWAP_LAYOUT_DIR)/$(TOP)_final.spef
	cp $(BSWAP_RESULTS)/6_final.gds $@

$(BSWAP_GDS): $(BSWAP_MERGED_GDS) scripts/gds_repeatable.py
	@echo "eco: GDS of the fixed layout without time stamps"
	$(GDS_REPEATABLE) $< $@

# Sign-off of the fixed layout
ECO_SIGNOFF_NAME = $(basename $(notdir $(ECO_SIGNOFF_CONFIG)))

.PHONY: eco-signoff

eco-signoff: $(BSWAP_GDS) $(ECO_CASES) $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(ECO_SIGNOFF_NAME)

# Own checks of the fixed layout: every check of the base but the spare
# check, which judges the unused groups of a base, the clock arrival and port
# slacks, and the input-to-output paths
ECO_CHECKS = check-gating check-slvt check-utilization check-clock-tree check-power check-sram-idle check-scan \
	check-reset-x check-mbist

.PHONY: eco-checks

eco-checks: $(BSWAP_GDS)
	$(MAKE) --no-print-directory -j1 $(ECO_CHECKS) CHECKS_DIR=$(ECO_BUILD)/checks \
		CHECK_NETLIST=$(BSWAP_LAYOUT_DIR)/$(TOP)_final.v CHECK_DEF=$(BSWAP_LAYOUT_DIR)/$(TOP)_final.def \
		CHECK_SPEF=$(BSWAP_LAYOUT_DIR)/$(TOP)_final.spef
	$(MAKE) --no-print-directory -j3 --output-sync=target port-clock PORT_CLOCK_LAYOUT=$(BSWAP_LAYOUT_DIR)
	$(MAKE) --no-print-directory port-paths PORT_PATHS_DEF=$(BSWAP_LAYOUT_DIR)/$(TOP)_final.def \
		PORT_PATHS_DIR=$(BSWAP_LAYOUT_DIR)/port_paths

# Hand-off views of the fixed layout, the chip's GDS among them, and its
# port tables and worst paths for the run records. The views' make takes the
# merged GDS as old, so that it starts no layout step. Given the final GDS
# instead, it would keep a stale copy of it.
.PHONY: eco-views eco-records

eco-views: $(BSWAP_GDS)
	$(MAKE) --no-print-directory -o $(BSWAP_MERGED_GDS) views ECO_VIEWS_RUN=1 LAYOUT_DIR=$(BSWAP_LAYOUT_DIR) \
		VIEWS_DIR=$(ECO_BUILD)/views VIEWS_WORK=$(ECO_BUILD)/views_work

eco-records:
	$(MAKE) --no-print-directory port-clock-record PORT_CLOCK_LAYOUT=$(BSWAP_LAYOUT_DIR) \
		PORT_CLOCK_RECORD_NAME=$(FLOW_GRADE)_bswap
	$(MAKE) --no-print-directory worst-paths CHECK_NETLIST=$(BSWAP_LAYOUT_DIR)/$(TOP)_final.v \
		WORST_PATHS_SPEF=$(BUILD)/signoff/$(ECO_SIGNOFF_NAME)/parasitics/SS.spef \
		WORST_PATHS_DIR=$(ECO_BUILD)/worst_paths

# make views writes the fixed layout's views too
ifndef ECO_VIEWS_RUN
views: eco-views
endif
