# Simulation with Poppy

SIM_DIR := $(BUILD)/sim
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 1.111
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Read the sources, the bench and its runs from design.json
sim_design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
SIM_SOURCES = $(call sim_design,d["files"] + d["bench"]["files"])
SIM_TOP = $(call sim_design,[d["bench"]["top"]])
SIM_RUNS = $(call sim_design,[r.replace("+", "").replace(" ", ",") for r in d["bench"]["plusargs"]])

# Take the memory models and the clock-gate cell as libraries, where design.json doesn't list them
SIM_LIBRARIES = $(filter-out $(SIM_SOURCES),$(wildcard rtl/models/*.v)) $(SIM_CELLS)

# One run: make sim-run RUN="test=random seed=2"
RUN ?= test=full_load

.PHONY: sim sim-run

$(SIM_DIR)/files.f: design.json
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_SOURCES) > $@
	@printf -- '-v %s\n' $(SIM_LIBRARIES) >> $@

# Run every bench run in four states and keep each log
sim: $(SIM_DIR)/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  echo "simulator: $$run"; \
	  poppy sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed $(SIM_SEED) \
	    $$(echo $$run | tr ',' '\n' | sed 's/^/+/') +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1; \
	  if [ "$$(tail -n 1 $(SIM_DIR)/$$run.log)" = "BENCH PASS" ]; then echo "  passed"; \
	  else echo "  failed, see $(SIM_DIR)/$$run.log"; failed=1; fi; \
	done; \
	exit $$failed

sim-run: $(SIM_DIR)/files.f
	poppy sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed $(SIM_SEED) \
	  $(addprefix +,$(RUN)) +period_ns=$(SIM_PERIOD_NS)
