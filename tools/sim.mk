# Simulation with Poppy

SIM_DIR := $(BUILD)/sim
SIM_SEED ?= 1
SIM_PERIOD_NS ?= $(CLK_PERIOD_NS)
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Read the sources, the bench and its runs from design.json, or from the
# design description that SIM_DESIGN names
SIM_DESIGN ?= design.json
sim_design = $(shell python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print(" ".join($(1)))')
SIM_SOURCES = $(call sim_design,d["files"] + d["bench"]["files"])
SIM_TOP = $(call sim_design,[d["bench"]["top"]])
SIM_RUNS = $(call sim_design,[r.replace("+", "").replace(" ", ",") for r in d["bench"]["plusargs"]])

# Take the memory models and the clock-gate cell as libraries, where design.json doesn't list them
SIM_LIBRARIES = $(filter-out $(SIM_SOURCES),$(wildcard rtl/models/*.v)) $(SIM_CELLS)

# Map ring cases and their monitor. A ring case must pass, wrap each pointer
# at least RING_WRAPS_MIN times and fill the ring at least once.
RING_RUNS ?= test=random,seed=3 test=random,seed=4
RING_WATCH := tb/jp_ring_watch.sv
RING_WRAPS_MIN := 50
RING_CHECK = python3 scripts/check_ring_cover.py --wraps $(RING_WRAPS_MIN)

# The simulator keeps a thread of its own beside those that simulate, so three
# of them hold a run to four cores
RING_SIM_THREADS := 3

# Run a Verilator bench once for each run of a list, keep each log, and print
# the result, the time and the ring counts: $(call bench_runs,BENCH,RUNS,FOLDER,PLUSARGS)
define bench_runs
	@failed=0; \
	for run in $(2); do \
	  echo "simulator: $$run"; \
	  start=$$(date +%s.%N); \
	  $(1) +verilator+seed+$(SIM_SEED) $$(echo $$run | tr ',' '\n' | sed 's/^/+/') $(4) \
	    +period_ns=$(SIM_PERIOD_NS) > $(3)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	  if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $(3)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "  passed in $$seconds s" $$(grep '^FIGURE load_to_use' $(3)/$$run.log); \
	  else echo "  failed in $$seconds s, see $(3)/$$run.log"; failed=1; fi; \
	  grep '^COVER' $(3)/$$run.log | sed 's/^/  /'; \
	done; \
	exit $$failed
endef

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
  test=core_reset test=cfg_reset test=tap_mbist test=gating $(RING_RUNS)

.PHONY: sim-threads3 sim-threads5

# Copy the top with another THREADS, because the bench itself must not override it
$(BUILD)/sim_threads%/jhansi_ppe.sv: rtl/jhansi_ppe.sv
	@mkdir -p $(@D)
	sed 's/parameter int THREADS = 4/parameter int THREADS = $*/' $< > $@
	grep -q 'parameter int THREADS = $*' $@

.PRECIOUS: $(BUILD)/sim_threads%/jhansi_ppe.sv

$(BUILD)/sim_threads%/obj/bench: $(BUILD)/sim_threads%/jhansi_ppe.sv $(SIM_SOURCES) $(RING_WATCH) design.json
	@echo "simulator: building THREADS=$*"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(@D) --top-module $(SIM_TOP) -o bench \
	  $(filter-out rtl/jhansi_ppe.sv,$(SIM_SOURCES)) $< $(RING_WATCH) \
	  $(addprefix -v ,$(SIM_LIBRARIES)) > $(BUILD)/sim_threads$*/build.log 2>&1 || (tail -n 20 $(BUILD)/sim_threads$*/build.log; exit 1)

# Write the cases for three threads and run every bench run that they fit.
# The ring of two entries is full at three requests.
sim-threads3: $(THREE_DIR)/obj/bench
	python3 tests/gen_cases.py --threads 3 --out $(THREE_DIR)/cases > $(THREE_DIR)/cases.log
	$(call bench_runs,$(THREE_DIR)/obj/bench,$(THREE_RUNS),$(THREE_DIR),+threads=3 +cases=$(THREE_DIR)/cases)
	$(RING_CHECK) $(RING_RUNS:%=$(THREE_DIR)/%.log)

# Five threads, for the ring cases alone. A ring of four entries fills only
# when four pops in a row are refused, which the bench's stalls of one cycle
# in five give too seldom for a bar, so only the wraps are held.
FIVE_DIR := $(BUILD)/sim_threads5

sim-threads5: $(FIVE_DIR)/obj/bench
	python3 tests/gen_cases.py --threads 5 --out $(FIVE_DIR)/cases > $(FIVE_DIR)/cases.log
	$(call bench_runs,$(FIVE_DIR)/obj/bench,$(RING_RUNS),$(FIVE_DIR),+threads=5 +cases=$(FIVE_DIR)/cases)
	$(RING_CHECK) --fills 0 $(RING_RUNS:%=$(FIVE_DIR)/%.log)

# Ring cases at four threads, then every sign-off run once for the census of
# ring counts, in Verilator as the sign-off bench runs
RING_DIR ?= $(BUILD)/sim_ring

.PHONY: sim-ring sim-ring-gates sim-ring-fault

$(RING_DIR)/obj/bench: $(SIM_SOURCES) $(RING_WATCH) $(SIM_DESIGN)
	@mkdir -p $(RING_DIR)
	@echo "simulator: building the bench with the ring monitor"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(RING_DIR)/obj --top-module $(SIM_TOP) -o bench $(SIM_SOURCES) $(RING_WATCH) \
	  $(addprefix -v ,$(SIM_LIBRARIES)) > $(RING_DIR)/build.log 2>&1 || (tail -n 20 $(RING_DIR)/build.log; exit 1)

sim-ring: $(RING_DIR)/obj/bench
	$(call bench_runs,$(RING_DIR)/obj/bench,$(RING_RUNS) $(SIM_RUNS),$(RING_DIR))
	$(RING_CHECK) $(RING_RUNS:%=$(RING_DIR)/%.log)

# Ring cases on a routed netlist, two-state from a random start with the
# kit's cells, as the own checks run the bench. Each case runs on the RTL in
# the same simulator too, and the netlist's counts must equal the RTL's,
# which shows that the monitor reads the right flops.
RING_NETLIST ?= $(BUILD)/layout/$(TOP)_final.v
RING_GATES_DIR ?= $(BUILD)/sim_ring_gates
SIM_BENCH = $(call sim_design,d["bench"]["files"])

$(RING_GATES_DIR)/cells/cells.f: scripts/cell_models.py
	python3 scripts/cell_models.py $(RING_GATES_DIR)/cells

sim-ring-gates: $(RING_GATES_DIR)/cells/cells.f
	@test -f $(RING_NETLIST) || { echo "simulator: no netlist $(RING_NETLIST)"; exit 1; }
	@mkdir -p $(RING_GATES_DIR)/rtl
	@echo "simulator: ring cases on $(RING_NETLIST), clock $(SIM_PERIOD_NS) ns"
	@failed=0; \
	for run in $(RING_RUNS); do \
	  plusargs="$$(echo $$run | tr ',' '\n' | sed 's/^/+/') +period_ns=$(SIM_PERIOD_NS)"; \
	  echo "simulator: $$run on the RTL"; \
	  poppy sim --threads $(RING_SIM_THREADS) --build-threads $(RING_SIM_THREADS) $(SIM_SOURCES) $(RING_WATCH) $(addprefix -v ,$(SIM_LIBRARIES)) \
	    --top $(SIM_TOP) --seed $(SIM_SEED) $$plusargs > $(RING_GATES_DIR)/rtl/$$run.log 2>&1 || failed=1; \
	  grep '^BENCH\|^COVER' $(RING_GATES_DIR)/rtl/$$run.log | sed 's/^/  /'; \
	  echo "simulator: $$run on the netlist"; \
	  start=$$(date +%s.%N); \
	  poppy sim -nospecify --threads $(RING_SIM_THREADS) --build-threads $(RING_SIM_THREADS) -f $(RING_GATES_DIR)/cells/cells.f $(wildcard rtl/models/*.v) \
	    $(RING_NETLIST) $(SIM_BENCH) +define+JP_RING_NETLIST $(RING_WATCH) --top $(SIM_TOP) --seed $(SIM_SEED) \
	    --two-state=random:1 --two-state-module $(TOP) --two-state-fast $$plusargs \
	    > $(RING_GATES_DIR)/$$run.log 2>&1 || failed=1; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.0f", $$2 - $$1}'); \
	  echo "  ran in $$seconds s"; \
	  grep '^BENCH\|^COVER' $(RING_GATES_DIR)/$$run.log | sed 's/^/  /'; \
	done; \
	exit $$failed
	$(RING_CHECK) --reference $(RING_GATES_DIR)/rtl $(RING_RUNS:%=$(RING_GATES_DIR)/%.log)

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

# Ring wrap faults, each planted in a copy of the RTL. Every sign-off run must
# pass with the fault and every ring case must fail on the testbench's own
# checks, with no index assertion fired. The unchanged copy runs first, where
# the ring cases must pass and the ring cover check must fail on test=random,
# which never wraps. The tail fault is also tests/faults/ring_tail_early.patch,
# which must give the same copy.
RING_FAULT_DIR := $(BUILD)/sim_ring_fault
RING_FAULT_PATCH := tests/faults/ring_tail_early.patch

# Run every sign-off run and ring case on one copy: $(call ring_fault_run,COPY,RING VERDICT)
define ring_fault_run
	@echo "simulator: the $(1) copy"
	@printf '%s\n' $(SIM_SOURCES) $(RING_WATCH) | sed 's|^rtl/jp_map_if.sv$$|$(RING_FAULT_DIR)/$(1)/jp_map_if.sv|' \
	  > $(RING_FAULT_DIR)/$(1)/files.f
	@printf -- '-v %s\n' $(SIM_LIBRARIES) >> $(RING_FAULT_DIR)/$(1)/files.f
	@grep -qx '$(RING_FAULT_DIR)/$(1)/jp_map_if.sv' $(RING_FAULT_DIR)/$(1)/files.f
	@failed=0; \
	for run in $(SIM_RUNS) $(RING_RUNS); do \
	  log=$(RING_FAULT_DIR)/$(1)/$$run.log; \
	  poppy sim --threads $(RING_SIM_THREADS) --build-threads $(RING_SIM_THREADS) -f $(RING_FAULT_DIR)/$(1)/files.f \
	    --top $(SIM_TOP) --seed $(SIM_SEED) $$(echo $$run | tr ',' '\n' | sed 's/^/+/') +period_ns=$(SIM_PERIOD_NS) \
	    > $$log 2>&1; \
	  verdict="$$(grep '^BENCH' $$log | tail -n 1)"; \
	  wanted="BENCH PASS"; \
	  case " $(RING_RUNS) " in *" $$run "*) wanted="$(2)";; esac; \
	  if grep -q 'jp_map_if:' $$log; then \
	    echo "  $$run: the index assertion fired, see $$log"; failed=1; \
	  elif [ "$$wanted" = "BENCH PASS" ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "  $$run: passed"; \
	  elif [ "$$wanted" = "BENCH FAIL" ] && [ "$${verdict#BENCH FAIL}" != "$$verdict" ]; then \
	    echo "  $$run: caught, $$(grep -m 1 'ERROR' $$log)"; \
	  else echo "  $$run: $${verdict:-no verdict}, expected $$wanted, see $$log"; failed=1; fi; \
	  grep '^COVER' $$log | sed 's/^/    /'; \
	done; \
	exit $$failed
endef

sim-ring-fault:
	@mkdir -p $(RING_FAULT_DIR)/unchanged $(RING_FAULT_DIR)/tail_early $(RING_FAULT_DIR)/head_skip $(RING_FAULT_DIR)/ring_short
	@echo "simulator: planting the ring faults in $(RING_FAULT_DIR)"
	cp rtl/jp_map_if.sv $(RING_FAULT_DIR)/unchanged/jp_map_if.sv
# Wrap the tail at RING - 2, one entry early, while the head still steps through RING entries
	sed "s/(ring_tail == RW'(RING - 1))/(ring_tail == RW'(RING - 2))/" rtl/jp_map_if.sv > $(RING_FAULT_DIR)/tail_early/jp_map_if.sv
	patch -p1 -s -o - < $(RING_FAULT_PATCH) > $(RING_FAULT_DIR)/tail_early/patched.sv
	cmp $(RING_FAULT_DIR)/tail_early/jp_map_if.sv $(RING_FAULT_DIR)/tail_early/patched.sv
# Step the head from RING - 1 to 1, so that entry 0 is skipped after each wrap
	sed "s/(ring_head == RW'(RING - 1)) ? '0 :/(ring_head == RW'(RING - 1)) ? RW'(1) :/" rtl/jp_map_if.sv \
	  > $(RING_FAULT_DIR)/head_skip/jp_map_if.sv
	grep -q "(ring_head == RW'(RING - 1)) ? RW'(1) :" $(RING_FAULT_DIR)/head_skip/jp_map_if.sv
# Wrap both pointers at RING - 2. The ring then holds one entry too few, which
# loses a request only when the ring is full.
	sed "s/== RW'(RING - 1)) ? '0 : ring_/== RW'(RING - 2)) ? '0 : ring_/" rtl/jp_map_if.sv \
	  > $(RING_FAULT_DIR)/ring_short/jp_map_if.sv
	test $$(grep -c "== RW'(RING - 2)) ? '0 : ring_" $(RING_FAULT_DIR)/ring_short/jp_map_if.sv) -eq 2
	$(call ring_fault_run,unchanged,BENCH PASS)
	@echo "simulator: the ring cover check on test=random of the unchanged copy, which must fail"
	@$(RING_CHECK) $(RING_FAULT_DIR)/unchanged/test=random.log > $(RING_FAULT_DIR)/unchanged/cover.txt \
	  && { cat $(RING_FAULT_DIR)/unchanged/cover.txt; echo "  NOT caught"; exit 1; } || true
	@cat $(RING_FAULT_DIR)/unchanged/cover.txt
	@grep -q 'head wraps 0 < $(RING_WRAPS_MIN)' $(RING_FAULT_DIR)/unchanged/cover.txt \
	  || { echo "  the check failed, but not on the wraps"; exit 1; }
	@echo "  caught, the check failed as it must"
	$(RING_CHECK) $(RING_RUNS:%=$(RING_FAULT_DIR)/unchanged/%.log)
	$(call ring_fault_run,tail_early,BENCH FAIL)
	$(call ring_fault_run,head_skip,BENCH FAIL)
	$(call ring_fault_run,ring_short,BENCH FAIL)

# Register port after its reset: when a request is taken, in Verilator
PORT_RELEASE_DIR := $(BUILD)/sim_port_release

.PHONY: sim-port-release

$(PORT_RELEASE_DIR)/obj/bench: $(call sim_design,d["files"]) tb/jp_port_release_tb.sv $(SIM_DESIGN)
	@mkdir -p $(PORT_RELEASE_DIR)
	@echo "simulator: building the register port's release bench"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(@D) --top-module jp_port_release_tb -o bench \
	  $(call sim_design,d["files"]) tb/jp_port_release_tb.sv \
	  $(addprefix -v ,$(SIM_LIBRARIES)) > $(PORT_RELEASE_DIR)/build.log 2>&1 || (tail -n 20 $(PORT_RELEASE_DIR)/build.log; exit 1)

sim-port-release: $(PORT_RELEASE_DIR)/obj/bench
	$< +period_ns=$(SIM_PERIOD_NS) | tee $(PORT_RELEASE_DIR)/run.log
	@grep -q "port release: PASS" $(PORT_RELEASE_DIR)/run.log

# The release bench on a copy of the RTL with a planted fault, where it must fail
PORT_RELEASE_FAULT_DIR := $(BUILD)/sim_port_release_fault
PORT_RELEASE_FAULT_PATCH := tests/faults/port_release_late.patch

.PHONY: sim-port-release-fault

sim-port-release-fault:
	rm -rf $(PORT_RELEASE_FAULT_DIR)
	@mkdir -p $(PORT_RELEASE_FAULT_DIR)/copy
	cp -r rtl $(PORT_RELEASE_FAULT_DIR)/copy/
	patch -d $(PORT_RELEASE_FAULT_DIR)/copy -p1 < $(PORT_RELEASE_FAULT_PATCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(PORT_RELEASE_FAULT_DIR)/obj --top-module jp_port_release_tb -o bench \
	  $(addprefix $(PORT_RELEASE_FAULT_DIR)/copy/,$(call sim_design,d["files"])) tb/jp_port_release_tb.sv \
	  $(addprefix -v ,$(SIM_LIBRARIES)) > $(PORT_RELEASE_FAULT_DIR)/build.log 2>&1 || (tail -n 20 $(PORT_RELEASE_FAULT_DIR)/build.log; exit 1)
	-$(PORT_RELEASE_FAULT_DIR)/obj/bench +period_ns=$(SIM_PERIOD_NS) > $(PORT_RELEASE_FAULT_DIR)/run.log 2>&1
	@if grep -q "port release: PASS" $(PORT_RELEASE_FAULT_DIR)/run.log; then \
	  echo "simulator: the release bench passed with $(PORT_RELEASE_FAULT_PATCH)"; exit 1; \
	elif grep -q "acknowledged at edge" $(PORT_RELEASE_FAULT_DIR)/run.log; then \
	  echo "simulator: caught, $$(grep -m 1 'acknowledged at edge' $(PORT_RELEASE_FAULT_DIR)/run.log)"; \
	else echo "simulator: no verdict, see $(PORT_RELEASE_FAULT_DIR)/run.log"; exit 1; fi

# TAP reset with a second BIST start waiting, in Verilator: no run may end
# after the reset, and a new start must still give a clean run
TAP_RESET_DIR = $(BUILD)/sim_tap_reset/$(subst /,_,$(basename $(SIM_DESIGN)))

.PHONY: sim-tap-reset sim-tap-reset-fault

$(TAP_RESET_DIR)/obj/bench: $(call sim_design,d["files"]) tb/jp_tap_reset_tb.sv $(SIM_DESIGN)
	@mkdir -p $(TAP_RESET_DIR)
	@echo "simulator: building the TAP reset bench"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(@D) --top-module jp_tap_reset_tb -o bench \
	  $(call sim_design,d["files"]) tb/jp_tap_reset_tb.sv \
	  $(addprefix -v ,$(SIM_LIBRARIES)) > $(TAP_RESET_DIR)/build.log 2>&1 || (tail -n 20 $(TAP_RESET_DIR)/build.log; exit 1)

sim-tap-reset: $(TAP_RESET_DIR)/obj/bench
	$< +period_ns=$(SIM_PERIOD_NS) | tee $(TAP_RESET_DIR)/run.log
	@grep -q "^tap reset: PASS" $(TAP_RESET_DIR)/run.log

# The TAP reset bench on a copy of the RTL with a planted fault, where it must fail
TAP_RESET_FAULT_DIR := $(BUILD)/sim_tap_reset_fault
TAP_RESET_FAULT_PATCH := tests/faults/tap_pending_reset.patch

sim-tap-reset-fault:
	rm -rf $(TAP_RESET_FAULT_DIR)
	@mkdir -p $(TAP_RESET_FAULT_DIR)/copy
	cp -r rtl $(TAP_RESET_FAULT_DIR)/copy/
	patch -d $(TAP_RESET_FAULT_DIR)/copy -p1 < $(TAP_RESET_FAULT_PATCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(TAP_RESET_FAULT_DIR)/obj --top-module jp_tap_reset_tb -o bench \
	  $(addprefix $(TAP_RESET_FAULT_DIR)/copy/,$(call sim_design,d["files"])) tb/jp_tap_reset_tb.sv \
	  $(addprefix -v ,$(SIM_LIBRARIES)) > $(TAP_RESET_FAULT_DIR)/build.log 2>&1 || (tail -n 20 $(TAP_RESET_FAULT_DIR)/build.log; exit 1)
	-$(TAP_RESET_FAULT_DIR)/obj/bench +period_ns=$(SIM_PERIOD_NS) > $(TAP_RESET_FAULT_DIR)/run.log 2>&1
	@if grep -q "^tap reset: PASS" $(TAP_RESET_FAULT_DIR)/run.log; then \
	  echo "simulator: the TAP reset bench passed with $(TAP_RESET_FAULT_PATCH)"; exit 1; \
	elif grep -q "a run began without a start" $(TAP_RESET_FAULT_DIR)/run.log; then \
	  echo "simulator: caught, $$(grep -m 1 'a run began without a start' $(TAP_RESET_FAULT_DIR)/run.log)"; \
	else echo "simulator: no verdict, see $(TAP_RESET_FAULT_DIR)/run.log"; exit 1; fi
