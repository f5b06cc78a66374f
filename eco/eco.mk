# ==============================================================
# eco.mk
# Release 1.2 ECO on the release 1.1 layout
# ==============================================================

ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PNR       := $(ECO_DIR)/pnr
ECO_PATCH     := eco/release_1_2.patch
ECO_CONFIG    := signoff/$(DESIGN)_eco.toml
ECO_BASE_DB   := $(PNR_DIR)/6_eco.odb
ECO_TOP_LAYER := M4
ECO_FINAL_DEF := $(ECO_PNR)/final.def
export ECO_TOP_LAYER

# Files of the checkout that the patched copy holds
ECO_COPIED := rtl model tb tests sim design.json

.PHONY: eco-source eco-model-test eco-layout eco-function eco-own-checks eco-reports eco-signoff eco-loop-report eco-drc-windows eco-picture

# --------------------------------------------------------------
# Patched copy of the sources
# --------------------------------------------------------------

# The copy is made again whenever the patch or a copied file changes,
# and the patch must apply exactly, without offset or fuzz
$(ECO_DIR)/stamp/source.sha: FORCE
	$(call content_stamp,$@,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort))

$(ECO_SRC)/.patched: $(ECO_DIR)/stamp/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --fuzz=0 --no-backup-if-mismatch -s < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_DIR)/patch.log; exit 1; }
	@if grep -qi 'offset\|fuzz' $(ECO_DIR)/patch.log; then cat $(ECO_DIR)/patch.log; exit 1; fi
	@touch $@

eco-source: $(ECO_SRC)/.patched

# The model's own tests on the patched copy
eco-model-test: $(ECO_SRC)/.patched
	$(PYTHON) -m unittest discover -s $(ECO_SRC)/model

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------

ECO_LAYOUT_INPUTS := $(ECO_BASE_DB) eco/edit.tcl eco/route.tcl eco/splice.py eco/finish.tcl \
                     flow/corners.tcl flow/reports.tcl flow/extract.tcl flow/config.mk

$(ECO_PNR)/stamp/layout.sha: $(ECO_BASE_DB) FORCE
	$(call content_stamp,$@,$(ECO_LAYOUT_INPUTS))

# Edit on the 1.1 database, routing of the touched nets with every
# other wire held, the routed nets spliced into the edited DEF, then
# checks, extraction and the changed paths' timing
$(ECO_PNR)/7_eco.odb: $(ECO_PNR)/stamp/layout.sha
	@mkdir -p $(ECO_PNR)/reports
	@rm -f $@
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_DIR=$(ECO_PNR) \
	  $(PNR_RUN) -log $(ECO_PNR)/7_edit.log eco/edit.tcl > /dev/null 2>&1 \
	  || { tail -5 $(ECO_PNR)/7_edit.log; exit 1; }
	ECO_DIR=$(ECO_PNR) $(PNR_RUN) -log $(ECO_PNR)/7_route.log eco/route.tcl > /dev/null 2>&1 \
	  || { tail -5 $(ECO_PNR)/7_route.log; exit 1; }
	$(PYTHON) eco/splice.py --edited $(ECO_PNR)/7_edit.def --routed $(ECO_PNR)/7_route.def \
	  --nets $(ECO_PNR)/7_edit.nets -o $(ECO_PNR)/7_eco.def
	ECO_DIR=$(ECO_PNR) $(PNR_RUN) -log $(ECO_PNR)/7_finish.log eco/finish.tcl > /dev/null 2>&1 \
	  || { tail -5 $(ECO_PNR)/7_finish.log; rm -f $@; exit 1; }
	@grep -h '^eco:' $(ECO_PNR)/7_edit.log $(ECO_PNR)/7_route.log $(ECO_PNR)/7_finish.log

$(ECO_PNR)/7_eco.gds: $(ECO_PNR)/7_eco.odb flow/merge_gds.py
	$(MERGE_GDS) --def $(ECO_PNR)/7_eco.def -o $@ || (rm -f $@; exit 1)

$(ECO_FINAL_DEF): $(ECO_PNR)/7_eco.odb
	cp $(ECO_PNR)/7_eco.def $@

$(ECO_PNR)/final.gds: $(ECO_PNR)/7_eco.gds
	cp $< $@

eco-layout: $(ECO_FINAL_DEF) $(ECO_PNR)/final.gds

# --------------------------------------------------------------
# Function checks of the patched copy
# --------------------------------------------------------------

eco-function: $(ECO_SRC)/.patched
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/signoff/function -j 4

# --------------------------------------------------------------
# Own checks on the ECO layout
# --------------------------------------------------------------

# The same checks as on the 1.1 layout, on the ECO's DEF, views and
# extraction. The floorplan check reads the patched revision value and
# the spares that the edit connected.
ECO_OWN := VIEWS_DIR=$(ECO_DIR)/views HANDOFF_STAGE=$(ECO_PNR)/7_eco \
           CLOCK_DEF=$(ECO_PNR)/7_eco.def CLOCK_DIR=$(ECO_DIR)/clock \
           CLOCK_SPEF=$(ECO_DIR)/views/$(DESIGN)_%.spef LAYOUT_DIR=$(ECO_DIR)/layout_check

eco-own-checks: $(ECO_FINAL_DEF) $(ECO_PNR)/final.gds $(ECO_SRC)/.patched
	$(MAKE) eco-synth-equivalence eco-equivalence eco-equivalence-fault
	$(MAKE) scan-shift gate-thru GATE_DEF=$(ECO_FINAL_DEF) GATE_DIR=$(ECO_DIR)/gate/route GATE_REPORT=
	$(CHECK_FLOORPLAN) --def $(ECO_FINAL_DEF) --skip utilization \
	  --revision-source $(ECO_SRC)/rtl/zbsy_revision.sv --spares-used $(ECO_PNR)/7_edit.spares
	CORNER=TT CORNER_LIB_FILES="$(subst _SS_,_TT_,$(SLOW_LIB_FILES))" SPARE_DEF=$(ECO_FINAL_DEF) \
	  SPARE_REPORT=$(ECO_PNR)/reports/spares.rpt $(PNR_RUN) -log $(ECO_PNR)/spare_report.log \
	  flow/spare_report.tcl > /dev/null 2>&1 || { tail -5 $(ECO_PNR)/spare_report.log; exit 1; }
	@cat $(ECO_PNR)/reports/spares.rpt
	$(MAKE) views clock-report check-layout check-layout-faults $(ECO_OWN)
	$(MAKE) check-pins check-pins-fault $(ECO_OWN)
	$(MAKE) eco-refused-fault eco-revision-fault eco-gate-commits eco-reports

# Wire shapes changed by layer, and the worst paths into refused_q on
# both layouts with the extraction of each
eco-reports: $(ECO_FINAL_DEF)
	$(PYTHON) eco/compare_masks.py --before $(BUILD)/pnr/final.def --after $(ECO_FINAL_DEF) \
	  --tech-lef $(TECH_LEF) | tee $(ECO_PNR)/reports/masks.rpt
	PATH_DEF=$(PNR_DIR)/6_eco.def PATH_SPEF=$(PNR_DIR)/6_eco.spef PATH_REPORT=$(ECO_PNR)/reports/paths_1_1.rpt \
	  $(PNR_RUN) -log $(ECO_PNR)/paths_1_1.log eco/path_report.tcl > /dev/null 2>&1 \
	  || { tail -5 $(ECO_PNR)/paths_1_1.log; exit 1; }
	PATH_DEF=$(ECO_PNR)/7_eco.def PATH_SPEF=$(ECO_PNR)/7_eco.spef PATH_REPORT=$(ECO_PNR)/reports/paths_1_2.rpt \
	  $(PNR_RUN) -log $(ECO_PNR)/paths_1_2.log eco/path_report.tcl > /dev/null 2>&1 \
	  || { tail -5 $(ECO_PNR)/paths_1_2.log; exit 1; }
	@grep -H '^refused_q' $(ECO_PNR)/reports/paths_1_1.rpt $(ECO_PNR)/reports/paths_1_2.rpt
	@grep -E '^(touched|drc|antennas|wire)' $(ECO_PNR)/reports/7_eco.rpt

# Close view of the touched nets (M2 red, M3 green, M4 yellow) over the
# held wires, with the edited cells filled
ECO_PICTURE_CELLS = $$(cat $(ECO_PNR)/7_edit.spares) '_079687_' 'u_ring.refused_q$$_SDFFE_PP0P_' \
                    $(foreach bit,0 1,$(foreach side,hi lo,u_ring.u_revision.bit$(bit)_$(side)))

$(ECO_PNR)/eco_wires.png: $(ECO_FINAL_DEF) eco/picture.py eco/compare_masks.py
	$(PYTHON_EXE) eco/picture.py --def $(ECO_FINAL_DEF) --nets $(ECO_PNR)/7_edit.nets \
	  --cells $(ECO_PICTURE_CELLS) --lef $(SC_LEF) -o $@

eco-picture: $(ECO_PNR)/eco_wires.png
	cp $< runs/eco_wires.png

# Whole sign-off of the ECO layout, after that of the 1.1 layout
eco-signoff: eco-own-checks
	$(SIGNOFF) run $(ECO_CONFIG) --out $(BUILD)/signoff/$(DESIGN)_eco -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) eco-loop-report eco-drc-windows

# Sign-off's DRC samples windows: the ECO's wires that fell in one
eco-drc-windows:
	$(PYTHON_EXE) eco/drc_windows.py --def $(ECO_FINAL_DEF) --nets $(ECO_PNR)/7_edit.nets \
	  --windows $(BUILD)/signoff/$(DESIGN)_eco/drc | tee $(ECO_PNR)/reports/drc_windows.rpt

eco-loop-report:
	LOOP_DEF=$(ECO_FINAL_DEF) LOOP_SPEF=$(BUILD)/signoff/$(DESIGN)_eco/parasitics/SS.spef \
	  openroad -no_splash -exit scripts/loop_report.tcl > $(ECO_PNR)/reports/loops.rpt 2>&1
	grep -E '^loop|slack' $(ECO_PNR)/reports/loops.rpt
