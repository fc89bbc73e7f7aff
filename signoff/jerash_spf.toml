# ==============================================================================
# jerash_spf.toml  Sign-off configuration of the search engine
# ==============================================================================

include = ["signoff/jerash_spf.limits.toml", "flow/power_sources.toml", "signoff/jerash_spf.faults.toml"]
design  = "design.json"

# ctl_clk is a synchronous divide-by-two of the chip clock, edge-aligned with core_clk
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/synth/jerash_spf.v"
def   = "build/final/jerash_spf.def"
gds   = "build/final/jerash_spf.gds"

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
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"
