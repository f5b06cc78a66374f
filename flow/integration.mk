# ==============================================================
# integration.mk
# Integration note tables and the two-instance abutment check
# ==============================================================

.PHONY: datasheet two-instances two-instances-fault

# --------------------------------------------------------------
# Datasheet tables
# --------------------------------------------------------------

# The run number is filled in when the notes are made for a release
DATASHEET_RUN   ?= RUN_ID
DATASHEET_VIEWS ?= $(VIEWS_DIR)
DATASHEET_CLOCK ?= $(CLOCK_DIR)
DATASHEET_OUT   ?= doc/integration_tables$(GRADE_SUFFIX).rst

datasheet_libs = $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(DESIGN)_$(corner).lib $(1)/$(DESIGN)_shift_$(corner).lib)
datasheet_sdcs = $(foreach mode,$(HANDOFF_MODES),$(1)/$(DESIGN)_$(mode).sdc)

# Reads the views and clock reports as they stand, so that the tables
# never start a layout run; make views and clock-report come first
datasheet:
	$(PYTHON) scripts/datasheet_tables.py --run $(DATASHEET_RUN) \
	  --lef $(DATASHEET_VIEWS)/$(DESIGN).lef --lib $(call datasheet_libs,$(DATASHEET_VIEWS)) \
	  --sdc $(call datasheet_sdcs,$(DATASHEET_VIEWS)) --netlist $(DATASHEET_VIEWS)/$(DESIGN).v \
	  --cell-lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --clock-report $(foreach corner,$(HANDOFF_CORNERS),$(DATASHEET_CLOCK)/clock_$(corner).rpt) \
	  --out $(DATASHEET_OUT)

# --------------------------------------------------------------
# Two abutted instances
# --------------------------------------------------------------

TWO_VIEWS_DIR ?= $(BUILD)/views
TWO_DIR       ?= $(BUILD)/two_instances
TWO_SESSIONS  := SS_func SS_shift FF_func FF_shift

# Neighbor skew as the notes state it for these views
two_skew = $(PYTHON) scripts/datasheet_tables.py --run $(DATASHEET_RUN) \
             --lef $(TWO_VIEWS_DIR)/$(DESIGN).lef \
             --lib $(foreach corner,SS FF,$(TWO_VIEWS_DIR)/$(DESIGN)_$(corner).lib \
                     $(TWO_VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib) \
             --sdc $(call datasheet_sdcs,$(TWO_VIEWS_DIR)) --skew-out $(1)/neighbor_skew.tcl

# One session per corner and mode, each with its own model loaded.
# Arguments: output folder, sessions, Liberty file in place of the views'.
define two_instance_sessions
	@status=0; for session in $(2); do \
	  corner=$${session%_*}; mode=$${session#*_}; \
	  TWO_VIEWS_DIR=$(TWO_VIEWS_DIR) TWO_CORNER=$$corner TWO_MODE=$$mode TWO_OUT_DIR=$(1) \
	    TWO_SKEW_FILE=$(1)/neighbor_skew.tcl TWO_LIB=$(3) \
	    $(PNR_RUN) -log $(1)/two_instances_$$session.log flow/two_instances.tcl > /dev/null 2>&1 \
	    || status=1; \
	  if [ -s $(1)/two_instances_$$session.rpt ]; then cat $(1)/two_instances_$$session.rpt; \
	  else tail -5 $(1)/two_instances_$$session.log; status=1; fi; \
	  echo; \
	done; exit $$status
endef

two-instances:
	@rm -rf $(TWO_DIR)
	@mkdir -p $(TWO_DIR)
	@$(call two_skew,$(TWO_DIR))
	$(call two_instance_sessions,$(TWO_DIR),$(TWO_SESSIONS),)
	@echo "two instances: abutment met in every session"

# The FF model with every thru_in hold requirement raised by the stated
# late limit and 10 ps more must fail on hold at a thru_in pin, and on
# nothing else
TWO_FAULT_DIR := $(TWO_DIR)/fault

two-instances-fault:
	@rm -rf $(TWO_FAULT_DIR)
	@mkdir -p $(TWO_FAULT_DIR)
	@$(call two_skew,$(TWO_FAULT_DIR))
	@margin=$$(sed -n 's/^set hold_skew(thru) *//p' $(TWO_FAULT_DIR)/neighbor_skew.tcl); \
	  $(PYTHON) scripts/liberty_hold_fault.py --pins 'thru_in_*' --raise-ps $$((margin + 10)) \
	    $(TWO_VIEWS_DIR)/$(DESIGN)_FF.lib $(TWO_FAULT_DIR)/$(DESIGN)_FF.lib
	@if $(MAKE) --no-print-directory two-instances-fault-session; then \
	  echo "two instances passed a model with raised thru_in hold"; exit 1; fi
	@report=$(TWO_FAULT_DIR)/two_instances_FF_func.rpt; \
	  grep -q '^FAIL hold slack .* at u_bsy1/thru_in_' $$report \
	  && ! grep '^FAIL' $$report | grep -v '^FAIL hold slack .* at u_bsy1/thru_in_' \
	  || { echo "two instances failed the fault copy for another reason"; exit 1; }
	@echo "two instances fault: caught, $$(grep -c '^FAIL' $(TWO_FAULT_DIR)/two_instances_FF_func.rpt) hold failures at thru_in"

two-instances-fault-session:
	$(call two_instance_sessions,$(TWO_FAULT_DIR),FF_func,$(TWO_FAULT_DIR)/$(DESIGN)_FF.lib)

.PHONY: two-instances-fault-session
