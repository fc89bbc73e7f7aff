# ==============================================================================
# Makefile  Build, check and sign off jerash_spf
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP      := jerash_spf
THREADS  := 8
BUILD    := build
CONFIG   := signoff/$(TOP).toml
PYTHON   := python3
PYTHON_EXE ?= /opt/eda/bin/python

# Platform files of the kit, from the installed flow scripts
export FLOW_HOME ?= /opt/orfs/flow

# ---------------------------------------------------------------- sources
# design.json lists the RTL and the bench; every stage reads them from there.
DESIGN       ?= design.json
design_field = $(shell $(PYTHON) -c "import json, shlex; d = json.load(open('$(DESIGN)')); print($(1))")

RTL_FILES   := $(call design_field,' '.join(d['files']))
BENCH_TOP   := $(call design_field,d['bench']['top'])
BENCH_FILES := $(call design_field,' '.join(d['bench']['files']))
BENCH_RUNS  := $(call design_field,' '.join(shlex.quote(words) for words in d['bench']['plusargs']))
PERIOD_NS   := $(call design_field,d['clocks'][0]['period_ns'])

# ---------------------------------------------------------------- constraints
# The flow file serves synthesis and layout, with scan_en and the BIST select
# left free; sign-off reads one file for each mode.
FLOW_SDC  := constraints/$(TOP)_flow.sdc
SDC_PARTS := $(foreach part,io bist_select reset_pins,constraints/$(TOP)_$(part).sdc)
MODE_SDC  := $(foreach mode,func bist shift,constraints/$(TOP)_$(mode).sdc)

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v

# ---------------------------------------------------------------- stamps
# A stage runs again when the content of its inputs changes, not their dates:
# its stamp holds a hash of the files and words named, and is rewritten only
# when that hash changes. content_stamp FILES, COMMANDS
define content_stamp
@mkdir -p $(@D)
@{ $(2) sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- stages
.PHONY: all synth sim equiv equiv-synth signoff ci floorplan place cts route final gds picture check-floorplan
all: synth

include tools/tools.mk

ifeq ($(wildcard tools/layout.mk),)
floorplan place cts route final check-floorplan:
	@echo "$@: the layout stages (tools/layout.mk) are not in this checkout" >&2
	@exit 1
else
include tools/layout.mk
include tools/views.mk
endif

include checks/checks.mk
include checks/atpg.mk
include checks/root_gate.mk
include checks/backpressure_mutants.mk
include checks/lef_match.mk
include checks/clock_power.mk
include flow/pictures.mk
-include checks/figures.mk
include checks/power_report.mk

PLACED_NETLIST ?= $(BUILD)/place/$(TOP).v
PLACED_DEF     ?= $(BUILD)/place/$(TOP).def

$(eval $(call equiv_job,synth,$(SYNTH_NETLIST)))
$(eval $(call equiv_job,place,$(PLACED_NETLIST)))

synth: $(SYNTH_NETLIST)

sim: $(SIM_RESULT)
	@cat $<

equiv-synth: $(BUILD)/equiv/synth/pass

equiv: $(BUILD)/equiv/place/pass

# ---------------------------------------------------------------- sign-off
# The power figures come first, since the sign-off's faults judge their
# results. The own checks and the other figures run whatever the verdict,
# which is the recipe's status; the path figures read the sign-off's own
# parasitics. SIGNOFF_ARGS takes --record and --release.
SIGNOFF_ARGS ?=
SIGNOFF_SPEF := $(BUILD)/signoff/$(TOP)/parasitics

signoff: final gds picture clock-picture views
	$(MAKE) figures-power
	status=0; signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) checks-final figures PATHS_SPEF_SS=$(SIGNOFF_SPEF)/SS.spef PATHS_SPEF_FF=$(SIGNOFF_SPEF)/FF.spef \
	  || status=$$((status ? status : 1)); \
	exit $$status

# ---------------------------------------------------------------- DRC coverage
# The sign-off's DRC reads a fifth of the die's windows, drawn by its seed
# and weighted by wire count, so windows over the macros are rarely drawn.
# Seeds 1 to 5 are the first draws. The others were chosen from the
# sign-off's draw rule for R007's layout, so that with them every window of
# that layout is read, and another layout needs its own. The coverage
# counts every window read so far, the sign-off run's own included.
DRC_SEEDS ?= 1 2 3 4 5 18858 45679 25876 54560 69512 78585 132842 9232 13650 70489 \
             31005 147604 6022 15637 39223 1147 9950 65419 128753 13778 67171 166 710 68
DRC_RUNS  := $(BUILD)/signoff/$(TOP)/drc $(foreach seed,$(DRC_SEEDS),$(BUILD)/drc/seed_$(seed)/drc)

drc-seeds:
	mkdir -p $(BUILD)/drc
	for seed in $(DRC_SEEDS); do \
	  test -s $(BUILD)/drc/seed_$$seed/drc/violations.txt && continue; \
	  signoff run $(CONFIG) --only drc --seed $$seed -j $(THREADS) --out $(BUILD)/drc/seed_$$seed \
	    > $(BUILD)/drc/seed_$$seed.log 2>&1 || { tail -5 $(BUILD)/drc/seed_$$seed.log; exit 1; }; \
	  tail -4 $(BUILD)/drc/seed_$$seed.log; \
	done

drc-coverage:
	$(PYTHON_EXE) checks/drc_windows.py $(BUILD)/final/$(TOP).def $(BUILD)/drc/coverage.txt \
	  $(foreach run,$(DRC_RUNS),$(wildcard $(run)))

.PHONY: drc-seeds drc-coverage

# ---------------------------------------------------------------- CI
# The sources' checks, synthesis and the layout through global placement,
# equivalence of the placed netlist, the early sign-off on the placed
# database and the floorplan and scan targets. Any failure stops it.
ci: tools-check
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equiv
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/ci/early
	$(MAKE) check-floorplan
	$(MAKE) checks-rtl checks-place
