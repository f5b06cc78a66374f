# ==============================================================
# buffer_compare.mk
# Both buffers compared at their ports, with faults
# ==============================================================

BUFFER_COMPARE_DIR    := $(BUILD)/unit/buffer_compare/bench
BUFFER_COMPARE_RUN    := tests/unit/buffer_compare/run.sh
BUFFER_COMPARE_FAULTS := $(sort $(wildcard tests/unit/buffer_compare/faults/*.patch))

.PHONY: buffer-compare

# The clean sources must pass twice: with wandering read addresses, and
# with steady ones (another seed), where held words are compared too.
# Each fault copy of the derivative must end with a reported mismatch.
# It runs without assertions, so that only the comparison can catch it,
# and a build error, a crash or a time-out is no catch.
buffer-compare: $(BUFFER_COMPARE_RUN) tests/unit/buffer_compare/tb_buffer_compare.sv \
                tests/unit/sram/fakeram_256x64.sv tests/unit/sram/fakeram_256x128.sv $(BUFFER_COMPARE_FAULTS)
	@test -n "$(BUFFER_COMPARE_FAULTS)" || { echo "buffer-compare: no fault in tests/unit/buffer_compare/faults"; exit 1; }
	@rm -rf $(BUFFER_COMPARE_DIR)
	@mkdir -p $(BUFFER_COMPARE_DIR)
	@bad=0; \
	for patch in clean $(BUFFER_COMPARE_FAULTS); do \
	  name=$$(basename $$patch .patch); \
	  work=$(BUFFER_COMPARE_DIR)/$$name; \
	  mkdir -p $$work; \
	  cp -r rtl $$work/rtl; \
	  options=; \
	  if [ $$patch != clean ]; then \
	    head -1 $$patch | grep -q '^deliberate test bug' || { echo "$$name: first line is not 'deliberate test bug'"; bad=$$((bad+1)); continue; }; \
	    patch -s -p1 --fuzz=0 -d $$work < $$patch || { echo "$$name: patch does not apply"; bad=$$((bad+1)); continue; }; \
	    ! diff -rq rtl $$work/rtl > /dev/null || { echo "$$name: patch changed nothing"; bad=$$((bad+1)); continue; }; \
	    options=+verilator+noassert; \
	  fi; \
	  timeout 300 bash $(BUFFER_COMPARE_RUN) --rtl $$work/rtl --build $$work/run $$options > $$work/run.log 2>&1; \
	  status=$$?; \
	  if grep -q '%Error' $$work/run.log; then \
	    grep -m 2 '%Error' $$work/run.log; \
	    echo "$$name: stopped by an error, exit $$status"; bad=$$((bad+1)); \
	  elif [ $$patch = clean ] && [ $$status -eq 0 ] && grep -q '^buffer_compare: PASS$$' $$work/run.log \
	       && grep -q '^compare: [0-9]* port cycles, [1-9][0-9]* taken words, 0 mismatches$$' $$work/run.log; then \
	    grep -E '^(buffer_compare: [0-9]+ cycles|compare|held|other)' $$work/run.log; \
	    timeout 120 $$work/run/obj/Vtb_buffer_compare +steady +seed=2 > $$work/steady.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && ! grep -q '%Error' $$work/steady.log && grep -q '^buffer_compare: PASS$$' $$work/steady.log \
	       && grep -q '^held: [1-9][0-9]* port cycles, 0 differ on rd_data0, 0 on rd_data1$$' $$work/steady.log; then \
	      grep -E '^(buffer_compare: [0-9]+ cycles|compare|held)' $$work/steady.log; \
	      echo "$$name: passes, as it must"; \
	    else \
	      tail -5 $$work/steady.log; \
	      echo "$$name: steady run failed, exit $$status"; bad=$$((bad+1)); \
	    fi; \
	  elif [ $$patch != clean ] && [ $$status -eq 1 ] && grep -q '^FAIL cycle ' $$work/run.log \
	       && grep -q '^compare: [0-9]* port cycles, [1-9][0-9]* taken words, [1-9][0-9]* mismatches$$' $$work/run.log \
	       && grep -q '^buffer_compare: FAIL' $$work/run.log; then \
	    grep -m 1 '^FAIL cycle ' $$work/run.log; \
	    grep '^compare: ' $$work/run.log; \
	    echo "$$name: caught"; \
	  else \
	    tail -5 $$work/run.log; \
	    echo "$$name: unexpected result, exit $$status"; bad=$$((bad+1)); \
	  fi; \
	done; \
	echo "buffer-compare: $$bad wrong"; test $$bad -eq 0
