# ==============================================================
# integration.mk
# Integration note tables from the hand-off views
# ==============================================================

.PHONY: datasheet

# --------------------------------------------------------------
# Datasheet tables
# --------------------------------------------------------------

# The run number is filled in when the notes are made for a release
DATASHEET_RUN   ?= RUN_ID
DATASHEET_VIEWS ?= $(VIEWS_DIR)
DATASHEET_CLOCK ?= $(CLOCK_DIR)
DATASHEET_OUT   ?= doc/integration_tables.rst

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
