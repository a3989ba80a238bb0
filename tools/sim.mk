# Simulation with Poppy

SIM_DIR := $(BUILD)/sim
SIM_SEED ?= 1
SIM_PERIOD_NS ?= $(CLK_PERIOD_NS)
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

# Three-thread build, in Verilator as the sign-off bench runs
THREE_DIR := $(BUILD)/sim_threads3
THREE_RUNS := test=hazards test=one_thread test=loops test=random,seed=1 test=random,seed=2 \
  test=core_reset test=cfg_reset test=tap_mbist test=gating

.PHONY: sim-threads3

# Copy the top with THREADS at 3, because the bench itself must not override it
$(THREE_DIR)/jhansi_ppe.sv: rtl/jhansi_ppe.sv
	@mkdir -p $(THREE_DIR)
	sed 's/parameter int THREADS = 4/parameter int THREADS = 3/' $< > $@
	grep -q 'parameter int THREADS = 3' $@

$(THREE_DIR)/obj/bench: $(THREE_DIR)/jhansi_ppe.sv $(SIM_SOURCES) design.json
	@echo "simulator: building THREADS=3"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(THREE_DIR)/obj --top-module $(SIM_TOP) -o bench \
	  $(filter-out rtl/jhansi_ppe.sv,$(SIM_SOURCES)) $(THREE_DIR)/jhansi_ppe.sv \
	  $(addprefix -v ,$(SIM_LIBRARIES)) > $(THREE_DIR)/build.log 2>&1 || (tail -n 20 $(THREE_DIR)/build.log; exit 1)

# Write the cases for three threads and run every bench run that they fit
sim-threads3: $(THREE_DIR)/obj/bench
	python3 tests/gen_cases.py --threads 3 --out $(THREE_DIR)/cases > $(THREE_DIR)/cases.log
	@failed=0; \
	for run in $(THREE_RUNS); do \
	  echo "simulator: $$run on three threads"; \
	  $(THREE_DIR)/obj/bench +verilator+seed+$(SIM_SEED) $$(echo $$run | tr ',' '\n' | sed 's/^/+/') \
	    +threads=3 +cases=$(THREE_DIR)/cases +period_ns=$(SIM_PERIOD_NS) > $(THREE_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $(THREE_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "  passed $$(grep '^FIGURE load_to_use' $(THREE_DIR)/$$run.log)"; \
	  else echo "  failed, see $(THREE_DIR)/$$run.log"; failed=1; fi; \
	done; \
	exit $$failed

# Index checks, each seen to fire on a fault planted in a copy of the RTL.
# Only the random run queues map requests deep enough to read the ring, and
# it does so at seed 1, so the seed is pinned here.
INDEX_FAULT_DIR := $(BUILD)/sim_index_fault
INDEX_FAULT_RUN := test=random
INDEX_FAULT_SEED := 1

.PHONY: sim-index-fault

# Run one faulted copy, and pass only where it fails on the check's own message
define index_fault_run
	@echo "simulator: $(INDEX_FAULT_RUN) with the $(1) fault"
	@poppy sim -f $(INDEX_FAULT_DIR)/$(1).f --top $(SIM_TOP) --seed $(INDEX_FAULT_SEED) $(addprefix +,$(INDEX_FAULT_RUN)) \
	  +period_ns=$(SIM_PERIOD_NS) > $(INDEX_FAULT_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(2)' $(INDEX_FAULT_DIR)/$(1).log; then \
	  echo "  caught, exit $$status: $$(grep -m 1 '$(2)' $(INDEX_FAULT_DIR)/$(1).log)"; \
	else echo "  missed, exit $$status, see $(INDEX_FAULT_DIR)/$(1).log"; exit 1; fi
endef

sim-index-fault: $(SIM_DIR)/files.f
	@mkdir -p $(INDEX_FAULT_DIR)
	@echo "simulator: planting the faults in $(INDEX_FAULT_DIR)"
# Step the ring's head pointer from any entry but the last to RING
	sed "s/? '0 : ring_head + 1'b1;/? '0 : RW'(RING);/" rtl/jp_map_if.sv > $(INDEX_FAULT_DIR)/jp_map_if.sv
	grep -q "? '0 : RW'(RING);" $(INDEX_FAULT_DIR)/jp_map_if.sv
	sed 's|^rtl/jp_map_if.sv$$|$(INDEX_FAULT_DIR)/jp_map_if.sv|' $(SIM_DIR)/files.f > $(INDEX_FAULT_DIR)/ring.f
	grep -qx '$(INDEX_FAULT_DIR)/jp_map_if.sv' $(INDEX_FAULT_DIR)/ring.f
# Point every start at thread THREADS
	sed "s/assign next_thread = order\[0\];/assign next_thread = 3'(THREADS);/" rtl/jp_egress.sv > $(INDEX_FAULT_DIR)/jp_egress.sv
	grep -q "assign next_thread = 3'(THREADS);" $(INDEX_FAULT_DIR)/jp_egress.sv
	sed 's|^rtl/jp_egress.sv$$|$(INDEX_FAULT_DIR)/jp_egress.sv|' $(SIM_DIR)/files.f > $(INDEX_FAULT_DIR)/thread.f
	grep -qx '$(INDEX_FAULT_DIR)/jp_egress.sv' $(INDEX_FAULT_DIR)/thread.f
	$(call index_fault_run,ring,jp_map_if: ring_head)
	$(call index_fault_run,thread,jp_egress: start reads thread)
