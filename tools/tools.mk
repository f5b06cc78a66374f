# ==============================================================
# tools.mk
# Synthesis, equivalence and early sign-off rules
# ==============================================================

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
export FLOW_HOME ?= /opt/orfs/flow

SYNTH_DIR      ?= $(BUILD)/synth
# Layout proofs and early runs go to the level's own folder, since a
# level may reuse another's synthesis
PROOF_DIR      ?= $(SYNTH_DIR)
SYNTH_SDC      := $(MODE_SDC_func)
SYNTH_INPUTS   := $(RTL_FILES) tools/synth.tcl tools/tools.mk scripts/link_revision.py \
                  $(wildcard constraints/*.sdc)
EQ_DIR         := $(SYNTH_DIR)/eq
EQ_PLACE_DIR   := $(PROOF_DIR)/eq_place
PLACED_DEF     ?= $(BUILD)/place/2_place.def
SIGNOFF_CONFIG := signoff/$(GRADE_CONFIG).toml

# Slow corner, LVT first; the SRAM of the build comes last
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(addprefix $(LIB_DIR)/asap7sc7p5t_, \
                INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
                AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
                SEQ_LVT_SS_nldm_220123.lib \
                INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz \
                AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz) \
              $(MACRO_LIB)
PORT_LIB   := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# The layout's threshold recovery places RVT logic, which synthesis
# never uses
LAYOUT_RVT_LIBS := $(addprefix $(LIB_DIR)/asap7sc7p5t_, \
                     INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz \
                     AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz)
export SYNTH_LIBS PORT_LIB

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: synth equivalence equivalence-place equivalence-route early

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
	$(PYTHON) scripts/link_revision.py --netlist $(SYNTH_DIR)/$(DESIGN)_boxed.v \
	  --source rtl/zbsy_revision.sv -o $@
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# --------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------

equivalence: $(EQ_DIR)/pass

# eqcheck refuses paths through links, so it runs in the real folder.
# Only exit 0 is a proof: 2 (no answer) fails as well. The netlist here
# still holds the revision box, as the reference does; the layout proofs
# below take the linked tie cells.
$(EQ_DIR)/pass: $(SYNTH_DIR)/$(DESIGN).v
	@rm -f $@
	cp $(SYNTH_DIR)/$(DESIGN)_boxed.v $(EQ_DIR)/in/$(DESIGN).v
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; exit $$status
	@touch $@

# A layout's netlist with scan: scan_en held at 0 and the scan outputs
# taken off both sides. The layout must come from the current netlist,
# whose stages guide the proof. The revision tie pairs go back into
# their black box, as in synthesis; the floorplan check reads their
# value. Arguments: folder, DEF.
#
# The floorplan log must name the grade's own netlist. Placed from the
# other grade's netlist, the 1,200 MHz layout took eqcheck 767 s to
# prove, against 44 s placed from its own.
define layout_equivalence
$(1)/pass: $(2) $(SYNTH_DIR)/$(DESIGN).v scripts/link_revision.py scripts/fold_clones.py
	@rm -f $$@
	@mkdir -p $(1)/in
	@grep -qF 'read $(SYNTH_DIR)/$(DESIGN).v generated-by' $$(PLACE_DIR)/1_floorplan.log \
	  || { echo "$(2): its floorplan did not read $(SYNTH_DIR)/$(DESIGN).v, whose stages guide the proof"; \
	       grep -h '^read .*generated-by: gatesyn' $$(PLACE_DIR)/1_floorplan.log; exit 1; }
	printf '%s\n' "read_lef $(KIT_LEF)/asap7_tech_1x_201209.lef" \
	  "foreach vt {L SL R} { read_lef $(KIT_LEF)/asap7sc7p5t_28_\$$$${vt}_1x_220121a.lef }" \
	  "read_lef $(MACRO_LEF)" "read_def $(2)" \
	  "write_verilog $(1)/layout_full.v" \
	  | openroad -no_init -no_splash -exit > $(1)/export.log 2>&1
	@if grep -q 'ERROR' $(1)/export.log; then grep 'ERROR' $(1)/export.log | head -3; exit 1; fi
	sed -e '/^    scan_out,$$$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	  $(1)/layout_full.v > $(1)/layout_scan.v
	$(PYTHON) scripts/fold_clones.py --netlist $(1)/layout_scan.v -o $(1)/layout_fold.v
	$(PYTHON) scripts/link_revision.py --unlink --netlist $(1)/layout_fold.v -o $(1)/in/layout.v
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --blackbox zbsy_revision \
	  -o $(1)/in/reference.v --findings $(1)/reference_findings.txt \
	  $(RTL_FILES) > $(1)/reference.log 2>&1
	rm -rf $(1)/in/stages
	cp -r $(EQ_DIR)/in/stages $(1)/in/stages
	sed -e 's|in/$(DESIGN).v|in/layout.v|' -e 's|^control_rule: off|&\nconstants: {scan_en: 0}|' \
	  -e "s|^liberty_files: \[|&$(foreach lib,$(LAYOUT_RVT_LIBS),'$(lib)', )|" \
	  $(EQ_DIR)/job.yaml > $(1)/job.yaml
	cd $$$$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; grep -h 'Verdict' run.log; exit $$$$status
	@touch $$@
endef

EQ_ROUTE_DIR := $(PROOF_DIR)/eq_route
ROUTED_DEF   ?= $(BUILD)/pnr/final.def

$(eval $(call layout_equivalence,$(EQ_PLACE_DIR),$(PLACED_DEF)))
$(eval $(call layout_equivalence,$(EQ_ROUTE_DIR),$(ROUTED_DEF)))

# Placed netlist, and the final routed netlist with its tree, hold
# buffers and fill
equivalence-place: $(EQ_PLACE_DIR)/pass
equivalence-route: $(EQ_ROUTE_DIR)/pass

# --------------------------------------------------------------
# Early sign-off
# --------------------------------------------------------------

# Constraints of every mode on the synthesized netlist
early: $(SYNTH_DIR)/$(DESIGN).v
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(PROOF_DIR)/early -j 4

# Constraints of every mode and the taps on the placed layout
early-place: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/place/early -j 4

# Function checks: lock (with the testbench), design and bench
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/function -j 4

.PHONY: early-place signoff-function

# The routed proof on a copy of the netlist with one NAND2 turned into
# an AND2 must end without a proof
EQ_ROUTE_FAULT_DIR := $(PROOF_DIR)/eq_route_fault

equivalence-route-fault: $(EQ_ROUTE_DIR)/pass
	rm -rf $(EQ_ROUTE_FAULT_DIR)
	mkdir -p $(EQ_ROUTE_FAULT_DIR)
	cp -r $(EQ_ROUTE_DIR)/in $(EQ_ROUTE_DIR)/job.yaml $(EQ_ROUTE_FAULT_DIR)/
	sed -i '0,/^ NAND2x1_ASAP7_75t_L /s//  AND2x2_ASAP7_75t_L /' $(EQ_ROUTE_FAULT_DIR)/in/layout.v
	! cmp -s $(EQ_ROUTE_DIR)/in/layout.v $(EQ_ROUTE_FAULT_DIR)/in/layout.v
	cd $$(realpath $(EQ_ROUTE_FAULT_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; \
	  if [ $$status -eq 0 ]; then echo "equivalence passed a netlist with a changed gate"; exit 1; fi

.PHONY: equivalence-route-fault
