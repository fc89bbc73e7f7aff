# ==============================================================================
# mutants.mk  Mutants of the 1.4 backpressure flag against the bench
# ==============================================================================
#
# Only runs that pass on the unmutated copy count, and a mutant is caught
# when one of them ends in BENCH FAIL. A missing patch, a patch that does not
# apply or changes nothing, a run that ends in neither BENCH PASS nor BENCH
# FAIL, and a survivor not argued below fail the target.
#
# Argued survivors. strobe_bist_busy_dropped lets a CTRL write refused while
# BIST runs clear the flag, and lets a CTRL write that waits for the run to
# end clear it one core edge before its response, where the interface leaves
# it alone. A BIST start is accepted only with CTRL.ENABLE at 0, and a CTRL
# write is refused from the start to the end of the run, so ENABLE stays 0
# throughout and until the response of the next CTRL write answered OKAY.
# ENABLE was cleared by a CTRL write answered OKAY or by a control reset,
# both of which clear the flag, and no refusal counts while ENABLE is 0. The
# flag is therefore 0 whenever BIST_BUSY is 1 and at the edge before that
# response, and both extra clears change no output.

ECO_MUTANT_DIR     := $(ECO_BUILD)/mutants
ECO_MUTANT_SUMMARY := $(ECO_MUTANT_DIR)/summary.txt
ECO_MUTANT_THREADS ?= 4

ECO_MUTANTS := write_clear_dropped core_reset_clear_dropped set_over_write_clear enable_dropped \
               tables_valid_dropped tready_inverted tvalid_dropped not_sticky strobe_reset_dropped \
               strobe_bist_busy_dropped strobe_wstrb_dropped strobe_address_dropped strobe_write_dropped \
               status_bit_moved
ECO_MUTANTS_ARGUED := strobe_bist_busy_dropped

# Shell functions of the recipe: copy FOLDER [PATCH] makes a fresh patched
# copy, and runs FOLDER runs the bench on it and writes one verdict per run.
define eco_mutant_functions
copy() { \
  rm -rf $$1 && mkdir -p $$1/src && \
  cp --parents design.json $(RTL_FILES) $(BENCH_FILES) tb/README.rst $$1/src/ && \
  patch --batch --forward --quiet -p1 -d $$1/src -i $(abspath $(ECO_RTL_PATCH)) && \
  patch --batch --forward --quiet -p1 -d $$1/src -i $(abspath $(ECO_BENCH_PATCH)) && \
  if [ -n "$$2" ]; then patch --batch --forward -p1 -d $$1/src -i $(CURDIR)/$$2 > $$1/patch.log 2>&1 \
    || { cat $$1/patch.log; return 1; }; fi && \
  $(PYTHON) eco/design.py $$1/src; \
}; \
runs() { \
  $(MAKE) --no-print-directory BUILD=$$1 DESIGN=$$1/src/design.json THREADS=$(ECO_MUTANT_THREADS) sim \
    > $$1/sim.out 2>&1 || true; \
  : > $$1/runs.txt; \
  for log in $$1/sim/*.log; do \
    test -e "$$log" || continue; \
    run=$$(basename $$log .log); \
    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass $$run"; \
    elif grep -q '^BENCH FAIL' $$log; then echo "fail $$run"; \
    else echo "broken $$run"; fi; \
  done >> $$1/runs.txt; \
}
endef

.PHONY: eco-mutants
eco-mutants:
	@test -s $(ECO_RTL_PATCH) && test -s $(ECO_BENCH_PATCH) \
	  || { echo "eco-mutants: $(ECO_RTL_PATCH) or $(ECO_BENCH_PATCH) is missing" >&2; exit 1; }
	@for name in $(ECO_MUTANTS); do \
	  test -s tests/cases/eco_mutant_$$name.patch \
	    || { echo "eco-mutants: tests/cases/eco_mutant_$$name.patch is missing" >&2; exit 1; }; \
	done
	@$(eco_mutant_functions); \
	base=$(ECO_MUTANT_DIR)/baseline; \
	summary=$(ECO_MUTANT_SUMMARY).new; \
	mkdir -p $(ECO_MUTANT_DIR); \
	echo "eco-mutants: unmutated copy"; \
	copy $$base || { echo "eco-mutants: the patched copy cannot be made" >&2; exit 1; }; \
	runs $$base; \
	if grep -q '^broken' $$base/runs.txt || ! grep -q '^pass' $$base/runs.txt; then \
	  cat $$base/runs.txt $$base/sim.out; echo "eco-mutants: the bench does not run on the unmutated copy" >&2; exit 1; fi; \
	grep '^pass' $$base/runs.txt | cut -d' ' -f2 | sort > $$base/counted.txt; \
	{ echo "Mutants of the 1.4 backpressure flag"; echo; \
	  echo "Runs failing on the unmutated copy, not counted:"; \
	  grep -v '^pass' $$base/runs.txt | sed 's/^/  /' || echo "  none"; echo; } > $$summary; \
	status=0; \
	for name in $(ECO_MUTANTS); do \
	  folder=$(ECO_MUTANT_DIR)/$$name; \
	  if ! copy $$folder tests/cases/eco_mutant_$$name.patch; then \
	    status=1; echo "BROKEN   $$name: the patch does not apply" | tee -a $$summary; continue; fi; \
	  if diff -rq $$base/src/rtl $$folder/src/rtl > /dev/null; then \
	    status=1; echo "BROKEN   $$name: the patch changes nothing" | tee -a $$summary; continue; fi; \
	  runs $$folder; \
	  if grep -q '^broken' $$folder/runs.txt || [ $$(wc -l < $$folder/runs.txt) -ne $$(wc -l < $$base/runs.txt) ]; then \
	    status=1; echo "BROKEN   $$name: a run neither passed nor failed ($$folder/sim.out)" | tee -a $$summary; \
	    continue; fi; \
	  failed=$$({ grep '^fail' $$folder/runs.txt || true; } | cut -d' ' -f2 | sort | comm -12 - $$base/counted.txt \
	    | paste -sd' ' -); \
	  if [ -n "$$failed" ]; then echo "caught   $$name: $$failed" | tee -a $$summary; \
	  elif echo " $(ECO_MUTANTS_ARGUED) " | grep -q " $$name "; then \
	    echo "SURVIVED $$name: argued to change no output (eco/mutants.mk)" | tee -a $$summary; \
	  else status=1; echo "SURVIVED $$name" | tee -a $$summary; fi; \
	done; \
	mv $$summary $(ECO_MUTANT_SUMMARY); \
	echo "eco-mutants: summary in $(ECO_MUTANT_SUMMARY)"; \
	exit $$status
