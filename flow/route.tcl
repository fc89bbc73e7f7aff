# ==============================================================================
# route.tcl  Global route, repair, fill and detailed route
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count
read_db $results_dir/3_cts.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] report.tcl]

# ---------------------------------------------------------------- global route
# Without -allow_congestion the router stops on overflow, and the run with it.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results_dir/4_congestion.rpt -critical_nets_percentage 10 -verbose
estimate_parasitics -global_routing
report_stage groute_before_repair

# ---------------------------------------------------------------- repair on global routes
global_route -start_incremental
source [file join [file dirname [info script]] scan_lockup.tcl]
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_hold $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental -congestion_report_file $results_dir/4_congestion.rpt
estimate_parasitics -global_routing
report_stage groute
write_db $results_dir/4_groute.odb

# ---------------------------------------------------------------- gate to detailed routing
# Detailed routing starts only on a route that converges: timing within reach.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $route_setup_floor} {
  error [format "route: setup WNS %.1f ps at global route is below %.1f ps, detailed routing not started" $worst $route_setup_floor]
}

# ---------------------------------------------------------------- antennas
set antenna_count [check_antennas -report_file $results_dir/4_antenna.rpt]
puts "route: $antenna_count antenna violations on global routes"

# ---------------------------------------------------------------- fill
# Filler and decap cells go in before detailed routing, so that the router sees
# their metal.
filler_placement $fill_cells
check_placement -verbose

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $results_dir/5_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antenna_count [check_antennas -report_file $results_dir/5_antenna.rpt]
puts "route: $violations routing violations, $antenna_count antenna violations"

# ---------------------------------------------------------------- reports
# Wires are estimated from the routed guides here; the final stage extracts.
estimate_parasitics -global_routing
report_stage route

# ---------------------------------------------------------------- save
write_db  $results_dir/5_route.odb
write_def $results_dir/5_route.def
