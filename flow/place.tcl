# ==============================================================================
# place.tcl  Timing-driven placement, design repair and legalization
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $results_dir/2_2_scan_stitch.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- scan structure
# The placer's buffer removal would undo the stitched scan outputs and enable tree.
set scan_buffers [get_cells {scan_out_buffer_* scan_enable_buffer_*}]
set_dont_touch $scan_buffers

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -skip_initial_place -density $place_density
write_db $results_dir/2_3_global_place.odb

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
unset_dont_touch $scan_buffers

# ---------------------------------------------------------------- legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set report_file $results_dir/2_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_file
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "place: cells %.1f um2, macros %.1f um2, utilization %.2f %%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ---------------------------------------------------------------- save
# The netlist leaves out the taps, which have no function.
write_db      $results_dir/2_4_place.odb
write_def     $results_dir/2_4_place.def
write_verilog -remove_cells [list $tap_master] $results_dir/2_4_place.v
