# ==============================================================
# sim.mk
# Simulator rules for the bench and the four-state check
# ==============================================================

POPPY      ?= poppy
SIM_DIR    := $(BUILD)/sim
BENCH_TOP  := zbsy_tb
BENCH_RUNS := $(shell $(DESIGN_FILES) runs)
BENCH_SRC  := $(RTL_FILES) $(SIM_MODELS) $(shell $(DESIGN_FILES) bench)

.PHONY: bench xcheck

# --------------------------------------------------------------
# Case bench
# --------------------------------------------------------------

$(SIM_DIR)/stamp/bench.sha: FORCE
	$(call content_stamp,$@,$(BENCH_SRC))

$(SIM_DIR)/obj/V$(BENCH_TOP): $(SIM_DIR)/stamp/bench.sha
	@mkdir -p $(SIM_DIR)
	$(POPPY) verilate --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) \
	  -Mdir $(SIM_DIR)/obj $(BENCH_SRC) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/build.log; exit 1; }

# Each run passes only when its last line is BENCH PASS
bench: $(SIM_DIR)/obj/V$(BENCH_TOP)
	@fails=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/run_$${run//[=,+]/_}.log; \
	  timeout 120 $< $${run//,/ } +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "PASS $$run"; else echo "FAIL $$run"; tail -5 $$log; fails=$$((fails+1)); fi; \
	  grep -h '^FIGURE' $$log || true; \
	done; \
	echo "bench: $$fails failed"; test $$fails -eq 0

# --------------------------------------------------------------
# Four-state reset check
# --------------------------------------------------------------

xcheck: $(RTL_FILES) $(SIM_MODELS) tb/zbsy_x_tb.sv
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $^ > $(SIM_DIR)/xcheck.f
	$(POPPY) sim -f $(SIM_DIR)/xcheck.f --top zbsy_x_tb +period_ns=$(PERIOD_NS) > $(SIM_DIR)/xcheck.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(SIM_DIR)/xcheck.log); tail -2 $(SIM_DIR)/xcheck.log; \
	  test $$status -eq 0 && test "$$last" = "BENCH PASS"

# --------------------------------------------------------------
# Commit timing bench
# --------------------------------------------------------------

COMMIT_DIR := $(BUILD)/unit/commit
COMMIT_TB  := tests/unit/commit/tb_commit.sv
COMMIT_RTL := $(addprefix rtl/,zbsy_pkg.sv zbsy_sync2.sv zbsy_reset_sync.sv zbsy_revision.sv \
                zbsy_ring.sv zbsy_recip.sv zbsy_ingest.sv zbsy_clock_gate.sv) \
              sim/TIEHIx1_ASAP7_75t_L.sv sim/TIELOx1_ASAP7_75t_L.sv sim/ICGx1_ASAP7_75t_L.sv
COMMIT_SIM := $(POPPY) sim --timescale 1ns/1fs --top tb_commit

# The reload bounds of the grade, as the model computes them
COMMIT_BOUNDS = $(shell $(PYTHON) model/zbsy_model.py --grade $(GRADE) --reload-plusargs)

.PHONY: unit-commit unit-commit-fault

unit-commit:
	@mkdir -p $(COMMIT_DIR)
	printf '%s\n' $(COMMIT_RTL) rtl/zbsy_config.sv $(COMMIT_TB) > $(COMMIT_DIR)/good.f
	$(COMMIT_SIM) -f $(COMMIT_DIR)/good.f +period_ns=$(PERIOD_NS) $(COMMIT_BOUNDS) > $(COMMIT_DIR)/good.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(COMMIT_DIR)/good.log); \
	  grep -E '^(clk period|check|d |commit bench)' $(COMMIT_DIR)/good.log; echo "$$last"; \
	  test $$status -eq 0 && test "$$last" = "BENCH PASS"

# Passes only when the bench rejects the copy with RD loaded late
unit-commit-fault:
	@mkdir -p $(COMMIT_DIR)
	$(PYTHON) tests/unit/commit/split_load.py rtl/zbsy_config.sv $(COMMIT_DIR)/zbsy_config_split.sv
	printf '%s\n' $(COMMIT_RTL) $(COMMIT_DIR)/zbsy_config_split.sv $(COMMIT_TB) > $(COMMIT_DIR)/fault.f
	$(COMMIT_SIM) -f $(COMMIT_DIR)/fault.f +period_ns=$(PERIOD_NS) $(COMMIT_BOUNDS) > $(COMMIT_DIR)/fault.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'latched pair L' $(COMMIT_DIR)/fault.log; then \
	    grep -m 3 'latched pair L' $(COMMIT_DIR)/fault.log; \
	    grep -E '^(check|commit bench)' $(COMMIT_DIR)/fault.log; \
	    echo "unit-commit-fault: split load caught"; \
	  else \
	    tail -5 $(COMMIT_DIR)/fault.log; \
	    echo "unit-commit-fault: split load NOT caught (exit $$status)"; exit 1; \
	  fi

# --------------------------------------------------------------
# Counter saturation
# --------------------------------------------------------------

SAT_DIR   := $(SIM_DIR)/saturation
SAT_CASES := saturate_drop saturate_miss saturate_det
SAT_FRONT := $(SAT_DIR)/zbsy_front_wrap.sv

.PHONY: saturation saturation-fault

# The two longer cases stand outside design.json, as sign-off's extra bench
saturation: $(SIM_DIR)/obj/V$(BENCH_TOP)
	@mkdir -p $(SAT_DIR)
	@fails=0; \
	for name in $(SAT_CASES); do \
	  log=$(SAT_DIR)/$$name.log; \
	  timeout 300 $< +case=$$name +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "PASS $$name"; else echo "FAIL $$name"; tail -5 $$log; fails=$$((fails+1)); fi; \
	done; \
	test $$fails -eq 0

# Passes only when every saturation case rejects a copy of the front
# end whose counters wrap
saturation-fault:
	@mkdir -p $(SAT_DIR)
	sed 's/return sum\[16\] ? 16.hFFFF : sum\[15:0\];/return sum[15:0];/' rtl/zbsy_front.sv > $(SAT_FRONT)
	! cmp -s rtl/zbsy_front.sv $(SAT_FRONT)
	$(POPPY) verilate --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) \
	  -Mdir $(SAT_DIR)/wrap $(subst rtl/zbsy_front.sv,$(SAT_FRONT),$(BENCH_SRC)) > $(SAT_DIR)/wrap.log 2>&1 \
	  || { tail -20 $(SAT_DIR)/wrap.log; exit 1; }
	@caught=0; \
	for name in $(SAT_CASES); do \
	  log=$(SAT_DIR)/wrap_$$name.log; \
	  timeout 300 $(SAT_DIR)/wrap/V$(BENCH_TOP) +case=$$name +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log && grep -Eq 'read of 2[024] .*expected ff' $$log; then \
	    caught=$$((caught+1)); echo "caught $$name"; grep -m 2 '^mismatch' $$log; \
	  else \
	    echo "NOT caught $$name"; tail -5 $$log; \
	  fi; \
	done; \
	echo "saturation-fault: $$caught of 3 cases reject the wrapping counters"; \
	test $$caught -eq 3

# --------------------------------------------------------------
# Revision ties
# --------------------------------------------------------------

REV_DIR  := $(SIM_DIR)/revision
REV_COPY := $(REV_DIR)/zbsy_revision_bit2.sv

.PHONY: revision-fault

# Passes only when the corners case rejects a copy with bit 2 moved to
# its TIEHI, which reads 0x1C
revision-fault:
	@mkdir -p $(REV_DIR)
	sed -e 's/bit2_hi (.H (open_tie\[2\]))/bit2_hi (.H (value[2]))/' \
	    -e 's/bit2_lo (.L (value\[2\]))/bit2_lo (.L (open_tie[2]))/' rtl/zbsy_revision.sv > $(REV_COPY)
	test $$(diff rtl/zbsy_revision.sv $(REV_COPY) | grep -c '^>') -eq 2
	$(POPPY) verilate --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) \
	  -Mdir $(REV_DIR)/obj $(subst rtl/zbsy_revision.sv,$(REV_COPY),$(BENCH_SRC)) > $(REV_DIR)/build.log 2>&1 \
	  || { tail -20 $(REV_DIR)/build.log; exit 1; }
	@log=$(REV_DIR)/corners.log; \
	timeout 120 $(REV_DIR)/obj/V$(BENCH_TOP) +case=corners +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log && grep -q 'read of 7f .*returned 1c, expected 18' $$log; then \
	  grep '^mismatch' $$log; grep '^run corners' $$log; \
	  echo "revision-fault: REVISION 0x1C caught by corners"; \
	else \
	  tail -5 $$log; echo "revision-fault: REVISION 0x1C NOT caught"; exit 1; \
	fi

# --------------------------------------------------------------
# Clock-gate faults
# --------------------------------------------------------------

# Each patch in tests/faults/ closes a gate or an isolation in a cycle
# that the function needs, and names the bench run that must fail in a
# line "fails: case=NAME". A fault passes only when that run ends with
# BENCH FAIL; a crash or a time-out is no catch.
FAULT_DIR     := $(SIM_DIR)/faults
FAULT_PATCHES := $(sort $(wildcard tests/faults/*.patch))
FAULT_NAMES   := $(basename $(notdir $(FAULT_PATCHES)))

.PHONY: gating-faults

gating-faults: $(addprefix fault-,$(FAULT_NAMES))
	@test -n "$(FAULT_NAMES)" || { echo "gating-faults: no fault in tests/faults"; exit 1; }
	@echo "gating-faults: $(words $(FAULT_NAMES)) of $(words $(FAULT_NAMES)) faults caught"

fault-%: tests/faults/%.patch $(BENCH_SRC) FORCE
	@rm -rf $(FAULT_DIR)/$*
	@mkdir -p $(FAULT_DIR)/$*
	@cp -r rtl $(FAULT_DIR)/$*/rtl
	@run=$$(sed -n 's/^fails: case=\([a-z_]*\)$$/\1/p' $< | head -1); \
	  test -n "$$run" || { echo "fault $*: no 'fails: case=NAME' line"; exit 1; }; \
	  patch -s -p1 --fuzz=0 -d $(FAULT_DIR)/$* < $< || { echo "fault $*: patch does not apply"; exit 1; }; \
	  ! diff -rq rtl $(FAULT_DIR)/$*/rtl > /dev/null || { echo "fault $*: patch changed nothing"; exit 1; }; \
	  $(POPPY) verilate --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) \
	    -Mdir $(FAULT_DIR)/$*/obj $(patsubst rtl/%,$(FAULT_DIR)/$*/rtl/%,$(BENCH_SRC)) \
	    > $(FAULT_DIR)/$*/build.log 2>&1 || { tail -20 $(FAULT_DIR)/$*/build.log; exit 1; }; \
	  log=$(FAULT_DIR)/$*/run_$$run.log; \
	  timeout 120 $(FAULT_DIR)/$*/obj/V$(BENCH_TOP) +case=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log; then \
	    grep -m 2 '^mismatch' $$log || true; \
	    echo "fault $*: caught by case=$$run"; \
	  else \
	    tail -3 $$log; echo "fault $*: NOT caught by case=$$run"; exit 1; \
	  fi

# --------------------------------------------------------------
# Divider and arctangent, and the arctangent's rounding ties
# --------------------------------------------------------------

ARITH_DIR  := $(SIM_DIR)/arith
ARITH_RUN  := tests/unit/front_arith/run.py
TIE_FAULT  := tests/unit/front_arith/faults/tie_negative.patch
TIE_DIR    := $(SIM_DIR)/tie_fault
TIE_CASE   := cordic_ties

.PHONY: unit-arith cordic-ties tie-fault

# The divider and the arctangent against the model on the unit bench's
# 20,000 vectors, which must reach ties of both signs
unit-arith:
	@rm -rf $(ARITH_DIR) && mkdir -p $(ARITH_DIR)
	$(PYTHON) $(ARITH_RUN) --sim "$(POPPY) verilate" --build $(ARITH_DIR)/run > $(ARITH_DIR)/run.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(ARITH_DIR)/run.log); \
	  grep -E '^(latency|tie rule)' $(ARITH_DIR)/run.log; echo "$$last"; \
	  test $$status -eq 0 && echo "$$last" | grep -Eq '^[0-9]+ passed, 0 failed$$'

# The case whose bursts meet deciding ties of the arctangent's rounding.
# A failed run prints its first mismatches and the bench's verdict, and
# the recipe is not echoed, so only a failed run prints that verdict.
cordic-ties: $(SIM_DIR)/obj/V$(BENCH_TOP)
	@timeout 120 $< +case=$(TIE_CASE) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$(TIE_CASE).log 2>&1; \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$(TIE_CASE).log | tail -1); \
	  grep -E '^(run |mismatch [1-3]:|BENCH FAIL)' $(SIM_DIR)/$(TIE_CASE).log; echo "$$last"; \
	  test "$$last" = "BENCH PASS"

# Passes only when the unit bench reports phase mismatches and the case
# ends in BENCH FAIL by mismatched beats on a copy whose arctangent
# rounds ties of a negative Y toward zero; a crash or a time-out is no
# catch
tie-fault: $(TIE_FAULT) $(ARITH_RUN) $(BENCH_SRC) FORCE
	@rm -rf $(TIE_DIR) && mkdir -p $(TIE_DIR)
	@cp -r rtl $(TIE_DIR)/rtl
	@patch -s -p1 --fuzz=0 -d $(TIE_DIR) < $(TIE_FAULT) || { echo "tie-fault: patch does not apply"; exit 1; }
	@! diff -rq rtl $(TIE_DIR)/rtl > /dev/null || { echo "tie-fault: patch changed nothing"; exit 1; }
	@$(PYTHON) $(ARITH_RUN) --sim "$(POPPY) verilate" --rtl $(TIE_DIR)/rtl --build $(TIE_DIR)/arith \
	  > $(TIE_DIR)/arith.log 2>&1; status=$$?; last=$$(tail -1 $(TIE_DIR)/arith.log); \
	  if [ $$status -eq 1 ] && echo "$$last" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' \
	     && grep -q ' phase [0-9]* want [0-9]*$$' $(TIE_DIR)/arith.log; then \
	    grep -m 2 ' phase [0-9]* want ' $(TIE_DIR)/arith.log; echo "tie-fault: unit bench, $$last"; \
	  else \
	    tail -5 $(TIE_DIR)/arith.log; echo "tie-fault: NOT caught by the unit bench (exit $$status)"; exit 1; \
	  fi
	@$(POPPY) verilate --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) \
	  -Mdir $(TIE_DIR)/obj $(patsubst rtl/%,$(TIE_DIR)/rtl/%,$(BENCH_SRC)) \
	  > $(TIE_DIR)/build.log 2>&1 || { tail -20 $(TIE_DIR)/build.log; exit 1; }
	@timeout 120 $(TIE_DIR)/obj/V$(BENCH_TOP) +case=$(TIE_CASE) +period_ns=$(PERIOD_NS) > $(TIE_DIR)/$(TIE_CASE).log 2>&1; \
	  if grep -q '^BENCH FAIL' $(TIE_DIR)/$(TIE_CASE).log && grep -q '^mismatch' $(TIE_DIR)/$(TIE_CASE).log; then \
	    grep -m 2 '^mismatch' $(TIE_DIR)/$(TIE_CASE).log; \
	    echo "tie-fault: case=$(TIE_CASE), $$(grep -c '^mismatch' $(TIE_DIR)/$(TIE_CASE).log) mismatched beats"; \
	  else \
	    tail -3 $(TIE_DIR)/$(TIE_CASE).log; echo "tie-fault: NOT caught by case=$(TIE_CASE)"; exit 1; \
	  fi
