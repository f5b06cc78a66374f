# ==============================================================
# mutant.mk
# Equivalence proof of the surviving CORDIC mutant
# ==============================================================

MUTANT_DIR      ?= $(BUILD)/mutant
MUTANT_CPUS     ?= 0-3
MUTANT_GEN      := scripts/cordic_mask_mutant.py
CORDIC_RTL      := rtl/zbsy_cordic_atan.sv
CORDIC_TOP      := zbsy_cordic_atan
CORDIC_LIBS     := $(filter-out $(MACRO_LIB),$(SYNTH_LIBS))
MUTANT_COMMA    := ,
CORDIC_LIB_LIST := $(subst ' ','$(MUTANT_COMMA) ',$(patsubst %,'%',$(CORDIC_LIBS)))

# The survivor of the sign-off mutant check, x[13] in the mask of the
# x rounding, and a fault copy with bit 0 stuck in the mask of the y
# rounding. No bit of the x mask can serve as the fault, because x is
# never negative in the iteration state and the bits below the round
# bit then go unread.
MUTANT_PROOF    := x_13
MUTANT_FAULT    := y_0

.PHONY: mutant-proof mutant-proof-fault

mutant-proof: $(MUTANT_DIR)/$(MUTANT_PROOF)/pass
mutant-proof-fault: $(MUTANT_DIR)/$(MUTANT_FAULT)/fails

# --------------------------------------------------------------
# Reference of the original module
# --------------------------------------------------------------

$(MUTANT_DIR)/reference.v: $(CORDIC_RTL) tools/mutant.mk
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(CORDIC_TOP) $(addprefix --lib ,$(CORDIC_LIBS)) -o $@ \
	  --findings $(MUTANT_DIR)/reference_findings.txt $(CORDIC_RTL) > $(MUTANT_DIR)/reference.log 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/reference.log; exit 1; }

# --------------------------------------------------------------
# Mutated copy and its netlist
# --------------------------------------------------------------

# The folder name gives the signal and the mask bit, as x_13
$(MUTANT_DIR)/%/in/mutant.v: $(CORDIC_RTL) $(MUTANT_GEN) tools/mutant.mk
	@mkdir -p $(@D)
	$(PYTHON) $(MUTANT_GEN) --signal $(word 1,$(subst _, ,$*)) --bit $(word 2,$(subst _, ,$*)) \
	  -o $(MUTANT_DIR)/$*/$(CORDIC_TOP).sv
	rm -rf $(@D)/stages
	$(GATESYN) --top $(CORDIC_TOP) $(addprefix --lib ,$(CORDIC_LIBS)) --period 941 \
	  --same-polarity --registers keep --threads 4 \
	  --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'DFFHQx4*' \
	  --dont-use 'DFFLQ*' --dont-use 'DFFASRHQN*' --dont-use 'DHL*' --dont-use 'DLL*' \
	  --dont-use 'SDF*' --stages $(@D)/stages -o $@ \
	  $(MUTANT_DIR)/$*/$(CORDIC_TOP).sv > $(MUTANT_DIR)/$*/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(MUTANT_DIR)/$*/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(MUTANT_DIR)/$*/synth.log

# --------------------------------------------------------------
# Equivalence job
# --------------------------------------------------------------

# Both designs start from one tick of rst. Without the reset the
# candidate may start in the iteration state with the iteration at 15,
# where the stuck bit is read, and the check ends without an answer.
$(MUTANT_DIR)/%/job.yaml: tools/mutant.mk
	@mkdir -p $(@D)
	printf '%s\n' "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/mutant.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(CORDIC_TOP)'" \
	  "verilog_design2_top: '$(CORDIC_TOP)'" \
	  "liberty_files: [$(CORDIC_LIB_LIST)]" \
	  "mode: reset" \
	  "reset: {rst: 1}" \
	  "reset_cycles: 1" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: 900" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $@

# eqcheck refuses paths through links, so it runs in the real folder
# with its inputs one folder below. It starts about nine threads
# whatever the job asks, so it is held to the CPUs of MUTANT_CPUS.
# $(1) is the folder, $(2) the exit status that passes.
define mutant_check
	@rm -f $(MUTANT_DIR)/$(1)/status
	cp $(MUTANT_DIR)/reference.v $(MUTANT_DIR)/reference.v.boxes $(MUTANT_DIR)/$(1)/in/
	cd $$(realpath $(MUTANT_DIR)/$(1)) && taskset -c $(MUTANT_CPUS) $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  echo $$? > status
	@grep -h 'Verdict' $(MUTANT_DIR)/$(1)/run.log || true
	@test "$$(cat $(MUTANT_DIR)/$(1)/status)" = $(2) \
	  || { echo "$(1): eqcheck exit $$(cat $(MUTANT_DIR)/$(1)/status), $(2) expected"; exit 1; }
endef

# --------------------------------------------------------------
# Proof and fault copy
# --------------------------------------------------------------

# Only exit 0 is a proof
$(MUTANT_DIR)/$(MUTANT_PROOF)/pass: $(MUTANT_DIR)/$(MUTANT_PROOF)/in/mutant.v \
                                    $(MUTANT_DIR)/$(MUTANT_PROOF)/job.yaml $(MUTANT_DIR)/reference.v
	@rm -f $@
	$(call mutant_check,$(MUTANT_PROOF),0)
	@touch $@

# Only exit 1, a difference found, passes here; 2 (no answer) fails
$(MUTANT_DIR)/$(MUTANT_FAULT)/fails: $(MUTANT_DIR)/$(MUTANT_FAULT)/in/mutant.v \
                                     $(MUTANT_DIR)/$(MUTANT_FAULT)/job.yaml $(MUTANT_DIR)/reference.v
	@rm -f $@
	$(call mutant_check,$(MUTANT_FAULT),1)
	@echo "$(MUTANT_FAULT): difference found, as it must be"
	@touch $@
