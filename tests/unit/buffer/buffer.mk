# ==============================================================
# buffer.mk
# Gate-term case of the buffer bench, with its faults
# ==============================================================

BUFFER_DIR    := $(BUILD)/unit/buffer_gates
BUFFER_RUN    := tests/unit/buffer/run.sh
BUFFER_FAULTS := $(sort $(wildcard tests/unit/buffer/faults/*.patch))

.PHONY: buffer-gates

# Every case must pass on the clean sources. A fault counts as caught
# only when the case that it names ends with a reported mismatch, so a
# build error, a crash, an assertion or a time-out is no catch.
buffer-gates: $(BUFFER_RUN) tests/unit/buffer/tb_buffer.sv $(BUFFER_FAULTS)
	@test -n "$(BUFFER_FAULTS)" || { echo "buffer-gates: no fault in tests/unit/buffer/faults"; exit 1; }
	@rm -rf $(BUFFER_DIR)
	@mkdir -p $(BUFFER_DIR)
	@bad=0; \
	for patch in clean $(BUFFER_FAULTS); do \
	  name=$$(basename $$patch .patch); \
	  work=$(BUFFER_DIR)/$$name; \
	  mkdir -p $$work; \
	  cp -r rtl $$work/rtl; \
	  case=all; \
	  if [ $$patch != clean ]; then \
	    head -1 $$patch | grep -q '^deliberate test bug' || { echo "$$name: first line is not 'deliberate test bug'"; bad=$$((bad+1)); continue; }; \
	    case=$$(sed -n 's/^fails: case=\([a-z_]*\)$$/\1/p' $$patch | head -1); \
	    test -n "$$case" || { echo "$$name: no 'fails: case=NAME' line"; bad=$$((bad+1)); continue; }; \
	    patch -s -p1 --fuzz=0 -d $$work < $$patch || { echo "$$name: patch does not apply"; bad=$$((bad+1)); continue; }; \
	    ! diff -rq rtl $$work/rtl > /dev/null || { echo "$$name: patch changed nothing"; bad=$$((bad+1)); continue; }; \
	  fi; \
	  timeout 300 bash $(BUFFER_RUN) --rtl $$work/rtl --build $$work/run $$case > $$work/run.log 2>&1; \
	  status=$$?; \
	  if grep -q '%Error' $$work/run.log; then \
	    grep -m 2 '%Error' $$work/run.log; \
	    echo "$$name: stopped by an error, exit $$status"; bad=$$((bad+1)); \
	  elif [ $$case = all ] && [ $$status -eq 0 ] && grep -q '^gates: [1-9][0-9]* checks, 0 mismatches$$' $$work/run.log \
	       && grep -q '^buffer: [1-9][0-9]* passed, 0 failed$$' $$work/run.log; then \
	    grep '^[a-z]*: [0-9]* checks' $$work/run.log; \
	    echo "$$name: passes, as it must"; \
	  elif [ $$case != all ] && [ $$status -eq 1 ] && grep -q "^$$case: [0-9]* checks, [1-9][0-9]* mismatches$$" $$work/run.log \
	       && grep -q '^FAIL ' $$work/run.log && grep -q '^buffer: 0 passed, 1 failed$$' $$work/run.log; then \
	    grep -m 2 '^FAIL ' $$work/run.log; \
	    grep "^$$case: " $$work/run.log; \
	    echo "$$name: caught by $$case"; \
	  else \
	    tail -5 $$work/run.log; \
	    echo "$$name: unexpected result, exit $$status"; bad=$$((bad+1)); \
	  fi; \
	done; \
	echo "buffer-gates: $$bad wrong"; test $$bad -eq 0
