# ==============================================================================
# jerash_spf_eco1.toml  Sign-off of the metal-only ECO of release 1.4
# ==============================================================================

include = ["signoff/jerash_spf.limits.toml", "flow/power_sources.toml"]
name    = "jerash_spf-eco1"
design  = "build/eco/src/design.json"

# ctl_clk is a synchronous divide-by-two of the chip clock, edge-aligned with core_clk
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/eco/synth/jerash_spf.v"
def   = "build/eco/final/jerash_spf.def"
gds   = "build/eco/final/jerash_spf.gds"

# ---------------------------------------------------------------- frozen base
# The change is wired from spare cells on metal alone: ports, pins and their
# order, the outline, every cell's place and the base layers stay those of
# the release 1.3 layout.
[frozen]
start  = "build/final/jerash_spf.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "release 1.4 is a metal-only change of the release 1.3 layout"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The eleven new nets, the seven tapped nets, the read-data net that gives
# up its load, the clock leaf that gains the flop and the two tie nets that
# lose their spare inputs
[[goal]]
figure = "nets_rerouted"
max    = 21

# ---------------------------------------------------------------- macros
# Own simulation models: writes replace the word under the mask
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/jerash_spf_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/jerash_spf_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jerash_spf_shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after placement; scan_en is low outside shift"

# Where a chain moves to a leaf clock net that the clock reaches later, a
# latch open on the low phase of the launching clock holds the bit for half a
# period, so that the shift path needs no hold buffers.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lock-up latches between leaf clock nets, transparent while the launching clock is low"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "ctl_rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous reset pins, each through a two-flop synchronizer without clear in its own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ctl_rst_n"]
modes  = ["shift"]
reason = "test_mode replaces each synchronizer output with the raw pin, which the tester holds during shift"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is set before a test and held for its whole length"

# ---------------------------------------------------------------- hand-off views
# The committed abstract and timing views equal the ones built from the layout
[[rebuilt]]
committed = "views/eco1/*.lef"
built     = "build/eco/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built     = "build/eco/views/*.lib"

# ---------------------------------------------------------------- faults
# The ECO script leaves the enable input of the flag's first gate on its
# group's tie net, so the routed netlist no longer matches the patched RTL.
[[fault]]
name  = "eco_spare_input_open"
patch = "tests/cases/eco_spare_input_open.patch"
build = "make eco-final"
fails = "equiv"
needs = ["build/layout/6_final.odb", "build/layout/6_final.v", "build/layout/scan_chains_cts.txt"]
