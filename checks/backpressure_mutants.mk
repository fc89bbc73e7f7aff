# ==============================================================================
# backpressure_mutants.mk  Mutants of the STATUS[6] flag against the bench
# ==============================================================================
# Each mutant is a patch of the RTL, applied to a copy of the sources and run
# through the sim target of that copy. Only runs that pass on the unmutated
# copy count, and a mutant is caught when one of them ends in BENCH FAIL. A
# missing patch, a patch that does not apply or changes nothing, a run that
# ends in neither BENCH PASS nor BENCH FAIL, and a survivor not argued below
# fail the target.
#
# Argued survivor strobe_bist_busy_dropped. Its CTRL strobe also rises for a
# CTRL write refused while BIST_BUSY is 1, and for a CTRL write whose control
# cycle sees BIST_BUSY fall, at the core edges before the fall. Every extra
# clear thus comes at a core edge where BIST_BUSY is 1. The BIST engine
# refuses a start while CTRL.ENABLE is 1, and CTRL keeps its value while
# BIST_BUSY is 1, so ENABLE is 0 throughout a run. ENABLE falls only through
# a CTRL write answered OKAY or a control reset, and both raise the strobe,
# which clears the flag and wins over a set at the same edge. The flag cannot
# be set while ENABLE is 0. It is therefore 0 whenever BIST_BUSY is 1, and
# the extra clears change no output.

BACKPRESSURE_MUTANT_DIR     := $(abspath $(BUILD))/mutants_backpressure
BACKPRESSURE_MUTANT_THREADS ?= 4
BACKPRESSURE_MUTANT_CASES   := tests/cases

BACKPRESSURE_MUTANTS := write_clear_dropped core_reset_clear_dropped set_over_write_clear enable_dropped \
                        tables_valid_dropped tready_inverted tvalid_dropped not_sticky strobe_reset_dropped \
                        strobe_bist_busy_dropped strobe_wstrb_dropped strobe_address_dropped \
                        strobe_write_dropped status_bit_moved
BACKPRESSURE_MUTANTS_ARGUED := strobe_bist_busy_dropped
BACKPRESSURE_MUTANTS_BAD    := bad_noop

# ---------------------------------------------------------------- copy and run
# copy FOLDER [PATCH] makes a fresh copy of the sources, patched when a patch
# is named; runs FOLDER runs the bench on it and writes one verdict a run.
define backpressure_mutant_functions
copy() { \
  rm -rf $$1 && mkdir -p $$1/src && \
  cp --parents design.json $(RTL_FILES) $(BENCH_FILES) $$1/src/ && \
  if [ -n "$$2" ]; then patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $$1/src -i $$2 > $$1/patch.log 2>&1 \
    || { cat $$1/patch.log; return 1; }; fi && \
  $(PYTHON) checks/design_copy.py $$1/src; \
}; \
runs() { \
  $(MAKE) --no-print-directory BUILD=$$1 DESIGN=$$1/src/design.json THREADS=$(BACKPRESSURE_MUTANT_THREADS) sim \
    > $$1/sim.out 2>&1 || true; \
  : > $$1/runs.txt; \
  for log in $$1/sim/*.log; do \
    test -e "$$log" || continue; \
    run=$$(basename "$$log" .log); \
    if [ "$$(tail -n 1 "$$log")" = "BENCH PASS" ]; then echo "pass $$run"; \
    elif grep -q '^BENCH FAIL' "$$log"; then echo "fail $$run"; \
    else echo "broken $$run"; fi; \
  done >> $$1/runs.txt; \
}
endef

# ---------------------------------------------------------------- mutant pass
# backpressure_mutant_pass FOLDER, NAMES: the baseline and every named mutant,
# with a summary in FOLDER/summary.txt; the shell's status is the verdict.
define backpressure_mutant_pass
for name in $(2); do \
  test -s $(BACKPRESSURE_MUTANT_CASES)/backpressure_mutant_$$name.patch \
    || { echo "mutants-backpressure: $(BACKPRESSURE_MUTANT_CASES)/backpressure_mutant_$$name.patch is missing" >&2; \
         exit 1; }; \
done; \
$(backpressure_mutant_functions); \
base=$(1)/baseline; \
summary=$(1)/summary.txt; \
rm -f $$summary; \
mkdir -p $(1); \
echo "mutants-backpressure: unmutated copy"; \
copy $$base || { echo "mutants-backpressure: the copy cannot be made" >&2; exit 1; }; \
runs $$base; \
if grep -q '^broken' $$base/runs.txt || ! grep -q '^pass' $$base/runs.txt; then \
  cat $$base/runs.txt $$base/sim.out; echo "mutants-backpressure: the bench does not run on the unmutated copy" >&2; \
  exit 1; fi; \
grep '^pass' $$base/runs.txt | cut -d' ' -f2 | sort > $$base/counted.txt; \
{ echo "Mutants of STATUS[6] BACKPRESSURE"; echo; \
  echo "Runs failing on the unmutated copy, not counted:"; \
  grep -v '^pass' $$base/runs.txt | sed 's/^/  /' || echo "  none"; echo; } > $$summary.new; \
status=0; \
for name in $(2); do \
  folder=$(1)/$$name; \
  if ! copy $$folder $(abspath $(BACKPRESSURE_MUTANT_CASES))/backpressure_mutant_$$name.patch; then \
    status=1; echo "BROKEN   $$name: the patch does not apply" | tee -a $$summary.new; continue; fi; \
  if diff -rq -x design.json $$base/src $$folder/src > /dev/null; then \
    status=1; echo "BROKEN   $$name: the patch changes nothing" | tee -a $$summary.new; continue; fi; \
  runs $$folder; \
  if grep -q '^broken' $$folder/runs.txt || [ $$(wc -l < $$folder/runs.txt) -ne $$(wc -l < $$base/runs.txt) ]; then \
    status=1; echo "BROKEN   $$name: a run neither passed nor failed ($$folder/sim.out)" | tee -a $$summary.new; \
    continue; fi; \
  failed=$$({ grep '^fail' $$folder/runs.txt || true; } | cut -d' ' -f2 | sort | comm -12 - $$base/counted.txt \
    | paste -sd' ' -); \
  if [ -n "$$failed" ]; then echo "caught   $$name: $$failed" | tee -a $$summary.new; \
  elif echo " $(BACKPRESSURE_MUTANTS_ARGUED) " | grep -q " $$name "; then \
    echo "SURVIVED $$name: argued to change no output (checks/backpressure_mutants.mk)" | tee -a $$summary.new; \
  else status=1; echo "SURVIVED $$name" | tee -a $$summary.new; fi; \
done; \
mv $$summary.new $$summary; \
echo "mutants-backpressure: summary in $$summary"; \
exit $$status
endef

# ---------------------------------------------------------------- targets
.PHONY: mutants-backpressure mutants-backpressure-bad
mutants-backpressure:
	@$(call backpressure_mutant_pass,$(BACKPRESSURE_MUTANT_DIR),$(BACKPRESSURE_MUTANTS))

# The bad input is a patch that applies and changes nothing, which the pass
# must report as broken.
mutants-backpressure-bad:
	@status=0; \
	( $(call backpressure_mutant_pass,$(BACKPRESSURE_MUTANT_DIR)/bad,$(BACKPRESSURE_MUTANTS_BAD)) ) || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^BROKEN   bad_noop: the patch changes nothing' \
	     $(BACKPRESSURE_MUTANT_DIR)/bad/summary.txt 2> /dev/null; then \
	  echo "mutants-backpressure-bad: the no-op patch failed the pass, as intended"; \
	else \
	  echo "mutants-backpressure-bad: the no-op patch did not fail the pass as intended (exit $$status)" >&2; \
	  exit 1; \
	fi
