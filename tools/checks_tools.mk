# ==============================================================================
# checks_tools.mk  Simulator recipe of the project's own checks
# ==============================================================================

POPPY ?= poppy

# Four-state runs on 4 threads. Specify blocks are off, so the kit's cell
# models run without delays or timing checks.
CHECK_SIM_FLAGS := --threads 4 -nospecify +incdir+checks

# A run that hangs is stopped and fails
CHECK_SIM_SECONDS := 600

# check_sim TOP, FILES, PLUSARGS, LOG
# The simulator exits non-zero on $error; the caller keeps that status.
define check_sim
timeout $(CHECK_SIM_SECONDS) $(POPPY) sim --top $(1) $(CHECK_SIM_FLAGS) $(2) $(3) > $(4) 2>&1
endef
