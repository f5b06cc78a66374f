# ==============================================================
# eco.mk
# Synthesis and proofs of the release 1.2 ECO
# ==============================================================

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_EQ_DIR    := $(ECO_SYNTH_DIR)/eq

.PHONY: eco-synth eco-synth-equivalence eco-equivalence eco-equivalence-fault

# --------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------

# The ECO's files.synth for sign-off's equiv check. The layout keeps
# the 1.1 netlist with the spares wired in; this netlist only serves
# as the reference of the changed function.
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v

$(ECO_SYNTH_DIR)/stamp/synth.sha: $(ECO_SRC)/.patched FORCE
	$(call content_stamp,$@,$(ECO_RTL) tools/synth.tcl tools/tools.mk tools/eco.mk \
	  scripts/link_revision.py $(wildcard constraints/*.sdc))

$(ECO_SYNTH_DIR)/$(DESIGN).v: $(ECO_SYNTH_DIR)/stamp/synth.sha
	@mkdir -p $(ECO_SYNTH_DIR)
	@rm -f $@
	$(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_SDC) $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/link_revision.py --netlist $(ECO_SYNTH_DIR)/$(DESIGN)_boxed.v \
	  --source $(ECO_SRC)/rtl/zbsy_revision.sv -o $@
	@grep -h 'FLOW-040' $(ECO_SYNTH_DIR)/synth.log

# The synthesized netlist, revision box on both sides, against the
# patched RTL
eco-synth-equivalence: $(ECO_EQ_DIR)/pass

$(ECO_EQ_DIR)/pass: $(ECO_SYNTH_DIR)/$(DESIGN).v
	@rm -f $@
	cp $(ECO_SYNTH_DIR)/$(DESIGN)_boxed.v $(ECO_EQ_DIR)/in/$(DESIGN).v
	cd $$(realpath $(ECO_EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; exit $$status
	@touch $@

# --------------------------------------------------------------
# Routed ECO netlist against the patched RTL
# --------------------------------------------------------------

# As the 1.1 routed proof: scan_en held at 0, scan outputs taken off,
# the revision pairs boxed on both sides. The stages of the patched
# synthesis guide it. The checker's exit status is left in the folder's
# file status. Arguments: folder, DEF.
define eco_layout_proof
	@mkdir -p $(1)/in
	printf '%s\n' "read_lef $(KIT_LEF)/asap7_tech_1x_201209.lef" \
	  "foreach vt {L SL R} { read_lef $(KIT_LEF)/asap7sc7p5t_28_\$${vt}_1x_220121a.lef }" \
	  "read_lef $(KIT_LEF)/fakeram_256x64.lef" "read_def $(2)" \
	  "write_verilog $(1)/layout_full.v" \
	  | openroad -no_init -no_splash -exit > $(1)/export.log 2>&1
	@if grep -q 'ERROR' $(1)/export.log; then grep 'ERROR' $(1)/export.log | head -3; exit 1; fi
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	  $(1)/layout_full.v > $(1)/layout_scan.v
	$(PYTHON) scripts/link_revision.py --unlink --netlist $(1)/layout_scan.v -o $(1)/in/layout.v
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --blackbox zbsy_revision \
	  -o $(1)/in/reference.v --findings $(1)/reference_findings.txt \
	  $(ECO_RTL) > $(1)/reference.log 2>&1
	rm -rf $(1)/in/stages
	cp -r $(ECO_EQ_DIR)/in/stages $(1)/in/stages
	sed -e 's|in/$(DESIGN).v|in/layout.v|' -e 's|^control_rule: off|&\nconstants: {scan_en: 0}|' \
	  $(ECO_EQ_DIR)/job.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  echo $$? > status; grep -h 'Verdict' run.log
endef

ECO_EQ_ROUTE := $(ECO_SYNTH_DIR)/eq_route
ECO_EQ_FAULT := $(ECO_SYNTH_DIR)/eq_route_fault

eco-equivalence: $(ECO_EQ_ROUTE)/pass

$(ECO_EQ_ROUTE)/pass: $(ECO_FINAL_DEF) $(ECO_SYNTH_DIR)/$(DESIGN).v scripts/link_revision.py
	@rm -f $@
	$(call eco_layout_proof,$(ECO_EQ_ROUTE),$(ECO_FINAL_DEF))
	test "$$(cat $(ECO_EQ_ROUTE)/status)" = 0
	@touch $@

# The 1.1 routed netlist against the patched RTL must end without a
# proof. The checker names no point when it finds no relation between
# the registers, so eco-gate-commits below shows where the two differ.
eco-equivalence-fault: $(ECO_EQ_ROUTE)/pass $(BUILD)/pnr/final.def
	rm -rf $(ECO_EQ_FAULT)
	$(call eco_layout_proof,$(ECO_EQ_FAULT),$(BUILD)/pnr/final.def)
	@status=$$(cat $(ECO_EQ_FAULT)/status); \
	  if [ "$$status" = 0 ]; then echo "equivalence passed the 1.1 layout against the 1.2 RTL"; exit 1; fi; \
	  echo "1.1 layout against the 1.2 RTL: no proof (exit $$status), as required"

# --------------------------------------------------------------
# Revision value of the patched copy
# --------------------------------------------------------------

ECO_REV_DIR   := $(ECO_DIR)/sim/revision
ECO_REV_COPY  := $(ECO_REV_DIR)/zbsy_revision_bit3.sv
ECO_BENCH_SRC  = $(ECO_RTL) $(SIM_MODELS) $(ECO_SRC)/tb/zbsy_tb.sv

# Passes only when the patched corners case rejects a copy with bit 3
# moved to its TIEHI, which reads 0x1A
eco-revision-fault: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_REV_DIR)
	sed -e 's/bit3_hi (.H (open_tie\[3\]))/bit3_hi (.H (value[3]))/' \
	    -e 's/bit3_lo (.L (value\[3\]))/bit3_lo (.L (open_tie[3]))/' \
	    $(ECO_SRC)/rtl/zbsy_revision.sv > $(ECO_REV_COPY)
	test $$(diff $(ECO_SRC)/rtl/zbsy_revision.sv $(ECO_REV_COPY) | grep -c '^>') -eq 2
	$(POPPY) verilate --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) -Mdir $(ECO_REV_DIR)/obj \
	  $(subst $(ECO_SRC)/rtl/zbsy_revision.sv,$(ECO_REV_COPY),$(ECO_BENCH_SRC)) > $(ECO_REV_DIR)/build.log 2>&1 \
	  || { tail -20 $(ECO_REV_DIR)/build.log; exit 1; }
	@log=$(ECO_REV_DIR)/corners.log; \
	timeout 120 $(ECO_REV_DIR)/obj/V$(BENCH_TOP) +case=corners +cases=$(ECO_SRC)/tests/cases \
	  +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log && grep -q 'read of 7f .*returned 1a, expected 12' $$log; then \
	  grep '^mismatch' $$log; grep '^run corners' $$log; \
	  echo "eco-revision-fault: REVISION 0x1A caught by corners"; \
	else \
	  tail -5 $$log; echo "eco-revision-fault: REVISION 0x1A NOT caught"; exit 1; \
	fi

.PHONY: eco-revision-fault

# --------------------------------------------------------------
# Commits case on the routed netlists
# --------------------------------------------------------------

# The patched commits case on the ECO netlist must pass, and on the 1.1
# netlist it must fail at a STATUS read, where REFUSED differs. This
# names the register that the 1.1 proof above can only leave open.
ECO_GATE_DIR := $(ECO_DIR)/gate/cases

define eco_gate_bench
$(ECO_GATE_DIR)/$(1)/netlist.v: $(2)
	@mkdir -p $(ECO_GATE_DIR)/$(1)
	printf '%s\n' "read_lef $(GATE_LEF)/asap7_tech_1x_201209.lef" \
	  "foreach vt {L SL R} { read_lef $(GATE_LEF)/asap7sc7p5t_28_\$$$${vt}_1x_220121a.lef }" \
	  "read_lef $(GATE_LEF)/fakeram_256x64.lef" "read_def $(2)" "write_verilog $$@" \
	  | openroad -no_init -no_splash -exit > $(ECO_GATE_DIR)/$(1)/export.log 2>&1 \
	  || { tail -5 $(ECO_GATE_DIR)/$(1)/export.log; exit 1; }

$(ECO_GATE_DIR)/$(1)/obj/V$(BENCH_TOP): $(ECO_GATE_DIR)/$(1)/netlist.v $(ECO_SRC)/.patched $(GATE_MODELS) $(GATE_TOOLS)
	$(PYTHON) tests/scan/gate_files.py --netlist $(ECO_GATE_DIR)/$(1)/netlist.v --out $(ECO_GATE_DIR)/$(1) \
	  --kit $(GATE_KIT) --lib $(GATE_LIB) $(addprefix --model ,$(GATE_MODELS)) --bench $(ECO_SRC)/tb/zbsy_tb.sv
	$(GATE_VERILATE) --top-module $(BENCH_TOP) -Mdir $(ECO_GATE_DIR)/$(1)/obj -f $(ECO_GATE_DIR)/$(1)/files.f \
	  > $(ECO_GATE_DIR)/$(1)/build.log 2>&1 || { tail -20 $(ECO_GATE_DIR)/$(1)/build.log; exit 1; }
endef

$(eval $(call eco_gate_bench,release_1_2,$(ECO_FINAL_DEF)))
$(eval $(call eco_gate_bench,release_1_1,$(BUILD)/pnr/final.def))

eco-gate-commits: $(ECO_GATE_DIR)/release_1_2/obj/V$(BENCH_TOP) $(ECO_GATE_DIR)/release_1_1/obj/V$(BENCH_TOP)
	@for release in release_1_2 release_1_1; do \
	  log=$(ECO_GATE_DIR)/$$release/commits.log; \
	  timeout 600 $(ECO_GATE_DIR)/$$release/obj/V$(BENCH_TOP) +case=commits +cases=$(ECO_SRC)/tests/cases \
	    +period_ns=$(PERIOD_NS) $(GATE_RUN_ARGS) > $$log 2>&1; \
	  echo "$$release netlist: $$(grep -v '^- ' $$log | grep -m1 'BENCH')"; \
	  grep -m2 '^mismatch' $$log || true; \
	done
	@test "$$(grep -v '^- ' $(ECO_GATE_DIR)/release_1_2/commits.log | tail -1)" = "BENCH PASS"
	@grep -q '^BENCH FAIL' $(ECO_GATE_DIR)/release_1_1/commits.log \
	  && grep -q '^mismatch.* read of 01 ' $(ECO_GATE_DIR)/release_1_1/commits.log \
	  || { echo "the 1.1 netlist did not fail the commits case at a STATUS read"; exit 1; }

.PHONY: eco-gate-commits

# --------------------------------------------------------------
# REFUSED term of the patched copy
# --------------------------------------------------------------

ECO_REFUSED_DIR  := $(ECO_DIR)/sim/refused
ECO_REFUSED_COPY := $(ECO_REFUSED_DIR)/zbsy_ring.sv

# Passes only when the patched commits case rejects a copy of the ring
# node with the 1.1 rule back, in which a commit written while PENDING
# is 1 leaves REFUSED alone and STATUS reads 01, not 03
eco-refused-fault: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_REFUSED_DIR)
	sed -e 's/end else if (commit_write) begin/end else if (commit_write \& ~pending_q) begin/' \
	    -e 's/refused_q <= pending_q | ~set_valid;/refused_q <= ~set_valid;/' \
	    $(ECO_SRC)/rtl/zbsy_ring.sv > $(ECO_REFUSED_COPY)
	test $$(diff $(ECO_SRC)/rtl/zbsy_ring.sv $(ECO_REFUSED_COPY) | grep -c '^>') -eq 2
	$(POPPY) verilate --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) -Mdir $(ECO_REFUSED_DIR)/obj \
	  $(subst $(ECO_SRC)/rtl/zbsy_ring.sv,$(ECO_REFUSED_COPY),$(ECO_BENCH_SRC)) > $(ECO_REFUSED_DIR)/build.log 2>&1 \
	  || { tail -20 $(ECO_REFUSED_DIR)/build.log; exit 1; }
	@log=$(ECO_REFUSED_DIR)/commits.log; \
	timeout 120 $(ECO_REFUSED_DIR)/obj/V$(BENCH_TOP) +case=commits +cases=$(ECO_SRC)/tests/cases \
	  +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log && grep -q 'read of 01 .*returned 01, expected 03' $$log; then \
	  grep '^mismatch' $$log; grep '^run commits' $$log; \
	  echo "eco-refused-fault: release 1.1 REFUSED rule caught by commits"; \
	else \
	  tail -5 $$log; echo "eco-refused-fault: release 1.1 REFUSED rule NOT caught"; exit 1; \
	fi

.PHONY: eco-refused-fault
