# ==============================================================
# flow.mk
# Layout stages from floorplan to the final files
# ==============================================================

export FLOW_HOME ?= /opt/orfs/flow

-include tools/flow_pnr.mk

PLACE_DIR := $(BUILD)/place

# The grade's files are set here and never taken from the environment.
# A make of another grade started from this one (as CI starts the
# 1,200 MHz grade) inherits every exported variable, and with ?= it
# placed this grade's netlist under its constraints.
export NUM_CORES   := 4
export NETLIST     := $(SYNTH_DIR)/$(DESIGN).v
export SDC_FILE    := $(MODE_SDC_func)
export RESULTS_DIR := $(PLACE_DIR)
export REPORTS_DIR := $(PLACE_DIR)/reports

OPENROAD_VIEW = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

SETUP_INPUTS     := $(SDC_FILE) $(wildcard constraints/$(DESIGN)_common.sdc constraints/$(DESIGN)_func_body.sdc) \
                    flow/config.mk flow/grade_$(GRADE).mk $(VARIANT_FILE) \
                    flow/views.tcl flow/constraints.tcl flow/scan.tcl flow/spares.tcl flow/clock_gates.tcl \
                    $(wildcard tools/flow_*)
FLOORPLAN_INPUTS := $(NETLIST) $(SETUP_INPUTS) flow/floorplan.tcl $(PDN_TCL) $(PIN_PLAN)
PLACE_INPUTS     := $(PLACE_DIR)/1_floorplan.odb $(SETUP_INPUTS) flow/place.tcl

.PHONY: floorplan place place-picture check-place check-floorplan check-floorplan-faults check-floorplan-final \
        check-floorplan-slot-fault

floorplan: $(PLACE_DIR)/1_floorplan.odb
place: $(PLACE_DIR)/2_place.odb check-place check-floorplan

# --------------------------------------------------------------
# Stages
# --------------------------------------------------------------

# Each stage reruns only when the content of its inputs changes

$(PLACE_DIR)/stamp/floorplan.sha: $(NETLIST) FORCE
	$(call content_stamp,$@,$(FLOORPLAN_INPUTS))

$(PLACE_DIR)/1_floorplan.odb: $(PLACE_DIR)/stamp/floorplan.sha
	@mkdir -p $(REPORTS_DIR)
	$(PNR_RUN) -log $(PLACE_DIR)/1_floorplan.log flow/floorplan.tcl || (rm -f $@; exit 1)

$(PLACE_DIR)/stamp/place.sha: $(PLACE_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$@,$(PLACE_INPUTS))

$(PLACE_DIR)/2_place.odb: $(PLACE_DIR)/stamp/place.sha
	$(PNR_RUN) -log $(PLACE_DIR)/2_place.log flow/place.tcl || (rm -f $@; exit 1)

# --------------------------------------------------------------
# Picture
# --------------------------------------------------------------

# Sixteen colours keep the picture small enough to commit
$(PLACE_DIR)/layout_place.png: $(PLACE_DIR)/2_place.odb flow/picture.tcl
	PICTURE_DEF=$(PLACE_DIR)/2_place.def PICTURE_FILE=$(abspath $(PLACE_DIR))/layout_full.png \
	  $(OPENROAD_VIEW) flow/picture.tcl
	convert $(PLACE_DIR)/layout_full.png -colors 16 PNG8:$@

place-picture: $(PLACE_DIR)/layout_place.png
	cp $< runs/layout_place.png

# --------------------------------------------------------------
# Floorplan check
# --------------------------------------------------------------

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --config $(VARIANT_FILE) flow/config.mk \
                  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --floorplan $(PLACE_DIR)/1_floorplan.def

check-floorplan: $(PLACE_DIR)/2_place.odb
	$(CHECK_FLOORPLAN) --def $(PLACE_DIR)/2_place.def

# The same rules on the final layout, whose chains are stitched again
# after the tree. Its fill makes the placed utilization meaningless
# there; check-layout judges the final one.
check-floorplan-final: $(BUILD)/pnr/final.def
	$(CHECK_FLOORPLAN) --def $(BUILD)/pnr/final.def --skip utilization

# Each corrupted copy must fail, on the rule named after it
FAULTS_DIR := $(PLACE_DIR)/faults
FAULTS     := orientation pin_side halo band_cell chain revision spare

check-floorplan-faults: $(PLACE_DIR)/2_place.odb
	@mkdir -p $(FAULTS_DIR)
	@for fault in $(FAULTS); do \
	  $(PYTHON) scripts/check_floorplan_faults.py $$fault \
	    $(PLACE_DIR)/2_place.def $(FAULTS_DIR)/$$fault.def || exit 1; \
	  if $(CHECK_FLOORPLAN) --def $(FAULTS_DIR)/$$fault.def > $(FAULTS_DIR)/$$fault.log 2>&1; then \
	    echo "check_floorplan passed a layout with a $$fault fault"; exit 1; \
	  elif ! grep -q "FAIL $$fault" $(FAULTS_DIR)/$$fault.log; then \
	    echo "check_floorplan missed the $$fault fault"; cat $(FAULTS_DIR)/$$fault.log; exit 1; \
	  else \
	    echo "fault $$fault: caught"; \
	  fi; \
	done

# Both DEFs take the other outline's die, release 1.3's on the compact
# outline and the compact's on the others, since the slot rule reads
# the floorplan's
check-floorplan-slot-fault: $(PLACE_DIR)/2_place.odb
	@mkdir -p $(FAULTS_DIR)
	@$(PYTHON) scripts/check_floorplan_faults.py slot $(PLACE_DIR)/1_floorplan.def $(FAULTS_DIR)/slot_floorplan.def
	@$(PYTHON) scripts/check_floorplan_faults.py slot $(PLACE_DIR)/2_place.def $(FAULTS_DIR)/slot.def
	@if $(CHECK_FLOORPLAN) --floorplan $(FAULTS_DIR)/slot_floorplan.def --def $(FAULTS_DIR)/slot.def \
	    > $(FAULTS_DIR)/slot.log 2>&1; then \
	  echo "check_floorplan passed a layout with a slot fault"; exit 1; \
	elif ! grep -q "^FAIL slot" $(FAULTS_DIR)/slot.log; then \
	  echo "check_floorplan missed the slot fault"; cat $(FAULTS_DIR)/slot.log; exit 1; \
	else \
	  echo "fault slot: caught, $$(grep '^FAIL slot' $(FAULTS_DIR)/slot.log)"; \
	fi

# --------------------------------------------------------------
# Placed design check
# --------------------------------------------------------------

# Unconstrained endpoints, constraints that match nothing, illegal
# macros and supply pins off their nets fail the stage
check-place: $(PLACE_DIR)/2_place.odb
	$(PNR_RUN) -log $(PLACE_DIR)/check_place.log flow/checks.tcl > /dev/null 2>&1; status=$$?; \
	  grep -h 'CHECK-' $(PLACE_DIR)/check_place.log | grep -v 'CHECK-SDC'; \
	  sdc_warnings=$$(sed -n '/CHECK-SDC-BEGIN/,/CHECK-SDC-END/p' $(PLACE_DIR)/check_place.log | grep -ci 'warning\|error'); \
	  if [ $$sdc_warnings -ne 0 ]; then echo "CHECK-FAIL constraints: $$sdc_warnings warnings while reading"; \
	    sed -n '/CHECK-SDC-BEGIN/,/CHECK-SDC-END/p' $(PLACE_DIR)/check_place.log | grep -i 'warning\|error' | head; fi; \
	  test $$status -eq 0 && test $$sdc_warnings -eq 0 && grep -q 'CHECK-PASS' $(PLACE_DIR)/check_place.log

# --------------------------------------------------------------
# Stages after placement
# --------------------------------------------------------------

# Each reads the database of the stage before, so that it can be run
# again on its own
PNR_DIR   := $(BUILD)/pnr
PLACED_DB := $(PLACE_DIR)/2_place.odb
export PNR_DIR PLACED_DB

PNR_SETUP  := $(SETUP_INPUTS) $(SHIFT_SDC_FILE) flow/corners.tcl flow/reports.tcl flow/hold_classes.tcl
CTS_INPUTS := $(PLACED_DB) $(PNR_SETUP) flow/cts.tcl

.PHONY: cts route finish gds eco final

cts: $(PNR_DIR)/3_cts.odb

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

$(PNR_DIR)/stamp/cts.sha: $(PLACED_DB) FORCE
	$(call content_stamp,$@,$(CTS_INPUTS))

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/stamp/cts.sha
	@mkdir -p $(PNR_DIR)/reports
	$(PNR_RUN) -log $(PNR_DIR)/3_cts.log flow/cts.tcl || (rm -f $@; exit 1)

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

ROUTE_INPUTS := $(PNR_DIR)/3_cts.odb $(PNR_SETUP) flow/route.tcl

route: $(PNR_DIR)/4_route.odb

$(PNR_DIR)/stamp/route.sha: $(PNR_DIR)/3_cts.odb FORCE
	$(call content_stamp,$@,$(ROUTE_INPUTS))

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/stamp/route.sha
	$(PNR_RUN) -log $(PNR_DIR)/4_route.log flow/route.tcl || (rm -f $@; exit 1)

# --------------------------------------------------------------
# Fill and final database
# --------------------------------------------------------------

FINISH_INPUTS := $(PNR_DIR)/4_route.odb $(PNR_SETUP) flow/finish.tcl

finish: $(PNR_DIR)/5_final.odb

$(PNR_DIR)/stamp/finish.sha: $(PNR_DIR)/4_route.odb FORCE
	$(call content_stamp,$@,$(FINISH_INPUTS))

$(PNR_DIR)/5_final.odb: $(PNR_DIR)/stamp/finish.sha
	$(PNR_RUN) -log $(PNR_DIR)/5_final.log flow/finish.tcl || (rm -f $@; exit 1)

# --------------------------------------------------------------
# GDS
# --------------------------------------------------------------

PYTHON_EXE ?= python3
MERGE_GDS   = $(PYTHON_EXE) flow/merge_gds.py --tech $(KLAYOUT_TECH_FILE) \
              --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) \
              --allow-empty '$(GDS_ALLOW_EMPTY)'

gds: $(PNR_DIR)/5_final.gds

$(PNR_DIR)/5_final.gds: $(PNR_DIR)/5_final.odb flow/merge_gds.py
	$(MERGE_GDS) --def $(PNR_DIR)/5_final.def -o $@ || (rm -f $@; exit 1)

# --------------------------------------------------------------
# ECO
# --------------------------------------------------------------

# Leakage and delay of each cell at SS, for the threshold swap
export VT_TABLE := $(PNR_DIR)/vt_table.txt

# Rewritten only when its content changes, since the ECO stage follows it
$(VT_TABLE): scripts/vt_table.py flow/config.mk
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/vt_table.py $(SLOW_LIB_FILES) -o $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO_INPUTS := $(PNR_DIR)/5_final.odb $(PNR_SETUP) flow/eco.tcl flow/extract.tcl flow/vt_recovery.tcl \
              $(VT_TABLE)

eco: $(PNR_DIR)/6_eco.gds

$(PNR_DIR)/stamp/eco.sha: $(PNR_DIR)/5_final.odb FORCE
	$(call content_stamp,$@,$(ECO_INPUTS))

$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/stamp/eco.sha $(VT_TABLE)
	$(PNR_RUN) -log $(PNR_DIR)/6_eco.log flow/eco.tcl || (rm -f $@; exit 1)

$(PNR_DIR)/6_eco.gds: $(PNR_DIR)/6_eco.odb flow/merge_gds.py
	$(MERGE_GDS) --def $(PNR_DIR)/6_eco.def -o $@ || (rm -f $@; exit 1)

# --------------------------------------------------------------
# Hold cells by class
# --------------------------------------------------------------

# The final database by default, made first when it is out of date.
# HOLD_DB can name another stage's database, such as the tree stage's
# (HOLD_DB=$(PNR_DIR)/3_cts.odb), which is read as it stands and never
# rebuilt from here. Its wires take the placement estimate unless
# HOLD_SPEF names an extraction, and its report carries its name.
HOLD_FINAL  := $(PNR_DIR)/6_eco.odb
HOLD_DB     ?= $(HOLD_FINAL)
HOLD_SPEF   ?= $(if $(filter $(HOLD_FINAL),$(HOLD_DB)),$(PNR_DIR)/6_eco.spef)
HOLD_SUFFIX := $(if $(filter-out $(HOLD_FINAL),$(HOLD_DB)),_$(basename $(notdir $(HOLD_DB))))
HOLD_REPORT := $(PNR_DIR)/reports/hold_classes$(HOLD_SUFFIX).rpt
HOLD_LOG    := $(PNR_DIR)/hold_report$(HOLD_SUFFIX).log

$(HOLD_REPORT): $(if $(HOLD_SUFFIX),FORCE,$(HOLD_DB)) flow/hold_report.tcl flow/hold_classes.tcl \
                flow/hold_gates.tcl flow/clock_gates.tcl
	@test -s $(HOLD_DB) || { echo "hold report: no database $(HOLD_DB)"; exit 1; }
	HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_REPORT=$@ \
	  $(PNR_RUN) -log $(HOLD_LOG) flow/hold_report.tcl > /dev/null 2>&1 \
	  || { tail -5 $(HOLD_LOG); rm -f $@ $@.ends; exit 1; }

hold-report: $(HOLD_REPORT)
	@sed -n '/hold ends/,$$p' $<

.PHONY: hold-report

# --------------------------------------------------------------
# Clock gate enables
# --------------------------------------------------------------

# Setup and hold of every gate's ENA and SE at SS and FF in the func
# mode, on the ECO stage's extraction. A negative or untimed enable
# fails the target.
GATING_REPORT := $(PNR_DIR)/reports/gating.rpt

$(GATING_REPORT): $(PNR_DIR)/6_eco.odb flow/gating_report.tcl
	GATING_DB=$(PNR_DIR)/6_eco.odb GATING_SPEF=$(PNR_DIR)/6_eco.spef GATING_REPORT=$@.new \
	  $(PNR_RUN) -log $(PNR_DIR)/gating_report.log flow/gating_report.tcl > /dev/null 2>&1; \
	  status=$$?; grep -h 'GATING-' $(PNR_DIR)/gating_report.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'GATING-PASS' $(PNR_DIR)/gating_report.log; then \
	    test -f $@.new && cat $@.new; tail -3 $(PNR_DIR)/gating_report.log; rm -f $@ $@.new; exit 1; fi
	mv $@.new $@

gating-report: $(GATING_REPORT)
	@cat $<

# A clock period's worth of setup uncertainty must fail it
gating-report-fault: $(PNR_DIR)/6_eco.odb flow/gating_report.tcl
	@GATING_DB=$(PNR_DIR)/6_eco.odb GATING_SPEF=$(PNR_DIR)/6_eco.spef GATING_REPORT=$(PNR_DIR)/reports/gating_fault.rpt \
	  GATING_FAULT_UNCERTAINTY=$(PERIOD_PS) $(PNR_RUN) -log $(PNR_DIR)/gating_fault.log flow/gating_report.tcl > /dev/null 2>&1; \
	  if grep -q 'GATING-FAIL' $(PNR_DIR)/gating_fault.log; then echo "gating fault: caught"; \
	  else echo "gating report passed a clock gate with negative enable setup"; exit 1; fi

.PHONY: gating-report gating-report-fault

# --------------------------------------------------------------
# Spare cells and revision ties
# --------------------------------------------------------------

SPARE_REPORT := $(PNR_DIR)/reports/spares.rpt

$(SPARE_REPORT): $(PNR_DIR)/final.def flow/spare_report.tcl
	CORNER=TT CORNER_LIB_FILES="$(subst _SS_,_TT_,$(SLOW_LIB_FILES))" SPARE_DEF=$(PNR_DIR)/final.def \
	  SPARE_REPORT=$@ $(PNR_RUN) -log $(PNR_DIR)/spare_report.log flow/spare_report.tcl > /dev/null 2>&1 \
	  || { tail -5 $(PNR_DIR)/spare_report.log; rm -f $@; exit 1; }

spare-report: $(SPARE_REPORT)
	@cat $<

.PHONY: spare-report

# --------------------------------------------------------------
# Files for sign-off
# --------------------------------------------------------------

final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds

$(PNR_DIR)/final.def: $(PNR_DIR)/6_eco.odb
	cp $(PNR_DIR)/6_eco.def $@

$(PNR_DIR)/final.gds: $(PNR_DIR)/6_eco.gds
	cp $< $@

# --------------------------------------------------------------
# Routed picture
# --------------------------------------------------------------

# Signal wires over the cells, before fill; supply nets hidden
$(PNR_DIR)/layout_route.png: $(PNR_DIR)/4_route.odb
	printf '%s\n' "read_lef $(TECH_LEF)" \
	  $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),"read_lef $(lef)") \
	  "read_def $(PNR_DIR)/4_route.def" \
	  "save_image -resolution $(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
	     -display_option {Nets/Ground false} -display_option {Layers/M1 false} \
	     -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
	     $(abspath $(PNR_DIR))/layout_route_full.png" \
	  | $(OPENROAD_VIEW) > $(PNR_DIR)/picture.log 2>&1
	convert $(PNR_DIR)/layout_route_full.png -colors 16 PNG8:$@

route-picture: $(PNR_DIR)/layout_route.png
	cp $< runs/layout_route$(GRADE_SUFFIX).png

.PHONY: route-picture

# --------------------------------------------------------------
# Path classes
# --------------------------------------------------------------

# Failing setup and hold ends by path class at one stage (SPEED_STAGE:
# place, cts, grt or routed), with the worst path of each class and the
# loops' clock delays
SPEED_STAGE ?= place
SPEED_LIMIT ?= 0
SPEED_HOLD_LIMIT ?= 0
SPEED_NAME  ?= classes_$(SPEED_STAGE)
SPEED_DIR   := $(BUILD)/speed
SPEED_DB    ?= $(if $(filter place,$(SPEED_STAGE)),$(PLACE_DIR)/2_place.odb,$(PNR_DIR)/3_cts.odb)

speed-classes:
	@mkdir -p $(SPEED_DIR)
	SPEED_DB=$(SPEED_DB) SPEED_STAGE=$(SPEED_STAGE) SPEED_OUT=$(SPEED_DIR) SPEED_SPEF=$(SPEED_SPEF) SPEED_LIMIT=$(SPEED_LIMIT) SPEED_HOLD_LIMIT=$(SPEED_HOLD_LIMIT) SPEED_NAME=$(SPEED_NAME) \
	  $(PNR_RUN) -log $(SPEED_DIR)/$(SPEED_NAME).log flow/speed_classes.tcl > /dev/null 2>&1 \
	  || { tail -5 $(SPEED_DIR)/$(SPEED_NAME).log; exit 1; }
	@cat $(SPEED_DIR)/$(SPEED_NAME).rpt

.PHONY: speed-classes

# Worst setup and hold at SS and FF of the SRAM read data and of the
# SRAM inputs on the final layout, by the flow's own extraction, over
# all SRAMs and for each, and the SRAM clock arrivals at both corners
sram-paths: $(PNR_DIR)/6_eco.odb
	SRAM_DB=$(PNR_DIR)/6_eco.odb SRAM_SPEF=$(PNR_DIR)/6_eco.spef \
	  $(PNR_RUN) -log $(PNR_DIR)/sram_paths.log flow/sram_paths.tcl > /dev/null 2>&1 \
	  || { tail -5 $(PNR_DIR)/sram_paths.log; exit 1; }
	@grep -h "SRAM-PATH\|SRAM-SLACK\|SRAM-CLOCK\|SRAM-ARRIVAL" $(PNR_DIR)/sram_paths.log

.PHONY: sram-paths

# Hold window of each SRAM clock on the tree before repair, by the
# placement estimate: the terms of the worst read and input paths at SS
# and FF, and how far the SRAM clock may move either way
WINDOW_DB ?= $(PNR_DIR)/3_cts_tree.odb
WINDOW_DRIFT ?= 0 0
WINDOW_SPEF  ?=

sram-window: $(PNR_DIR)/3_cts.odb
	WINDOW_DB=$(WINDOW_DB) WINDOW_SPEF=$(WINDOW_SPEF) WINDOW_DRIFT="$(WINDOW_DRIFT)" \
	  $(PNR_RUN) -log $(PNR_DIR)/sram_window.log flow/sram_window.tcl > /dev/null 2>&1 \
	  || { tail -5 $(PNR_DIR)/sram_window.log; exit 1; }
	@grep -h "^SRAM-WINDOW\|^SRAM-FEED" $(PNR_DIR)/sram_window.log

.PHONY: sram-window
