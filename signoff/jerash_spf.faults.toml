# ==============================================================================
# jerash_spf.faults.toml  Bad inputs of the own checks as faults
# ==============================================================================

# ---------------------------------------------------------------- RTL checks
[[fault]]
name    = "reset_x_lost_response_reset"
build   = "patch --batch --forward -p1 -i tests/cases/reset_x_lost_response_reset.patch"
command = "make check-reset-x-rtl"
says    = "CHECK FAIL: control output unknown"

[[fault]]
name    = "idle_enable_hash_always_on"
build   = "patch --batch --forward -p1 -i tests/cases/idle_enable_hash_always_on.patch"
command = "make check-idle-enable-rtl"
says    = "macro enable cycles in"

# The stuck DFA bit joins the stuck-bit cases with a pass expected
[[fault]]
name    = "bist_unexpected_fault"
build   = "cp tests/cases/bist_unexpected_fault.args tests/cases/bist_stuck_unexpected.args"
command = "make check-bist-rtl"
says    = "CHECK FAIL: BIST_RESULT 00000400, expected 00000000"

# ---------------------------------------------------------------- scan
# The third flop of chain 1 takes the scan input of the second, so the
# stitched chain is one flop shorter than its list, the one written after the
# clock tree.
[[fault]]
name    = "scan_skipped_flop"
needs   = ["build/layout/6_final.v", "build/layout/scan_chains_cts.txt"]
command = "make check-scan-final"
says    = "CHECK FAIL: chain 1 shift"
build   = '''
chains=build/layout/scan_chains_cts.txt
python3 - build/layout/6_final.v $chains <<'EOF'
import re
import sys

netlist_path, chains_path = sys.argv[1:]
with open(chains_path) as handle:
    chain = handle.read().split("\nchain 1 ")[1].splitlines()
second, third = ("\\" + line.strip().replace("\\", "") + " " for line in chain[2:4])
with open(netlist_path) as handle:
    netlist = handle.read()

scan_in = re.compile(r"\.SI\(([^)]*)\)")
source = scan_in.search(netlist, netlist.index(second)).group(1)
target = scan_in.search(netlist, netlist.index(third))
with open(netlist_path, "w") as handle:
    handle.write(netlist[:target.start(1)] + source + netlist[target.end(1):])
EOF
'''

# ---------------------------------------------------------------- ATPG
# One expected unload bit of the pattern check inverted, written over the
# bench once the pattern set is made
[[fault]]
name    = "atpg_flipped_bit"
needs   = ["build/layout/6_final.v", "build/layout/scan_chains_cts.txt"]
command = "make atpg-validate"
says    = "CHECK FAIL: pattern 0 chain 5 position"
build   = '''
make build/atpg/validate/atpg_bench_tb.sv
python3 checks/atpg/atpg_bench.py build/layout/6_final.v build/layout/scan_chains_cts.txt jerash_spf \
  build/atpg/patterns.txt 8 build/atpg/validate/atpg_bench_tb.sv --flip tests/cases/atpg_flipped_bit.txt
'''

# One expected unload bit inverted in the STIL file, from which the STIL
# bench is then written again
[[fault]]
name    = "atpg_stil_flipped_bit"
needs   = ["build/layout/6_final.v", "build/layout/scan_chains_cts.txt"]
command = "make atpg-stil-validate"
says    = "CHECK FAIL: pattern 0 chain 10 position"
build   = '''
make build/atpg/stil/stil_bench_tb.sv
python3 checks/atpg/stil_write.py build/layout/6_final.v build/layout/scan_chains_cts.txt jerash_spf \
  build/atpg/patterns.txt build/atpg/jerash_spf_stuck_at.stil --flip tests/cases/atpg_stil_flipped_bit.txt
python3 checks/atpg/stil_bench.py build/layout/6_final.v jerash_spf build/atpg/jerash_spf_stuck_at.stil 8 \
  build/atpg/stil/stil_bench_tb.sv
'''

# ---------------------------------------------------------------- floorplan
# H0 turned from MY to R0, pins away from the channel. The odb is held old
# so that make does not run the layout again in the copy.
[[fault]]
name    = "floorplan_hash0_turned"
needs   = ["build/layout/1_1_floorplan.def", "build/layout/2_4_place.def", "build/layout/scan_chains.txt"]
command = "make -o build/layout/2_4_place.odb check-floorplan"
says    = "FAIL hash tables H0, H2 flush west, pins east (MY)"
build   = '''
sed -i -E 's/^( +- u_front\.u_filter\.u_hash0\.u_macro fakeram_256x64 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;$/\1 N ;/' build/layout/2_4_place.def
grep -Eq 'u_hash0\.u_macro fakeram_256x64 \+ FIXED \( [0-9]+ [0-9]+ \) N ;$' build/layout/2_4_place.def
'''

# ---------------------------------------------------------------- figures
[[fault]]
name    = "figures_utilization_empty_core"
needs   = ["build/layout/1_1_floorplan.def", "build/layout/6_final.def"]
build   = "cp tests/cases/figures_bad.def build/layout/1_1_floorplan.def"
command = "make figures-utilization"
says    = "utilization: FAIL"

[[fault]]
name    = "figures_slvt_mostly_slvt"
needs   = ["build/layout/6_final.def"]
build   = "cp tests/cases/figures_bad.def build/layout/6_final.def"
command = "make figures-slvt"
says    = "slvt_share: FAIL"

# The ungated netlist of the bad case, written as a DEF in place of the
# routed one
[[fault]]
name    = "figures_gated_free_flop"
needs   = ["build/layout/6_final.def"]
command = "make figures-gated"
says    = "gated_flops: FAIL 50.00 %"
build   = '''
PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 openroad -no_splash -exit -threads 2 <(printf '%s\n' \
  'source checks/power/kit.tcl' read_kit_lefs 'read_verilog tests/cases/figures_ungated.v' \
  'link_design jerash_spf' 'write_def build/layout/6_final.def')
'''

# ctl_clk port cut from its tree in the CTS database
[[fault]]
name    = "figures_clock_tree_ctl_clk_cut"
needs   = ["build/layout/3_cts.def", "build/layout/6_final.def", "build/layout/6_final.spef"]
command = "make figures-clock-tree"
says    = "no rising latency of ctl_clk"
build   = '''
sed -i -E 's/^(    - ctl_clk \( PIN ctl_clk \))( \( [^ ]+ [^ ]+ \))+/\1/' build/layout/3_cts.def
grep -q '^    - ctl_clk ( PIN ctl_clk ) +' build/layout/3_cts.def
'''

# The power runs take about 25 minutes, so the limits are judged on the
# results already built (make figures-power first), with the bad case's
# results put in their place
[[fault]]
name    = "figures_power_idle_high"
needs   = ["build/figures/power_final/workload.txt", "build/figures/power_final/partial.txt",
           "build/figures/power_final/idle.txt"]
command = "make figures-power-ratio"
says    = "30.0 % of full load, limit 15 %, FAIL"
build   = '''
cp tests/cases/figures_power_full.txt build/figures/power_final/workload.txt
cp tests/cases/figures_power_partial.txt build/figures/power_final/partial.txt
cp tests/cases/figures_power_idle.txt build/figures/power_final/idle.txt
'''

# ---------------------------------------------------------------- root gates
[[fault]]
name    = "root_gate_idle_open"
build   = "patch --batch --forward -p1 -i tests/cases/root_gate_idle_open.patch"
command = "make check-root-gate-rtl"
says    = "gates open in 600 idle cycles: u_front.u_vector_buffer.u_root_gate"

# The queue's term of the south region's clock request inverted (the sign-off's
# control mutant 94), which changes no port and survives the bench
[[fault]]
name    = "root_gate_south_request_inverted"
build   = "patch --batch --forward -p1 -i tests/cases/root_gate_south_request_inverted.patch"
command = "make check-root-gate-rtl"
says    = "gates open in 600 idle cycles: u_south_region_gate"

# ---------------------------------------------------------------- cells by unit
[[fault]]
name    = "figures_units_unnamed_cells"
needs   = ["build/layout/6_final.def"]
build   = "cp tests/cases/figures_bad.def build/layout/6_final.def"
command = "make figures-units"
says    = "cells of no unit"

# ---------------------------------------------------------------- bench
[[fault]]
name  = "counters_carry_candidates_only"
patch = "tests/cases/counters_carry_candidates_only.patch"
fails = "bench"

[[fault]]
name  = "macro_writes_last_row_twice"
patch = "tests/cases/macro_writes_last_row_twice.patch"
fails = "bench"

[[fault]]
name  = "macro_reads_hash_unkept"
patch = "tests/cases/macro_reads_hash_unkept.patch"
fails = "bench"

[[fault]]
name  = "macro_reads_history_on_write"
patch = "tests/cases/macro_reads_history_on_write.patch"
fails = "bench"

[[fault]]
name  = "macro_reads_lit_lane1_always"
patch = "tests/cases/macro_reads_lit_lane1_always.patch"
fails = "bench"

[[fault]]
name  = "macro_reads_model_extra_byte"
patch = "tests/cases/macro_reads_model_extra_byte.patch"
fails = "bench"

[[fault]]
name  = "macro_reads_lit_lane1_rare"
patch = "tests/cases/macro_reads_lit_lane1_rare.patch"
fails = "bench"

[[fault]]
name  = "macro_role_unnamed"
patch = "tests/cases/macro_role_unnamed.patch"
fails = "bench"
