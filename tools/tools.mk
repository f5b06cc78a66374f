# ==============================================================
# tools.mk
# Synthesis, equivalence and early sign-off rules
# ==============================================================

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
export FLOW_HOME ?= /opt/orfs/flow

SYNTH_DIR      ?= $(BUILD)/synth
SYNTH_SDC      := constraints/$(DESIGN)_func.sdc
SYNTH_INPUTS   := $(RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc)
EQ_DIR         := $(SYNTH_DIR)/eq
EQ_PLACE_DIR   := $(SYNTH_DIR)/eq_place
PLACED_DEF     ?= $(BUILD)/place/2_place.def
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Slow corner, LVT first; the SRAM comes last
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(addprefix $(LIB_DIR)/asap7sc7p5t_, \
                INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
                AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
                SEQ_LVT_SS_nldm_220123.lib \
                INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz \
                AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz) \
              $(LIB_DIR)/fakeram_256x64.lib
PORT_LIB   := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export SYNTH_LIBS PORT_LIB

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: synth equivalence equivalence-place early

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/stamp/synth.sha: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS))

# The netlist, reference, stages and job are written in one run
$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/stamp/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# --------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------

equivalence: $(EQ_DIR)/pass

# eqcheck refuses paths through links, so it runs in the real folder.
# Only exit 0 is a proof: 2 (no answer) fails as well.
$(EQ_DIR)/pass: $(SYNTH_DIR)/$(DESIGN).v
	@rm -f $@
	cp $< $(EQ_DIR)/in/$(DESIGN).v
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; exit $$status
	@touch $@

# Placed netlist with scan: scan_en held at 0 and the scan outputs
# taken off both sides. The layout must come from the current netlist,
# whose stages guide the proof.
$(EQ_PLACE_DIR)/pass: $(PLACED_DEF) $(SYNTH_DIR)/$(DESIGN).v
	@rm -f $@
	@mkdir -p $(EQ_PLACE_DIR)/in
	printf '%s\n' "read_lef $(KIT_LEF)/asap7_tech_1x_201209.lef" \
	  "foreach vt {L SL R} { read_lef $(KIT_LEF)/asap7sc7p5t_28_\$${vt}_1x_220121a.lef }" \
	  "read_lef $(KIT_LEF)/fakeram_256x64.lef" "read_def $(PLACED_DEF)" \
	  "write_verilog $(EQ_PLACE_DIR)/placed_full.v" \
	  | openroad -no_init -no_splash -exit > $(EQ_PLACE_DIR)/export.log 2>&1
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	  $(EQ_PLACE_DIR)/placed_full.v > $(EQ_PLACE_DIR)/in/placed.v
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  -o $(EQ_PLACE_DIR)/in/reference.v --findings $(EQ_PLACE_DIR)/reference_findings.txt \
	  $(RTL_FILES) > $(EQ_PLACE_DIR)/reference.log 2>&1
	rm -rf $(EQ_PLACE_DIR)/in/stages
	cp -r $(EQ_DIR)/in/stages $(EQ_PLACE_DIR)/in/stages
	sed -e 's|in/$(DESIGN).v|in/placed.v|' -e 's|^control_rule: off|&\nconstants: {scan_en: 0}|' \
	  $(EQ_DIR)/job.yaml > $(EQ_PLACE_DIR)/job.yaml
	cd $$(realpath $(EQ_PLACE_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; exit $$status
	@touch $@

equivalence-place: $(EQ_PLACE_DIR)/pass

# --------------------------------------------------------------
# Early sign-off
# --------------------------------------------------------------

# Constraints of every mode on the synthesized netlist
early: $(SYNTH_DIR)/$(DESIGN).v
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(SYNTH_DIR)/early -j 4

# Constraints of every mode and the taps on the placed layout
early-place: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/place/early -j 4

# Function checks: lock, design, bench, coverage and mutants
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j 4

.PHONY: early-place signoff-function
