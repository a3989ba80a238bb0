# Wrap and saturation census, in Verilator

WRAPS_DIR := $(BUILD)/sim_wraps
WRAPS_PERIOD_NS ?= 1.111
WRAPS_MONITOR := tb/jp_wrap_census.sv
WRAPS_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
WRAPS_COMMA := ,

# Read the sources, the bench and its runs from design.json
wraps_design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
WRAPS_SOURCES = $(call wraps_design,d["files"] + d["bench"]["files"])
WRAPS_TOP = $(call wraps_design,[d["bench"]["top"]])
WRAPS_RUNS = $(call wraps_design,[r.replace("+", "").replace(" ", ",") for r in d["bench"]["plusargs"]])
WRAPS_LIBRARIES = $(filter-out $(WRAPS_SOURCES),$(wildcard rtl/models/*.v)) $(WRAPS_CELLS)

# Name each run NAME:PLUSARGS, the bench's runs after their test and the wrap
# cases after the random case that +seed selects
WRAPS_CASE_SEEDS := 3 4 5 6
WRAPS_RUN_LIST = $(foreach run,$(WRAPS_RUNS),$(subst test=,,$(subst $(WRAPS_COMMA),_,$(run))):$(run)) \
	$(foreach seed,$(WRAPS_CASE_SEEDS),random$(seed):test=random$(WRAPS_COMMA)seed=$(seed))
WRAPS_LOGS = $(foreach run,$(WRAPS_RUN_LIST),$(WRAPS_DIR)/logs/$(firstword $(subst :, ,$(run))).log)

.PHONY: sim-wraps

$(WRAPS_DIR)/obj/bench: $(WRAPS_SOURCES) $(WRAPS_MONITOR) design.json
	@mkdir -p $(WRAPS_DIR)
	@echo "wrap census: building the bench with $(WRAPS_MONITOR)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(WRAPS_DIR)/obj --top-module $(WRAPS_TOP) -o bench \
	  $(WRAPS_SOURCES) $(WRAPS_MONITOR) $(addprefix -v ,$(WRAPS_LIBRARIES)) \
	  > $(WRAPS_DIR)/build.log 2>&1 || (tail -n 20 $(WRAPS_DIR)/build.log; exit 1)

# Run four at a time, each passing only with BENCH PASS, then tabulate the census lines
sim-wraps: $(WRAPS_DIR)/obj/bench
	@rm -rf $(WRAPS_DIR)/logs
	@mkdir -p $(WRAPS_DIR)/logs
	@printf '%s\n' $(WRAPS_RUN_LIST) | xargs -P 4 -I RUN sh -c ' \
	  name=$$(echo "RUN" | cut -d: -f1); plusargs=$$(echo "RUN" | cut -d: -f2- | tr , "\n" | sed "s/^/+/"); \
	  start=$$(date +%s.%N); \
	  $(WRAPS_DIR)/obj/bench $$plusargs +period_ns=$(WRAPS_PERIOD_NS) > $(WRAPS_DIR)/logs/$$name.log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }"); \
	  if [ $$status -eq 0 ] && [ "$$(grep "^BENCH" $(WRAPS_DIR)/logs/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "simulator: $$name passed in $$seconds s"; \
	  else echo "simulator: $$name failed, exit $$status, see $(WRAPS_DIR)/logs/$$name.log"; exit 1; fi'; \
	runs=$$?; \
	python3 scripts/wrap_table.py $(WRAPS_MONITOR) $(WRAPS_LOGS); table=$$?; \
	test $$runs -eq 0 && test $$table -eq 0
