# ==============================================================================
# checks.mk  The project's own reset, idle, BIST and scan checks
# ==============================================================================

BUILD   ?= build
TOP     ?= jerash_spf
PYTHON  ?= python3
DESIGN  ?= design.json
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")

include tools/checks_tools.mk

# ---------------------------------------------------------------- inputs
CHECK_DIR    := $(BUILD)/checks
CHECK_CELLS  := $(addprefix $(CHECK_DIR)/cells/cells_,R.v L.v SL.v)
CHECK_MACROS := $(sort $(wildcard tb/models/fake*.v))
CHECK_FAULT_MACROS := checks/models/fault_path.sv \
                      $(filter-out %/fault_path.sv,$(sort $(wildcard checks/models/fault_*.sv)))
CHECK_BIST_CASES   := $(sort $(wildcard tests/cases/bist_stuck_*.args))

# Netlists by level; the routed one is named when the route stage lands
CHECK_NETLIST_synth := $(BUILD)/synth/$(TOP).v
CHECK_NETLIST_place := $(BUILD)/layout/2_4_place.v
CHECK_NETLIST_final ?= $(BUILD)/layout/6_final.v
# The chains are stitched again along the clock tree after it is built
CHECK_CHAINS_place  := $(BUILD)/layout/scan_chains.txt
CHECK_CHAINS_final  := $(BUILD)/layout/scan_chains_cts.txt

# RTL runs with the clock-gate model, netlists with the kit's cells
check_design = $(if $(filter rtl,$(1)),tb/models/kit_cells.v $(RTL_FILES),$(CHECK_CELLS) $(CHECK_NETLIST_$(1)))
check_inputs = $(if $(filter rtl,$(1)),,$(CHECK_CELLS))

# check_run TOP, FILES, PLUSARGS, LOG, NAME
check_run = @mkdir -p $(dir $(4)); status=0; \
  $(call check_sim,$(1),$(2),$(3),$(4)) || status=$$?; \
  checks/verdict.sh pass $(5) $(4) $$status

# check_need FILE
check_need = @test -s $(1) || { echo "checks: $(1) is missing, so the check cannot run" >&2; exit 1; }

$(CHECK_CELLS) &: checks/kit_cells.sh
	@checks/kit_cells.sh $(CHECK_DIR)/cells

# ---------------------------------------------------------------- per level
# check-reset-x-LEVEL, check-idle-enable-LEVEL and check-bist-LEVEL, for the
# RTL and each netlist; check-scan-LEVEL for the scanned netlists.
define check_level_rules
.PHONY: check-reset-x-$(1) check-idle-enable-$(1) check-bist-$(1)
check-reset-x-$(1): $(call check_inputs,$(1))
	$$(call check_need,$$(firstword $$(CHECK_NETLIST_$(1)) $$(RTL_FILES)))
	$$(call check_run,reset_x_tb,$(CHECK_MACROS) $$(call check_design,$(1)) checks/reset_x_tb.sv,,$(CHECK_DIR)/$(1)/reset_x.log,reset_x)

check-idle-enable-$(1): $(call check_inputs,$(1))
	$$(call check_need,$$(firstword $$(CHECK_NETLIST_$(1)) $$(RTL_FILES)))
	$$(call check_run,idle_enable_tb,$(CHECK_MACROS) $$(call check_design,$(1)) checks/macro_enable_monitor.sv checks/idle_enable_tb.sv,,$(CHECK_DIR)/$(1)/idle_enable.log,idle_enable)

check-bist-$(1): $(call check_inputs,$(1))
	$$(call check_need,$$(firstword $$(CHECK_NETLIST_$(1)) $$(RTL_FILES)))
	$$(call check_run,bist_tb,$(CHECK_MACROS) $$(call check_design,$(1)) checks/bist_tb.sv,,$(CHECK_DIR)/$(1)/bist.log,bist)
	@test -n "$(CHECK_BIST_CASES)" || { echo "checks: no stuck-bit cases in tests/cases" >&2; exit 1; }
	@for case in $(CHECK_BIST_CASES); do \
	  name=$$$$(basename $$$$case .args); \
	  status=0; \
	  $$(call check_sim,bist_tb,$(CHECK_FAULT_MACROS) $$(call check_design,$(1)) checks/bist_tb.sv,$$$$(grep -v '^#' $$$$case),$(CHECK_DIR)/$(1)/$$$$name.log) || status=$$$$?; \
	  echo -n "$$$$name: "; \
	  checks/verdict.sh pass bist $(CHECK_DIR)/$(1)/$$$$name.log $$$$status || exit 1; \
	done
endef

define check_scan_rules
.PHONY: check-scan-$(1)
check-scan-$(1): $(CHECK_CELLS)
	$$(call check_need,$(CHECK_NETLIST_$(1)))
	$$(call check_need,$(CHECK_CHAINS_$(1)))
	@mkdir -p $(CHECK_DIR)/$(1)
	$(PYTHON) checks/scan_bench.py $(CHECK_NETLIST_$(1)) $(CHECK_CHAINS_$(1)) $(TOP) $(CHECK_DIR)/$(1)/scan_shift_tb.sv
	$$(call check_run,scan_shift_tb,$(CHECK_MACROS) $(CHECK_CELLS) $(CHECK_NETLIST_$(1)) $(CHECK_DIR)/$(1)/scan_shift_tb.sv,,$(CHECK_DIR)/$(1)/scan_shift.log,scan_shift)
endef

$(foreach level,rtl synth place final,$(eval $(call check_level_rules,$(level))))
$(foreach level,place final,$(eval $(call check_scan_rules,$(level))))

.PHONY: checks-rtl checks-synth checks-place checks-final checks-bad
checks-rtl:   check-reset-x-rtl check-idle-enable-rtl check-bist-rtl check-root-gate-rtl
checks-synth: check-reset-x-synth check-idle-enable-synth check-bist-synth
checks-place: check-reset-x-place check-idle-enable-place check-bist-place check-scan-place
checks-final: check-reset-x-final check-idle-enable-final check-bist-final check-scan-final

# ---------------------------------------------------------------- bad inputs
# Each target runs a check on its bad input from tests/cases and passes only
# when the check fails there for the intended reason.
CHECK_BAD := $(CHECK_DIR)/bad

# check_patched_rtl NAME, PATCH: a copy of the RTL with the patch applied
define check_patched_rtl
@rm -rf $(CHECK_BAD)/$(1) && mkdir -p $(CHECK_BAD)/$(1)
@cp --parents $(RTL_FILES) $(CHECK_BAD)/$(1)/
@patch --batch --forward --silent -p1 -d $(CHECK_BAD)/$(1) -i $(abspath $(2))
endef

.PHONY: check-reset-x-bad check-idle-enable-bad check-bist-bad check-scan-bad
check-reset-x-bad:
	$(call check_patched_rtl,reset_x,tests/cases/reset_x_lost_response_reset.patch)
	@status=0; \
	$(call check_sim,reset_x_tb,$(CHECK_MACROS) tb/models/kit_cells.v $(addprefix $(CHECK_BAD)/reset_x/,$(RTL_FILES)) checks/reset_x_tb.sv,,$(CHECK_BAD)/reset_x.log) || status=$$?; \
	checks/verdict.sh fail "control output unknown" $(CHECK_BAD)/reset_x.log $$status

check-idle-enable-bad:
	$(call check_patched_rtl,idle_enable,tests/cases/idle_enable_hash_always_on.patch)
	@status=0; \
	$(call check_sim,idle_enable_tb,$(CHECK_MACROS) tb/models/kit_cells.v $(addprefix $(CHECK_BAD)/idle_enable/,$(RTL_FILES)) checks/macro_enable_monitor.sv checks/idle_enable_tb.sv,,$(CHECK_BAD)/idle_enable.log) || status=$$?; \
	checks/verdict.sh fail "macro enable cycles in" $(CHECK_BAD)/idle_enable.log $$status

check-bist-bad:
	@mkdir -p $(CHECK_BAD)
	@status=0; \
	$(call check_sim,bist_tb,$(CHECK_FAULT_MACROS) tb/models/kit_cells.v $(RTL_FILES) checks/bist_tb.sv,$$(grep -v '^#' tests/cases/bist_unexpected_fault.args),$(CHECK_BAD)/bist.log) || status=$$?; \
	checks/verdict.sh fail "BIST_RESULT" $(CHECK_BAD)/bist.log $$status

check-scan-bad: $(CHECK_CELLS)
	@mkdir -p $(CHECK_BAD)
	$(PYTHON) checks/scan_bench.py tests/cases/scan_skipped_flop.v tests/cases/scan_skipped_flop_chains.txt scan_case $(CHECK_BAD)/scan_shift_tb.sv
	@status=0; \
	$(call check_sim,scan_shift_tb,$(CHECK_CELLS) tests/cases/scan_skipped_flop.v $(CHECK_BAD)/scan_shift_tb.sv,,$(CHECK_BAD)/scan_shift.log) || status=$$?; \
	checks/verdict.sh fail "chain 1 " $(CHECK_BAD)/scan_shift.log $$status

checks-bad: check-reset-x-bad check-idle-enable-bad check-bist-bad check-scan-bad check-root-gate-bad
