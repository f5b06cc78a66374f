# ==============================================================
# power_sim.mk
# Simulator runs behind the power figures
# ==============================================================

POPPY ?= poppy

# The netlist runs in two states from a random start, like the netlist
# benches; cell delays are left out, so glitches are not counted
POWER_SIM = $(POPPY) sim --timescale 1ns/1ps -nospecify \
            --two-state=random:1 --two-state-module $(DESIGN)

# One bench run that writes the block's activity as SAIF from time $(4)
# (ps). Without a limit $(5) the run must end with BENCH PASS. With one,
# it must reach that time with no error, and the file ends there.
# Arguments: file list, bench top, plusargs, from ps, limit ps, SAIF
define power_activity
	@mkdir -p $(dir $(6))
	@rm -f $(6) $(6).status
	$(POWER_SIM) -f $(1) --top $(2) $(3) --activity $(6).part --activity-scope $(2).dut \
	  --activity-from $(4) $(if $(5),-timeout $(5)) --status $(6).status --status-ended \
	  > $(6).log 2>&1; \
	  ended="$$(tr '\n' ' ' < $(6).status 2>/dev/null)"; \
	  case "$$ended" in \
	    "$(if $(5),stopped 0 timeout $(5) ,ran 0 finish )"*) ;; \
	    *) echo "power run $(notdir $(6)): ended as '$$ended'"; tail -5 $(6).log; exit 1;; \
	  esac; \
	  if $(if $(5),grep -q -E '^(mismatch|BENCH FAIL)',! grep -q -x 'BENCH PASS') $(6).log; then \
	    echo "power run $(notdir $(6)): the bench failed"; tail -5 $(6).log; exit 1; fi
	@mv $(6).part $(6)
	@echo "power run $(notdir $(6)): $$(tr '\n' ' ' < $(6).status)"
endef
