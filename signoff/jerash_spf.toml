# ==============================================================================
# jerash_spf.toml  Sign-off configuration of the search engine
# ==============================================================================

include = ["signoff/jerash_spf.limits.toml", "flow/power_sources.toml"]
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

# ---------------------------------------------------------------- extra bench
# Drain timing, status bits, a filter as tight as the tables allow, a dense
# filter, output arbitration under stalls, and a commit against a record
# still in the output register
[[extra_bench]]
top      = "jspf_extra_tb"
files    = ["tb/jspf_model.sv", "tb/jspf_stimulus.sv", "tb/jspf_extra_tb.sv"]
plusargs = ["+test=drain", "+test=drained_status", "+test=tight_filter", "+test=dense_filter", "+test=arbitration", "+test=drain_race"]
