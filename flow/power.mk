# ==============================================================
# power.mk
# Power figures and clock-gate share of the integration notes
# ==============================================================

-include tools/power_sim.mk

# Inputs are read as they stand and never rebuilt from here. % in
# POWER_SPEF stands for the corner, and the sign-off folder is read
# when it holds a report.
POWER_DIR      ?= $(BUILD)/power
POWER_DEF      ?= $(BUILD)/pnr/final.def
POWER_VIEWS    ?= $(BUILD)/views
POWER_SPEF     ?= $(POWER_VIEWS)/$(DESIGN)_%.spef
POWER_SIGNOFF  ?= $(BUILD)/signoff/$(GRADE_CONFIG)
POWER_RUN_ID   ?= RUN_ID
POWER_SECTION  ?= 12
POWER_DOC      ?= doc/integration_power$(GRADE_SUFFIX).rst

# Run of the power figure recorded for the last whole sign-off, which
# serves when the sign-off folder holds no report
POWER_RECORD_RUN ?= 13

POWER_CASE     := tests/cases/workload
POWER_IDLE_NS  := 3000 5000
POWER_CORNERS  := TT SS
POWER_KIT      := $(PLATFORM_DIR)/verilog/stdcell
POWER_MODELS   := $(MACRO_MODEL) sim/ICGx1_ASAP7_75t_L.sv

power_libs  = $(subst _SS_,_$(1)_,$(SLOW_LIB_FILES))
power_spef  = $(subst %,$(1),$(POWER_SPEF))

.PHONY: datasheet-power power-reports

datasheet-power: $(POWER_DOC)

# --------------------------------------------------------------
# Layout inputs
# --------------------------------------------------------------

$(POWER_DIR)/stamp/def.sha: FORCE
	@test -s $(POWER_DEF) || { echo "power: no layout $(POWER_DEF)"; exit 1; }
	$(call content_stamp,$@,$(POWER_DEF))

$(POWER_DIR)/stamp/spef_%.sha: FORCE
	@test -s $(call power_spef,$*) || { echo "power: no parasitics $(call power_spef,$*)"; exit 1; }
	$(call content_stamp,$@,$(call power_spef,$*))

$(POWER_DIR)/netlist.v: $(POWER_DIR)/stamp/def.sha flow/power_netlist.tcl
	@mkdir -p $(POWER_DIR)
	POWER_DEF=$(POWER_DEF) POWER_NETLIST=$@ \
	  $(PNR_RUN) -log $(POWER_DIR)/netlist.log flow/power_netlist.tcl > /dev/null 2>&1 \
	  || { tail -5 $(POWER_DIR)/netlist.log; rm -f $@; exit 1; }

# --------------------------------------------------------------
# Activity
# --------------------------------------------------------------

$(POWER_DIR)/sim/files.f: $(POWER_DIR)/netlist.v tests/scan/gate_files.py tb/zbsy_tb.sv \
                          tb/zbsy_idle_tb.sv $(POWER_MODELS)
	$(PYTHON) tests/scan/gate_files.py --netlist $< --out $(POWER_DIR)/sim --kit $(POWER_KIT) \
	  --lib $(PLATFORM_DIR)/lib/NLDM $(addprefix --model ,$(POWER_MODELS)) \
	  --bench tb/zbsy_tb.sv --bench tb/zbsy_idle_tb.sv

# Period, then the sustained stretch in ps and in cycles
$(POWER_DIR)/window.txt: scripts/power_window.py $(GRADE_DESIGN) $(POWER_CASE)/stim.hex \
                         $(POWER_CASE)/expect.hex $(POWER_CASE)/info.hex
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_window.py --design $(GRADE_DESIGN) $(POWER_CASE) > $@ || { rm -f $@; exit 1; }

power_window = $(word $(1),$(file < $(POWER_DIR)/window.txt))

ACTIVITY_DIR := $(POWER_DIR)/activity
ACTIVITY_IN  := $(POWER_DIR)/sim/files.f $(POWER_DIR)/window.txt

WORKLOAD_ARGS = +case=workload +period_ns=$(call power_window,1)
IDLE_ARGS     = +ring=$(POWER_CASE)/ring.hex +period_ns=$(call power_window,1) \
                +idle_from_ns=$(word 1,$(POWER_IDLE_NS)) +idle_to_ns=$(word 2,$(POWER_IDLE_NS))
IDLE_FROM_PS  = $(word 1,$(POWER_IDLE_NS))000

# The whole workload run, as sign-off takes it
$(ACTIVITY_DIR)/workload.saif: $(ACTIVITY_IN)
	$(call power_activity,$<,zbsy_tb,$(WORKLOAD_ARGS),0,,$@)

# From the first output beat to the end of the last fill
$(ACTIVITY_DIR)/sustained.saif: $(ACTIVITY_IN)
	$(call power_activity,$<,zbsy_tb,$(WORKLOAD_ARGS),$(call power_window,2),$(call power_window,3),$@)

# Configured with the workload's ring writes, then no traffic
$(ACTIVITY_DIR)/idle.saif: $(ACTIVITY_IN) $(POWER_CASE)/ring.hex
	$(call power_activity,$<,zbsy_idle_tb,$(IDLE_ARGS),$(IDLE_FROM_PS),,$@)

# --------------------------------------------------------------
# Power, one corner a session
# --------------------------------------------------------------

REPORT_DIR := $(POWER_DIR)/report

# Arguments: activity, bench top, corner
define power_report
$(REPORT_DIR)/$(1)_$(3).json: $(ACTIVITY_DIR)/$(1).saif $(POWER_DIR)/stamp/def.sha \
                              $(POWER_DIR)/stamp/spef_$(3).sha $(POWER_DIR)/gates.tsv \
                              flow/power.tcl $(SDC_FILE)
	@mkdir -p $(REPORT_DIR)
	@rm -f $$@
	@POWER_CORNER=$(3) POWER_LIBS="$(call power_libs,$(3))" POWER_DEF=$(POWER_DEF) \
	  POWER_SPEF=$(call power_spef,$(3)) POWER_SDC=$(SDC_FILE) POWER_SCOPE=$(2)/dut \
	  POWER_SAIF=$(ACTIVITY_DIR)/$(1).saif POWER_GATES=$(POWER_DIR)/gates.tsv \
	  POWER_OUT=$(REPORT_DIR)/$(1)_$(3) \
	  $(PNR_RUN) -log $(REPORT_DIR)/$(1)_$(3).log flow/power.tcl > /dev/null 2>&1; \
	  status=$$$$?; grep -h 'POWER-' $(REPORT_DIR)/$(1)_$(3).log; \
	  if [ $$$$status -ne 0 ] || [ ! -s $$@ ]; then tail -3 $(REPORT_DIR)/$(1)_$(3).log; rm -f $$@; exit 1; fi
endef

POWER_REPORTS := workload:zbsy_tb:TT sustained:zbsy_tb:TT sustained:zbsy_tb:SS \
                 idle:zbsy_idle_tb:TT idle:zbsy_idle_tb:SS

report_field = $(word $(2),$(subst :, ,$(1)))

$(foreach report,$(POWER_REPORTS),$(eval $(call power_report,$(call report_field,$(report),1),$\
  $(call report_field,$(report),2),$(call report_field,$(report),3))))

power-reports: $(foreach report,$(POWER_REPORTS),$\
  $(REPORT_DIR)/$(call report_field,$(report),1)_$(call report_field,$(report),3).json)

# --------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------

$(POWER_DIR)/gating.tsv: $(POWER_DIR)/netlist.v scripts/gating_share.py
	$(PYTHON) scripts/gating_share.py --netlist $< --lib $(call power_libs,TT) --out $@ \
	  --gates-out $(POWER_DIR)/gates.tsv || { rm -f $@; exit 1; }

$(POWER_DIR)/gates.tsv: $(POWER_DIR)/gating.tsv ;

# --------------------------------------------------------------
# Datasheet fragment
# --------------------------------------------------------------

$(POWER_DOC): power-reports $(POWER_DIR)/gating.tsv $(POWER_DIR)/window.txt \
              scripts/power_datasheet.py signoff/$(GRADE_CONFIG).limits.toml
	$(PYTHON) scripts/power_datasheet.py --run $(POWER_RUN_ID) --section $(POWER_SECTION) \
	  --layout $(POWER_DEF) --parasitics $(POWER_SPEF) --reports $(REPORT_DIR) --gating $(POWER_DIR)/gating.tsv --gates $(POWER_DIR)/gates.tsv \
	  --window $(POWER_DIR)/window.txt \
	  --idle-ns $(POWER_IDLE_NS) --limits signoff/$(GRADE_CONFIG).limits.toml --macro $(MACRO_MASTER) \
	  --signoff $(POWER_SIGNOFF)/report.json --record runs/signoff.csv --record-run $(POWER_RECORD_RUN) --record-config $(GRADE_CONFIG) \
	  $(foreach corner,$(POWER_CORNERS),--corner $(corner)=$(firstword $(call power_libs,$(corner)))) \
	  --out $@

# --------------------------------------------------------------
# Analysis by unit, register group and Vt
# --------------------------------------------------------------

include flow/power_analysis.mk
