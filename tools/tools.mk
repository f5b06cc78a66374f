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
SYNTH_INPUTS   := $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)
EQ_DIR         := $(SYNTH_DIR)/eq
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: synth eqcheck early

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

eqcheck: $(EQ_DIR)/pass

# eqcheck refuses paths through links, so it runs in the real folder.
# Only exit 0 is a proof: 2 (no answer) fails as well.
$(EQ_DIR)/pass: $(SYNTH_DIR)/$(DESIGN).v
	@rm -f $@
	cp $< $(EQ_DIR)/in/$(DESIGN).v
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; exit $$status
	@touch $@

# --------------------------------------------------------------
# Early sign-off
# --------------------------------------------------------------

# Constraints of every mode on the synthesized netlist
early: $(SYNTH_DIR)/$(DESIGN).v
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(SYNTH_DIR)/early -j 4
