# ==============================================================
# handoff.mk
# Clock report, layout check and hand-off views
# ==============================================================

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

# The corners share the slow corner's Vt mix; the SRAM has one view
corner_libs = $(subst _SS_,_$(1)_,$(SLOW_LIB_FILES))

# Latest finished layout, else the placed one; the clock report also
# takes the routed and clock tree stages
PNR_DIR       ?= $(BUILD)/pnr
HANDOFF_STAGE ?= $(basename $(firstword $(wildcard $(PNR_DIR)/6_eco.odb $(PNR_DIR)/5_final.odb) \
                   $(BUILD)/place/2_place.odb))
HANDOFF_DB    := $(HANDOFF_STAGE).odb
HANDOFF_DEF   := $(HANDOFF_STAGE).def
CLOCK_DEF     ?= $(firstword $(wildcard $(addprefix $(PNR_DIR)/,6_eco.def 5_final.def 4_route.def \
                   3_cts.def)) $(BUILD)/place/2_place.def)

export RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

CLOCK_DIR  := $(BUILD)/clock
VIEWS_DIR  := $(BUILD)/views
LAYOUT_DIR := $(BUILD)/layout_check
MODEL_SDC  := $(VIEWS_DIR)/model_sdc

.PHONY: clock-report check-layout check-layout-faults views
.NOTPARALLEL: clock-report views

# --------------------------------------------------------------
# Clock report
# --------------------------------------------------------------

# The views' parasitics serve when the report reads the finished
# layout; % stands for the corner
CLOCK_SPEF ?= $(if $(and $(filter $(HANDOFF_DEF),$(CLOCK_DEF)),$(filter $(PNR_DIR)/%,$(CLOCK_DEF))), \
                $(VIEWS_DIR)/$(DESIGN)_%.spef)
clock_spef  = $(strip $(subst %,$(1),$(CLOCK_SPEF)))

CLOCK_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(CLOCK_DIR)/clock_$(corner).rpt)

$(CLOCK_DIR)/clock_%.rpt: $(CLOCK_DEF) $(call clock_spef,%) scripts/clock_report.tcl \
                          scripts/clock_network.tcl constraints/$(DESIGN)_func.sdc
	@mkdir -p $(CLOCK_DIR)
	@rm -f $@
	@echo "clock report $* on $(CLOCK_DEF)"
	@CORNER=$* CORNER_LIB_FILES="$(call corner_libs,$*)" CLOCK_DEF=$(CLOCK_DEF) \
	  SDC_FILE=constraints/$(DESIGN)_func.sdc SPEF_FILE=$(call clock_spef,$*) CLOCK_REPORT_FILE=$@ \
	  $(PNR_RUN) -log $(CLOCK_DIR)/clock_$*.log scripts/clock_report.tcl > /dev/null 2>&1; \
	  status=$$?; grep -h 'CLOCK-FAIL' $(CLOCK_DIR)/clock_$*.log; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then \
	    tail -5 $(CLOCK_DIR)/clock_$*.log; rm -f $@; exit 1; fi

clock-report: $(CLOCK_REPORTS)
	@for report in $^; do cat $$report; echo; done

# --------------------------------------------------------------
# Layout check
# --------------------------------------------------------------

CHECK_LAYOUT = $(PYTHON) scripts/check_layout.py --config flow/config.mk --tech-lef $(TECH_LEF) \
               --lef $(SC_LEF) $(ADDITIONAL_LEFS) --floorplan $(BUILD)/place/1_floorplan.def

check-layout: $(HANDOFF_DEF)
	@mkdir -p $(LAYOUT_DIR)
	$(CHECK_LAYOUT) --def $(HANDOFF_DEF) | tee $(LAYOUT_DIR)/check_layout.log; \
	  exit $${PIPESTATUS[0]}

# Each corrupted copy must fail on the rule named after it, with a
# verdict that differs from the one on the layout itself
LAYOUT_FAULTS := slvt aspect pin_side wire_layers via_layers supply_pins

check-layout-faults: $(HANDOFF_DEF)
	@mkdir -p $(LAYOUT_DIR)/faults
	@$(CHECK_LAYOUT) --def $(HANDOFF_DEF) > $(LAYOUT_DIR)/faults/base.log 2>&1; \
	  grep -q 'rules failed' $(LAYOUT_DIR)/faults/base.log || { cat $(LAYOUT_DIR)/faults/base.log; exit 1; }
	@for fault in $(LAYOUT_FAULTS); do \
	  copy=$(LAYOUT_DIR)/faults/$$fault; \
	  $(PYTHON) scripts/check_layout_faults.py $$fault $(HANDOFF_DEF) $$copy.def || exit 1; \
	  if $(CHECK_LAYOUT) --def $$copy.def > $$copy.log 2>&1; then \
	    echo "check_layout passed a layout with a $$fault fault"; exit 1; \
	  fi; \
	  verdict=$$(grep "^FAIL $$fault " $$copy.log); \
	  if [ -z "$$verdict" ] || grep -qxF "$$verdict" $(LAYOUT_DIR)/faults/base.log; then \
	    echo "check_layout missed the $$fault fault"; cat $$copy.log; exit 1; \
	  fi; \
	  echo "fault $$fault: caught, $$verdict"; \
	done

# --------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v .pg.v \
                $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
                $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _shift_$(corner).lib _$(corner).spef))

# Abstract and netlists
$(VIEWS_DIR)/$(DESIGN).lef: $(HANDOFF_DB) flow/handoff_abstract.tcl
	@mkdir -p $(VIEWS_DIR)
	@echo "abstract and netlists of $(HANDOFF_DB)"
	@HANDOFF_DB=$(HANDOFF_DB) VIEWS_DIR=$(VIEWS_DIR) \
	  $(PNR_RUN) -log $(VIEWS_DIR)/abstract.log flow/handoff_abstract.tcl > /dev/null 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/abstract.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).pg.v: $(VIEWS_DIR)/$(DESIGN).lef ;

# Constraints of each mode, as read on the layout with the slow
# corner's parasitics where the layout is routed
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DB) constraints/$(DESIGN)_%.sdc \
                              constraints/$(DESIGN)_common.sdc flow/handoff_mode.tcl \
                              $(VIEWS_DIR)/$(DESIGN)_SS.lib
	@mkdir -p $(VIEWS_DIR)
	@echo "constraints of mode $* on $(HANDOFF_DB)"
	@HANDOFF_DB=$(HANDOFF_DB) VIEWS_DIR=$(VIEWS_DIR) HANDOFF_MODE=$* \
	  HANDOFF_SDC=constraints/$(DESIGN)_$*.sdc HANDOFF_SPEF=$(VIEWS_DIR)/$(DESIGN)_SS.spef \
	  $(PNR_RUN) -log $(VIEWS_DIR)/mode_$*.log flow/handoff_mode.tcl > /dev/null 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/mode_$*.log; rm -f $@; exit 1; }

# Copy of the constraints without driving cells, for the timing models
$(MODEL_SDC)/$(DESIGN)_func.sdc: $(wildcard constraints/*.sdc) scripts/sdc_without_drivers.py
	$(PYTHON) scripts/sdc_without_drivers.py --out $(MODEL_SDC) $(wildcard constraints/*.sdc)

# Parasitics and timing model, one corner a session
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DB) $(MODEL_SDC)/$(DESIGN)_func.sdc flow/handoff_corner.tcl \
                              scripts/clock_network.tcl
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/$(DESIGN)_$*.spef
	@echo "parasitics and timing model $* of $(HANDOFF_DB)"
	@CORNER=$* CORNER_LIB_FILES="$(call corner_libs,$*)" HANDOFF_DB=$(HANDOFF_DB) \
	  VIEWS_DIR=$(VIEWS_DIR) MODEL_SDC=$(MODEL_SDC)/$(DESIGN)_func.sdc MODEL_MODE=func \
	  $(PNR_RUN) -log $(VIEWS_DIR)/corner_$*.log flow/handoff_corner.tcl > /dev/null 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/corner_$*.log; rm -f $@; exit 1; }
	@grep -h 'HANDOFF-OPEN' $(VIEWS_DIR)/corner_$*.log || true

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DIR)/$(DESIGN)_%.lib ;

# Shift-mode timing model on the functional model's parasitics, also
# one corner a session
$(VIEWS_DIR)/$(DESIGN)_shift_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib
	@echo "shift-mode timing model $* of $(HANDOFF_DB)"
	@CORNER=$* CORNER_LIB_FILES="$(call corner_libs,$*)" HANDOFF_DB=$(HANDOFF_DB) \
	  VIEWS_DIR=$(VIEWS_DIR) MODEL_SDC=$(MODEL_SDC)/$(DESIGN)_shift.sdc MODEL_MODE=shift \
	  $(PNR_RUN) -log $(VIEWS_DIR)/corner_shift_$*.log flow/handoff_corner.tcl > /dev/null 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/corner_shift_$*.log; rm -f $@; exit 1; }

# A view that could not be written fails the set
views: $(filter-out %.spef,$(VIEW_FILES))
	@echo "views of $(HANDOFF_DB):"
	@missing=0; for view in $(VIEW_FILES); do \
	  if [ -s $$view ]; then printf '  %-40s %10d bytes\n' $$view $$(stat -c %s $$view); \
	  else echo "  $$view missing"; missing=1; fi; \
	done; exit $$missing
