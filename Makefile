# ==============================================================
# Makefile
# Build, check and sign-off stages of the burst synchronizer
# ==============================================================

SHELL      := /bin/bash
DESIGN     := zonda_bsy
PYTHON     ?= python3

# --------------------------------------------------------------
# Grade
# --------------------------------------------------------------

# The 1,062.5 MHz grade unless GRADE=1200 is given. Each grade builds
# into its own folder with its own sign-off configuration.
GRADE ?= 1062
ifeq ($(wildcard flow/grade_$(GRADE).mk),)
  $(error no grade $(GRADE): flow/grade_$(GRADE).mk is missing)
endif
# A make of another grade or variant started from this one inherits
# every exported setting. The settings that only one grade exports, and
# the layout settings that a variant may set ahead of flow/config.mk,
# therefore start undefined, so that each level takes its own.
LEVEL_SETTINGS := LOOP_LEAF_GROUPS CORE_UTILIZATION CORE_ASPECT_RATIO CORE_SIZE DIE_SLOT PIN_PLAN PIN_CLOCK_SPAN \
                  MACRO_MASTER MACRO_LEF MACRO_LIB MACRO_MODEL MACRO_COLUMNS MACRO_STACK \
                  MACRO_ORIENTATION MACRO_PIN_SIDE MACRO_PLACE_HALO MACRO_CHANNEL MACRO_BAND_MIN \
                  MACRO_BAND_CENTER MACRO_GRID_X MACRO_GRID_Y THRU_TRACK_SHARE THRU_BAND_MIN \
                  PDN_MESH_PITCH PDN_MESH_WIDTH PDN_M7_WIDTH PLACE_DENSITY GPL_ROUTABILITY_DRIVEN \
                  ROUTING_LAYER_ADJUSTMENT SYNTH_DIR PROOF_DIR MACRO_CLOCK_LEVELS MACRO_CLOCK_FEEDS \
                  MACRO_CLOCK_DELAY TREE_LATE_LIMIT GATE_SHARED_FEEDS \
                  VT_RECOVERY_MIN_BATCH CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
$(foreach setting,$(LEVEL_SETTINGS),$(eval undefine $(setting)))
include flow/grade_$(GRADE).mk

# Files of the other grades carry the grade in their names
GRADE_SUFFIX := $(if $(filter-out 1062,$(GRADE)),_$(GRADE))

# --------------------------------------------------------------
# Variant
# --------------------------------------------------------------

# VARIANT=w128 builds the derivative with one 256x128 SRAM a buffer,
# VARIANT=compact the 1,062.5 MHz block in the compact outline. A
# variant's file holds every setting that differs from the 1,062.5 MHz
# grade and is read before the layout settings, which keep their own
# values only where it sets none.
VARIANT ?=
VARIANT_FILE := $(if $(VARIANT),flow/variant_$(VARIANT).mk)
ifneq ($(VARIANT),)
  ifneq ($(GRADE),1062)
    $(error VARIANT=$(VARIANT) derives from the 1,062.5 MHz grade and takes no GRADE=$(GRADE))
  endif
  ifeq ($(wildcard $(VARIANT_FILE)),)
    $(error no variant $(VARIANT): $(VARIANT_FILE) is missing)
  endif
  include $(VARIANT_FILE)
endif

# Layout settings, read here since the rules below name the SRAM
include flow/config.mk

DESIGN_FILES = $(PYTHON) scripts/design_files.py --design $(GRADE_DESIGN)
RTL_FILES  := $(shell $(DESIGN_FILES) rtl)
SIM_MODELS := $(MACRO_MODEL) sim/ICGx1_ASAP7_75t_L.sv sim/TIEHIx1_ASAP7_75t_L.sv sim/TIELOx1_ASAP7_75t_L.sv

.PHONY: all model-test FORCE
all: place

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------
# A stamp is rewritten only when the content of its inputs changes,
# so stages rebuild on content and not on file dates.

# Each make writes its own temporary file, since makes of two levels
# that share a stage can check its stamp at the same time
define content_stamp
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new.$$$$; \
	if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

$(BUILD)/stamp/rtl.sha: FORCE
	$(call content_stamp,$@,$(RTL_FILES))

FORCE:

-include tools/tools.mk
-include tools/equiv_1_2.mk
-include tools/sim.mk
-include tools/compare.mk
-include flow/flow.mk
-include tests/scan/scan.mk
-include flow/handoff.mk
-include flow/integration.mk
-include flow/power.mk
-include tools/mutant.mk
-include tests/unit/front/front.mk
-include tests/unit/buffer/buffer.mk
-include tests/unit/buffer_w128/buffer_w128.mk
-include tests/unit/buffer_compare/buffer_compare.mk

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest discover -s model

# Cases of the clock-gate copy fold that the routed proof runs
fold-test:
	$(PYTHON) -m unittest discover -s tests/fold

unit-ring:
	bash tests/unit/ring/run.sh

# Function checks beside four chains, one for each level in its own
# build folder: lock and bench, synthesis, placement, placed proof and
# early sign-off; the compact outline's lock, placement with its slot
# fault, placed proof, early sign-off and pins. Each part logs to
# build/ci and adds its time to
# build/ci/times.txt, which ends the run; a failed part prints its log's
# tail.
CI_DIR := build/ci

define ci_part
	@start=$$(date +%s); \
	$(2) > $(CI_DIR)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(CI_DIR)/times.txt; \
	if [ $$status -eq 0 ]; then echo "ci: $(1) passed"; else tail -40 $(CI_DIR)/$(1).log; echo "ci: $(1) FAILED"; fi; \
	exit $$status
endef

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) -j 5 --no-print-directory ci-function ci-1062 ci-1200 ci-w128 ci-compact; status=$$?; \
	echo "all $$(( $$(date +%s) - start )) s exit $$status" >> $(CI_DIR)/times.txt; \
	cat $(CI_DIR)/times.txt; exit $$status

ci-function:
	$(call ci_part,function,$(MAKE) -j 1 model-test fold-test xcheck unit-commit unit-commit-fault unit-ring saturation-fault revision-fault \
	  gating-faults front-window-end buffer-gates buffer-w128 buffer-compare check-floorplan-faults \
	  unit-arith cordic-ties tie-fault)

ci-1062: ci-1062-synth
	$(call ci_part,1062-place,$(MAKE) -j 1 place)
	$(call ci_part,1062-proof,$(MAKE) -j 1 equivalence-place)
	$(call ci_part,1062-early,$(MAKE) -j 1 early-place)

# The compact outline places the 1,062.5 MHz netlist, so it waits for
# that synthesis
ci-1062-synth:
	$(call ci_part,1062-function,$(MAKE) -j 1 signoff-function)
	$(call ci_part,1062-synth,$(MAKE) -j 1 synth)

ci-1200:
	$(call ci_part,1200-function,$(MAKE) -j 1 GRADE=1200 signoff-function unit-commit unit-commit-fault cordic-ties)
	$(call ci_part,1200-synth,$(MAKE) -j 1 GRADE=1200 synth)
	$(call ci_part,1200-place,$(MAKE) -j 1 GRADE=1200 place)
	$(call ci_part,1200-proof,$(MAKE) -j 1 GRADE=1200 equivalence-place)
	$(call ci_part,1200-early,$(MAKE) -j 1 GRADE=1200 early-place)

ci-w128:
	$(call ci_part,w128-function,$(MAKE) -j 1 VARIANT=w128 signoff-function cordic-ties)
	$(call ci_part,w128-synth,$(MAKE) -j 1 VARIANT=w128 synth)
	$(call ci_part,w128-place,$(MAKE) -j 1 VARIANT=w128 place)
	$(call ci_part,w128-proof,$(MAKE) -j 1 VARIANT=w128 equivalence-place)
	$(call ci_part,w128-early,$(MAKE) -j 1 VARIANT=w128 early-place)

ci-compact: ci-1062-synth
	$(call ci_part,compact-lock,$(SIGNOFF) run signoff/zonda_bsy_compact.toml --only lock --out build/compact/signoff/lock -j 1)
	$(call ci_part,compact-place,$(MAKE) -j 1 VARIANT=compact place check-floorplan-slot-fault)
	$(call ci_part,compact-proof,$(MAKE) -j 1 VARIANT=compact equivalence-place)
	$(call ci_part,compact-early,$(MAKE) -j 1 VARIANT=compact early-place)
	$(call ci_part,compact-pins,$(MAKE) -j 1 VARIANT=compact check-pins-place)

.PHONY: unit-ring fold-test ci ci-function ci-1062 ci-1062-synth ci-1200 ci-w128 ci-compact

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------

FINAL_DEF := $(BUILD)/pnr/final.def

# Own checks on the final layout: the routed netlist proved equal to the
# RTL, scan chains and the through bus in it, clocks at every corner,
# the layout targets, views, and the level's own set below. Commit
# timing runs at the grade's period.
#
# Set of each level, by its file suffix: the RTL's ports against the
# 1.2 function (which reads commit 9552e17 from the history) where the
# RTL is 1.3's; the derivative against the 1.3 RTL and abstract, with
# its buffer bench; the compact outline's abstract against 1.3's and
# its slot fault.
LEVEL_CHECKS         := compare-1-2 compare-1-2-fault
LEVEL_CHECKS_1200    := compare-1-2 compare-1-2-fault
LEVEL_CHECKS_w128    := compare-1-3 compare-1-3-fault lef-compare buffer-w128
LEVEL_CHECKS_compact := compare-1-2 compare-1-2-fault lef-compare check-floorplan-slot-fault

own-checks: final
	$(MAKE) unit-commit unit-commit-fault
	$(MAKE) fold-test equivalence-route
	$(MAKE) scan-shift gate-thru gate-thru-fault GATE_DEF=$(FINAL_DEF) GATE_DIR=$(BUILD)/gate/route GATE_REPORT=
	$(MAKE) check-floorplan-final spare-report hold-report clock-report gating-report gating-report-fault \
	  check-layout check-layout-faults views
	$(MAKE) check-pins check-pins-fault
	$(MAKE) two-instances two-instances-fault mutant-proof mutant-proof-fault
	$(MAKE) $(or $(LEVEL_CHECKS$(GRADE_SUFFIX)),$(error no LEVEL_CHECKS$(GRADE_SUFFIX) for this level))

# From a clean checkout: every stage to the GDS, the own checks and the
# whole sign-off run (SIGNOFF_FLAGS=--release for the release bars)
SIGNOFF_FLAGS ?=

signoff: own-checks
	signoff run signoff/$(GRADE_CONFIG).toml --out $(BUILD)/signoff/$(GRADE_CONFIG) -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) loop-report

# Worst path of each accumulator loop at SS, on sign-off's extraction
loop-report:
	LOOP_DEF=$(FINAL_DEF) LOOP_SDC=$(MODE_SDC_func) LOOP_SPEF=$(BUILD)/signoff/$(GRADE_CONFIG)/parasitics/SS.spef \
	  openroad -no_splash -exit scripts/loop_report.tcl > $(BUILD)/pnr/reports/loops.rpt 2>&1
	grep -E '^loop|slack' $(BUILD)/pnr/reports/loops.rpt

.PHONY: own-checks signoff loop-report
