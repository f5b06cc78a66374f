# ==============================================================
# front.mk
# Window-end case of the front bench, with its faults
# ==============================================================

FRONT_DIR     := $(BUILD)/front/window_end
FRONT_RUN     := tests/unit/front/run.py
FRONT_FAULTS  := $(sort $(wildcard tests/unit/front/faults/*.patch))
FRONT_MARGINS := $(sort $(wildcard tests/unit/front/margins/*.patch))

.PHONY: front-window-end

# The clean sources and every margin copy must pass the case. A fault
# counts as caught only on a reported mismatch, so a crash, a time-out
# or a case that the model refuses is no catch.
front-window-end: $(FRONT_RUN) tests/unit/front/tb_front.sv $(FRONT_FAULTS) $(FRONT_MARGINS)
	@test -n "$(FRONT_FAULTS)" || { echo "front-window-end: no fault in tests/unit/front/faults"; exit 1; }
	@rm -rf $(FRONT_DIR)
	@mkdir -p $(FRONT_DIR)
	@bad=0; \
	for patch in clean $(FRONT_MARGINS) $(FRONT_FAULTS); do \
	  name=$$(basename $$patch .patch); \
	  work=$(FRONT_DIR)/$$name; \
	  mkdir -p $$work; \
	  cp -r rtl $$work/rtl; \
	  want=passes; \
	  if [ $$patch != clean ]; then \
	    want=$$(sed -n 's/^\(fails\|passes\): case=window_end$$/\1/p' $$patch | head -1); \
	    test -n "$$want" || { echo "$$name: no 'fails: case=window_end' or 'passes' line"; bad=$$((bad+1)); continue; }; \
	    patch -s -p1 --fuzz=0 -d $$work < $$patch || { echo "$$name: patch does not apply"; bad=$$((bad+1)); continue; }; \
	    ! diff -rq rtl $$work/rtl > /dev/null || { echo "$$name: patch changed nothing"; bad=$$((bad+1)); continue; }; \
	  fi; \
	  timeout 300 $(PYTHON) $(FRONT_RUN) --random 0 --rtl $$work/rtl --build $$work/run window_end > $$work/run.log 2>&1; \
	  status=$$?; \
	  ran=$$(grep -c '^window_end: [0-9]* checks' $$work/run.log); \
	  if [ $$want = passes ] && [ $$status -eq 0 ] && [ $$ran -eq 1 ] && grep -q '^1 passed, 0 failed$$' $$work/run.log; then \
	    echo "$$name: passes, as it must"; \
	  elif [ $$want = fails ] && [ $$status -eq 1 ] && [ $$ran -eq 1 ] && grep -q '^0 passed, 1 failed$$' $$work/run.log; then \
	    grep -m 2 '^  ' $$work/run.log; \
	    echo "$$name: caught by window_end"; \
	  else \
	    tail -5 $$work/run.log; \
	    echo "$$name: $$want expected, exit $$status"; bad=$$((bad+1)); \
	  fi; \
	done; \
	echo "front-window-end: $$bad wrong"; test $$bad -eq 0
