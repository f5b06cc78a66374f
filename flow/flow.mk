# ==============================================================
# flow.mk
# Floorplan and placement stages of the layout
# ==============================================================

export FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk
-include tools/flow_pnr.mk

PLACE_DIR := $(BUILD)/place

export NUM_CORES   := 4
export NETLIST     ?= $(BUILD)/synth/$(DESIGN).v
export SDC_FILE    ?= constraints/$(DESIGN)_func.sdc
export RESULTS_DIR := $(PLACE_DIR)
export REPORTS_DIR := $(PLACE_DIR)/reports

OPENROAD_VIEW = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

SETUP_INPUTS     := $(SDC_FILE) $(wildcard constraints/$(DESIGN)_common.sdc) flow/config.mk \
                    flow/views.tcl flow/constraints.tcl flow/scan.tcl $(wildcard tools/flow_*)
FLOORPLAN_INPUTS := $(NETLIST) $(SETUP_INPUTS) flow/floorplan.tcl $(PDN_TCL)
PLACE_INPUTS     := $(PLACE_DIR)/1_floorplan.odb $(SETUP_INPUTS) flow/place.tcl

.PHONY: floorplan place place-picture check-place check-floorplan check-floorplan-faults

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

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
                  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --floorplan $(PLACE_DIR)/1_floorplan.def

check-floorplan: $(PLACE_DIR)/2_place.odb
	$(CHECK_FLOORPLAN) --def $(PLACE_DIR)/2_place.def

# Each corrupted copy must fail, on the rule named after it
FAULTS_DIR := $(PLACE_DIR)/faults
FAULTS     := orientation pin_side halo band_cell chain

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
