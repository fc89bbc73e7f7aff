# ==============================================================================
# root_gate.mk  Root clock gate check on the RTL and its bad inputs
# ==============================================================================
# Read after checks/checks.mk, whose macros and variables it uses.

ROOT_GATE_FILES := $(CHECK_MACROS) tb/models/kit_cells.v
ROOT_GATE_CASES := $(basename $(notdir $(sort $(wildcard tests/cases/root_gate_*.patch))))

.PHONY: check-root-gate-rtl check-root-gate-bad
check-root-gate-rtl:
	$(call check_need,$(firstword $(RTL_FILES)))
	$(call check_run,root_gate_tb,$(ROOT_GATE_FILES) $(RTL_FILES) checks/root_gate_tb.sv,,$(CHECK_DIR)/rtl/root_gate.log,root_gate)

# ---------------------------------------------------------------- bad inputs
# Each patch names on its first line ("# expect: TEXT") the failure it must
# cause, and its target passes only when the check fails with that text.
root_gate_expect = $(shell sed -n '1s/^\# expect: //p' tests/cases/$(1).patch)

define root_gate_bad_rule
.PHONY: check-root-gate-bad-$(1)
check-root-gate-bad-$(1):
	@test -n "$$(call root_gate_expect,$(1))" || { echo "checks: tests/cases/$(1).patch has no expect line" >&2; exit 1; }
	$$(call check_patched_rtl,$(1),tests/cases/$(1).patch)
	@status=0; \
	$$(call check_sim,root_gate_tb,$$(ROOT_GATE_FILES) $$(addprefix $$(CHECK_BAD)/$(1)/,$$(RTL_FILES)) checks/root_gate_tb.sv,,$$(CHECK_BAD)/$(1).log) || status=$$$$?; \
	echo -n "$(1): "; \
	checks/verdict.sh fail "$$(call root_gate_expect,$(1))" $$(CHECK_BAD)/$(1).log $$$$status
endef

$(foreach case,$(ROOT_GATE_CASES),$(eval $(call root_gate_bad_rule,$(case))))

check-root-gate-bad: $(addprefix check-root-gate-bad-,$(ROOT_GATE_CASES))
	@test -n "$(ROOT_GATE_CASES)" || { echo "checks: no root_gate cases in tests/cases" >&2; exit 1; }
