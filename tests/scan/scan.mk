# ==============================================================
# scan.mk
# Scan shift and through-bus checks on the netlist
# ==============================================================

include tools/sim_gate.mk

FLOW_HOME   ?= /opt/orfs/flow
GATE_DEF    ?= $(BUILD)/place/2_place.def
GATE_DIR    ?= $(BUILD)/gate/place
GATE_REPORT ?= $(BUILD)/place/reports/2_place.rpt
GATE_LEF    := $(FLOW_HOME)/platforms/asap7/lef
GATE_KIT    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_MODELS := $(MACRO_MODEL) sim/ICGx1_ASAP7_75t_L.sv
GATE_TOOLS  := tests/scan/netlist.py tests/scan/gate_files.py tools/sim_gate.mk

# The grade's clock period
GATE_RUN_ARGS += +period_ns=$(PERIOD_NS)

# Faults that the checks must catch
SCAN_CUT    ?= 7 300
THRU_BYPASS ?= 100

.PHONY: scan-shift gate-thru gate-thru-fault gate-extra gate-extra-fault

# Sign-off's two extra runs, whose counters pass 65,535 only after 0.38
# and 3.16 million cycles, too long for sign-off's netlist runs
GATE_EXTRA_CASES ?= saturate_miss saturate_det

# --------------------------------------------------------------
# Netlists
# --------------------------------------------------------------

$(GATE_DIR)/netlist.v: $(GATE_DEF)
	@mkdir -p $(GATE_DIR)
	printf '%s\n' "read_lef $(GATE_LEF)/asap7_tech_1x_201209.lef" \
	  "foreach vt {L SL R} { read_lef $(GATE_LEF)/asap7sc7p5t_28_\$${vt}_1x_220121a.lef }" \
	  "read_lef $(MACRO_LEF)" "read_def $<" "write_verilog $@" \
	  | openroad -no_init -no_splash -exit > $(GATE_DIR)/export.log 2>&1 \
	  || { tail -5 $(GATE_DIR)/export.log; exit 1; }

$(GATE_DIR)/chains.hex: $(GATE_DIR)/netlist.v tests/scan/scan_chains.py tests/scan/netlist.py
	$(PYTHON) tests/scan/scan_chains.py $< --out $@ $(if $(GATE_REPORT),--report $(GATE_REPORT)) \
	  > $(GATE_DIR)/chains.txt || { cat $(GATE_DIR)/chains.txt; exit 1; }

$(GATE_DIR)/netlist_cut.v: $(GATE_DIR)/netlist.v tests/scan/netlist_fault.py tests/scan/scan_chains.py
	$(PYTHON) tests/scan/netlist_fault.py $< $@ --cut-si $(SCAN_CUT)

$(GATE_DIR)/netlist_bypass.v: $(GATE_DIR)/netlist.v tests/scan/netlist_fault.py
	$(PYTHON) tests/scan/netlist_fault.py $< $@ --thru-bypass $(THRU_BYPASS)

# --------------------------------------------------------------
# Bench builds
# --------------------------------------------------------------

# $(1) build name, $(2) netlist, $(3) bench, $(4) bench top
define gate_build
$(GATE_DIR)/$(1)/obj/V$(4): $(2) $(3) $(GATE_MODELS) $(GATE_TOOLS)
	@mkdir -p $(GATE_DIR)/$(1)
	$(PYTHON) tests/scan/gate_files.py --netlist $(2) --out $(GATE_DIR)/$(1) --kit $(GATE_KIT) \
	  --lib $(GATE_LIB) $(addprefix --model ,$(GATE_MODELS)) --bench $(3)
	$(GATE_VERILATE) --top-module $(4) -Mdir $(GATE_DIR)/$(1)/obj -f $(GATE_DIR)/$(1)/files.f \
	  > $(GATE_DIR)/$(1)/build.log 2>&1 || { tail -20 $(GATE_DIR)/$(1)/build.log; exit 1; }
endef

$(eval $(call gate_build,scan,$(GATE_DIR)/netlist.v,tests/scan/zbsy_scan_tb.sv,zbsy_scan_tb))
$(eval $(call gate_build,scan_cut,$(GATE_DIR)/netlist_cut.v,tests/scan/zbsy_scan_tb.sv,zbsy_scan_tb))
$(eval $(call gate_build,thru,$(GATE_DIR)/netlist.v,tb/zbsy_gate_thru_tb.sv,zbsy_gate_thru_tb))
$(eval $(call gate_build,thru_bypass,$(GATE_DIR)/netlist_bypass.v,tb/zbsy_gate_thru_tb.sv,zbsy_gate_thru_tb))
$(eval $(call gate_build,bench,$(GATE_DIR)/netlist.v,tb/zbsy_tb.sv,zbsy_tb))
$(eval $(call gate_build,bench_bypass,$(GATE_DIR)/netlist_bypass.v,tb/zbsy_tb.sv,zbsy_tb))

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

# The intact netlist must pass, and the copy with one chain cut must
# fail on that chain alone
scan-shift: $(GATE_DIR)/scan/obj/Vzbsy_scan_tb $(GATE_DIR)/scan_cut/obj/Vzbsy_scan_tb $(GATE_DIR)/chains.hex
	@cat $(GATE_DIR)/chains.txt
	@timeout 300 $(GATE_DIR)/scan/obj/Vzbsy_scan_tb +chains=$(GATE_DIR)/chains.hex $(GATE_RUN_ARGS) \
	  > $(GATE_DIR)/scan/run.log 2>&1; \
	  grep -h '^scan: chain' $(GATE_DIR)/scan/run.log; \
	  last=$$(grep -v '^- ' $(GATE_DIR)/scan/run.log | tail -1); echo "intact netlist: $$last"; \
	  test "$$last" = "BENCH PASS"
	@timeout 300 $(GATE_DIR)/scan_cut/obj/Vzbsy_scan_tb +chains=$(GATE_DIR)/chains.hex $(GATE_RUN_ARGS) \
	  > $(GATE_DIR)/scan_cut/run.log 2>&1; \
	  failing=$$(grep '^scan: chain' $(GATE_DIR)/scan_cut/run.log | awk '$$(NF-1) != 0 {print $$3}' | xargs); \
	  last=$$(grep -v '^- ' $(GATE_DIR)/scan_cut/run.log | grep -m1 'BENCH'); \
	  echo "chain $(word 1,$(SCAN_CUT)) cut: $$last, mismatches on chains: $$failing"; \
	  test "$$last" = "BENCH FAIL" && test "$$failing" = "$(word 1,$(SCAN_CUT))"

# The intact netlist must pass
gate-thru: $(GATE_DIR)/thru/obj/Vzbsy_gate_thru_tb
	@timeout 300 $(GATE_DIR)/thru/obj/Vzbsy_gate_thru_tb $(GATE_RUN_ARGS) > $(GATE_DIR)/thru/run.log 2>&1; \
	  grep -h '^thru:' $(GATE_DIR)/thru/run.log; \
	  last=$$(grep -v '^- ' $(GATE_DIR)/thru/run.log | tail -1); echo "intact netlist: $$last"; \
	  test "$$last" = "BENCH PASS"

# The copy with one bit bypassing its first stage must fail on that bit
# alone
gate-thru-fault: $(GATE_DIR)/thru_bypass/obj/Vzbsy_gate_thru_tb
	@timeout 300 $(GATE_DIR)/thru_bypass/obj/Vzbsy_gate_thru_tb $(GATE_RUN_ARGS) > $(GATE_DIR)/thru_bypass/run.log 2>&1; \
	  failing=$$(grep '^thru: bit' $(GATE_DIR)/thru_bypass/run.log | awk '{print $$3}' | xargs); \
	  last=$$(grep -v '^- ' $(GATE_DIR)/thru_bypass/run.log | grep -m1 'BENCH'); \
	  echo "bit $(THRU_BYPASS) bypassed: $$last, wrong bits: $$failing"; \
	  test "$$last" = "BENCH FAIL" && test "$$failing" = "$(THRU_BYPASS)"

# The locked bench's extra runs on the netlist, at the grade's period:
# each must end in BENCH PASS
gate-extra: $(GATE_DIR)/bench/obj/Vzbsy_tb
	@status=0; for case in $(GATE_EXTRA_CASES); do \
	  start=$$(date +%s); \
	  timeout 7200 $(GATE_DIR)/bench/obj/Vzbsy_tb +case=$$case $(GATE_RUN_ARGS) > $(GATE_DIR)/bench/$$case.log 2>&1; \
	  last=$$(grep -v '^- ' $(GATE_DIR)/bench/$$case.log | tail -1); \
	  echo "$$case on the netlist: $$last ($$(( $$(date +%s) - start )) s)"; \
	  grep -h '^run ' $(GATE_DIR)/bench/$$case.log; \
	  test "$$last" = "BENCH PASS" || status=1; \
	done; exit $$status

# The same bench on the copy whose through-bus bit skips its first stage
# must fail
gate-extra-fault: $(GATE_DIR)/bench_bypass/obj/Vzbsy_tb
	@timeout 7200 $(GATE_DIR)/bench_bypass/obj/Vzbsy_tb +case=$(firstword $(GATE_EXTRA_CASES)) $(GATE_RUN_ARGS) \
	  > $(GATE_DIR)/bench_bypass/run.log 2>&1; \
	  last=$$(grep -v '^- ' $(GATE_DIR)/bench_bypass/run.log | grep -m1 'BENCH'); \
	  echo "bit $(THRU_BYPASS) bypassed, $(firstword $(GATE_EXTRA_CASES)): $$last"; \
	  test "$$last" = "BENCH FAIL"
