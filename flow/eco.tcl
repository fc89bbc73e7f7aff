# ==============================================================================
# eco.tcl  Timing repair on the routed database by extraction
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count
read_db $results_dir/5_route.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source [file join [file dirname [info script]] report.tcl]

# ---------------------------------------------------------------- extraction
set extraction_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage eco_before

# ---------------------------------------------------------------- repair
# Rounds of repair, reroute and extraction, each undone if it loses. Fillers
# come out first to leave room for the new cells, and go back in after.
set setup_worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold_worst  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
with_output_to_variable limit_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limits [regexp -all {VIOLATED} $limit_report]
puts "eco: setup WNS $setup_worst ps, hold WNS $hold_worst ps, $limits limit violations"
if {$setup_worst < $eco_setup_margin || $hold_worst < $eco_hold_margin || $limits > 0} {
  remove_fillers
  unset_dont_use [get_lib_cells $hold_cells]
  repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $extraction_rules
  set_dont_use [get_lib_cells $hold_cells]
  filler_placement $fill_cells
  detailed_route -output_drc $results_dir/5_2_eco_drc.rpt -verbose 1
  puts "eco: [drt::detailed_route_num_drvs] routing violations"
  extract_parasitics -ext_model_file $extraction_rules -for_timing
} else {
  puts "eco: nothing to repair"
}
report_stage eco

# ---------------------------------------------------------------- save
write_db $results_dir/5_2_eco.odb
