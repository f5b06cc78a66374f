# ==============================================================
# compare.mk
# Port records against the 1.2 and 1.3 functions
# ==============================================================

COMPARE_DIR      := $(BUILD)/compare
COMPARE_COMMIT   := 9552e17
COMPARE_FAULT    := tests/faults/drain_beat.patch
COMPARE_RECORD   := tests/compare/zbsy_port_record.sv
COMPARE_SCRIPT   := tests/compare/compare_ports.py
COMPARE_VERILATE  = $(POPPY) verilate --binary --timing -Wno-fatal -j 4
COMPARE_RUNS      = $(BENCH_RUNS) +case=saturate_miss +case=saturate_det
# Release 1.8 changed the function in three places that two cases
# reach: corners reads REVISION and cuts a ring run by a ring reset, and
# clk_reset polls STATUS through the reload window, which now closes at
# other times (its first difference is a poll that reads PENDING 0
# against 1, at ring_clk cycle 591 at 0.941 ns and 524 at 0.833 ns).
# The older function is compared on the other runs.
COMPARE_RUNS_1_2  = $(filter-out +case=corners +case=clk_reset,$(COMPARE_RUNS))
COMPARE_IDLE      = +ring=$(POWER_CASE)/ring.hex +period_ns=$(PERIOD_NS) \
                    +idle_from_ns=$(word 1,$(POWER_IDLE_NS)) +idle_to_ns=$(word 2,$(POWER_IDLE_NS))

.PHONY: compare-1-2 compare-1-2-fault compare-1-3 compare-1-3-fault

# --------------------------------------------------------------
# Sources
# --------------------------------------------------------------

define compare_source_1_2
	@git cat-file -e $(COMPARE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "compare: commit $(COMPARE_COMMIT) with the 1.2 function is missing"; exit 1; }
	@rm -rf $(COMPARE_DIR)/1_2 && mkdir -p $(COMPARE_DIR)/1_2
	git archive $(COMPARE_COMMIT) rtl | tar -x -C $(COMPARE_DIR)/1_2
endef

define compare_source_fault
	@rm -rf $(COMPARE_DIR)/fault && mkdir -p $(COMPARE_DIR)/fault
	cp -r rtl $(COMPARE_DIR)/fault/rtl
	patch -s -p1 --fuzz=0 -d $(COMPARE_DIR)/fault < $(COMPARE_FAULT)
	! diff -rq rtl $(COMPARE_DIR)/fault/rtl > /dev/null
endef

# --------------------------------------------------------------
# Bench and idle runs of one design
# --------------------------------------------------------------

# Arguments: design folder name, its RTL folder, bench runs. Every run
# and the idle run write a log and a port record, four runs at a time.
define compare_side
	$(call compare_side_files,$(1),$(patsubst rtl/%,$(2)/%,$(BENCH_SRC)),$(patsubst rtl/%,$(2)/%,$(RTL_FILES)) $(SIM_MODELS),$(3))
endef

# Arguments: design folder name, bench sources, design sources with
# their models, bench runs
define compare_side_files
	@mkdir -p $(COMPARE_DIR)/$(1)/runs
	$(COMPARE_VERILATE) --top-module $(BENCH_TOP) -Mdir $(COMPARE_DIR)/$(1)/bench \
	  $(2) $(COMPARE_RECORD) > $(COMPARE_DIR)/$(1)/bench.log 2>&1 \
	  || { tail -20 $(COMPARE_DIR)/$(1)/bench.log; exit 1; }
	$(COMPARE_VERILATE) --top-module zbsy_idle_tb -Mdir $(COMPARE_DIR)/$(1)/idle \
	  $(3) tb/zbsy_idle_tb.sv $(COMPARE_RECORD) \
	  > $(COMPARE_DIR)/$(1)/idle.log 2>&1 || { tail -20 $(COMPARE_DIR)/$(1)/idle.log; exit 1; }
	@rm -f $(COMPARE_DIR)/$(1)/runs/*
	@{ for run in $(4); do \
	     name=$${run#+case=}; echo "$${name//[=,+]/_} $(COMPARE_DIR)/$(1)/bench/V$(BENCH_TOP) $${run//,/ } +period_ns=$(PERIOD_NS)"; \
	   done; \
	   echo "idle $(COMPARE_DIR)/$(1)/idle/Vzbsy_idle_tb $(COMPARE_IDLE)"; } \
	| xargs -P 4 -L 1 bash -c 'timeout 300 "$${@:2}" +port_record=$(COMPARE_DIR)/$(1)/runs/$$1.rec \
	    > $(COMPARE_DIR)/$(1)/runs/$$1.log 2>&1; echo "$$?" > $(COMPARE_DIR)/$(1)/runs/$$1.exit' run
endef

# --------------------------------------------------------------
# Verdicts and records
# --------------------------------------------------------------

# Arguments: reference design, test design, runs (all by default). A
# run counts only when both designs end it with BENCH PASS and their
# port records are equal.

define compare_check
	@fails=0; \
	for run in $(or $(3),$(COMPARE_RUNS)) idle; do \
	  name=$${run#+case=}; name=$${name//[=,+]/_}; \
	  for side in $(1) $(2); do \
	    log=$(COMPARE_DIR)/$$side/runs/$$name.log; \
	    last=$$(grep -v '^- ' $$log 2>/dev/null | tail -1); \
	    if [ "$$last" != "BENCH PASS" ]; then \
	      echo "FAIL $$name: $$side ends with '$$last' (exit $$(cat $(COMPARE_DIR)/$$side/runs/$$name.exit 2>/dev/null))"; \
	      fails=$$((fails+1)); \
	    fi; \
	  done; \
	  $(PYTHON) $(COMPARE_SCRIPT) --name $$name \
	    $(COMPARE_DIR)/$(1)/runs/$$name.rec $(COMPARE_DIR)/$(2)/runs/$$name.rec || fails=$$((fails+1)); \
	done; \
	echo "$@: $$fails failures"; test $$fails -eq 0
endef

# --------------------------------------------------------------
# Targets
# --------------------------------------------------------------

compare-1-2: $(COMPARE_RECORD) $(COMPARE_SCRIPT)
	@mkdir -p $(COMPARE_DIR) && date +%s > $(COMPARE_DIR)/start
	$(compare_source_1_2)
	$(call compare_side,1_2,$(COMPARE_DIR)/1_2/rtl,$(COMPARE_RUNS_1_2))
	$(call compare_side,1_3,rtl,$(COMPARE_RUNS_1_2))
	$(call compare_check,1_2,1_3,$(COMPARE_RUNS_1_2))
	@echo "compare-1-2: $$(( $$(date +%s) - $$(cat $(COMPARE_DIR)/start) )) s"

# Passes only when the workload record of a copy whose drain beat gate
# misses sym_tvalid differs from the 1.2 record. The fault copy is left
# to fail the bench, so its verdict is not checked here.
compare-1-2-fault: $(COMPARE_RECORD) $(COMPARE_SCRIPT) $(COMPARE_FAULT)
	$(compare_source_1_2)
	$(compare_source_fault)
	$(call compare_side,1_2,$(COMPARE_DIR)/1_2/rtl,+case=workload)
	$(call compare_side,fault,$(COMPARE_DIR)/fault/rtl,+case=workload)
	@$(PYTHON) $(COMPARE_SCRIPT) --expect-difference --name workload \
	  $(COMPARE_DIR)/1_2/runs/workload.rec $(COMPARE_DIR)/fault/runs/workload.rec

# --------------------------------------------------------------
# Against the 1.3 RTL
# --------------------------------------------------------------

# The RTL and SRAM model of design.json, the 1,062.5 MHz block of
# release 1.3, against those of this build (VARIANT=w128: the 256x128
# derivative), on the same bench, runs and period
COMPARE_1_3_RTL    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
COMPARE_1_3_MODELS := $(filter-out sim/fakeram_%,$(SIM_MODELS)) sim/fakeram_256x64.sv
COMPARE_1_3_BENCH  := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
COMPARE_1_3_FAULT  := tests/faults/w128/buffer_read.patch

compare-1-3: $(COMPARE_RECORD) $(COMPARE_SCRIPT)
	@mkdir -p $(COMPARE_DIR) && date +%s > $(COMPARE_DIR)/start
	$(call compare_side_files,1_3,$(COMPARE_1_3_RTL) $(COMPARE_1_3_MODELS) $(COMPARE_1_3_BENCH),$(COMPARE_1_3_RTL) $(COMPARE_1_3_MODELS),$(COMPARE_RUNS))
	$(call compare_side_files,this,$(BENCH_SRC),$(RTL_FILES) $(SIM_MODELS),$(COMPARE_RUNS))
	$(call compare_check,1_3,this)
	@echo "compare-1-3: $$(( $$(date +%s) - $$(cat $(COMPARE_DIR)/start) )) s"

# Passes only when the workload record of a copy of this build's RTL
# with a late read gate in the buffer differs from the 1.3 record
compare-1-3-fault: $(COMPARE_RECORD) $(COMPARE_SCRIPT) $(COMPARE_1_3_FAULT)
	@rm -rf $(COMPARE_DIR)/fault_1_3 && mkdir -p $(COMPARE_DIR)/fault_1_3
	cp -r rtl $(COMPARE_DIR)/fault_1_3/rtl
	patch -s -p1 --fuzz=0 -d $(COMPARE_DIR)/fault_1_3 < $(COMPARE_1_3_FAULT)
	! diff -rq rtl $(COMPARE_DIR)/fault_1_3/rtl > /dev/null
	$(call compare_side_files,1_3,$(COMPARE_1_3_RTL) $(COMPARE_1_3_MODELS) $(COMPARE_1_3_BENCH),$(COMPARE_1_3_RTL) $(COMPARE_1_3_MODELS),+case=workload)
	$(call compare_side_files,fault_1_3,$(patsubst rtl/%,$(COMPARE_DIR)/fault_1_3/rtl/%,$(BENCH_SRC)),$(patsubst rtl/%,$(COMPARE_DIR)/fault_1_3/rtl/%,$(RTL_FILES)) $(SIM_MODELS),+case=workload)
	@$(PYTHON) $(COMPARE_SCRIPT) --expect-difference --name workload \
	  $(COMPARE_DIR)/1_3/runs/workload.rec $(COMPARE_DIR)/fault_1_3/runs/workload.rec
