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

include eco/mutants.mk
