# ==============================================================================
# eco.mk  The ECO of release 1.4: patched copy, its stages and its checks
# ==============================================================================
#
# The base's RTL and bench stay as released; eco/rtl.patch and eco/bench.patch
# are applied to a copy under $(ECO_BUILD)/src, whose design.json lists the
# copy. The ECO's stages run in a second make with BUILD=$(ECO_BUILD) and
# DESIGN set to that list, so synthesis, simulation, equivalence and the own
# checks read the copy and write under $(ECO_BUILD), and ECO_BASE names the
# base's build folder, whose routed database the ECO stage starts from.

ECO_BUILD        := $(BUILD)/eco
ECO_SRC          := $(ECO_BUILD)/src
ECO_DESIGN       := $(ECO_SRC)/design.json
ECO_RTL_PATCH    ?= eco/rtl.patch
ECO_BENCH_PATCH  ?= eco/bench.patch
ECO_CONFIG       := signoff/$(TOP)_eco1.toml
ECO_MAKE          = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN=$(ECO_DESIGN) ECO_BASE=$(BUILD) \
                    CONFIG=$(ECO_CONFIG)

.PHONY: eco-src
eco-src: $(ECO_DESIGN)

# The copy is made again whenever a source or a patch changes.
$(ECO_DESIGN): design.json $(RTL_FILES) $(BENCH_FILES) tb/README.rst $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) eco/design.py
	@test -s $(ECO_RTL_PATCH) || { echo "eco: $(ECO_RTL_PATCH) is missing or empty" >&2; exit 1; }
	@test -s $(ECO_BENCH_PATCH) || { echo "eco: $(ECO_BENCH_PATCH) is missing or empty" >&2; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents design.json $(RTL_FILES) $(BENCH_FILES) tb/README.rst $(ECO_SRC)/
	patch --batch --forward -p1 -d $(ECO_SRC) -i $(abspath $(ECO_RTL_PATCH))
	patch --batch --forward -p1 -d $(ECO_SRC) -i $(abspath $(ECO_BENCH_PATCH))
	$(PYTHON) eco/design.py $(ECO_SRC)

# ---------------------------------------------------------------- stages
# The ECO's layout starts from the base's routed database, so the base's
# final stage must have run.
.PHONY: eco-final eco-build eco-checks eco-gatesim eco-signoff
eco-final: eco-src
	@test -s $(BUILD)/layout/6_final.odb || { echo "eco: the base's routed database is missing" >&2; exit 1; }
	$(ECO_MAKE) final gds

eco-build: eco-final
	$(ECO_MAKE) synth picture views

# ---------------------------------------------------------------- own checks
# Scan shift, memory BIST, the reset check and the idle enables on the ECO's
# routed netlist, its power figures and the patched bench's own runs on that
# netlist. eco-equiv proves the patched synthesis netlist against the patched
# RTL and the routed netlist against that synthesis netlist.
ECO_GATE_RUNS ?= workload resets tables

.PHONY: eco-equiv
eco-checks: eco-src
	$(ECO_MAKE) checks-rtl checks-final figures-power eco-gatesim
	$(MAKE) eco-slack eco-reset-x-bad eco-slack-bad eco-mutants

eco-equiv: eco-src
	$(ECO_MAKE) equiv-synth equiv-routed

eco-gatesim: $(POWER_BENCH)
	@mkdir -p $(FIGURES_DIR)/gatesim
	@for run in $(ECO_GATE_RUNS); do \
	  status=0; timeout 1800 $(POWER_BENCH) +verilator+seed+1 +verilator+rand+reset+2 +test=$$run +period_ns=1 \
	    > $(FIGURES_DIR)/gatesim/$$run.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(FIGURES_DIR)/gatesim/$$run.log \
	     && ! grep -qE '^(BENCH FAIL|%Error)' $(FIGURES_DIR)/gatesim/$$run.log; then \
	    echo "eco-gatesim: $$run passes on $(POWER_NETLIST)"; \
	  else \
	    echo "eco-gatesim: $$run FAILS on $(POWER_NETLIST), exit $$status, see $(FIGURES_DIR)/gatesim/$$run.log" >&2; exit 1; \
	  fi; \
	done

# ---------------------------------------------------------------- sign-off
ECO_SIGNOFF_SPEF := $(BUILD)/signoff/$(TOP)-eco1/parasitics

eco-signoff: eco-build
	$(ECO_MAKE) figures-power
	status=0; signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) eco-checks || status=$$((status ? status : 1)); \
	exit $$status

# ---------------------------------------------------------------- figures
# Slack through each path of the change in every mode at SS and FF, on the
# sign-off's own parasitics of the ECO's layout. In shift the read path ends
# at a register behind the control unit's clock gate, which the shift mode
# leaves untimed (Integration Notes, section 11).
ECO_SLACK_SPEF ?= $(BUILD)/signoff/$(TOP)-eco1/parasitics

.PHONY: eco-slack eco-slack-bad
eco-slack:
	@mkdir -p $(ECO_BUILD)/figures/eco_slack
	@for mode in func bist shift; do for corner in SS FF; do \
	  name=$(ECO_BUILD)/figures/eco_slack/$${mode}_$$corner; \
	  untimed=; test $$mode = shift && untimed=read; \
	  LAYOUT=$(ECO_BUILD)/layout/6_final.def SPEF=$(ECO_SLACK_SPEF)/$$corner.spef SDC=constraints/$(TOP)_$$mode.sdc \
	    CORNER=$$corner UNTIMED=$$untimed RESULT=$$name.txt $(FIGURES_STA) checks/power/eco_slack.tcl > $$name.log 2>&1 \
	    || { tail -5 $$name.log; exit 1; }; \
	  cat $$name.txt; \
	done; done

# A layout without the change must stop the script
eco-slack-bad:
	@mkdir -p $(ECO_BUILD)/figures/eco_slack
	@if LAYOUT=tests/cases/figures_bad.def SPEF=tests/cases/figures_empty.spef SDC=tests/cases/figures_one_clock.sdc \
	  CORNER=SS RESULT=$(ECO_BUILD)/figures/eco_slack/bad.txt $(FIGURES_STA) checks/power/eco_slack.tcl \
	  > $(ECO_BUILD)/figures/eco_slack/bad.log 2>&1; then \
	  echo "eco-slack-bad: the layout without the change passed" >&2; exit 1; fi
	@grep -m 1 'eco_slack: no net' $(ECO_BUILD)/figures/eco_slack/bad.log
	@echo "eco-slack-bad: failed as it must"

include eco/mutants.mk

# ---------------------------------------------------------------- bad input
# The four-state reset check on the patched RTL with a flag that no reset
# clears must fail on its STATUS read.
ECO_RESET_X_BAD := $(ECO_BUILD)/reset_x_bad

.PHONY: eco-reset-x-bad
eco-reset-x-bad: eco-src
	@rm -rf $(ECO_RESET_X_BAD) && mkdir -p $(ECO_RESET_X_BAD)
	@cp -r $(ECO_SRC)/rtl $(ECO_RESET_X_BAD)/
	@patch --batch --forward --silent -p1 -d $(ECO_RESET_X_BAD) -i $(abspath tests/cases/reset_x_flag_never_cleared.patch)
	@status=0; \
	$(call check_sim,reset_x_tb,$(CHECK_MACROS) tb/models/kit_cells.v $(addprefix $(ECO_RESET_X_BAD)/,$(RTL_FILES)) checks/reset_x_tb.sv,,$(ECO_RESET_X_BAD)/reset_x.log) || status=$$?; \
	checks/verdict.sh fail "STATUS unknown after both resets" $(ECO_RESET_X_BAD)/reset_x.log $$status

# ---------------------------------------------------------------- picture
# The rerouted nets over the macros and the spare cells
ECO_PICTURE := $(ECO_BUILD)/final/$(TOP)_eco.png

$(ECO_PICTURE): $(ECO_BUILD)/layout/6_final.def flow/eco_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd lef_dir=$(PLATFORM_DIR)/lef -rd def_file=$< \
	  -rd nets_file=$(ECO_BUILD)/layout/6_final.out -rd png=$@ -rd width=600 -r flow/eco_picture.py

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)
