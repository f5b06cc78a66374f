# ==============================================================
# equiv_1_2.mk
# Equivalence of the current RTL with release 1.2
# ==============================================================

EQ12_COMMIT := 9552e17
EQ12_DIR    := $(BUILD)/equiv_1_2
EQ12_GOLDEN := $(EQ12_DIR)/golden
EQ12_BUDGET ?= 1200

EQ12_LOGIC_LIBS := $(filter-out $(lastword $(SYNTH_LIBS)),$(SYNTH_LIBS))
EQ12_SRAM_LIB   := $(lastword $(SYNTH_LIBS))

eq12_empty :=
eq12_space := $(eq12_empty) $(eq12_empty)
eq12_comma := ,

.PHONY: equivalence-1-2 equivalence-1-2-fault equivalence-1-2-full

# --------------------------------------------------------------
# Release 1.2 sources
# --------------------------------------------------------------

# The 1.2 function with REVISION 0x13, taken from its commit
$(EQ12_GOLDEN)/files.txt:
	@git cat-file -e $(EQ12_COMMIT)^{commit} 2>/dev/null \
	  || { echo "commit $(EQ12_COMMIT) with the 1.2 sources is missing"; exit 1; }
	rm -rf $(EQ12_GOLDEN)
	mkdir -p $(EQ12_GOLDEN)
	git archive $(EQ12_COMMIT) rtl | tar -x -C $(EQ12_GOLDEN)
	git show $(EQ12_COMMIT):design.json \
	  | $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' > $@.new
	mv $@.new $@

# References of 1.2: the whole design, and the design without the
# correlator. Arguments: folder, boxes.
define eq12_reference
$(1)/reference.v: $(EQ12_GOLDEN)/files.txt
	@mkdir -p $(1)
	cd $(EQ12_GOLDEN) && $(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $(addprefix --blackbox ,$(2)) -o $$(abspath $$@) --findings $$(abspath $(1))/findings.txt \
	  $$$$(cat files.txt) > $$(abspath $(1))/reference.log 2>&1 \
	  || { tail -5 $$(abspath $(1))/reference.log; exit 1; }
endef

$(eval $(call eq12_reference,$(EQ12_DIR)/reference_full,zbsy_revision))
$(eval $(call eq12_reference,$(EQ12_DIR)/reference_cut,zbsy_revision zbsy_correlator))

# --------------------------------------------------------------
# Job file
# --------------------------------------------------------------

# Both resets are held for four ticks, after which every port is
# compared in every cycle. Arguments: job file.
define eq12_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/$(DESIGN).v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: ['$(subst $(eq12_space),'$(eq12_comma) ',$(strip $(SYNTH_LIBS)))']" \
	  "mode: reset" \
	  "reset: {rst_n: 0, ring_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "clock_gates: as_enables" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: $(EQ12_BUDGET)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(1)
endef

# The checker refuses paths through links, so it runs in the real
# folder. Only exit 0 is a proof.
define eq12_run
	cd $$(realpath $(1)) && /usr/bin/time -f 'wall %e s' -o time.txt \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; cat time.txt; exit $$status
endef

# --------------------------------------------------------------
# Proof without the correlator
# --------------------------------------------------------------

# The candidate is synthesized as tools/synth.tcl does, with the
# correlator as a black box. Its box takes the port list of 1.2, so the
# two new word tags are left open at the instance and their logic goes
# unread. Arguments: folder, RTL folder.
define eq12_cut_candidate
$(1)/in/$(DESIGN).v: $(addprefix $(2)/,$(notdir $(RTL_FILES))) $(EQ12_GOLDEN)/files.txt
	rm -rf $(1)/src $(1)/in/stages
	mkdir -p $(1)/src $(1)/in
	cp $(addprefix $(2)/,$(notdir $(RTL_FILES))) $(1)/src/
	cp $(EQ12_GOLDEN)/rtl/zbsy_correlator.sv $(1)/src/
	sed -i '/zbsy_correlator u_correlator/,/);/{/^ *\.word_\(need\|shift\) /d}' $(1)/src/zbsy_front.sv
	cd $(1)/src && $(GATESYN) -e \
	  "read_liberty $(EQ12_LOGIC_LIBS)" "read_liberty $(PORT_LIB)" "read_liberty $(EQ12_SRAM_LIB)" \
	  "set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}" \
	  "set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port" \
	  "set_thread_count 4" \
	  "read_rtl -top $(DESIGN) -blackbox zbsy_revision -blackbox zbsy_correlator $(notdir $(RTL_FILES))" \
	  "set_reset_inputs {rst_n ring_rst_n}" \
	  "set_register_policy keep" "set_keep_registers" "set_design_rules -same_polarity" \
	  "set_dont_touch [get_cells *.u_icg]" \
	  "read_sdc -read_dir /opt/signoff $(abspath $(SYNTH_SDC))" \
	  "synthesize -stages $$(abspath $(1))/in/stages" \
	  "write_netlist $$(abspath $$@)" > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; rm -f $$@; exit 1; }
	@grep -h 'FLOW-040' $(1)/synth.log
endef

EQ12_CUT_DIR   := $(EQ12_DIR)/cut
EQ12_FAULT_DIR := $(EQ12_DIR)/cut_fault

$(eval $(call eq12_cut_candidate,$(EQ12_CUT_DIR),rtl))
$(eval $(call eq12_cut_candidate,$(EQ12_FAULT_DIR),$(EQ12_FAULT_DIR)/rtl))

$(EQ12_CUT_DIR)/pass: $(EQ12_CUT_DIR)/in/$(DESIGN).v $(EQ12_DIR)/reference_cut/reference.v
	@rm -f $@
	cp $(EQ12_DIR)/reference_cut/reference.v $(EQ12_DIR)/reference_cut/reference.v.boxes $(EQ12_CUT_DIR)/in/
	$(call eq12_job,$(EQ12_CUT_DIR)/job.yaml)
	$(call eq12_run,$(EQ12_CUT_DIR))
	@touch $@

equivalence-1-2: $(EQ12_CUT_DIR)/pass

# The same proof on a copy whose commit gate of the configuration unit
# has lost recip_done, so the reciprocal is never written back. It
# passes only when the checker gives no proof.
$(EQ12_FAULT_DIR)/rtl/%.sv: rtl/%.sv
	@mkdir -p $(dir $@)
	cp $< $@

$(EQ12_FAULT_DIR)/rtl/zbsy_config.sv: rtl/zbsy_config.sv
	@mkdir -p $(dir $@)
	sed 's/^\( *assign commit_enable = cfg_start | busy_q\) | recip_done;/\1;/' $< > $@
	! cmp -s $< $@

equivalence-1-2-fault: $(EQ12_FAULT_DIR)/in/$(DESIGN).v $(EQ12_DIR)/reference_cut/reference.v
	cp $(EQ12_DIR)/reference_cut/reference.v $(EQ12_DIR)/reference_cut/reference.v.boxes $(EQ12_FAULT_DIR)/in/
	$(call eq12_job,$(EQ12_FAULT_DIR)/job.yaml)
	cd $$(realpath $(EQ12_FAULT_DIR)) && /usr/bin/time -f 'wall %e s' -o time.txt \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; cat time.txt; \
	  if [ $$status -eq 0 ]; then echo "equivalence passed a commit gate without recip_done"; exit 1; fi

# --------------------------------------------------------------
# Whole design
# --------------------------------------------------------------

# The synthesized netlist against all of 1.2, the correlator included.
# Its stage registers keep stale words, so the registers cannot pair.
EQ12_FULL_DIR := $(EQ12_DIR)/full

$(EQ12_FULL_DIR)/pass: $(SYNTH_DIR)/$(DESIGN).v $(EQ12_DIR)/reference_full/reference.v
	@rm -f $@
	rm -rf $(EQ12_FULL_DIR)/in
	mkdir -p $(EQ12_FULL_DIR)/in
	cp $(EQ12_DIR)/reference_full/reference.v $(EQ12_DIR)/reference_full/reference.v.boxes $(EQ12_FULL_DIR)/in/
	cp $(SYNTH_DIR)/$(DESIGN)_boxed.v $(EQ12_FULL_DIR)/in/$(DESIGN).v
	cp -r $(EQ_DIR)/in/stages $(EQ12_FULL_DIR)/in/stages
	$(call eq12_job,$(EQ12_FULL_DIR)/job.yaml)
	$(call eq12_run,$(EQ12_FULL_DIR))
	@touch $@

equivalence-1-2-full: $(EQ12_FULL_DIR)/pass
