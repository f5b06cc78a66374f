# ==============================================================
# buffer_w128.mk
# 256x128 buffer bench, clean and with its faults
# ==============================================================

BUFFER_W128_DIR    := $(BUILD)/unit/buffer_w128
BUFFER_W128_RUN    := tests/unit/buffer_w128/run.sh
BUFFER_W128_FAULTS := $(sort $(wildcard tests/unit/buffer_w128/faults/*.patch))

.PHONY: buffer-w128

# Every case must pass on the clean sources, and the access check must
# fail when drains are handed off as their fills open. A fault counts
# as caught only when the case that it names reports a wrong window
# word, so a build error, a crash, an assertion, a time-out or an
# access error alone is no catch.
buffer-w128: $(BUFFER_W128_RUN) tests/unit/buffer_w128/tb_buffer_w128.sv tests/unit/sram/fakeram_256x128.sv $(BUFFER_W128_FAULTS)
	@test -n "$(BUFFER_W128_FAULTS)" || { echo "buffer-w128: no fault in tests/unit/buffer_w128/faults"; exit 1; }
	@rm -rf $(BUFFER_W128_DIR)
	@mkdir -p $(BUFFER_W128_DIR)
	@bad=0; \
	for patch in clean $(BUFFER_W128_FAULTS); do \
	  name=$$(basename $$patch .patch); \
	  work=$(BUFFER_W128_DIR)/$$name; \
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
	  timeout 300 bash $(BUFFER_W128_RUN) --rtl $$work/rtl --build $$work/run $$case > $$work/run.log 2>&1; \
	  status=$$?; \
	  if grep -q '%Error' $$work/run.log; then \
	    grep -m 2 '%Error' $$work/run.log; \
	    echo "$$name: stopped by an error, exit $$status"; bad=$$((bad+1)); \
	  elif [ $$case = all ] && [ $$status -eq 0 ] && ! grep -q '^FAIL \|^BENCH ERROR' $$work/run.log \
	       && grep -q '^buffer_w128: [1-9][0-9]* passed, 0 failed$$' $$work/run.log; then \
	    grep -E '^[a-z]+( access)?: [0-9]+ (checks|cycles)' $$work/run.log; \
	    echo "$$name: passes, as it must"; \
	    timeout 60 $$work/run/Vtb_buffer_w128 +case=fills +handoff_at_open +verilator+noassert > $$work/early.log 2>&1; \
	    if grep -q 'write and read requested in one cycle$$' $$work/early.log \
	       && grep -q '^buffer_w128: 0 passed, 1 failed$$' $$work/early.log; then \
	      grep -m 1 'write and read requested in one cycle$$' $$work/early.log; \
	      echo "early hand-off: caught by the access check"; \
	    else \
	      tail -5 $$work/early.log; \
	      echo "early hand-off: not caught"; bad=$$((bad+1)); \
	    fi; \
	  elif [ $$case != all ] && [ $$status -eq 1 ] && grep -q "^$$case: [0-9]* checks, [1-9][0-9]* mismatches$$" $$work/run.log \
	       && grep -q "^FAIL $$case cycle " $$work/run.log && grep -q '^buffer_w128: 0 passed, 1 failed$$' $$work/run.log; then \
	    grep -m 1 "^FAIL $$case cycle " $$work/run.log; \
	    grep "^$$case: " $$work/run.log; \
	    grep "^$$case access: " $$work/run.log; \
	    echo "$$name: caught by $$case"; \
	  else \
	    tail -5 $$work/run.log; \
	    echo "$$name: unexpected result, exit $$status"; bad=$$((bad+1)); \
	  fi; \
	done; \
	echo "buffer-w128: $$bad wrong"; test $$bad -eq 0
