# ==============================================================
# power_analysis.mk
# Power by unit, register group, clock level and Vt
# ==============================================================

# The POWER_* variables of power.mk select the layout and its activity
ANALYSIS_DIR   := $(POWER_DIR)/analysis
ANALYSIS_STA   ?= openroad -no_splash -exit
ANALYSIS_CASES := sustained_TT idle_TT

.PHONY: power-analysis

power-analysis: $(ANALYSIS_DIR)/tables.rst

# --------------------------------------------------------------
# Cells and pins, one case a session
# --------------------------------------------------------------

# Arguments: activity, bench top, corner
define power_analysis_dump
$(ANALYSIS_DIR)/$(1)_$(3).pins.tsv: $(ACTIVITY_DIR)/$(1).saif $(POWER_DIR)/stamp/def.sha \
                                    $(POWER_DIR)/stamp/spef_$(3).sha flow/power_analysis.tcl $(SDC_FILE)
	@mkdir -p $(ANALYSIS_DIR)
	@rm -f $$@
	@POWER_CORNER=$(3) POWER_LIBS="$(call power_libs,$(3))" POWER_DEF=$(POWER_DEF) \
	  POWER_SPEF=$(call power_spef,$(3)) POWER_SDC=$(SDC_FILE) POWER_SCOPE=$(2)/dut \
	  POWER_SAIF=$(ACTIVITY_DIR)/$(1).saif POWER_OUT=$(ANALYSIS_DIR)/$(1)_$(3) \
	  $(PNR_RUN) -log $(ANALYSIS_DIR)/$(1)_$(3).log flow/power_analysis.tcl > /dev/null 2>&1; \
	  status=$$$$?; grep -h 'POWER-ANALYSIS' $(ANALYSIS_DIR)/$(1)_$(3).log; \
	  if [ $$$$status -ne 0 ] || [ ! -s $$@ ]; then tail -3 $(ANALYSIS_DIR)/$(1)_$(3).log; rm -f $$@; exit 1; fi
endef

$(eval $(call power_analysis_dump,sustained,zbsy_tb,TT))
$(eval $(call power_analysis_dump,idle,zbsy_idle_tb,TT))

# --------------------------------------------------------------
# Leakage by Vt against setup slack, idle at SS
# --------------------------------------------------------------

# Static timing in the functional mode with sign-off's SS parasitics,
# in OpenROAD's own timer
$(ANALYSIS_DIR)/idle_SS.slack.tsv: $(ACTIVITY_DIR)/idle.saif $(POWER_DIR)/stamp/def.sha \
                                   $(POWER_DIR)/stamp/spef_SS.sha flow/power_vt.tcl $(SDC_FILE)
	@mkdir -p $(ANALYSIS_DIR)
	@rm -f $@
	@POWER_CORNER=SS POWER_LIBS="$(call power_libs,SS)" POWER_DEF=$(POWER_DEF) \
	  POWER_SPEF=$(call power_spef,SS) POWER_SDC=$(SDC_FILE) POWER_SCOPE=zbsy_idle_tb/dut \
	  POWER_SAIF=$(ACTIVITY_DIR)/idle.saif POWER_OUT=$(ANALYSIS_DIR)/idle_SS \
	  $(ANALYSIS_STA) -log $(ANALYSIS_DIR)/idle_SS.log flow/power_vt.tcl > /dev/null 2>&1; \
	  status=$$?; grep -h 'POWER-VT' $(ANALYSIS_DIR)/idle_SS.log; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -3 $(ANALYSIS_DIR)/idle_SS.log; rm -f $@; exit 1; fi

# --------------------------------------------------------------
# Tables
# --------------------------------------------------------------

$(ANALYSIS_DIR)/tables.rst: $(foreach case,$(ANALYSIS_CASES),$(ANALYSIS_DIR)/$(case).pins.tsv) \
                            $(ANALYSIS_DIR)/idle_SS.slack.tsv $(REPORT_DIR)/sustained_TT.json \
                            $(REPORT_DIR)/idle_TT.json $(REPORT_DIR)/idle_SS.json \
                            $(POWER_DIR)/netlist.v $(POWER_DIR)/window.txt scripts/power_analysis.py
	$(PYTHON) scripts/power_analysis.py --netlist $(POWER_DIR)/netlist.v \
	  --lib $(call power_libs,TT) --lef $(SC_LEF) --window $(POWER_DIR)/window.txt \
	  --dumps $(ANALYSIS_DIR) --reports $(REPORT_DIR) --macro $(MACRO_MASTER) \
	  --out $@ || { rm -f $@; exit 1; }
