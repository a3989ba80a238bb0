# Jhansi-PPE build

TOP := jhansi_ppe
BUILD ?= build
THREADS ?= 4
NPROC ?= 8
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all ci model-test function early signoff probe-faults

all: gds views doc/layout.png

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

# Continuous integration: sources, then the flow through placement
ci: model-test function place check-floorplan equiv-placed early

# Whole sign-off on the routed design, then the project's own checks.
# SIGNOFF_ARGS=--release runs the release bars.
signoff: gds doc/layout.png
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)
	$(MAKE) checks

# Testbench probes, outside sign-off: each mutant that only they see must fail its run
probe-faults:
	python3 scripts/probe_faults.py --out $(BUILD)/probe_faults \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v --jobs 4

include tools/synth.mk
include tools/layout.mk
include tools/backend.mk
include tools/sim.mk
include tools/checks.mk
include tools/views.mk

# Picture of the routed layout for the README
doc/layout.png: $(BUILD)/layout/$(TOP)_final.def flow/render.tcl
	LAYOUT_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_PICTURE_WIDTH=480 CONGESTION_PICTURE=$(BUILD)/layout/$(TOP)_final_congestion.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/render.tcl
