# ==============================================================================
# final.tcl  Final checks, views and extracted timing
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $results_dir/5_2_eco.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] report.tcl]

# ---------------------------------------------------------------- fill
# Rows were filled before detailed routing; this only closes gaps left by the
# repair, with the plain fillers that carry no metal but the rails.
filler_placement $gap_fill_cells
check_placement -verbose

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------- checks
set antenna_count [check_antennas -report_file $results_dir/6_antenna.rpt]
detailed_route -check_only -output_drc $results_dir/6_drc.rpt
set violations [drt::detailed_route_num_drvs]
set wiring_faults [check_wiring]
puts "final: $violations routing violations, $antenna_count antenna violations, $wiring_faults wiring faults"

# ---------------------------------------------------------------- views
# Written before extraction, which drops the router's patches.
write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $results_dir/6_final.v

# ---------------------------------------------------------------- extracted timing
# M8 and M9 carry no resistance in the platform's files; the extraction rules'
# values keep the grid analysis from stopping (PSM-0021).
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance $m8_capacitance
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance $m9_capacitance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $results_dir/6_final.spef
report_stage final
report_clock_min_period
